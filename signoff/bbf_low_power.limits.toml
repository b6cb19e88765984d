kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[power]
workload = "test=workload"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.667

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "bm_*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sp_*"
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 10

[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [0.0, 3.75]
load_ff = 10

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_outer_latency_cycles"
max = 17

[[goal]]
figure = "bench_pass_cycles"
max = 332

[[goal]]
figure = "die_area_um2"
max = 1717267

[[goal]]
figure = "power_mw"
max = 41.6
