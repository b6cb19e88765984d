r10 and r11: the whole chain, then a clean checkout
===================================================

Run r10 took the RTL with the lanes' copies kept, the sign-off's RC corners,
the 20% slew and capacitance margins and the frozen outline through one
``make signoff`` (synthesis, flow to GDS, repair round, views, ``signoff
run``, own checks). Its first repair round stopped on the fabric_clk tree:
the tree builder had hung 16 leaf-level buffers on each first-level buffer
(fanout limit 8). The round now splits such nets into groups of eight, and
the rerun went through. Run r11 is ``make signoff`` in a clean clone of
commit a990a6a with an empty HOME. It gave the same figures as r10.

.. code-block:: none

   FAIL  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_outer.sp_phase[6]$_DFFE_PN0P_/Q 300.7 fF (at most 300)
   PASS  slack        39 of 39 items passed
   PASS  rtl          7 of 7 items passed
   ERROR faults       4 of 6 items passed
   SIGNOFF FAIL bbf (not signed off): 28 passed; failed: electrical, faults, record

================================ ============= ===============
Figure (sign-off)                r08           r10, r11
================================ ============= ===============
setup, slow corner               +0.159 ns     +0.452 ns
hold, fast corner                +0.064 ns     +0.045 ns
slew misses                      6 pins        0
capacitance misses               1 pin         1 pin (300.7 fF)
rtl comparison                   fails         passes
power, workload                  41.1 mW       41.1 mW
IR drop                          0.09%         0.11%
die area                         2,020,314 um2 2,020,314 um2
================================ ============= ===============

The one capacitance miss is a setpoint register above the history macros
whose net runs 1,353 um round them to its port buffer. The repair round judged
it by estimate. It now also reads the routed extraction with the capacitance
25% up and buffers every driver that misses a limit there. The two floorplan
faults errored because the clean floorplan check judged 56% starting
utilization on the final layout (58.0%, after repair enlarged gates); it now
reads the floorplan step's figure (56.17%). Neither change has been through a
run yet, and runs/signoff.csv is still r08's.
