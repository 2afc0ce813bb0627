module leaf (input a, output y);
  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(y));
endmodule

module top (input clk, input [3:0] a, output [3:0] y);
  wire [3:0] q;
  leaf u_leaf [3:0] (.a(a), .y(q));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(q[0]), .QN(y[0])), r1 (.CLK(clk), .D(q[1]), .QN(y[1]));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(q[2]), .QN(y[2]));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(q[3]), .QN(y[3]));
  AND2x2_ASAP7_75t_R a0 (.A(q[0]), .B(q[1]), .Y());
  AND2x2_ASAP7_75t_R a1 (.A(q[2]), .B(q[3]), .Y());
  AND2x2_ASAP7_75t_R a2 (.A(q[0]), .B(q[3]), .Y());
  AND2x2_ASAP7_75t_R a3 (.A(q[1]), .B(q[2]), .Y());
endmodule
