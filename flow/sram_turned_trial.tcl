source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count $threads
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

read_verilog $build_dir/synth/offing_rse.v
link_design offing_rse
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# outline
# the 5:1 die at the starting utilization, with no least core height, since the turned SRAM row needs
# far less than the cells do
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$cell_area / $utilization}]
set margin $core_margin
set die_height [expr {(12 * $margin + sqrt(144 * $margin ** 2 - 20 * (4 * $margin ** 2 - $core_area))) / 10}]
set core_height [expr {0.27 * ceil(($die_height - 2 * $margin) / 0.27)}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {0.054 * round($die_height * $aspect_ratio / 0.054)}]
puts [format "trial outline: cells and macros %.0f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $die_width $die_height [expr {100 * $cell_area / (($die_width - 2 * $margin) * $core_height)}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
source [file join [file dirname [info script]] pins.tcl]

# line buffers
# a pair under each half of the south port, as in the flow
proc find_macro {block suffix} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$suffix/u_macro" [string map {\\ ""} [$inst getName]]]} {
      return $inst
    }
  }
  error "macro $suffix not found"
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set rf_width 8.36
set rf_y [expr {0.048 * floor(($core_y0 + $south_strip) / 0.048)}]
foreach {west east share} {u_linebuf0 u_linebuf1 0.25 u_linebuf2 u_linebuf3 0.75} {
  set pair_x [expr {0.048 * floor(($core_x0 + $share * ($core_x1 - $core_x0) - $rf_width) / 0.048)}]
  place_fixed [find_macro $block $west] $pair_x $rf_y R0
  place_fixed [find_macro $block $east] [expr {$pair_x + $rf_width}] $rf_y MY
}

# remap SRAMs
# turned with the pins facing south, under the north strip at the east end. An R90 macro whose origin
# is 24 nm off the 48 nm grid has its pin centres on the M5 tracks and, with its origin on the grid
# in y, on an M4 track.
set sram_turned_width 84.0
set sram_turned_height 16.72
set sram_orientation [expr {[info exists ::env(TRIAL_ORIENTATION)] ? $::env(TRIAL_ORIENTATION) : "R90"}]
set sram_x_offset [expr {[info exists ::env(TRIAL_X_OFFSET)] ? $::env(TRIAL_X_OFFSET) : 0.024}]
set sram_y [expr {0.048 * floor(($core_y1 - $north_strip - $sram_turned_height) / 0.048)}]
set sram_step [expr {0.048 * ceil(($sram_turned_width + $sram_channel) / 0.048)}]
set sram_x [expr {0.048 * floor(($core_x1 - $sram_turned_width - 2 * $sram_step - $sram_x_offset) / 0.048) + $sram_x_offset}]
foreach name {u_remap_tag u_remap_loc0 u_remap_loc1} {
  place_fixed [find_macro $block $name] $sram_x $sram_y $sram_orientation
  set sram_x [expr {$sram_x + $sram_step}]
}

# pin grid check
set off_track 0
foreach name {u_remap_tag u_remap_loc0 u_remap_loc1} {
  foreach iterm [[find_macro $block $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($x - 12) % 48 != 0 || ($y - 12) % 48 != 0} {
      incr off_track
    }
  }
}
puts "trial pins: $off_track SRAM signal pins off the M5 and M4 tracks"

# taps
set sram_halo [expr {[info exists ::env(TRIAL_SRAM_HALO)] ? $::env(TRIAL_SRAM_HALO) : $macro_halo}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [expr {max($macro_halo, $sram_halo)}] -halo_width_y [expr {max($macro_halo, $sram_halo)}]

# power grid
# the core grid of the flow. The turned SRAMs' M4 supply stripes run north to south, so M6 straps
# cross them, and the macro grid's halo keeps the core's M5 straps off the pin edge.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -spacing [expr {$strap5_pitch / 2 - $strap5_width}] -pitch $strap5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap6_width -spacing [expr {$strap6_pitch / 2 - $strap6_width}] -pitch $strap6_pitch -offset 0.5 -starts_with POWER
set mesh8_offset [expr {0.5 + $strap6_pitch / 4 + $strap6_pitch}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$strap6_pitch / 2 - $mesh_width}] -pitch $mesh8_pitch -offset $mesh8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh9_pitch / 2 - $mesh_width}] -pitch $mesh9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name line_buffers -macro -cells fakeregfile_64x64 -voltage_domains CORE -orient {R0 R180 MX MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid line_buffers -layers {M4 M5}

define_pdn_grid -name remap_srams -macro -cells fakeram_256x128 -voltage_domains CORE -orient {R90 R270 MXR90 MYR90} \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid remap_srams -layer M6 -width $strap6_width -pitch $strap6_pitch -spacing [expr {$strap6_pitch / 2 - $strap6_width}] -offset 1.0 -starts_with POWER
add_pdn_connect -grid remap_srams -layers {M4 M6}
add_pdn_connect -grid remap_srams -layers {M6 M8} -cut_pitch 0.114 -max_rows $stack_rows

pdngen

# placement
# cells keep the halo clear under the SRAM pin edge
foreach name {u_remap_tag u_remap_loc0 u_remap_loc1} {
  set box [[find_macro $block $name] getBBox]
  set halo [ord::microns_to_dbu $sram_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMin]
}
global_placement -density $place_density -random_seed $place_seed
detailed_placement
check_placement

# SRAM clocks
# the clock net is too wide for the trial, so each SRAM clock pin gets a leaf buffer of its own just
# south of the halo, as the tree will give it
set leaf_buffer BUFx4_ASAP7_75t_R
foreach name {u_remap_tag u_remap_loc0 u_remap_loc1} {
  set pin [[find_macro $block $name] findITerm clk]
  set box [$pin getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - $sram_halo - 1.0}]]
  insert_buffer -buffer_cell $leaf_buffer -load_pins [get_pins "[[$pin getInst] getName]/clk"] -location $location -buffer_name ${name}_clk_leaf
}
detailed_placement
write_db $trial_dir/placed.odb

# SRAM nets alone
# every other signal net is dropped, and the cells stay where they were placed
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set on_sram 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x128"} {
      set on_sram 1
    }
  }
  if {$on_sram} {
    incr kept
  } else {
    odb::dbNet_destroy $net
  }
}
puts "trial nets: $kept SRAM nets kept"
write_def $trial_dir/sram_nets.def

# pin access via
# the library's VIA45 has an M4 pad 46 nm wide, which on a turned SRAM pin of 24 nm reaches into the
# macro's M4 obstruction, and the router lays no M4 against its direction. This via keeps its M4 pad to
# the width of the pin and runs it 60 nm out of the macro, with the cut 11 nm below the pin centre for
# the enclosure and the pad long enough for the M4 minimum area. It is read after the grid, which would
# take it for its own stacks.
set tech [ord::get_db_tech]
if {[info exists ::env(TRIAL_PIN_VIA)]} {
  set via_lef $trial_dir/pin_via.lef
  set via_kind [expr {$::env(TRIAL_PIN_VIA) eq "default" ? "DEFAULT" : ""}]
  set channel [open $via_lef w]
  puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $channel "VIA VIA45_PIN_SOUTH $via_kind\n  LAYER M4 ;\n    RECT -0.012 -0.072 0.012 0.012 ;\n  LAYER V4 ;\n    RECT -0.012 -0.023 0.012 0.001 ;"
  puts $channel "  LAYER M5 ;\n    RECT -0.012 -0.034 0.012 0.012 ;\nEND VIA45_PIN_SOUTH\nEND LIBRARY"
  close $channel
  read_lef $via_lef
}

# access stubs
# the router lays no M4 against its direction, so each SRAM pin gets a short wire out of the macro on
# M4, 24 nm wide like the pin and flush with its far edge, and a VIA45 whose M4 pad stands 72 nm below
# the macro edge, the spacing that the wide M4 obstruction asks for
if {[info exists ::env(TRIAL_STUBS)]} {
  set m4 [$tech findLayer M4]
  set via45 [$tech findVia VIA45]
  set encoder [odb::new_dbWireEncoder]
  set stubs 0
  foreach name {u_remap_tag u_remap_loc0 u_remap_loc1} {
    set macro [find_macro $block $name]
    set edge [[$macro getBBox] yMin]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
      } else {
        $encoder append $wire
      }
      $encoder newPath $m4 ROUTED
      $encoder addPoint $x [expr {$edge + 12}]
      $encoder addPoint $x [expr {$edge - 84}]
      $encoder addTechVia $via45
      $encoder end
      incr stubs
    }
  }
  puts "trial stubs: $stubs"
}

# routing
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -verbose
set route_options {}
if {[info exists ::env(TRIAL_VIA_IN_PIN)]} {
  lassign $::env(TRIAL_VIA_IN_PIN) bottom top
  lappend route_options -via_in_pin_bottom_layer $bottom -via_in_pin_top_layer $top
}
detailed_route -output_drc $trial_dir/drc.rpt -verbose 1 {*}$route_options
write_db $trial_dir/routed.odb
write_def $trial_dir/routed.def

set open 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    incr open
  }
}
puts "trial route: $open SRAM nets without wires"
