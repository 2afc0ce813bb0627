// Cut off inside an instance
module top (input clk, input a, output y);
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(a), .QN(y));
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(
