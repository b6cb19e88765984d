r35: release 3.1, second attempt, 8x tree at 200 um
===================================================

Run r35 repeats run r34 from its placed database with 200 um between the
tree's buffers (``CTS_BUF_DISTANCE``), so that an 8x buffer drives about twice
the wire that a 16x buffer drove at 100 um in release 3.0. It ran the flow's
tree and global routing stages in a variant of their own (4 threads) and was
judged at global route. A third variant with a 16x root buffer and the same
spacing was stopped after the tree's repair, which left -0.43 ns in the front
end's field entries.

============================= ======= ======= =======
Tree                          r33     r34     r35
============================= ======= ======= =======
deepest register (ns, slow)   2.32    2.95    2.72
worst setup after the tree    +0.09   -0.18   +0.08
hold buffers after the tree   393     467     426
============================= ======= ======= =======

============================= ========== ========== ========= ===========
Global route, slow corner     Release    r35        Release   r35
                              3.0 WNS    WNS        3.0 TNS   TNS
============================= ========== ========== ========= ===========
accumulator loop (M2)         -0.152     -0.229     -0.210    -1.721
register to register          -0.030     -0.100     -0.144    -2.184
trigger and stall fan-out     +0.184     +0.062     0         0
SRAM read                     +0.262     +0.287     0         0
clock gate enable             +0.231     +0.431     0         0
all                           -0.152     -0.229     -0.354    -3.905
============================= ========== ========== ========= ===========

The misses are the paths that release 3.0 also had at this stage: the outer
loop's accumulators from ``u_outer.step`` and the front end's reference
subtraction into the field entries (``u_frontend.reference_q[0]`` to
``field_entries[6].entry_q[8]``, -0.095 ns), which release 3.0's routing and
repair round closed from -0.152 ns to +0.243 ns. Global routing has no overflow.

On the tree of this attempt the bank gates' clock pins arrive 0.47 to 0.52 ns
ahead of the registers behind them. Lane 0's file entries are clocked within
0.02 ns of the lane's other registers (mean 2.66 against 2.68 ns), and the
field entries 0.16 ns after the front end's word registers (2.76 against
2.61 ns), at the slow corner with placement parasitics.

The power estimate gives 29.01 mW, against 46.46 mW for release 3.0 at the
same stage:

================================= ========= =========
Unit (estimate, global route)     Release   r35
                                  3.0 (mW)  (mW)
================================= ========= =========
clock trees                       19.73     8.61
registers                         16.35     10.06
logic (scaled)                    4.13      4.10
SRAMs                             6.25      6.25
total                             46.46     29.01
================================= ========= =========

The attempt is taken forward: ``flow/low_power/config.mk`` sets the spacing,
and the flow runs again from synthesis through routing, the repair round and
the branch and scan-enable rounds (run r36).

.. image:: r35_placed.png
