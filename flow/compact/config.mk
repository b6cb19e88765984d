# Release 2.0, the compact derivative: release 1.2's RTL in a smaller 3:2 outline.
# Synthesis, parasitics, repair margins, the clock tree, scan, the power grid and routing
# take release 1.1's settings (flow/config.mk); the outline, the macro places, the pins
# and the placement density are the derivative's own, derived in the specification
# (Release 2.0 floorplan).
include flow/config.mk

# outline: the largest 3:2 die on the track and row grids within the die area goal
unexport BBF_FROZEN_DIE
export BBF_DIE_AREA_MAX = 1717267
export PRE_FLOORPLAN_TCL = flow/compact/floorplan_size.tcl

# macros and pins
export BBF_MACRO_HALO = 10
export BBF_HISTORY_CHANNEL = 110
# half density in global placement in the first four rows beyond each lane's used pins
export BBF_PIN_EDGE_DENSITY = 50
export BBF_PIN_EDGE_DEPTH = 15.12
export MACRO_PLACEMENT_TCL = flow/compact/macro_place.tcl
export PRE_IO_PLACEMENT_TCL = flow/compact/pin_place.tcl

# starting utilization that the outline gives the synthesized netlist (about 66%)
export BBF_CORE_UTILIZATION = 66

# placement density, from the free area that the macros and halos leave
export PLACE_DENSITY = 0.68
