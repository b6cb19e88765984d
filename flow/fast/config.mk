# Release 3.0, the 150 MHz grade of release 2.0: release 1.2's RTL in release 2.0's
# outline, footprint and pin places (flow/compact), with core_clk at 6.667 ns. What
# differs from release 2.0 is derived in the specification (Release 3.0).
include flow/compact/config.mk

# the compute clock's period, read by the constraints (constraints/bbf_func.sdc) in every
# stage, and by synthesis
export BBF_CORE_PERIOD = 6.667
export ABC_CLOCK_PERIOD_IN_PS = 6.667

# release 2.0's macro places without the pin-edge blockages (run r27)
export MACRO_PLACEMENT_TCL = flow/fast/macro_place.tcl

# clock tree: each SRAM clock pin one level above its registers' leaf nets, so that the
# macros are clocked ahead of the registers that capture their read data (useful skew
# for the SRAM read, which sets the period; the SRAM inputs have over 1 ns to spare)
export BBF_SRAM_CLOCK_LEAD = 1

# clock-gate enables moved to the head of their fan-outs' buffer chains ahead of the
# repair after the tree (flow/fast/gate_enables.tcl), because a gate's early clock
# leaves its enable the least time of any sink (run r29)
export BBF_CTS_EDITS_TCL = flow/fast/gate_enables.tcl

# endpoint slacks by class after global routing
export POST_GLOBAL_ROUTE_TCL = flow/fast/global_route.tcl

# release 2.0's abstract, whose pin places the floorplan check holds this layout to
export BBF_PIN_REFERENCE = views/compact/bbf.lef
# pins placed at the floorplan from that abstract; the flow's pin placer is skipped
# The platform adds its pad views to the libraries wherever FOOTPRINT_TCL is set, and
# synthesis would then map to pad cells: LOAD_ADDITIONAL_FILES keeps them out.
export FOOTPRINT_TCL = flow/fast/pin_place.tcl
export LOAD_ADDITIONAL_FILES = 0
# The flow's pin placer still runs at placement, where that setting is not read. Without
# release 2.0's pin stretches it finds every pin placed and moves none.
export PRE_IO_PLACEMENT_TCL =
