source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count $threads
read_db $build_dir/place/offing_rse.odb
source $platform/setRC.tcl

# one detailed route of the macro nets of a placement, to prove access to the SRAM and register file pins.
# Every other signal net is dropped from this copy, and the cells stay as they were placed, so the nets
# meet the real pin and cell obstructions but not the congestion of the rest of the design.
set block [ord::get_db_block]
set kept 0
set skipped {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set on_macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_macro 1
    }
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$on_macro && $terminals > 1 && $terminals <= 64} {
    incr kept
  } else {
    if {$on_macro && $terminals > 64} {
      lappend skipped [string map {\\ ""} [$net getName]]
    }
    odb::dbNet_destroy $net
  }
}
puts "route trial: $kept macro nets kept, [llength $skipped] of more than 64 pins left out: $skipped"

set_routing_layers -signal $signal_layers -clock $signal_layers
file mkdir $build_dir/route_trial
global_route -verbose
detailed_route -output_drc $build_dir/route_trial/drc.rpt -verbose 1
write_def $build_dir/route_trial/offing_rse.def

set open 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    incr open
  }
}
puts "route trial: $open macro nets without wires"
