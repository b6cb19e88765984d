create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]

# function mode: scan and test bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/bbf_ports.tcl

# scan inputs carry no function data
# Function mode holds scan_en at 0, so a scan input never reaches a register's
# state: the equivalence check proves the netlist in this mode equal to the one
# before scan insertion. The 10 ns tester budget is timed in shift mode.
set_false_path -setup -from [get_ports {scan_in[*]}]
