`timescale 1ns/1ps

module rate_switch_probes (
  output wire clk_mc,
  output wire gated_hi,
  output wire gated_lo,
  output wire switching,
  output wire select_lo,
  output wire source_lo
);

  assign clk_mc = rate_switch_tb.bench.dut.u_clk_mux.u_combine.Y;
  assign gated_hi = rate_switch_tb.bench.dut.u_clk_mux.u_combine.B;
  assign gated_lo = rate_switch_tb.bench.dut.u_clk_mux.u_combine.C;
  assign switching = rate_switch_tb.bench.dut.u_rate.switching;
  assign select_lo = rate_switch_tb.bench.dut.u_rate.select_lo;
  assign source_lo = rate_switch_tb.bench.dut.u_clk_mux.source_lo;

endmodule
