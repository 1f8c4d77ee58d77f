module rse_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;
  logic       functional_mode;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // scan drives the reset straight from the pin. the bypass is built from kit
  // cells because a mux written as logic gets a redundant term that lets the
  // raw reset reach the reset network whatever test_mode holds.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional_mode),
    .B2 (stage[1]),
    .Y  (rst_n_out)
  );

endmodule
