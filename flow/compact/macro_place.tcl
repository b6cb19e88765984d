# Macro places of release 2.0 (specification, Release 2.0 floorplan, Macros).
# Lanes 0 and 1 sit on the south edge, flush with the south-west and south-east core
# corners and flipped to face north; lane 2 sits flush with the north-west corner
# facing south. Every lane is mirrored so that the used 453 um of its pin edge lies at
# its east end: the two south lanes' pin-end logic then lies 430 um apart, where at the
# facing ends it crowded one region (run r24). The history macros sit flush with the
# east core edge about the core's middle, pins facing each other across the estimate
# channel, which opens east onto the estimate pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# find the macros by master, lanes ordered by the index in their instance name
set lanes {}
set histories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    if {![regexp {lane[^0-9/]*\[?([0-9]+)} [$inst getName] -> index]} {
      error "lane index not found in [$inst getName]"
    }
    lappend lanes [list $index $inst]
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend histories [list [$inst getName] $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set histories [lsort -index 0 $histories]
if {[llength $lanes] != 3 || [llength $histories] != 2} {
  error "expected 3 lane and 2 history macros, found [llength $lanes] and [llength $histories]"
}

# lane macros
lassign [macro_size [lindex $lanes 0 1]] lane_width lane_height
set lane_places [list \
  [list $core_left $core_bottom R180] \
  [list [expr {$core_right - $lane_width}] $core_bottom R180] \
  [list $core_left [expr {$core_top - $lane_height}] MY]]
foreach lane $lanes place $lane_places {
  lassign $place x y orientation
  place_macro -macro_name [[lindex $lane 1] getName] -location [list $x $y] -orientation $orientation -exact
}

# history macros at the east edge
# The channel is widened from BBF_HISTORY_CHANNEL until the outer edges of the halos
# lie on row edges, so that no row in it is cut by a halo.
lassign [macro_size [lindex $histories 0 1]] history_width history_height
set history_x [expr {$core_right - $history_width}]
set middle_y [expr {($core_bottom + $core_top) / 2.0}]
set gap [expr {$::env(BBF_HISTORY_CHANNEL) / 2.0}]
set row_height [expr {[[[ord::get_db] findMaster sg13g2_inv_1] getHeight] / double($dbu)}]
set halo_um $::env(BBF_MACRO_HALO)
set lower_edge [expr {$core_bottom + floor(($middle_y - $gap + $halo_um - $core_bottom) / $row_height + 1e-6) * $row_height}]
set upper_edge [expr {$core_bottom + ceil(($middle_y + $gap - $halo_um - $core_bottom) / $row_height - 1e-6) * $row_height}]
set lower_y [expr {round(($lower_edge - $halo_um - $history_height) * 100) / 100.0}]
set upper_y [expr {round(($upper_edge + $halo_um) * 100) / 100.0}]
place_macro -macro_name [lindex $histories 0 0] -location [list $history_x $lower_y] -orientation MX -exact
place_macro -macro_name [lindex $histories 1 0] -location [list $history_x $upper_y] -orientation R0 -exact

# halos; the macros are fixed before global placement
set halo [expr {round($::env(BBF_MACRO_HALO) * $dbu)}]
foreach entry [concat $lanes $histories] {
  set inst [lindex $entry 1]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach entry [concat $lanes $histories] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts [format "macro %-52s %-5s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Partial blockages: the first rows beyond each lane's used pin edge are held to half
# density in global placement, so that they keep room for the tie cells and the hold
# buffers of the SRAM inputs.
proc partial_blockage {x1 y1 x2 y2 density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity $density
  puts [format "partial blockage %.0f%% at (%.2f, %.2f) to (%.2f, %.2f)" $density $x1 $y1 $x2 $y2]
}

set um [expr {1.0 / $dbu}]
# used pins: those on a net to logic, not to a tie cell and not left open
set depth $::env(BBF_PIN_EDGE_DEPTH)
foreach lane $lanes {
  set inst [lindex $lane 1]
  set x_min 1e9
  set x_max -1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set logic 0
    set tied 0
    foreach other [$net getITerms] {
      set master [[[$other getInst] getMaster] getName]
      if {[string match sg13g2_tie* $master]} {
        set tied 1
      } elseif {[$other getInst] ne $inst} {
        set logic 1
      }
    }
    if {$tied || !$logic} continue
    set box [$iterm getBBox]
    set x_min [expr {min($x_min, [$box xMin] * $um)}]
    set x_max [expr {max($x_max, [$box xMax] * $um)}]
  }
  if {$x_min > $x_max} {
    error "no used pins found on [$inst getName]"
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MX R180}} {
    set y1 [expr {[$box yMax] * $um + $halo_um}]
    set y2 [expr {$y1 + $depth}]
  } else {
    set y2 [expr {[$box yMin] * $um - $halo_um}]
    set y1 [expr {$y2 - $depth}]
  }
  partial_blockage $x_min $y1 $x_max $y2 $::env(BBF_PIN_EDGE_DENSITY)
}
