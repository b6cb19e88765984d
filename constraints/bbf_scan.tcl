# The flow times function mode with the scan controls free, so that repair also covers
# the shift paths (scan_out, scan_in and flop to flop at its hold). Sign-off holds them
# by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# the clock gates stay under their functional enables, so no input gates a clock
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SCE"]

# The tester budget of 10 ns belongs to the 40 ns shift cycle. Against core_clk the scan
# ports get two cycles for setup and keep their hold at the launch edge.
set core_scan_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set_multicycle_path 2 -setup -from [get_ports $core_scan_ports]
set_multicycle_path 1 -hold -from [get_ports $core_scan_ports]
set core_scan_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_multicycle_path 2 -setup -to [get_ports $core_scan_ports]
set_multicycle_path 1 -hold -to [get_ports $core_scan_ports]

# hold margin at the SRAM inputs
# The SRAM clock pins hang on long wires from their own leaf buffers, and routing moved
# their hold slack by up to 0.24 ns against the clock tree's estimate, so the flow
# repairs hold at those inputs with 0.3 ns to spare.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_uncertainty -hold 0.3 $sram_clock_pins
