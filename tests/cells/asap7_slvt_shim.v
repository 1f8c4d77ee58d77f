`timescale 1ns/1ps
// the kit's RVT models stand in for the SLVT cells in simulation
module ICGx2_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx2_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module INVx1_ASAP7_75t_SL (Y, A);
  output Y;
  input A;
  INVx1_ASAP7_75t_R u_cell (.Y(Y), .A(A));
endmodule

module AO22x2_ASAP7_75t_SL (Y, A1, A2, B1, B2);
  output Y;
  input A1, A2, B1, B2;
  AO22x2_ASAP7_75t_R u_cell (.Y(Y), .A1(A1), .A2(A2), .B1(B1), .B2(B2));
endmodule

module AO211x2_ASAP7_75t_SL (Y, A1, A2, B, C);
  output Y;
  input A1, A2, B, C;
  AO211x2_ASAP7_75t_R u_cell (.Y(Y), .A1(A1), .A2(A2), .B(B), .C(C));
endmodule

module AO21x1_ASAP7_75t_SL (Y, A1, A2, B);
  output Y;
  input A1, A2, B;
  AO21x1_ASAP7_75t_R u_cell (.Y(Y), .A1(A1), .A2(A2), .B(B));
endmodule

module AOI21x1_ASAP7_75t_SL (Y, A1, A2, B);
  output Y;
  input A1, A2, B;
  AOI21x1_ASAP7_75t_R u_cell (.Y(Y), .A1(A1), .A2(A2), .B(B));
endmodule

module INVx3_ASAP7_75t_SL (Y, A);
  output Y;
  input A;
  INVx3_ASAP7_75t_R u_cell (.Y(Y), .A(A));
endmodule
