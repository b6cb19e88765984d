r24: release 2.0, first attempt
===============================

The first implementation of the compact derivative, with the floorplan of the
specification as its review left it (Release 2.0 floorplan): lane 1 flush with
the south-east corner and mirrored (``MX``) so that the used pin ends of lanes
0 and 1 faced each other across the 163 um strip between them, the strip at
half density in global placement, and the setpoint, ready and scan-out pins
on the east edge between lane 1 and the lower history macro. It ran at eight
threads through the clock tree to global routing, and was stopped in detailed
routing.

Placement and clock tree met timing with margin. The netlist filled 67.3% of
the free area in global placement (``GPL-0019``), placed cells and macros
filled 70.8% of the core, and the tree brought that to 75%:

.. code-block:: none

   3_4 place       worst slack max 0.459
   4_1 cts         Design area 1211700 um^2 75% utilization.
                   worst slack max 0.18, worst slack min 0.04

Global routing ended without overflow, at 62% and 65% of the kept Metal2 and
Metal3 tracks, close to the specification's estimate of 62% and 63%. But
setup after it missed by almost 4 ns, and the flow's repair brought that only
to -3.206 ns:

.. code-block:: none

   Metal2          116421         72437           62.22%             0 /  0 /  0
   Metal3          204640        133097           65.04%             0 /  0 /  0
   Metal4          288233         55851           19.38%             0 /  0 /  0
   Metal5          352136         82102           23.32%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3478860 um
          0* | ... |   -3.944 |      -49.7 |      -24.8 |    177 | u_observer.lanes\[1\].observer_lane.mac.operand_b\[7\]$_DFFE_PP_/D
       final | ... |   -3.206 |      -38.9 |       -3.2 |      1 | u_observer.lanes\[1\].observer_lane.mac.operand_b\[7\]$_DFFE_PP_/D

The misses were detours, not distance. In a global route of the same database
on its own, 338 signal nets had guides more than three times their
half-perimeter plus 100 um, up to 2,887 um for a net of 306 um. A
single-fanout ``sg13g2_o21ai_1`` in lane 1 drove 0.408 pF (6.07 ns slew) to a
register 72 um away, on a path from lane 1's stall register that missed by
2.100 ns. The detoured nets lay in two places: above the strip between the
south lanes, where lane 1's register file had been placed over lane 0's used
pin end (x = 650 to 770 um, y = 160 to 200 um), and at the east edge beside
the setpoint pins and the history channel's west mouth. The congestion map
(``r24_congestion.png``, Routing Congestion heat map of that global route)
shows one region over 100% above the strip, and the strip itself lightly used.

Cause: with their used pins facing each other, both south lanes pulled their
pin-end logic, register files and MACs into the same region, which also holds
the sequencer and the reciprocal. At 56% in release 1.1 that region had room.
At 67% it did not, and the global router went round it. The strip's partial
blockage, put in for the strip's mouth (design review CR1), kept cells out of
the one place beside that region that had room.

Fix, in run r25:

* Lane 1 is mirrored (``R180``) so that its used pins lie at its east end,
  430 um from lane 0's. Every lane then has its used pins at its east end.
* The setpoint, ready and scan-out pins move to the east edge above the upper
  history macro, beside the configuration registers that hold the outer
  loop's gains and limits, and away from lane 1's pin-end logic.
* The strip between the south lanes has no blockage.

The partial blockages of the first four rows beyond each lane's used pins are
kept. Nothing was signed off on this attempt.
