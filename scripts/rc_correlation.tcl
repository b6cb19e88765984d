set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
read_liberty -corner slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(BBF_ODB)
set ::clock_tree_built 1
read_sdc constraints/bbf_func.sdc
set_propagated_clock [all_clocks]
source flow/scripts/bbf_rc.tcl
file mkdir $::env(BBF_OUT)
# parasitics: the platform's rules for every corner, or the sign-off's corners
switch $::env(BBF_RC) {
  platform {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $::env(BBF_OUT)/platform.spef
    read_spef $::env(BBF_OUT)/platform.spef
  }
  signoff {
    ::bbf_rc::extract_corners $::env(BBF_OUT)/signoff
  }
  default {
    error "rc_correlation: BBF_RC must be platform or signoff"
  }
}
::bbf_rc::report_corners "$::env(BBF_RC) parasitics on $::env(BBF_ODB)"
