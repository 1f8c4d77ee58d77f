module rse_clk_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic select_lo,
  output logic clk_out,
  output logic source_lo,
  output logic switching
);

  logic hi_request;
  logic lo_request;
  logic hi_on;
  logic lo_on;
  logic hi_enable;
  logic lo_enable;
  logic gclk_hi;
  logic gclk_lo;
  logic lo_or_scan;
  logic clk_out_n;

  // mc_rst_n clears the lo side at once and requests the hi side through its
  // own synchronizer, so clk_out keeps running on clk_mc_hi for the synchronous
  // resets. the lo gate still ends a high phase in progress, and the hi gate
  // cannot open before two clk_mc_hi falling edges and a low phase, which is
  // longer than any lo high phase, so no short pulse reaches clk_out.
  assign hi_request = ~lo_on & (~select_lo | ~rst_n);
  assign lo_request = ~hi_on & select_lo & rst_n;

  // enable synchronizers, falling edge of each source
  rse_sync #(.WIDTH(1), .STAGES(2), .FALLING(1)) u_hi_sync (
    .clk   (clk_hi),
    .rst_n (1'b1),
    .d     (hi_request),
    .q     (hi_on)
  );

  rse_sync #(.WIDTH(1), .STAGES(2), .FALLING(1)) u_lo_sync (
    .clk   (clk_lo),
    .rst_n (rst_n),
    .d     (lo_request),
    .q     (lo_on)
  );

  // source gates, both closed in test mode
  assign hi_enable = hi_on & ~test_mode;
  assign lo_enable = lo_on & ~test_mode;

  rse_icg u_hi_gate (
    .clk         (clk_hi),
    .enable      (hi_enable),
    .test_enable (1'b0),
    .gated_clk   (gclk_hi)
  );

  rse_icg u_lo_gate (
    .clk         (clk_lo),
    .enable      (lo_enable),
    .test_enable (1'b0),
    .gated_clk   (gclk_lo)
  );

  // the lo source and the masked scan clock merge ahead of the combining pair, so that
  // clk_mc_hi passes the pair alone and the pair's other input stays low while it does
  AO21x1_ASAP7_75t_SL u_combine_lo (
    .A1 (scan_clk),
    .A2 (test_mode),
    .B  (gclk_lo),
    .Y  (lo_or_scan)
  );

  // combining pair, inverting twice so that every clk_out edge passes one rising and one
  // falling transition. an AOI21x1 taking the hi gate on B and an INVx3 on the root net
  // match the rise and fall delays from the hi gate's clock pin within 1 ps at SS and FF.
  AOI21x1_ASAP7_75t_SL u_combine_nor (
    .A1 (lo_or_scan),
    .A2 (lo_or_scan),
    .B  (gclk_hi),
    .Y  (clk_out_n)
  );

  INVx3_ASAP7_75t_SL u_combine (
    .A (clk_out_n),
    .Y (clk_out)
  );

  // source report in the output clock
  rse_sync #(.WIDTH(1), .STAGES(2), .FALLING(0)) u_source_sync (
    .clk   (clk_out),
    .rst_n (rst_n),
    .d     (lo_on),
    .q     (source_lo)
  );

  assign switching = select_lo ^ source_lo;

endmodule
