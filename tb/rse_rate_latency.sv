`timescale 1ns/1ps

module rse_rate_latency
  import rse_ref_pkg::*;
(
  input logic        bench_clk,
  input logic        clk_fab,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic        ahb_hwrite,
  input logic        host_req_ready
);

  localparam bit [11:0] REG_RATE = 12'h00c;

  // the request crosses on the first two clk_mc edges after the clk_fab edge that follows the address
  // phase, then the register file, the target bin, DRAINING and the ready register take one edge each
  localparam int HOLD_EDGES = 6;
  localparam int EDGE_LIMIT = 40;

  task automatic hold_after_write(bit to_lo);
    int  edges;
    real bound;

    if (host_req_ready !== 1'b1)
      fail($sformatf("rate write to %s: host_req_ready is low before the write, so its fall cannot be timed", to_lo ? "lo" : "hi"));

    edges = 0;
    fork
      offing_rse_tb.reg_write(REG_RATE, 32'(to_lo));
      begin
        wait (ahb_hsel === 1'b1 && ahb_hwrite === 1'b1 && ahb_haddr == REG_RATE);
        @(negedge ahb_hsel);
        @(posedge clk_fab);
        while (edges < EDGE_LIMIT) begin
          @(posedge bench_clk);
          #0.1;
          edges++;
          if (host_req_ready === 1'b0)
            break;
        end
      end
    join
    host_ready_forbidden = 1;

    $display("rate write to %s: host_req_ready low %0d clk_mc edges after the crossing started", to_lo ? "lo" : "hi", edges);
    if (edges > HOLD_EDGES)
      fail($sformatf("rate write to %s: host_req_ready fell %0d clk_mc edges after the crossing started, later than %0d",
                     to_lo ? "lo" : "hi", edges, HOLD_EDGES));

    // the switch completes as the power manager runs it
    offing_rse_tb.wait_paused(to_lo, bound);
    offing_rse_tb.mc_cycles(8);
    offing_rse_tb.select_bin(to_lo);
    offing_rse_tb.resume(to_lo);
    offing_rse_tb.mc_cycles(20);
  endtask

  task automatic run();
    offing_rse_tb.mc_cycles(20);
    hold_after_write(1);
    hold_after_write(0);
  endtask

endmodule
