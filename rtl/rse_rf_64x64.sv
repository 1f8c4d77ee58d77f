module rse_rf_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_bit_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // clock gates, one per port
  logic write_clk;
  logic read_clk;

  rse_icg u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  rse_icg u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .wmask_in  (write_bit_mask),
    .wdata_in  (write_data),
    .rdata_out (read_data)
  );

  // the macro gives no defined data when one row is read and written in the same cycle
  no_read_during_write: assert property (@(posedge clk)
    !(read_enable === 1'b1 && write_enable === 1'b1 && read_address === write_address));

endmodule
