source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count $threads
read_db $build_dir/clock_tree/offing_rse.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use

# global route
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/route
# overflow that the global router leaves is settled by the detailed router, whose violations sign-off counts
global_route -congestion_report_file $build_dir/route/congestion.rpt -allow_congestion -verbose

# timing repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# test_mode and scan_en, constant in every mode, are freed for one more design repair, because the repairs
# leave their trees alone and a cell that timing repair put on one can drive it far over the slew limit
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# fill, so that the router sees the final rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $build_dir/route/violations.rpt -output_maze $build_dir/route/maze.log -droute_end_iter $route_iterations -verbose 1
check_antennas

write_db $build_dir/route/offing_rse.odb
write_def $build_dir/route/offing_rse.def
write_verilog $build_dir/route/offing_rse.v
