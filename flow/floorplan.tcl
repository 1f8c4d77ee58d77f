source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count $threads

read_verilog $build_dir/synth/offing_rse.v
link_design offing_rse
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
# the scan clock's net is left to the clock tree stage, which lays its entry with clock cells
set_dont_touch [get_nets -of_objects [get_ports scan_clk]]

# outline
# the die is a 5:1 strip, sized from the netlist's cell and macro area at the starting utilization, but no
# lower than the routing of the widest cut needs, nor than the upright remap SRAMs with a halo above and below
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
odb::dbDoubleProperty_create $block synthesized_area $cell_area
set core_area [expr {$cell_area / $utilization}]
set row_height 0.27
# a die of 5h by h, less the core margin on each side, must hold the core area
set margin $core_margin
set die_height [expr {(12 * $margin + sqrt(144 * $margin ** 2 - 20 * (4 * $margin ** 2 - $core_area))) / 10}]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set least_core_height [expr {max($least_core_height, $sram_top_gap + $sram_height + $macro_halo)}]
set core_height [expr {$row_height * ceil(max($die_height - 2 * $margin, $least_core_height) / $row_height)}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {0.054 * round($die_height * $aspect_ratio / 0.054)}]
set core_width [expr {$die_width - 2 * $margin}]
puts [format "outline: cells and macros %.0f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $die_width $die_height $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] macros.tcl]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] power.tcl]

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/offing_rse.odb
write_def $build_dir/floorplan/offing_rse.def
