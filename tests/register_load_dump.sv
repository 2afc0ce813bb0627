// Value-change dump of the core's registers and SRAM enables on the bench.
`timescale 1ns / 1ps

module register_load_dump;

  string path;

  initial begin
    if (!$value$plusargs("dump=%s", path)) path = "register_load.vcd";
    $dumpfile(path);
    $dumpvars(0, saurashtra_sc_tb.dut);
  end

endmodule
