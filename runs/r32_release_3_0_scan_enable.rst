r32: release 3.0, bench repair, scan-enable overload and shift timing
=====================================================================

Run r32 repairs the integrator run of the bench, which failed at 6.667 ns,
repairs two nets that release 3.0's repair round leaves over their limits,
times ``scan_en`` in release 3.0's shift mode and repairs the tree that this
exposed. It starts from run r31's routed database of release 3.0
(variant ``fast``, the repair round's result) and adds two scripted stages on
it. Releases 1.1, 1.2 and 2.0 are not touched.

Bench
-----

The integrator run of release 1.2.1's bench measured where a hold write lands
at the three phases that ``fabric_clk`` takes against ``core_clk`` at 7.5 ns
and expected every later write to meet one of them within 10 ps. At 6.667 ns
the phase drifts by 4 ps a fabric cycle, and the run stopped with
``MISMATCH hold write at phase 5628 ps, which the calibration did not see``
(run r29). The repaired run bounds each write's landing edge at its own
delay from the last core edge, from staged writes at delays on both sides of
it (verification document, Hold write in the trigger's cycle).

Only one hunk of the verification patch changed in content: the hunk of
``tb/bbf_tb.sv`` that adds the hold code (``@@ -2054,11 +2065,327 @@`` became
``@@ -2054,11 +2065,558 @@``), and within it only the code from the slot
choice to the end of ``hold_write_landing``. ``wait_fabric_slot``, the
three-phase table and ``landing_offset`` were replaced by ``landing_low``,
``landing_high``, ``near_core_edge``, ``landing_at``, ``calibration_offset``,
``calibration_fault``, ``circular_distance`` and ``wait_write_slot``, and
``landing_calibration`` and ``hold_write_landing`` were rewritten. Two files
were added, ``tests/faults/hold_bypass_to_trigger.patch`` and
``tests/faults/hold_taken_late.patch``. The four later hunks of
``tb/bbf_tb.sv`` have the same bodies with headers 231 lines lower, and the
other 47 hunks are byte for byte as before. The model, the RTL, the cases and
the interface specification did not change.

===================================================== =====================================
Run                                                   Result
===================================================== =====================================
whole bench, ``bbf_axishold`` (7.5 ns), ``bbf_fast``  every run passes; all 12 runs take
(6.667 ns)                                            2.6 to 2.75 s, the integrator 0.6 s
integrator, 7.5, 6.667 and 7.3 ns, seeds 1 to 11      33 passes, six writes at each place,
                                                      3 writes moved at 6.667 ns
integrator, 6.0, 6.5, 7.0, 8.0, 9.0 and 10.0 ns,      18 passes (the old bench failed at
seeds 1, 5 and 10                                     8.0 ns)
gate level at 6.667 ns, both netlists, four starts    24 of 24
the 12 earlier hold faults and the 2 new ones, at     every one fails the bench
7.5 and 6.667 ns
===================================================== =====================================

The two new faults fail their six placed writes and nothing else. At 7.5 ns::

   hold_bypass_to_trigger
   [716730000] MISMATCH case hold bunch -1: setpoint amplitude 1677 phase -2500, expected amplitude 2026 phase -2674
   [717002000] MISMATCH hold write 1 landing in the trigger's cycle: ENABLE 00000909, holds 10 written over 01
   hold_taken_late
   [711518000] MISMATCH case hold bunch -1: setpoint amplitude 1651 phase -2650, expected amplitude 2026 phase -2650
   [711762000] MISMATCH hold write 0 landing in the cycle before the trigger: ENABLE 00000105, holds 01 written over 00

At 6.667 ns the same lines come at 661612000 and 661882000 ps for the first
fault and at 656958000 and 657202000 ps for the second, and at 7.3 ns at
705122000 and 700048000 ps. The mutant draws and coverage are in the
verification document (Mutants, Other draws). A review of the repaired code
found no way for a fault to pass and left four findings on the bench code
open (design review, BR1 to BR7).

Cause of the overload
---------------------

The repair round ends with antenna diodes, which nothing sizes again. In
release 3.0 they landed on two nets that the repair had already sized, and
the flow's final report, whose constraints leave ``scan_en`` and
``test_mode`` free, listed both (r31's ``6_finish.rpt``)::

   max fanout
   place20083/X                              8     12     -4 (VIOLATED)
   fanout22552/X                             8      9        (VIOLATED)
   max capacitance
   fanout22552/X                           0.30    0.30   -0.00 (VIOLATED)

``fanout22552`` (``sg13g2_buf_1``) drives the ``SCE`` pins of the six clock
gates, the output of ``scan_en | test_mode``, and three diodes; the repair
round's own extraction reads 0.34 pF at the slow corner. ``place20083``
(``sg13g2_buf_2``) drives eight logic inputs and four diodes. The sign-off
counts diodes as capacitance but not as fanout, and it held ``scan_en`` and
``test_mode`` constant in both modes, so it saw neither net.

Timing ``scan_en`` in shift mode was first tried on r31's database, with the
sign-off's timing group only:

============================================ ===============================================
Constraint tried                             Sign-off's answer
============================================ ===============================================
``scan_en`` free, no input delay             ``constrained``: no set_input_delay on
                                             ``scan_en``, 5,778 unconstrained ``SCE`` pins
``scan_en`` and ``test_mode`` free           2,113 unlisted crossings from ``test_mode``;
                                             ``electrical`` fails on ``fanout22552/X``,
                                             336.9 fF at slow, 303.5 fF at typical
input delay on both clocks, the other        ``constrained``: crossings with no bound;
clock's copy cut by false paths              ``exceptions``: the false paths match no path
input delay of 3 ns on ``core_clk``          ``slack``: -3.53 ns at slow, 130 ``fabric_clk``
                                             registers under the crossing bound;
                                             ``scan_out[7]`` -12.6 ns
============================================ ===============================================

``scan_en`` reaches 5,778 scan flops through 1,053 buffers, 1,050 of them
``sg13g2_buf_1``, which ``repair_design`` built for load alone, because the
flow never timed the port. Into the ``fabric_clk`` registers it took 4.6 ns
at the slow corner, with slews up to 1.02 ns, against the crossing bound of
one compute period (6.667 ns, locked), which also holds these paths.
``scan_out[7]`` is ``scan_en`` AND the chain's last flop, sampled against
``fabric_clk``.

Fix of the overload
-------------------

``constraints/bbf_fast_shift.sdc`` is release 3.0's shift mode. It keeps
``test_mode`` at 1, since it is static for a whole test, and times ``scan_en``
from its port against ``core_clk`` with a budget of 1 ns (-min 0), which its
own ``[[timing.port]]`` entry states. The gated ``scan_out[7]`` gets a false
path from ``scan_en`` with its reason. Releases 1.1 to 2.0 keep
``constraints/bbf_shift.sdc``.

Two stages follow the repair round in ``make fast-branches``:

- ``scripts/eco_branches.tcl``, with the flow's constraints, takes every net
  over a slew, capacitance or fanout limit, removes its diodes and splits its
  loads, in order of x, among ``sg13g2_buf_4`` buffers at their centres, at
  most four a buffer. It reroutes the touched nets, repeats diodes and
  reroute until the antenna check is clean, extracts, and fails on any net
  still over a limit.
- ``scripts/eco_scan_enable.tcl``, with the shift constraints, sizes every
  ``sg13g2_buf_1`` on a path from ``scan_en`` within 0.3 ns of missing up to
  ``sg13g2_buf_4``, reroutes, extracts and fails on a shift path that misses
  or a net over a limit. ``repair_timing`` stopped on this database with
  RSZ-0074 (partial guides on the tree's nets after the incremental routes),
  so the sizing is done directly.

Each stage's final check was seen to fail. The branch stage with its split
left out, on r31's database, ended with ``branches: 2 nets over a limit after
the round: net20082 net22551``. The scan-enable stage with a 2 ns budget
ended with ``scan enable: shift setup slack -0.276860764373031 ns at slow``.

Results
-------

The branch stage removed seven diodes, added ``branch_0`` to ``branch_3``
(two buffers of four loads on ``net20082``, two of three on the gates'
``SCE`` net), rerouted six nets and needed one antenna round. The scan-enable
stage sized 60 buffers and rerouted 61 nets, with no antenna round. The
flow's final report of the new ``fast`` variant lists no violator::

   max slew violation count 0
   max fanout violation count 0
   max cap violation count 0

``make fast-signoff SIGNOFF_RUN_ARGS=--release`` on the result, with the
repaired bench (an earlier build of it, which differs from the committed one
only in the wording of two printed lines), passed 30 checks and failed ``record`` only,
because the new shift paths raised the timed endpoints from 28,076 to 33,854
and the excepted ones from 4,550 to 4,813. ``runs/signoff.csv`` now holds
the new figures. The own checks passed (XCHECK, SCAN, the chain trace, SRAM
CLOCK, the floorplan check with 57 checked and 0 missed).

======================================== ============== ==============
Figure                                   r31            r32
======================================== ============== ==============
setup slack, ``func``, slow              +0.247 ns      +0.243 ns
hold slack, fast                         +0.051 ns      +0.051 ns
setup slack, ``shift``, slow             not timed      +0.716 ns
                                         (``scan_en``
                                         held at 1)
worst ``scan_en`` path, slow (flow)      -1.520 ns at   +0.723 ns
                                         a 1 ns budget
flow's electrical violators              3              0
cell area                                841,158 um2    841,619 um2
wire length                              2,362,900 um   2,363,550 um
power, workload                          46.30 mW       46.30 mW
timed endpoints                          28,076         33,854
======================================== ============== ==============

The split put one more buffer on eight paths from ``place20083``, which took
3.7 ps of the setup margin. The new timing models of release 3.0 differ
from r30's by up to 26 ps (``hwdata[0]``'s setup arc at the slow corner,
0.359 to 0.385 ns), and ``make views-check`` found all 120 path groups of the
four releases within 0.5 ps of their flat blocks. The picture is ``runs/r32_routed.png``; at this size it
does not differ visibly from r30's.

Not covered
-----------

- The ``SCE`` branch lies behind ``scan_en | test_mode``, and ``test_mode``
  is 1 in shift and 0 in ``func``, so the sign-off still sees that net as
  constant. Only the branch stage's own check and the flow's final report
  judge it.
- Releases 1.1 to 2.0 keep their scan-enable trees as built: ``scan_en`` is
  untimed there, and release 2.0 keeps its buffer at fanout 9 and 0.32 pF.
