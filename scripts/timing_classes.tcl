# Worst setup slack of every endpoint in the session's timing, one line each
# ("slack max setup PORT SLACK ENDPOINT STARTPOINT", tab-separated), for
# scripts/timing_classes.py. Sourced inside a flow stage, or run alone on a routed
# database with BBF_ODB, BBF_SPEF and BBF_SLACKS set.
proc bbf_write_slacks {path} {
  set out [open $path w]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [$end pin]
    puts $out [join [list slack max [$end check_role] [$pin is_top_level_port] \
      [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name $pin] \
      [get_full_name [get_property $end startpoint]]] \t]
  }
  close $out
  puts "timing classes: [file normalize $path]"
}

if {[info exists ::env(BBF_SLACKS)] && [info exists ::env(BBF_ODB)]} {
  foreach lib [concat [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
    [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*P_256x32_c2_bm_bist_slow_1p08V_125C.lib]] {
    read_liberty $lib
  }
  read_db $::env(BBF_ODB)
  read_spef $::env(BBF_SPEF)
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  source constraints/bbf_func.sdc
  bbf_write_slacks $::env(BBF_SLACKS)
}
