kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
# the block's share of the 3% static IR drop per rail; the chip's grid above the feed points takes the other 1.5%
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.3529
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.port]]
name = "snap_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.7]
load_ff = 20.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
load_ff = 20.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_out_interval_cycles"
max = 8.0

[[goal]]
figure = "bench_max_out_latency_cycles"
max = 17.0

# 2:1 outline at 65% starting utilization, about 25% below the A0 die
[[goal]]
figure = "die_area_um2"
min = 1690000.0
max = 1770000.0
