# Siguniang-BBF

Siguniang-BBF is the beam-based RF feedback block of a linac timing and
RF-control chip. On each bunch trigger it closes an outer loop on bunch arrival
and compression (a 2x2 decoupling matrix and two PI controllers with
anti-windup) and runs a two-state Kalman observer (detuning and beam loading)
for each of 16 cavities on three multiply-accumulate lanes with a shared
reciprocal. Configuration and readout use a 32-bit AHB-Lite slave on a second,
asynchronous clock. The block is hardened flat on IHP SG13G2 as the level
`bbf`, with five SRAM macros and about 40,000 standard cells.

![Routed layout, signal metals (run r16; r18 rebuilt the same layout)](runs/r16_routed.png)

## Release 1.1

Release 1.1 is **signed off**: `signoff run signoff/bbf.toml -D variant=eco
--release` (`signoff` 1.6d) gave SIGNOFF PASS (32 checks passed, `frozen` and
`levels` not applicable) in run r19 at commit f5274d9, and the project's own
checks passed. Its database is run r18's: one `make signoff
SIGNOFF_RUN_ARGS=--release` in a clean clone of d2a5b14 with an empty build
folder and an empty HOME, which itself gave SIGNOFF PASS and rebuilt release
1.0's views equal, so the chain repeats from committed files. Release 1.1
differs from release 1.0 (run r17, commit e7245d5, on run r16's database) only
in the abstract LEF, which now gives each signal pin its antenna gate and
diffusion area; the layout, the Liberty files and every figure are the same.
`signoff/pending` is empty. The figures below come from r19. `.ci/run`
(`make ci`) passed at f5274d9 in a clean clone with an empty HOME in 8
minutes.

The committed views (`views/`) are the abstract LEF and Liberty at three
corners of run r19, and the sign-off holds them to the released layout.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| `core_clk` setup, slow corner | 7.5 ns | +0.469 ns slack | r19 | met |
| hold, every corner and mode | 0 ns | +0.047 ns slack (fast corner) | r19 | met |
| outer-loop latency | 17 cycles | 14 cycles | r19, bench `test=workload` | met |
| observer pass | 332 cycles | 245 cycles | r19, bench `test=workload` | met |
| die area (locked at RTL freeze) | 2,020,315 um2 | 2,020,314 um2 | r19 | met |
| static IR drop per rail | 3% | 0.11% VSS, 0.08% VDD | r19 | met |
| slew, capacitance, fanout | Liberty, SDC | no pin over | r19 | met |
| antenna | kit rules | no net over | r19 | met |
| RTL against the final netlist, equivalence | equal | pass | r19 | met |
| DRC and LVS | clean | clean (kit's extra rules and density not run) | r19 | met |
| mutants, coverage | 85%, 90% | 30 of 30, 99.83% lines, 99.25% branches | r19 | met |
| own checks: scan shift, chain trace, four-state reset, SRAM clock, floorplan | pass | pass, and each fails on its planted fault | r18, r19 | met |
| power, workload | none | 41.1 mW | r19 | figure |

Open items: none in `signoff/pending`. Known weaknesses that no check fails
on: the base flow leaves 32 ps of fast-corner hold, one buffer over the fanout
limit through antenna diodes, and two nets just over 300 fF to the repair
round, which fixes them with 24 hold buffers and 29 margin buffers (run records
r16 and r18); the timing models carry no derate, so they read up to 0.108 ns more
slack at the boundary than the flat block (integration notes, Views); the
abstract LEF gives no partial metal area for the block's wire on each port
net, and the layout has no density fill, so the chip's fill adds coupling
that no view or slack here includes (integration notes, Outline, pins and
layers); and the scan shift simulation does not simulate capture or the
SRAMs.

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
clean checkout `make signoff` took 53 minutes on a 15-core machine (run r18),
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
