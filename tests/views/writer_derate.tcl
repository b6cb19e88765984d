set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out $::env(BBF_OUT)
set derate $::env(BBF_DERATE)

# flat block and its model, or the model in a wrapper as a chip reads it
read_liberty $library
if {$::env(BBF_SIDE) eq "flat"} {
  read_verilog tests/views/small.v
  link_design small
  read_sdc tests/views/small.sdc
  if {$derate} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
  }
  set_propagated_clock [all_clocks]
  write_timing_model -library_name small_model $out/model_$derate.lib
} else {
  read_liberty $out/model_$derate.lib
  read_verilog tests/views/wrapper.v
  link_design wrapper
  read_sdc tests/views/small.sdc
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_propagated_clock [all_clocks]
}

# worst slack of each boundary group
foreach {name from to} [list in [get_ports din] [get_clocks clk] out [get_clocks clk] [get_ports dout]] {
  foreach {check delay} {setup max hold min} {
    set end [lindex [find_timing_paths -from $from -to $to -path_delay $delay] 0]
    if {$::env(BBF_SIDE) eq "flat"} {
      set label "flat block, derate [expr {$derate ? {5%} : {none}}]"
    } else {
      set label "model written [expr {$derate ? {with} : {without}}] derate, read with 5%"
    }
    puts [format "writer_derate: %-44s %-4s %-5s %8.4f" $label $name $check [get_property $end slack]]
  }
}
