r01: first synthesis and the lane count
=======================================

The whole RTL was synthesized with the project's flow (slang front end, ABC
area script, slow libraries) at four lanes, and again at three lanes with the
top parameter overridden. Cells are counted in the synthesized netlist with
the synthesis buffers and tie cells left out, because the floorplan step
removes those buffers (``RSZ-0026 Removed 55548 buffers``). Areas are the
standard-cell area of the same netlists after ``remove_buffers``, read with the
slow Liberty.

===== ============ ============= ========== ================= =============
LANES Logic cells  Flip-flops    Cell area  SRAM macros       Macro area
===== ============ ============= ========== ================= =============
4     48,869       6,494         705,451    4 x 2P, 2 x 1P    484,043 um2
3     42,630       5,700         616,713    3 x 2P, 2 x 1P    387,777 um2
===== ============ ============= ========== ================= =============

The plan sets ``LANES`` to the allowed value whose count lies nearest 32,000
cells. Three lanes give 42,630, four give 48,869, and six would be larger, so
``LANES`` is 3. The pass then has six slots and ends about 245 cycles after
the trigger, inside the limit of 332. The lane memories drop from four to three,
so the floorplan keeps the four-lane arrangement without its north-east lane
macro, and the AHB-Lite slave takes that part of the north edge.

Note that both counts are well above the planned 32,000 while the four-lane
cell area (705,451 um2) lies close to the planned 650,000 to 700,000 um2:
the kit's cells are smaller on average than the plan assumed. The count rule
was applied as written.
