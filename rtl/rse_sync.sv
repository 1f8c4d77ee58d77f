module rse_sync #(
  parameter int WIDTH   = 1,
  parameter int STAGES  = 2,
  parameter bit FALLING = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  if (FALLING) begin : g_falling
    always_ff @(negedge clk or negedge rst_n) begin
      if (!rst_n)
        stage <= '0;
      else
        stage <= {stage[STAGES-2:0], d};
    end
  end else begin : g_rising
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        stage <= '0;
      else
        stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
