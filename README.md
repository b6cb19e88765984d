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

The design is **not signed off**. The full sign-off run on the routed block
after its repair round (run r08) meets setup and hold at every corner and fails
`electrical` (two nets) and `rtl`. The RTL is frozen.

## Targets and results

Figures come from `signoff run` on the routed database of run r08 (the
repair round of r07) at the commit that adds run r08, with the RTL of
`a958f71`, unchanged since, unless the source says otherwise.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| `core_clk` setup, slow corner, 5% OCV, 0.22 ns uncertainty | 7.5 ns | met (r07 before the repair round: -0.86 ns) | r08 | met |
| `core_clk` setup, typical and fast corners | 7.5 ns | met | r08 | met |
| `fabric_clk` setup | 20 ns | met at every corner | r08 | met |
| hold, every corner and mode, 50 ps uncertainty | 0 ns | met | r08 | met |
| shift mode at 25 MHz | 40 ns | setup and hold met | r08 | met |
| outer-loop latency, trigger to `sp_valid` | 17 cycles | 14 cycles | bench `test=workload` | met |
| observer pass, trigger to last estimate | 332 cycles | 245 cycles | bench `test=workload` | met |
| outline 3:2 at 56% starting utilization | 1.5 | 1740.96 x 1160.46 um (1.5002), 55.97% | r07 | met, fixed at RTL freeze |
| signal layers Metal1 to Metal5, grid on Metal5 and TopMetal1 | -- | routing check and floorplan check pass | r07 | met |
| static IR drop per rail | 3% | 0.09% on VDD and VSS, fed at the TopMetal1 pins (r07), passes on r08 | r07, r08 | met |
| slew, capacitance, fanout | Liberty, SDC | 6 slew pins on one net (4.41 ns), 1 capacitance pin (311.5 fF) | r08 | open |
| full scan, eight chains | -- | 5,768 scan flops; chains of 806, 805 and 130 flops shift through | r07, `tests/scan` | met |
| DRC (kit deck without its extra rules) and LVS | clean | 0 markers, LVS clean | r07 | met |
| RTL against the final netlist | equal | `rtl` fails, `equiv` passes | r07 | open |

Power on the workload is 41.0 mW at the typical corner.

## What is closed and what is open

Closed: the specification and interface, the reference model and its cases,
the RTL at full size, the self-checking testbench (11 runs), coverage (99.8%
of lines, 96.8% of branches), mutants (29 of 30, 20 of 20 in control logic),
gate-level simulation, equivalence of the final and synthesized netlists,
clock-domain crossings, structure, placement, grid, antennas, routing, power,
IR drop, DRC, LVS, hold at every corner, the timing constraints and their
exceptions, and the project's own checks (four-state reset simulation, scan
shift through every chain, floorplan and scan check, SRAM clock arrival).

Open, each with its figure and cause in `signoff/pending`: slew and
capacitance on two nets that the repair round left, and the `rtl` comparison.
DRC, LVS, IR drop and power pass on r08 as on r07. The run's main figures are
recorded in `runs/signoff.csv`; its only failures besides the two open rows
were the pending rows of setup and record, which it closed and which are
removed.

## Building and testing

The test command is

    make ci

It runs the model's tests, the unit benches, the four-state reset check,
`signoff run signoff/bbf.toml --only lock,design,bench,coverage,mutants`, the
flow through placement, `signoff run --early` on the placed database and the
floorplan check. `make gds` takes the flow to GDS, `make signoff` runs the full
sign-off and the project's own checks on it, `make eco` the repair round, and
`make views` writes the hand-off views (GDS, LEF, Liberty for each corner,
netlist, SPEF, SDC). Each stage saves its database under `build/flow/` and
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
