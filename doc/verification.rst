Siguniang-BBF verification
==========================

The block is verified against a bit-exact reference model written in Python.
The model gives every result that can be seen at the ports and registers of
``bbf``, and a generator turns its output into case files for the self-checking
top-level testbench ``tb/bbf_tb.sv``. Cycle timing is not part of the model.
The testbench judges it against the numbers in the interface specification.
Unit benches check the arithmetic and control units on their own, and a
four-state simulation checks the reset values of the outputs.

Reference model
---------------

``model/bbf_model.py`` holds the register map and access rules, the front end,
the outer loop with its 48-bit integrators, the 22-step observer program, the
reciprocal with its seed table and Newton step, the bad-variance counter, the
banks, the history, freeze, commit and the enables and axis holds applied at
a trigger.
Abandoned passes are modelled with the writes that the specification leaves
open (state and history of the slot before the stall) marked as unknown.

The model tests (``python3 -m unittest discover -s tests/model``, 31 tests) hold
reciprocal results worked by hand, the error of the reciprocal below 2^-15 for
every normalized input, the rounding and saturation of the result window, and
one test each for the front end, the outer loop, commit, lane memory locking,
banks, freeze, abandoned passes and the counter. Four tests cover the axis
holds: each axis held alone and released, both held over an inactive loop, and
the ENABLE bits. One test compares the committed case files with a fresh run
of the generator.

``model/check_double.py`` runs the observer gains of the ``variance`` and
``workload`` cases against a double-precision Kalman filter, both one step
from the fixed-point covariance and as an independent filter from the same
start. Every gain must lie within the bound that the formats give. The bound
is wide where S is small. For cavities 0, 4 and 5 of the ``variance`` case
(S of 2 or 3) it is about 2.8 for one step and unbounded for the independent
filter, so these gains are held only by the testbench, bit for bit against the
model.

Case files
----------

``model/gen_cases.py`` writes nine cases into ``tests/cases/`` from fixed
seeds. Their format and contents are given in Bench cases. The cases must be
regenerated after any change of the model or the generator, because the model
tests fail otherwise.

The ``variance`` case sets cavities 0, 4 and 5, one in each lane, to r = 1 and
q11 = 1 with a small P. Their S stays at 2 or 3, so the gain window is a shift
of 2 and the lowest accumulator bits reach K. The simulated plants of these
cavities are given a measurement noise of 12,000 sample LSB, far above what r
states, so that the innovation is large and a change of K by one LSB changes
the estimate in about one bunch in five. Cavities 1, 2 and 3 keep S below 2
(S of 1, -3, and 0 or -1 with a nonzero g), so the bad-variance counter ends
at 144.

The ``extremes`` case holds the ends of the number range. Cavities 0 to 8,
three in each lane, start with d and b at 131071 or -131072 and f11 and f22 of
1 or 1.5, so that the windows of xd and xb are exactly full or saturate on
either side. Cavities 9 to 15 have references and field words spread over the
whole range, which gives the front end's subtraction long carries and
saturation both ways. Two words of the first bunch lie above 2^16 with a
reference below it (I of cavity 10 and Q of cavity 9 at 66536 against 20000),
where a carry out of the low 15 bits must stop at bit 16.

Testbench
---------

The testbench drives the block through an AHB-Lite master, a field-error
sender and a trigger source, and checks every output in every cycle. A case
is played bunch by bunch: the configuration entries of the bunch are written,
the trigger is issued at least 333 cycles after the previous one, and the
setpoints and estimates are compared with the case. After the last bunch the
bank, the overrun bit, BUNCH and the state of every cavity are read back.
Beyond the case values it checks the link rules of the interface
specification: ``fe_ready`` low for three edges after a trigger and after the
sixteenth word, one ``sp_valid`` per bunch with a latency of at most 17, no
repeated or missing estimate, setpoints that hold without ``sp_valid``, no
unknown output bits, and the AHB-Lite response rules (at least one wait state,
two-cycle ERROR, ``hreadyout`` high outside a data phase). ``hrdata`` must be 0
during a fabric reset and may change only at the end of a read that ends with
OKAY.

At a trigger that abandons a running pass, an estimate loaded at the trigger
edge is judged against the bunch before the trigger, and one loaded at edge 1
or 2 fails the run (specification, Stall). The specification gave this rule by
edge only from release 1.2.1. Before, it spoke of the trigger cycle and the
one after it, and the bench first met the case when ``test=framing`` was given
late first words in run r23: its earlier rule counted the estimate loaded at
edge 0 against the new bunch and failed the unchanged RTL. That estimate is
the abandoned pass's own, chosen before the trigger was sampled, as a field
word taken at the trigger edge belongs to the previous bunch (interface
specification, Field-error link).

The master drives random bits or all ones on ``hwdata`` in the data phase of
every read, because AHB-Lite leaves the bus undefined there and a register
that takes it must be caught. The seed sets the phase of ``fabric_clk``
against ``core_clk`` and the random streams of the bus, the sender and the
test.

Some numbers of the configuration crossing are checked although the interface
specification does not give them. When ``core_rst_n`` rises between two fabric
edges, a LINK read taken at the first or second fabric edge after it returns 0
and one taken at the third returns 1, and a compute-side read taken at the
second edge ends with ERROR and one taken at the third with OKAY (two
synchronizer stages and the LINK register). With ``test_mode`` high,
``core_rst_n`` drives both reset nets directly. The same LINK read then returns
1 at the first edge, and a trigger at the first core edge after the release is
taken, so that ``fe_ready`` rises after it.

A freeze must also hold with every clock gate open. ``test=scan_gates`` stalls
bunch 2 of its case at cavities 3, 7 and 11 and raises ``test_mode`` for one
cycle in each freeze. Only the port A output register of a lane has no enable,
so only the three stalled cavities may leave the reference.

In ``test=framing`` the first word of each bunch that offers 15 words comes
176, 175 or 174 cycles late, so that the next trigger abandons a pass that is
still running, with lane 0, 1 or 2 on the step that sends an estimate. A lane
that acted in the cycle after the abandon would send an estimate loaded two
edges after the trigger.

============================= ===================================================== ============== =========
Run                           Checks                                                Review items   Wall time
============================= ===================================================== ============== =========
``test=workload``             case ``workload``, closed outer loop and observer on  LC1, LC2       0.51 s
                              100 bunches, the figures below
``test=stall,seed=3``         case ``workload`` with late and gapped field words, a DR2, DR14,     0.45 s
                              stall at every cavity, 1 to 60 cycles long            SR5, LC2
``test=scan_gates``           case ``short``, a stall at cavities 3, 7 and 11 with  none           0.04 s
                              ``test_mode`` high for one cycle in each and the
                              other cavities on the reference, then a stall of 10
                              cycles at every cavity with ``scan_en`` high for one
                              cycle in each, the estimates of every lane off the
                              reference
``test=framing,seed=5``       case ``framing`` (15, 9, 3 and 17 words), a           DR3, SR1       0.22 s
                              seventeenth word after every full bunch, the first
                              word of each 15-word bunch 174 to 176 cycles late, a
                              compute reset with a word on the link
``test=core_reset,seed=7``    access rules in compute reset, first accesses after   DR4            0.21 s
                              release, reset during a write and in mid-traffic,
                              STATUS bit 0 kept through reads with ``hwdata`` high,
                              LINK and the first access against the fabric edge of
                              the release, the release with ``test_mode`` high
``test=fabric_reset,seed=2``  fabric resets with a compute-side write or read       DR8, SR2, SR4  0.10 s
                              pending and with the bus idle, wait states of the
                              first access after the reset
``test=lane_access``          lane memories refused while the observer is requested DR5            0.12 s
                              or active, idle lane words, lanes beyond LANES
``test=commit,seed=4``        case ``commit``, staged writes refused while a commit DR6, SR3       0.24 s
                              is pending, commit against the trigger with odd
                              monitor words
``test=history,seed=6``       case ``history`` (two wraps), freeze, newest bunch    DR7            0.39 s
                              number, history words against the estimates sent
``test=variance``             case ``variance``, RECIP_COUNT at the end and after a DR1, DR15      0.26 s
                              write, then case ``extremes`` after a compute reset
``test=integrator``           case ``integrator``, 2^-8 integral gain, integrator   DR13, AH2      0.18 s
                              clamp and output limit on both sides, then case
                              ``hold`` with ENABLE read before and after every
                              trigger, holds cleared by a compute reset, 24 hold
                              writes raced against the trigger and 18 placed
                              against it (AH2)
``test=errors,seed=9``        size, alignment, unmapped addresses (lane blocks      none           0.07 s
                              aliased by ``haddr[15:14]`` among them), read-only
                              and W1C fields, reset values, overlapping transfers,
                              transfers for another slave
============================= ===================================================== ============== =========

Wall times are for the simulation alone, from run r23 on release 1.1's bench,
2.79 s for the twelve runs together. Release 1.2's bench takes 3.35 s, of which
0.75 s is ``test=integrator`` with its hold checks. The build takes about 30 s.
The runs that take a seed also pass with seeds 11 to 16.

The wait states of the first access after a fabric reset are checked against
the interface specification (three on the fabric side, eight on the compute
side). The compute-side case is repeated at the three phases that the clock
ratio allows.

Results
-------

The figures come from the release run r23 of release 1.2.1, ``make signoff
SIGNOFF_RUN_ARGS=--release`` at commit a3c3c49 in a clean clone, on the
layouts that the same clone had built from an empty build folder, with the
testbench, generator and cases described here. The verdict was SIGNOFF PASS
for both releases. The bench figures below are the same as in the release
runs r19 (release 1.1) and r22 (release 1.2).

======================== ====== ======= =========================================
Figure                   Value  Limit   Meaning
======================== ====== ======= =========================================
``outer_latency_cycles`` 14     17      trigger edge to the first edge that
                                        samples ``sp_valid`` high, worst bunch
``pass_cycles``          245    332     trigger edge to the edge that first
                                        samples the last estimate of a pass,
                                        worst complete pass
``bench_cycles``         43518  none    core cycles of the workload run
======================== ====== ======= =========================================

============ ==================== ======= =================================
Coverage     Result               Bar     Not reached
============ ==================== ======= =================================
Lines        99.83 % (1181/1183)  90 %    ``bbf_lane.v`` 288,
                                          ``bbf_schedule.v`` 522
Branches     99.50 % (398/400)    90 %    the same two case defaults
============ ==================== ======= =================================

The branches not reached are a case default in ``bbf_lane`` and one in
``bbf_schedule``. The ``test_mode`` arm of the reset synchronizer, which the
bench of release 1.1 left unreached (99.25 %, 397 of 400, run r19), is reached
by ``test=core_reset`` since run r23. The
hold arms of the ``advance`` and ``enable`` conditions in ``bbf_lane``,
``bbf_mac`` and ``bbf_recip``, which no run reached before, are reached by
``test=scan_gates``, whose pulses of ``scan_en`` clock the lanes in frozen
cycles.

Gate-level simulation
~~~~~~~~~~~~~~~~~~~~~

The sign-off runs every bench run above on the synthesized netlist and on the
final netlist of the repair round, each from four starting states of the
registers (three random seeds and all ones). In r17, r18 and r19 all 24 items passed,
``test=scan_gates`` among them, and in r23 all 24 passed again with the bench
described here on each release's netlists, the ``test_mode`` pulses and the
hold writes round the trigger included.

Mutants
~~~~~~~

The sign-off draws 30 mutants over all modules and 20 more in control logic.
The bars are 26 of 30 (85 %) and 14 of 20 (70 %).

=========== ===== ====== ========== ========= ======== ====
Draw        Drawn Caught Equivalent Set aside Survived Bar
=========== ===== ====== ========== ========= ======== ====
all         30    30     3          2         0        85 %
control     20    20     2          0         0        70 %
=========== ===== ====== ========== ========= ======== ====

These figures are the default draw's in run r19 (r17 and r18 gave the same),
and run r23 gave them again with the bench described here. The bench of
commit 432f601 gave 29 of 30, and earlier benches and cases gave 27 of 30 and
19 of 20 on the same draw. Their survivors are now caught.

* Mutant 0 inverts bit 2 of the merged sum in the MAC of lane 1. Every
  window except the gain steps is a shift of 16, where a change of 4 in the
  accumulator almost never moves the rounded result. The ``variance`` case now
  holds S at 2 or 3 in every lane, and the mutant is caught by
  ``test=variance``.
* Mutant 100 lets a STATUS read clear bit 0 when the held write data has bit
  0 set. The previous master drove zero on ``hwdata`` during reads. With ones
  or random bits there and three STATUS reads after every compute reset, it is
  caught by ``test=errors,seed=9`` and ``test=core_reset,seed=7``.
* Mutant 15 removes the reset of the first stage of the synchronizer that
  carries the compute side's done and idle flags into the fabric domain. The
  stage then keeps sampling through the reset. It only matters when its
  sampled value differs from the reset value, which is the case with the
  compute side idle. The slave then sees idle one cycle early, and the first
  compute-side access after the reset takes seven wait states instead of
  eight. A fabric reset with a compute-side access in flight shows nothing,
  because the flags then hold their busy values. The new wait-state check in
  ``test=fabric_reset,seed=2`` catches it.

* Mutant 20 ties ``scan_en`` to 0 in ``scan_en | test_mode``, the test input
  of the clock gates. It shows only when ``scan_en`` rises with ``test_mode``
  low. ``test=scan_gates`` plays two bunches of case ``short``, then the bunch
  with ``test_mode`` pulses described under Testbench, and then stalls the
  fourth pass for 10 cycles at every cavity, with ``scan_en`` high for one
  cycle in the middle of each freeze. A stall holds a read of the stalled
  cavity's lane between the memory and the port A output register, so an open
  lane gate changes that cavity's estimate. The run fails when any lane gives
  the reference estimates for all of its cavities other than 3, 7 and 11,
  whose state the third pass changed. Under the mutant every lane does. In run
  r23 a copy of the RTL without ``scan_en`` in that term, and one in which only
  lane 0's gate loses its test input, each failed on lane 0. The link checks
  of the run end at the first pulse, because the stitched netlist takes
  ``scan_en`` as its shift enable.

Other draws
^^^^^^^^^^^

Run r23 also drew with seeds 2 and 3 on both benches, release 1.1's from the
project's root and release 1.2's from the patched tree. The old bench is that
of commit db0ebac, whose draws were made at the start of run r23. The new
bench is the one described here. For the default draw of release 1.2 the old
figures are run r22's, which recorded no split of the replaced mutants.

==== ===== ======= ===== ===== ====== ========== ========= ========
Seed Bench Set     Old   Drawn Caught Equivalent Set aside Survived
==== ===== ======= ===== ===== ====== ========== ========= ========
none 1.1   all     r19   30    30     3          2         0
none 1.1   all     new   30    30     3          2         0
none 1.1   control r19   20    20     2          0         0
none 1.1   control new   20    20     2          0         0
==== ===== ======= ===== ===== ====== ========== ========= ========

==== ===== ======= ===== ===== ====== ========== ========= ========
Seed Bench Set     Old   Drawn Caught Equivalent Set aside Survived
==== ===== ======= ===== ===== ====== ========== ========= ========
none 1.2   all     r22   30    30     --         --        0
none 1.2   all     new   30    30     3          2         0
none 1.2   control r22   20    20     --         --        0
none 1.2   control new   20    20     2          0         0
==== ===== ======= ===== ===== ====== ========== ========= ========

==== ===== ======= ===== ===== ====== ========== ========= ========
Seed Bench Set     Old   Drawn Caught Equivalent Set aside Survived
==== ===== ======= ===== ===== ====== ========== ========= ========
2    1.1   all     old   30    23     1          0         7
2    1.1   all     new   30    28     2          0         2
2    1.1   control old   20    18     1          0         2
2    1.1   control new   20    19     1          0         1
==== ===== ======= ===== ===== ====== ========== ========= ========

==== ===== ======= ===== ===== ====== ========== ========= ========
Seed Bench Set     Old   Drawn Caught Equivalent Set aside Survived
==== ===== ======= ===== ===== ====== ========== ========= ========
2    1.2   all     old   30    24     2          0         6
2    1.2   all     new   30    28     2          0         2
2    1.2   control old   20    18     1          0         2
2    1.2   control new   20    19     1          0         1
==== ===== ======= ===== ===== ====== ========== ========= ========

==== ===== ======= ===== ===== ====== ========== ========= ========
Seed Bench Set     Old   Drawn Caught Equivalent Set aside Survived
==== ===== ======= ===== ===== ====== ========== ========= ========
3    1.1   all     old   30    26     3          0         4
3    1.1   all     new   30    28     2          1         2
3    1.1   control old   20    19     1          0         1
3    1.1   control new   20    20     1          0         0
==== ===== ======= ===== ===== ====== ========== ========= ========

==== ===== ======= ===== ===== ====== ========== ========= ========
Seed Bench Set     Old   Drawn Caught Equivalent Set aside Survived
==== ===== ======= ===== ===== ====== ========== ========= ========
3    1.2   all     old   30    25     2          0         5
3    1.2   all     new   30    27     2          0         3
3    1.2   control old   20    19     2          0         1
3    1.2   control new   20    20     2          0         0
==== ===== ======= ===== ===== ====== ========== ========= ========

The bench of release 3.0, whose integrator run establishes each hold write's
landing at its own delay, drew again on the patched RTL in run r32: the
sign-off's default draw from the configurations of releases 1.2 (7.5 ns),
2.0 (7.5 ns) and 3.0 (6.667 ns), and seeds 2 and 3 at 7.5 ns and at 6.667 ns.
Release 2.0's default draw equals release 1.2's. Coverage was 99.83 % of
lines (1185 of 1187) and 99.51 % of branches (406 of 408) in every draw.

==== ======== ======= ===== ====== ========== ========= ========
Seed Period   Set     Drawn Caught Equivalent Set aside Survived
==== ======== ======= ===== ====== ========== ========= ========
none 7.5 ns   all     30    30     3          2         0
none 7.5 ns   control 20    20     2          0         0
none 6.667 ns all     30    30     3          2         0
none 6.667 ns control 20    20     2          0         0
2    7.5 ns   all     30    28     2          0         2
2    7.5 ns   control 20    19     1          0         1
2    6.667 ns all     30    28     2          0         2
2    6.667 ns control 20    19     1          0         1
3    7.5 ns   all     30    27     2          0         3
3    7.5 ns   control 20    20     2          0         0
3    6.667 ns all     30    27     2          0         3
3    6.667 ns control 20    20     2          0         0
==== ======== ======= ===== ====== ========== ========= ========

These equal release 1.2.1's draws on the new bench of run r23 (above). The
survivors are the same mutants at both periods (seed 2: 6, 20 and control
110; seed 3: 1, 5 and 15), none of them in the hold logic or the hold-write
code, and each is explained below. In one default draw made while the bench
was being repaired, control mutant 111 came out as a lost reset of lane 2's
copy of the stall flag, whose proof stopped undecided, and survived; every
later draw, the three above among them, drew a different mutant there and
caught it. That lost reset is unobservable for the reason given for mutant
110: the register is loaded at every core edge from logic whose own register
is reset.

Every draw now meets both bars. Whether a mutant is proved equivalent or set
aside can change between repeats of a draw, because a proof that takes longer
than about a minute leaves its mutant a survivor, and a replaced mutant brings
in the next one of the draw. Mutant 1 of seed 3 (a file entry of lane 0) was
proved equivalent in the old draw on release 1.1's bench, set aside in the new
one and left undecided on release 1.2's. The new seed-2 draw on release 1.1's
bench proved mutant 29 (the sequencer's reciprocal capture without its reset)
equivalent and drew one more. The other draws hold the same mutants as before.

Each survivor of the old bench that the new bench catches:

======= ============================ ================================ ============================
Mutant  Change                       Why the old bench missed it      Caught by
======= ============================ ================================ ============================
s2 1    bit 16's propagate stuck at  every word lay near its          ``test=variance``, case
        1 in a first-level merge of  reference, so no carry out of    ``extremes``
        the Q subtraction's prefix   the low 15 bits had to stop at
        adder                        bit 16
s2 5    the reciprocal's sixth stage the stage differs only in a      ``test=scan_gates``,
        loads its exponent without   frozen cycle with its gate open, ``test_mode`` in three
        the enable                   and the ``scan_en`` pulses       stalls
                                     changed every cavity
s2 8    the first stage of the       the first access after the       ``test=core_reset,seed=7``,
        fabric side's compute reset  release was taken at the first   LINK at the second edge
        synchronizer stuck at 1      fabric edge, where the mutant
                                     refuses it too
s2 22   bit 3 of lane 2's            no case gave a lane 2 window of  ``test=variance``, case
        full-window value inverted   exactly 131071                   ``extremes``
        (131063)
s2 26   every product of the outer   the phase path multiplies twice, ``test=commit,seed=4``
        loop's phase MAC negated     so only ties round differently,
        (release 1.1 only)           and the words were even
s2 96   lane 0 acts in the cycle     passes were abandoned only while ``test=framing,seed=5``
(97)    after an abandon             frozen at a missing word, where
                                     the lane's pending control word
                                     sends nothing
s3 16   the ``test_mode`` bypass of  ``test_mode`` stayed low         ``test=core_reset,seed=7``,
        the compute reset                                             release with ``test_mode``
        synchronizer lost                                             high
s3 30   ``hrdata[12]`` set by a      ``hrdata`` was judged only at    ``test=errors,seed=9``
        refused transfer             the end of a read
s3 100  lane blocks decoded without  no unmapped address aliased a    ``test=errors,seed=9``
(99)    ``haddr[15:14]``             lane block
======= ============================ ================================ ============================

Mutants are named by seed and number, with the number on release 1.2's bench
in brackets where it differs. Each was seen to fail its run in the new draws.
The command is that of ``mutants/runs/NUMBER.log.cmd`` in the draw's folder,
which runs the bench script of the draw from the project's root (or the
patched tree's), and the line is the first MISMATCH of that run. They are the
same on both benches::

   s2 1    test=variance.sh +verilator+seed+1 +verilator+rand+reset+1 +test=variance +period_ns=7.5 +signoff_mutant=1
           MISMATCH case extremes bunch 0 cavity 9: estimate d -17938 b -4269, expected d 3095 b 737
   s2 5    test=scan_gates.sh +verilator+seed+1 +verilator+rand+reset+1 +test=scan_gates +period_ns=7.5 +signoff_mutant=5
           MISMATCH cavity 1 off the reference with test_mode pulsed in the stalls of cavities 3, 7 and 11
   s2 8    test=core_reset,seed=7.sh +verilator+seed+1 +verilator+rand+reset+1 +test=core_reset +seed=7 +period_ns=7.5 +signoff_mutant=8
           MISMATCH LINK read taken 2 fabric edges after the compute reset: OKAY 00000001
   s2 22   test=variance.sh +verilator+seed+1 +verilator+rand+reset+1 +test=variance +period_ns=7.5 +signoff_mutant=22
           MISMATCH case extremes bunch 0 cavity 2: estimate d 65240 b 131063, expected d 65243 b 131071
   s2 26   test=commit,seed=4.sh +verilator+seed+1 +verilator+rand+reset+1 +test=commit +seed=4 +period_ns=7.5 +signoff_mutant=26
           MISMATCH case commit bunch -1: setpoint amplitude 1001 phase -1501, expected amplitude 1001 phase -1500
   s2 96   test=framing,seed=5.sh +verilator+seed+1 +verilator+rand+reset+1 +test=framing +seed=5 +period_ns=7.5 +signoff_mutant=96
           MISMATCH edge 9232: estimate of cavity 9 loaded 2 edges after the trigger
   s3 16   test=core_reset,seed=7.sh +verilator+seed+1 +verilator+rand+reset+1 +test=core_reset +seed=7 +period_ns=7.5 +signoff_mutant=16
           MISMATCH trigger at the first edge after the compute reset with test_mode high was not taken
   s3 30   test=errors,seed=9.sh +verilator+seed+1 +verilator+rand+reset+1 +test=errors +seed=9 +period_ns=7.5 +signoff_mutant=30
           MISMATCH hrdata changed from 00000001 to 00001001 outside the end of a read
   s3 100  test=errors,seed=9.sh +verilator+seed+1 +verilator+rand+reset+1 +test=errors +seed=9 +period_ns=7.5 +signoff_mutant=100
           MISMATCH unmapped address:  read of 5000 ended with OKAY, expected ERROR

On release 1.2's bench mutants 97 and 99 replace 96 and 100 with the same
lines. The bench script lies in ``mutants/bench0`` of the draw's folder, and
the ``.cmd`` file calls it under ``prlimit``.

The survivors that remain have no test, for these reasons:

* Seed 2, mutant 6 holds bit 3 of the step at 0 where the schedule decodes
  step 2 for ``load_file``, so ``load_file`` is also high at step 10. Step 10
  loads nothing, and a lane reads ``load_file`` only together with
  ``load_enable``, so no output changes. The proof did not finish.
* Seed 2, mutant 20 keeps ``A_REN`` of lane 1's memory high during host
  writes, so the macro output shows the word written. Host writes happen only
  with no pass running, the next read replaces the output before any use, and
  the data of a write's response is not returned on the bus. It is a read that
  no output uses, which the set-aside rule names, but the analysis did not
  conclude.
* Seed 2, control mutant 109 (110) removes the reset of lane 2's copy of the
  flush. The copy is loaded at every core edge, in reset too, from the
  registered trigger, which is then 0, so it differs only before the first
  core edge after power-up, when no output is judged.
* Seed 3, mutant 1 (release 1.2) inverts bit 0 of the index that a file entry
  of lane 0 compares with on a load from memory. On release 1.1's bench the
  same mutant was proved equivalent once and set aside once (see above).
* Seed 3, mutant 5 marks every product of lane 0's MAC as the last of its
  sum, so its result register also takes the partial sum after the first
  product of the next sum. The schedule uses every result in the cycle in
  which it appears, by bypass or write-back, and the next partial sum comes at
  least one cycle later, so no output changes.
* Seed 3, mutant 15 holds bit 10 of the newest bunch number at 0. It needs
  1024 passes, 2.6 ms of simulation at the trigger spacing of 333 cycles,
  eight times the longest run, so it is left as a long counter.

Unit benches
------------

``make unit`` builds and runs these benches. The first four use Verilator
with a Python script that writes the stimulus and the expected outputs cycle
by cycle. The control benches use Icarus Verilog with the kit's standard-cell
models.

======================= ======================================================================
Bench                   Checks
======================= ======================================================================
``tests/unit/mac``      ``bbf_mac`` with random and extreme operands, addends, subtraction and
                        every shift from 0 to 31 (165,435 cycles, about 10,900 results
                        saturating each way)
``tests/unit/recip``    ``bbf_recip`` for every 18-bit input (262,144) with stalls and gaps:
                        mantissa, exponent and bad flag after eight cycles
``tests/unit/outer``    ``bbf_outer`` over 20,000 random bunches against the outer-loop
                        formulas with random axis holds, ``sp_valid`` first sampled high
                        at edge 14
``tests/unit/observer`` ``bbf_observer`` at 3, 4 and 6 lanes with nominal, late, gapped and
                        short bunches, freeze, and a cavity with zero variance
``tests/unit/control``  ``bbf_frontend`` on the field-error link edge by edge, ``bbf_regs``
                        with commit, enable, hold and staged writes against the trigger,
                        holds through a compute reset, and
                        ``bbf_ahb`` with ``bbf_regs`` on register values, status, the counter
                        and wait states
======================= ======================================================================

Four-state reset check
----------------------

``tests/xcheck/run.sh`` runs ``bbf`` in Icarus Verilog with every input
unknown for the first 100 ns, then both resets asserted and released, a
bunch on the outer loop and a few register reads. It fails when an output
that has a reset value is X or Z at an edge of its clock. It ends with
``XCHECK PASS`` on the present RTL.

Layout checks
-------------

``make signoff`` runs four checks of the project's own on the repair round's
database after ``signoff run``. Each prints a line per item and ends in a
verdict, and each fails on a missing tool, file or report line.

=========================== ====================================================================
Check                       What it holds
=========================== ====================================================================
scan shift simulation       ``tests/scan/run.sh`` writes the final netlist from the database,
                            builds it in Verilator with the kit's cell models and shifts a
                            random stream through every chain in shift mode, expecting it back
                            after exactly the chain's length (``SCAN PASS``)
scan chain trace            ``scan_check.tcl`` follows each chain in the database from its
                            ``scan_in`` through buffers and delay cells to its ``scan_out`` gate
                            and compares the order with the stitch report
SRAM clock arrival          ``sram_clock.tcl`` times each SRAM clock pin against the registers
                            that launch into it or capture from it, and fails on a pin that
                            hangs on the clock port or is not clocked
floorplan check             ``check_floorplan.tcl`` holds the layout and the flow's settings to
                            the floorplan and scan targets: utilization, aspect ratio, macro
                            places and orientation, halos, pin edges and layers, routing
                            layers, and scan flops only
=========================== ====================================================================

The floorplan check also runs in ``make ci`` on the placed database, where the
chains do not yet exist.

Checks seen to fail
-------------------

Each check of the project was run once on a bad input and failed.

======================== ==============================================================
Check                    Bad input
======================== ==============================================================
model tests              12 deliberate changes of the model, each failing a test
testbench                corrupted case files, a tightened ``fe_ready`` guard and a
                         tightened latency limit
testbench, new checks    mutants 0, 15, 20 and 100 of the default draw and the nine
                         survivors of seeds 2 and 3 that the bench now catches, each
                         caught by the run named
testbench, copies of     in run r23: lane 1 or lane 2 acting in the cycle after an
the RTL                  abandon (``test=framing``), the reciprocal's seventh stage
                         or its valid bits advancing without the enable
                         (``test=scan_gates``), and the hold faults under Release 1.2.
                         The fifth stage loading without the enable was not caught.
testbench, axis holds    twelve patches of the hold logic (``tests/faults/hold_*``),
                         each caught by ``test=integrator``
four-state check         ``run.sh --mutant`` removes the reset of ``hresp`` and of the
                         amplitude setpoint register and expects ``XCHECK FAIL``
unit benches             a dropped rounding bit in the MAC and a wrong seed divisor in
                         the reciprocal
floorplan check          a rotated macro, a flipped history macro, a wrong pin layer,
                         and unconnected supply pins of resizer buffers
======================== ==============================================================

The layout checks and the four-state check also have planted faults in the
sign-off configuration (``[[fault]]``). The sign-off applies each to a copy of
the project and its build and expects the named check to print the given
line. Each was first run by hand on the database of run r08, and each failed
as planned in every sign-off run from r12 to r19.

=============================== ============================================== ===========================================
Fault                           Damage                                         Expected line
=============================== ============================================== ===========================================
``crossed_scan_chains``         the scan inputs of the middle flops of chains  ``not returned, bit`` (scan shift) and
                                4 and 5 swapped in the routed database         ``MISS  chain 4`` (chain trace)
``unreset_ready_pin.patch``     the ``fe_ready`` register left out of the      ``fe_ready       UNKNOWN`` (four-state)
                                compute reset
``sram_clock_on_root``          lane 1's ``A_CLK`` moved onto the              ``A_CLK hangs on the clock port``
                                ``core_clk`` port net
``signal_layers_to_topmetal1``  ``MAX_ROUTING_LAYER`` set to TopMetal1         ``MISS  signal layers Metal2 to TopMetal1``
``flipped_lane_macro``          lane 2's memory mirrored about its horizontal  ``pin edge faces the middle`` on lane 2
                                axis in place
=============================== ============================================== ===========================================

Release 1.2
-----------

Release 1.2 is verified by the same bench, built from the patched tree
(``eco/axishold/rtl.patch`` and ``eco/axishold/verification.patch`` applied to
a copy in ``build/axishold/tree``).
The patch adds the case ``hold`` and the hold checks of ``test=integrator``
described above, the hold ports of the unit benches, and twelve fault patches
of the hold logic, which the ECO's sign-off configuration plants one by one and
expects the bench to catch. With both holds at 0 the workload case gives
release 1.1's outputs bit for bit, because every earlier case file is
unchanged and the workload run compares every setpoint and estimate with it.

The figures come from the release run r23, ``signoff run
signoff/bbf_axishold.toml --release`` on the ECO's database, with the bench
described here (run r22 gave 99.26 % of branches, 405 of 408, with the bench
of release 1.2):

============ ===================== ======
Check        Result                Bar
============ ===================== ======
Lines        99.83 % (1185/1187)   90 %
Branches     99.51 % (406/408)     90 %
Mutants      30 of 30, control     85 %,
             20 of 20              70 %
Gate level   24 of 24 runs         all
Faults       18 of 18 caught       all
============ ===================== ======

``equiv`` proves the ECO's final netlist equal to the patched RTL's synthesized
netlist register by register, and ``rtl`` compares it with the patched RTL.
``make signoff`` runs the project's own checks on both databases: the scan
shift through every chain (chains 1 and 2 have two more registers each, 808),
the chain trace, the four-state reset check on the patched RTL, the SRAM clock
check and the floorplan check. The draws of seeds 2 and 3 are given under
Mutants.

Hold write in the trigger's cycle (AH2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 24 hold writes that ``test=integrator`` races against the trigger accept
either outcome and check it against the bits read back, so they cannot tell a
write that lands in the trigger's cycle from one that lands a cycle later. The
run therefore also places hold writes so that each lands in the cycle before
the trigger, in the trigger's cycle or in the cycle after it, at least six of
each. The interface specification (Requests that meet) gives the outcome. A
write that lands in the cycle before applies at that trigger. One that lands
in the trigger's cycle or later applies at the next trigger, and the
trigger's bunch runs with the old holds. The bench checks each bunch's
setpoint and ENABLE bits 11:10 read after it, and then that the next trigger
applies the new holds.

The bench never reaches inside the design, which the sign-off does not allow,
so the edge at which a write lands is inferred from the ports. A monitor notes,
for each watched write, the core edge before its address phase and the delay
``d`` from that edge to the address phase. A staged write made with a commit
pending ends with ERROR when it lands at or before the trigger that applies
the commit, and with OKAY when it lands after it (interface specification,
Enables, commit and freeze). A trigger ``k`` edges after the core edge
therefore bounds the write's landing offset ``n``: ERROR gives ``n <= k`` and
OKAY gives ``n >= k + 1``. This rule involves no hold logic, and a staged
write takes the same crossing as a write of ENABLE (the slave's request, the
two-stage synchronizer, then the decode and execute cycles of the compute
side).

The landing depends on ``d`` alone. The slave raises its request exactly one
fabric cycle after the address phase, when the previous access has finished,
and the compute side takes it at the fifth core edge after that fabric edge
(a core edge that falls on it samples the old value). The landing time therefore never decreases when the address phase comes
later. Within one core period ``n`` is non-decreasing in ``d`` and takes at
most two values, stepping where the request's fabric edge crosses a core edge,
at ``d`` = (-20 ns) mod the core period. A lower bound found at one delay holds
at every longer delay, and an upper bound at every shorter one. A write's
landing edge counts as known only when the highest lower bound from delays at
or below its ``d`` equals the lowest upper bound from delays at or above it.
Nothing assumes that the phases of the two clocks repeat or stand still.

The calibration makes 24 staged writes. For each, the bench predicts the delay
of the next 24 fabric edges from the measured core period and takes the one
whose landing is least known and farthest from earlier samples, and it
places the trigger 4 to 11 edges after the core edge so as to halve the range
still open at that delay. Only the monitor's reading counts afterwards. The run
fails when the responses do not fit one monotone step of at most one edge,
when fewer than 12 samples lie at a delay with a known landing edge, when a
trigger is not taken at its planned edge, or when a watched write takes more
than 7 wait states, which would mean that its crossing waited for the previous
one. Every watched write follows at least 8 idle fabric cycles, so the
previous handshake has ended.

At an address phase that falls on a core edge the monitor can read ``d`` as 0
or as a whole period against the same core edge, depending on the order in
which the simulator runs the two clocks' processes. A bench variant that
steered every hold write to such an edge at 6.667 ns read ``d`` = 0 one edge
off. Writes within 10 ps of a core edge are therefore never used, in the
calibration or as placed writes. The design's own coincidence, a request edge
on a core edge at ``d`` = (-20 ns) mod the core period, needs no guard: a
write there counts as known only from samples at that exact delay, which
measure how the simulation resolves it, and either resolution keeps the step
monotone. It lies inside the guard only at 6.667 ns.

Each hold write goes to the place that has the fewest writes so far, in the
fabric cycle among the next 24 whose delay has a known landing edge and lies
farthest from the delays that place already had. Its trigger is placed at the
landing edge plus one, at the landing edge or one edge before it. A write whose
delay, as the monitor reads it, has no known landing edge gets no nearby
trigger, counts as moved and is checked as a write before the next trigger;
the place is tried again in a later slot. The run fails when a place has fewer
than six writes after 36, when a trigger is not taken at its planned edge or
when an outcome differs from the rule. It prints every calibration sample, the
table of landing edges, and each placed write's delay, place, landing edge and
trigger.

The gate-level runs simulate the netlists with cells of no delay, so the same
registers carry the crossing in the same number of edges, and the calibration
measures the landing on the netlist itself. A netlist that resolved the
request edge's coincidence the other way would move the step, which the
calibration then measures; one whose landings did not form a single step
would fail the calibration check rather than pass. The eight gate-level
integrator runs at 6.667 ns took the same samples and placements as the RTL
run, line for line.

The wait-state check is a backstop only. The eight idle fabric cycles before
each watched write are what keep its crossing free, and a crossing delayed by
one fabric cycle at a phase with five or six wait states would stay within
the limit. The count also includes the extra cycle of an ERROR response, so a
design that used the specification's full seven wait states would fail on a
refused calibration write (design review, BR1).

Landing edges and the delays that each place received, seed 1 (the runs with
seeds 1 to 11 at each period all passed with six writes at each place):

========= ============================ ===================================== ==========
Period    Landing table                Delays of the six writes (ps)         Moved
========= ============================ ===================================== ==========
7.5 ns    820 ps: 7; 3320 to 5820: 8   before: 3320 5820 820 820 5820 3320   0
                                       same: 3320 5820 820 820 5820 3320
                                       after: 3320 820 5820 3320 820 5820
6.667 ns  200 to 6556 ps: 8            before: 4068 1184 4916 2124 6000 3120 0
                                       same: 3136 200 3984 1192 5068 2164
                                       after: 2204 5844 3052 260 4140 1232
7.3 ns    20 to 1820 ps: 7;            before: 920 4620 6420 2820 5520 1920  0
          1920 to 7220: 8              same: 120 3820 5620 2020 4720 1120
                                       after: 6620 3020 4820 1220 3920 320
========= ============================ ===================================== ==========

At 7.5 ns the three phases repeat every three fabric cycles, so each place
gets each phase twice. At 6.667 ns (6.668 ns at the bench's 1 ps precision)
the phase drifts by 4 ps a fabric cycle, so the delays spread over the whole
period. The step lies at 4 ps, inside the 10 ps guard, so every placed write
there lands at offset 8. Three writes in the 33 runs at 6.667 ns fell outside
the calibrated range (6538, 92 and 6494 ps) and were moved. At 7.3 ns the
phases neither repeat within three fabric cycles nor stand still, and every
place got writes on both sides of the step at about 1900 ps. 7.3 ns runs
outside the sign-off, directly from the bench's binary with
``+period_ns=7.3``. The bench also passed at 6.0, 6.5, 7.0, 8.0, 9.0 and 10.0 ns
with seeds 1, 5 and 10, where the bench of release 1.2.1 failed at 8.0 ns.

The two faults that this part of the run exists for are fault patches that the
sign-off plants (``tests/faults/hold_bypass_to_trigger.patch``, the active
holds taken from a write that lands at the trigger's own edge, and
``tests/faults/hold_taken_late.patch``, the holds taken from a copy of the
request one cycle old). Each fails its six placed writes and nothing else.
The first lines at 7.5 ns and at 6.667 ns are the same apart from the time::

   hold_bypass_to_trigger
   [716730000] MISMATCH case hold bunch -1: setpoint amplitude 1677 phase -2500, expected amplitude 2026 phase -2674
   [717002000] MISMATCH hold write 1 landing in the trigger's cycle: ENABLE 00000909, holds 10 written over 01
   hold_taken_late
   [711518000] MISMATCH case hold bunch -1: setpoint amplitude 1651 phase -2650, expected amplitude 2026 phase -2650
   [711762000] MISMATCH hold write 0 landing in the cycle before the trigger: ENABLE 00000105, holds 01 written over 00

The race of 24 writes passes under both faults.

The bench of release 1.2.1 measured the landing at the three phases that
``fabric_clk`` takes against ``core_clk`` at 7.5 ns and expected every later
write to meet one of them within 10 ps. That holds only where three fabric
cycles are a whole number of core cycles, and the integrator run failed at
6.667 ns (run r29). Release 3.0's verification patch replaces only the
calibration and the placed hold writes of ``test=integrator`` (the hunk of
``tb/bbf_tb.sv`` that adds the hold code) and adds the two fault patches. The
other hunks are as before, with four hunk headers of ``tb/bbf_tb.sv`` moved by
231 lines.

Release 2.0
-----------

Release 2.0 has release 1.2's RTL, so the same patched tree, bench, cases and
fault patches verify it. Its sign-off configuration,
``signoff/bbf_compact.toml``, runs the bench, coverage and mutants on the
patched RTL and the gate-level runs, ``equiv`` and ``rtl`` on release 2.0's
own netlist, which is a new synthesis of that RTL. Its figures (run r25) are
release 1.2's: 99.83 % of lines, 99.51 % of branches, 30 of 30 mutants and 20
of 20 control mutants, 24 of 24 gate-level runs.

The own checks run on release 2.0's database, and the sign-off plants their
faults in it (``tests/faults/layout/``, given release 2.0's database and chain
list in ``BBF_ODB`` and ``BBF_CHAINS``, and the four-state check's patch on the
RTL). All seven failed as planned in run r25:

=============================== ============================================== ===========================================
Fault                           Damage                                         Expected line
=============================== ============================================== ===========================================
``crossed_scan_chains``         the scan inputs of the middle flops of chains  ``not returned, bit`` (scan shift) and
                                4 and 5 swapped                                ``MISS  chain 4`` (chain trace)
``unreset_ready_pin.patch``     the ``fe_ready`` register left out of the      ``fe_ready       UNKNOWN`` (four-state)
                                compute reset
``sram_clock_on_root``          lane 1's ``A_CLK`` moved onto the port net     ``A_CLK hangs on the clock port``
``signal_layers_to_topmetal1``  ``MAX_ROUTING_LAYER`` set to TopMetal1 in the  ``MISS  signal layers Metal2 to TopMetal1``
                                settings that release 2.0 includes
``flipped_lane_macro``          lane 2's memory mirrored about its horizontal  ``pin edge faces the middle`` on lane 2
                                axis in place
``lane_off_east_edge``          lane 1's memory moved 20 um west               ``flush with the east core edge`` on lane 1
=============================== ============================================== ===========================================

The floorplan check holds release 2.0 to its own targets when its
configuration names the die area goal: 66% within 2 at sizing, at most 78% of
the core for cells and macros, the die within the goal, every lane flush with
its side edges as well and with its used pins at the east end, and no soft
blockage between the south lanes.

Release 3.0
-----------

Release 3.0 has release 1.2's RTL, so the patched tree, bench, cases and fault
patches verify it too. Its sign-off configuration, ``signoff/bbf_fast.toml``,
runs the bench at 6.667 ns from a design description that differs from
``design.json`` only in the compute clock's period and the flow's
configuration (``scripts/design_at_period.py``, which ``make`` runs into
``build/design_fast.json`` of the patched tree). Every run passes at
6.667 ns, with release 2.0's latency and pass figures (14 and 245 cycles),
since the integrator run establishes each hold write's landing at its own
delay (Hold write in the trigger's cycle, above). The bench of release 1.2.1
failed there (run r29). The configuration also plants the two timing faults of
the hold at 6.667 ns, and release 1.2's plants them at 7.5 ns.

============ ===================== ======
Check        Result (run r33)      Bar
============ ===================== ======
Lines        99.83 % (1185/1187)   90 %
Branches     99.51 % (406/408)     90 %
Mutants      30 of 30, control     85 %,
             20 of 20              70 %
Gate level   24 of 24 runs         all
============ ===================== ======

Release 3.0's shift mode (``constraints/bbf_fast_shift.sdc``) times
``scan_en`` from its port against ``core_clk``, with a budget of 1 ns, so
that the sign-off checks its tree's slew, capacitance and fanout and its
paths into both clocks' registers. ``test_mode`` stays at 1 in shift and at
0 in ``func``. It is static for a whole test, shift and capture alike, and
freeing it brings 2,113 paths from an asynchronous input into the crossing
check with no change at the tester to time them against. The clock gates'
test input, ``scan_en | test_mode``, is therefore constant in both modes,
and the sign-off never judges that net. The flow's final electrical report,
whose constraints free both inputs, and the branch round's own check, which
fails on any net over a limit, cover it (run record r32). Releases 1.1 to 2.0
keep ``constraints/bbf_shift.sdc``, which holds both inputs at 1.

Release 3.0's own checks run on its database from the same scripts as release
2.0's, given its database and chain list. The floorplan check also compares
every signal pin with release 2.0's LEF and finds no partial blockage, and the
SRAM clock check, with ``BBF_SRAM_CLOCK_NOT_LATE``, fails on any SRAM clock pin
that arrives after its registers' mean at either corner. The sign-off plants
release 2.0's seven faults in release 3.0's database and two more, and all nine
failed as planned in run r30:

=============================== ============================================== ===========================================
Fault                           Damage                                         Expected line
=============================== ============================================== ===========================================
``trigger_pin_moved``           ``bm_trigger``'s pin moved 10 um north along   ``signal pins at release 2.0's places
                                the west edge                                  (views/compact/bbf.lef) bm_trigger``
``sram_clock_late``             two delay cells in front of lane 1's ``A_CLK`` ``MISS  ...lanes[1]...macro/A_CLK at the
                                                                               slow corner``
=============================== ============================================== ===========================================

The release run r31 rebuilt release 3.0 from a clean clone with the bench of
release 1.2.1, and the same four checks failed on the same integrator run.
The release run r33, with the repaired bench and the two new rounds, gave
SIGNOFF PASS for release 3.0 with 31 checks: the bench, coverage, mutants and
gate-level runs passed at 6.667 ns, all eleven faults failed as planned, and
the scan shift, chain trace, four-state reset, SRAM clock and floorplan
checks passed.

Release 3.1
-----------

Release 3.1 has release 3.0's RTL with the clock gates of
``eco/low_power/rtl.patch``, which ``make low-power-tree`` applies to a copy
of release 3.0's tree (``build/low_power/tree``), with release 3.0's RTL beside
it in ``reference/release-3.0``. The locked bench, cases and workload are
unchanged, and its sign-off configuration, ``signoff/bbf_low_power.toml``,
runs them at 6.667 ns.

The lockstep comparison (``make low-power-lockstep``, ``tests/lockstep/run.sh``,
also in CI) builds the locked bench once with a top that holds both releases,
with their modules renamed, drives both from the bench and returns release
3.1's outputs to it. Every output port is compared with ``!==`` at every
rising edge of both clocks from the first edge, and the run stops at the first
difference. All 12 runs of the bench pass, 44,591 core edges in the workload.
Release 3.0 against itself passes too. The fault
``lockstep_missed_load``, a field entry that skips its first load after the
compute reset, fails it::

   bash tests/lockstep/run.sh
   LOCKSTEP MISS run=+test=framing +seed=5 time=59668.598 core_cycle=8949 port=est_detuning release_3_1=00000 release_3_0=3fff8

That fault fails the bench on its own as well.

Each gated register keeps its load condition, so a mutant of that condition
shows only while ``test_mode`` opens its gate. The extra bench
``tests/gates/bbf_gates_tb.sv`` (``[[extra_bench]]``, runs ``test=lane_access``
and ``test=commit,seed=4``) runs the locked bench with ``test_mode`` raised for
one core cycle at times when it is transparent by the specification: in a
checked pass after all 16 words are in and before the 16th estimate, with no
reset asserted and no trigger pending. A pulse during a stall is not
transparent (Stall). Every run passed with the pulses on the RTL of releases
3.0 and 3.1. An extra bench does not count at a release.

==== ======= ===== ================= ==============================
Seed Set     Drawn Release 3.1       Release 3.1 with the extra
                   (caught, equiv.,  benches (caught, equiv.,
                   set aside, surv.) set aside, surv.)
==== ======= ===== ================= ==============================
none all     30    30, 4, 2, 0       30, 4, 2, 0
none control 20    19, 1, 0, 1       19, 1, 0, 1
2    all     30    26, 1, 0, 4       28, 1, 0, 2
2    control 20    18, 1, 0, 2       20, 1, 0, 0
3    all     30    26, 5, 0, 4       26, 5, 0, 4
3    control 20    20, 1, 0, 0       20, 1, 0, 0
==== ======= ===== ================= ==============================

All rows are those of the mended RTL, the default draw's from run r38's
sign-off and seeds 2 and 3 from ``signoff run signoff/bbf_low_power.toml --only
mutants --seed N``. The gates bench catches seed 2's mutants in the gated lane
and field registers' hold paths and load conditions (1, 22, 96 and 108 in the
draw before the mends). Seed 2's survivors 5 (a schedule decode at a step that
loads nothing) and 20 (a read enable that no output uses) are release 3.0's. Of
seed 3's, 4 and 15 are release 3.0's (15 is bit 10 of the newest bunch number,
which needs 1,024 passes). Mutant 1 (``word_valid`` stuck at 1 in field entry
15's load) reloads the value already held, except for a word taken at a trigger
edge, which the next bunch overwrites before use. Mutant 23 (cavity 6's
saturation to the wrong sign) needs an error below -2^17, which no case gives;
it is new in release 3.1 because each entry now has its own copy of the
saturation, and it stays a survivor.

Run r38's sign-off, on the mended RTL, gave SIGNOFF PASS. It passed the bench,
coverage (99.83% of lines, 1194 of 1196, and 99.52% of branches, 415 of 417),
mutants (default draw 30 of 30 with 4 equivalent and 2 set aside, 19 of 20 in
control logic with 1 equivalent) and the gate-level runs (24 of 24). Control
mutant 95, the lanes' ``flush`` copy cleared instead of set during a reset,
survives. It differs only in a lane whose clock a stall has stopped when the
reset is asserted: its control stages then keep their actions through the
reset. Every one of those actions that reaches an output or an SRAM is masked
by ``run``, which the reset clears, and the next trigger's flush clears the
stages before a pass uses them, so no output differs. The four-state reset
simulation, the scan shift through every chain, the chain trace, the SRAM
control check on the RTL and on the final netlist, the SRAM clock check and
the floorplan check passed on its database, and all 13 faults failed their
checks as planned (run record r38).

Release 3.1 differs from release 3.0 in the three cases of the specification
(Release 3.1, Differences from release 3.0), each with a test of its own that
release 3.0 fails.

The extra bench ``tests/defects/bbf_defects_tb.sv`` (``[[extra_bench]]``,
top ``bbf_defects_tb``) drives the block directly. Its run ``test=recip_count``
loads every cavity's model with r = -131072 and h1 = h2 = 0, so that every
innovation variance is below 2, clears RECIP_COUNT at edge 10 and lets the
pass stall after 3, 5 or 15 field words. It reads the count at edge 250 of the
stalled pass and again after the next trigger, either with the observer on
(the pass is abandoned and a new one starts) or with ENABLE = 0 written before
it (no new pass), then two triggers later and 200 cycles into a pass that
requests nothing. Every read must give the requests of the completed slots (3,
3 and 15). Its run ``test=history_edge`` takes word 15 at edge 278, so that
the last estimate is loaded at edge 329 and the pass completes at trigger
N+1's edge 333, with the freeze off throughout, requested before trigger N+1,
or on for pass N and released before trigger N+1. STATUS must show the pass
complete, and HISTORY bits 29:16 must give N, N and N-1, with a control case
whose last estimate is loaded five edges before the trigger. On release 3.0's
RTL the two runs fail with 12 and 3 mismatches::

   MISMATCH case 3 words, observer off at trigger N+1: RECIP_COUNT read 10 cycles after trigger N+1, which starts no pass: expected 3, got 0
   MISMATCH case 15 words, observer on at trigger N+1: RECIP_COUNT read at edge 250 of bunch N, stalled at cavity 15: expected 15, got 12
   MISMATCH case freeze off throughout: HISTORY newest bunch (bits 29:16) with N = 5: expected 5, got 6
   MISMATCH case pass N frozen, request cleared before trigger N+1: HISTORY newest bunch (bits 29:16) with N = 11: expected 10, got 12

``make low-power-sram-controls`` (``tests/sram_controls/run.sh``, also in CI)
elaborates the RTL with Yosys and traces every enable, write enable, read
enable, address and mask input of each SRAM back through the logic to the
registers that drive it. It fails on any register with an asynchronous clear
or preset, and on a path from a reset port. With ``--netlist`` it reads a
gate-level netlist instead, taking each cell's clear and preset pins from the
kit's Liberty, and ``make low-power-signoff`` runs it on the final netlist. On
release 3.0's RTL (``tests/sram_controls/run.sh reference/release-3.0``) it
finds 68 paths and on release 3.0's synthesized netlist 73, for example::

   MISS  u_observer.lanes[0].observer_lane.memory.macro/A_MEN <- async u_observer.host_pending
   MISS  u_observer.history.detuning_memory.macro/A_MEN <- async u_observer.history.read_pending
   SRAM CONTROLS FAIL: 68 paths

and the fault ``sram_control_async_reset``, which gives ``host_pending`` its
asynchronous clear back, fails it in the sign-off. Two-state simulation does
not show the defect, and no timing simulation of a reset inside the macros'
setup window was run. The lockstep comparison passes on all 12 runs of the
bench with the mended RTL, so no run of the locked bench reaches the three
cases.

Not verified
------------

* The scan shift simulation moves data through the chains only. Capture
  cycles, and the SRAMs (stubs with their outputs low), are not simulated.
* Metastability is not modelled. The synchronizers resolve at the clock edge in
  simulation, and the phase of the two clocks is varied by the seed only.
* LANES of 4 and 6 are run only in the observer unit bench. The top-level
  testbench runs the built value of 3, and the tests of release 3.1's mends run
  only there.
* The ``pass_cycles`` limit of 332 does not protect a pass's state update. With
  triggers 333 cycles apart, a pass whose last estimate is first sampled at
  edge 331 or 332 has sent every estimate, yet the next trigger abandons it
  (specification, Lanes and schedule). The bench's passes end at edge 245.
* The double-precision comparison covers the ``variance`` and ``workload``
  cases, and it does not bound the gains of cavities with S of 2 or 3.
* Power, IR drop and timing are judged by the flow and its own checks, not here.
* The landing edge of a hold write is inferred from the staged-write rule, on
  the assumption that a write of ENABLE crosses in the same number of core
  edges as a staged write at the same delay from the last core edge. A design
  in which ENABLE took one edge more would fail the placed writes as the fault
  ``hold_taken_late`` does.
* At 6.667 ns the landing step lies 4 ps after a core edge, inside the 10 ps
  guard, so every placed hold write there lands at one offset (8 edges), and
  the other offset is seen only at 7.5 and 7.3 ns.
* A calibration sample at exactly a placed write's delay counts as a bound on
  it. A simulator that resolved the same relative timing of the two clocks
  differently from one edge to the next would break this; two such answers at
  one delay fail the calibration, a single one would not be seen.
