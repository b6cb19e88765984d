r04: placement with registered references and setup repair
==========================================================

Changes against r03: the front end selects the cavity's references by the
word count and registers them with the word, the compute-side register read
select has a decode cycle of its own, and placement ends with a setup repair
(``POST_RESIZE_TCL``) before legalization. Die 1757.76 x 1171.80 um, 55.81%
at sizing.

The repair found little to do once the two RTL paths were shortened:

.. code-block:: none

   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   worst slack max 0.030

Read again with the project's path report after detailed placement:

.. code-block:: none

   worst slack max -0.21
   tns max -1.16
   u_frontend.field_i[20]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.89    7.10   -0.21 (VIOLATED)

The remaining misses were the front end's 19-bit subtraction, mapped as a chain
of ``a21oi`` and ``nand2`` cells (3.6 ns), followed by the saturation. The
floorplan check on this database also found 10,018 supply pins of resizer
buffers with no supply net, because the flow's global connection ran before
the buffers were inserted.

Fixes for r05: the subtraction is formed as ~(~a + b) on the written-out
prefix adder, the placement repair ends with ``global_connect``, and the
staged registers and the field buffer are written with constant indices
(for the mutant check's flattened simulation, see the commit history).
