# The compute clock's period: 7.5 ns, or BBF_CORE_PERIOD where a speed grade sets its
# own (release 3.0: 6.667 ns). The flow's synthesis reads the first clk_period here.
set clk_period 7.5
if {[info exists ::env(BBF_CORE_PERIOD)]} {
  set clk_period $::env(BBF_CORE_PERIOD)
}
create_clock -name core_clk -period $clk_period [get_ports core_clk]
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
