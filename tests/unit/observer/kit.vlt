`verilator_config
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -file "*/RM_IHPSG13_*"
