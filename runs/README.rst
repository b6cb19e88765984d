Runs
====

One row per run that decided something. Slack is setup at the slow corner in
ns, from the project's path report on the stage's database. Hold is the worst
hold slack in ns at the fast corner (1.32 V, -40 C), where the sign-off finds
its worst hold from r07 on, except where the cell says ``slow``: r02 and r06
give both corners and were worse at the slow corner (1.08 V, 125 C; their fast
figures were -0.234 and -0.10 ns). Hold is not repaired before the clock tree,
so r02's misses are expected, and r03 to r05 did not measure it. Die is the
die area in um2. A figure that a run's record does not give is "not measured",
and none is taken from another run unless the record says that both are the
same database.

===== ================ ======= ========= ========= ============ ======== ========= ===== ============ ================
Run   Stage reached    LANES   WNS (ns)  TNS (ns)  Hold (ns)    Overflow DRC       Util  Die (um2)    Cells (no buf)
===== ================ ======= ========= ========= ============ ======== ========= ===== ============ ================
r01   synthesis        4 and 3 --        --        not measured --       --        --    not measured 48,869 / 42,630
r02   detailed place   4       -0.394    -50.72    -0.575 slow  0.100    not run   60%   2,419,655    48,885
r03   detailed place   3       -0.85     -245.54   not measured --       not run   --    2,046,932    42,175
r04   detailed place   3       -0.21     -1.16     not measured --       not run   --    2,059,743    42,691
r05   detailed place   3       +0.05     0.00      not measured 0.0998   not run   60%   2,020,314    40,084
r06   GDS (old RTL)    3       -1.45     -8.27     -0.23 slow   0        0         64%   not measured --
r07   GDS, sign-off    3       -0.86     -2.08     +0.029       0        0         64%   not measured 40,067
r08   repair round     3       met       0.00      +0.064       --       0         64%   2,020,314    40,067
r09   correlation      3       +0.159    0.00      +0.064       --       --        --    not measured 40,565
r10   GDS, sign-off    3       +0.452    0.00      +0.045       0        0         64%   2,020,314    40,525
r11   clean checkout   3       +0.452    0.00      +0.045       0        0         64%   2,020,314    40,525
r12   sign-off, FAIL   3       +0.499    0.00      not measured 0        0         64%   not measured 40,525
r13   SIGNOFF PASS     3       +0.499    0.00      +0.041       0        0         64%   2,020,314    40,525
r14   release (r13)    3       +0.499    0.00      +0.041       0        0         64%   2,020,314    40,525
r15   GDS, sign-off    3       +0.063    0.00      +0.048       0        0         64%   not measured 40,525
r16   GDS, sign-off    3       +0.469    0.00      +0.047       0        0         64%   2,020,314    40,525
r17   release 1.0      3       +0.469    0.00      +0.047       0        0         64%   2,020,314    40,525
r18   from empty       3       +0.469    0.00      +0.047       0        0         64%   2,020,314    40,525
r19   release 1.1      3       +0.469    0.00      +0.047       0        0         64%   2,020,314    40,525
r20   IR, chip feeds   3       --        --        not measured --       --        --    not measured --
r21   ECO trials       3       +0.029    0.00      +0.041       0        0         64%   2,020,314    not measured
r22   release 1.2      3       +0.063    0.00      +0.047       0        0         64%   2,020,314    not measured
r23   release 1.2.1    3       +0.063    0.00      +0.047       0        0         64%   2,020,314    not measured
r24   global route     3       -3.206    -38.9     not measured 0        not run   75%   1,716,034    40,826
r25   sign-off, views  3       +0.232    0.00      +0.053       0        0         76%   1,716,034    40,779
r26   release 2.0      3       +0.232    0.00      +0.053       0        0         76%   1,716,034    40,779
r27   global route     3       +0.053    0.00      not measured 0        not run   --    1,716,034    not measured
r28   release 2.0      3       +0.232    0.00      +0.053       0        0         76%   1,716,034    40,779
r29   global route     3       -0.152    -0.354    not measured 0        not run   71%   1,716,034    not measured
r30   sign-off, views  3       +0.247    0.00      +0.051       0        0         76%   1,716,034    not measured
r31   release 3.0      3       +0.247    0.00      +0.051       0        0         76%   1,716,034    40,779
r32   ECO, sign-off    3       +0.243    0.00      +0.051       0        0         76%   1,716,034    40,779
r33   release 3.0      3       +0.243    0.00      +0.051       0        0         76%   1,716,034    40,779
r34   global route     3       -0.445    -13.45    not measured 0        not run   --    1,716,034    not measured
r35   global route     3       -0.229    -3.91     not measured 0        not run   --    1,716,034    not measured
r36   GDS, sign-off    3       -0.132    -0.60     +0.039       0        1         75%   1,716,034    41,144
r37   GDS, sign-off    3       +0.075    0.00      +0.035       0        0         76%   1,716,034    41,358
r38   SIGNOFF PASS     3       +0.074    0.00      +0.032       0        0         76%   1,716,034    41,358
===== ================ ======= ========= ========= ============ ======== ========= ===== ============ ================

Utilization counts cells and macros over the core. r02's figures come from
the flow's own report, r03 to r05 from the project's path report on
``3_place.odb``, r06 from the flow's final report with extracted parasitics,
and r07 from ``signoff run`` (DRC is the kit's deck without its extra rules).
r09 times r08's layout with the sign-off's parasitics from the flow's own
scripts, and counts the synthesized netlist with the lanes' copies kept.

Hold and die come from each run's record. Hold: r02 and r06 from the flow's
own reports (after detailed placement, and final with extracted parasitics);
r07, r10 and r11, r13 to r18 from ``signoff run`` as their records quote it
(r17 gave r16's figures on the same database); r08 from ``runs/signoff.csv``
as recorded for r08 (0.064103 ns); r09 from its correlation table, the sign-off
on r08's layout; r19 from the report of its sign-off (``hold_slack_ns``,
0.046546 ns). Die: r02 to r05 the die's width times its height as the record
gives them; r08, r10 and r11, r13, r14 and r18 the sign-off's
``die_area_um2`` as the records quote it (r08's in the table of r10's
record); r16 from r18's record, which gives r16's recorded figures, and
``runs/signoff.csv`` as recorded for r16; r17 as r16; r19 from its report.
r01 had no layout, the records of r06, r07, r09, r12 and r15 give no die
area, and r12's record gives no hold of its own. r20 ran only the power and
IR checks on r18's database, with the chip's grid as the feed (run record r20).
r21 and r22 are the axis-hold ECO (release 1.2) on release 1.1's database. Their
slack, hold and die area come from ``signoff run signoff/bbf_axishold.toml``
(r21 from the sign-off of its last trial, which failed three other checks).
Their cell count is not given, because the ECO replaces cones of the
synthesized netlist with the patched netlist's, buffers included; the frozen
check's counts of added, removed and resized cells are in r22's record.

r23 rebuilt r22's two layouts from an empty build folder on a new machine and
signed off release 1.2.1, which changes only the bench and the timing models.
Its row gives release 1.2's figures, and release 1.1's equal r19's.

r24 and r25 are release 2.0, the compact derivative. r24's slack and TNS are
the flow's repair after global routing, and its utilization the flow's after
the clock tree, since it was stopped in detailed routing. r25's come from
``signoff run signoff/bbf_compact.toml`` (report ``figures``), and its cell
count is the sign-off's ``logic_cells``, where r24 gives the floorplan's count
of the synthesized netlist without buffers and ties.
r26 is the release run of release 2.0 on a clean clone. Its row gives release
2.0's sign-off, whose figures equal r25's, and releases 1.1 and 1.2 repeated
r23's layouts and figures (run record r26).
r27 takes release 2.0's floorplan without the blockages at the lanes' pin
edges to global route. Its slack is the flow's repair after global routing,
where release 2.0's same stage gave +0.032 ns, and its hold was met at the
flow's 0.05 ns margin, which is not a sign-off figure (run record r27).
r28 is the release run of release 2.0 repeated alone on a clean clone, which
passed end to end. Its row gives release 2.0's sign-off, whose figures equal
r25's, and releases 1.1 and 1.2 repeated r23's layouts and figures (run
record r28).
r29 and r30 are release 3.0, release 2.0's function at 6.667 ns in its
outline. r29's row is its fourth attempt (a4) at global route, with the
endpoint slacks of the flow's repair there, at 6.667 ns (run record r29). r30
is a4 routed, repaired and signed off at 6.667 ns, where every check on the
layout passed and the bench's integrator run and the checks that need it are
listed in signoff/pending (run record r30).
r31 is the release run of all four configurations alone on a clean clone of
dee6c57. Releases 1.1, 1.2 and 2.0 gave SIGNOFF PASS with r28's layouts by
their dateless digests and r28's figures. Its row gives release 3.0, whose
figures equal r30's; its sign-off fails only on the bench items that
signoff/pending lists (run record r31).
r32 adds two scripted stages to release 3.0 on r31's database: the branch
round, which rebuilds the two nets that the repair round's diodes put over
their limits, and the scan-enable round, which sizes the ``scan_en`` tree for
the shift mode that now times it. Its row comes from ``signoff run
signoff/bbf_fast.toml`` on the result (run record r32).
r33 is the release run of all four configurations alone on a clean clone of
89687e1, which signed off release 3.0. Its row gives release 3.0, whose
figures equal r32's; releases 1.1, 1.2 and 2.0 gave SIGNOFF PASS with r28's
layouts by their dateless digests and r31's figures (run record r33).
r34 and r35 are release 3.1's first two attempts, judged at global route with
the power estimate of the specification (Release 3.1, Attempts): an 8x clock
tree with 100 um and then 200 um between buffers (run records r34 and r35).
r36 is release 3.1 routed with r35's tree and release 3.0's three rounds. Its
row comes from ``signoff run signoff/bbf_low_power.toml``: 29.15 mW on the
workload, and setup, one clock pin's slew and one DRC open (run record r36).
r37 is release 3.1 with the three mends of the specification (Release 3.1),
from synthesis, with r35's tree, release 3.0's three rounds and the closing
round. Its row comes from ``signoff run signoff/bbf_low_power.toml``: 30.23 mW
on the workload, every timing, layout and function check met, and the own
SRAM clock check open on one write-port clock (run record r37).
r38 is r37's closing round again, on r37's scan-enable round's database, with
the SRAM clock move taken to every SRAM clock pin. Its row comes from
``signoff run signoff/bbf_low_power.toml``, which gave SIGNOFF PASS, and every
own check passed; it signs off release 3.1 (run record r38).
