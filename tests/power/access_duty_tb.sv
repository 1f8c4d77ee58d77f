`timescale 1ns/1ps

module access_duty_tb;

  offing_rse_tb bench ();

  // macro clock enables
  logic tag_access;
  logic loc0_access;
  logic loc1_access;
  logic buffer_write_access;
  logic buffer_read_access;

  assign tag_access = bench.dut.u_remap.u_remap_tag.enable;
  assign loc0_access = bench.dut.u_remap.u_remap_loc0.enable;
  assign loc1_access = bench.dut.u_remap.u_remap_loc1.enable;
  assign buffer_write_access = bench.dut.u_linebuf.write_enable;
  assign buffer_read_access = bench.dut.u_linebuf.read_enable;

  // running totals, one line per clk_mc cycle
  longint unsigned cycles = 0;
  longint unsigned tag_cycles = 0;
  longint unsigned loc0_cycles = 0;
  longint unsigned loc1_cycles = 0;
  longint unsigned buffer_write_cycles = 0;
  longint unsigned buffer_read_cycles = 0;

  always @(posedge bench.dut.clk_mc) begin
    cycles = cycles + 1;
    tag_cycles = tag_cycles + (tag_access === 1'b1);
    loc0_cycles = loc0_cycles + (loc0_access === 1'b1);
    loc1_cycles = loc1_cycles + (loc1_access === 1'b1);
    buffer_write_cycles = buffer_write_cycles + (buffer_write_access === 1'b1);
    buffer_read_cycles = buffer_read_cycles + (buffer_read_access === 1'b1);
    $display("DUTY %0.3f %0d %0d %0d %0d %0d %0d", $realtime, cycles, tag_cycles, loc0_cycles, loc1_cycles,
             buffer_write_cycles, buffer_read_cycles);
  end

endmodule
