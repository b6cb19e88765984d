# Four-state reset check

`bbf_xcheck_tb` runs the top `bbf` in Icarus Verilog with four-state values and
fails when an output that has a reset value is unknown (X or Z) at a clock edge.
The RTL is read from the file list in `design.json`. The kit SRAM models
(compiled with `FUNCTIONAL`) and the standard-cell models, which supply
`sg13g2_slgcp_1` behind `bbf_clock_gate`, are read from `$PDK_ROOT`.

## Sequence

Every input, both clocks included, is X or Z for the first 100 ns. Then the
inputs are driven to idle values with `core_rst_n` and `fabric_rst_n` low, and
both clocks start (`core_clk` 7.5 ns, `fabric_clk` 20 ns, with unrelated
phases). `core_rst_n` is released between clock edges, and `fabric_rst_n`
2 ns after a `fabric_clk` edge. The bench then reads ID, LINK and STATUS,
requests the outer loop in ENABLE, and sends one bunch trigger followed by field
words until 16 have been taken. ENABLE and STATUS are read again while the
bunch runs, and the run ends about 400 `core_clk` cycles after the compute
reset is released. The observer is not enabled, because its lane memories are
never loaded in this run.

Outputs are checked 0.1 ns after every rising edge of their clock, from the
first edge with the reset asserted. Since both resets are asserted
asynchronously, no synchronizer cycles have to be allowed for.

| Output | Clock | Checked |
| --- | --- | --- |
| `fe_ready`, `sp_valid`, `est_valid` | `core_clk` | every edge |
| `sp_amplitude`, `sp_phase` | `core_clk` | every edge |
| `est_cavity`, `est_detuning`, `est_beamload` | `core_clk` | only with `est_valid` high |
| `hreadyout`, `hresp`, `hrdata` | `fabric_clk` | every edge |
| `scan_out` | both | every edge |

The estimate data have no reset value and are first loaded with an estimate,
so they are left out of the per-edge check.

The run also fails when a register read returns a wrong value or an ERROR
response, when a transfer does not end within 40 wait states, when other than
16 field words are taken, or when other than one `sp_valid` pulse is seen.

## Running

```
tests/xcheck/run.sh
```

The script prints a summary and ends with `XCHECK PASS` or `XCHECK FAIL`. It
exits non-zero on any failure, including a missing kit model or a build error.
Logs are written to `build/xcheck/`.

`tests/xcheck/run.sh --mutant` copies `rtl/` to `build/xcheck/` twice, deletes
the reset assignment of `hresp` in one copy and of the amplitude setpoint
register in the other, and runs the bench on each. It exits zero only if both
runs fail and name the output whose reset was deleted.
