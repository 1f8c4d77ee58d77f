source [file join [file dirname [info script]] settings.tcl]
# one corner a session, as for the hand-off views, so that every arc takes that corner's own delays
set corner $::env(SDF_CORNER)
source $::env(LAYOUT_HOOKS)
set_thread_count $threads
foreach lef $lefs {
  read_lef $lef
}
foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
  read_liberty $lib
}
read_db $::env(SDF_DB)
set ::clock_tree_built 1
read_sdc constraints/func_hi.sdc
set_propagated_clock [all_clocks]

# the simulation takes the corner's own delays, so the OCV derates of the constraints are taken off
unset_timing_derate

# parasitics
source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules

# the lo gate is held off in func_hi, and the test pins are constant, so their arcs are computed as well
write_sdf -divider / -digits 4 -compute_unused_arcs $::env(SDF_OUT)
report_checks -path_delay max -format end -group_path_count 1
puts [format "sdf %s setup %.1f hold %.1f" $corner [worst_slack -max] [worst_slack -min]]
