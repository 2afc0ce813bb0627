// Scan shift check: a random stream through every chain of a layout netlist at once.
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  EXTRA_SHIFTS = 256;  // compared shifts past the longest chain
  localparam int  SHIFTS = SCAN_LONGEST + EXTRA_SHIFTS;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic [3:0]   desc_valid = '0;
  logic [39:0]  desc_meter = '0;
  logic [55:0]  desc_length = '0;
  logic [575:0] hdr_in = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in;

  logic [3:0]   dec_forward;
  logic [575:0] hdr_out;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         event_irq;
  logic [15:0]  scan_out;

  // Both clocks run in phase in shift mode.
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) reg_clk = ~reg_clk;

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

  // STIMULUS AND COMPARISON
  // sent[k] is the word on scan_in at rising edge k. After edge k the last
  // flop of a chain of length L holds the bit sent at edge k - L + 1.
  logic [15:0] sent [1:SHIFTS];
  int          shifts = 0;
  int          checked    [SCAN_CHAINS];
  int          mismatches [SCAN_CHAINS];

  initial begin
    sent[1] = 16'($urandom);
    scan_in = sent[1];
  end

  always @(negedge clk) begin
    shifts++;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (shifts >= SCAN_LENGTH[chain]) begin
        logic expected;
        expected = sent[shifts - SCAN_LENGTH[chain] + 1][chain] ^ SCAN_INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("%t chain %0d shift %0d: scan_out %b, expected %b",
                     $time, chain, shifts, scan_out[chain], expected);
          end
        end
      end
    end
    if (shifts == SHIFTS) begin
      finish_check();
    end else begin
      sent[shifts + 1] = 16'($urandom);
      scan_in = sent[shifts + 1];
    end
  end

  // RESULT
  task automatic finish_check();
    int failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %2d  length %4d  inverted %0d  checked %4d  mismatches %0d",
               chain, SCAN_LENGTH[chain], SCAN_INVERTED[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed to shift", failed, SCAN_CHAINS);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    #((SHIFTS + 10) * PERIOD_NS);
    $error("watchdog: the shift did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
