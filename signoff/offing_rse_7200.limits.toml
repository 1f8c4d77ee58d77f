# DDR5-7200 speed grade: clk_mc_hi at 900 MHz (1:4), in the mode func_hi_7200 beside the three modes of
# offing_rse.limits.toml; budgets are the same shares of the clk_mc period, uncertainty 3% of it

[[timing.clock]]
name = ["clk_mc_hi"]
modes = ["func_hi_7200"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = ["clk_mc"]
modes = ["func_hi_7200"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = ["clk_mc_lo"]
modes = ["func_hi_7200"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func_hi_7200"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = ["host_*"]
modes = ["func_hi_7200"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["fast_*"]
modes = ["func_hi_7200"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["slow_*"]
modes = ["func_hi_7200"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["ahb_*"]
modes = ["func_hi_7200"]
input_pct = [0, 50]
output_pct = [0, 50]
