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

``model/gen_cases.py`` writes eight cases into ``tests/cases/`` from fixed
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
two-cycle ERROR, ``hreadyout`` high outside a data phase).

The master drives random bits or all ones on ``hwdata`` in the data phase of
every read, because AHB-Lite leaves the bus undefined there and a register
that takes it must be caught. The seed sets the phase of ``fabric_clk``
against ``core_clk`` and the random streams of the bus, the sender and the
test.

============================= ===================================================== ============== =========
Run                           Checks                                                Review items   Wall time
============================= ===================================================== ============== =========
``test=workload``             case ``workload``, closed outer loop and observer on  LC1, LC2       0.38 s
                              100 bunches, the figures below
``test=stall,seed=3``         case ``workload`` with late and gapped field words,   DR2, DR14,     0.38 s
                              a stall at every cavity, 1 to 60 cycles long          SR5, LC2
``test=scan_gates``           case ``short``, a stall of 10 cycles at every cavity  none           0.04 s
                              with ``scan_en`` high for one cycle in each, the
                              estimates of every lane off the reference
``test=framing,seed=5``       case ``framing`` (15, 9, 3 and 17 words), a           DR3, SR1       0.23 s
                              seventeenth word after every full bunch, a compute
                              reset with a word on the link
``test=core_reset,seed=7``    access rules in compute reset, first accesses after   DR4            0.19 s
                              release, reset during a write and in mid-traffic,
                              STATUS bit 0 kept through reads with ``hwdata`` high
``test=fabric_reset,seed=2``  fabric resets with a compute-side write or read       DR8, SR2, SR4  0.09 s
                              pending and with the bus idle, wait states of the
                              first access after the reset
``test=lane_access``          lane memories refused while the observer is           DR5            0.11 s
                              requested or active, idle lane words, lanes beyond
                              LANES
``test=commit,seed=4``        case ``commit``, staged writes refused while a        DR6, SR3       0.21 s
                              commit is pending, commit against the trigger
``test=history,seed=6``       case ``history`` (two wraps), freeze, newest bunch    DR7            0.33 s
                              number, history words against the estimates sent
``test=variance``             case ``variance``, RECIP_COUNT at the end and after   DR1, DR15      0.22 s
                              a write
``test=integrator``           case ``integrator``, 2^-8 integral gain, integrator   DR13           0.41 s
                              clamp and output limit on both sides, then case
                              ``hold`` with ENABLE read before and after every
                              trigger, holds cleared by a compute reset, and 24
                              hold writes against the trigger
``test=errors,seed=9``        size, alignment, unmapped addresses, read-only and    none           0.06 s
                              W1C fields, reset values, overlapping transfers,
                              transfers for another slave
============================= ===================================================== ============== =========

Wall times are for the simulation alone, on the build of the run below. The
build takes about 30 s. The runs that take a seed also pass with seeds 11 to
16.

The wait states of the first access after a fabric reset are checked against
the interface specification (three on the fabric side, eight on the compute
side). The compute-side case is repeated at the three phases that the clock
ratio allows.

Results
-------

The figures come from the release run r19, ``signoff run signoff/bbf.toml
-D variant=eco --release`` at commit f5274d9 on the database of run r18, one
``make signoff`` in a clean clone of commit d2a5b14 from an empty build
folder, with the testbench, generator and cases described here. The verdict
was SIGNOFF PASS, as it was in r17 (release 1.0) and r18 with the same
figures.

======================== ====== ======= =========================================
Figure                   Value  Limit   Meaning
======================== ====== ======= =========================================
``outer_latency_cycles`` 14     17      trigger edge to the first edge that
                                        samples ``sp_valid`` high, worst bunch
``pass_cycles``          245    332     trigger edge to the last estimate of a
                                        pass, worst complete pass
``bench_cycles``         43518  none    core cycles of the workload run
======================== ====== ======= =========================================

============ ==================== ======= =================================
Coverage     Result               Bar     Not reached
============ ==================== ======= =================================
Lines        99.83 % (1181/1183)  90 %    ``bbf_lane.v`` 288,
                                          ``bbf_schedule.v`` 522
Branches     99.25 % (397/400)    90 %    3 arms, see below
============ ==================== ======= =================================

The branches not reached are a case default in ``bbf_lane`` and one in
``bbf_schedule``, and the ``test_mode`` arm of the reset synchronizer. The
hold arms of the ``advance`` and ``enable`` conditions in ``bbf_lane``,
``bbf_mac`` and ``bbf_recip``, which no run reached before, are reached by
``test=scan_gates``, whose pulses of ``scan_en`` clock the lanes in frozen
cycles.

Gate-level simulation
~~~~~~~~~~~~~~~~~~~~~

The sign-off runs every bench run above on the synthesized netlist and on the
final netlist of the repair round, each from four starting states of the
registers (three random seeds and all ones). In r17, r18 and r19 all 24 items passed,
``test=scan_gates`` among them.

Mutants
~~~~~~~

=========== ===== ====== ========== ========= ======== ====
Draw        Drawn Caught Equivalent Set aside Survived Bar
=========== ===== ====== ========== ========= ======== ====
all         30    30     3          2         0        85 %
control     20    20     2          0         0        70 %
=========== ===== ====== ========== ========= ======== ====

These figures are from run r19 (r17 and r18 gave the same). The bench of commit 432f601 gave 29 of 30,
and earlier benches and cases gave 27 of 30 and 19 of 20 on the same draw.
Their survivors are now caught.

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
  low. ``test=scan_gates`` plays two bunches of case ``short`` and then stalls
  the third pass for 10 cycles at every cavity, with ``scan_en`` high for one
  cycle in the middle of each freeze. A stall holds a read of the stalled
  cavity's lane between the memory and the port A output register, so an open
  lane gate changes that cavity's estimate. The run fails when any lane gives
  the reference estimates for all of its cavities. Under the mutant every
  lane does. A copy of the RTL in which only lane 0 loses ``scan_en`` fails
  on lane 0 alone. The link checks of the run end at the first pulse, because
  the stitched netlist takes ``scan_en`` as its shift enable.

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
testbench, new checks    mutants 0, 15, 20 and 100 above, each caught by the run named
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

The figures come from run r22, ``signoff run signoff/bbf_axishold.toml`` on the
ECO's database:

============ ===================== ======
Check        Result                Bar
============ ===================== ======
Lines        99.83 % (1185/1187)   90 %
Branches     99.26 % (405/408)     90 %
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
check and the floorplan check.

Another mutant draw (``--seed 2``) on the patched bench caught 24 of 30 over
all modules, below the bar of 26. The survivors lie outside the hold logic
(the front end's prefix adder, the reciprocal, the schedule, the AHB reset
synchronizer, a lane RAM and a MAC saturation constant), and the control draw
still passed. They are listed here and have no test yet.

Not verified
------------

* The scan shift simulation moves data through the chains only. Capture
  cycles, and the SRAMs (stubs with their outputs low), are not simulated.
* Metastability is not modelled. The synchronizers resolve at the clock edge in
  simulation, and the phase of the two clocks is varied by the seed only.
* LANES of 4 and 6 are run only in the observer unit bench. The top-level
  testbench runs the built value of 3.
* The double-precision comparison covers the ``variance`` and ``workload``
  cases, and it does not bound the gains of cavities with S of 2 or 3.
* Power, IR drop and timing are judged by the flow and its own checks, not here.
