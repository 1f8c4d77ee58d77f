set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# libraries
set lib_dir $platform/lib/NLDM
set slow_libs [list \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeregfile_64x64.lib]
# the macros have a typical view only, which serves both corners
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeregfile_64x64.lef]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R *_ASAP7_75t_SL FAx1_ASAP7_75t_R}

# floorplan
set utilization 0.52
set aspect_ratio 5.0
set core_margin 1.08
# the least height whose placement routes. With the chains in columns the busiest line carries about 1,900
# nets at 88 um, well inside its tracks, so the upright SRAMs set the height.
set least_core_height 88.0
# a trial of another outline gives its least core height here, in um
if {[info exists ::env(LEAST_CORE_HEIGHT)]} {
  set least_core_height $::env(LEAST_CORE_HEIGHT)
}
set site asap7sc7p5t
set north_strip 8.0
# no pin lies over the remap SRAM row, so the SRAMs stand a halo below the north edge, not under the strip
set sram_top_gap 2.0
set south_strip 6.0
set macro_halo 2.0
set sram_channel 10.0
set buffer_channel 24.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_pitch 0.144
set port_gap 4.0

# power grid
set rail_width 0.018
set strap5_width 0.12
set strap5_pitch 5.4
set strap6_width 0.288
set strap6_pitch 5.4
set mesh_width 1.6
set mesh8_pitch 10.8
set mesh9_pitch 21.6
set stack_rows 3
# ten M5 straps over each register file, VDD and VSS alternating every 0.54 um across the 8.36 um
# macro, clear of its pin edge
set rf_strap_pitch 1.08
set rf_strap_offset 0.9
set rf_straps 10

# scan
set scan_swaps {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set scan_excluded {u_clk_mux/* *u_rst_sync* *rst_sync*}
set scan_out_gate AND2x2_ASAP7_75t_R
# width of the columns in which the scan chains run up and down, in um
set scan_column_width 2.0
set port_buffer BUFx2_ASAP7_75t_R
# held through the ECO round, so sized for the longest port net
set held_port_buffer BUFx4f_ASAP7_75t_R

# placement
set mux_half_width 6.0
set mux_height 4.32
set place_density 0.62
set place_seed 1
# the box beside a macro's clock pins that holds its clock gates, in um
set macro_gate_width 3.0
set macro_gate_reach 1.08

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_wire_layer M5
set clock_sink_slew 45
# the tree builder spends skew on data paths unless it is bounded
set clock_max_skew 50
set sync_clock_buffer BUFx4_ASAP7_75t_SL
# scan_clk's entry from its pin to the mux takes three repeaters, each driving about 74 um
set scan_entry_buffer BUFx8_ASAP7_75t_SL
set scan_entry_repeaters 3
# one kit delay cell gives about 40 ps at FF, what a port path into a gated bank lacks in shift
set port_delay_cell HB4xp67_ASAP7_75t_R
set hold_margin 10
set setup_margin 5
# the repair stage on extracted parasitics pads hold to 2 ps only, because the earlier stages' 10 ps covers
# their estimated wires and on the final parasitics each ps more cost about 100 buffers, mostly on scan inputs
# (runs hold-margin-5 and hold-margin-2)
set repair_hold_margin 2
# the repair stage repairs slew to this target, in ps, below the cells' limit of 320, since sign-off's extraction
# read up to 346 ps on long nets that the flow's own read within the limit (run signoff-457f1a2)
set slew_target 290

# routing
# M2 keeps a larger reserve for the access to cell pins
set routing_adjustment {M2 0.25 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set route_iterations 64
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
