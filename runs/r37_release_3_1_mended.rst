r37: release 3.1 with the mended RTL, routed, closing round
============================================================

Run r37 is release 3.1's flow from synthesis on the RTL of
``eco/low_power/rtl.patch`` with the three mends (specification, Release 3.1,
Differences from release 3.0), with run r35's tree, release 3.0's repair,
branch and scan-enable rounds and the new closing round
(``make low-power-eco-gds``, 8 threads), its views (``make low-power-views``)
and ``signoff run signoff/bbf_low_power.toml --record`` with the own checks
(``make low-power-signoff``). Release 3.0 was rebuilt beside it to write its
views with the shift-mode SDC of its sign-off configuration.

The mends add no gate to the stages that limit timing. Global route gave
-0.21 ns and -1.85 ns TNS, led by the outer loop's accumulators as in release
3.0, against -0.229 and -3.91 ns in run r35. The rounds moved setup at the slow
corner as follows (the project's extraction, function mode):

================================= ========= ========= =========
Stage                             WNS (ns)  TNS (ns)  Hold (ns)
================================= ========= ========= =========
before the repair round           -0.112    -0.306    -0.113
after the repair round            -0.086    -0.243    +0.048
after the branch round            -0.087    -0.245    +0.048
before the closing round          -0.094    -0.275    +0.047
after the closing round           +0.089    0.000     +0.044
================================= ========= ========= =========

The four endpoints left after the scan-enable round were lane 1's
``memory_q`` registers, fed straight from the SRAM's ``A_DOUT``::

   u_observer.lanes[1].observer_lane.memory.macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)   2.588
   u_observer.lanes[1].observer_lane.memory.macro/A_DOUT[16]                        5.646    8.234
   u_observer.lanes[1].observer_lane.memory_q[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)             8.854
                                     -0.094   slack (VIOLATED)

The tree had hung lane 1's SRAM clock buffer on a register-tree net that
reaches the SRAM 0.21 ns after the earliest of the 18 registers that capture
its read data, which sit behind the lane's clock gate on a shorter subtree.
Nothing on the path can be sized, and setup into that SRAM had 2.8 ns to
spare. The closing round (``scripts/eco_close.tcl``) therefore moves each SRAM
read port's clock buffer up the tree until it is clocked at least 0.1 ns ahead
of its capture registers: lane 1 by two levels, lanes 0 and 2 by one.

A first closing round also sized up the branch buffer of the one register
clock pin that the sign-off's clock check had found slow in run r36. The
sign-off on that database met setup, hold and DRC, but read 194.3 ps at the
typical corner on ``u_observer.recip.seed_5[0]`` (limit 150 ps), two pins in
all. Both registers hung on a branch net of the reciprocal's tree among its
leaf buffers, 300 um from its driver, so a larger driver did not help. The
round now moves such a register onto the nearest leaf net of that branch
(``first_sum_4[0]`` 62 um and ``seed_5[0]`` 157 um from its nearest pin),
where its neighbours are clocked, and the database above is the second
round's.

The sign-off (``make low-power-signoff SIGNOFF_RUN_ARGS=--record``) gave SIGNOFF
FAIL with 29 checks passed and ``faults`` failed:

=========================== ============= ============= =============
Figure                      r37           r36           release 3.0
=========================== ============= ============= =============
setup, slow, func / shift   +0.089/+0.075 -0.132        +0.243
hold                        +0.035        +0.039        +0.051
clock slew, typical         met           173 ps        139 ps
DRC                         0             1             0
power, workload (mW)        30.23         29.15         46.30
clock network (mW)          9.40          8.52          19.60
registers (mW)              10.17         10.07         16.37
logic (mW)                  4.40          4.31          4.08
SRAMs (mW)                  6.25          6.25          6.25
IR drop                     0.133%        0.151%        0.128%
logic cells                 41,358        41,144        40,779
=========================== ============= ============= =============

The power rose by 1.08 mW against run r36, 0.88 mW of it in the clock
network. It was not broken down by unit.

``faults`` failed on two items. The SRAM control fault expected the check's
line with escaped brackets, as the database's names carry them, while the check
prints Yosys's names; its expected text is corrected, and ``signoff run --only
faults`` then gives 12 of 13 faults failing their checks as planned, with only
``sram_clock_late`` left. The fault ``sram_clock_late`` could not run, because
the own SRAM clock check already fails on the database::

   MISS  u_observer.lanes[1].observer_lane.memory.macro/B_CLK at the slow corner +0.018 ns after its registers' mean
   SRAM CLOCK FAIL

The closing round lifts read ports only, and lane 1's write port, whose buffer
stayed on its tree net, is now the latest of the lane. Sign-off setup and hold
are met at every SRAM pin. The item is open in signoff/pending, and the lift
is next to take write ports as well. The other own checks passed: the
four-state reset simulation, the SRAM control check on the RTL and on the
final netlist, the scan shift through all eight chains, the chain trace and
the floorplan check (57 checked, 0 missed).

The mutants' default draw caught 30 of 30 and 19 of 20 in control logic.
Control mutant 95 survives: the lanes' ``flush`` copy cleared instead of set
during a reset (verification document, Release 3.1). Coverage is 99.83% of
lines and 99.52% of branches. The routed GDS has the dateless digest
f119c7a487e86cf5bc72373ec70bf9bea732b33e39cafc4246b4c58c342476ae.

Release 3.0, rebuilt in the same session with ``make fast-eco-gds
fast-views``, gave the dateless digest 7eb783ed1fb702ee3395840a66755e7e9a21b6a93740c6ad86cc73d83882683e,
run r33's, and the committed LEF and six timing models byte for byte. Its
``bbf_shift.sdc`` now sets ``scan_en``'s input delay of 0 to 1 ns and no case
analysis on it, and ``scripts/views_check.tcl`` read it at the slow corner
(all 265 signal ports constrained).

.. image:: r37_routed.png
