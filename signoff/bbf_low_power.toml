# release 3.1, the 150 MHz grade at release 2.0's power: the locked limits, the
# chip grid's feed points of the outline, and the settings shared with release 2.0
include = ["signoff/bbf_low_power.limits.toml", "signoff/bbf_compact_power_sources.toml", "signoff/bbf_compact_shared.toml"]
# design.json with core_clk at 6.667 ns, so that the bench runs at the grade's period
# (written by scripts/design_at_period.py when make renews the patched tree)
design = "build/design_fast.json"

# the routed database of release 3.1
[vars]
variant = "low_power"

[files]
synth = "build/flow/results/ihp-sg13g2/bbf/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bbf/$variant/6_final.gds"

# both modes at the grade's compute period, which also bounds the crossings and resets
[[mode]]
name = "func"
sdc = ["constraints/bbf_func.sdc"]
vars = { BBF_CORE_PERIOD = "6.667" }

# shift times scan_en from its port, so that its tree is checked; release 2.0 holds it at 1
[[mode]]
name = "shift"
sdc = ["constraints/bbf_fast_shift.sdc"]
vars = { BBF_CORE_PERIOD = "6.667" }

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"

# the locked bench with test_mode pulsed while checked passes run, against the gates' load conditions
[[extra_bench]]
top = "bbf_gates_tb"
files = ["tb/bbf_tb.sv", "tests/gates/bbf_gates_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lane_access", "+test=commit +seed=4"]

# RECIP_COUNT during a stall and HISTORY for a pass that completes at the trigger edge,
# where release 3.0 breaks the specification
[[extra_bench]]
top = "bbf_defects_tb"
files = ["tests/defects/bbf_defects_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=recip_count", "+test=history_edge"]

# faults for the project's own checks, on the database that variant names
[[fault]]
name = "crossed_scan_chains"
build = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb BBF_CHAINS=build/flow/reports/ihp-sg13g2/bbf/$variant/scan_chains.txt openroad -no_init -exit -threads 4 tests/faults/layout/crossed_scan_chains.tcl"
command = "bash tests/scan/run.sh build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb build/flow/reports/ihp-sg13g2/bbf/$variant/scan_chains.txt"
says = "not returned, bit"
needs = ["build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/$variant/scan_chains.txt"]

[[fault]]
name = "crossed_scan_chains_traced"
build = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb BBF_CHAINS=build/flow/reports/ihp-sg13g2/bbf/$variant/scan_chains.txt openroad -no_init -exit -threads 4 tests/faults/layout/crossed_scan_chains.tcl"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb BBF_CHAINS=build/flow/reports/ihp-sg13g2/bbf/$variant/scan_chains.txt openroad -no_init -exit -threads 4 flow/scripts/scan_check.tcl"
says = "MISS  chain 4"
needs = ["build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/$variant/scan_chains.txt"]

[[fault]]
patch = "tests/faults/unreset_ready_pin.patch"
command = "bash tests/xcheck/run.sh"
says = "fe_ready       UNKNOWN"

[[fault]]
name = "sram_clock_on_root"
build = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb openroad -no_init -exit -threads 4 tests/faults/layout/sram_clock_on_root.tcl"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb openroad -no_init -exit -threads 4 scripts/sram_clock.tcl"
says = "A_CLK hangs on the clock port"
needs = ["build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb"]

[[fault]]
patch = "tests/faults/signal_layers_to_topmetal1.patch"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb BBF_CONFIG=flow/$variant/config.mk BBF_SIZING_REPORT=build/flow/reports/ihp-sg13g2/bbf/$variant/floorplan_size.rpt openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl"
says = "MISS  signal layers Metal2 to TopMetal1"
needs = ["build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/$variant/floorplan_size.rpt"]

[[fault]]
name = "flipped_lane_macro"
build = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb openroad -no_init -exit -threads 4 tests/faults/layout/flipped_lane_macro.tcl"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb BBF_CONFIG=flow/$variant/config.mk BBF_SIZING_REPORT=build/flow/reports/ihp-sg13g2/bbf/$variant/floorplan_size.rpt openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl"
says = 'MISS  u_observer.lanes\[2\].observer_lane.memory.macro pin edge faces the middle'
needs = ["build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/$variant/floorplan_size.rpt"]

[[fault]]
name = "lane_off_east_edge"
build = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb openroad -no_init -exit -threads 4 tests/faults/layout/lane_off_east_edge.tcl"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb BBF_CONFIG=flow/$variant/config.mk BBF_SIZING_REPORT=build/flow/reports/ihp-sg13g2/bbf/$variant/floorplan_size.rpt openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl"
says = 'MISS  u_observer.lanes\[1\].observer_lane.memory.macro flush with the east core edge'
needs = ["build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/$variant/floorplan_size.rpt"]

[[fault]]
name = "trigger_pin_moved"
build = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb openroad -no_init -exit -threads 4 tests/faults/layout/trigger_pin_moved.tcl"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb BBF_CONFIG=flow/$variant/config.mk BBF_SIZING_REPORT=build/flow/reports/ihp-sg13g2/bbf/$variant/floorplan_size.rpt openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl"
says = "signal pins at release 2.0's places (views/compact/bbf.lef) bm_trigger"
needs = ["build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/$variant/floorplan_size.rpt"]

[[fault]]
name = "sram_clock_late"
build = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb openroad -no_init -exit -threads 4 tests/faults/layout/sram_clock_late.tcl"
command = "BBF_SRAM_CLOCK_NOT_LATE=1 BBF_ODB=build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb openroad -no_init -exit -threads 4 scripts/sram_clock.tcl"
says = "MISS  u_observer.lanes[1].observer_lane.memory.macro/A_CLK at the slow corner"
needs = ["build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb"]

# the hold write that lands in the trigger's cycle, at the grade's period: taken by
# that trigger's own bunch, or taken a cycle late
[[fault]]
patch = "tests/faults/hold_bypass_to_trigger.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_taken_late.patch"
fails = "bench"

# a gated field entry that misses its first load, against release 3.0 in lockstep
[[fault]]
patch = "tests/faults/lockstep_missed_load.patch"
command = "bash tests/lockstep/run.sh"
says = "LOCKSTEP MISS"

# a lane-memory enable register cleared as the reset is asserted, between clock edges
[[fault]]
patch = "tests/faults/sram_control_async_reset.patch"
command = "bash tests/sram_controls/run.sh"
says = "MISS  u_observer.lanes[0].observer_lane.memory.macro/A_MEN <- async u_observer.host_pending"

# committed hand-off views of release 3.1, held to its layout
[[rebuilt]]
committed = "views/low_power/bbf.lef"
built = "build/views/low_power/bbf.lef"

[[rebuilt]]
committed = "views/low_power/bbf_slow.lib"
built = "build/views/low_power/bbf_slow.lib"

[[rebuilt]]
committed = "views/low_power/bbf_typ.lib"
built = "build/views/low_power/bbf_typ.lib"

[[rebuilt]]
committed = "views/low_power/bbf_fast.lib"
built = "build/views/low_power/bbf_fast.lib"

[[rebuilt]]
committed = "views/low_power/bbf_slow_min.lib"
built = "build/views/low_power/bbf_slow_min.lib"

[[rebuilt]]
committed = "views/low_power/bbf_typ_min.lib"
built = "build/views/low_power/bbf_typ_min.lib"

[[rebuilt]]
committed = "views/low_power/bbf_fast_min.lib"
built = "build/views/low_power/bbf_fast_min.lib"
