module rse_linebuf (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic [255:0] write_bit_mask,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  // lane k of every beat in macro k
  rse_rf_64x64 u_linebuf0 (
    .clk            (clk),
    .test_enable    (scan_en),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data[63:0]),
    .write_bit_mask (write_bit_mask[63:0]),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data[63:0])
  );

  rse_rf_64x64 u_linebuf1 (
    .clk            (clk),
    .test_enable    (scan_en),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data[127:64]),
    .write_bit_mask (write_bit_mask[127:64]),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data[127:64])
  );

  rse_rf_64x64 u_linebuf2 (
    .clk            (clk),
    .test_enable    (scan_en),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data[191:128]),
    .write_bit_mask (write_bit_mask[191:128]),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data[191:128])
  );

  rse_rf_64x64 u_linebuf3 (
    .clk            (clk),
    .test_enable    (scan_en),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data[255:192]),
    .write_bit_mask (write_bit_mask[255:192]),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data[255:192])
  );

endmodule
