r33: release 3.0 signed off, the release run of all four configurations
=======================================================================

One ``make -j2 signoff SIGNOFF_RUN_ARGS=--release`` in a clean clone of commit
89687e1 with an empty build folder and an empty HOME (``env -i`` with only
``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` and ``TMPDIR``), at eight
threads a stage, with no other run on the machine. It builds and signs off
all four configurations: release 1.1 (synthesis, flow to GDS, repair round,
views), release 1.2 (patched tree, ECO, views), release 2.0 (synthesis of the
patched tree, flow to GDS, repair round, views) and release 3.0 (flow variant
``fast`` at 6.667 ns, flow to GDS, repair round, branch and scan-enable
rounds, views), each with its ``signoff run --release`` and the project's own
checks. The bench is the one repaired in run r32, whose integrator run bounds
each hold write's landing at its own delay. The run took 176 minutes (21 more
than r31, for the two new rounds) and exited with status 0.

Stage keys (release 3.0's branch key and views key are new; the others are
r31's):

.. code-block:: none

   release 1.1  synthesis e5d92e5cb46e71a1  flow f72bb08f760280ff  repair round 68423240b33340d5  views d6563cf3accdd7ec
   release 1.2  synthesis c72a957f22946fb6  ECO c679ca140e7f1973  views d5d47339ccb932c2
   release 2.0  synthesis 7e91b668af339f19  flow b242f01ffd59c936  repair round 42a332b06a175731  views c1194dc9783125a5
   release 3.0  synthesis 57c9647a6c42fea0  flow cc32ffbc3880515f  repair round ee8b17cfaa8af4ef  branch be4e0c17cd1b064e  views 37c4400a7e09fe8e

The GDS files, by ``sha256sum`` and by ``scripts/gds_digest.py``, which leaves
out the write dates:

.. code-block:: none

   release 1.1  sha256   b1a45e4e1819e3e75d7e58c51b8717536bf9af048da92fd163bec952ac3844c9
                dateless 4ef69ec452235e44ac3fae01ba6d0c530ced808bc295505d9a5deacb46da7450
   release 1.2  sha256   bd46a7cb4ea37152f00d21cf41090a0ffb6805d4c293ee665311eec2e61f1907
                dateless 8192d9acf6bb1b246a1a9a2def4a1debcc7384a5d3b4bdd1d98f2497cd66a4b2
   release 2.0  sha256   d80eee05619e5bbb553e73e3409434a7ed4ce98f27a4ead6c7090507098702ea
                dateless b488c223729f5cfd18e845c242ad7d88214f02a313475ae8b698fb9b128efb1a
   release 3.0  sha256   170ea12c18538be0549e5d903d39a039db85415261dc066d284b57d41b206038
                dateless 7eb783ed1fb702ee3395840a66755e7e9a21b6a93740c6ad86cc73d83882683e

The dateless digests of releases 1.1, 1.2 and 2.0 equal runs r28's and r31's,
so none of the three released layouts changed. Release 3.0's equals the
digest of the layout that run r32 built in the working tree, whose views are
committed.

The run's own lines (excerpts of its log):

.. code-block:: none

   PASS  faults       6 of 6 items passed, 110 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bbf: 31 passed; not applicable: lock, frozen, levels
   XCHECK PASS
   SCAN PASS
   50 checked, 0 missed
   PASS  faults       20 of 20 items passed, 126 s
   SIGNOFF PASS bbf_axishold: 32 passed; not applicable: lock, levels
   XCHECK PASS
   SCAN PASS
   50 checked, 0 missed
   PASS  faults       7 of 7 items passed, 113 s
   SIGNOFF PASS bbf_compact: 31 passed; not applicable: lock, frozen, levels
   XCHECK PASS
   SCAN PASS
   54 checked, 0 missed
   PASS  bench        16 of 16 items passed, 31 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  mutants      2 of 2 items passed, 167 s
   PASS  gatesim      24 of 24 items passed, 251 s
   PASS  faults       11 of 11 items passed, 115 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bbf_fast: 31 passed; not applicable: lock, frozen, levels
   XCHECK PASS
   SCAN PASS
   SRAM CLOCK PASS
   57 checked, 0 missed
   EXIT 0 10554 s

Release 1.2's faults are now 20, with the two hold-timing faults planted at
7.5 ns, and release 3.0's 11, with the same two at 6.667 ns. Every one failed
as planned.

==================== ============ ============ ============ ===============
Own check            Release 1.1  Release 1.2  Release 2.0  Release 3.0
==================== ============ ============ ============ ===============
scan shift           SCAN PASS    SCAN PASS    SCAN PASS    SCAN PASS
chain trace          8 chains ok  8 chains ok  8 chains ok  8 chains ok
four-state reset     XCHECK PASS  XCHECK PASS  XCHECK PASS  XCHECK PASS
SRAM clock           report       report       report       SRAM CLOCK PASS
floorplan            50, 0 missed 50, 0 missed 54, 0 missed 57, 0 missed
==================== ============ ============ ============ ===============

The sign-off's figures (``report.json``, ``figures``):

.. code-block:: none

                 setup (ns)  hold (ns)  die (um2)       power (mW)  IR drop
   release 1.1   +0.469319   +0.046546  2,020,314.4416  41.088      0.1124%
   release 1.2   +0.063159   +0.047395  2,020,314.4416  41.129      0.1124%
   release 2.0   +0.232398   +0.053453  1,716,034.1184  41.667      0.1306%
   release 3.0   +0.242932   +0.050773  1,716,034.1184  46.303      0.1282%

Releases 1.1 to 2.0 equal run r31's to the last digit. Release 3.0's equal
run r32's: shift-mode setup +0.716 ns at the slow corner with ``scan_en``
timed, 33,854 timed endpoints, 841,619 um2 of cells, 40,779 logic cells and
a clock slew of 139 ps at the typical corner. ``record`` passed in all four
sign-offs. ``lock`` has nothing to compare in a clone without the locked
folder beside it; ``signoff lock`` in the working tree gives LOCK PASS.

``make views-check``, which is not part of ``make signoff``, ran afterwards in
the same clone (about 4 minutes). It timed the committed models and abstract
of each of the four releases, at its own period, against its flat block at the
three corners: in all 120 path groups the difference printed is 0.000 ns,
under half a picosecond. Release 3.0's slow corner:

.. code-block:: none

   path group                     flat       view difference
   core_clk/in/setup             2.123      2.123     -0.000
   core_clk/out/setup           -1.527     -1.527     -0.000
   core_clk/in/hold             -1.398     -1.398     +0.000
   fabric_clk/in/max_delay       5.872      5.872     -0.000

The boundary slacks are from the clock ports, before the port budgets, so the
negative figures are not misses.

Not run
-------

CI's ``make ci`` is not part of the release run. ``.ci/run`` ran on its own
in a clean clone of 89687e1 with an empty HOME before this run, and passed in
12m44s. Every commit after 89687e1 changes only documents and run records.

.. image:: r32_routed.png
   :alt: release 3.0 routed, the picture of run r32
