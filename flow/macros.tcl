# macros
# the remap SRAMs stand upright, since their pins cannot be reached clean when turned, and an upright
# SRAM is a wall for the horizontal layers: their row starts one channel east of the last slow-tier pin,
# beside the logic and not across it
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

proc snap_down {value grid} {
  expr {$grid * floor($value / $grid + 1e-6)}
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# every macro pin is a 24 nm square on M4 with its centre 12 nm above a multiple of 48 nm, so a macro
# whose origin lies on the 48 nm grid puts its pins on the M4 tracks
set rf_width [ord::dbu_to_microns [[[find_macro $block u_linebuf0] getMaster] getWidth]]
set rf_y [snap_down [expr {$core_y0 + $south_strip}] 0.048]
set pair_west [snap_down [expr {$centre_x - $buffer_channel / 2 - 2 * $rf_width}] 0.048]
set pair_east [snap_down [expr {$centre_x + $buffer_channel / 2}] 0.048]
place_fixed [find_macro $block u_linebuf0] $pair_west $rf_y R0
place_fixed [find_macro $block u_linebuf1] [expr {$pair_west + $rf_width}] $rf_y MY
place_fixed [find_macro $block u_linebuf2] $pair_east $rf_y R0
place_fixed [find_macro $block u_linebuf3] [expr {$pair_east + $rf_width}] $rf_y MY

set sram_width [ord::dbu_to_microns [[[find_macro $block u_remap_tag] getMaster] getWidth]]
set sram_y [snap_down [expr {$core_y1 - $north_strip - $sram_height}] 0.048]
set slow_east 0
foreach bterm [$block getBTerms] {
  if {[string match slow_* [$bterm getName]]} {
    set slow_east [expr {max($slow_east, [ord::dbu_to_microns [[$bterm getBBox] xMax]])}]
  }
}
set sram_x [snap_down [expr {$slow_east + $sram_channel}] 0.048]
foreach name {u_remap_tag u_remap_loc0 u_remap_loc1} {
  place_fixed [find_macro $block $name] $sram_x $sram_y R0
  set sram_x [snap_down [expr {$sram_x + $sram_width + $sram_channel}] 0.048]
}
