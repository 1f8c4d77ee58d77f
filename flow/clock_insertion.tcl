source [file join [file dirname [info script]] settings.tcl]
# SS alone, since a generated clock's latency mixes the corners of a session
source [file join [file dirname [info script]] libraries.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads
read_db $::env(REPAIR_FROM)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules
extract_for_timing $extraction_rules
set block [ord::get_db_block]

# late arrival of the rising clk_mc edge at a register's clock pin, in ps from the edge at the source
proc mc_arrival {pin} {
  with_output_to_variable report { report_arrival -digits 3 $pin }
  if {![regexp {\(clk_mc \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
    error "no clk_mc arrival at [get_full_name $pin]"
  }
  return $late
}

# the clock gate that a register hangs on, found back through the buffers behind it, or empty for an ungated register
proc feeding_gate {pin} {
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [expr {[string match u_clk_mux/* [get_full_name $cell]] ? "" : [get_full_name $cell]}]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# registers past the target, by gate
# the margin leaves room for the change that routing the gates' nets again makes
set clock_insertion_limit 350.0
set clock_insertion_margin 8.0
set insertion_target [expr {$clock_insertion_limit - $clock_insertion_margin}]
set late_sinks {}
set worst 0.0
foreach pin [all_registers -clock clk_mc -edge_triggered -clock_pins] {
  set arrival [mc_arrival $pin]
  set worst [expr {max($worst, $arrival)}]
  if {$arrival > $insertion_target} {
    set gate [feeding_gate $pin]
    if {$gate eq ""} {
      puts "clock insertion: [get_full_name $pin] at $arrival ps has no clock gate to upsize"
      continue
    }
    dict lappend late_sinks $gate $pin
  }
}
puts [format "clock insertion: worst %.1f ps at SS, target %.1f ps, %d gates behind later registers" $worst $insertion_target [dict size $late_sinks]]

# each gate takes the smallest larger size that brings its registers under the target
set clock_gate_sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set resized {}
dict for {gate pins} $late_sinks {
  set cell [get_cells $gate]
  set from [get_property $cell ref_name]
  foreach size $clock_gate_sizes {
    if {[lsearch $clock_gate_sizes $from] >= [lsearch $clock_gate_sizes $size]} {
      continue
    }
    replace_cell $cell $size
    set late [tcl::mathfunc::max {*}[lmap pin $pins { mc_arrival $pin }]]
    if {$late <= $insertion_target} {
      break
    }
  }
  lappend resized [$block findInst $gate]
  puts [format "clock insertion: %s %s to %s, %d registers, latest now %.1f ps" $gate $from [get_property $cell ref_name] [llength $pins] $late]
}

if {[llength $resized]} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
  foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # legalize around the larger gates and reroute the nets of every cell that moved
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst in $resized || ([dict exists $placed $name] && [dict get $placed $name] ne [$inst getLocation])} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "clock insertion: [dict size $touched] nets routed again"
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build_dir/repair/clock_insertion_violations.rpt -droute_end_iter $route_iterations -verbose 1
  check_antennas
}

# written before the last extraction, which drops the router's patches
set stem [file rootname $::env(REPAIR_TO)]
write_db $stem.odb
write_def $stem.def
write_verilog $stem.v

extract_for_timing $extraction_rules
set worst 0.0
foreach pin [all_registers -clock clk_mc -edge_triggered -clock_pins] {
  set worst [expr {max($worst, [mc_arrival $pin])}]
}
puts [format "clock insertion: worst %.1f ps at SS after the change" $worst]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
