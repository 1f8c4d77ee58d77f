source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count $threads
read_db $build_dir/global_place/offing_rse.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# repair and legalization
estimate_parasitics -placement
# every switching port meets a buffer first, except test_mode and scan_en, which are under case analysis
buffer_ports -inputs -outputs
# the scan outputs are constant under the functional modes' case analysis, so buffer_ports leaves them to their gates
foreach port [get_ports {scan_out[*]}] {
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] -buffer_name scan_out_buffer
}
repair_design
source [file join [file dirname [info script]] scan_links.tcl]
rehome_scan_inputs [ord::get_db_block]
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies, now that every cell sits on a row
foreach net {VDD VSS} {
  check_power_grid -net $net
}

file mkdir $build_dir/place
write_db $build_dir/place/offing_rse.odb
write_def $build_dir/place/offing_rse.def
write_verilog $build_dir/place/offing_rse.v

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# nets across the busiest line, against the horizontal tracks of the core height
source [file join [file dirname [info script]] crossings.tcl]
report_crossings [ord::get_db_block]
