module rse_clk_tmux (
  input  logic clk_fab,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  INVx1_ASAP7_75t_SL u_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_SL u_select (
    .A1 (scan_clk),
    .A2 (test_mode),
    .B1 (clk_fab),
    .B2 (functional_mode),
    .Y  (clk_out)
  );

endmodule
