r02: placement at four lanes
============================

The first placement of the real RTL, at four lanes, before the lane count was
settled. Die 1905.12 x 1270.08 um (ratio 1.5000), core 1869.60 x 1232.28 um,
55.73% at sizing, with scan flops counted at their scan twin's area.

============================ ================= ================ ===========
Stage                        Setup WNS / TNS   Hold WNS slow /  Overflow
                             (slow, ns)        fast (ns)
============================ ================= ================ ===========
global placement             -0.342 / -37.73   -0.593 / -0.241  0.100
detailed placement           -0.394 / -50.72   -0.575 / -0.234
============================ ================= ================ ===========

Hold is not repaired before the clock tree, so its misses are expected here.
The fabric clock had +8.33 ns of setup slack.

The five worst paths after detailed placement all ran from
``lanes[0].observer_lane.mac.m2_shift`` to ``mac.result`` (slack -0.39 to
-0.36 ns, 36 logic levels plus placement buffers, arrival 7.32 ns against
6.93 ns required). The M3 stage shifted the accumulator by the window, added
the rounding bit with a 48-bit incrementer and then judged saturation on the
incremented value. After global placement the front end's field buffer
(``u_frontend.field_i``) into the lanes' operand selects was also among the
worst (-0.34 ns), a path that crosses from the west edge to every lane.

Fix for the next run: the saturation range is judged on the shifted value
before rounding, and only the 18-bit window is incremented (a carry out of the
window can only come from the largest positive value, which saturates to
itself). The bbf_mac unit bench passes unchanged (165,435 cycles, 47,130
results). The lane count became 3 at the same time (r01).
