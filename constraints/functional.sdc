source /opt/signoff/sdc.tcl

# host port on clk_mc
set mc_reference [at_mean_arrival clk_mc]
set host_inputs [get_ports {host_req_valid host_req_write host_req_addr[*] host_req_tag[*] host_req_data[*] host_req_mask[*] host_req_last host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_tag[*] host_rsp_data[*] host_rsp_last host_rsp_error}]
set_input_delay {*}$mc_reference -max [expr {0.40 * $mc_period}] $host_inputs
set_input_delay {*}$mc_reference -min 0 $host_inputs
set_output_delay {*}$mc_reference -max [expr {0.40 * $mc_period}] $host_outputs
set_output_delay {*}$mc_reference -min 0 $host_outputs

# fast-tier port on clk_mc
set fast_inputs [get_ports {fast_cmd_ready fast_rsp_valid fast_rsp_tag[*] fast_rsp_data[*] fast_rsp_last fast_rsp_error}]
set fast_outputs [get_ports {fast_cmd_valid fast_cmd_write fast_cmd_addr[*] fast_cmd_tag[*] fast_cmd_data[*] fast_cmd_mask[*] fast_cmd_last fast_rsp_ready}]
set_input_delay {*}$mc_reference -max [expr {0.45 * $mc_period}] $fast_inputs
set_input_delay {*}$mc_reference -min 0 $fast_inputs
set_output_delay {*}$mc_reference -max [expr {0.45 * $mc_period}] $fast_outputs
set_output_delay {*}$mc_reference -min 0 $fast_outputs

# slow-tier port on clk_mc
set slow_inputs [get_ports {slow_cmd_ready slow_rsp_valid slow_rsp_tag[*] slow_rsp_data[*] slow_rsp_last slow_rsp_error}]
set slow_outputs [get_ports {slow_cmd_valid slow_cmd_write slow_cmd_addr[*] slow_cmd_tag[*] slow_cmd_data[*] slow_cmd_mask[*] slow_cmd_last slow_rsp_ready}]
set_input_delay {*}$mc_reference -max [expr {0.55 * $mc_period}] $slow_inputs
set_input_delay {*}$mc_reference -min 0 $slow_inputs
set_output_delay {*}$mc_reference -max [expr {0.55 * $mc_period}] $slow_outputs
set_output_delay {*}$mc_reference -min 0 $slow_outputs

# AHB-Lite port on clk_fab
set fab_reference [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fab_reference -max 1250 $ahb_inputs
set_input_delay {*}$fab_reference -min 0 $ahb_inputs
set_output_delay {*}$fab_reference -max 1250 $ahb_outputs
set_output_delay {*}$fab_reference -min 0 $ahb_outputs

# crossings
# every crossing and asynchronous input is bounded by one period of clk_mc_hi, the fastest clock
set crossing_bound $hi_period

# resets
# both resets assert asynchronously and release through synchronizers, so only their spread to the clear pins
# and into the clock mux's enable chains is bounded. The test-mode bypass of each reset synchronizer is built
# hazard-free, and its redundant term is a path to data pins that case analysis cannot cut and nothing depends on.
set reset_ends [concat [all_registers -async_pins] [get_pins {u_clk_mux/u_hi_sync/stage*/D u_clk_mux/u_lo_sync/stage*/D}]]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {mc_rst_n fab_rst_n}] -to $reset_ends
set_false_path -hold -from [get_ports {mc_rst_n fab_rst_n}]

# register handshake
# request and acknowledge pass two-flop synchronizers, and the address, data and read word stay still while they do
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_fab] -to [get_clocks clk_mc]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_mc] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_mc]
set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks clk_fab]

# clock mux
# the select enters both falling-edge chains, each chain reads the other's gate state, and the state comes back to clk_mc through a synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_mc] -to [get_clocks {clk_mc_hi clk_mc_lo}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_mc_hi] -to [get_clocks {clk_mc_lo clk_mc}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_mc_lo] -to [get_clocks {clk_mc_hi clk_mc}]
set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks {clk_mc_hi clk_mc_lo}]
set_false_path -hold -from [get_clocks clk_mc_hi] -to [get_clocks {clk_mc_lo clk_mc}]
set_false_path -hold -from [get_clocks clk_mc_lo] -to [get_clocks {clk_mc_hi clk_mc}]

# scan ports
# the tester drives the chain inputs only in scan_shift, so in the functional modes they are asynchronous
# inputs, bounded like the resets. The scan outputs need no constraint, since test_mode at 0 holds them low.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
