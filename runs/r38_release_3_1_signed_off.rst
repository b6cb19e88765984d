r38: release 3.1, closing round on every SRAM clock pin, signed off
=====================================================================

Run r38 repeats run r37's closing round on the same scan-enable round's
database (``6_1_scan_enable.odb`` of run r37, whose synthesis, placement,
tree, routing and first three rounds it keeps), with the SRAM clock move of
``scripts/eco_close.tcl`` taken from read ports to every SRAM clock pin
(``make low-power-eco-gds low-power-views``, 8 threads), then ``make
low-power-signoff SIGNOFF_RUN_ARGS=--record``.

In run r37 the own SRAM clock check failed on one pin::

   MISS  u_observer.lanes[1].observer_lane.memory.macro/B_CLK at the slow corner +0.018 ns after its registers' mean
   SRAM CLOCK FAIL

The closing round had moved only read ports' clock buffers, each until its
port led its earliest capture register by 0.1 ns. Lane 1's write-port buffer
stayed on its tree net, ``clknet_3_5_0_core_clk_regs``, which reaches the
write port later than the mean of the 29 registers that launch into it. The
round now times every SRAM clock pin against the mean of the registers that
launch into its port's pins or capture from them, the register set that the
check uses, at both corners, with 0.05 ns of margin, and keeps the read ports'
0.1 ns lead on the earliest capture register at the slow corner. It moved five
buffers (the round's extracted timing, ns)::

   pin                   slow pin  slow mean  fast pin  fast mean  moved to
   lanes[0] A_CLK        2.561     2.665      1.030     1.084      clknet_2_0_0 (one level; earliest capture 2.503)
   lanes[1] A_CLK        2.588     2.564      1.042     1.036      clknet_1_1_1 (two levels; earliest capture 2.377)
   lanes[1] B_CLK        2.591     2.437      1.044     0.992      clknet_1_1_1 (two levels)
   lanes[2] A_CLK        2.538     2.664      1.020     1.071      clknet_2_1_0 (one level; earliest capture 2.498)
   lanes[2] B_CLK        2.537     2.639      1.018     1.063      clknet_2_1_0 (one level; 0.045 ns ahead at the fast corner)

The three read ports moved as in run r37. Before the round was run, the same
move was tried on a copy of the scan-enable round's database and the own
check run on it; it gave the figures below, which the routed database then
repeated to the picosecond. The round's other steps were as in run r37: no
slow driver, two registers moved to a leaf net, five hold buffers, 32 nets
rerouted, no antenna round. Setup at the slow corner (the project's
extraction, function mode):

================================= ========= ========= =========
Stage                             WNS (ns)  TNS (ns)  Hold (ns)
================================= ========= ========= =========
before the closing round          -0.094    -0.275    +0.047
after the closing round           +0.084    0.000     +0.043
================================= ========= ========= =========

The own SRAM clock check (placement parasitics, no derate) on the final
database::

   macro                                           pin    corner insertion reg mean   skew
   u_observer.history.beamload_memory.macro        A_CLK  slow       2.469    2.631  -0.162
   u_observer.history.beamload_memory.macro        A_CLK  fast       1.112    1.179  -0.067
   u_observer.history.detuning_memory.macro        A_CLK  slow       2.255    2.627  -0.372
   u_observer.history.detuning_memory.macro        A_CLK  fast       1.014    1.176  -0.162
   u_observer.lanes[0].observer_lane.memory.macro  A_CLK  slow       2.314    2.636  -0.322
   u_observer.lanes[0].observer_lane.memory.macro  A_CLK  fast       1.050    1.208  -0.158
   u_observer.lanes[0].observer_lane.memory.macro  B_CLK  slow       2.512    2.659  -0.147
   u_observer.lanes[0].observer_lane.memory.macro  B_CLK  fast       1.134    1.252  -0.118
   u_observer.lanes[1].observer_lane.memory.macro  A_CLK  slow       2.137    2.568  -0.431
   u_observer.lanes[1].observer_lane.memory.macro  A_CLK  fast       0.971    1.198  -0.227
   u_observer.lanes[1].observer_lane.memory.macro  B_CLK  slow       2.144    2.509  -0.365
   u_observer.lanes[1].observer_lane.memory.macro  B_CLK  fast       0.976    1.231  -0.255
   u_observer.lanes[2].observer_lane.memory.macro  A_CLK  slow       2.262    2.628  -0.366
   u_observer.lanes[2].observer_lane.memory.macro  A_CLK  fast       1.007    1.206  -0.199
   u_observer.lanes[2].observer_lane.memory.macro  B_CLK  slow       2.266    2.649  -0.383
   u_observer.lanes[2].observer_lane.memory.macro  B_CLK  fast       1.010    1.254  -0.244
   SRAM CLOCK PASS

Lane 1's write port went from +0.018 to -0.365 ns at the slow corner. The
fault ``sram_clock_late`` (two delay cells in front of lane 1's ``A_CLK``) now
runs, and the check fails on it as planned.

The sign-off gave SIGNOFF PASS: 30 checks passed, and lock, frozen, levels and
record were not applicable. ``faults`` passed 13 of 13. The own checks passed:
XCHECK, SRAM CONTROLS on the RTL and on the final netlist, SCAN through all
eight chains, the chain trace, SRAM CLOCK and the floorplan check (57 checked,
0 missed). signoff/pending is empty.

=========================== ============= ============= =============
Figure                      r38           r37           release 3.0
=========================== ============= ============= =============
setup, slow, func / shift   +0.084/+0.074 +0.089/+0.075 +0.243
hold                        +0.032        +0.035        +0.051
clock slew, typical         110.7 ps      met           139 ps
DRC                         0             0             0
power, workload (mW)        30.23         30.23         46.30
clock network (mW)          9.40          9.40          19.60
registers (mW)              10.17         10.17         16.37
logic (mW)                  4.40          4.40          4.08
SRAMs (mW)                  6.25          6.25          6.25
IR drop                     0.133%        0.133%        0.128%
logic cells                 41,358        41,358        40,779
utilisation                 75.6%         75.6%         76%
own SRAM clock, worst pin   -0.067 ns     +0.018 ns     pass
=========================== ============= ============= =============

The moves cost 5 ps of setup and 3 ps of hold against run r37, and the
sign-off's clock arrival mean at the slow corner stays 2.43 ns. The mutants'
default draw caught 30 of 30 and 19 of 20 in control logic (control mutant 95
survives, as in run r37), coverage is 99.83% of lines and 99.52% of branches,
and the gate-level runs passed 24 of 24. The committed views of release 3.1
are this run's: the LEF is unchanged, and the six timing models changed with
the timing. The routed GDS has the dateless digest
cbe455e93c6a46010816deab36f249d82f731fd74e35de1f0a56567e6042fa5a.

.. image:: r38_routed.png
