create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]

# shift mode: clock gates open, resets straight from the ports
# test_mode is static for a whole test, shift and capture alike, so it stays at 1.
# scan_en switches between shift and capture, so it is timed from its port and its
# tree gets the slew, capacitance and fanout checks.
set_case_analysis 1 [get_ports test_mode]

source constraints/bbf_ports.tcl

# scan_en, driven by the tester against core_clk
# It also reaches the fabric_clk registers of chain 7 and the slave, where the
# crossing bound of one compute period holds it, so its budget is 1 ns.
set_input_delay {*}$core_ref -max 1.0 [get_ports scan_en]
set_input_delay {*}$core_ref -min 0.0 [get_ports scan_en]

# scan_out[7] is gated by scan_en and sampled against fabric_clk. The tester reads it
# only in shift, with scan_en steady, so the gate's enable is no path to that output.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[7]}]
