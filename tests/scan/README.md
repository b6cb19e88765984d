# Scan shift test

The test shifts a known bit stream through all eight scan chains of a
gate-level netlist and checks that each `scan_out` returns its stream after
exactly as many shifts as the chain has flops. The netlist is written by
OpenROAD from a stitched database (`4_cts.odb` or any later stage), so the
clock tree, the clock gates, the hold buffers and the scan output gates are all
in the simulated path. Chain lengths come from `scan_chains.txt`, which the
stitch step writes into the reports folder of its flow variant.

## Models

| Part | Model |
| --- | --- |
| standard cells | written by Yosys `read_liberty` from the kit's typical Liberty |
| `sg13g2_slgcp_1` | `sg13g2_slgcp_1.v`, because Liberty gives the integrated clock gate no function |
| SRAM macros | stubs from the macros' Liberty port lists, with every output low |
| simulator | Verilator, two-state and without delays |

The clock gate model holds `GATE | SCE` in a latch that is open while `CLK` is
low, and drives `GCLK = CLK & latch`. No SRAM output reaches a scan path in
shift mode, so the stubs do not change the result.

## Sequence

| Input | Value |
| --- | --- |
| `core_clk`, `fabric_clk` | 40 ns period (25 MHz), in phase |
| `scan_en`, `test_mode` | 1 |
| `core_rst_n`, `fabric_rst_n` | 1 |
| `scan_in[7:0]` | one stream for each chain, then 0 |
| other inputs | 0 |

Each stream starts with the 16-bit marker `1110 0100 1011 0001`, followed by
one bit for each flop of the chain from a 16-bit LFSR (x^16 + x^14 + x^13 +
x^11 + 1) with a seed of its own for each chain. `scan_in` changes and
`scan_out` is read while the clocks are low. The run lasts as many cycles as
the longest chain length plus its stream plus 16, which is 1,624 cycles for a
chain of 796 flops.

A chain of L flops passes when `scan_out` shows its whole stream starting after
exactly L rising edges. Otherwise the bench looks for the stream at any other
shift count and prints the count at which it was found, or the first bit that
differs at L if it was not found.

## Running

```
tests/scan/run.sh build/flow/results/ihp-sg13g2/bbf/backend/4_cts.odb [CHAINS.txt]
```

The chain file defaults to `scan_chains.txt` in the reports folder that matches
the database's results folder. The script prints one line for each chain and
ends with `SCAN PASS` or `SCAN FAIL`. It exits non-zero on any failure,
including a missing database, chain file, tool or kit file, a chain file with
other than eight chains, and a netlist or build error. The netlist, the models
and the logs are written to `build/scan/`. A run takes about a minute with four
threads, most of it in the Verilator build.

`tests/scan/run.sh --mutant DATABASE.odb` writes two faulty netlists and runs
the test on each. Flops are counted from 0 at the `scan_in` end. In the first
netlist the `SCD` pin of flop 100 of chain 3 is left open. In the second, flop
50 of chain 7 is bypassed, because flop 51 takes the net that feeds flop 50.
The script exits zero only if both runs fail and the failing line names the
chain: chain 3 as not returned, chain 7 as returned after one shift too few.
