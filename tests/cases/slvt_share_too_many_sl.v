// buffering done in SLVT throughout, which puts the SLVT share far over the limit
module slvt_share_leaf (a, y);
  input a;
  output y;
  wire n1;

  BUFx2_ASAP7_75t_SL u_buffer (
    .A(a),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL u_inverter (
    .A(n1),
    .Y(y)
  );
endmodule

module slvt_share_too_many_sl (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire [1:0] n;

  slvt_share_leaf u_leaf0 (
    .a(d[0]),
    .y(n[0])
  );
  slvt_share_leaf u_leaf1 (
    .a(d[1]),
    .y(n[1])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[0] (
    .CLK(clk),
    .D(n[0]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[1] (
    .CLK(clk),
    .D(n[1]),
    .QN(q[1])
  );
  NAND2xp33_ASAP7_75t_R u_spare (
    .A(1'b1),
    .B(1'b0),
    .Y()
  );
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
