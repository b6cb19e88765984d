r16 and r17: fanout split at the tree stage, release 1.0
========================================================

Run r16 is one ``make signoff`` in a clean clone with one change against the
r13 release: the clock tree stage splits every clock net over the fanout
limit of 8 (``cts_repair.tcl`` with ``clock_fanout.tcl``, run record r15),
and the repair round runs the same procedure as a check. The hold margin
stayed at 0.05 ns. The tree stage split the two first-level ``fabric_clk``
buffers as in r15, and the repair round found no clock net left to split:

.. code-block:: none

   bbf_clock: cts_clock_0 (sg13g2_buf_16) takes 8 loads of clknet_1_0_0_fabric_clk
   clock buffers inserted for fanout: 4
   [INFO RSZ-0032] Inserted 426 hold buffers.
   eco: eco_margin buffers inserted: 29
   eco: clock buffers inserted: 0
   [INFO RSZ-0032] Inserted 24 hold buffers.
   nets rerouted: 255
   eco: antenna rounds after the reroute: 1
   SIGNOFF FAIL bbf (not signed off): 30 passed; failed: rebuilt
   XCHECK PASS
   SCAN PASS
   SRAM CLOCK DONE
   50 checked, 0 missed

``rebuilt`` failed because the committed views were still r13's. The LEF was
equal, and 550 to 598 entries of each Liberty file differed from r16's, such as
a setup constraint of ``core_rst_n`` (0.01548 ns in r16 against 0.01836 ns). The views of r16 were then committed with its recorded figures
(commit e7245d5), and run r17 is ``make signoff SIGNOFF_RUN_ARGS=--release``
in the same clone, reset to that commit. It reran only ``signoff run`` and the
own checks, because no input of the layout had changed.

.. code-block:: none

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 197 s
   PASS  gatesim      24 of 24 items passed, 213 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bbf: 32 passed; not applicable: frozen, levels
   XCHECK PASS
   SCAN PASS
   SRAM CLOCK DONE
   50 checked, 0 missed

r17 gave the same figures as r16. It did not run the kit's extra DRC rules
(the sign-off leaves them out above 10,000 cells) or the density rules.

The flow's own timing, at the sign-off's RC corners:

============================== ============ ============ ============ ============
Database                       slow setup   fast hold    r13 setup    r13 hold
============================== ============ ============ ============ ============
base, flow's final report      +0.291 ns    -0.032 ns    +0.455 ns    -0.027 ns
after the repair round (flow)  +0.469 ns    +0.051 ns    +0.484 ns    +0.050 ns
after the repair round (r16)   +0.469 ns    +0.047 ns    +0.499 ns    +0.041 ns
============================== ============ ============ ============ ============

The base flow still leaves three kinds of miss to the repair round: fast hold
32 ps short on the scan inputs, one placement buffer at a fanout of 11 (8 gates
and 3 antenna diodes that global routing added), and two nets at 300 to 310 fF
on a 300 fF limit, which routing lengthened past their estimate. The round
fixes them with 24 hold buffers, design repair and 29 margin buffers.

============================= ============= =============
Figure (sign-off)             r13           r16
============================= ============= =============
setup, slow corner            +0.499 ns     +0.469 ns
hold, fast corner             +0.041 ns     +0.047 ns
fanout, worst pin             8             8
clock slew, typical           143.7 ps      135.0 ps
port skew, core_clk, slow     0.137 ns      0.135 ns
power, workload               41.09 mW      41.09 mW
IR drop, VSS                  0.111%        0.111%
cell area                     835,235 um2   835,192 um2
wire length                   2.402 m       2.406 m
============================= ============= =============

The worst paths of r16:

.. code-block:: none

   setup/func/slow_1p08V_125C         +0.46932 ns   u_regs.command_address[6]$_DFFE_PP_/Q to u_regs.ref_i_staging[141]$_DFFE_PN0P_/D
   output_setup/func/slow_1p08V_125C  +0.63066 ns   u_observer.history.est_beamload[1]$_DFFE_PP_/Q to est_beamload[1]
   hold/func/fast_1p32V_m40C          +0.046546 ns  scan_in[5] to u_frontend.field_q[115]$_DFFE_PP_/SCD
   output_hold/func/fast_1p32V_m40C   +0.13532 ns   u_ahb.hrdata[5]$_DFFE_PN0P_/Q to hrdata[5]
   hold/func/slow_1p08V_125C          +0.20901 ns   bm_compress[10] to u_frontend.compress[10]$_DFFE_PN0P_/D

``make views-check`` read r16's views as the chip would, each corner in its
own session, against the flat block with the same port budgets:

.. code-block:: none

   boundary slack at slow, budgets from the clock ports (ns)
   path group                     flat       view difference
   core_clk/in/hold             -1.700     -1.592     +0.108
   core_clk/in/setup             2.562      2.667     +0.104
   core_clk/out/setup           -1.439     -1.435     +0.004
   fabric_clk/in/setup           8.946      9.044     +0.097

The views read 0.108 ns more slack at most, within the 2% of the period that
the check allows. The models carry no on-chip variation derate, and 5% of the
slow ``core_clk`` insertion delay is 0.107 ns. The budgets here count from the
clock edge at the port, so the negative slacks are the insertion delay, not
misses. The full table for the three corners is in the integration notes
(Views).

.. image:: r16_routed.png

The signal metals (Metal2 to Metal5) of r16's final database, which r17
releases.
