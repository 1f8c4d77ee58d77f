// a behavioural block left in what should be a gate-level netlist
module slvt_share_unparsed_line (clk, d, q);
  input clk;
  input d;
  output q;
  reg q;

  always @(posedge clk)
    q <= d;

  INVx1_ASAP7_75t_R u_inverter (
    .A(d),
    .Y()
  );
endmodule
