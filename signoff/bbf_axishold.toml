# the locked limits, the chip grid's feed points, and the ECO's own list of the cells that
# it removed, added to the clock tree or resized (written by make axishold; until then it
# holds no exception)
include = ["signoff/bbf.limits.toml", "signoff/bbf_power_sources.toml", "build/axishold_frozen.toml"]
design = "design.json"

[vars]
variant = "axishold"

[files]
synth = "build/flow/results/ihp-sg13g2/bbf/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bbf/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bbf/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbf_shift.sdc"]

# clock, reset and scan ports, and the function ports in shift mode, at the same drive and load
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "fabric_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = "bm_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sp_*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 10

[[timing.port]]
name = "est_*"
modes = ["shift"]
output_ns = [0.0, 3.75]
load_ff = 10

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports with scan_out tied low, and scan_en and test_mode are 0 in functional mode"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave serves NONSEQ and SEQ alike, so only htrans[1] tells a transfer from IDLE or BUSY"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_regs.access_done", "u_regs.access_idle"]
reason = "four-phase request and acknowledge of the configuration crossing, each through a two-stage bbf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_wdata"]
reason = "access payload, loaded only when a request starts and held until the synchronized acknowledge; the compute side captures it when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "read data and error flag, loaded before access_done rises and held until the request falls; the slave takes them when the synchronized done rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "compute reset, asserted asynchronously and released through bbf_reset_sync in the compute domain and, for the slave's view of the compute domain, in the fabric domain"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
modes = ["func"]
reason = "the AHB reset is released synchronously to fabric_clk by the bus; it resets the slave's address-phase registers (held, hreadyout) directly so that a transfer in the first cycle after reset is taken, and its release there is timed as recovery; every other fabric register is reset through bbf_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode drives every reset net from its port, which the tester holds inactive while the chains shift"

# The block has over 10,000 cells, so the kit's extra DRC rules are left out here as
# at a release, where they take over an hour on one core each.
[decks]
extra_rules = false

# faults for the project's own checks
[[fault]]
name = "crossed_scan_chains"
build = "openroad -no_init -exit -threads 4 tests/faults/crossed_scan_chains.tcl"
command = "bash tests/scan/run.sh build/flow/results/ihp-sg13g2/bbf/axishold/6_final.odb build/flow/reports/ihp-sg13g2/bbf/axishold/scan_chains.txt"
says = "not returned, bit"
needs = ["build/flow/results/ihp-sg13g2/bbf/axishold/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/axishold/scan_chains.txt"]

[[fault]]
patch = "tests/faults/unreset_ready_pin.patch"
command = "bash tests/xcheck/run.sh"
says = "fe_ready       UNKNOWN"

[[fault]]
name = "sram_clock_on_root"
build = "openroad -no_init -exit -threads 4 tests/faults/sram_clock_on_root.tcl"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/axishold/6_final.odb openroad -no_init -exit -threads 4 scripts/sram_clock.tcl"
says = "A_CLK hangs on the clock port"
needs = ["build/flow/results/ihp-sg13g2/bbf/axishold/6_final.odb"]

[[fault]]
patch = "tests/faults/signal_layers_to_topmetal1.patch"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/axishold/6_final.odb BBF_CONFIG=flow/config.mk BBF_SIZING_REPORT=build/flow/reports/ihp-sg13g2/bbf/axishold/floorplan_size.rpt openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl"
says = "MISS  signal layers Metal2 to TopMetal1"
needs = ["build/flow/results/ihp-sg13g2/bbf/axishold/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/axishold/floorplan_size.rpt"]

[[fault]]
name = "flipped_lane_macro"
build = "openroad -no_init -exit -threads 4 tests/faults/flipped_lane_macro.tcl"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/axishold/6_final.odb BBF_CONFIG=flow/config.mk BBF_SIZING_REPORT=build/flow/reports/ihp-sg13g2/bbf/axishold/floorplan_size.rpt openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl"
says = 'MISS  u_observer.lanes\[2\].observer_lane.memory.macro pin edge faces the middle'
needs = ["build/flow/results/ihp-sg13g2/bbf/axishold/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/axishold/floorplan_size.rpt"]

[[fault]]
name = "crossed_scan_chains_traced"
build = "openroad -no_init -exit -threads 4 tests/faults/crossed_scan_chains.tcl"
command = "BBF_ODB=build/flow/results/ihp-sg13g2/bbf/axishold/6_final.odb BBF_CHAINS=build/flow/reports/ihp-sg13g2/bbf/axishold/scan_chains.txt openroad -no_init -exit -threads 4 flow/scripts/scan_check.tcl"
says = "MISS  chain 4"
needs = ["build/flow/results/ihp-sg13g2/bbf/axishold/6_final.odb", "build/flow/reports/ihp-sg13g2/bbf/axishold/scan_chains.txt"]

# mutants of the axis-hold logic, each caught by the bench
[[fault]]
patch = "tests/faults/hold_ignored_amplitude_integrator.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_ignored_phase_integrator.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_ignored_amplitude_setpoint.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_ignored_phase_setpoint.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_axes_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_taken_on_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_kept_over_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_request_kept_over_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_not_written.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_readback_requested.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_readback_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_over_inactive_clear.patch"
fails = "bench"

# the two timing faults that the hold writes placed round the trigger are there to catch
[[fault]]
patch = "tests/faults/hold_bypass_to_trigger.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_taken_late.patch"
fails = "bench"

# what the ECO must leave as release 1.1 built it
# The exceptions come from the ECO's own lists (build/axishold_frozen.toml): the cells of
# the old cones that the transplant removed, its four added registers, which join the
# clock tree's leaves, and the cells that its repair rounds resized.
[frozen]
start = "build/release-1.1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "the ECO replaces the cones of the changed registers, adds four registers on existing clock leaves, and resizes cells on the new paths"

# bounds on the change, from the patch's synthesized cones (1,722 cells and 4 registers):
# added cells a quarter above the cones, for the repair's buffers; removed cells the same,
# since the old cones implement nearly the same logic; resized cells a twentieth of the
# cones; rerouted nets four times the cones, for each new cell's nets and the neighbours
# that the detailed router moves
[[goal]]
figure = "cells_added"
max = 2160

[[goal]]
figure = "cells_removed"
max = 2160

[[goal]]
figure = "cells_resized"
max = 86

[[goal]]
figure = "nets_rerouted"
max = 6900

# committed hand-off views of release 1.2, held to the ECO's layout
[[rebuilt]]
committed = "views/axishold/bbf.lef"
built = "build/views/axishold/bbf.lef"

[[rebuilt]]
committed = "views/axishold/bbf_slow.lib"
built = "build/views/axishold/bbf_slow.lib"

[[rebuilt]]
committed = "views/axishold/bbf_typ.lib"
built = "build/views/axishold/bbf_typ.lib"

[[rebuilt]]
committed = "views/axishold/bbf_fast.lib"
built = "build/views/axishold/bbf_fast.lib"

[[rebuilt]]
committed = "views/axishold/bbf_slow_min.lib"
built = "build/views/axishold/bbf_slow_min.lib"

[[rebuilt]]
committed = "views/axishold/bbf_typ_min.lib"
built = "build/views/axishold/bbf_typ_min.lib"

[[rebuilt]]
committed = "views/axishold/bbf_fast_min.lib"
built = "build/views/axishold/bbf_fast_min.lib"
