r26: release 2.0, the release run
=================================

One ``make -j2 signoff SIGNOFF_RUN_ARGS=--release`` in a clean clone of commit
bff2185 with an empty build folder and an empty HOME, at eight threads a
stage, with release 1.1's and release 2.0's flows side by side. A first start
at commit 9d71328 stopped after 90 seconds: under ``-j2`` the flow's own
Makefile ran release 2.0's synthesis before the stage that writes its
canonical RTLIL (``1_1_yosys_canonicalize.rtlil not found``). The flow's own
targets now run one at a time under ``make -j`` (commit bff2185), which
changes no stage's inputs.

Every stage key of release 1.1 and release 1.2 equalled run r23's, and every
key of release 2.0 equalled run r25's. The GDS files, by ``sha256sum`` and by
``scripts/gds_digest.py``, which leaves out the write dates:

.. code-block:: none

   release 1.1  sha256 d30a0bc3e093b7717b537a1be91150ea8561374130542a7449c2c7094dc64285
                dateless 4ef69ec452235e44ac3fae01ba6d0c530ced808bc295505d9a5deacb46da7450
   release 1.2  sha256 a6deabbbf8131c97c657d463131a0ad615436fec7e14f4dc9fe5d729ba9899b2
                dateless 8192d9acf6bb1b246a1a9a2def4a1debcc7384a5d3b4bdd1d98f2497cd66a4b2
   release 2.0  sha256 14bba7352e7222ae33e82c5a6287202a3d0ceed6804f4cc024b7385cf746e9cd
                dateless b488c223729f5cfd18e845c242ad7d88214f02a313475ae8b698fb9b128efb1a

Release 1.1's dateless digest equals run r23's. So does release 1.2's, so neither layout was changed by this release's work. Release
2.0's equals that of run r25's build in the development folder, so the layout
repeats from the committed files.

Release 2.0's sign-off, ``signoff run signoff/bbf_compact.toml --release``,
was started on r26's build as soon as release 2.0's views were built, while
release 1.2's ECO was still building, and release 1.1's and release 1.2's were
started beside the main run once their views were built, each with its own
output folder. All three passed, with the project's own checks on each
database:

.. code-block:: none

   SIGNOFF PASS bbf_compact: 31 passed; not applicable: lock, frozen, levels
   SIGNOFF PASS bbf: 31 passed; not applicable: lock, frozen, levels
   SIGNOFF PASS bbf_axishold: 32 passed; not applicable: lock, levels

==================== ============ ============ ============
Own check            Release 1.1  Release 1.2  Release 2.0
==================== ============ ============ ============
scan shift           SCAN PASS    SCAN PASS    SCAN PASS
chain trace          8 chains ok  8 chains ok  8 chains ok
four-state reset     XCHECK PASS  XCHECK PASS  XCHECK PASS
SRAM clock           done         done         done
floorplan            50, 0 missed 50, 0 missed 54, 0 missed
==================== ============ ============ ============

Release 2.0's figures equal run r25's: setup +0.232398 ns at the slow
corner, hold +0.053453 ns at the fast corner, 0.131% drop, 41.67 mW, 75.6% of
the core. ``record`` passed on all three, so each recorded figure lies within
2% of ``runs/signoff.csv``. The main ``make signoff`` (131 minutes) gave SIGNOFF PASS for all three
configurations as well, but it exited with an error: its scan shift check of
release 1.1 printed ``shift: build failed`` and ``SCAN FAIL``. The separate
release 1.1 run was building the same simulation in the same folder
(``build/scan/shift``) at that moment, and its own scan check passed. The
collision comes from running the two side by side, not from the layout, but
the single ``make signoff`` has not yet passed end to end and must be run
again alone. ``lock`` has nothing to compare in a
clone without the locked folder beside it. ``signoff lock`` in the working tree
gives LOCK PASS.

Run r28 repeated the release run alone in a clean clone, and it passed end to
end (run record r28).
