# release 2.0, the compact derivative: the locked limits and the chip grid's feed points
# for its outline, which scripts/power_sources.tcl writes
include = ["signoff/bbf_compact.limits.toml", "signoff/bbf_compact_power_sources.toml", "signoff/bbf_compact_shared.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/bbf/compact/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bbf/compact/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbf_shift.sdc"]

# faults for the project's own checks, on the derivative's database
[[fault]]
name = "crossed_scan_chains"
build = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb BBF_CHAINS=build/flow/reports/ihp-sg13g2/bbf/compact/scan_chains.txt openroad -no_init -exit -threads 4 tests/faults/layout/crossed_scan_chains.tcl"
command = "bash tests/scan/run.sh build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb build/flow/reports/ihp-sg13g2/bbf/compact/scan_chains.txt"
says = "not returned, bit"
needs = ["build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/compact/scan_chains.txt"]

[[fault]]
name = "crossed_scan_chains_traced"
build = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb BBF_CHAINS=build/flow/reports/ihp-sg13g2/bbf/compact/scan_chains.txt openroad -no_init -exit -threads 4 tests/faults/layout/crossed_scan_chains.tcl"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb BBF_CHAINS=build/flow/reports/ihp-sg13g2/bbf/compact/scan_chains.txt openroad -no_init -exit -threads 4 flow/scripts/scan_check.tcl"
says = "MISS  chain 4"
needs = ["build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/compact/scan_chains.txt"]

[[fault]]
patch = "tests/faults/unreset_ready_pin.patch"
command = "bash tests/xcheck/run.sh"
says = "fe_ready       UNKNOWN"

[[fault]]
name = "sram_clock_on_root"
build = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb openroad -no_init -exit -threads 4 tests/faults/layout/sram_clock_on_root.tcl"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb openroad -no_init -exit -threads 4 scripts/sram_clock.tcl"
says = "A_CLK hangs on the clock port"
needs = ["build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb"]

[[fault]]
patch = "tests/faults/signal_layers_to_topmetal1.patch"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb BBF_CONFIG=flow/compact/config.mk BBF_SIZING_REPORT=build/flow/reports/ihp-sg13g2/bbf/compact/floorplan_size.rpt openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl"
says = "MISS  signal layers Metal2 to TopMetal1"
needs = ["build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/compact/floorplan_size.rpt"]

[[fault]]
name = "flipped_lane_macro"
build = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb openroad -no_init -exit -threads 4 tests/faults/layout/flipped_lane_macro.tcl"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb BBF_CONFIG=flow/compact/config.mk BBF_SIZING_REPORT=build/flow/reports/ihp-sg13g2/bbf/compact/floorplan_size.rpt openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl"
says = 'MISS  u_observer.lanes\[2\].observer_lane.memory.macro pin edge faces the middle'
needs = ["build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/compact/floorplan_size.rpt"]

[[fault]]
name = "lane_off_east_edge"
build = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb openroad -no_init -exit -threads 4 tests/faults/layout/lane_off_east_edge.tcl"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb BBF_CONFIG=flow/compact/config.mk BBF_SIZING_REPORT=build/flow/reports/ihp-sg13g2/bbf/compact/floorplan_size.rpt openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl"
says = 'MISS  u_observer.lanes\[1\].observer_lane.memory.macro flush with the east core edge'
needs = ["build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/compact/floorplan_size.rpt"]

# committed hand-off views of release 2.0, held to its layout
[[rebuilt]]
committed = "views/compact/bbf.lef"
built = "build/views/compact/bbf.lef"

[[rebuilt]]
committed = "views/compact/bbf_slow.lib"
built = "build/views/compact/bbf_slow.lib"

[[rebuilt]]
committed = "views/compact/bbf_typ.lib"
built = "build/views/compact/bbf_typ.lib"

[[rebuilt]]
committed = "views/compact/bbf_fast.lib"
built = "build/views/compact/bbf_fast.lib"

[[rebuilt]]
committed = "views/compact/bbf_slow_min.lib"
built = "build/views/compact/bbf_slow_min.lib"

[[rebuilt]]
committed = "views/compact/bbf_typ_min.lib"
built = "build/views/compact/bbf_typ_min.lib"

[[rebuilt]]
committed = "views/compact/bbf_fast_min.lib"
built = "build/views/compact/bbf_fast_min.lib"
