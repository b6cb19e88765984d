r09: flow against sign-off parasitics, and the RTL comparison
============================================================

Two causes behind r07 and r08 were settled before the next full run. Both
were measured on existing databases, so the figures below need no new layout.

Parasitics
----------

On r07 the flow's final report read -0.22 ns where sign-off read -0.86 ns, and
repair never saw a read-select net of 227 fF. Sign-off extracts once with the
kit's OpenRCX rules and times the slow corner at that capacitance times 1.12
and the fast corner at times 0.88. The flow extracted with the platform's other
rule file (``rcx_patterns.rules``) and read the same SPEF for both corners, and
its estimates before routing used one nominal set with 2 ohm vias where the
technology has 20.

``scripts/rc_correlation.tcl`` times r08's final database with the committed
function-mode constraints, first as the flow used to, then with
``flow/scripts/bbf_rc.tcl`` (the sign-off's rules and scales, which the flow's
estimates, final report and repair round now all use).

=================== ============== =============== ================
Figure (r08 layout) flow, before   flow, now       ``signoff run``
=================== ============== =============== ================
setup, slow         +0.464 ns      +0.159 ns       +0.1585 ns
hold, slow          +0.250 ns      +0.248 ns       +0.2480 ns
setup, fast         +2.372 ns      +2.415 ns       +2.418 ns
hold, fast          +0.065 ns      +0.064 ns       +0.0641 ns
worst slew, slow    3.95 ns        4.41 ns         4.41 ns
=================== ============== =============== ================

.. code-block:: none

   bbf_rc: signoff parasitics on build/flow/results/ihp-sg13g2/bbf/eco/6_final.odb
     slow  setup    0.159  hold    0.248  setup TNS     0.000
     fast  setup    2.415  hold    0.064  setup TNS     0.000
   _88889_/B1                              2.51    4.41   -1.90 (VIOLATED)

The read-select net ``_42904_`` runs from ``_88888_`` (an a221oi_1, the only
size of that gate in the library) in the 90 um history channel at y = 586 um
to ``_88889_`` at y = 869 um, 284 um away. The detuning SRAM lies between
them, and Metal5, the only layer over it, runs across, so the wire goes round
the macro. Global routing gave it about 600 um (0.11 pF, 2.26 ns slew at
nominal capacitance, under the 2.507 ns limit), and detailed routing 1,016 um.
The flow now repairs slew and capacitance 20% under their limits at every
stage, and the clock-tree step repairs design before timing.

The scan output gate of chain 7 sat beside the chain's last flop and drove the
wire to its ``scan_out`` pin alone (311.5 fF in shift mode, limit 300). The
stitching script now places it beside the pin, so the long wire hangs on the
flop's own net, which repair treats like any other.

RTL comparison
--------------

Sign-off's RTL comparison of r07 left 170 registers differing and 1,572
unmatched. Its points list showed two causes. Flat synthesis folded the lanes'
copies of stall, run and flush into one flop (``lanes[0].observer_lane.flush``
alone in the netlist), and the coarse memory passes widened the register
arrays, so that a flop was named ``file_b[0][183]`` where the RTL has
``file_b[10][3]``, and 594 flops of ``file_b`` alone matched nothing.

``flow/scripts/synth_canonicalize.tcl`` now moves the keep attribute that
``bbf_lane`` gives its local copies onto their flops, and maps register arrays
word by word before the coarse passes. The synthesized netlist then holds three
of each copy and 5,774 flops (5,768 before), and 40,565 logic cells without
buffers (40,084 before). ``signoff run --only rtl`` on that netlist, linked
into a database without placement:

.. code-block:: none

   FAIL  rtl          7 of 8 items passed, 566 s
           fail pending/*: nothing fails under the pending row bbf:rtl: remove the row
           note: not a full proof: 2 of 19337 compare points rest on 20000 random cycles
           (u_ahb.request_address[11], u_regs.command_address[11])

The only failure is the pending row itself, which has been removed. The
check on the routed netlist belongs to the next full run.
