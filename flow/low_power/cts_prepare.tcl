# Release 3.1's preparation of the clock tree: release 3.0's (flow/scripts/cts_prepare.tcl),
# then the clock gates of the register banks placed beside their registers
# (flow/low_power/gate_place.tcl).
source flow/scripts/cts_prepare.tcl
source flow/low_power/gate_place.tcl
