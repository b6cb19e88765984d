# drivers and loads
# The timing views for the chip are written without the driving cell, because
# write_timing_model would count its delay into every arc of the view.
if {![info exists ::env(BBF_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# derates for on-chip variation, every macro has slow and fast views
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set fabric_ref [at_mean_arrival fabric_clk]

# core_clk: bunch trigger and beam monitor
set monitor_inputs [get_ports {bm_trigger bm_arrival[*] bm_compress[*]}]
set_input_delay {*}$core_ref -max 3.4 $monitor_inputs
set_input_delay {*}$core_ref -min 0.0 $monitor_inputs

# core_clk: field-error link
set field_inputs [get_ports {fe_valid fe_data[*]}]
set_input_delay {*}$core_ref -max 3.0 $field_inputs
set_input_delay {*}$core_ref -min 0.0 $field_inputs
set_output_delay {*}$core_ref -max 3.0 [get_ports fe_ready]
set_output_delay {*}$core_ref -min 0.0 [get_ports fe_ready]

# core_clk: setpoint shifts
set setpoint_outputs [get_ports {sp_valid sp_amplitude[*] sp_phase[*]}]
set_output_delay {*}$core_ref -max 3.0 $setpoint_outputs
set_output_delay {*}$core_ref -min 0.0 $setpoint_outputs

# core_clk: estimates
set estimate_outputs [get_ports {est_valid est_cavity[*] est_detuning[*] est_beamload[*]}]
set_output_delay {*}$core_ref -max 3.75 $estimate_outputs
set_output_delay {*}$core_ref -min 0.0 $estimate_outputs

# fabric_clk: ahb-lite slave
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_ref -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_ref -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_ref -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_ref -min 0.0 $ahb_outputs

# scan ports, chains 0 to 6 on core_clk and chain 7 on fabric_clk
# The tester budget is a quarter of the 40 ns shift period. Function mode keeps the same
# delays so that the chain ends stay constrained once they are stitched.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_ref -max 10.0 $core_scan_in
set_input_delay {*}$core_ref -min 0.0 $core_scan_in
set_output_delay {*}$core_ref -max 10.0 $core_scan_out
set_output_delay {*}$core_ref -min 0.0 $core_scan_out
set_input_delay {*}$fabric_ref -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_ref -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_ref -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_ref -min 0.0 [get_ports {scan_out[7]}]

# crossings between the clocks
# Every crossing ends in a two-stage synchronizer or on data that a synchronized
# handshake holds stable, so only its skew matters. Bound it, in both modes,
# to the function mode's core_clk period (7.5 ns, or BBF_CORE_PERIOD where a speed
# grade sets it), which is shorter than the two destination cycles of the handshake.
set core_bound 7.5
if {[info exists ::env(BBF_CORE_PERIOD)]} {
  set core_bound $::env(BBF_CORE_PERIOD)
}
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the synchronizer takes any arrival, so a crossing has no hold requirement
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# asynchronous resets
# Assertion is asynchronous and release passes a reset synchronizer in each domain that
# reads the port (core_rst_n is also synchronized to fabric_clk). The bound keeps the
# port-to-pin skew within one core_clk period.
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set_max_delay $core_bound -ignore_clock_latency -from $reset_ports
# the reset port has no clock to hold against
set_false_path -hold -from $reset_ports
