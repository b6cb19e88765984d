r06: first run to GDS (earlier RTL)
===================================

The back end's first complete run, in the flow variant ``backend`` at six
threads, from the placement of r03's RTL (before the front end's registered
references and the constant-index writes). It took 76 minutes to GDS, 54 of
them in detailed routing. Its figures do not describe the committed RTL; the
run decided the settings of the next one.

====================== ========================= ================ ======== ===== ==================
Stage                  Setup WNS / TNS slow (ns) Hold fast / slow Overflow DRC   core_clk spread
                                                 (ns)                            slow / fast (ns)
====================== ========================= ================ ======== ===== ==================
clock tree, repaired   +0.03 / 0                 +0.03 / +0.05    --       --    0.75 / 0.56
global route           -1.06 / -148              -0.06            0        --    --
detailed route         --                        --               --       0     --
final, extracted       -1.45 / -8.27             -0.10 / -0.23    --       0     0.52 / 0.25
====================== ========================= ================ ======== ===== ==================

Routing was clean: no overflow, no router marker after the third detailed
routing iteration (11,854, 2,440, 2,016, 26, 0) and no antenna violation
after three rounds of repair. Static IR drop, from the flow's own analysis,
was 1.33% on VDD and 1.27% on VSS. All eight chains traced as stitched.

The timing was lost after global routing, because an earlier attempt of the
same run had stopped in the flow's repair after global routing:

.. code-block:: none

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 121 GRT-0232

and the repair was then switched off (``SKIP_INCREMENTAL_REPAIR``). With no
repair after global routing, the worst path (``u_regs.limit_active`` to
``u_outer.sp_phase``, +0.45 ns after the tree) ended at -1.45 ns with 3.2 ns
slews on its long nets, and 16 lane SRAM address and data pins missed hold by
up to 0.23 ns:

.. code-block:: none

   u_outer.sp_phase[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.95   10.39   -1.45 (VIOLATED)
   u_observer.lanes[2].observer_lane.memory.macro/A_ADDR[0] (RM_IHPSG13_2P_256x32_c2_bm_bist)    3.16    2.93   -0.23 (VIOLATED)

The electrical report also showed 36 slew, 1 capacitance and 4 fanout misses,
among them ``test_mode`` (fanout 30) and ``scan_en`` (12), which the flow's port
buffering skips because they are under case analysis.

At the same time the base variant's first global route on the committed RTL
overflowed by 2 at the west mouth of the channel between the history macros:

.. code-block:: none

   comment: capacity:20 usage:21 overflow:1
   bbox = (1310.4000, 576.0000) - (1317.6000, 583.2000) on Layer -

Fixes for r07: the repair after global routing is on again, the history
channel is 90 um instead of 60, and ``scan_en`` and ``test_mode`` get a port
buffer each before the design repair that follows stitching.

.. image:: r06_routed.png
