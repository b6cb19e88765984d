r30: release 3.0 routed and signed off at 6.667 ns
=================================================

Attempts a3 and a4 of run r29 were routed, extracted and taken through the
repair round at eight threads. a3 has release 2.0's pins and the SRAM clock
lead. a4 adds the clock-gate enable move (``gate_enables.tcl``), which
commit cd60300 makes part of the flow variant ``fast``, and is release 3.0's
layout. Its databases were built as variants ``fast_a4`` and ``fast_a4eco``
and renamed ``fast_base`` and ``fast`` for the sign-off. The flow's
extraction at the sign-off's corners:

.. code-block:: none

   a3  routed            slow setup +0.145  hold +0.200   fast hold +0.017
       after the round   slow setup +0.113  hold +0.223   fast hold +0.049
   a4  routed            slow setup -0.051  hold +0.213   fast hold +0.007
       after the round   slow setup +0.247  hold +0.215   fast hold +0.051

Detailed routing ended with no violation in both, and the repair round's
reroute too. a3's sign-off timing (``--only timing``) gave +0.107 ns setup
and +0.049 ns hold, with the staged gate's enable the worst path. a4's full
sign-off (``signoff run signoff/bbf_fast.toml --record``, from the patched
tree):

.. code-block:: none

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   OPEN  bench        15 of 16 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed
   figures: setup_slack_ns=0.24665 hold_slack_ns=0.05124 power_mw=46.302 period_ns=6.667

Every check on the layout passes. The four that do not are the integrator
run of the locked bench, which fails at 6.667 ns (run r29), and the coverage,
mutant and gate-level checks, which need that run to pass. They are listed in
signoff/pending. A second run with the views committed gave ``rebuilt`` 7 of
7 and ``faults`` 9 of 9, with two new faults for release 3.0's own targets:
bm_trigger's pin moved 10 um north (the floorplan check's pin comparison) and
lane 1's ``A_CLK`` put behind two delay cells (the SRAM clock check's lead).

Slack by class at the slow corner, from the sign-off's ``sta.tsv``:

============================= ========= ========== ==========
Class                         Endpoints a3         a4
============================= ========= ========== ==========
clock gate enable             6         +0.107     +0.322
accumulator loop (M2)         480       +0.230     +0.276
SRAM read                     86        +0.273     +0.268
configuration read            126       +0.397     +0.275
register to register          7,987     +0.436     +0.247
estimate and setpoint outputs 78        +0.341     +0.311
all                           11,986    +0.107     +0.247
============================= ========= ========== ==========

The gate move lifted the staged gate's enable by 0.215 ns, and a4's worst
path is a configuration write (``u_regs.command_address[10]`` into
``ref_q_staging[131]``), with every class within 0.08 ns of it.

The project's own checks on a4's database all passed: ``XCHECK PASS``,
``SCAN PASS``, the chain trace (chains 0 to 5 of 807 flip-flops, chain 6 of
806, chain 7 of 130), the floorplan check (57 items, 0 missed, 75.9% of the
core placed and routed, all 265 signal pins at release 2.0's places) and the
SRAM clock check with its lead target (``SRAM CLOCK PASS``, every pin 0.166 to
0.234 ns ahead of its registers' mean at the slow corner and 0.078 to 0.147 ns
at the fast one). ``make views-check`` read all four releases' views against
their flat blocks, and release 3.0's agreed in every group within 0.5 ps.

Before and after
----------------

Release 2.0 at 7.5 ns is run r28's sign-off. Release 2.0's database at
6.667 ns is run r29's timing of that database with release 3.0's constraints;
its other figures are release 2.0's. Release 3.0 is this run's sign-off.

=================================== ================= ================= =================
Figure                              Release 2.0,      Release 2.0,      Release 3.0,
                                    7.5 ns            6.667 ns          6.667 ns
=================================== ================= ================= =================
setup WNS, slow corner              +0.232 ns         -0.601 ns         +0.247 ns
setup TNS                           0                 -5.499 ns         0
failing endpoints                   0                 40                0
hold, fast corner                   +0.053 ns         +0.053 ns         +0.051 ns
worst class                         configuration     configuration     register to
                                    read              read              register
cell area                           836,593 um2       836,593 um2       841,158 um2
cells and macros over the core,     71.0%             71.0%             71.1%
placed
the same, routed                    75.6%             75.6%             75.9%
clock mean arrival at registers,    2.212 ns          2.212 ns          2.019 ns
slow corner
skew at the port registers, slow    0.175 ns          0.175 ns          0.174 ns
clock slew at typical, worst        102 ps            102 ps            139 ps
power on the workload (typical)     41.67 mW          41.67 mW          46.30 mW
IR drop, VSS and VDD                0.131%, 0.095%    0.131%, 0.095%    0.128%, 0.107%
routed wire (sign-off)              2.364 m           2.364 m           2.363 m
=================================== ================= ================= =================

Power rises by 11%, as the clock by 12.5%, and the drop stays far under 3%.
The clock slew at the typical corner rose to 139 ps of the 150 ps allowed
(``u_outer.sp_valid`` clock pin), the closest margin of the release.

Not run or not measured
-----------------------

Release 3.0 is not signed off, because of the bench items in
signoff/pending; the release run that rebuilds all four layouts from a
clean clone is run r31.

.. image:: r30_routed.png
   :alt: release 3.0 routed
