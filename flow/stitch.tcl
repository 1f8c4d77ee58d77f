# scan chains
# clk_fab registers get a chain of their own so that no chain crosses trees. The clk_mc registers
# are ordered column by column, up one column and down the next, and cut into equal chains. The columns
# are narrow, since a link between two flops of a column crosses a vertical line inside it about every
# second time (cut diagnosis of release 1.0).
proc clock_root {inst} {
  set seen 0
  while {$inst ne "NULL" && [incr seen] < 64} {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match *u_clk_tmux* $name] || [string match *u_clk_mux* $name]} {
      return $name
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$output getNet]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "stitch: no port $name"
  }
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block $name]
  }
  return [$port getNet]
}

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set column_width $scan_column_width
set fabric_flops {}
set engine_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_input [$inst findITerm CLK]
  set root [clock_root [[[$clock_input getNet] getFirstOutput] getInst]]
  lassign [$inst getLocation] x y
  set column [expr {int([ord::dbu_to_microns $x] / $column_width)}]
  set height [expr {$column % 2 ? -$y : $y}]
  set entry [list $column $height $inst]
  if {[string match *u_clk_tmux* $root]} {
    lappend fabric_flops $entry
  } elseif {[string match *u_clk_mux* $root]} {
    lappend engine_flops $entry
  } else {
    error "stitch: [$inst getName] is clocked by neither tree"
  }
}
# sorted by height and then by column, so that the stable lsort leaves the column as the first key
set fabric_flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $fabric_flops]] { lindex $entry 2 }]
set engine_flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $engine_flops]] { lindex $entry 2 }]

set chains [list $fabric_flops]
set engine_chains 15
set length [expr {int(ceil([llength $engine_flops] / double($engine_chains)))}]
for {set chain 0} {$chain < $engine_chains} {incr chain} {
  lappend chains [lrange $engine_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}

set ties {}
foreach flops $chains chain {15 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] ne "NULL"} {
    set old [$port getNet]
    $port disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      lappend ties [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
    }
  }
  # a gate on test_mode holds the scan output low in operation
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
  set last [[lindex $flops end] getBBox]
  $gate setLocation [$last xMin] [$last yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [port_net $block test_mode]
  [$gate findITerm Y] connect [port_net $block "scan_out\[$chain\]"]
  puts "stitch: chain $chain holds [llength $flops] flops"
}
foreach tie [lsort -unique $ties] {
  odb::dbInst_destroy $tie
}
