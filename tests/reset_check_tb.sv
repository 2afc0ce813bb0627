// Four-state reset check: after both resets no control output of the block is unknown.
`timescale 1ns / 1ps

module reset_check_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [3:0]   desc_valid = '0;
  logic [39:0]  desc_meter = '0;
  logic [55:0]  desc_length = '0;
  logic [575:0] hdr_in = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  logic [3:0]   dec_forward;
  logic [575:0] hdr_out;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         event_irq;
  logic [15:0]  scan_out;

  always #0.5 clk = ~clk;
  always #2.0 reg_clk = ~reg_clk;

  saurashtra_sc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_meter  (desc_meter),
    .desc_length (desc_length),
    .dec_forward (dec_forward),
    .hdr_in      (hdr_in),
    .hdr_out     (hdr_out),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .event_irq   (event_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHECKS
  // The pass-through bus has no reset and is left out.
  int  unknown_cycles = 0;
  bit  checking = 1'b0;

  always @(negedge clk) begin
    if (checking && $isunknown({dec_forward, reg_ack, reg_rdata, event_irq, scan_out})) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $display("%t unknown control output: dec_forward=%b reg_ack=%b event_irq=%b reg_rdata=%h scan_out=%h",
                 $time, dec_forward, reg_ack, event_irq, reg_rdata, scan_out);
      end
    end
  end

  // SEQUENCE
  // Both resets low for 64 reg_clk cycles (256 clk cycles), the longer of the two minimums.
  initial begin
    repeat (64) @(posedge reg_clk);
    checking = 1'b1;
    @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Initialization sweep, then one read of the ID register
    repeat (200) @(posedge clk);
    @(negedge reg_clk);
    reg_req = 1'b1;
    fork
      begin
        @(posedge reg_clk iff reg_ack === 1'b1);
        $display("%t ID register reads %h", $time, reg_rdata);
      end
      begin
        repeat (100) @(posedge reg_clk);
        $error("no acknowledge within 100 reg_clk cycles");
      end
    join_any
    disable fork;
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (100) @(posedge clk);

    if (unknown_cycles != 0) begin
      $error("control outputs unknown in %0d clk cycles after both resets were asserted", unknown_cycles);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #5000;
    $error("watchdog: the check did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
