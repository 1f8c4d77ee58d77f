# CHECK_DB names the placed layout, and CHECK_EDIT a script of edits that is sourced before the checks
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# targets
set aspect_ratio 5.0
set start_utilization 0.52
set least_core_height 140.0
set max_placed_utilization 0.72
set scan_chains 16
set pin_channel 8.0
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}
proc microns {value} {
  ord::dbu_to_microns $value
}
proc plain {name} {
  string map {\\ ""} $name
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set centre_x [expr {$die_width / 2}]

# outline and utilization
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - $aspect_ratio) > 0.02 * $aspect_ratio} {
  fail [format "outline %.1f x %.1f um is %.2f:1, not %.0f:1" $die_width $die_height $ratio $aspect_ratio]
}
set macro_area 0.0
set cell_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_utilization [expr {($macro_area + $cell_area) / $core_area}]
if {$placed_utilization > $max_placed_utilization} {
  fail [format "placed utilization %.1f%% is over %.0f%%" [expr {100 * $placed_utilization}] [expr {100 * $max_placed_utilization}]]
}
# a core held at the height that routing needs leaves the utilization below the start figure
set synthesized [odb::dbDoubleProperty_find $block synthesized_area]
if {$synthesized eq "NULL"} {
  fail "the database does not record the synthesized area"
} else {
  set start [expr {[$synthesized getValue] / $core_area}]
  set core_height [microns [$core dy]]
  if {$core_height > $least_core_height + 0.3 && abs($start - $start_utilization) > 0.01} {
    fail [format "the core holds the synthesized netlist at %.1f%%, not %.0f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
  }
}

# macros: the remap SRAMs upright under the north strip with a routing channel in front of their pins,
# the line buffers upright in back-to-back pairs with their pins facing out of each pair
set srams {}
set buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [plain [$inst getName]] is not fixed ([$inst getPlacementStatus])"
  }
  set pins_box ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {$pins_box eq ""} {
      set pins_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $pins_box x0 y0 x1 y1
      set pins_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  set bbox [$inst getBBox]
  lassign $pins_box x0 y0 x1 y1
  set side ""
  if {$y1 == $y0 || $y1 - $y0 < [$bbox dy] / 4} {
    set side [expr {$y0 == [$bbox yMin] ? "south" : "north"}]
  } elseif {$x1 - $x0 < [$bbox dx] / 4} {
    set side [expr {$x0 == [$bbox xMin] ? "west" : "east"}]
  }
  set entry [list $inst $side]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend srams $entry }
    fakeregfile_64x64 { lappend buffers $entry }
    default { fail "unknown macro [plain [$inst getName]]" }
  }
}
if {[llength $srams] != 3 || [llength $buffers] != 4} {
  fail "[llength $srams] remap SRAMs and [llength $buffers] line buffers, not 3 and 4"
}
foreach entry $srams {
  lassign $entry inst side
  set bbox [$inst getBBox]
  if {[$bbox dx] > [$bbox dy]} {
    fail "remap SRAM [plain [$inst getName]] is not upright"
  }
  if {$side ni {west east}} {
    fail "remap SRAM [plain [$inst getName]] has its pins on the $side edge"
  }
  # the port strip is needed above an SRAM only where north pins lie over it, and a halo otherwise
  set strip [microns [expr {[$core yMax] - [$bbox yMax]}]]
  set pins_over 0
  foreach bterm [$block getBTerms] {
    set pin_box [$bterm getBBox]
    if {[$pin_box yMax] == [$die yMax] && [$pin_box xMax] > [$bbox xMin] && [$pin_box xMin] < [$bbox xMax]} {
      incr pins_over
    }
  }
  if {$pins_over && ($strip < 7.99 || $strip > 10.0)} {
    fail [format "remap SRAM %s has %d north pins over it and leaves %.2f um to the north edge of the core, not the 8 um strip" [plain [$inst getName]] $pins_over $strip]
  } elseif {!$pins_over && ($strip < 1.9 || $strip > 10.0)} {
    fail [format "remap SRAM %s leaves %.2f um to the north edge of the core, not a halo of 2 um" [plain [$inst getName]] $strip]
  }
  set front_x0 [expr {$side eq "west" ? [$bbox xMin] - [ord::microns_to_dbu $pin_channel] : [$bbox xMax]}]
  set front_x1 [expr {$side eq "west" ? [$bbox xMin] : [$bbox xMax] + [ord::microns_to_dbu $pin_channel]}]
  foreach other [concat $srams $buffers] {
    set other_box [[lindex $other 0] getBBox]
    if {[$other_box xMax] > $front_x0 && [$other_box xMin] < $front_x1 && [$other_box yMax] > [$bbox yMin] && [$other_box yMin] < [$bbox yMax]} {
      fail "remap SRAM [plain [$inst getName]] has a macro within $pin_channel um of its pins"
    }
  }
}
foreach entry $buffers {
  lassign $entry inst side
  set bbox [$inst getBBox]
  if {[$bbox dx] > [$bbox dy]} {
    fail "line buffer [plain [$inst getName]] is not upright"
  }
  if {$side ni {west east}} {
    fail "line buffer [plain [$inst getName]] has its pins on the $side edge"
  }
  if {[microns [$bbox yMin]] > $die_height / 2} {
    fail "line buffer [plain [$inst getName]] lies in the north half"
  }
  set partner 0
  foreach other $buffers {
    lassign $other other_inst other_side
    set other_box [$other_inst getBBox]
    if {$other_inst ne $inst && [$other_box yMin] == [$bbox yMin]} {
      if {($side eq "west" && $other_side eq "east" && [$other_box xMin] == [$bbox xMax]) ||
          ($side eq "east" && $other_side eq "west" && [$other_box xMax] == [$bbox xMin])} {
        set partner 1
      }
    }
  }
  if {!$partner} {
    fail "line buffer [plain [$inst getName]] has no partner back to back"
  }
}

# keep-outs: no standard cell within the halo of a macro
set halo [ord::microns_to_dbu 1.9]
foreach entry [concat $srams $buffers] {
  set macro_box [[lindex $entry 0] getBBox]
  set x0 [expr {[$macro_box xMin] - $halo}]
  set y0 [expr {[$macro_box yMin] - $halo}]
  set x1 [expr {[$macro_box xMax] + $halo}]
  set y1 [expr {[$macro_box yMax] + $halo}]
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr inside
    }
  }
  if {$inside} {
    fail "$inside cells lie in the keep-out of [plain [[lindex $entry 0] getName]]"
  }
}

# pins by side and order
proc pin_side {bterm} {
  set box [$bterm getBBox]
  if {[$box yMax] == [[[ord::get_db_block] getDieArea] yMax]} { return north }
  if {[$box yMin] == 0} { return south }
  if {[$box xMin] == 0} { return west }
  return east
}
set north_ahb_east 0
set north_host_west [ord::microns_to_dbu $die_width]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  foreach layer [lsort -unique $layers] {
    if {$layer ni $signal_layers} {
      fail "port $name has a shape on $layer"
    }
  }
  if {![llength $layers]} {
    fail "port $name has no pin"
    continue
  }
  set side [pin_side $bterm]
  set x [microns [[$bterm getBBox] xCenter]]
  switch -glob $name {
    host_* { set want north; set north_host_west [expr {min($north_host_west, [[$bterm getBBox] xMin])}] }
    ahb_* - clk_fab - fab_rst_n { set want north; set north_ahb_east [expr {max($north_ahb_east, [[$bterm getBBox] xMax])}] }
    fast_* { set want south; if {$x > $centre_x} { fail "port $name lies in the east half" } }
    slow_* { set want south; if {$x < $centre_x} { fail "port $name lies in the west half" } }
    clk_mc_hi - clk_mc_lo - mc_rst_n { set want south; if {abs($x - $centre_x) > 0.05 * $die_width} { fail "port $name is off the south centre" } }
    scan_* - test_mode { set want west }
    default { set want none }
  }
  if {$side ne $want} {
    fail "port $name lies on the $side edge, not $want"
  }
}
if {$north_ahb_east > $north_host_west} {
  fail "AHB ports reach east of the first host port"
}

# routing layers: signals no higher than M7
set top_layer [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
if {$top_layer eq "NULL" || [$top_layer getName] ni $signal_layers} {
  fail "signals may route up to level [$block getMaxRoutingLayer], above [lindex $signal_layers end]"
}

# supplies: pins on the mesh layers alone
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni $supply_layers} {
          fail "supply pin of $net_name on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# scan: every plain flop swapped but the excluded ones, each chain on one tree from its scan_in to its scan_out
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {[string match DFFHQN* $master] && ![string match u_clk_mux/* $name] && ![string match *rst_sync* $name]} {
    incr plain_flops
  }
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  }
}
if {$plain_flops} {
  fail "$plain_flops plain flops were not swapped for scan flops"
}
# the placer's repairs may move a load behind buffers or an inverter pair
proc through_buffers {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match *INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  list $net $inverted
}
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $net
    }
  }
  return $net
}
set scan_enable [$block findNet scan_en]
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [lindex [through_buffers [$port getNet]] 0]
  # the gate that holds the scan output low in operation
  set gate [$net getFirstOutput]
  if {$gate ne "NULL" && [string match AND2* [[[$gate getInst] getMaster] getName]]} {
    set gate [$gate getInst]
    if {[lindex [through_buffers [[$gate findITerm B] getNet]] 0] ne [$block findNet test_mode]} {
      fail "scan_out\[$chain\] is gated by [plain [$gate getName]] without test_mode"
    }
    set net [lindex [through_buffers [[$gate findITerm A] getNet]] 0]
  } else {
    fail "scan_out\[$chain\] is not held low by a gate on test_mode"
  }
  set length 0
  set clock_roots {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
        break
      }
      fail "chain $chain does not start at scan_in\[$chain\]"
      break
    }
    set inst [$driver getInst]
    if {![string match SDF* [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
      fail "chain $chain passes [plain [$inst getName]], which is no scan flop"
      break
    }
    if {[through_buffers [[$inst findITerm SE] getNet]] ne [list $scan_enable 0]} {
      fail "scan flop [plain [$inst getName]] is not enabled by scan_en"
    }
    lappend clock_roots [clock_root [[$inst findITerm CLK] getNet]]
    incr length
    set net [lindex [through_buffers [[$inst findITerm SI] getNet]] 0]
    if {$net eq "NULL"} {
      fail "chain $chain breaks at [plain [$inst getName]]"
      break
    }
  }
  if {[llength [lsort -unique $clock_roots]] > 1} {
    fail "chain $chain crosses clock trees: [lmap root [lsort -unique $clock_roots] { plain [$root getName] }]"
  }
  incr chained $length
  puts "FLOORPLAN chain $chain: $length flops"
}
if {$chained != [llength $scan_flops]} {
  fail "$chained of [llength $scan_flops] scan flops lie on the chains"
}

puts [format "FLOORPLAN outline %.2f x %.2f um, placed utilization %.1f%%, %d scan flops in %d chains" \
  $die_width $die_height [expr {100 * $placed_utilization}] [llength $scan_flops] $scan_chains]
if {$failures} {
  puts "CHECK FAIL: $failures targets missed"
  exit 1
}
puts "CHECK PASS: floorplan and scan targets met"
