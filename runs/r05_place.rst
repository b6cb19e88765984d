r05: placement that meets setup at the slow corner
==================================================

The RTL as committed with the constant-index writes and the front end's
prefix subtraction, through detailed placement on the flow's variant ``p4``
at eight threads (9 minutes from synthesis). This is the placed reference for
the trial netlist.

.. code-block:: none

   cells                     52682 (40084 without buffers and ties, 5768 flops)
   core target               1913485.1 um2 = (683774.8 + 387776.9) / 0.56
   core                      1705.44 x 1122.66 um = 1914629.3 um2 (297 rows)
   die                       1740.96 x 1160.46 um, ratio 1.5002
   utilization at sizing       55.97 %
   Design area 1139962 um^2 60% utilization.

Setup at the slow corner (1.08 V, 125 C) with ideal clocks, 5% derates on
cells and nets, 0.22 ns uncertainty and placement parasitics, from the
project's path report:

.. code-block:: none

   worst slack max 0.05
   tns max 0.00
   u_frontend.field_i[193]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.91    6.86    0.05 (MET)
   u_ahb.address[5]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   19.02   10.91    8.11 (MET)

Global placement ended at an overflow of 0.0998. Hold is not repaired before
the clock tree and is not judged here. The floorplan check passed 50 of 50
items, and ``signoff run --early`` on ``3_place.odb`` gave SIGNOFF PARTIAL with
lock, constrained (19 of 19), exceptions and sdc (23 of 23) passing.

Not run on this database: clock tree, routing and every sign-off check that
needs them.

.. image:: r05_placed.png
