kind = "block"
kit = "ihp-sg13g2"
cells = 144000

[limits]
ir_drop_pct = 2

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.451

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_sustained_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_offset_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_decode_build_cycles"
max = 4000

[[goal]]
figure = "bench_equal_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_delta_beats_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 3530500
