r29: release 3.0, the first attempts at 6.667 ns
===============================================

Release 3.0 is release 2.0's function at a 6.667 ns compute clock in release
2.0's outline (specification, Release 3.0). This record covers the timing of
release 2.0's routed database at 6.667 ns, four attempts of the flow variant
``fast`` taken to global route at eight threads, the first of them routed and
extracted, a look at why the flow's electrical report and the sign-off
disagreed in release 2.0, and the bench at the new period. All runs are from
commit 9b6ef84 and the edits named below, in the working tree.

Release 2.0 at 6.667 ns
-----------------------

``signoff run signoff/bbf_fast.toml -D variant=compact --only timing`` times
release 2.0's routed database with release 3.0's constraints:

.. code-block:: none

   FAIL  slack  setup/func/slow_1p08V_125C: -0.6006 ns, u_observer.lanes[0].observer_lane.run$_DFF_PN0_/Q
         to u_regs.response_data[19]$_DFFE_PP_/D; 40 of 11804 endpoints miss, by 5.499 ns in all
   figures: period_ns=6.667 setup_slack_ns=-0.6006 hold_slack_ns=0.053453

The classes (``scripts/timing_classes.py`` on the sign-off's ``sta.tsv``) are
given in the specification (Release 3.0, Release 2.0 at 6.667 ns). The
configuration read and ``bm_trigger`` into the staged registers' clock gate
lead, both on cells that release 2.0's repair had sized for 7.5 ns.

Attempts to global route
------------------------

=== ========================================== ========= ======== ======== ======== ======= ========
Run Settings                                   Tree WNS  GRT WNS  GRT TNS  Failing  Gate    Overflow
=== ========================================== ========= ======== ======== ======== ======= ========
a1  release 2.0's, no pin-edge blockages,      -0.037    -0.15    -1.48    12       n/m     0
    pins by the flow's placer
a2  a1 and the SRAM clock lead                 -0.037    -0.160   -0.854   20       +0.126  0
a3  a2 with release 2.0's pin places           -0.112    -0.161   -0.340   16       +0.063  0
a4  a3 and the gate enables moved              +0.103    -0.152   -0.354   15       +0.231  0
=== ========================================== ========= ======== ======== ======== ======= ========

Tree WNS is the flow's setup after the repair that follows the clock tree,
with its 0.1 ns margin, GRT the endpoint slacks after global routing and its
repair (``grt_slacks.tsv``), and Gate the clock-gate enable class there. a1's
global-route slacks by class were not written (the hook came later). Wire was
3.30 to 3.32 m in every attempt, and hold repair added 393 to 508 buffers after
the tree and 33 to 53 after global routing.

The worst class at global route is the outer loop's accumulators
(``u_outer.step[*]`` into ``u_outer.u_mac_amplitude.accumulator[*]``, the
start-from-zero select of the addend). It is pessimistic there: a1, routed and
extracted, had that class at +0.359 ns. In a1 the pin placer had put 265 pins
elsewhere than release 2.0's abstract, which the floorplan check found
(``265 of 265 signal pins at release 2.0's places ... MISS``). From a3 on, the
pins are placed at the floorplan from release 2.0's LEF
(``flow/fast/pin_place.tcl``), and the check passes. The platform adds its pad
libraries wherever ``FOOTPRINT_TCL`` is set, and a3's first synthesis mapped
against them; ``LOAD_ADDITIONAL_FILES = 0`` keeps them out, and that start was
discarded.

The SRAM clock lead (``BBF_SRAM_CLOCK_LEAD = 1``) was judged by
``sram_clock.tcl`` on the tree's databases. Without it (a1) the eight SRAM
clock pins arrived from 0.300 ns before to 0.002 ns after the mean of their
registers at the slow corner, with lane 2's ``A_CLK`` and the detuning macro
late. With it (a2) all eight arrived 0.194 to 0.300 ns before (0.092 to 0.176
ns at the fast corner), and the SRAM read class had +0.324 ns at global route.

With release 2.0's pins (a3), ``bm_trigger`` into ``u_regs.u_staged_gate``
was the one path that the repair after the tree could not close (-0.112 ns).
Read on the tree's database, its enable cell sat behind four
``sg13g2_buf_16`` of the ``apply`` fan-out:

.. code-block:: none

   0.327  0.169  6.175 v _082710_/B (sg13g2_nand2_2)
          0.215  6.390 ^ _082710_/Y
          0.175  6.566 ^ place20314/X (sg13g2_buf_16)   ... place20269, place20264
          0.109  6.949 ^ place20262/X (sg13g2_buf_16)
          0.098  7.047 v _082719_/Y (sg13g2_nand2_2)
                 7.048 v u_regs.u_staged_gate.u_gate/GATE     -0.051 slack (placement estimate)

Moving the enable cell's inputs to the heads of their buffer chains
(``flow/fast/gate_enables.tcl``, before the repair) gave +0.320 ns on the same
estimate, and a4's tree stage ended with no violation.

a1 routed
---------

a1 was routed (0 violations after the router's antenna rounds) and taken
through the repair round. The flow's extraction at the sign-off's corners:

.. code-block:: none

   before the round   slow setup +0.101  hold +0.128   fast setup 1.686  hold -0.037
   after the round    slow setup -0.016  hold +0.216   fast setup 1.715  hold +0.050

The round repaired hold with 29 buffers and rerouted. Afterwards the
reciprocal's ``seed_5[9]`` into ``second_sum_6[14]`` missed by 0.016 ns,
where it had +0.127 ns: the reroute lengthened the net of an
``sg13g2_o21ai_1`` whose delay grew from 1.12 to 1.20 ns. a1 is not a
release candidate (its pins are misplaced) and was not signed off.

The round first stopped on a lane SRAM's ``A_DIN[10]`` in its violator report,
because ``eco_pin`` escaped the bus bit's brackets as well as the instance's.
It now tries the instance's alone when the first lookup finds nothing, which
leaves every pin that the earlier releases found as it was.

The flow's fanout report and the sign-off
-----------------------------------------

Release 2.0's repair round listed ``fanout21565/X`` at fanout 9 and 0.32 pF
(run r25) where the sign-off's ``electrical`` check passed. The net is a branch
of the scan-enable tree that drives the ``SCE`` pins of the six clock gates and
three antenna diodes. The sign-off holds ``scan_en`` and ``test_mode`` at 0 in
``func`` and at 1 in ``shift``, and OpenSTA leaves constant pins out of its
fanout and capacitance checks, so the sign-off never checks that net. The
flow's constraints free ``scan_en`` (``bbf_scan.tcl``) and check it. Both read
the same database, SPEF and Liberty limits and count the same nine loads. The
diodes came from the antenna round after the repair, which nothing checks
again. At the slow corner the net carries 0.319 pF against the buffer's
0.300 pF, a real overload that only the flow reports, on a net that changes
only when a test enters or leaves shift. The scan-enable and test-mode trees
are the only nets that neither sign-off mode checks (1,060 drivers). On every
other net the two tools' slacks agree: register paths within 0.1 ps in the
flow's ``6_corners.rpt``, port paths within 6 ps, because the flow keeps the
reference pin that the tree stage chose while the sign-off picks one at each
corner. ORFS's own ``6_finish.rpt`` reads nominal capacitance and is 0.14 ns
optimistic at the slow corner, so closure is judged on ``6_corners.rpt``,
``eco_after.rpt`` and the sign-off. This remains a listed weakness of release
2.0, and release 3.0's fanout figures are read the same way.

The bench at 6.667 ns
---------------------

``make fast-function`` runs the design check and the bench at the design
description's 6.667 ns (``build/design_fast.json``). Fifteen of sixteen runs
pass, with an outer-loop latency of 14 cycles and a pass of 245 cycles. The
integrator run fails:

.. code-block:: none

   writes taken 1112 ps after a core edge land at the core edge 8 after it
   writes taken 3600 ps after a core edge land at the core edge 8 after it
   writes taken 6124 ps after a core edge land at the core edge 8 after it
   [649012000] MISMATCH hold write at phase 5628 ps, which the calibration did not see

The bench calibrates the landing edge of hold writes at three fabric-to-core
phases and assumes that they repeat every three fabric cycles, which holds at
7.5 ns (three fabric cycles are eight core cycles). At 6.667 ns, simulated as
6.668 ns at the bench's 1 ps precision, the phase drifts by 4 ps a fabric
cycle, so later writes meet phases that the calibration did not measure. This
is a fault of the locked bench, not of the design, and it is listed in
signoff/pending as ``bbf_fast:bench:run/test=integrator``.

Not run
-------

a2 to a4 were not routed in this run; a3 and a4 are routed in run r30. No
sign-off ran on any attempt, and a1's repair-round database was judged only by
the flow's extraction and the class report.

.. image:: r29_first_route.png
   :alt: a1 routed, lanes south and north-west, history macros at the east edge
