# Siguniang-BBF

Siguniang-BBF is the beam-based RF feedback block of a linac timing and
RF-control chip. On each bunch trigger it closes an outer loop on bunch arrival
and compression (a 2x2 decoupling matrix and two PI controllers with
anti-windup) and runs a two-state Kalman observer (detuning and beam loading)
for each of 16 cavities on three multiply-accumulate lanes with a shared
reciprocal. Configuration and readout use a 32-bit AHB-Lite slave on a second,
asynchronous clock. The block is hardened flat on IHP SG13G2 as the level
`bbf`, with five SRAM macros and about 40,000 standard cells.

![Routed layout (run r08)](runs/r08_routed.png)

The design is **not signed off**. One `make signoff` in a clean clone of
commit a990a6a (run r11, identical to run r10) runs synthesis, the flow to
GDS, the repair round, the hand-off views, `signoff run` and the project's own
checks. It passes 28 sign-off checks, among them setup and hold at every
corner and mode (+0.452 ns setup at the slow corner, +0.045 ns hold at the
fast corner), the RTL comparison, equivalence, DRC, LVS, IR drop (0.11%) and
power (41.1 mW), with the die at 2,020,314 um2 against the locked 2,020,315.
It fails `electrical` (one register output at 300.7 fF against 300), `faults`
(two floorplan-check faults, because the clean check missed its utilization
item) and `record`. Fixes for the first two are committed after a990a6a and
have not been run. Each open item stands in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| `core_clk` setup, slow corner | 7.5 ns | +0.452 ns slack | r11 | met |
| hold, every corner and mode | 0 ns | +0.045 ns slack | r11 | met |
| outer-loop latency | 17 cycles | 14 cycles | bench `test=workload` | met |
| observer pass | 332 cycles | 245 cycles | bench `test=workload` | met |
| die area (locked at RTL freeze) | 2,020,315 um2 | 2,020,314 um2 | r11 | met |
| static IR drop per rail | 3% | 0.11% | r11 | met |
| slew, capacitance, fanout | Liberty, SDC | 1 pin at 300.7 fF (limit 300) | r11 | open |
| RTL against the final netlist | equal | `rtl` passes | r11 | met |
| DRC and LVS | clean | clean | r11 | met |
| own checks: scan shift, chain trace, four-state reset, SRAM clock | pass | pass | r10 | met |
| own check: floorplan | pass | utilization item missed (58.0% of the final layout); fixed, not rerun | r10 | open |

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
reruns only when the content of its inputs changes.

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
