r15: fanout split at the tree stage, hold margin 0.1 ns
=======================================================

Run r15 tried to close in the base flow two of the misses that the repair round
fixed in r13 (run record r12): the two ``fabric_clk`` tree buffers with 16
loads each against the fanout limit of 8, and fast-corner hold 27 ps short on
the scan inputs. It was one ``make signoff`` in a clean clone of the released
commit with two changes:

* ``cts_repair.tcl`` splits every clock net with more than eight loads after
  the SRAM clock pins are attached, with the procedure that the repair round
  used (now ``clock_fanout.tcl``, which both source).
* ``HOLD_SLACK_MARGIN`` 0.1 ns in place of 0.05 ns.

The first attempt stopped in the tree stage. The SRAM clock pins are moved in
the database behind the resizer, whose parasitics were then stale:

.. code-block:: none

   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 90 EST-0104

The stage now estimates parasitics again before the split, and the rerun went
through. The tree stage split the same four nets as the repair round had
(``bbf_clock: cts_clock_0 (sg13g2_buf_16) takes 8 loads of
clknet_1_0_0_fabric_clk`` and three more), and no clock net was over the limit
after it.

The larger hold margin put 657 hold buffers in the tree stage, against 427 at
0.05 ns. Several sit on the estimate outputs, whose hold budget is 0 ns, and
they took the setup slack of those outputs:

.. code-block:: none

   bbf_rc: before the repair round
     slow  setup   -0.059  hold    0.243  setup TNS    -0.059
     fast  setup    2.165  hold    0.011  setup TNS     0.000
   est_beamload[9]: hold22024 0.639 ns, hold21427 0.641 ns, output4798 1.300 ns (262 fF)
   output_setup/func/slow_1p08V_125C 0.062811 ns  u_observer.history.est_beamload[6]$_DFFE_PP_/Q to est_beamload[6]
   SIGNOFF FAIL bbf (not signed off): 30 passed; failed: rebuilt

================================ ============ ============
Figure (sign-off)                r13          r15
================================ ============ ============
setup, slow corner               +0.499 ns    +0.063 ns
hold, fast corner                +0.041 ns    +0.048 ns
base flow, slow setup (flow)     +0.455 ns    -0.059 ns
base flow, fast hold (flow)      -0.027 ns    +0.011 ns
hold buffers, tree stage         427          657
cell area                        835,235 um2  838,761 um2
power, workload                  41.1 mW      41.2 mW
================================ ============ ============

``rebuilt`` failed as expected, because the committed views are r13's. The
hold margin traded 0.44 ns of setup at the estimate outputs for 38 ps of base
hold that the repair round had fixed with 22 buffers, so it was not kept. The
split at the tree stage was kept and goes through its own run (r16).
