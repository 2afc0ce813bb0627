// Bank SRAM wrapper around the 128x64 register-file macro.
module sc_ram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  // CLOCK GATES
  // The macro is charged for every clock edge on each port, used or not, so
  // each port's clock runs only in the cycles that it reads or writes.
  logic read_clk;
  logic write_clk;

  sc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  sc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
