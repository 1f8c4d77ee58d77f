kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeregfile_64x64 = 0.8 }

[[timing.clock]]
name = ["clk_mc_hi"]
modes = ["func_hi", "func_lo"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = ["clk_mc_lo"]
modes = ["func_hi", "func_lo"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk_mc"]
modes = ["func_hi"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = ["clk_mc"]
modes = ["func_lo"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func_hi", "func_lo"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["host_*"]
modes = ["func_hi", "func_lo"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["fast_*"]
modes = ["func_hi", "func_lo"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["slow_*"]
modes = ["func_hi", "func_lo"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["ahb_*"]
modes = ["func_hi", "func_lo"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_hit_write_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_hit_read_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 27200
