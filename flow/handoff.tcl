# one mode and corner a session, since with several corners loaded a view gets the slow clock-to-output
source [file join [file dirname [info script]] settings.tcl]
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
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# parasitics
extract_for_timing $platform/rcx_patterns.rules
write_spef $out/offing_rse_$corner.spef

# timing view
write_timing_model -library_name offing_rse_${mode}_$corner $out/offing_rse_${mode}_$corner.lib

# abstract, once
if {$mode eq "func_hi" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/offing_rse.lef
}
