# port registers
# the registers that drive output ports are held to the strips along the north and south edges, beside
# their pins, because an output has only 45 to 60% of the clock period inside the block
proc output_register {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc edge_strip {block name x0 y0 x1 y1} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  return [odb::dbGroup_create $region $name]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set strips [dict create \
  north [edge_strip $block north_port_registers $core_x0 [expr {$core_y1 - $north_strip}] $core_x1 $core_y1] \
  south [edge_strip $block south_port_registers $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $south_strip}]]]
set held 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_* $name]} {
    continue
  }
  set register [output_register [$bterm getNet]]
  if {$register eq "" || [$register getGroup] ne "NULL"} {
    continue
  }
  set y [ord::dbu_to_microns [[$bterm getBBox] yCenter]]
  [dict get $strips [expr {$y > ($core_y0 + $core_y1) / 2 ? "north" : "south"}]] addInst $register
  incr held
}
puts "port registers: $held held to the edge strips"

# clock muxes
# the clk_mc mux and its enable chains stand at the south centre beside the clock pins, and the clk_fab
# test mux beside clk_fab at the north-west corner, so that each tree starts at its pins
proc hold_cells {group pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "regions: no cell matches $pattern"
  }
  return $count
}
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set mux_group [edge_strip $block clock_mux [expr {$centre_x - $mux_half_width}] $core_y0 [expr {$centre_x + $mux_half_width}] [expr {$core_y0 + $mux_height}]]
set held [hold_cells $mux_group u_clk_mux/*]
set tmux_group [edge_strip $block clock_test_mux $core_x0 [expr {$core_y1 - $mux_height}] [expr {$core_x0 + 2 * $mux_half_width}] $core_y1]
incr held [hold_cells $tmux_group u_clk_tmux/*]
puts "clock muxes: $held cells held beside their clock pins"

# macro clock gates
# each macro's gates stand just outside its edge at its clock pins, so that the tree reaches every macro pin
# through one gate and a net of a few um
set gated_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set gates {}
  set pin_ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend gates [$driver getInst]
    lappend pin_ys [ord::dbu_to_microns [[$iterm getBBox] yCenter]]
    set pin_x [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
  }
  if {![llength $gates]} {
    continue
  }
  set x_min [ord::dbu_to_microns [$box xMin]]
  set x_max [ord::dbu_to_microns [$box xMax]]
  if {$pin_x - $x_min < $x_max - $pin_x} {
    set x0 [expr {$x_min - $macro_gate_width}]
  } else {
    set x0 $x_max
  }
  set y0 [expr {max($core_y0, [tcl::mathfunc::min {*}$pin_ys] - $macro_gate_reach)}]
  set y1 [expr {min($core_y1, [tcl::mathfunc::max {*}$pin_ys] + $macro_gate_reach)}]
  set group [edge_strip $block macro_gates_$gated_macros $x0 $y0 [expr {$x0 + $macro_gate_width}] $y1]
  foreach gate $gates {
    $group addInst $gate
  }
  incr gated_macros
}
puts "macro clock gates: held beside the clock pins of $gated_macros macros"
