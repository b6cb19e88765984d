r14: first release run
======================

Run r14 is ``make signoff SIGNOFF_RUN_ARGS=--release`` in the clean clone of
run r13, after a fast-forward to commit 7c187d8. That commit adds the bench run
``test=scan_gates``, the committed views with their ``[[rebuilt]]`` entries
and r13's recorded figures. None of them is an input of the flow or the repair
round, so the run reused r13's databases and views and ran ``signoff run -D
variant=eco --release`` and the own checks on them.

.. code-block:: none

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 140 s
   PASS  gatesim      24 of 24 items passed, 213 s
   PASS  record       20 of 20 items passed
     note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS bbf: 32 passed; not applicable: frozen, levels
   XCHECK PASS
   SCAN PASS
   SRAM CLOCK DONE
   50 checked, 0 missed

``rebuilt`` found the committed LEF equal to the built one and no entry of the
three Liberty files different. ``record`` held every figure to r13's. The
mutant check caught all 30 mutants of its draw (29 in r13), and branch
coverage rose from 96.75% to 99.25%, both through ``test=scan_gates``.

======================== ============================= =========
Figure                   r14                           Limit
======================== ============================= =========
setup, slow corner       +0.499 ns                     0
hold, fast corner        +0.041 ns                     0
outer-loop latency       14 cycles                     17
observer pass            245 cycles                    332
die area                 2,020,314 um2                 2,020,315
IR drop, VSS and VDD     0.11%, 0.08%                  3%
power, workload          41.1 mW                       none
clock slew, typical      143.7 ps                      150 ps
port skew, core_clk      0.137 ns                      0.5 ns
mutants, all             30 of 30                      85%
coverage, lines/branches 99.83% / 99.25%               90%
======================== ============================= =========

Not run: the kit's extra DRC rules (the sign-off leaves them out above 10,000
cells) and the density rules. The shift mode is timed for its chains only.
The picture of the released layout is r13's (``r13_routed.png``).

The split of over-limit clock nets then moved from the repair round to the
tree stage (runs r15 and r16), which changed the layout, and release 1.0 was
run again on the new database as r17 (run record r16).
