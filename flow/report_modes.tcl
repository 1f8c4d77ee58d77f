source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc constraints/$::env(REPORT_MODE).sdc
set_propagated_clock [all_clocks]
# shift is timed with scan_en free, as its repair round reads it, because under scan_en at 1 no clock gate
# passes an edge and the gated banks would go untimed
if {$::env(REPORT_MODE) eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
}
source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
# the slew and capacitance limits are read in every mode, because nets that are constant in one mode switch in
# another. With REPORT_NO_CASE set they are read with the case analysis removed, so that test_mode, scan_en and
# their trees count too.
if {[info exists ::env(REPORT_NO_CASE)]} {
  unset_case_analysis [get_ports {test_mode scan_en}]
}
report_check_types -max_slew -max_capacitance -violators

# nets with little setup slack, for the repair round of another mode to keep as they are
# the margin is about what two hold buffers add at SS
if {[info exists ::env(REPORT_TIGHT_NETS)]} {
  set tight_slack 60.0
  set tight_nets {}
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set slack [get_property $driver slack_max]
    if {$slack ne "" && $slack < $tight_slack} {
      lappend tight_nets [get_full_name $net]
    }
  }
  foreach port [all_inputs] {
    set slack [get_property $port slack_max]
    if {$slack ne "" && $slack < $tight_slack} {
      lappend tight_nets [get_full_name [get_nets -of_objects $port]]
    }
  }
  set stream [open $::env(REPORT_TIGHT_NETS) w]
  puts $stream [join $tight_nets "\n"]
  close $stream
  puts "tight nets [llength $tight_nets] under $tight_slack ps of setup slack"
}

# summary line
set label [expr {[info exists ::env(REPORT_NO_CASE)] ? "$::env(REPORT_MODE)/no_case" : $::env(REPORT_MODE)}]
puts [format "mode %s setup %.1f hold %.1f tns %.1f slew_violations %d cap_violations %d" $label [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
