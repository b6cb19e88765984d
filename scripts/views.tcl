set corner $::env(BBF_CORNER)
set views $::env(BBF_VIEWS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $views

# this corner's libraries only
# With several corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which hides hold misses at the chip.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners $corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}
read_db $::env(BBF_ODB)

# parasitics at the corner's capacitance scale
source flow/scripts/bbf_rc.tcl
::bbf_rc::read_corners $::env(BBF_SPEF) $views/bbf
set spef $views/bbf_$corner.spef
file rename -force $views/bbf.$corner.spef $spef

# function-mode constraints without the ports' driving cell
# write_timing_model would count the clock port's driving cell into every arc.
# Each mode's constraints are the ones that the release's sign-off configuration reads.
set ::env(BBF_VIEWS) 1
set ::clock_tree_built 1
set config $::env(BBF_SIGNOFF_CONFIG)
foreach sdc [exec python3 scripts/signoff_sdc.py $config func] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# abstract, netlist and function-mode constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bbf.lef
  source scripts/lef_antenna.tcl
  ::bbf_antenna::annotate $views/bbf.lef [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]

  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      dict incr physical [$master getName]
    }
  }
  puts "views: netlist without $physical"
  write_verilog -remove_cells [dict keys $physical] $views/bbf.v

  write_sdc -no_timestamp $views/bbf_func.sdc
}

# model without the port loads
# write_timing_model sets the port loads aside, but the reduced parasitics keep them
# until the SPEF is read again, and the chip would then count the 10 fF budget twice.
set_load 0 [all_outputs]
read_spef $spef
write_timing_model -library_name bbf_$corner $views/bbf_$corner.lib

# the nominal SPEF serves as the typical one
if {$corner eq "typ"} {
  file delete $spef
}
if {$corner ne "slow"} {
  exit
}

# shift-mode constraints
# The sign-off's sdc.tcl refuses a second reference-pin delay on a port, so clear the
# timer and its record of those delays before the second mode, and read the SPEF again.
sta::clear_sta
set ::clock_arrival::referenced {}
read_spef $spef
foreach sdc [exec python3 scripts/signoff_sdc.py $config shift] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/bbf_shift.sdc
