module rse_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             count,
  output logic [WIDTH-1:0] value
);

  localparam int LEVELS = $clog2(WIDTH);

  // ones[k][i] is the AND of value[i-1] down to value[i-2^k], clipped at bit 0, and 1 for bit 0
  logic [WIDTH-1:0] ones [0:LEVELS];
  logic [WIDTH-1:0] carry;

  assign ones[0] = {value[WIDTH-2:0], 1'b1};

  // the carry tree reads the value alone, so that the late count and clear enter only in the last
  // two levels. every bit moves in the same cycle, and no read can fall between halves of an increment.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_join
        assign ones[level + 1][bit_index] = ones[level][bit_index] & ones[level][bit_index - SPAN];
      end else begin : g_pass
        assign ones[level + 1][bit_index] = ones[level][bit_index];
      end
    end
  end

  // bit i toggles on an event when every bit below it is 1
  assign carry = ones[LEVELS] & {WIDTH{count}};

  always_ff @(posedge clk) begin
    if (clear)
      value <= '0;
    else
      value <= value ^ carry;
  end

endmodule
