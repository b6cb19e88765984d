r07: the frozen RTL to GDS, and the first full sign-off run
===========================================================

The committed RTL and flow (variant ``base``, eight threads) from synthesis to
GDS in 70 minutes, with the fixes of r06: repair after global routing, a 90 um
history channel and port buffers for the scan controls. The SDC gave the SRAM
clock pins 0.3 ns of hold uncertainty for the flow's repair and cut the setup
check from the scan inputs in function mode.

============================ ======================== ========= ======== ====== =====================
Stage                        Setup WNS / TNS slow     Hold      Overflow DRC    Notes
============================ ======================== ========= ======== ====== =====================
clock tree, repaired         +0.15 / 0                +0.03     --       --     placement parasitics
global route, repaired       +0.02 / 0                0 misses  0        --     4 setup endpoints fixed
detailed route               --                       --        --       0      5 iterations
flow's final report          -0.22 / -0.36            39 misses --       0      flow extraction
============================ ======================== ========= ======== ====== =====================

Global routing met no overflow in the widened history channel:

.. code-block:: none

   Total          1183707        330145           27.89%             0 /  0 /  0

The full sign-off run on this database took 16.5 minutes and passed 26
checks, DRC and LVS among them, with the kit's extra DRC rules left out as at
a release:

.. code-block:: none

   FAIL  electrical   14 of 19 items passed
           fail slew/func/slow_1p08V_125C: 9 pins over; worst _88889_/B1 4.41 ns (at most 2.507)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst scan_output_gate_7/X 310.8 fF (at most 300)
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.86145 ns (at least 0), u_regs.command_address[10]$_DFFE_PP_/Q
                to u_regs.response_data[19]$_DFFE_PP_/D; 5 of 11783 endpoints miss, by 2.084 ns in all
   FAIL  rtl          4 of 6 items passed
           fail registers: 1742 of 5144 registers' next states differ from the RTL
   ERROR record       runs/signoff.csv has no row for bbf
   SIGNOFF FAIL bbf (not signed off): 26 passed; failed: rtl, slack, electrical, record

Hold passed at every corner in both modes (worst +0.029 ns at the fast
corner). The worst setup path is a single ``a221oi_1`` in the register read
select driving 227 fF of wire (3.5 ns), which the flow's repair did not see
with its own extraction. Figures of the run: power 41.0 mW on the workload,
static drop 0.09% on each rail fed at the TopMetal1 pins, clock skew 0.30 ns,
core_clk insertion 2.14 ns at the slow corner.

The project's own checks on ``6_final.odb``: the scan shift simulation
returned every chain after exactly its length (806 or 805 flops on chains 0
to 6, 130 on chain 7), the floorplan check passed 50 of 50, and the SRAM clock
pins arrived 0.005 to 0.20 ns before the mean of their registers.

The last slew, capacitance and setup misses went to a repair round on the
routed database (r08). The ``rtl`` failure is open: signoff's own comparison
finds 170 registers whose next states differ and 1,572 RTL registers without a
partner, mostly in the lanes' register files and operand registers, while
``equiv`` (final against synthesized netlist) and ``gatesim`` (all bench runs
on both netlists from random starts) pass. The cause is not established.

.. image:: r07_routed.png
