module slvt_share (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire q;

  NAND2xp5_ASAP7_75t_SL u_gate (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
  BUFx2_ASAP7_75t_SL u_out (.A(q), .Y(y));
endmodule
