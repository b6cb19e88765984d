set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set reports $::env(BBF_ECO_REPORTS)
file mkdir $reports

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
# the repair round's routed database and its extraction
read_db $::env(BBF_ECO_IN)

# the flow's constraints, which leave scan_en and test_mode free
set ::clock_tree_built 1
read_sdc constraints/bbf_func.sdc
source constraints/bbf_scan.tcl
set_propagated_clock [all_clocks]
source flow/scripts/bbf_rc.tcl
::bbf_rc::set_corners
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

::bbf_rc::read_corners $::env(BBF_ECO_SPEF) $reports/branches_before
tee -file $reports/branches_before.rpt {::bbf_rc::report_corners "before the branch round"}

# report names to pins
proc branch_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" && [regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"]
  }
  return $pin
}

# nets whose driver is over a slew, capacitance or fanout limit
proc branch_violating_nets {} {
  set nets [dict create]
  tee -variable listing -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  foreach line [split $listing "\n"] {
    if {![regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    set pin [branch_pin $name]
    if {$pin eq ""} {
      error "branches: pin $name of the violator report not found"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  return $nets
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set overloaded [branch_violating_nets]
puts "branches: [dict size $overloaded] nets over a limit"

# placement before the round
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source flow/scripts/fastroute.tcl
global_route -start_incremental

# The antenna round after the repair hangs its diodes on nets that the repair had
# already sized, and they count as loads (the scan-enable branch to the six clock
# gates reached 0.34 pF on a 0.300 pF buffer with three diodes, fanout 9). Each such
# net loses its diodes, and its loads, in order of x, are split among buffers placed
# at their centres, at most four loads a buffer. The antenna round below adds back
# only the diodes that the new, shorter nets need.
set split 0
dict for {name net} $overloaded {
  if {[$net getSigType] eq "CLOCK"} {
    error "branches: clock net $name over a limit, which the clock tree stage owns"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      puts "branches: diode [$inst getName] removed from $name"
      odb::dbInst_destroy $inst
      continue
    }
    if {[$iterm isOutputSignal]} continue
    set box [$inst getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {max(2, ([llength $loads] + 3) / 4)}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    set pins {}
    foreach entry $group {
      lassign $entry load_x load_y pin_name
      incr x $load_x
      incr y $load_y
      # database names keep their escapes, which get_pins reads as literal brackets
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        error "branches: load $pin_name not found"
      }
      lappend pins $pin
    }
    set x [expr {$x / double([llength $group] * $dbu)}]
    set y [expr {$y / double([llength $group] * $dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name branch_$split \
      -net_name branch_net_$split -location [list $x $y]
    puts "branches: branch_$split takes [llength $group] loads of $name"
    incr split
  }
}
puts "branches: buffers inserted: $split"

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on new or changed cells lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $overloaded {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted: [dict size $touched]"

global_route -end_incremental
detailed_route -verbose 1 -output_drc $reports/branches_route_drc.rpt

# diodes and reroute until the antenna check is clean, at most five rounds
set antenna_rounds 0
while {[check_antennas] > 0} {
  if {$antenna_rounds == 5} {
    error "branches: antenna violations remain after $antenna_rounds rounds of diodes and reroute"
  }
  repair_antennas
  detailed_route -verbose 1 -output_drc $reports/branches_route_drc.rpt
  incr antenna_rounds
}
puts "branches: antenna rounds after the reroute: $antenna_rounds"

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

# The database is written before any extraction, which drops the router's patches.
write_db $::env(BBF_ECO_OUT)

# The round fails on any net still over a limit, diodes counted, with the scan
# controls free.
::bbf_rc::extract_corners $reports/branches_after
tee -file $reports/branches_after.rpt {::bbf_rc::report_corners "after the branch round"}
set left [branch_violating_nets]
if {[dict size $left] > 0} {
  error "branches: [dict size $left] nets over a limit after the round: [dict keys $left]"
}
