r12 and r13: SIGNOFF PASS from a clean checkout
================================================

Both runs are one ``make signoff`` in a clean clone with an empty HOME, at
eight threads: r12 on commit e9636c4 and r13 on commit 626f891. Synthesis to
GDS, the repair round, views, ``signoff run`` and the own checks took 55
minutes in r12. r13 reused r12's flow stages, whose inputs had not changed, and
redid the repair round onward in 27 minutes.

r12 closed the three rows that r10 and r11 had left open. The repair round read
the routed extraction with the capacitance 25% up and buffered 30 drivers,
among them ``u_outer.sp_phase[6]`` (300.7 fF in r11). The floorplan faults
now fail as planned, and ``--record`` wrote the figures. One new miss came up:

.. code-block:: none

   FAIL  antenna      0 of 1 items passed, 43 s
     fail nets: 1 nets break an antenna rule: scan_in[1] on Metal2 at hold21892/A (ratio 315.50, at most 200.00)
   SIGNOFF FAIL bbf (not signed off): 27 passed; failed: antenna, electrical, faults, record

``hold21892`` is one of 22 hold buffers that the repair round put on the
shift-mode input paths. Its input net comes straight from a port, which brings
no diffusion into the block. The round ran one pass of diodes and reroute, and
its own check then still reported the net (``ANT-0002 Found 1 net
violations``). The round now repeats diodes and reroute until
``check_antennas`` is clean, at most five times, and fails the stage
otherwise. r13 needed two passes, and the three pending rows were removed.

.. code-block:: none

   eco: eco_margin buffers inserted: 30
   eco: clock buffers inserted: 4
   [INFO RSZ-0032] Inserted 22 hold buffers.
   nets rerouted: 293
   eco: antenna rounds after the reroute: 2
   SIGNOFF PASS bbf: 30 passed; not applicable: frozen, rebuilt, levels, record
   XCHECK PASS
   SCAN PASS
   SRAM CLOCK DONE
   50 checked, 0 missed

The flow's own timing of the same databases, at the sign-off's RC corners:

============================== ============ ============ =========
Database                       slow setup   fast hold    sign-off
============================== ============ ============ =========
base, flow's final report      +0.455 ns    -0.027 ns    not run
after the repair round (flow)  +0.484 ns    +0.050 ns
after the repair round (r13)   +0.499 ns    +0.041 ns    PASS
============================== ============ ============ =========

The base flow does not close everything that sign-off measures. Its routed
database misses fast-corner hold by 27 ps on the shift-mode input paths, and
four drivers are over the fanout limit of 8: the two first-level buffers of
the ``fabric_clk`` tree (16 each) and two placement buffers (11 and 10). The
repair round fixes all of them, as above.

============================= ============= ===============
Figure (sign-off)             r11           r13
============================= ============= ===============
setup, slow corner            +0.452 ns     +0.499 ns
hold, fast corner             +0.045 ns     +0.041 ns
capacitance misses            1 pin         0
antenna misses                0             0 (1 in r12)
power, workload               41.1 mW       41.1 mW
IR drop, VSS                  0.11%         0.11%
die area                      2,020,314 um2 2,020,314 um2
placed cells                  --            53,434
utilization (cells, macros)   64%           63.9%
wire length                   --            2.40 m
============================= ============= ===============

The worst paths at r13, from the sign-off's report:

.. code-block:: none

   setup/func/slow_1p08V_125C         +0.49959 ns   bm_trigger to u_regs.u_staged_gate.u_gate/GATE
   output_setup/func/slow_1p08V_125C  +0.4992 ns    u_observer.history.est_beamload[2]$_DFFE_PP_/Q to est_beamload[2]
   hold/func/fast_1p32V_m40C          +0.040635 ns  scan_in[2] to u_frontend.arrival[5]$_DFFE_PN0P_/SCD
   output_hold/func/fast_1p32V_m40C   +0.13555 ns   u_ahb.hrdata[5]$_DFFE_PN0P_/Q to hrdata[5]
   hold/func/slow_1p08V_125C          +0.2029 ns    fe_data[23] to u_frontend.word_i[5]$_DFFE_PP_/D

.. image:: r13_routed.png

The signal metals (Metal2 to Metal5) of r13's final database. The mutant
check of r13 still had one survivor (mutant 20, see the verification plan),
which sign-off accepts within its bar. r13's views were committed under
``views/`` for the first release run (r14), and r16's replaced them.
