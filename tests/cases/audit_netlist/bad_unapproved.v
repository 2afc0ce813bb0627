// A four-high NAND and an SLVT flop, both outside the approved list
module top (input clk, input [3:0] a, output y, output z);
  wire n1;
  NAND4xp75_ASAP7_75t_R g1 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(n1));
  DFFHQNx1_ASAP7_75t_SL r0 (.CLK(clk), .D(n1), .QN(y));
  AND2x2_ASAP7_75t_R g2 (.A(a[0]), .B(n1), .Y(z));
endmodule
