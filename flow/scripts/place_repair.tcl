# setup repair on the global placement, before legalization
# Placement only sizes for slew and capacitance, so the reported placed slack
# would leave out the gate sizing that every later stage repeats anyway.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max -digits 3

# buffers from the resizer join the supply nets only through the global rules
global_connect
