r22: release 1.2, the axis-hold ECO from an empty build folder
==============================================================

Run r22 was made in a clean clone with an empty build folder and an empty
HOME, at eight threads, in three steps:

1. ``make eco-gds views`` at commit 9fb654f rebuilt release 1.1 from synthesis to
   its views in 43.5 minutes.
2. ``make axishold-views`` at commit f01c8e6 built the ECO on that database in
   28.7 minutes. Two earlier starts of this step, at commits 4d35edb and
   d85336a, were stopped by hand during the transplant to take changes of the
   ECO's scripts. Their synthesis of the patch was kept, because its inputs did
   not change.
3. ``signoff run signoff/bbf_axishold.toml --record`` wrote the ECO's figures,
   and the views and figures were committed. At commit 4099ad2,
   ``make signoff SIGNOFF_RUN_ARGS=--release`` found every stage up to date,
   and ran both sign-offs and the project's own checks on both databases.

The stage keys hash the content of their inputs, so every stage that step 3
used came from the committed sources.

The ECO
-------

.. code-block:: none

   cone_transplant: 112 registers (4 added), 1722 cone cells
   functional_eco: 1726 cells added, 4 of them registers
   functional_eco: 1388 cells of the old cones removed
   functional_eco: u_regs.enable_active\[2\]$_DFFE_PN0P_ on clock leaf clknet_leaf_147_core_clk_regs
   functional_eco: u_regs.enable_active\[2\]$_DFFE_PN0P_ follows u_regs.recip_count\[3\]$_DFFE_PN0P_ in its scan chain
   [INFO RSZ-0038] Inserted 150 buffers in 65 nets.
   [INFO RSZ-0051] Resized 31 instances: 31 up, 0 up match, 0 down, 0 VT
   functional_eco: cells added 1884, removed 1388, resized 5, moved 0; nets rerouted 2796
   functional_eco: antenna rounds after the reroute: 1

The four added registers went on three leaves of the ungated ``core_clk``
tree beside their first sibling's leaf, which was full, and each joined the
scan chain of the nearest register on its leaf, right after it, so chains 1
and 2 grew from 806 to 808 registers. The first repair round
added 5 margin buffers and 4 hold buffers, resized 6 cells and rerouted 35
nets. The second added one hold buffer and rerouted 2 nets.

========================= ============ ============ ============
Step                      Slow setup   Fast hold    Slew, cap
========================= ============ ============ ============
release 1.1 (flow)        +0.469 ns    +0.051 ns    none over
after the transplant      -1.497 ns    +0.047 ns    3.30 ns on a
                                                    2.51 ns limit
after repair round 1      +0.063 ns    +0.049 ns    none over
after repair round 2      +0.063 ns    +0.050 ns    none over
sign-off                  +0.063 ns    +0.047 ns    none over
========================= ============ ============ ============

The flow's figures come from its extraction at the sign-off's corners
(``flow/scripts/bbf_rc.tcl``), and the last row from the sign-off.

The added cells (red, each grown by 2 um so that it shows) lie in the
north-east, round the outer loop's integrators and setpoints, and along the
north, where the read-data cone gathers the control registers.

.. image:: r22_added_cells.png
   :width: 600

What the frozen check held
--------------------------

The ECO's sign-off compared its final database with release 1.1's and found
no change to the ports, the pin shapes and order, the outline or the
TopMetal1 and TopVia1 layers (the supply straps). Its exceptions are the ECO's
own lists, 1,395 names: the 1,388 cells of the old cones that the transplant
removed, the four added registers, which are the only change to the clock
tree, and three release cells that were resized and moved (one in the
transplant, two in the first repair round).

.. code-block:: none

   PASS  frozen       9 of 9 items passed, 212 s
           note: placement: frozen.except allows 1391 changes
           note: clock_tree: frozen.except allows 4 changes

======================== ======== ===============================
Figure                   r22      Bound
======================== ======== ===============================
``cells_added``          1,894    2,160
``cells_removed``        1,388    2,160
``cells_resized``        9        86
``cells_moved``          3        none
``nets_rerouted``        4,676    6,900
======================== ======== ===============================

The bounds were set from the patch's synthesized cones before this run
(signoff/bbf_axishold.toml).

Sign-off
--------

Both sign-offs passed with ``--release`` (24.9 minutes for both and the own
checks). ``lock`` had nothing to compare in the clone, which has no locked
folder beside it; ``signoff lock`` in the working tree gave LOCK PASS.

.. code-block:: none

   SIGNOFF PASS bbf: 31 passed; not applicable: lock, frozen, levels
   XCHECK PASS
   SCAN PASS
   SRAM CLOCK DONE
   50 checked, 0 missed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       18 of 18 items passed, 135 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bbf_axishold: 32 passed; not applicable: lock, levels
   chain 1    808 flops  returned after   808 shifts  ok
   chain 2    808 flops  returned after   808 shifts  ok
   XCHECK PASS
   SCAN PASS
   SRAM CLOCK DONE
   50 checked, 0 missed

=============================== ================ ================
Figure (sign-off)               Release 1.1      Release 1.2
=============================== ================ ================
setup, slow corner              +0.469 ns        +0.063 ns
hold, fast corner               +0.047 ns        +0.047 ns
power, workload                 41.09 mW         41.13 mW
IR drop, VSS and VDD            0.112%, 0.080%   0.112%, 0.080%
outer-loop latency              14 cycles        14 cycles
observer pass                   245 cycles       245 cycles
lines, branches                 99.83%, 99.25%   99.83%, 99.26%
mutants                         30 of 30         30 of 30
=============================== ================ ================

Release 1.1's figures are run r18's, so the rebuild from an empty folder
repeated it. Release 1.2's worst setup path runs from a MAC accumulator
through the new clamp logic into ``u_outer.integrator_amplitude[5]``.

Not checked: the kit's extra DRC rules and density (left out at this size, as
in release 1.1), and a views check of release 1.2's views (``make
views-check`` reads release 1.1's). The top-level bench does not place a hold
write exactly in a trigger's cycle. The slow-corner setup margin of +0.063 ns
is what the two repair rounds reached, against +0.469 ns in release 1.1.
