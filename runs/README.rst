Runs
====

One row per run that decided something. Slack is setup at the slow corner in
ns, from the project's path report on the stage's database. Hold is not
repaired before the clock tree, so it is not listed for placement.

===== ================ ======= ========= ========= ======== ========= ===== ================
Run   Stage reached    LANES   WNS (ns)  TNS (ns)  Overflow DRC       Util  Cells (no buf)
===== ================ ======= ========= ========= ======== ========= ===== ================
r01   synthesis        4 and 3 --        --        --       --        --    48,869 / 42,630
r02   detailed place   4       -0.394    -50.72    0.100    not run   60%   48,885
r03   detailed place   3       -0.85     -245.54   --       not run   --    42,175
r04   detailed place   3       -0.21     -1.16     --       not run   --    42,691
r05   detailed place   3       +0.05     0.00      0.0998   not run   60%   40,084
r06   GDS (old RTL)    3       -1.45     -8.27     0        0         64%   --
r07   GDS, sign-off    3       -0.86     -2.08     0        0         64%   40,067
r08   repair round     3       met       0.00      --       0         64%   40,067
r09   correlation      3       +0.159    0.00      --       --        --    40,565
r10   GDS, sign-off    3       +0.452    0.00      0        0         64%   40,525
r11   clean checkout   3       +0.452    0.00      0        0         64%   40,525
r12   sign-off, FAIL   3       +0.499    0.00      0        0         64%   40,525
r13   SIGNOFF PASS     3       +0.499    0.00      0        0         64%   40,525
r14   release (r13)    3       +0.499    0.00      0        0         64%   40,525
r15   GDS, sign-off    3       +0.063    0.00      0        0         64%   40,525
r16   GDS, sign-off    3       +0.469    0.00      0        0         64%   40,525
r17   release 1.0      3       +0.469    0.00      0        0         64%   40,525
r18   from empty       3       +0.469    0.00      0        0         64%   40,525
r19   release 1.1      3       +0.469    0.00      0        0         64%   40,525
===== ================ ======= ========= ========= ======== ========= ===== ================

Utilization counts cells and macros over the core. r02's figures come from
the flow's own report, r03 to r05 from the project's path report on
``3_place.odb``, r06 from the flow's final report with extracted parasitics,
and r07 from ``signoff run`` (DRC is the kit's deck without its extra rules).
r09 times r08's layout with the sign-off's parasitics from the flow's own
scripts, and counts the synthesized netlist with the lanes' copies kept.
