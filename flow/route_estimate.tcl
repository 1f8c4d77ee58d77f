source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count $threads
read_db $build_dir/place/offing_rse.odb
source $platform/setRC.tcl

# global route of the placement, without a clock tree, for congestion
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.25
file mkdir $build_dir/route_estimate
global_route -congestion_report_file $build_dir/route_estimate/congestion.rpt -allow_congestion -verbose
write_db $build_dir/route_estimate/offing_rse.odb
