# power recovery: the workload's power in the main and power mode func_hi_7200 (clk_mc_hi at 900 MHz),
# at most 84% of the 64.09 mW that the DDR5-7200 grade draws on the same workload

[[goal]]
figure = "power_mw"
max = 54.0
