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
# the branch round's routed database and its extraction
read_db $::env(BBF_ECO_IN)

# shift mode as the sign-off times it, with scan_en from its port
# The flow never timed scan_en, so repair_design built its tree of 1,053 buffers
# for load alone, and the branch into the fabric_clk registers took 4.6 ns at the
# slow corner against the crossing bound of one compute period.
set ::clock_tree_built 1
read_sdc constraints/bbf_fast_shift.sdc
set_propagated_clock [all_clocks]
source flow/scripts/bbf_rc.tcl
::bbf_rc::set_corners
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc shift_report {title} {
  ::bbf_rc::report_corners $title
  report_checks -from [get_ports scan_en] -path_delay max -format end -group_path_count 10
}
::bbf_rc::read_corners $::env(BBF_ECO_SPEF) $reports/shift_before
tee -file $reports/shift_before.rpt {shift_report "shift mode before the scan-enable round"}

# placement before the round
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source flow/scripts/fastroute.tcl
global_route -start_incremental

# Every sg13g2_buf_1 on a path from scan_en that misses is sized up to sg13g2_buf_4,
# which the extraction below then judges. repair_timing stops on this database
# (RSZ-0074, partial guides on the tree's nets from the incremental routes).
set weak {}
foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 0.3] {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [[$inst cell] name] ne "sg13g2_buf_1"} continue
    set db_inst [sta::sta_to_db_inst $inst]
    dict set weak [$db_inst getName] $db_inst
  }
}
set strong [[ord::get_db] findMaster sg13g2_buf_4]
dict for {name inst} $weak {
  $inst swapMaster $strong
}
puts "scan enable: buffers sized up: [dict size $weak]"

# only the new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on new, resized or moved cells lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  puts "scan enable: [$inst getName] [[$inst getMaster] getName]"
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
detailed_route -verbose 1 -output_drc $reports/shift_route_drc.rpt

# diodes and reroute until the antenna check is clean, at most five rounds
set antenna_rounds 0
while {[check_antennas] > 0} {
  if {$antenna_rounds == 5} {
    error "scan enable: antenna violations remain after $antenna_rounds rounds of diodes and reroute"
  }
  repair_antennas
  detailed_route -verbose 1 -output_drc $reports/shift_route_drc.rpt
  incr antenna_rounds
}
puts "scan enable: antenna rounds after the reroute: $antenna_rounds"

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
write_db $::env(BBF_ECO_OUT)

# The round fails on a shift path from scan_en that misses, or a net over a limit.
::bbf_rc::extract_corners $reports/shift_after
tee -file $reports/shift_after.rpt {shift_report "shift mode after the scan-enable round"}
foreach corner [sta::scenes] {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
  if {$slack < 0} {
    error "scan enable: shift setup slack $slack ns at $corner"
  }
}
tee -variable listing -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[regexp {VIOLATED} $listing]} {
  error "scan enable: nets over a limit in shift mode\n$listing"
}
