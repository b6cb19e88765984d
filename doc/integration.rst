Siguniang-BBF integration notes
===============================

``bbf`` is delivered as a hard macro for the chip's top level. This document
lists what the chip needs to place, connect, time and test it. The ports and
their behaviour are specified in the interface specification.

Views
-----

``make views VARIANT=base`` builds the hand-off views from the routed
database into ``build/views/base/``:

================= ==========================================================
File              Contents
================= ==========================================================
``bbf.gds``       layout, with the kit's SRAM macros as references
``bbf.lef``       abstract, supply pins on TopMetal1
``bbf_slow.lib``  timing model at 1.08 V, 125 C
``bbf_typ.lib``   timing model at 1.20 V, 25 C
``bbf_fast.lib``  timing model at 1.32 V, -40 C (SRAMs at -55 C)
``bbf.v``         netlist without fill cells
``bbf.spef``      parasitics extracted by the flow
``bbf_func.sdc``  the function-mode constraints as read
================= ==========================================================

Each timing model is written in a session of its own with one corner loaded,
and from constraints without the ports' driving cell, so that the chip's own
drivers are counted once.

Placement and connection
------------------------

The outline is a 3:2 rectangle fixed at RTL freeze (see the specification,
Floorplan). Inputs are on the west edge, outputs on the east edge, and the
AHB-Lite port with ``fabric_clk`` and ``fabric_rst_n`` on the north edge, on
Metal2 and Metal3. Signals use Metal1 to Metal5 only. TopMetal2 is free for the
chip over the whole block. ``VDD`` and ``VSS`` are TopMetal1 straps over the
whole core (2.2 um wide, 75.6 um pitch), and the chip feeds them from its
TopMetal2 grid. The static drop limit of 3% is the block's own share.

Timing
------

Port budgets are given against the mean clock arrival at the block's
registers (interface specification, Ports). The setpoint outputs are driven by
registers at the east edge and leave 3.0 ns for the chip. The estimate outputs
leave 3.75 ns, because the feed-forward block is far. The two clocks are
asynchronous. Every crossing inside the block ends in a two-stage synchronizer
or on data that a synchronized handshake holds. ``core_rst_n`` is asserted
asynchronously and released through a synchronizer inside the block.
``fabric_rst_n`` must be released synchronously to ``fabric_clk``, as the bus
reset is.

Test
----

Every flip-flop is a scan flip-flop. ``scan_in[6:0]`` and ``scan_out[6:0]``
carry the seven ``core_clk`` chains and ``scan_in[7]``, ``scan_out[7]`` the
``fabric_clk`` chain. In shift mode ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 25 MHz. ``test_mode`` opens every clock gate and lets the reset
ports drive the reset nets. ``scan_out`` is low while ``scan_en`` is low. The
SRAMs' BIST ports are tied off, so the memories are tested through their
functional ports.

Functional operation needs ``scan_en`` and ``test_mode`` low, because the
lanes' clock gates are part of the stall freeze.
