# ECO_FROM names the frozen routed database, ECO_TARGET the target netlist and ECO_DIR the stage's folder
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads
read_db $::env(ECO_FROM)
set ::clock_tree_built 1
read_sdc constraints/func_hi.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set out $::env(ECO_DIR)
file mkdir $out
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the net at the top of a clock net's buffer tree
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  set root $net
  set driver [net_driver $net]
  if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    if {$input ne "NULL"} {
      set root [clock_root $input]
    }
  }
  set clock_roots($name) $root
  return $root
}

# start cells
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the change
# the routes of the nets that change are taken up incrementally, and the fillers give way to the new cells
global_route -start_incremental
remove_fillers
bring_in_netlist $::env(ECO_TARGET)

set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start $name] 0]} {
    lappend changed $inst
  }
}
puts "eco import: [llength $added] cells of the new netlist added, [llength $changed] of another kind"

# view fix: the full adders behind the response valid inputs become gates that the model writer follows
source [file join [file dirname [info script]] port_adders.tcl]
foreach inst [split_port_adders {slow_rsp_valid fast_rsp_valid}] {
  lappend added $inst
}

set removed [lmap name [dict keys $start] {
  if {[$block findInst $name] ne "NULL" || [string match FILLER_* $name]} {
    continue
  }
  set name
}]
puts "eco import: [llength $added] cells added, [llength $removed] removed, [llength $changed] of another kind"

# placement
# every start cell is locked, so that only the new cells take a legal place beside their drivers and loads
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $held {
  if {[$inst getLocation] ne [lindex [dict get $start [$inst getName]] 1]} {
    incr moved
    puts "eco import: start cell [$inst getName] moved"
  }
}
if {$moved} {
  error "eco import: $moved start cells moved"
}

# clocks
# a new register takes the nearest leaf of its own tree that has room, so that no leaf gets more than a few
# new sinks; the tree's buffers and branches stay as built
set leaf_limit 4
set leaf_added [dict create]
set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || [lsearch -exact $clock_buffers [[$driver getMaster] getName]] < 0} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    expr {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]}
  }]
  if {[llength $sinks] && [lsearch $sinks 0] < 0} {
    lappend leaves $net
  }
}
puts "eco import: [llength $leaves] leaves of the clock trees"
foreach inst $added {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set root [clock_root $net]
  set best ""
  set best_distance 1e12
  foreach {x y} [$inst getLocation] {}
  foreach leaf $leaves {
    if {[clock_root $leaf] ne $root} {
      continue
    }
    set driver [net_driver $leaf]
    if {[dict exists $leaf_added [$leaf getName]] && [dict get $leaf_added [$leaf getName]] >= $leaf_limit} {
      continue
    }
    foreach {leaf_x leaf_y} [$driver getLocation] {}
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco import: no leaf of [$root getName] for [$inst getName]"
  }
  $clock_pin disconnect
  $clock_pin connect $best
  dict incr leaf_added [$best getName]
  puts "eco import: [$inst getName] clocked from [$best getName], [expr {$best_distance / 1000.0}] um from its buffer"
}

# routing of the changed nets
filler_placement $fill_cells
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/violations.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas

# lists for the frozen comparison and the record
set held [lmap name [dict keys $start] {
  if {[string match FILLER_* $name] || [$block findInst $name] eq "NULL"} {
    continue
  }
  set name
}]
foreach {file items} [list added.txt [lmap inst $added {$inst getName}] removed.txt $removed changed.txt [lmap inst $changed {$inst getName}] held.txt $held] {
  set stream [open $out/$file w]
  puts $stream [join $items "\n"]
  close $stream
}
write_db $out/offing_rse.odb
write_def $out/offing_rse.def
write_verilog $out/offing_rse.v
