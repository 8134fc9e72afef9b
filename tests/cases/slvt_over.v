// Ten cells, three of them SLVT: 30%, above the limit of 28%.
module slvt_over (input a, input clk, output y);
  wire n1, n2, n3, n4, n5, n6, n7, n8;
  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u3 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u4 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L u5 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_R u6 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_R u7 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_R u8 (.A(n8), .Y(y));
  TIELOx1_ASAP7_75t_R u9 ();
  TAPCELL_ASAP7_75t_R tap0 ();
endmodule
