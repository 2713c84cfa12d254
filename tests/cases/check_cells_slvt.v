// SLVT over the cap once the hierarchy is flattened
module pair (input a, output y);
  wire n1;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(y));
endmodule

module top (input a, output y, output z);
  wire [7:0] n;
  pair u_pair0 (.a(a), .y(y));
  pair u_pair1 (.a(a), .y(z));
  INVx1_ASAP7_75t_R u_inv0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_R u_inv1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_R u_inv2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R u_inv3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_R u_inv4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_R u_inv5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_R u_inv6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_R u_inv7 (.A(n[6]), .Y(n[7]));
endmodule
