create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]

# function mode: scan and test bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/bbf_ports.tcl
