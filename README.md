# Siguniang-BBF

Siguniang-BBF is the beam-based RF feedback block of a linac timing and
RF-control chip. On each bunch trigger it closes an outer loop on bunch arrival
and compression (a 2x2 decoupling matrix and two PI controllers with
anti-windup) and runs a two-state Kalman observer (detuning and beam loading)
for each of 16 cavities on three multiply-accumulate lanes with a shared
reciprocal. Configuration and readout use a 32-bit AHB-Lite slave on a second,
asynchronous clock. The block is hardened flat on IHP SG13G2 as the level
`bbf`, with five SRAM macros and about 40,000 standard cells.

![Release 3.0, routed layout, signal metals (run r32)](runs/r32_routed.png)

## Release 3.1

Release 3.1 is release 3.0 at release 2.0's power: release 3.0's function,
ports, outline, pin places and 6.667 ns period, with the workload's power at
most 41.6 mW (`signoff/bbf_low_power.limits.toml`, `signoff/bbf_low_power.toml`,
`eco/low_power/rtl.patch` on release 3.0's RTL, `flow/low_power/`, variants
`low_power_base` and `low_power`, built by `make low-power-eco-gds` in
`build/low_power/tree`). The specification (Release 3.1) gives release 3.0's
power by unit, the plan, the attempts and the three cases in which release 3.1's
outputs differ from release 3.0's; the design review gives the plan's review
(RV1 to RV9).

- Release 3.0's 46.30 mW is 42% clock network, whose tree has 1,239
  `sg13g2_buf_16`, and 35% registers. The 576 field-entry registers of the
  front end take every edge and load once for each bunch, and the lanes'
  register files take every lane-clock edge and load in 3.5% of them.
- Release 3.1 adds 73 clock gates through `bbf_clock_gate`: one for each field
  entry and, in each lane, one for each register-file entry, the field error,
  the reciprocal copy and the detuning. Every gated register keeps its load
  condition, so `test_mode` opening a gate loads nothing. The gates are placed
  beside their registers, and the clock tree is built of `sg13g2_buf_8`
  200 um apart (runs r34 and r35).
- Release 3.1 mends three defects that releases 1.1 to 3.0 carry in the same
  RTL lines, and those releases stay as they are. RECIP_COUNT lacks the bad
  variances of a stalled pass's last slot and counts them when a pass next
  advances, also after a clear written while the observer is off. HISTORY
  gives the new pass's bunch number and freeze for a pass that completes at
  the trigger edge. A compute reset asserted inside an SRAM's setup time can
  change its enable, write or address inputs and write a word other than the
  one in flight. Release 3.1 counts each bad variance where the reciprocal
  takes the request, registers the finishing pass's number and history flag
  with its completion, and drives every SRAM enable, write and address input
  from registers that a reset changes only at a clock edge. The extra bench
  `tests/defects` (runs `test=recip_count` and `test=history_edge`) and `make
  low-power-sram-controls` fail on release 3.0's RTL and pass on release
  3.1's (verification document, Release 3.1).
- `make low-power-lockstep` runs releases 3.1 and 3.0 side by side on every
  run of the locked bench and stops at the first output that differs. All 12
  runs pass with the mends, and a planted field entry that misses one load
  fails it.
- The hand-off `bbf_shift.sdc` of every release is now the shift-mode SDC that
  its sign-off configuration reads (`scripts/signoff_sdc.py`). For releases
  3.0 and 3.1 that is `constraints/bbf_fast_shift.sdc`, which times `scan_en`
  from its port with its 1 ns budget, where the view held it at 1 before.
  Release 3.0 was rebuilt for its views: its GDS equals run r33's by dateless
  digest (7eb783ed...), and its LEF and six timing models are unchanged.

- The closing round (`scripts/eco_close.tcl`, `make low-power-close`) moves
  the clock buffer of every SRAM clock pin, read and write ports alike, up the
  tree, at most three levels, until the pin arrives at least 0.05 ns before
  the mean of its registers at both corners and, for a read port, 0.1 ns
  before its earliest capture register at the slow corner, in the round's
  extracted timing; it stops with an error where no level does. It also sizes up slow drivers on paths
  under 0.05 ns, moves registers with a slow clock pin from a branch net onto
  the nearest leaf net, repairs, and reroutes the touched nets.

**State at this commit (figures from run r38).** Release 3.1 is **signed
off**: `make low-power-signoff` on run r38's routed database gave SIGNOFF PASS
(30 checks passed; lock, frozen, levels and record not applicable), and the
project's own checks pass: XCHECK, SRAM CONTROLS on the RTL and on the final
netlist, SCAN, the chain trace, SRAM CLOCK and the floorplan check (57
checked, 0 missed). All 13 faults fail their checks as planned. The power
check gives **30.23 mW** on the workload (limit 41.6 mW). Setup is met at
+0.074 ns (shift mode, slow corner) and +0.084 ns (function mode) and hold at
+0.032 ns, and the clock slew (111 ps), DRC, LVS, antennas, IR drop (0.133%),
equivalence, crossings, the bench, coverage, mutants and the gate-level runs
pass. Every SRAM clock pin arrives 0.067 ns or more before its registers' mean
at either corner. signoff/pending is empty. The release run of all five
configurations from a clean clone has not been run. Releases 1.1 to 3.0 are
unchanged, carry the three defects above and are signed off by run r33. `.ci/run`
passed in a clean clone of fd73b7c with an empty HOME in 20m25s, over its
20-minute aim (25m02s at f7e1f68).

| Figure | Limit | Release 3.1 (r38) | Release 3.1 before the mends (r36) | Release 3.0 (r33) |
|---|---|---|---|---|
| workload power, typical corner | 41.6 mW | 30.23 mW | 29.15 mW | 46.30 mW |
| clock network / registers / logic / SRAMs | | 9.40 / 10.17 / 4.40 / 6.25 mW | 8.52 / 10.07 / 4.31 / 6.25 mW | 19.60 / 16.37 / 4.08 / 6.25 mW |
| `core_clk` setup, slow corner, func / shift | 0 ns at 6.667 ns | +0.084 / +0.074 ns | -0.132 ns | +0.243 ns |
| hold | 0 ns | +0.032 ns | +0.039 ns | +0.051 ns |
| clock slew, typical corner | 150 ps | 111 ps | 173 ps at one pin | 139 ps |
| DRC, LVS | clean | clean | 1 Metal2 spacing | clean |
| IR drop | 3% | 0.133% | 0.151% | 0.128% |
| mutants, default draw; coverage | 85%, 70% control; 90% | 30 of 30, 19 of 20; 99.83% lines, 99.52% branches | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| gate-level runs | pass | 24 of 24 | 24 of 24 | 24 of 24 |
| own SRAM clock check, worst pin | 0 ns late | -0.067 ns | pass | pass |
| logic cells | 64,000 | 41,358 | 41,144 | 40,779 |
| latency, pass | 17, 332 cycles | 14, 245 cycles | 14, 245 cycles | 14, 245 cycles |
| die area | 1,717,267 um2 | 1,716,034 um2 | 1,716,034 um2 | 1,716,034 um2 |

Open items: the release run of all five configurations from a clean clone.

Known weaknesses of release 3.1 that no check fails on:

- The registers that now drive the SRAM controls take a reset at the next
  `core_clk` edge, and their inputs change as the reset is asserted, so one
  of them can go metastable at that edge. It has the rest of the cycle to
  resolve before the SRAM samples it, and no figure for that was worked out.
- Control mutant 95 of the default draw (the lanes' `flush` copy cleared
  instead of set during a reset) survives. It changes only a lane that a stall
  has stopped at the assertion, whose stale actions `run` masks until the next
  trigger clears them (verification document, Release 3.1).
- The workload's power rose by 1.08 mW against run r36, 0.88 mW of it in the
  clock network, and was not broken down by unit.
- The mends are tested at three lanes only, which is the built value.

## Release 3.0

Release 3.0 is the 150 MHz grade of release 2.0: release 1.2's RTL,
function and ports in release 2.0's outline, LEF footprint and pin places,
with `core_clk` at 6.667 ns in place of 7.5 ns (`signoff/bbf_fast.limits.toml`,
`signoff/bbf_fast.toml`, `flow/fast/`, variants `fast_base` and, after the
repair, branch and scan-enable rounds, `fast`). The RTL is unchanged. The
specification derives the budgets at 6.667 ns and the plan (Release 3.0), the
design review lists the plan's review (FR1 to FR10) and the review of the
bench repair (BR1 onwards), and the integration notes give the timing at
150 MHz and the scan-enable budget (Release 3.0).

- Release 2.0's routed database timed at 6.667 ns misses setup by 0.601 ns at
  40 endpoints (-5.50 ns), led by the configuration read and `bm_trigger` into
  the staged registers' clock gate (run r29).
- Four attempts were judged at global route (run r29). Every one repairs at
  6.667 ns from placement on and leaves out release 2.0's pin-edge blockages.
  The SRAM clock pins hang one tree level above the registers, so that every
  macro is clocked 0.17 to 0.23 ns before its registers at the slow corner.
  Pins are placed from release 2.0's LEF. Each clock gate's enable cell is
  moved to the head of its buffer chains before the repair after the tree,
  which lifted the staged gate's enable by 0.215 ns.
- The fourth attempt, routed and repaired, is release 3.0's layout (run r30).
  No pin moved and no RTL change was needed.
- The bench of release 1.2.1 measured where a hold write lands at the three
  phases that `fabric_clk` takes against `core_clk` at 7.5 ns, and its
  integrator run failed at 6.667 ns, where the phase drifts by 4 ps a fabric
  cycle. The repaired bench bounds each write's landing edge from staged
  writes at delays on both sides of its own delay from the last core edge,
  never uses a write within 10 ps of a core edge, and places at least six
  writes in each of the cycle before the trigger, its cycle and the cycle
  after (verification document, Hold write in the trigger's cycle). It passes
  at 7.5, 6.667 and 7.3 ns with seeds 1 to 11, and two faults of the hold's
  timing planted by the sign-off of releases 1.2 and 3.0 fail it. The same
  bench now verifies releases 1.2, 2.0 and 3.0.
- The repair round's antenna diodes had left the scan-enable branch to the
  six clock gates at 0.34 pF on a 0.300 pF buffer and another net at fanout
  12. A branch round rebuilds such nets for their loads, and release 3.0's
  shift mode now times `scan_en` from its port, which showed its tree of
  1,053 buffers 1.5 ns too slow into the `fabric_clk` registers at a 1 ns
  budget; a scan-enable round sized 60 of them (run r32). Both rounds are
  scripted stages on the routed database and fail on what they leave.

**State at commit 89687e1 (figures from runs r32 and r33).** Release 3.0
is **signed off** in the release run r33: one `make -j2 signoff
SIGNOFF_RUN_ARGS=--release` from a clean clone of 89687e1 with an empty build
folder and an empty HOME, with no other run on the machine, rebuilt all four
configurations in 176 minutes, exited with status 0 and gave SIGNOFF PASS for
`bbf` (31 checks), `bbf_axishold` (32), `bbf_compact` (31) and `bbf_fast`
(31). The project's own checks passed on all four databases. The GDS files of
releases 1.1, 1.2 and 2.0 equal run r28's by their dateless digests, and
release 3.0's equals the layout of run r32, whose views are committed. The
repaired bench (verification document, Hold write in the trigger's cycle)
signs off releases 1.2 and 2.0 as well. `.ci/run` (`make ci`) passed in a
clean clone of 89687e1 with an empty HOME in 12m44s; later commits change
only documents and run records.

| Target | Limit | Release 3.0 | Release 2.0 | Run | State |
|---|---|---|---|---|---|
| `core_clk` setup, slow corner, 5% OCV, 0.22 ns uncertainty | 6.667 ns (2.0: 7.5 ns) | +0.243 ns slack | +0.232 ns at 7.5 ns, -0.601 ns at 6.667 ns | r32, r29 | met |
| hold, every corner and mode | 0 ns | +0.051 ns (fast corner) | +0.053 ns | r32 | met |
| shift mode, `scan_en` timed from its port (1 ns budget) | 0 ns | +0.716 ns (slow corner) | `scan_en` held at 1 | r32 | met |
| crossing and reset bounds | 6.667 ns (2.0: 7.5 ns) | met | met | r32 | met |
| port budgets (ns), skew at port registers | unchanged | 0.176 ns skew in `func`, every budget met | 0.175 ns | r32 | met |
| outer-loop latency | 17 cycles | 14 cycles | 14 cycles | r32, `test=workload` | met |
| observer pass | 332 cycles | 245 cycles | 245 cycles | r32, `test=workload` | met |
| die area, 3:2, release 2.0's footprint | 1,717,267 um2 | 1,716,034 um2, pins as release 2.0's | 1,716,034 um2 | r32 | met |
| static IR drop per rail, fed at the chip grid's crossings | 3% | 0.128% VSS, 0.107% VDD | 0.131%, 0.095% | r32 | met |
| slew, capacitance, fanout | Liberty, SDC | no pin over in either mode; the flow's report, with `scan_en` and `test_mode` free, lists none | no pin over; the flow's report lists one buffer | r32 | met |
| antenna, DRC, LVS | clean | clean | clean | r32 | met |
| netlist against RTL (`equiv`, `rtl`) | equal | pass | pass | r32 | met |
| cells | 64,000 | 40,779 logic cells (buffers and ties aside), 841,619 um2 of cells | 40,779, 836,593 um2 | r32 | met |
| bench at the period | pass | every run, 6.667 ns | every run, 7.5 ns | r32 | met |
| mutants, default draw; coverage | 85%, 70% control; 90% | 30 of 30, 20 of 20; 99.83% lines, 99.51% branches | the same at 7.5 ns | r32 | met |
| mutants, seeds 2 and 3 | 85%, 70% control | 28 and 27 of 30, 19 and 20 of 20 | 28 and 27, 19 and 20 | r32 | met |
| gate-level runs | pass | 24 of 24 | 24 of 24 | r32 | met |
| faults of the own checks and of the hold | all fail | 11 of 11 | 7 of 7 | r32 | met |
| power on the workload | reported | 46.30 mW | 41.67 mW | r32 | reported |
| timing models against the flat block | 5 ps more optimistic | within 0.5 ps | within 0.5 ps | r32, `make views-check` | met |
| own checks | pass | pass | pass | r32, r33 | met |

Open items: none. `signoff/pending` is empty.

Known weaknesses of release 3.0 that no check fails on:

- The clock slew at the typical corner is 139 ps against the 150 ps allowed,
  the closest margin of the release (102 ps in release 2.0).
- The SRAM macros' Liberty has no minimum period and the kit's data sheet
  gives none, so nothing checks the macros' cycle time at 150 MHz beyond their
  pulse widths (design review FR10).
- The clock gates' test input is `scan_en | test_mode`, and `test_mode` is
  constant in both sign-off modes (static for a whole test), so the sign-off
  never judges that net. The branch round's own check and the flow's final
  report, which free both inputs, judge it; they list no net over a limit.
- `scan_en` has a budget of 1 ns after the mean `core_clk` arrival at the
  registers, because its paths into the `fabric_clk` registers are held by the
  crossing bound of one compute period; the slow-corner slack there is
  +0.716 ns (integration notes, Release 3.0).
- The review of the bench repair left four findings on the bench code open
  for its next change (design review BR1, BR5 to BR7). The medium one: the
  integrator run's wait-state backstop counts an ERROR response's extra
  cycle, so a design that used the specification's full seven wait states
  would fail on a refused calibration write. This design takes five or six.
- At 6.667 ns the landing step of a hold write lies 4 ps after a core edge,
  inside the bench's 10 ps guard, so every placed write there is timed
  against one landing offset; the other is exercised at 7.5 and 7.3 ns.
- The flow's own `6_finish.rpt` reads nominal capacitance and is about 0.14 ns
  optimistic at the slow corner; closure was judged on `6_corners.rpt`, the
  repair round's report and the sign-off, which agree within 6 ps.
- Global route reads the outer loop's accumulators about 0.5 ns worse than the
  routed extraction (run r29), so attempts at this period are judged there
  with that offset in mind.

## Release 2.0

Release 2.0 is release 1.2's design in a die 15% smaller,
1604.16 x 1069.74 um (1,716,034 um2) against 1740.96 x 1160.46 um. It has
release 1.2's RTL, function, ports, pin sides, clocks, modes, bench and
limits, with the die area goal at 1,717,267 um2
(`signoff/bbf_compact.limits.toml`). Its netlist is a new synthesis of release
1.2's RTL with the flow's settings, and its layout is a new implementation from
the floorplan to the GDS (`flow/compact/`, variants `compact_base` and, after
the repair round, `compact`). The specification derives the outline, the
macro places, the pin stretches and the placement density (Release 2.0
floorplan), and the design review lists the plan's review before the first
placement (CR1 to CR8).

- The outline is the largest 3:2 die within the goal on the row and track
  grids. Release 1.2's netlist fills 66.5% of its core at sizing, against 56%
  in release 1.1.
- The first attempt (run r24) kept release 1.1's arrangement of the lanes, with
  the used pin ends of the two south lanes facing each other. Both lanes'
  pin-end logic then crowded one region, global routing went round it, and
  setup missed by 3.2 ns after the flow's repair. The second (run r25) mirrors
  lane 1 so that its used pins lie at its east end, moves the setpoint pins
  above the history macros and the estimate pins to the history channel's
  mouth, and met every target.
- `signoff/bbf_compact.toml` signs it off with the locked limits, the chip
  grid's feed points for its outline and faults for the own checks on its
  database. Its views are committed in `views/compact/`.

Release 2.0 is **signed off** in run r28. A clean clone of commit a8dd55c
with an empty build folder and an empty HOME rebuilt all three layouts with
`make -j2 signoff SIGNOFF_RUN_ARGS=--release` in 128 minutes and exited with
status 0: SIGNOFF PASS for `bbf_compact` (31 checks), `bbf` (31) and
`bbf_axishold` (32), and the project's own checks (scan shift, chain trace,
four-state reset, SRAM clock report, floorplan check) passed on all three
databases. Release 2.0's GDS, without its write dates, equals run r25's, and
releases 1.1's and 1.2's equal run r23's, so those layouts are unchanged (run
record r28). The figures below are run r25's, which r26 and r28 repeated
exactly. At that commit `signoff/pending` was empty, and `.ci/run` (`make
ci`) passed in a clean clone with an empty HOME in 11.5 minutes at commit
8170ef2.

| Target | Limit | Release 2.0 | Release 1.2 | Run | State |
|---|---|---|---|---|---|
| `core_clk` setup, slow corner, 5% OCV, 0.22 ns uncertainty | 7.5 ns | +0.232 ns slack | +0.063 ns slack | r25 | met |
| hold, every corner and mode | 0 ns | +0.053 ns (fast corner) | +0.047 ns | r25 | met |
| outer-loop latency | 17 cycles | 14 cycles | 14 cycles | r25, `test=workload` | met |
| observer pass | 332 cycles | 245 cycles | 245 cycles | r25, `test=workload` | met |
| die area, 3:2 | 1,717,267 um2 | 1,716,034 um2 (ratio 1.4996) | 2,020,314 um2 | r25 | met |
| static IR drop per rail, fed at the chip grid's crossings | 3% | 0.131% VSS, 0.095% VDD | 0.112% VSS, 0.080% VDD | r25 | met |
| slew, capacitance, fanout | Liberty, SDC | no pin over | no pin over | r25 | met |
| antenna | kit rules | no net over | no net over | r25 | met |
| netlist against RTL (`equiv`, `rtl`) | equal | pass | pass | r25 | met |
| DRC and LVS | clean | clean | clean | r25 | met |
| cells | 64,000 | 53,589 placed, 40,779 logic | 53,956, 40,779 | r25 | met |
| mutants, default draw | 85%, 70% control | 30 of 30, 20 of 20 | the same | r25 | met |
| coverage | 90% | 99.83% lines, 99.51% branches | the same | r25 | met |
| timing models against the flat block, every group and corner | 5 ps more optimistic | within 0.5 ps | within 0.5 ps | r25, `make views-check` | met |
| own checks | pass | pass | pass | r25 | met |

Release 1.2 against release 2.0, from the sign-off reports (release 1.2 from
run r23, release 2.0 from run r25):

| Figure | Release 1.2 | Release 2.0 |
|---|---|---|
| die | 2,020,314 um2 | 1,716,034 um2 (-15.1%) |
| cells and macros over the core, placed | 59.9% | 71.0% |
| cells and macros over the core, routed | 64.1% | 75.6% |
| setup slack, slow corner | +0.063 ns | +0.232 ns |
| hold slack, fast corner | +0.047 ns | +0.053 ns |
| power on the workload | 41.13 mW | 41.67 mW |
| routed wire length | 2,448,986 um | 2,364,299 um |
| static IR drop, worst rail | 0.112% | 0.131% |
| cells placed (logic cells) | 53,956 (40,779) | 53,589 (40,779) |
| clock insertion, slow corner (mean at the registers) | 2.138 ns | 2.212 ns |
| worst setup paths | outer loop's accumulator into the amplitude integrator (the ECO's clamp), configuration read mux | lane 0's run flag into the configuration read data, `bm_trigger` into the staged registers' clock gate enable, configuration read mux |

Open items of this release: none.

Known weaknesses of release 2.0 that no check fails on:

- Its layout is new, so release 1.2's repair history does not carry over. The
  base flow left 18 ps of fast-corner hold, one slew and two fanout misses to
  the repair round (run record r25), which cleared them. The repair round's
  own report still shows one buffer at fanout 9 and 0.32 pF where the
  sign-off reads fanout 8 within its limits.
- The history channel is the busiest place left: the worst detours in the
  placed design's global route (about 1.2 mm) are the history's read select
  and read words in it (run record r25).
- The blockages of 50% density at the lanes' used pin edges were meant to
  keep room there for the SRAM inputs' hold buffers and tie cells, but the
  detailed placer reads them as full keep-outs, so in release 2.0's layout the
  four rows beyond each lane's used pins (19,806 um2 in all) hold no cell. Run
  r27 took the floorplan to global route without them and found them not
  needed: as clean a global route, 0.2% less wire, setup 21 ps better after
  repair, and fewer hold buffers nearer their pins. Release 2.0 keeps them,
  since its layout is signed off with them; the routed effect of leaving them
  out is not measured.
- Everything listed for release 1.2.1 below that concerns the bench, the
  views and the kit (density fill, partial metal area, scan capture) holds for
  release 2.0 as well.

## Release 1.2.1

Release 1.2.1 has the design and the layouts of release 1.2 and changes
three things:

- The top-level bench and its cases. Nine survivors of the mutant draws with
  seeds 2 and 3 are now caught (case `extremes`, late first words in
  `test=framing`, reset release and `test_mode` checks, `hrdata` hold, lane
  aliases, odd monitor words), and the patched bench places six hold writes in
  each of the cycle before a trigger, the trigger's own cycle and the cycle
  after (review finding AH2, verification document).
- The timing models. `write_timing_model` ignores the sign-off's 5% derate
  and writes clock-to-output from the longest path, so each corner now has a
  late model (`bbf_CORNER.lib`, read with `-max`) and an early one
  (`bbf_CORNER_min.lib`, `-min`), fitted port by port to the flat block with
  the derate (`scripts/views_models.sh`). `make views-check` reads both
  releases and finds every boundary group within 0.5 ps of the flat block;
  the writer's models were up to 0.108 ns optimistic, and 1.969 ns on the
  reset ports' bound (integration notes, Views).
- The specification gives the estimates at a trigger that abandons a running
  pass by edge: one loaded at edge 0 counts for the previous bunch, and none
  is loaded at edges 1 and 2 (specification, Stall). The earlier text spoke
  of the trigger cycle and the one after it, and the bench met the case only
  with its new framing stimulus.

The ECO's patch is now two files, `eco/axishold/rtl.patch`, which alone
enters the layout's stage keys, and `eco/axishold/verification.patch` (model,
bench, cases, unit benches, fault patches), so a bench change rebuilds no
layout. `make` applies both to a copy of the tree in `build/axishold/tree`.

Release 1.2.1 is **signed off** in run r23. On a new machine, where run r22's
build folder no longer existed, a clean clone with an empty build folder and
an empty HOME rebuilt both layouts (80 minutes at eight threads). The views
that they gave with r22's views script were the same byte for byte as r22's
committed LEF and models of both releases; r22 recorded no GDS checksum, so
r23's are given in its record. `make signoff SIGNOFF_RUN_ARGS=--release` at
commit a3c3c49 found every layout and view stage up to date and gave SIGNOFF
PASS for both configurations (`signoff` 1.6d): `signoff/bbf.toml` with 31
checks passed and `signoff/bbf_axishold.toml` with 32, `frozen` among them.
The project's own checks (scan shift through every chain, chain trace,
four-state reset, SRAM clock, floorplan) passed on both databases. `lock` has
nothing to compare in a clone without the locked folder beside it; `signoff
lock` in the working tree gave LOCK PASS, `signoff/pending` was empty, and
`.ci/run` (`make ci`) passed in a clean clone with an empty HOME in 11
minutes at commit 59e348d.

| Target | Limit | Release 1.2.1 (1.2 layout) | Release 1.1 | Run | State |
|---|---|---|---|---|---|
| `core_clk` setup, slow corner | 7.5 ns | +0.063 ns slack | +0.469 ns slack | r23 | met |
| hold, every corner and mode | 0 ns | +0.047 ns (fast corner) | +0.047 ns | r23 | met |
| outer-loop latency | 17 cycles | 14 cycles | 14 cycles | r23, `test=workload` | met |
| observer pass | 332 cycles | 245 cycles | 245 cycles | r23, `test=workload` | met |
| die area (locked at RTL freeze) | 2,020,315 um2 | 2,020,314 um2 | 2,020,314 um2 | r23 | met |
| static IR drop per rail, fed at the chip grid's crossings | 3% | 0.112% VSS, 0.080% VDD | the same | r23 | met |
| slew, capacitance, fanout | Liberty, SDC | no pin over | no pin over | r23 | met |
| antenna | kit rules | no net over | no net over | r23 | met |
| netlist against RTL (`equiv`, `rtl`) | equal | pass (patched RTL) | pass | r23 | met |
| DRC and LVS | clean | clean | clean | r23 | met |
| mutants, default draw | 85%, 70% control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | r23 | met |
| mutants, draws with seeds 2 and 3 | 85%, 70% control | 28 and 27 of 30; 19 and 20 of 20 | 28 and 28 of 30; 19 and 20 of 20 | r23 | met |
| coverage | 90% | 99.83% lines, 99.51% branches | 99.83%, 99.50% | r23 | met |
| hold-logic faults caught by the bench | all | 12 of 12 | -- | r23 | met |
| frozen: ports, pins, outline, supply straps, clock tree, placement | unchanged | unchanged but the listed cells | -- | r23 | met |
| cells added, removed, resized; nets rerouted | 2,160, 2,160, 86; 6,900 | 1,894, 1,388, 9; 4,676 | -- | r23 | met |
| timing models against the flat block, every group and corner | 5 ps more optimistic | within 0.5 ps | within 0.5 ps | r23, `make views-check` | met |
| own checks | pass | pass | pass | r23 | met |
| power, workload | none | 41.13 mW | 41.09 mW | r23 | figure |

The frozen check compares the ECO's final database with release 1.1's. The
ports, pin shapes and order, outline, TopMetal1 straps and vias, clock tree
and placement are unchanged except for the ECO's own list: the 1,388 cells of
the old cones that it removed, its four added registers on existing clock
leaves, and three cells that its repairs resized and moved (run record r22,
with a picture of the added cells, `runs/r22_added_cells.png`).

Release 1.2 adds the outer loop's axis holds to release 1.1: ENABLE bits 2
and 3 hold the amplitude or the phase axis (integrator and setpoint), so that
commissioning can set up each axis alone, and bits 11:10 read their active
copies (interface specification, Setpoint link). It is built as a functional
ECO on release 1.1's routed database. The patched RTL is synthesized with the
flow's settings, and the cones of the 112 registers that it changes or adds
(1,722 cells) are copied into the routed block with every other cell locked
(`scripts/cone_transplant.py`, `scripts/functional_eco.tcl`). The repair round
of every build then runs twice on the ECO's extraction, again with unresized
cells locked (`scripts/functional_eco_repair.tcl`). The ECO has its own
sign-off configuration, `signoff/bbf_axishold.toml`, with the same locked
limits, a `[frozen]` table and bounds on the cells and nets that it changes.
Release 1.2 was signed off in run r22 at commit 4099ad2.

Release 1.1 stays buildable: `make signoff` builds it first (variant `eco`,
views in `build/views/eco/`, committed in `views/`) and signs it off with
`signoff/bbf.toml`, then builds and signs off the ECO on its database
(variant `axishold`, views in `build/axishold/tree/build/views/axishold/`,
committed in `views/axishold/`). `make eco-gds views` builds release 1.1
alone.

Open items of this release: none.

Known weaknesses that no check fails on:

- The ECO's slow-corner setup margin is small (+0.063 ns), against +0.469 ns in
  release 1.1. The transplanted cones are placed by the global placer among
  fixed cells and routed round the existing wires, and the two repair rounds
  close them only just (run records r21 and r22).
- The registers that the patch changes are listed by name from the patch, not
  found by a tool. The sign-off's `equiv` check proves the ECO's netlist equal to
  the patched RTL's, so a missing register would fail it.
- The frozen check's exceptions are the ECO's own lists of the cells that it
  removed, added to the clock tree or moved, included from the build
  (`build/axishold_frozen.toml`), so the check holds every other cell.
- Six mutants of the draws with seeds 2 and 3 survive, each with its reason
  in the verification document: four change no output (a schedule decode at a
  step that loads nothing, a read that no output uses, a flush copy without
  reset that is reloaded at every edge, a MAC's last flag whose extra result
  is never used), one was proved equivalent in another draw, and one is bit 10
  of the bunch counter, which needs 1,024 passes.
- The hold-write check of the patched bench infers where a write lands from
  the staged-write rule, assuming that every compute-side write crosses in the
  same number of core edges at a given clock phase.
- The timing models are fitted with a constant for each arc at the port
  budgets' 10 fF load, so at another load each table's slope is the writer's.
  The reset ports' recovery arcs are fitted to their bound, which ignores
  clock latency, so a chip that times them against the clock sees them
  pessimistic by the insertion delay (1.97 ns for `core_clk` at the slow
  corner). The fitted models were read by OpenSTA only.
- `flow/scripts/bbf_rc.tcl`, `clock_fanout.tcl`, `final_corners.tcl`,
  `layer_rc.tcl` and `synth_canonicalize.tcl` still open with a summary of
  their steps: `flow/` is frozen for release 1.1, so only `scripts/` and the
  test scripts were restyled.
- From release 1.1: the base flow leaves 32 ps of fast-corner hold, one buffer
  over the fanout limit through antenna diodes, and two nets just over 300 fF
  to the repair round (run records r16 and r18); the abstract LEF gives no
  partial metal area, and the layout has no density fill (integration notes,
  Outline, pins and layers); the scan shift simulation does not simulate
  capture or the SRAMs.

## Release 1.1

Release 1.1 was signed off in run r19 at commit f5274d9 (`signoff run
signoff/bbf.toml -D variant=eco --release`, SIGNOFF PASS, 32 checks) on the
database of run r18, one `make signoff` in a clean clone from an empty build
folder. Its figures are in the table above. Since then the sign-off feeds the
supply nets only where the chip's TopMetal2 grid crosses the block's straps
(run r20, integration notes, Supply): the worst drop rose from 0.942 to
0.962 mV on VDD and from 1.334 to 1.349 mV on VSS.

## Building and testing

The test command is

    make ci

It runs the model's tests, the unit benches, the four-state reset check,
`signoff run signoff/bbf.toml --only lock,design,bench,coverage,mutants`, the
same for release 1.2's patched tree (`make axishold-function`: its model
tests, the outer-loop and control unit benches, and `signoff run
signoff/bbf_axishold.toml --only design,bench,coverage,mutants`), then
the design check and the bench of release 3.0 at 6.667 ns (`make
fast-function`), then
release 3.0's synthesis and flow through placement, `signoff run --early` on
its placed database and the floorplan check held to its targets. CI places
release 3.0 only: releases 1.1, 1.2 and 2.0 are frozen layouts whose flow
settings release 3.0 shares, and placing them would take CI past its 20
minutes. `make place early check-floorplan` and `make compact-place
compact-early compact-check-floorplan` still place them.

`make signoff` runs synthesis, the flow to GDS, the repair round, the hand-off
views, `signoff run` and the project's own checks for release 1.1, and then
the ECO (patched tree, synthesis of the patch, transplant, two repair rounds,
GDS and views) with its own `signoff run` and own checks for release 1.2, and
release 2.0 (synthesis of the patched tree, flow to GDS, repair round, views)
with `signoff run signoff/bbf_compact.toml` and its own checks, and release
3.0 (synthesis of the patched tree, flow to GDS, repair round, branch and
scan-enable rounds, which `make fast-branches` runs alone, views) with
`signoff run signoff/bbf_fast.toml` and its own checks.
`make -j2 signoff` builds release 1.1 and release 2.0 side by side.
`make views`, `make axishold-views`, `make compact-views` and `make fast-views` build each release's views alone (GDS,
abstract LEF, Liberty and SPEF for each corner, netlist, SDC of each mode),
and `make views-check` reads all four releases' as the chip would. Each stage saves
its database under `build/flow/` (the ECO's under
`build/axishold/tree/build/flow/`) and reruns only when the content of its
inputs changes. Every stage runs at eight threads (`NUM_CORES` in the
Makefile), so that a run repeats exactly. From a clean checkout release 1.1
took 44 minutes and the ECO 29 minutes on a 15-core machine (run r22; both
together 80 minutes in run r23), and
`make signoff SIGNOFF_RUN_ARGS=--release` gives the release run.
`make compact-noblock-grt` repeats run r27, release 2.0's floorplan without
the pin-edge blockages to global route, in a flow variant of its own.

Tools the project needs: `signoff` (the project's sign-off command; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, rsync and
patch, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Documents

- doc/specification.rst: the design, arithmetic, pipelines, floorplan, RTL freeze
- doc/interface.rst: ports, register map, ordering rules
- doc/integration.rst: views, connection, timing and test at the chip
- doc/verification.rst: model, testbench, coverage, mutants, own checks
- doc/design_review.rst: review findings and what covers each
- runs/: the run table and records
- eco/axishold/: the patches of release 1.2 and the registers that it changes
- flow/compact/: release 2.0's outline, macro places, pins and settings
- flow/fast/: release 3.0's settings, pin places, clock-gate enable move
