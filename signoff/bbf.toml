include = "signoff/bbf.limits.toml"
design = "design.json"

[vars]
variant = "base"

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
