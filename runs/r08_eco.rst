r08: repair round on the routed block
=====================================

``make eco`` on r07's routed and filled database: sign-off's own parasitics
of r07 at the slow and fast corners, ``repair_design``, setup repair with a
0.05 ns margin, hold repair with the flow-only margins, detailed placement,
the wires of every net on a new, resized or moved cell destroyed and routed
again incrementally, antenna repair, fill, and then the flow's final report and
GDS as variant ``eco``.

.. code-block:: none

   before: setup -0.9548504479583497 hold -0.23258706730027837
   [INFO RSZ-0094] Found 18 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 140 hold buffers.
   nets rerouted: 737

Detailed routing of those nets ended at 0 markers (1,144, 305, 295, 1, 0),
and again after the repair of 8 antenna violations. The round took 17
minutes at eight threads.

A first attempt extracted parasitics for its report before writing the
database. That dropped the router's patches, and sign-off's routing check then
found 8,001 Min_Area markers on Metal2, 1,165 on Metal3 and 492 on Metal4. The
script now writes the database first.

=================== ============== ============== =============== =========
Check (sign-off)    r07            r08            Notes
=================== ============== ============== =============== =========
setup, slow corner  -0.86 ns       met            5 endpoints before
hold, every corner  +0.029 ns      met
slew, slow corner   9 pins         6 pins         one net, 4.41 ns
capacitance, shift  310.8 fF       311.5 fF       scan_output_gate_7
routing             pass           pass
=================== ============== ============== =============== =========

The net of the register read select that drives 227 fF (``_88888_/Y``) and the
scan output gate of chain 7 were not repaired: the resizer's buffering failed
next to them (``RSZ-0075 makeBufferedNet failed``). They are the next round's
work, with a buffer placed by hand on each.

.. image:: r08_routed.png
