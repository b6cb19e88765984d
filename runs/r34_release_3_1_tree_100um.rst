r34: release 3.1, first attempt, 8x tree at 100 um
==================================================

Run r34 is the first attempt at release 3.1: release 3.0's RTL with the 73 bank
clock gates of the specification (Release 3.1), release 3.0's flow, the bank
gates placed beside their registers, and a clock tree of ``sg13g2_buf_8`` at
release 3.0's 100 um between buffers. It ran ``make low-power-grt`` (synthesis
to global routing, 8 threads) and was judged there.

The gate placement moved every one of the 73 bank gates to within 3.8 um of the
centre of its registers (from up to 176 um after global placement)::

   gate_place: u_observer.lanes\[2\].observer_lane.file_b_entries\[3\].entry_gate.u_gate  18 loads,   170.4 um from their centre before,   3.8 um after
   gate_place: 73 bank gates placed beside their registers, 0 further than 20 um

The tree builder took the 8x buffer at the root as well, and with a buffer every
100 um the path to the deepest register crossed twelve of them::

   [INFO CTS-0050] Root buffer is sg13g2_buf_8.
      2.95 source latency u_observer.host_wait$_DFF_PN0_/CLK ^
     -1.14 target latency u_observer.lanes[1].observer_lane.lane_gate.u_gate/CLK ^

Release 3.0's tree reached 2.32 ns. The 5% derate on the longer uncommon
branches cost the accumulator loops of the outer loop, which the repair after
global routing could not recover::

   final |  2 | 177 | 265 | 0 | 83 | +0.2% | -0.299 | -11.6 | -3.9 | 32 | u_outer.u_mac_amplitude.accumulator\[44\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

============================= ========== ========== ========= ===========
Global route, slow corner     Release    r34        Release   r34
                              3.0 WNS    WNS        3.0 TNS   TNS
============================= ========== ========== ========= ===========
accumulator loop (M2)         -0.152     -0.445     -0.210    -8.045
register to register          -0.030     -0.127     -0.144    -5.347
estimate and setpoint outputs +0.307     -0.046     0         -0.053
clock gate enable             +0.231     +0.219     0         0
SRAM read                     +0.262     +0.178     0         0
all                           -0.152     -0.445     -0.354    -13.445
============================= ========== ========== ========= ===========

The power estimate (``scripts/power_estimate.sh``, specification, Release 3.1,
Attempts) gives 29.57 mW: clock 9.12 mW, registers 10.06 mW, logic 4.14 mW and
SRAMs 6.25 mW, against 46.46 mW for release 3.0 at the same stage. Global
routing has no overflow. The tree stage inserted 467 hold buffers, against 393
in release 3.0.

The power is well under the limit, but the attempt was not routed: 148
endpoints miss at global route, against 15 in release 3.0, and the loops miss
by 0.3 ns more. Run r35 spaces the tree's buffers further.

.. image:: r34_placed.png
