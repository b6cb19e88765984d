r23: release 1.2.1, bench and timing models on release 1.2's layouts
=====================================================================

Release 1.2.1 changes the top-level bench, its cases and the hand-off timing
models, and neither design nor layout. Run r23 was made on a new machine,
where run r22's build folder no longer existed, so both layouts were built
again in a clean clone with an empty build folder and an empty HOME, at eight
threads:

1. ``make eco-gds views axishold-views`` at commit db0ebac built release 1.1
   and then the axis-hold ECO in 80 minutes. Commit db0ebac only splits the
   ECO's patch into ``rtl.patch``, which alone enters the layout's stage keys,
   and ``verification.patch``, so its layout inputs are those of run r22.
2. ``make views axishold-views`` at commit fb88b3b, and again at 8c83db7 once
   the models named their generator, rebuilt only the views with the fitted
   timing models (9 minutes), and ``make views-check`` passed.
3. ``make signoff SIGNOFF_RUN_ARGS=--release`` at commit a3c3c49, after the
   bench changes and the new views were committed, found every layout and
   view stage up to date and gave SIGNOFF PASS for both configurations in 25
   minutes.

Same layouts as run r22
-----------------------

Run r22 recorded no GDS checksum, and its files were lost with its machine,
so the GDS files cannot be compared with r22's directly. The views written
from them stand in. In step 1 the views script of r22 wrote the LEF and the
three Liberty models of each release, and all eight files were the same byte
for byte as the ones that r22 committed under ``views/`` and
``views/axishold/``. The models hold every port's arcs, timed on the
extraction, to a hundredth of a picosecond, and the LEF every pin shape and
antenna area. Every figure that run r22 recorded for both releases in
``runs/signoff.csv`` (slack, wire length, cell area, power, endpoints) came
out the same to the recorded precision, and the frozen check's counts equal
r22's.

The GDS files were written once, in step 1, and steps 2 and 3 did not touch
them. Their checksums, whole and without the write dates of the library and
structure records (``scripts/gds_digest.py``), are:

.. code-block:: none

   release 1.1  sha256 92dd0bb0ef1c9a365e39899bbbdb901b3598dceddebc42f77664f9f24e71fa03
                dateless 4ef69ec452235e44ac3fae01ba6d0c530ced808bc295505d9a5deacb46da7450
   release 1.2  sha256 8fcf4bbb3d98125d09414ea54e2b41b94112855594fac343764da5f889869b3a
                dateless 8192d9acf6bb1b246a1a9a2def4a1debcc7384a5d3b4bdd1d98f2497cd66a4b2

Timing models
-------------

``write_timing_model`` ignores ``set_timing_derate`` and writes each
clock-to-output arc from the longest path. On release 1.1's slow corner the
writer's model, read as the chip would, failed the new views check:

.. code-block:: none

   path group                     flat       view difference
   core_clk/in/hold             -1.700     -1.592     +0.108  more optimistic than 5 ps
   core_clk/in/max_delay         6.997      8.966     +1.969  more optimistic than 5 ps
   core_clk/in/setup             2.562      2.667     +0.104  more optimistic than 5 ps
   core_clk/out/hold             2.362      2.422     +0.060  more optimistic than 5 ps
   core_clk/out/setup           -1.439     -1.435     +0.004
   fabric_clk/in/max_delay       6.887      7.370     +0.483  more optimistic than 5 ps

``scripts/views_models.sh`` now writes a late and an early model for each
corner and moves each arc by its port's difference from the flat block. The
first round leaves no port more than 0.01 ps off:

.. code-block:: none

   views_calibrate: 987 port slacks, largest difference +1.96898 ns at core_rst_n core_clk rise max
   views_calibrate: 987 port slacks, largest difference +0.00001 ns at hwdata[10] fabric_clk fall max
   views_models: slow fitted after 1 rounds

``make views-check`` then found all 60 groups (ten per corner and release)
within 0.5 ps of the flat block. The tables are in the integration notes
(Views). The LEF of both releases is unchanged.

Bench
-----

The bench changes answer the survivors of the mutant draws with seeds 2 and 3
and place hold writes in each cycle round a trigger on the patched bench. The
draws were made during the run on the final bench, outside the release run,
and are given in the verification document (Mutants), with each new check's
failing line under its mutant. In the release run the default draw caught 30
of 30 and 20 of 20 on both benches, and the bench took 1.9 s (release 1.1)
and 2.7 s (release 1.2) of simulation.

.. code-block:: none

   SIGNOFF PASS bbf: 31 passed; not applicable: lock, frozen, levels
   SIGNOFF PASS bbf_axishold: 32 passed; not applicable: lock, levels
   PASS  coverage     lines 99.831 % (1181 of 1183), branches 99.5 % (398 of 400)     release 1.1
   PASS  coverage     lines 99.832 % (1185 of 1187), branches 99.51 % (406 of 408)   release 1.2
   PASS  gatesim      24 of 24 items passed                                          both
   PASS  faults       18 of 18 items passed                                          release 1.2
   PASS  record       20 of 20 items passed                                          both
   hold write against trigger: 6 landed in the cycle before, 6 in the trigger's cycle, 6 in the cycle after

The last line is from ``test=integrator`` of release 1.2's bench run.
The project's own checks (four-state reset, scan shift through every chain,
chain trace, SRAM clock and floorplan) passed on both databases. ``lock`` had
nothing to compare in the clone.

=========================== ============ ============ ============ ============
Figure                      1.1, r22     1.1, r23     1.2, r22     1.2, r23
=========================== ============ ============ ============ ============
setup, slow (ns)            +0.469       +0.469       +0.063       +0.063
hold, fast (ns)             +0.047       +0.047       +0.047       +0.047
power, workload (mW)        41.09        41.09        41.13        41.13
IR drop, VSS                0.112 %      0.112 %      0.112 %      0.112 %
branch coverage             99.25 %      99.50 %      99.26 %      99.51 %
models against flat block   +1.969 ns    0.000 ns     not checked  0.000 ns
=========================== ============ ============ ============ ============

The last row is the largest optimism of the models in any boundary group,
the reset ports' bound included. Run r22's models are those that step 1 wrote,
so r23 measured them. Run r22's views check read release 1.1's models only,
left the reset bound out and judged the rest to 2% of the period (+0.108 ns
at most).

Not checked: the fitted models were read only by OpenSTA (in OpenROAD), and
only in the block's own function-mode constraints.
