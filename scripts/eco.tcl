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
# the base flow's routed and filled database (6_1_fill.odb)
read_db $::env(BBF_ECO_IN)

set ::clock_tree_built 1
read_sdc constraints/bbf_func.sdc
source constraints/bbf_scan.tcl
set_propagated_clock [all_clocks]
source flow/scripts/bbf_rc.tcl
::bbf_rc::set_corners
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# the flow's own extraction of the routed block (its final report's SPEF), at the
# sign-off's corners
# Extracting in this session would alter the routed wires that the detailed router
# reads again below (DRT-1010, non-orthogonal wires).
::bbf_rc::read_corners $::env(BBF_ECO_SPEF) $reports/eco_before
tee -file $reports/eco_before.rpt {::bbf_rc::report_corners "before the repair round"}

# report names to pins
# A macro's bus pin (A_DIN[10]) keeps its brackets, which only the instance name escapes.
proc eco_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" && [regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"]
  }
  return $pin
}

# drivers of nets over a slew or capacitance limit in the present parasitics
proc eco_violating_drivers {} {
  set drivers [dict create]
  tee -variable listing -quiet {report_check_types -max_slew -max_capacitance -violators}
  foreach line [split $listing "\n"] {
    if {![regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    set pin [eco_pin $name]
    if {$pin eq ""} {
      error "eco: pin $name of the violator report not found"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $net
    }
  }
  return $drivers
}

# a buffer beside each driver that takes its whole net
proc eco_drive_buffers {drivers prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {driver net} $drivers {
    set inst [sta::sta_to_db_inst [[eco_pin $driver] instance]]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set box [$inst getBBox]
    set x [expr {[$box xMax] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name ${prefix}_$count \
      -net_name ${prefix}_net_$count -location [list $x $y]
    puts "eco: ${prefix}_$count after $driver on [get_full_name $net]"
    incr count
  }
  puts "eco: $prefix buffers inserted: $count"
}

# routed nets within 20% of their limits
# Repair below judges new and changed wires by estimate, and the routed wires of the base
# by it as well, which misses detours round the macros: a setpoint register's net routed
# 1,353 um and reached 300.7 fF on a 300 fF flop in run r10. The routed nets are judged
# here on their own extraction with the capacitance 25% up, and each driver found gets
# a buffer.
::bbf_rc::read_corners $::env(BBF_ECO_SPEF) $reports/eco_margin 1.25
set margin_drivers [eco_violating_drivers]
::bbf_rc::read_corners $::env(BBF_ECO_SPEF) $reports/eco_before
foreach corner [sta::scenes] {
  file delete $reports/eco_margin.$corner.spef
}

# placement before the round
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source flow/scripts/fastroute.tcl
global_route -start_incremental
eco_drive_buffers $margin_drivers eco_margin

# clock nets over the fanout limit, which the clock tree stage already splits
source flow/scripts/clock_fanout.tcl
puts "eco: clock buffers inserted: [::bbf_clock::split_fanout eco_clock]"
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Drivers that repair_design left over their slew or capacitance limit (a single-drive
# gate with no larger size in the library, whose net it failed to rebuffer) get a
# buffer beside them that takes the whole net.
eco_drive_buffers [eco_violating_drivers] eco_drive

repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose

# nets on new, resized or moved cells lose their wires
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted: [dict size $touched]"

global_route -end_incremental
detailed_route -verbose 1 -output_drc $reports/eco_route_drc.rpt

# Each reroute can leave a new antenna on a net that it moved: in run r12 a hold buffer
# on scan_in[1], whose port brings no diffusion, kept 315.5 on Metal2 (limit 200) after
# one round of diodes. Diodes and reroute repeat until the check is clean, at most
# five times, and the stage fails if it is not.
set antenna_rounds 0
while {[check_antennas] > 0} {
  if {$antenna_rounds == 5} {
    error "eco: antenna violations remain after $antenna_rounds rounds of diodes and reroute"
  }
  repair_antennas
  detailed_route -verbose 1 -output_drc $reports/eco_route_drc.rpt
  incr antenna_rounds
}
puts "eco: antenna rounds after the reroute: $antenna_rounds"

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

# The database is written before any extraction, which drops the router's patches.
write_db $::env(BBF_ECO_OUT)

::bbf_rc::extract_corners $reports/eco_after
tee -file $reports/eco_after.rpt {::bbf_rc::report_corners "after the repair round"}
