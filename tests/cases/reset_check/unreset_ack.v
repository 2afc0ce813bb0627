// Stand-in netlist for the reset check: reg_ack comes from a flop that no reset reaches,
// so it stays unknown after both resets. The check must fail on it.
module saurashtra_sc(clk, rst_n, desc_valid, desc_meter, desc_length, dec_forward, hdr_in, hdr_out,
    reg_clk, reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata,
    event_irq, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input [3:0] desc_valid;
  input [39:0] desc_meter;
  input [55:0] desc_length;
  output [3:0] dec_forward;
  input [575:0] hdr_in;
  output [575:0] hdr_out;
  input reg_clk;
  input reg_rst_n;
  input reg_req;
  input reg_write;
  input [11:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  output event_irq;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire ack_n;
  wire ack_d;

  TIELOx1_ASAP7_75t_R tie_forward0 (.L(dec_forward[0]));
  TIELOx1_ASAP7_75t_R tie_forward1 (.L(dec_forward[1]));
  TIELOx1_ASAP7_75t_R tie_forward2 (.L(dec_forward[2]));
  TIELOx1_ASAP7_75t_R tie_forward3 (.L(dec_forward[3]));
  TIELOx1_ASAP7_75t_R tie_irq (.L(event_irq));
  assign reg_rdata = 32'd0;
  assign scan_out = 16'd0;
  assign hdr_out = hdr_in;

  // The flop holds its own value: without a reset it never leaves x
  INVx1_ASAP7_75t_R ack_hold (.A(ack_n), .Y(ack_d));
  DFFHQNx1_ASAP7_75t_R ack_q (.CLK(reg_clk), .D(ack_d), .QN(ack_n));
  INVx1_ASAP7_75t_R ack_out (.A(ack_n), .Y(reg_ack));
endmodule
