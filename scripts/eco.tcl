# repair round on the routed, filled block
# Repairs the last slew, capacitance and setup misses with extracted parasitics,
# reroutes only the nets whose pins moved or changed, and writes a filled database
# for the flow's final report and GDS.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(BBF_ECO_IN)

set ::clock_tree_built 1
read_sdc constraints/bbf_func.sdc
source constraints/bbf_scan.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# sign-off's own extraction of the routed block, one file a corner
read_spef -corner slow $::env(BBF_ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(BBF_ECO_SPEF)/fast_1p32V_m40C.spef
puts "before: setup [sta::worst_slack -max] hold [sta::worst_slack -min]"

# placement before the round
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source flow/scripts/fastroute.tcl
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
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
detailed_route -verbose 1 -output_drc $::env(BBF_ECO_REPORTS)/eco_route_drc.rpt
if {[repair_antennas]} {
  detailed_route -verbose 1 -output_drc $::env(BBF_ECO_REPORTS)/eco_route_drc.rpt
}
check_antennas

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

# The database is written before any extraction, which drops the router's patches.
write_db $::env(BBF_ECO_OUT)
