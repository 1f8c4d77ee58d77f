lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# libraries
# the first library sets the units (ps, fF), and the macros' views come last
foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
  read_liberty $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_${stamp}.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# cells
# SLVT serves only the clock cells that the RTL places by name, and DFFHQx4 has no scan twin; the full adder
# stays out, since the timing model writer drops its carry-to-sum arc, and an adder on a port's input path
# then leaves that port's arc out of the hand-off views
set_dont_use {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R FAx1_ASAP7_75t_R}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# rules
set_thread_count 8
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top offing_rse {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# clock cells and reset synchronizers
# the synchronizers keep their test-mode bypass as a gate of its own; merged into the logic behind it, the
# raw reset would reach data pins by paths that case analysis no longer cuts
set_dont_touch [get_cells {u_clk_mux/u_combine u_clk_mux/u_combine_nor u_clk_mux/u_combine_lo u_clk_mux/u_hi_gate/u_cell u_clk_mux/u_lo_gate/u_cell u_clk_tmux/*}]
set_dont_touch [get_cells {u_mc_rst_sync u_fab_rst_sync}]

synthesize -provable -stages $out_dir/stages
report_results
report_cell_usage
write_netlist -flat $out_dir/offing_rse.v
