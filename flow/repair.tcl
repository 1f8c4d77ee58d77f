source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads
read_db $::env(REPAIR_FROM)
set ::clock_tree_built 1
read_sdc constraints/$::env(REPAIR_MODE).sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
# scan_en is left free in shift, so that its tree is sized for the switching it sees at the ends of shift and
# the gated banks are timed. Shift's case analysis holds it at 1, which leaves its tree constant and lets no
# clock gate pass an edge.
if {$::env(REPAIR_MODE) eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
}
source [file join [file dirname [info script]] port_buffers.tcl]
set held_buffers [restore_port_buffers]
if {[llength $held_buffers]} {
  set_dont_touch $held_buffers
}
# nets that have little setup slack in the main mode keep their cells and loads through the shift round, so that its
# hold cells go on branches that have slack in both modes
if {[info exists ::env(REPAIR_HELD_NETS)]} {
  set stream [open $::env(REPAIR_HELD_NETS)]
  set held_nets [get_nets [split [string trim [read $stream]] "\n"]]
  close $stream
  set_dont_touch $held_nets
  puts "held nets [llength $held_nets]"
}

set hold_margin $repair_hold_margin
# a hold margin of the run's own, for a trial
if {[info exists ::env(REPAIR_HOLD_MARGIN)]} {
  set hold_margin $::env(REPAIR_HOLD_MARGIN)
}

# a slew target below the cells' limit, for this session only, so that repair_design takes the long nets too
set_max_transition $slew_target [current_design]

# timing repair on extracted parasitics, with the changed nets routed again each round
set extraction_rules $platform/rcx_patterns.rules
repair_routed $setup_margin $hold_margin $extraction_rules

check_placement -verbose
if {[llength $held_buffers]} {
  unset_dont_touch $held_buffers
}
if {[info exists held_nets]} {
  unset_dont_touch $held_nets
}

# written before the last extraction, which drops the router's patches
set stem [file rootname $::env(REPAIR_TO)]
write_db $stem.odb
write_def $stem.def
write_verilog $stem.v

extract_for_timing $extraction_rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
