r27: release 2.0 without the pin-edge blockages
===============================================

Release 2.0's floorplan puts a blockage of 50% density over the first four
rows (15.12 um) beyond each lane's used pins, so that those rows keep room
for the tie cells and hold buffers of the SRAM inputs (specification, Release
2.0 floorplan, Placement density). Whether the layout needs them had not been
tested. This run takes release 2.0's synthesis through the floorplan,
placement, the clock tree and global routing with its repair, at eight
threads, once with the blockages deleted again after the macro placement
(``make compact-noblock-grt``, flow variant ``compact_noblock``, script
``flow/compact/experiments/macro_place_without_pin_edge_blockages.tcl``), and
compares it with the same stages of release 2.0 (run r25's ``compact_base``,
which run r26 repeated). Everything else is release 2.0's (commit 8b41550 adds the target and the
script, and changes none of release 2.0's stage inputs). The run was not
routed in detail: it is judged at global route, and release 2.0's layout
keeps its blockages.

What the blockages do
---------------------

The cells inside each blockage, by stage of release 2.0, read from the
databases (3 x 6,602 um2):

.. code-block:: none

   stage                 lane 0 strip        lane 1 strip        lane 2 strip
   3_3_place_gp          72 cells 1,292 um2  46 cells   767 um2  25 cells   666 um2
   3_4_place_resized     72 cells 1,292 um2  57 cells   927 um2  25 cells   666 um2
   3_5_place_dp          0                   0                   0
   5_1_grt, 6_final      0                   0                   0

Global placement honours the density (10 to 20% of the area, under the 50%
ceiling), but the detailed placer reads every blockage that is not soft as a
full keep-out, whatever its density, and moves all those cells out. In
release 2.0 the four rows beyond each lane's used pins therefore hold no cell,
no tie cell and no hold buffer. The specification said that the detailed
placer and the repair steps do not read the blockages, and that the rows
keep room for the hold buffers; both were wrong, and its text now says what
the layout has. A first try of this run set the density to 100% instead of
deleting the blockages; its strips were empty as well, for the same reason,
so it tested nothing and is not counted.

Without them
------------

The three strips fill to 63 to 65% of their area, near the placement density
of 0.68. Global routing after the clock tree:

.. code-block:: none

   with the blockages (release 2.0)          without
   Metal2   73548   63.17%   0 / 0 / 0       72661   62.41%   0 / 0 / 0
   Metal3  129680   63.37%   0 / 0 / 0      130194   63.62%   0 / 0 / 0
   Metal4   46900   16.27%   0 / 0 / 0       46736   16.21%   0 / 0 / 0
   Metal5   72558   20.61%   0 / 0 / 0       72236   20.51%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 3304699 um   3298068 um

=========================================== ================== ==================
Figure (flow's reports, eight threads)      With the blockages Without
=========================================== ================== ==================
global-route overflow                       0                  0
global-route wire length                    3,304,699 um       3,298,068 um
setup after the global-route repair, slow   +0.032 ns          +0.053 ns
hold after the global-route repair          met at 0.05 margin met at 0.05 margin
hold buffers after the tree / after routing 489 / 520          466 / 499
hold buffers on an SRAM input: count, mean  117, 86.1 um       104, 81.0 um
distance to the pin, over 50 um             83                 74
=========================================== ================== ==================

The hold-buffer counts are the delay cells named ``hold*`` in the databases;
at release 2.0's tree the flow's own summary line says ``Inserted 7 hold
buffers`` where its table had reached 367 at pass 400 and the database holds
489, so the line is not used. The pictures show lane 0's pin edge
and the rows above it after global routing (cell outlines, Metal4, Metal5 and
TopMetal1; x 250 to 740 um, y 120 to 230 um): with the blockages
(``runs/r27_with_blockages.png``) a band of empty rows lies between the
macro's halo and the cells, and without them (``runs/r27_without_blockages.png``)
the cells reach the halo.

Result
------

Release 2.0 does not need the blockages: without them global routing is as
clean, the wire is 0.2% shorter, setup after the repair is 21 ps better, and
the SRAM inputs take fewer hold buffers, nearer their pins. With them the
layout leaves 19,806 um2 of rows empty beside the lanes' used pins. Release
2.0 keeps its blockages, since its layout is signed off with them and meets
every target; a later layout of this floorplan can leave them out. The
comparison stops at global route, so the routed and signed-off effect of
leaving them out is not measured.
