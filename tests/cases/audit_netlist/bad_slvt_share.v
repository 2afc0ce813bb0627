// Approved cells only, but two of five are SLVT (40%)
module top (input clk, input [1:0] a, output y);
  wire n1, n2, n3;
  NAND2x1_ASAP7_75t_SL g1 (.A(a[0]), .B(a[1]), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_R g3 (.A(n2), .B(a[0]), .Y(n3));
  NOR2x1_ASAP7_75t_L g4 (.A(n3), .B(a[1]), .Y());
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(n3), .QN(y));
endmodule
