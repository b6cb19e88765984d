r25: release 2.0, lane 1 mirrored
=================================

The second attempt at the compact derivative, with the three changes that run
r24 led to: lane 1 mirrored (``R180``) so that its used pins lie at its east
end, the setpoint, ready and scan-out pins on the east edge above the upper
history macro, and no blockage in the strip between the south lanes. It ran
at eight threads from synthesis through the repair round, the views and the
sign-off, in the build folder of the development checkout (commit ad88ff8 for
the flow, a11433f for the views).

Global placement spread the netlist over 66.9% of the free area, and the
congestion map of a global route on the placed database showed no region like
run r24's. The worst detours left were about 1.2 mm, on the history's read
select and read words in its channel. After the tree, global routing ended
without overflow, shorter and lower in the stack than in run r24, and its
repair met setup:

.. code-block:: none

   Metal2          116421         73548           63.17%             0 /  0 /  0
   Metal3          204640        129680           63.37%             0 /  0 /  0
   Metal4          288233         46900           16.27%             0 /  0 /  0
   Metal5          352136         72558           20.61%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3304699 um
          0* | ... |   -0.703 |      -12.6 |      -11.5 |     98 | u_outer.integrator_amplitude\[23\]$_DFFE_PN0P_/D
       final | ... |    0.032 |       -9.9 |        0.0 |      1 | u_outer.integrator_amplitude\[23\]$_DFFE_PN0P_/D

Detailed routing took 15 minutes and ended with 0 violations. The flow's final
report had slow setup +0.057 ns, fast hold -0.018 ns, one slew miss of 0.03 ns
and two fanout misses. The repair round (``scripts/eco.tcl``, one buffer for a
net within 25% of its limit, 248 nets rerouted, one round of diodes) cleared
them:

.. code-block:: none

   bbf_rc: after the repair round
     slow  setup    0.232  hold    0.212  setup TNS     0.000
     fast  setup    2.412  hold    0.050  setup TNS     0.000

Its own report still listed one repair buffer at fanout 9 and 0.32 pF against
the flow's 0.30 pF. The sign-off's ``electrical`` check passed all 19 items,
with a worst fanout of 8 at its limit, so the flow's report and the sign-off
disagree on that net's load, and the sign-off's is the one that counts.

``signoff run signoff/bbf_compact.toml`` passed 29 checks and failed only
``rebuilt`` and ``record``, because the views and the run's figures were not
yet committed. They were then committed from this run (a11433f). The project's
own checks passed on the database: scan shift through all eight chains
(``SCAN PASS``), the chain trace, the SRAM clock report, the floorplan check
(54 items, 75.6% of the core placed) and the four-state reset simulation
(``XCHECK PASS``). ``make views-check`` found every boundary group of all three
releases within 0.5 ps.

=================================== ================ ================
Figure                              Run r24          Run r25
=================================== ================ ================
placed slack, slow (flow)           +0.459 ns        +0.086 ns
after the tree (flow)               +0.18 / +0.04    +0.14 / +0.05
global-route wire length            3,478,860 um     3,304,699 um
Metal2 / Metal3 use                 62.2% / 65.0%    63.2% / 63.4%
setup after global-route repair     -3.206 ns        +0.032 ns
detailed-route violations           stopped          0
sign-off setup, slow                --               +0.232 ns
sign-off hold, fast                 --               +0.053 ns
routed cells and macros             --               75.6% of the core
=================================== ================ ================

The release run from an empty build folder is run r26.
