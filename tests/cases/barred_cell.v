module barred_cell (clk, a, b, c, d, y);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  wire n1;
  wire n2;
  wire q;

  AOI31xp67_ASAP7_75t_R u_gate (.A1(a), .A2(b), .A3(c), .B(d), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
  BUFx2_ASAP7_75t_SL u_out (.A(q), .Y(y));
endmodule
