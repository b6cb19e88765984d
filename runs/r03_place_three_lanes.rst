r03: placement at three lanes
=============================

The first placement with ``LANES`` = 3 and the shallower M3 stage in
``bbf_mac``. The die follows from the synthesized area:

.. code-block:: none

   cells                     90164 (42175 without buffers and ties, 5700 flops)
   cell area                  611441.9 um2 without buffers (415773.4 um2 of buffers left out)
   scan flop increase          82736.6 um2
   macro area                 387776.9 um2
   core target               1932063.3 um2 = (694178.6 + 387776.9) / 0.56
   core                      1716.96 x 1130.22 um = 1940542.5 um2 (299 rows)
   die                       1752.48 x 1168.02 um, ratio 1.5004
   utilization at sizing       55.76 %

Setup at the slow corner after detailed placement, with ideal clocks, OCV
derates, uncertainty and placement parasitics, read again with the project's
own path report on ``3_place.odb``:

.. code-block:: none

   worst slack max -0.85
   tns max -245.54

The lanes' MAC no longer appears among the violations. Of the 543 failing
core_clk endpoints, 521 were ``u_frontend.field_i`` and ``field_q`` and 20 were
``u_regs.response_data``. The worst path ran from ``u_frontend.word_cavity[1]``
through the 16:1 select of the cavity's reference (2.1 ns with its fan-out
buffers) and a 19-bit subtraction mapped as a ripple chain to
``u_frontend.field_q[218]`` (arrival 7.77 ns against 6.92 ns required). The
register read path ran from ``u_regs.command_address[2]`` through a decoded
select with a 1.5 ns slew on a ``nor2_1`` and a chain of small placement
buffers: the placement stage repairs slew and capacitance only, never setup.

Fixes for r04: the references are selected by the word count and registered
with the word, so the subtraction starts from registers; the register read
select gets a decode cycle of its own; placement ends with a setup repair
before legalization (``POST_RESIZE_TCL``).
