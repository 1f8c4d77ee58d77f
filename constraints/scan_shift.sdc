# clocks
# scan_clk reaches the clk_mc tree through the mux's combining gate and the clk_fab tree through the test mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# the mux's own synchronizers stay out of the chains and keep their source clocks
create_clock -name clk_mc_hi -period 1176 [get_ports clk_mc_hi]
create_clock -name clk_mc_lo -period 1666 [get_ports clk_mc_lo]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# shift, with scan_clk on both trees and both mux gates off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# ports
set scan_reference [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input" {host_* fast_* slow_* ahb_* scan_in[*]}]
set_input_delay {*}$scan_reference -max 4000 $shift_inputs
set_input_delay {*}$scan_reference -min 0 $shift_inputs
set_output_delay {*}$scan_reference -max 4000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]

# crossings
# every crossing and asynchronous input is bounded by one period of clk_mc_hi, the fastest clock
set crossing_bound 1176

# resets
# test mode bypasses the reset synchronizers, so the raw resets reach the clear pins and only their spread is
# bounded; the tester holds them steady through shift, so they get the scan ports' budget, not a clk_mc_hi period
set reset_bound 4000
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {mc_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {mc_rst_n fab_rst_n}]

# clock mux
# the select enters both falling-edge chains, each chain reads the other's gate state, and the state comes back through a synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks scan_clk] -to [get_clocks {clk_mc_hi clk_mc_lo}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_mc_hi] -to [get_clocks {clk_mc_lo scan_clk}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_mc_lo] -to [get_clocks {clk_mc_hi scan_clk}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_mc_hi clk_mc_lo}]
set_false_path -hold -from [get_clocks clk_mc_hi] -to [get_clocks {clk_mc_lo scan_clk}]
set_false_path -hold -from [get_clocks clk_mc_lo] -to [get_clocks {clk_mc_hi scan_clk}]
