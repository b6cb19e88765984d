r31: release 3.0, the release run of all four configurations
=============================================================

One ``make -j2 signoff SIGNOFF_RUN_ARGS=--release`` in a clean clone of commit
dee6c57 with an empty build folder and an empty HOME (``env -i`` with only
``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME``, ``TMPDIR`` and ``LC_ALL``), at
eight threads a stage, alone on a newly booted machine. It builds and signs
off all four configurations: release 1.1 (synthesis, flow to GDS, repair
round, views), release 1.2 (patched tree, ECO, views), release 2.0 (synthesis
of the patched tree, flow to GDS, repair round, views) and release 3.0 (flow
variant ``fast`` at 6.667 ns, flow to GDS, repair round, views), each with its
``signoff run --release`` and the project's own checks. It took 155 minutes
and exited with status 2, because release 3.0's sign-off fails on the items
that signoff/pending lists. An earlier start of the same run on the commit
before, c7ce2eb, was ended by a machine stop before its sign-offs and left no
result; commit dee6c57 differs from it only in the README.

Stage keys of this run (they differ from run r28's because the constraints
and the Makefile changed for release 3.0; the layouts of releases 1.1 to 2.0
did not, as the digests below show):

.. code-block:: none

   release 1.1  synthesis e5d92e5cb46e71a1  flow f72bb08f760280ff  repair round 68423240b33340d5  views d6563cf3accdd7ec
   release 1.2  synthesis c72a957f22946fb6  ECO c679ca140e7f1973  views d5d47339ccb932c2
   release 2.0  synthesis 7e91b668af339f19  flow b242f01ffd59c936  repair round 42a332b06a175731  views c1194dc9783125a5
   release 3.0  synthesis 57c9647a6c42fea0  flow cc32ffbc3880515f  repair round ee8b17cfaa8af4ef  views a7f3d87ed05ab93c

The GDS files, by ``sha256sum`` and by ``scripts/gds_digest.py``, which leaves
out the write dates:

.. code-block:: none

   release 1.1  sha256   f06a874baf15cac5bbef7a7b5e7ac9132e1a54f1140ad9a478948b1981e6ec7d
                dateless 4ef69ec452235e44ac3fae01ba6d0c530ced808bc295505d9a5deacb46da7450
   release 1.2  sha256   83e8401ba3bb798f12528bfd4abd43be816451d5d1bf91ee07990c71d93b94c3
                dateless 8192d9acf6bb1b246a1a9a2def4a1debcc7384a5d3b4bdd1d98f2497cd66a4b2
   release 2.0  sha256   c4e7315c43fbae4225926d9c5e1a3d43799f3c8f39aa7efcfed7eff6e4531913
                dateless b488c223729f5cfd18e845c242ad7d88214f02a313475ae8b698fb9b128efb1a
   release 3.0  sha256   ac2211a2735578b8efeafca9895b5f5931af297c0c8c58b86b98f0f5f7e94d6c
                dateless 22fe0a05c35df3a8bf1111dac28be63f55adf5db495248dd0cc1a2413b40cd9f

The dateless digests of releases 1.1, 1.2 and 2.0 equal run r28's, so none of
the three released layouts changed. Run r30 recorded no digest of release
3.0. Its layout is taken to be r30's because the sign-off's figures below
equal r30's to the last digit, ``rebuilt`` found the committed views of
release 3.0 (from r30) equal to the new ones, and the layout picture written
from this run's DEF at r30's width is byte for byte r30's picture.

The run's own lines (excerpts of its log):

.. code-block:: none

   SIGNOFF PASS bbf: 31 passed; not applicable: lock, frozen, levels
   XCHECK PASS
   SCAN PASS
   50 checked, 0 missed
   SIGNOFF PASS bbf_axishold: 32 passed; not applicable: lock, levels
   XCHECK PASS
   SCAN PASS
   50 checked, 0 missed
   SIGNOFF PASS bbf_compact: 31 passed; not applicable: lock, frozen, levels
   XCHECK PASS
   SCAN PASS
   SRAM CLOCK DONE
   54 checked, 0 missed
   FAIL  bench        15 of 16 items passed, 29 s
           fail run/test=integrator: BENCH FAIL, after: [649012000] MISMATCH hold
           write at phase 5628 ps, which the calibration did not see [open: bench fault ...]
   ERROR coverage     1 of 2 items passed, 44 s
   ERROR mutants      0 of 1 items passed, 48 s
   FAIL  gatesim      22 of 24 items passed, 374 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  faults       9 of 9 items passed, 110 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL bbf_fast (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, frozen, levels
   XCHECK PASS
   SCAN PASS
     ok    chain 0    807 flops  scan_in[0] to scan_out[0]
     ...
     ok    chain 7    130 flops  scan_in[7] to scan_out[7]
   SRAM CLOCK PASS
   57 checked, 0 missed
   real    154m39.350s
   EXIT 2

Release 3.0's sign-off passed every other check: design, placement, size,
structure, antenna, crossings, grid, parasitics, electrical, slack, equiv,
corners, macros, clocks, exceptions, constrained, sdc, routing, power, lvs,
drc, rtl, ir, goals, rebuilt, faults and record. Its four failures are the
five rows of signoff/pending: the locked bench's integrator run at 6.667 ns
(the landing calibration's phase drift, run record r29) and the coverage,
mutant and two gate-level items that need that run to pass. With these rows
open, ``--release`` cannot give SIGNOFF PASS for ``bbf_fast``.

==================== ============ ============ ============ ============
Own check            Release 1.1  Release 1.2  Release 2.0  Release 3.0
==================== ============ ============ ============ ============
scan shift           SCAN PASS    SCAN PASS    SCAN PASS    SCAN PASS
chain trace          8 chains ok  8 chains ok  8 chains ok  8 chains ok
four-state reset     XCHECK PASS  XCHECK PASS  XCHECK PASS  XCHECK PASS
SRAM clock           report       report       report       SRAM CLOCK PASS
floorplan            50, 0 missed 50, 0 missed 54, 0 missed 57, 0 missed
==================== ============ ============ ============ ============

The SRAM clock check reports arrival figures for releases 1.1 to 2.0, against
which the specification sets no limit; for release 3.0 it holds every SRAM
clock pin no later than its capture registers. The sign-off's figures
(``report.json``, ``figures``) equal runs r28's and r30's:

.. code-block:: none

                 setup (ns)  hold (ns)  die (um2)       power (mW)  IR drop
   release 1.1   +0.469319   +0.046546  2,020,314.4416  41.088      0.1124%
   release 1.2   +0.063159   +0.047395  2,020,314.4416  41.129      0.1124%
   release 2.0   +0.232398   +0.053453  1,716,034.1184  41.667      0.1306%
   release 3.0   +0.246648   +0.051240  1,716,034.1184  46.302      0.1282%

``record`` passed in all four sign-offs, so each figure lies within 2% of
``runs/signoff.csv``. ``lock`` has nothing to compare in a clone without the
locked folder beside it; ``signoff lock`` in the working tree gives LOCK
PASS.

``make views-check``, which is not part of ``make signoff``, ran afterwards in
the same clone (3.6 minutes). It timed the committed models and abstract of
each of the four releases, at its own period, against its flat block at the
three corners: in all 120 path groups (ten a corner) the difference printed
is 0.000 ns, under half a picosecond. Release 3.0's slow corner:

.. code-block:: none

   path group                     flat       view difference
   core_clk/in/setup             2.124      2.124     -0.000
   core_clk/out/setup           -1.528     -1.528     -0.000
   core_clk/in/hold             -1.400     -1.400     -0.000
   fabric_clk/in/max_delay       5.872      5.872     +0.000

The boundary slacks are from the clock ports, before the port budgets, so the
negative figures are not misses.

Not run
-------

CI's ``make ci`` is not part of the release run. ``.ci/run`` ran on its own
in another clean clone of dee6c57 with an empty HOME after this run, and
passed in 11m53s.

.. image:: r30_routed.png
   :alt: release 3.0 routed, the same picture as run r30's
