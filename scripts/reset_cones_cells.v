// logic of the kit cells that the RTL instantiates, and the clock gate and macros as boxes, for the
// reset cone check only
module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule

module INVx1_ASAP7_75t_SL (output Y, input A);
  assign Y = ~A;
endmodule

module INVx3_ASAP7_75t_SL (output Y, input A);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module AO22x2_ASAP7_75t_SL (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module AO21x1_ASAP7_75t_SL (output Y, input A1, input A2, input B);
  assign Y = (A1 & A2) | B;
endmodule

module AOI21x1_ASAP7_75t_SL (output Y, input A1, input A2, input B);
  assign Y = ~((A1 & A2) | B);
endmodule

(* blackbox *)
module ICGx2_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
endmodule

(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,
                        input clk, input ce_in);
endmodule

(* blackbox *)
module fakeregfile_64x64 (input rclk, input wclk, input [5:0] raddr_in, input [5:0] waddr_in, input ren_in,
                          input wen_in, input [63:0] wmask_in, input [63:0] wdata_in, output [63:0] rdata_out);
endmodule
