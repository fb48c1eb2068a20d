kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

[[goal]]
figure = "bench_frame_cycles"
max = 49500

[[goal]]
figure = "die_area_um2"
max = 9000000
