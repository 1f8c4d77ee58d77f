source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc constraints/$::env(REPORT_MODE).sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules
set margin [expr {[info exists ::env(SHORT_MARGIN)] ? $::env(SHORT_MARGIN) : 0.0}]
set limit [expr {[info exists ::env(SHORT_LIMIT)] ? $::env(SHORT_LIMIT) : 20000}]

proc path_levels {path} {
  # one output pin for each cell passed after the start point
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
    }
  }
  return [expr {$levels > 0 ? $levels - 1 : 0}]
}

# endpoints under the margin, one line each for scripts/short_endpoints.py to group by unit and kind
#   endpoint CHECK SLACK_PS START_PIN END_PIN LEVELS START_CLOCK END_CLOCK
foreach {check corner} {max slow min fast} {
  set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count $limit -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  puts "short $check [llength $paths] endpoints under $margin ps at $corner"
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    puts [format "endpoint %s %.1f %s %s %d %s %s" $check [get_property $path slack] \
            [get_full_name $start] [get_full_name $end] [path_levels $path] \
            [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]]
  }
}

# worst paths in full
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 3
puts [format "mode %s setup %.1f hold %.1f tns %.1f" $::env(REPORT_MODE) [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
