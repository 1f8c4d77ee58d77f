source [file join [file dirname [info script]] settings.tcl]
# one mode and corner a session, since with several corners loaded a view gets the slow clock-to-output
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
source $::env(LAYOUT_HOOKS)
set_thread_count $threads
foreach lef $lefs {
  read_lef $lef
}
foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
  read_liberty $lib
}
read_db $build_dir/final/offing_rse.odb
set ::clock_tree_built 1

# constraints without the driving cell
# the views are timed on copies of the constraints without the environment's one set_driving_cell line, since a
# model writer can count that cell into every arc, and so that the block paths beside them start at the pin
set view_constraints $out/constraints_${mode}_$corner
file mkdir $view_constraints
set removed 0
foreach file [glob constraints/*.sdc] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  incr removed [regsub -all -line {^set_driving_cell .*\n} $text {} text]
  set stream [open $view_constraints/[file tail $file] w]
  puts -nonewline $stream $text
  close $stream
}
if {$removed != 1} {
  error "handoff: expected one set_driving_cell line in constraints/, found $removed"
}
read_sdc $view_constraints/$mode.sdc
set_propagated_clock [all_clocks]

# parasitics
extract_for_timing $platform/rcx_patterns.rules
if {$mode eq "func_hi_7200"} {
  write_spef $out/offing_rse_$corner.spef
}

# block timing of every interface port, which the comparison reads back from the model
set interface {host_* fast_* slow_* ahb_*}
set stream [open $out/offing_rse_${mode}_$corner.paths w]
foreach direction {input output} {
  foreach port [lsort [lmap object [get_ports -filter "direction == $direction" $interface] { get_full_name $object }]] {
    foreach side {max min} {
      set from [expr {$direction eq "input" ? "-from" : "-to"}]
      with_output_to_variable report {report_checks $from [get_ports $port] -path_delay $side -format full_clock_expanded -digits 3}
      puts $stream "arc $port $direction $side"
      puts $stream $report
      if {$direction eq "output"} {
        with_output_to_variable load {report_net $port}
        puts $stream $load
      }
    }
  }
}
close $stream

# constraints as timed, flat
if {$corner eq "slow"} {
  write_sdc -digits 4 $out/offing_rse_$mode.sdc
}

# timing view
write_timing_model -library_name offing_rse_${mode}_$corner $out/offing_rse_${mode}_$corner.lib

# abstract, once
if {$mode eq "func_hi_7200" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/offing_rse.lef
}
