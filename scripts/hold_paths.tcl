# HOLD_DB names the layout, HOLD_MODE the mode and HOLD_OUT the file that scripts/hold_paths.py reads; ends are
# listed up to HOLD_SLACK_LIMIT of hold slack, in ps
source [file join [file dirname [info script]] .. flow settings.tcl]
set corners {slow fast}
source [file join [file dirname [info script]] .. flow libraries.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc constraints/$::env(HOLD_MODE).sdc
set_propagated_clock [all_clocks]
# shift is timed with scan_en free, as its repair round reads it
if {$::env(HOLD_MODE) eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
}
source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules
set stream [open $::env(HOLD_OUT) w]
puts $stream "mode $::env(HOLD_MODE) [file normalize $::env(HOLD_DB)]"

# worst early path through each hold buffer
set buffers [get_cells hold*]
foreach corner {fast slow} {
  foreach cell $buffers {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    with_output_to_variable report {
      report_checks -path_delay min -scenes $corner -through $output -format json
    }
    puts $stream "path [get_full_name $cell] $corner [string map {"\n" " "} $report]"
  }
}

# early and late clock arrival at every register
set clock_pins [all_registers -clock_pins]
foreach corner {fast slow} {
  foreach pin $clock_pins {
    with_output_to_variable report {
      report_arrival -scene $corner $pin
    }
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report] {
      puts $stream "arrival [get_full_name $pin] $corner $clock $early $late"
    }
  }
}

# every end with little hold slack, and its start
set slack_limit [expr {[info exists ::env(HOLD_SLACK_LIMIT)] ? $::env(HOLD_SLACK_LIMIT) : 20.0}]
foreach corner {fast slow} {
  set ends [find_timing_paths -path_delay min -scenes $corner -slack_max $slack_limit -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    puts $stream [format "end %s %s %s %.2f" [get_full_name [get_property $end endpoint]] $corner \
      [get_full_name [get_property $end startpoint]] [get_property $end slack]]
  }
}

close $stream
puts "hold paths: [llength $buffers] buffers, [llength $clock_pins] clock pins, written $::env(HOLD_OUT)"
