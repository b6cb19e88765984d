r28: release 2.0, the release run alone
=======================================

One ``make -j2 signoff SIGNOFF_RUN_ARGS=--release`` in a clean clone of commit
a8dd55c with an empty build folder and an empty HOME (``env -i`` with only
``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` and ``TMPDIR``), at eight
threads a stage, with nothing else run in that clone while it ran. It builds
and signs off all three configurations: release 1.1 (synthesis, flow to GDS,
repair round, views), release 1.2 (patched tree, ECO, views) and release 2.0
(synthesis of the patched tree, flow to GDS, repair round, views), each with
its ``signoff run --release`` and the project's own checks. It took 128
minutes and exited with status 0. Run r26, whose main run collided with a
check run beside it, is repeated here on its own. Commit a8dd55c differs from
r26's bff2185 only in documents, run records and ``runs/signoff.csv``.

Every stage key equalled run r26's (release 1.1: synthesis 9fe63ee15d6c1413, flow 789571b113de6697,
repair round 377ff4a7d2f85df8, views 095914bee4b98f74; release 1.2: synthesis
f3b95bdf12d76f03, ECO e757048fd407c350, views 6d1f88c1050cdc5e; release 2.0:
synthesis 03551246014f4c86, flow fcc6ec8fcf5d9472, repair round
8dce2a80851cb382, views 02715f332dd3c885). The GDS files, by
``sha256sum`` and by ``scripts/gds_digest.py``, which leaves out the write
dates:

.. code-block:: none

   release 1.1  sha256 4e3f43c4d9c1d6b3eeb3acd3c9c29f7a5a758ca63f4483df4342a3ec7a9c1264
                dateless 4ef69ec452235e44ac3fae01ba6d0c530ced808bc295505d9a5deacb46da7450
   release 1.2  sha256 0a840b5b3d7eb1b44eb6f0f268ebef34b5fe1e8c93715c73d59f868732e3cb46
                dateless 8192d9acf6bb1b246a1a9a2def4a1debcc7384a5d3b4bdd1d98f2497cd66a4b2
   release 2.0  sha256 d47b7c35a316fd9c797e06fef5de5f41ed2e6b50cde6ed8bb6f3806b25ff15c6
                dateless b488c223729f5cfd18e845c242ad7d88214f02a313475ae8b698fb9b128efb1a

The dateless digests of releases 1.1 and 1.2 equal run r23's, so neither
layout changed. Release 2.0's equals runs r25's and r26's. The plain digests
differ from run r26's only by the dates written into the files.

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
     ok    chain 0    807 flops  scan_in[0] to scan_out[0]
     ...
     ok    chain 7    130 flops  scan_in[7] to scan_out[7]
   54 checked, 0 missed
   real    128m21.623s

==================== ============ ============ ============
Own check            Release 1.1  Release 1.2  Release 2.0
==================== ============ ============ ============
scan shift           SCAN PASS    SCAN PASS    SCAN PASS
chain trace          8 chains ok  8 chains ok  8 chains ok
four-state reset     XCHECK PASS  XCHECK PASS  XCHECK PASS
SRAM clock           report       report       report
floorplan            50, 0 missed 50, 0 missed 54, 0 missed
==================== ============ ============ ============

The SRAM clock check reports arrival figures, against which the
specification sets no limit. The sign-off's figures (``report.json``,
``figures``) equal the earlier runs':

.. code-block:: none

                 setup (ns)  hold (ns)  die (um2)       power (mW)  IR drop
   release 1.1   +0.469319   +0.046546  2,020,314.4416  41.088      0.1124%
   release 1.2   +0.063159   +0.047395  2,020,314.4416  41.129      0.1124%
   release 2.0   +0.232398   +0.053453  1,716,034.1184  41.667      0.1306%

``record`` passed in all three sign-offs, so each figure lies within 2% of
``runs/signoff.csv``. ``lock`` has nothing to compare in a clone without the
locked folder beside it; ``signoff lock`` in the working tree gives LOCK
PASS.
