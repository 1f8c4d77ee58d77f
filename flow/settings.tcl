set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set threads 8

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
set lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeregfile_64x64.lef]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R *_ASAP7_75t_SL}

# floorplan
set utilization 0.52
set aspect_ratio 5.0
set core_margin 1.08
set site asap7sc7p5t
set north_strip 8.0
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

# power grid
set rail_width 0.018
set strap5_width 0.12
set strap5_pitch 5.4
set strap6_width 0.288
set strap6_pitch 5.4
set mesh_width 1.6
set mesh8_pitch 10.8
set mesh9_pitch 21.6

# scan
set scan_swaps {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set scan_excluded {u_clk_mux/* *u_rst_sync* *rst_sync*}

# placement
set place_density 0.62
set place_seed 1
