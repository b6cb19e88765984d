set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# reports folder and the prefix of new cell and net names
set reports $::env(BBF_FECO_REPORTS)
set prefix $::env(BBF_FECO_NAME)
file mkdir $reports

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
# routed, filled database of the release and its extraction
read_db $::env(BBF_FECO_IN)

set ::clock_tree_built 1
read_sdc constraints/bbf_func.sdc
source constraints/bbf_scan.tcl
set_propagated_clock [all_clocks]
source flow/scripts/bbf_rc.tcl
::bbf_rc::set_corners
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

::bbf_rc::read_corners $::env(BBF_FECO_SPEF) $reports/before
tee -file $reports/before.rpt {::bbf_rc::report_corners "before the transplant"}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cells and connections before the change
set before [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

remove_fillers
source flow/scripts/fastroute.tcl
global_route -start_incremental

proc functional_eco_centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Unchanged cells are locked while new and resized ones are placed.
proc functional_eco_lock {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} continue
    if {[lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc functional_eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc functional_eco_legalize {} {
  set locked [functional_eco_lock]
  detailed_placement
  functional_eco_unlock $locked
  check_placement -verbose
}

# instances by name without escapes, registers also without the cell type that
# synthesis appends
set by_name [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  dict set by_name $plain $inst
  if {[regsub {\$_[A-Z0-9_]+_$} $plain {} key]} {
    dict set by_name $key $inst
  }
}

proc transplant_inst {name} {
  if {![dict exists $::by_name $name]} {
    error "functional_eco: no instance $name in the database"
  }
  return [dict get $::by_name $name]
}

proc transplant_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
      if {$bterm eq "NULL"} {
        set bterm [$block findBTerm $name]
      }
      if {$bterm eq "NULL"} {
        error "functional_eco: no port $name"
      }
      # logic reads an input port behind its port buffer
      set net [$bterm getNet]
      if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
          set buffer [$iterm getInst]
          if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm X] getNet]
          }
        }
      }
      return $net
    }
    register - output - pin {
      set inst [transplant_inst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "functional_eco: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        if {$kind eq "pin"} {
          error "functional_eco: pin $name/$pin has no net"
        }
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    default {
      error "functional_eco: unknown reference $reference"
    }
  }
}

set added_cells {}
proc transplant_cell {name master pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "functional_eco: cannot create $name ($master)"
  }
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [transplant_net $reference]
  }
  lappend ::added_cells $inst
}

# Added registers are scan flops, as every register of the block.
set added_registers {}
proc transplant_register {key name master} {
  set scan_master sg13g2_s[string range $master 7 end]
  set master_object [[ord::get_db] findMaster $scan_master]
  if {$master_object eq "NULL"} {
    error "functional_eco: no scan flop $scan_master for $name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_object [string map {[ \\[ ] \\]} $name]]
  dict set ::by_name $key $inst
  dict set ::by_name $name $inst
  lappend ::added_cells $inst
  lappend ::added_registers $inst
}

set released_nets {}
proc transplant_connect {key pin reference} {
  set iterm [[transplant_inst $key] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::released_nets [$old getName]
  }
  $iterm connect [transplant_net $reference]
}

proc transplant_output {key pin reference} {
  [[transplant_inst $key] findITerm $pin] connect [transplant_net $reference]
}

# the patch's cones, from the netlist of the patched RTL
source $::env(BBF_FECO_EDITS)
puts "functional_eco: [llength $added_cells] cells added, [llength $added_registers] of them registers"

# dead logic of the old cones
# A released net that no cell reads any more loses its driver, and so on backwards.
# Diodes on such a net go with it. Registers, macros and clock gates stay.
proc functional_eco_reads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    return 1
  }
  return 0
}

set removed_cells {}
set queue $released_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} continue
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[functional_eco_reads $net]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_antennanp"} {
      lappend removed_cells [$inst getName]
      odb::dbInst_destroy $inst
      continue
    }
    if {![$iterm isOutputSignal]} continue
    if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|lgcp|slgcp)} $master]} continue
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net && [functional_eco_reads [$output getNet]]} {
        set live 1
      }
    }
    if {$live} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [[$input getNet] getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "functional_eco: [llength $removed_cells] cells of the old cones removed"
set removed_list [open $reports/removed_cells.txt w]
puts $removed_list [join $removed_cells "\n"]
close $removed_list

# New cells start at the mean of the placed pins that they connect to, in a few
# passes so that cells deep in a cone follow their neighbours.
proc functional_eco_centre {inst placed} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} continue
      lassign [dict get $placed $neighbour] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}


set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst [functional_eco_centre_of $inst]
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  set found [dict create]
  foreach inst $added_cells {
    set centre [functional_eco_centre $inst $placed]
    if {$centre ne {}} {
      dict set found $inst $centre
    }
  }
  set placed [dict merge $placed $found]
}
foreach inst $added_cells {
  if {![dict exists $placed $inst]} {
    error "functional_eco: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $placed $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# The new cells are spread by the global placer from those starting points, with every
# other cell fixed, so that a cone does not pile up on one spot.
global_connect
set locked [functional_eco_lock]
global_placement -skip_initial_place -density 0.7
detailed_placement
functional_eco_unlock $locked
check_placement -verbose

# An added register goes on the leaf of its clock tree, beside the leaf that it was
# given, that is nearest and has room under the fanout limit of 8.
foreach inst $added_registers {
  set leaf [[$inst findITerm CLK] getNet]
  set parent {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {$parent eq {} || $parent eq "NULL"} {
    error "functional_eco: the clock leaf [$leaf getName] of [$inst getName] has no buffer"
  }
  lassign [functional_eco_centre_of $inst] x y
  set best {}
  foreach iterm [$parent getITerms] {
    if {![$iterm isInputSignal]} continue
    set buffer [$iterm getInst]
    set output [$buffer findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sinks [expr {[llength [[$output getNet] getITerms]] - 1}]
    if {$sinks >= 8} continue
    lassign [functional_eco_centre_of $buffer] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [$output getNet]]
    }
  }
  if {$best eq {}} {
    error "functional_eco: no clock leaf beside [$leaf getName] has room for [$inst getName]"
  }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect [lindex $best 1]
  puts "functional_eco: [$inst getName] on clock leaf [[lindex $best 1] getName]"
}

# scan enable of an added register: that of a register on the same clock leaf
foreach inst $added_registers {
  set clock [[$inst findITerm CLK] getNet]
  set enable NULL
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {$other in $added_registers} continue
    set sce [$other findITerm SCE]
    if {$sce ne "NULL" && [$sce getNet] ne "NULL"} {
      set enable [$sce getNet]
      break
    }
  }
  if {$enable eq "NULL"} {
    error "functional_eco: no scan enable beside [$inst getName]"
  }
  [$inst findITerm SCE] connect $enable
}

# Each added register joins the scan chain of the nearest register on its clock leaf,
# right after it.
set chain_after [dict create]
foreach inst $added_registers {
  lassign [functional_eco_centre_of $inst] x y
  set best {}
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set other [$iterm getInst]
    if {$other in $added_registers || [$other findITerm SCD] eq "NULL"} continue
    lassign [functional_eco_centre_of $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  if {$best eq {}} {
    error "functional_eco: no scan register on the clock leaf of [$inst getName]"
  }
  set previous [lindex $best 1]
  set link [[$previous findITerm Q] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_Q"]
    [$inst findITerm Q] connect $output
  }
  foreach iterm [$link getITerms] {
    set follower [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_output_gate_* [$follower getName]]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm SCD] connect $link
  dict set chain_after [$previous getName] [$inst getName]
  puts "functional_eco: [$inst getName] follows [$previous getName] in its scan chain"
}

# chain order for the shift simulation, with the added registers
set chains_in [open $::env(BBF_FECO_CHAINS_IN)]
set chains_out [open $::env(BBF_FECO_CHAINS_OUT) w]
set chain_lines {}
set members {}
proc functional_eco_flush {out header members} {
  if {$header eq {}} return
  lset header 3 [llength $members]
  puts $out [join $header " "]
  foreach member $members {
    puts $out "  $member"
  }
}
set header {}
while {[gets $chains_in line] >= 0} {
  if {[string match "chain *" $line]} {
    functional_eco_flush $chains_out $header $members
    set header [split $line " "]
    set members {}
    continue
  }
  set member [string trim $line]
  lappend members $member
  while {[dict exists $chain_after $member]} {
    set member [dict get $chain_after $member]
    lappend members $member
  }
}
functional_eco_flush $chains_out $header $members
close $chains_in
close $chains_out

set added_list [open $reports/added_registers.txt w]
foreach inst $added_registers {
  puts $added_list [$inst getName]
}
close $added_list

# the release's cells, so that the layout picture can mark the cells that the ECO added
set release_list [open $reports/release_cells.txt w]
puts $release_list [join [dict keys $before] "\n"]
close $release_list


# Repair of the new and rewired nets on placement estimates. Pins are not swapped and
# buffers of the release are kept, because the incremental global router stopped on a
# swapped pin of an unchanged gate (GRT-0703).
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
global_connect
functional_eco_legalize

# nets on new, resized or moved cells, and nets that gained or lost a pin, lose their wires
set touched [dict create]
set cells_added 0
set cells_resized 0
set cells_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    set then [dict get $before $name]
    if {$then eq $now} continue
    if {[lindex $then 0] ne [lindex $now 0]} {
      incr cells_resized
    } else {
      incr cells_moved
    }
  } else {
    incr cells_added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set cells_removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr cells_removed
  }
}
set summary [format "cells added %d, removed %d, resized %d, moved %d; nets rerouted %d" \
  $cells_added $cells_removed $cells_resized $cells_moved [dict size $touched]]
puts "functional_eco: $summary"

global_route -end_incremental
detailed_route -verbose 1 -output_drc $reports/route_drc.rpt

# diodes and reroute until the antenna check is clean, as in the repair round
set antenna_rounds 0
while {[check_antennas] > 0} {
  if {$antenna_rounds == 5} {
    error "functional_eco: antenna violations remain after $antenna_rounds rounds of diodes and reroute"
  }
  repair_antennas
  detailed_route -verbose 1 -output_drc $reports/route_drc.rpt
  incr antenna_rounds
}
puts "functional_eco: antenna rounds after the reroute: $antenna_rounds"

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

# written before any extraction, which drops the router's patches
write_db $::env(BBF_FECO_OUT)

set changes [open $reports/changes.txt w]
puts $changes $summary
close $changes

# release cells that the repair here resized and legalization moved
set moved [open $reports/moved_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    puts $moved $name
  }
}
close $moved

::bbf_rc::extract_corners $reports/after
tee -file $reports/after.rpt {::bbf_rc::report_corners "after the transplant"}
