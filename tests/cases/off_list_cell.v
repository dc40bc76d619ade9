module off_list_cell (a, b, clk, sum, carry);
  input a;
  input b;
  input clk;
  output sum;
  output carry;
  wire sum_d;
  wire carry_n;

  HAxp5_ASAP7_75t_R half_adder (.A(a), .B(b), .CON(carry_n), .SN(sum_d));
  INVx1_ASAP7_75t_R carry_inverter (.A(carry_n), .Y(carry));
  DFFHQNx1_ASAP7_75t_R sum_reg (.CLK(clk), .D(sum_d), .QN(sum));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
