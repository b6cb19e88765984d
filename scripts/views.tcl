# hand-off views of the routed block, one corner a session
# With several corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which would hide hold misses at the chip level.
set corner $::env(BBF_CORNER)
set out $::env(BBF_VIEWS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_libs {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set ram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_liberty $kit/sg13g2_stdcell/lib/[dict get $cell_libs $corner].lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $ram_corners $corner].lib
}
read_db $::env(BBF_ODB)
read_spef $::env(BBF_SPEF)

set ::clock_tree_built 1
read_sdc constraints/bbf_func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bbf_$corner $out/bbf_$corner.lib

# corner-free views, written once with the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/bbf.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $out/bbf.v
  write_sdc -no_timestamp $out/bbf_func.sdc
}
