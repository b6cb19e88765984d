# After the flow's final report: its extraction (the kit's rules, nominal) read again
# for each corner at the sign-off's capacitance scale, with worst slack a corner and
# the slew, capacitance and fanout misses written to 6_corners.rpt.
source flow/scripts/bbf_rc.tcl
::bbf_rc::read_corners $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final
tee -file $::env(REPORTS_DIR)/6_corners.rpt {::bbf_rc::report_corners "final, sign-off corners"}
