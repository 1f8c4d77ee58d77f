source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count $threads
read_db $build_dir/place/offing_rse.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# clock tree
# the clock wires are estimated on the layer that carries the trunk, because the platform's default
# resistance is nearly three times that of M5
set_wire_rc -clock -layer $clock_wire_layer
# SLVT buffers on the whole clock path
unset_dont_use $clock_buffers

# the banks' clock gates get their own trees first, so that the main trees see the delay behind each gate
# and feed the gates early. Built in one pass, the gates hung at the leaves and their registers came up to
# 100 ps after the rest, past the 350 ps insertion limit. A macro's gate stands at its clock pin and drives
# it alone, with no tree behind it.
set gated_nets {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == output"] {
  set net [get_nets -of_objects $pin]
  set macros [get_cells -quiet -of_objects [get_pins -of_objects $net -filter "direction == input"] -filter "ref_name =~ fake*"]
  if {![string match u_clk_mux/* [get_full_name $pin]] && ![llength $macros]} {
    lappend gated_nets $net
  }
}
clock_tree_synthesis -buf_list $clock_buffers -clk_nets $gated_nets -max_sink_slew $clock_sink_slew

# each tree is rooted at its mux's output, which stands beside the clock pins. Rooted at the pins, the
# builder put buffers ahead of the mux and the clk_mc insertion grew by some 180 ps.
set mux_outputs [get_nets -of_objects [get_pins {u_clk_mux/u_combine/Y u_clk_tmux/u_select/Y}]]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $mux_outputs -max_sink_slew $clock_sink_slew -max_skew $clock_max_skew

# the mux's enable chains take their source clocks from the pins, each through one buffer of its own
foreach {source chain} {clk_mc_hi u_clk_mux/u_hi_sync clk_mc_lo u_clk_mux/u_lo_sync} {
  insert_buffer -buffer_cell $sync_clock_buffer -load_pins [get_pins $chain/*/CLK] -buffer_name ${source}_sync_buffer -net_name ${source}_sync
}

# scan clock entry
# scan_clk enters at the west end, some 220 um from the mux at the south centre. Repeaters of the clock set
# carry it along the south strip and are held, because the later repairs buffered the bare net with RVT cells
# and so lengthened the shift insertion by about 110 ps at FF, whose derates the port paths pay in hold.
set block [ord::get_db_block]
set entry_x0 [ord::dbu_to_microns [[[$block findBTerm scan_clk] getBBox] xCenter]]
set entry_y [ord::dbu_to_microns [[[$block findBTerm scan_clk] getBBox] yCenter]]
set entry_x1 [ord::dbu_to_microns [lindex [[$block findInst u_clk_mux/u_combine_lo] getLocation] 0]]
set entry_load [get_pins u_clk_mux/u_combine_lo/A1]
set entry_cells {}
unset_dont_touch [get_nets -of_objects [get_ports scan_clk]]
for {set index $scan_entry_repeaters} {$index > 0} {incr index -1} {
  insert_buffer -buffer_cell $scan_entry_buffer -load_pins $entry_load -buffer_name scan_clk_entry_$index -net_name scan_clk_entry_$index
  set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $entry_load] -filter "direction == output"]]
  set x [expr {$entry_x0 + 1.0 + ($entry_x1 - $entry_x0) * ($index - 1) / $scan_entry_repeaters}]
  set inst [$block findInst [get_full_name $repeater]]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $entry_y]
  $inst setPlacementStatus PLACED
  lappend entry_cells $repeater
  set entry_load [get_pins -of_objects $repeater -filter "direction == input"]
}
set_dont_touch $entry_cells
set_dont_touch [get_nets -of_objects [concat [get_ports scan_clk] [get_pins -of_objects $entry_cells -filter "direction == output"]]]
puts "scan clock entry: [llength $entry_cells] repeaters of $scan_entry_buffer from x = [format %.1f $entry_x0] to [format %.1f $entry_x1] um"
set_dont_use $clock_buffers

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# port delays
# an input port into a gated bank binds in shift at FF, where the port's reference takes the early derate and
# the gated branch the late one over the whole insertion, with no common path. One delay cell after the port
# buffer pads the path where the hold repair strings three or four buffers.
source [file join [file dirname [info script]] port_delays.tcl]
insert_port_delays $port_delay_cell

# timing repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

file mkdir $build_dir/clock_tree
write_db $build_dir/clock_tree/offing_rse.odb
write_verilog $build_dir/clock_tree/offing_rse.v

# clocked timing
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
