# Siguniang-BBF

Siguniang-BBF is the beam-based RF feedback block of a linac timing and
RF-control chip. On each bunch trigger it closes an outer loop on bunch arrival
and compression (a 2x2 decoupling matrix and two PI controllers with
anti-windup) and runs a two-state Kalman observer (detuning and beam loading)
for each of 16 cavities on three multiply-accumulate lanes with a shared
reciprocal. Configuration and readout use a 32-bit AHB-Lite slave on a second,
asynchronous clock. The block is hardened flat on IHP SG13G2 as the level
`bbf`, with five SRAM macros and about 40,000 standard cells.

![Routed layout, signal metals (release 1.0, run r16)](runs/r16_routed.png)

## Release 1.0

Release 1.0 is **signed off**: `signoff run signoff/bbf.toml -D variant=eco
--release` gave SIGNOFF PASS (32 checks passed, `frozen` and `levels` not
applicable) in run r17, on the database of one `make signoff` in a clean clone
with an empty HOME (run r16). Run r17 is at commit e7245d5, which differs from
the one r16 built only in the committed views and recorded figures, so no
layout stage ran again. The project's own checks passed in both runs.
`signoff/pending` is empty. The figures below come from r17.

The committed views (`views/`) are r16's abstract LEF and Liberty at three
corners, and the sign-off holds them to the released layout.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| `core_clk` setup, slow corner | 7.5 ns | +0.469 ns slack | r17 | met |
| hold, every corner and mode | 0 ns | +0.047 ns slack (fast corner) | r17 | met |
| outer-loop latency | 17 cycles | 14 cycles | r17, bench `test=workload` | met |
| observer pass | 332 cycles | 245 cycles | r17, bench `test=workload` | met |
| die area (locked at RTL freeze) | 2,020,315 um2 | 2,020,314 um2 | r17 | met |
| static IR drop per rail | 3% | 0.11% VSS, 0.08% VDD | r17 | met |
| slew, capacitance, fanout | Liberty, SDC | no pin over | r17 | met |
| antenna | kit rules | no net over | r17 | met |
| RTL against the final netlist, equivalence | equal | pass | r17 | met |
| DRC and LVS | clean | clean (kit's extra rules and density not run) | r17 | met |
| mutants, coverage | 85%, 90% | 30 of 30, 99.83% lines, 99.25% branches | r17 | met |
| own checks: scan shift, chain trace, four-state reset, SRAM clock, floorplan | pass | pass, and each fails on its planted fault | r16, r17 | met |
| power, workload | none | 41.1 mW | r17 | figure |

Open items: none in `signoff/pending`. Known weaknesses that no check fails
on: the base flow leaves 32 ps of fast-corner hold, one buffer over the fanout
limit through antenna diodes, and two nets just over 300 fF to the repair
round, which fixes them with 24 hold buffers and 29 margin buffers (run record
r16); the timing models carry no derate, so they read up to 0.108 ns more
slack at the boundary than the flat block (integration notes, Views); and the
scan shift simulation does not simulate capture or the SRAMs.

## Building and testing

The test command is

    make ci

It runs the model's tests, the unit benches, the four-state reset check,
`signoff run signoff/bbf.toml --only lock,design,bench,coverage,mutants`, the
flow through placement, `signoff run --early` on the placed database and the
floorplan check. `make signoff` runs synthesis, the flow to GDS, the repair round, the
hand-off views, `signoff run` and the project's own checks; `make views`
builds the views alone (GDS, abstract LEF, Liberty and SPEF for each corner,
netlist, SDC of each mode) and `make views-check` reads them as the chip
would. Each stage saves its database under `build/flow/` and
reruns only when the content of its inputs changes. Every stage runs at eight
threads (`NUM_CORES` in the Makefile), so that a run repeats exactly. From a
clean checkout `make signoff` took 55 minutes on a 15-core machine (run r12),
and `make signoff SIGNOFF_RUN_ARGS=--release` gives the release run.

Tools the project needs: `signoff` (the project's sign-off command; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`.

## Documents

- doc/specification.rst: the design, arithmetic, pipelines, floorplan, RTL freeze
- doc/interface.rst: ports, register map, ordering rules
- doc/integration.rst: views, connection, timing and test at the chip
- doc/verification.rst: model, testbench, coverage, mutants, own checks
- doc/design_review.rst: review findings and what covers each
- runs/: the run table and records
