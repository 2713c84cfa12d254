// Listed cells, a macro and a partition
module leaf (input a, input b, output y);
  wire n1;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
endmodule

module top (input clk, input a, input b, output y, output z);
  wire q1;
  wire q2;
  leaf u_leaf (.a(a), .b(b), .y(q1));
  DFFHQNx1_ASAP7_75t_R \u_reg.q (.CLK(clk), .D(q1), .QN(q2));
  BUFx2_ASAP7_75t_L u_buf (.A(q2), .Y(y));
  AO222x2_ASAP7_75t_R u_ao (.A1(a), .A2(b), .B1(a), .B2(b), .C1(a), .C2(b), .Y(z));
  fakeregfile_32x46 u_macro (.rclk(clk), .wclk(clk));
  ctp_port u_port0 (.clk_core(clk));
endmodule
