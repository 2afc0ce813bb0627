module top (clk, a, b, y, z);
  input clk;
  input [1:0] a;
  input b;
  output y;
  output [1:0] z;
  wire n1, n2, q;
  wire [63:0] rdata;

  AND2x2_ASAP7_75t_R \u_core.g1 (.A(a[0]), .B(a[1]), .Y(n1));
  NOR2x1_ASAP7_75t_L \u_core.g2 (.A(n1), .B(b), .Y(n2));
  NAND2x1_ASAP7_75t_SL g3 (.A(n2), .B(q), .Y(y));
  DFFHQNx1_ASAP7_75t_R \u_core.q_reg[0] (.CLK(clk), .D(n2), .QN(q));
  BUFx2_ASAP7_75t_R buf1 (.A(q), .Y(z[0]));
  TIELOx1_ASAP7_75t_R tie1 (.L(z[1]));
  fakeregfile_64x64 \u_events.u_ram.u_macro (.rclk(clk), .wclk(clk), .ren_in(1'b0), .wen_in(1'b0),
    .raddr_in(6'h00), .waddr_in(6'h00), .wdata_in(64'h0), .wmask_in(64'h0), .rdata_out(rdata));
  TAPCELL_ASAP7_75t_R tap1 ();
endmodule
