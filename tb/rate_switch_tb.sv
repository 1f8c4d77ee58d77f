`timescale 1ns/1ps

module rate_switch_tb;

  wire clk_mc;
  wire gated_hi;
  wire gated_lo;
  wire switching;
  wire select_lo;
  wire source_lo;

  offing_rse_tb bench ();

  // the agents read 0.1 ns after their edge what that edge launched, which with delays holds only if their
  // clocks arrive after the block's outputs settle, so runs with delays set +agent_clock_delay_ns
  real  agent_delay = 0.0;
  logic agent_mc = 1'b0;
  logic agent_fab = 1'b0;
  wire  agent_mc_source = bench.bench_lo ? bench.clk_mc_lo : bench.clk_mc_hi;
  wire  agent_fab_source = bench.test_mode ? bench.scan_clk : bench.clk_fab;

  initial begin
    if ($value$plusargs("agent_clock_delay_ns=%f", agent_delay) && agent_delay > 0.0) begin
      $display("agent clocks delayed by %0.3f ns", agent_delay);
      force bench.bench_clk = agent_mc;
      force bench.ahb_clk = agent_fab;
    end
  end

  always @(agent_mc_source)
    agent_mc <= #(agent_delay) agent_mc_source;

  always @(agent_fab_source)
    agent_fab <= #(agent_delay) agent_fab_source;

  // the RTL and the netlist each have a probe module of their own
  rate_switch_probes probes (
    .clk_mc    (clk_mc),
    .gated_hi  (gated_hi),
    .gated_lo  (gated_lo),
    .switching (switching),
    .select_lo (select_lo),
    .source_lo (source_lo)
  );

  rse_rate_monitor monitor (
    .mc_rst_n       (bench.mc_rst_n),
    .clk_mc         (clk_mc),
    .gated_hi       (gated_hi),
    .gated_lo       (gated_lo),
    .switching      (switching),
    .select_lo      (select_lo),
    .source_lo      (source_lo),
    .host_req_valid (bench.host_req_valid),
    .host_req_ready (bench.host_req_ready)
  );

endmodule
