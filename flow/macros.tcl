# macros
proc find_macro {block suffix} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match "*$suffix/u_macro" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $suffix: [llength $found] instances found"
  }
  return [lindex $found 0]
}

# every macro pin is a 24 nm square on M4 with its centre 12 nm above a multiple of 48 nm, so a macro
# whose origin lies on the 48 nm grid puts its pins on the M4 tracks
proc snap_down {value grid} {
  expr {$grid * floor($value / $grid + 1e-6)}
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# each pair of line buffers stands under the mean position of the data pins of its two 64-bit lanes,
# so that the byte columns reach it with the least horizontal wire
proc lane_pins_x {block lanes} {
  set sum 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^(host|fast|slow)_(req|cmd|rsp)_data\[([0-9]+)\]$} [$bterm getName] -> port kind bit] && [expr {$bit / 64}] in $lanes} {
      set sum [expr {$sum + [ord::dbu_to_microns [[$bterm getBBox] xCenter]]}]
      incr count
    }
  }
  expr {$sum / $count}
}

set rf_width [ord::dbu_to_microns [[[find_macro $block u_linebuf0] getMaster] getWidth]]
set rf_y [snap_down [expr {$core_y0 + $south_strip}] 0.048]
foreach {west east lanes} {u_linebuf0 u_linebuf1 {0 1} u_linebuf2 u_linebuf3 {2 3}} {
  set pair_x [snap_down [expr {[lane_pins_x $block $lanes] - $rf_width}] 0.048]
  place_fixed [find_macro $block $west] $pair_x $rf_y R0
  place_fixed [find_macro $block $east] [expr {$pair_x + $rf_width}] $rf_y MY
}

# the remap SRAMs stand upright, since their pins cannot be reached clean when turned. An upright SRAM
# is a wall for the horizontal layers, so their row closes the east end of the core, beside the host
# control pins, where it divides no logic.
set sram_width [ord::dbu_to_microns [[[find_macro $block u_remap_tag] getMaster] getWidth]]
set sram_y [snap_down [expr {$core_y1 - $sram_top_gap - $sram_height}] 0.048]
set sram_x $sram_row_x
foreach name {u_remap_tag u_remap_loc0 u_remap_loc1} {
  place_fixed [find_macro $block $name] $sram_x $sram_y R0
  set sram_x [snap_down [expr {$sram_x + $sram_width + $sram_channel}] 0.048]
}
