// A netlist cut off in its first module
module top (input a, output y);
  wire n1;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u_buf (.A(n1),
