module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      for (int bit_index = 0; bit_index < 64; bit_index++)
        if (wmask_in[bit_index] !== 1'b0)
          mem[waddr_in][bit_index] <= wmask_in[bit_index] === 1'b1 ? wdata_in[bit_index] : 1'bx;
    end else if (wen_in !== 1'b0) begin
      for (int row = 0; row < 64; row++)
        mem[row] <= 'x;
    end
  end

  // read port; the collision test assumes both ports on one clock
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      if (wen_in !== 1'b0 && waddr_in === raddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
