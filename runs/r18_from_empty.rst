r18 and r19: release from an empty build folder, LEF with antenna values
========================================================================

Run r18 is ``make signoff SIGNOFF_RUN_ARGS=--release`` in a clean clone of
commit d2a5b14 (the release 1.0 sources), with an empty build folder and an
empty HOME, on a newly started machine with ``signoff`` 1.6d. Release 1.0
(run r17) had reused r16's stages; r18 rebuilt everything from synthesis on,
at eight threads, in 53 minutes (wall clock, ``time``).

.. code-block:: none

   [INFO RSZ-0032] Inserted 11 hold buffers.
   eco: eco_margin buffers inserted: 29
   eco: clock buffers inserted: 0
   [INFO RSZ-0032] Inserted 24 hold buffers.
   nets rerouted: 255
   eco: antenna rounds after the reroute: 1
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bbf: 32 passed; not applicable: frozen, levels
   XCHECK PASS
   SCAN PASS
   SRAM CLOCK DONE
   50 checked, 0 missed
   real    53m8.001s

The committed views (r16's) were rebuilt equal from the empty folder, and
the recorded figures came out as r16's: setup +0.469 ns at the slow corner,
hold +0.047 ns at the fast corner, 41.09 mW, 2,020,314 um2 of die. The flow's
own figures at each stage were r16's too (base: slow setup +0.291 ns, fast
hold -0.032 ns; after the repair round: +0.469 ns and +0.051 ns). The chain
repeats at a pinned thread count, and release 1.0 did not depend on a stage
left over from an earlier run.

The closing notes of ``signoff`` (section ihp-sg13g2) say that OpenROAD's
abstract of a hardened block has no antenna values, so that nets across its
edge can break the rule in the chip's GDS while the chip's antenna check
passes. ``write_abstract_lef`` wrote none into ``bbf.lef``. The views stage
now adds them (``scripts/lef_antenna.tcl``, commit a1c3293): each signal
pin's ``ANTENNAGATEAREA`` is the gate area of the cell inputs on its net and
its ``ANTENNADIFFAREA`` the diffusion of its drivers and antenna diodes, from
the cells' LEF. The script stops the views if a cell pin on a port's net has
no value in the cells' LEF; given only the SRAM LEF on r18's database, it
stopped as it should:

.. code-block:: none

   lef_antenna: 385 pins without antenna values, first {bm_arrival[0] (sg13g2_buf_1/A)} ...

Run r19 is ``make views`` and ``make views-check`` on r18's database with that
script, and then ``make signoff SIGNOFF_RUN_ARGS=--release`` at commit
f5274d9, which holds the new LEF. Only the views and the sign-off ran again.

.. code-block:: none

   lef_antenna: 1 input pins not read in the block, no values: {htrans[0]}
   lef_antenna: 264 signal pins annotated in build/views/eco/bbf.lef
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 97 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bbf: 32 passed; not applicable: frozen, levels
   XCHECK PASS
   SCAN PASS
   SRAM CLOCK DONE
   50 checked, 0 missed

The three Liberty files came out byte for byte as r16's, and the LEF differs
from r16's only in 409 added antenna lines. The 144 inputs carry 0.109 to
1.451 um2 of gate (``core_clk`` and ``fabric_clk`` the most), ``scan_in[2]``
and ``scan_in[4]`` also the 2.015 um2 of a repair diode, and the 121 outputs
0.707 to 1.414 um2 of diffusion. ``htrans[0]`` is read nowhere in the block
and gets no value. ``make views-check`` read the new LEF in OpenROAD at each
corner, and the boundary slacks were r16's. The partial metal area of the
block's own wire on each port net is not written; the integration notes say
what that leaves to the chip. r19 is release 1.1.

The routed layout is r16's (same figures and views), so its picture stands:
``r16_routed.png``.
