// two of eight cells SLVT (25%); the tap is not counted
module slvt_case (input a, input clk, output y);
  wire n1, n2, n3, n4, n5, n6, n7;
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u_1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_3 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_SL u_4 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R u_5 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_L u_6 (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_R u_7 (.CLK(clk), .D(n7), .QN(y));
  TAPCELL_ASAP7_75t_SL u_tap ();
endmodule
