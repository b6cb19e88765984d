# Release 3.1, the 150 MHz grade at release 2.0's power: release 3.0's flow (flow/fast)
# on release 3.1's RTL, in the same outline, footprint, pin places and period. What
# differs is derived in the specification (Release 3.1).
include flow/fast/config.mk

# Clock tree of 8x buffers. Release 3.0's tree builder chose 16x buffers for every level
# (1,239 of them, 19.1 mW of its 46.3 mW on the workload, run r33), although a leaf
# drives at most eight registers under the library's fanout limit. An 8x buffer takes
# half the internal energy of a 16x buffer for each edge and half its input capacitance.
export CTS_BUF_LIST = sg13g2_buf_8
# An 8x buffer drives 200 um of the tree's wire within the slew limit. At 100 um between
# buffers the tree took 12 levels and 2.95 ns to its deepest register, and the derate on
# that delay cost the accumulator loops 0.2 ns (runs r34 and r35).
export CTS_BUF_DISTANCE = 200

# clock gates of the register banks moved beside their registers before the tree is
# built (flow/low_power/gate_place.tcl), after release 3.0's preparation
export PRE_CTS_TCL = flow/low_power/cts_prepare.tcl
