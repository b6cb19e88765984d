r21: trials of the axis-hold ECO on release 1.1's database
==========================================================

The axis holds were built into run r18's repaired, routed database (release
1.1, variant ``eco``) several times, at six to eight threads, while the
functional ECO's scripts were written. None of these trials is a release. The
release (run r22) was built afterwards from an empty build folder.

The patch was synthesized with the flow's own settings, in 45 s. Register
names match the release's netlist, so the registers that the patch changes are
listed by name in ``eco/axishold/registers.txt``, and ``cone_transplant.py``
walks back from them to registers, macros, ports and the nets that an
unchanged register or macro already reads:

.. code-block:: none

   cone_transplant: 112 registers (4 added), 1722 cone cells

The first walk copied 4,226 cells, 2,494 of them buffers of the synthesized
netlist. Buffers are now passed through and the repair buffers the new nets
instead. A second walk took ``sg13g2_dlygate4sd2_1`` for a latch, because its
name starts like one, and stopped on it. Only ``dlh`` and ``dll`` cells count
as latches now.

A structural comparison of the two netlists named 4,993 of 5,778 registers as
changed, because ABC maps the whole design afresh. A Yosys equivalence on
the RTL, with only register outputs and ports matched, named the integrators,
the setpoints and the read-data register, but also registers behind the SRAMs,
whose outputs it could not match. The list is therefore written from the patch,
and the sign-off's ``equiv`` check proves the result against the patched
netlist.

Trials
------

========================= =============================================== =============================
Trial                     Change                                          Result
========================= =============================================== =============================
1                         new cells at the mean of their pins, repair     slow setup -4.776 ns after
                          with no parasitics on the new nets (EST-0027)   routing, slew 3.17 ns on
                                                                          2.51, 0.40 pF on 0.30, a
                                                                          clock leaf at fanout 10
2                         global placer spreads the new cells, others     GRT-0703 in repair_timing
                          fixed; repair on placement estimates            (a swapped pin)
3                         unchanged cells dont_touch during repair        RSZ-3006, no buffer before a
                                                                          dont_touch load
4                         no pin swaps, release buffers kept; added       routed, 0 DRC; slow setup
                          registers on the nearest leaf with room         -2.278 ns, slew 3.48 ns on a
                                                                          nor4 driving 0.135 pF
4 + repair round          ``scripts/eco.tcl`` on trial 4's extraction     slow setup +0.016 ns, but 26
                                                                          unchanged cells moved
4 + two locked rounds     the repair round again, unresized cells locked  slow setup +0.029 ns, fast
                          at each legalization                            hold +0.047 ns (flow)
========================= =============================================== =============================

The path that trial 4 missed runs from a MAC accumulator through the new clamp
logic into an amplitude integrator. The placement estimate had met it, but
the router took long detours through the routed block, so single-fanout
gates drove 0.1 pF. The repair round of every build, run on the extraction,
buffers and sizes such nets. It runs twice in the ECO stage, and a wrapper
locks every cell that it does not resize around each legalization, so that
the placement of the release holds.

Sign-off of the last trial
--------------------------

``signoff run signoff/bbf_axishold.toml --record`` (from the tree copy, on the
last trial's layout) passed 28 checks in 10 minutes: bench, coverage, mutants,
equiv, rtl, gatesim, slack, antenna, routing, drc, lvs, power and ir among
them. Three failed:

.. code-block:: none

   FAIL  electrical   18 of 19 items passed, 114 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: bm_trigger
   FAIL  frozen       6 of 8 items passed, 255 s
           fail placement: 1408 changes: _081332_ (was 1085.76 570.78 R0, is 1093.44 570.78 R0), ...
           fail clock_tree: 4 changes: u_regs.enable_active[2]$_DFFE_PN0P_ (added), ...
   ERROR faults       16 of 18 items passed, 80 s
           error crossed_scan_chains: the fault's build failed ... couldn't open "build/flow/reports/ihp-sg13g2/bbf/base/scan_chains.txt"
   figures: ... power_mw=41.131 period_ns=7.5 setup_slack_ns=0.028943 hold_slack_ns=0.040795

The transplant had wired the new cones to the ``bm_trigger`` port net ahead of
its port buffer. Cones now read an input port behind its buffer. The frozen
check had no exceptions in this trial. The ECO now writes its own list of the
cells that it removed (the old cones), the registers that it added to the clock
tree and the cells that its repair rounds resized, and the configuration
includes it. Of the 1,408 placement changes, 1,388 were removed cells and 20
were cells that the unlocked first repair round had moved. The crossed-chain
fault of the patched tree still read release 1.1's chain order.
