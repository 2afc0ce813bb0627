// Two-flop synchronizer, one per bit.
module sc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0][1:0] sync_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      sync_q[i] <= {sync_q[i][0], d[i]};
    end
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      q[i] = sync_q[i][1];
    end
  end

endmodule
