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
if {[llength $lanes] != $::env(BBF_LANES) || [llength $histories] != 2} {
  error "expected $::env(BBF_LANES) lane and 2 history macros, found [llength $lanes] and [llength $histories]"
}

# lane macros
# Pins are on the bottom edge with the used data and control bits in its left 453 um.
# South lanes are flipped to face north, and the west lanes are mirrored as well so that
# the used pins meet near the middle of the die. With three lanes the north-east place stays
# empty and the AHB-Lite slave takes that part of the north edge.
lassign [macro_size [lindex $lanes 0 1]] lane_width lane_height
set lane_east_x [expr {$core_left + $lane_width + $::env(BBF_LANE_CHANNEL)}]
set lane_places [list \
  [list $core_left $core_bottom R180] \
  [list $lane_east_x $core_bottom MX] \
  [list $core_left [expr {$core_top - $lane_height}] MY] \
  [list $lane_east_x [expr {$core_top - $lane_height}] R0]]
set lane_places [lrange $lane_places 0 [expr {[llength $lanes] - 1}]]
foreach lane $lanes place $lane_places {
  lassign $place x y orientation
  place_macro -macro_name [[lindex $lane 1] getName] -location [list $x $y] -orientation $orientation -exact
}

# history macros at the east edge, pins facing each other across the estimate logic
lassign [macro_size [lindex $histories 0 1]] history_width history_height
set history_x [expr {$core_right - $history_width}]
set middle_y [expr {($core_bottom + $core_top) / 2.0}]
set gap [expr {$::env(BBF_HISTORY_CHANNEL) / 2.0}]
place_macro -macro_name [lindex $histories 0 0] -location [list $history_x [expr {$middle_y - $gap - $history_height}]] -orientation MX -exact
place_macro -macro_name [lindex $histories 1 0] -location [list $history_x [expr {$middle_y + $gap}]] -orientation R0 -exact

# The pins sit on a 0.51 um pitch and can never all meet the 0.48 um tracks, so the
# macros are placed exactly, flush with the core edges, rather than snapped outwards.

# halos and channel blockages
set halo [expr {round($::env(BBF_MACRO_HALO) * $dbu)}]
foreach entry [concat $lanes $histories] {
  set inst [lindex $entry 1]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# The channel between the two lanes of an edge has no pins on either side. Keep logic
# out of it so that global routing does not overflow at its mouth.
foreach pair {{0 1} {2 3}} {
  if {[lindex $pair 1] >= [llength $lanes]} continue
  set west [[lindex $lanes [lindex $pair 0] 1] getBBox]
  set east [[lindex $lanes [lindex $pair 1] 1] getBBox]
  set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  $blockage setSoft
}
