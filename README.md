# Siguniang-BBF

Siguniang-BBF is the beam-based RF feedback block of a linac timing and
RF-control chip. On each bunch trigger it closes an outer loop on bunch arrival
and compression (a 2x2 decoupling matrix and two PI controllers with
anti-windup) and runs a two-state Kalman observer (detuning and beam loading)
for each of 16 cavities on three multiply-accumulate lanes with a shared
reciprocal. Configuration and readout use a 32-bit AHB-Lite slave on a second,
asynchronous clock. The block is hardened flat on IHP SG13G2 as the level
`bbf`, with five SRAM macros and about 40,000 standard cells.

![Placed layout (run r05)](runs/r05_placed.png)

The design is **not signed off**. The trial netlist is placed and meets setup
at the slow corner; clock tree, routing and the full sign-off run are the next
work.

## Targets and results

Figures come from commit `ff340fa` (RTL of `a958f71`). The run names refer to
runs/.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| `core_clk` setup, slow corner, OCV 5%, 0.22 ns uncertainty | 7.5 ns | WNS +0.05 ns, TNS 0 after placement, ideal clocks | r05 | open until routed and extracted |
| `fabric_clk` setup | 20 ns | WNS +8.11 ns after placement | r05 | open until routed |
| hold at the fast corner, 50 ps uncertainty | 0 ns | not repaired before the clock tree | -- | open |
| outer-loop latency, trigger to `sp_valid` | 17 cycles | 14 cycles | bench `test=workload` | met |
| observer pass, trigger to last estimate | 332 cycles | 245 cycles | bench `test=workload` | met |
| outline 3:2 at 56% starting utilization | 1.5 | 1740.96 x 1160.46 um (1.5002), 55.97% | r05 | met, fixed at RTL freeze |
| signal layers Metal1 to Metal5, grid on Metal5 and TopMetal1 | -- | floorplan check 50 of 50 | r05 | met before routing |
| static IR drop per rail | 3% | not analysed | -- | open |
| scan: full scan, eight chains | -- | every flop a scan flop; chains not stitched | r05 | open |
| DRC and LVS | clean | not run | -- | open |

## What is closed and what is open

Closed: the specification and interface, the reference model and its cases,
the RTL at full size, the self-checking testbench (11 runs), signoff's lock,
design, bench, coverage (99.8% of lines, 96.8% of branches) and mutants groups
(29 of 30 caught, 20 of 20 in control logic; the survivor needs `scan_en` high),
the constraints in both modes, and the flow through placement with
`signoff run --early` passing its groups.

Open: clock tree, scan stitching, routing, GDS, the hand-off views, and every
sign-off check that needs a routed database (timing with parasitics, hold,
layout, grid, IR drop, DRC, LVS, equivalence, crossings, gate-level
simulation). A full sign-off run has not been made yet, so these items have no
figures and no rows in `signoff/pending` yet.

## Building and testing

The test command is

    make ci

It runs the model's tests, the unit benches, the four-state reset check,
`signoff run signoff/bbf.toml --only lock,design,bench,coverage,mutants`, the
flow through placement, `signoff run --early` on the placed database and the
floorplan check. `make place`, `make cts`, `make route`, `make final` run the
flow stages; each saves its database under `build/flow/` and reruns only when
the content of its inputs changes.

Tools the project needs: `signoff` (the project's sign-off command; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`.

## Documents

- doc/specification.rst: the design, arithmetic, pipelines, floorplan
- doc/interface.rst: ports, register map, ordering rules
- doc/design_review.rst: review findings and what covers each
- runs/: the run table and records
