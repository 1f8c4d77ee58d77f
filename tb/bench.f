rtl/rse_pkg.sv
rtl/rse_sync.sv
rtl/rse_rst_sync.sv
rtl/rse_icg.sv
rtl/rse_clk_mux.sv
rtl/rse_clk_tmux.sv
rtl/rse_sram_256x128.sv
rtl/rse_rf_64x64.sv
rtl/rse_linebuf.sv
rtl/rse_host_if.sv
rtl/rse_remap.sv
rtl/rse_tracker.sv
rtl/rse_swap.sv
rtl/rse_issue.sv
rtl/rse_resp.sv
rtl/rse_counter.sv
rtl/rse_regs.sv
rtl/rse_rate.sv
rtl/offing_rse.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeregfile_64x64.sv
tb/rse_ref_pkg.sv
tb/rse_tier_model.sv
tb/rse_host_agent.sv
tb/rse_ahb_master.sv
tb/rse_rate_latency.sv
tb/offing_rse_tb.sv
