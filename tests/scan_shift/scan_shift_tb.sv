`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chain_map::*;

  localparam real SCAN_HALF = 5.0;
  localparam real HI_HALF = 0.588;
  localparam real LO_HALF = 0.833;
  localparam real FAB_HALF = 1.25;
  localparam int MARGIN = 64;

  // clocks
  // the functional clocks keep running, so a source that leaks past test_mode corrupts the shift
  logic scan_clk = 1'b0;
  logic clk_mc_hi = 1'b0;
  logic clk_mc_lo = 1'b0;
  logic clk_fab = 1'b0;

  always #(SCAN_HALF) scan_clk = ~scan_clk;
  always #(HI_HALF) clk_mc_hi = ~clk_mc_hi;
  always #(LO_HALF) clk_mc_lo = ~clk_mc_lo;
  always #(FAB_HALF) clk_fab = ~clk_fab;

  // design in shift
  // the resets stay released. test mode routes them to the clears of the unscanned flops and
  // into the functional logic behind D, neither of which the shift reads
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  scan_shift_dut u_dut (
    .scan_clk  (scan_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .mc_rst_n  (1'b1),
    .fab_rst_n (1'b1),
    .clk_mc_hi (clk_mc_hi),
    .clk_mc_lo (clk_mc_lo),
    .clk_fab   (clk_fab)
  );

  // pattern and results
  logic [15:0] sent [$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first [CHAINS];

  initial begin
    int longest;
    int shifts;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first[chain] = -1;
    end

    // every chain carries more than its own length of compared bits
    shifts = 2 * longest + MARGIN;
    for (int shift = 0; shift < shifts; shift++) begin
      sent.push_back(16'($urandom()));
      scan_in = sent[shift];
      @(posedge scan_clk);
      @(negedge scan_clk);

      // after shift + 1 rising edges the last stage holds bit shift + 1 - LENGTH
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift + 1 >= LENGTH[chain]) begin
          expected = sent[shift + 1 - LENGTH[chain]][chain] ^ INVERTED[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
          if (first[chain] < 0 && scan_out[chain] !== expected)
            first[chain] = shift + 1;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN_SHIFT CHAIN %0d %0d %0d %0d %0d %0d", chain, LENGTH[chain], compared[chain], wrong[chain], unknown[chain], first[chain]);
    $display("SCAN_SHIFT DONE %0d shifts", shifts);
    $finish;
  end

endmodule
