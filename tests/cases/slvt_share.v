module slvt_share (a, b, c, clk, y);
  input a;
  input b;
  input c;
  input clk;
  output y;
  wire ab;
  wire abc;
  wire y_n;

  NAND2x1_ASAP7_75t_SL nand_ab (.A(a), .B(b), .Y(ab));
  NOR2x1_ASAP7_75t_SL nor_abc (.A(ab), .B(c), .Y(abc));
  INVx2_ASAP7_75t_R out_inverter (.A(abc), .Y(y_n));
  DFFHQNx1_ASAP7_75t_R y_reg (.CLK(clk), .D(y_n), .QN(y));
  FILLER_ASAP7_75t_R fill_0 ();
  FILLER_ASAP7_75t_R fill_1 ();
endmodule
