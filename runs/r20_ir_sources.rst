r20: static drop fed where the chip's grid crosses the straps
=============================================================

Up to run r19 the sign-off fed each supply net over its block pins, the
TopMetal1 straps along their whole length, so its drop covered only the Metal1
rails and the via stacks up to the straps. Run r20 feeds each net only where the
chip's TopMetal2 grid crosses the straps: horizontal straps 5.0 um wide, one VDD
and one VSS every 100 um, placed for the sign-off with VSS at y = 30 um and VDD
at y = 80 um above the block's lower edge (the integration notes, Supply, give
the reasons). ``scripts/power_sources.tcl`` reads the TopMetal1 special wires
of VDD and VSS from the database and writes each crossing, at the middle of
the strap, to ``signoff/bbf_power_sources.toml``. The configuration includes
that file beside the locked limits, so that another configuration of the block
can include it too:

.. code-block:: none

   power_sources: VDD 242 crossings of 11 TopMetal2 straps with 22 TopMetal1 straps
   power_sources: VSS 276 crossings of 12 TopMetal2 straps with 23 TopMetal1 straps

The script stops with an error when a net has no strap. It stopped on the
database from before the grid stage, and on a copy of r18's database with the
TopMetal1 straps of VSS removed:

.. code-block:: none

   power_sources: no net VDD in build/flow/results/ihp-sg13g2/bbf/base/2_3_floorplan_tapcell.odb
   power_sources: no vertical TopMetal1 strap on net VSS in /tmp/bbf_vss_without_straps.odb

Run r20 is ``signoff run signoff/bbf.toml -D variant=eco --only power,ir`` on
r18's database (release 1.1), at four cores, in 5 minutes, and the same with
``--record``, which gave the same figures:

.. code-block:: none

   PASS  power        4 of 4 items passed, 133 s
           pass total: 41.09 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 300 s
           pass drop/VSS: 0.11242 % (at most 3), 1.35 mV at clkbuf_0_core_clk (959.28, 654.329)
           pass drop/VDD: 0.080167 % (at most 3), 0.962 mV at clkbuf_leaf_60_u_observer.lanes[2].observer_lane.lane_clk (941.04, 658.227)
           note: static, with ideal supplies: VSS at the 276 points of power.sources; VDD at the 242 points of power.sources
   N/A   record       1 figures were written to runs/signoff.csv, not compared

==== ==================== ==================== =================== =================
Rail Worst drop, r19      Worst drop, r20      Mean drop, r19/r20  Left to the chip
==== ==================== ==================== =================== =================
VDD  0.942 mV (0.0785%)   0.962 mV (0.0802%)   0.225 / 0.237 mV    2.920% (35.0 mV)
VSS  1.334 mV (0.1112%)   1.349 mV (0.1124%)   0.225 / 0.237 mV    2.888% (34.7 mV)
==== ==================== ==================== =================== =================

The worst places are r19's, a root buffer of ``core_clk`` on VSS and a lane
clock's leaf buffer on VDD, and the drop rose by 2%. Each strap now carries
its current up to 50 um to a crossing, and the largest current in one segment
of the grid is 0.19 mA on VDD and 0.20 mA on VSS, in a TopMetal1 strap beside a
crossing (0.07 and 0.08 mA in a Metal1 rail before). But 100 um of strap is
under 1 ohm, so the rails and via stacks still make nearly all of the drop.
The recorded figure of the power check (``power_mw``) is unchanged, and the
sign-off does not record the drop, so ``runs/signoff.csv`` is as before.

Not checked: the chip's side, that is its TopMetal2 straps, the TopVia2 cuts
at each crossing, its grid beyond the block, the package and the supply (their
estimate is in the integration notes, Supply); a chip grid at other heights
over the block than the ones above; current density, which the sign-off does
not judge; dynamic drop. No other check ran.
