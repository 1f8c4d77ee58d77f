# clocks
# scan_clk reaches the clk_mc tree through the mux's combining gate and the clk_fab tree through the test mux.
# Each tree gets a scan clock of its own at that gate, so that port budgets follow the tree that serves the port.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set combine_out [get_pins -of_objects [get_cells u_clk_mux/u_combine] -filter "direction == output"]
set select_out [get_pins -of_objects [get_cells u_clk_tmux/u_select] -filter "direction == output"]
create_generated_clock -name scan_clk_mc -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 $combine_out
create_generated_clock -name scan_clk_fab -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 $select_out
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
# chain 15 and the AHB-Lite port are on the clk_fab tree, the other chains and ports on the clk_mc tree
set fab_reference [at_mean_arrival scan_clk_fab]
set mc_reference [at_mean_arrival scan_clk_mc]
set engine_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set fab_inputs [get_ports -filter "direction == input" {ahb_* scan_in[15]}]
set fab_outputs [get_ports -filter "direction == output" {ahb_* scan_out[15]}]
set mc_inputs [get_ports -filter "direction == input" [concat {host_* fast_* slow_*} [lmap chain $engine_chains { format {scan_in[%d]} $chain }]]]
set mc_outputs [get_ports -filter "direction == output" [concat {host_* fast_* slow_*} [lmap chain $engine_chains { format {scan_out[%d]} $chain }]]]
foreach {reference inputs outputs} [list $fab_reference $fab_inputs $fab_outputs $mc_reference $mc_inputs $mc_outputs] {
  set_input_delay {*}$reference -max 4000 $inputs
  set_input_delay {*}$reference -min 0 $inputs
  set_output_delay {*}$reference -max 4000 $outputs
  set_output_delay {*}$reference -min 0 $outputs
}

# crossings
# every crossing and asynchronous input is bounded by one period of clk_mc_hi, the fastest clock
set crossing_bound 1176

# resets
# test mode bypasses the reset synchronizers, so the raw resets reach the clear pins and only their spread is
# bounded. They get the scan ports' budget, not a clk_mc_hi period, because the tester holds them steady through shift.
set reset_bound 4000
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {mc_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {mc_rst_n fab_rst_n}]

# between the trees
# the clk_fab tree clocks about 250 ps ahead of the clk_mc tree in shift, more hold delay than the register
# handshake's data can take within its crossing bound in the functional modes. In shift the scan flops take SI,
# which the scan shift simulation (make check-scan-shift) asserts through all 16 chains, so the hold of their
# D pins from the clk_fab tree's registers is left out. Their scan inputs and the ports stay timed.
set mc_data_pins [lmap pin [all_registers -clock scan_clk_mc -data_pins] { if {[get_property $pin lib_pin_name] ne "D" || ![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue; set pin }]
set_false_path -hold -from [all_registers -clock scan_clk_fab -clock_pins] -to $mc_data_pins

# clock mux
set tree_clocks {scan_clk_mc scan_clk_fab}
# the select enters both falling-edge chains, each chain reads the other's gate state, and the state comes back through a synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks $tree_clocks] -to [get_clocks {clk_mc_hi clk_mc_lo}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_mc_hi] -to [get_clocks [concat clk_mc_lo $tree_clocks]]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_mc_lo] -to [get_clocks [concat clk_mc_hi $tree_clocks]]
set_false_path -hold -from [get_clocks $tree_clocks] -to [get_clocks {clk_mc_hi clk_mc_lo}]
set_false_path -hold -from [get_clocks clk_mc_hi] -to [get_clocks [concat clk_mc_lo $tree_clocks]]
set_false_path -hold -from [get_clocks clk_mc_lo] -to [get_clocks [concat clk_mc_hi $tree_clocks]]
