source flow/scripts/route_antennas.tcl

# endpoint slacks on the global routes, by class (scripts/timing_classes.py)
estimate_parasitics -global_routing
source scripts/timing_classes.tcl
bbf_write_slacks $::env(REPORTS_DIR)/grt_slacks.tsv
