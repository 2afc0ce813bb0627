// Header-metadata bus: two register stages from the west edge to the east edge.
module sc_hdr_pass (
  input  logic         clk,
  input  logic [575:0] hdr_in,
  output logic [575:0] hdr_out
);

  logic [575:0] entry_q;
  logic [575:0] exit_q_n;

  // The exit stage stores the complement, so that both flops' QN pins give
  // the bus value without an inverter (the library has QN flops only).
  always_ff @(posedge clk) begin
    entry_q  <= hdr_in;
    exit_q_n <= ~entry_q;
  end

  assign hdr_out = ~exit_q_n;

endmodule
