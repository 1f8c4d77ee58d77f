# constraints with two names that match nothing and no clock for clk_fab or the ports
create_clock -name clk_mc_hi -period 1176 [get_ports clk_mc_hi]
set_case_analysis 0 [get_pins u_clk_mux/u_no_gate/u_cell/ENA]
set_max_delay 1176 -from [get_clocks clk_none] -to [get_clocks clk_mc_hi]
