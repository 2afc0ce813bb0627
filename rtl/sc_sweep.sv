// Sweeper: refill schedule, profile table and the shared profile lookup.
module sc_sweep
  import sc_pkg::*;
#(
  parameter int PROFILES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    active,

  output logic [BANKS-1:0]        refill_valid,
  output logic [6:0]              refill_entry,
  output logic [7:0]              refill_pass,

  input  logic [BANKS-1:0]        profile_request,
  input  logic [BANKS-1:0][4:0]   profile_index,
  output logic [PROFILE_BITS-1:0] profile_data,
  output logic                    range_error,

  input  logic                    profile_write,
  input  logic [4:0]              profile_select,
  input  logic [2:0]              profile_field,
  input  logic [23:0]             profile_wdata,
  input  logic [4:0]              profile_read_select,
  input  logic [2:0]              profile_read_field,
  output logic [23:0]             profile_rdata
);

  localparam int FIELDS = 6;
  localparam int FIELD_LSB [FIELDS] = '{BYTE_RATE_LSB, BYTE_BURST_LSB, BYTE_RESUME_LSB,
                                        PACKET_RATE_LSB, PACKET_BURST_LSB, PACKET_RESUME_LSB};

  // SWEEP COUNTERS
  // The low three bits of the sweep counter are kept as a one-hot ring, so
  // refill_valid is one AND behind the active flag, whose next value is not
  // known here.
  logic [BANKS-1:0] bank_q;   // c[2:0], one-hot
  logic [6:0]       entry_q;  // c[9:3]
  logic [7:0]       pass_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_q  <= BANKS'(1);
      entry_q <= '0;
      pass_q  <= '0;
    end else if (active) begin
      bank_q <= {bank_q[BANKS-2:0], bank_q[BANKS-1]};
      if (bank_q[BANKS-1]) begin
        entry_q <= entry_q + 7'd1;
        if (&entry_q) begin
          pass_q <= pass_q + 8'd1;
        end
      end
    end
  end

  assign refill_valid = bank_q & {BANKS{active}};
  assign refill_entry = entry_q;
  assign refill_pass  = pass_q;

  // PROFILE TABLE
  logic [PROFILE_BITS-1:0] profile_table [PROFILES];

  // One clock gate per profile field, so that a field write needs no
  // select in front of each flop.
  for (genvar p = 0; p < PROFILES; p++) begin : g_profile
    logic [PROFILE_BITS-1:0] profile_q;

    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      localparam int WIDTH = f < 3 ? 24 : 20;
      logic             gated_clk;
      logic [WIDTH-1:0] field_q;  // no reset

      sc_clock_gate u_gate (
        .clk         (clk),
        .enable      (profile_write && profile_select == 5'(p) && profile_field == 3'(f)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        field_q <= profile_wdata[WIDTH-1:0];
      end

      assign profile_q[FIELD_LSB[f] +: WIDTH] = field_q;
    end

    assign profile_table[p] = profile_q;
  end

  // REGISTER READ
  logic [PROFILE_BITS-1:0] read_profile;

  always_comb begin
    read_profile = '0;
    for (int p = 0; p < PROFILES; p++) begin
      if (profile_read_select == 5'(p)) begin
        read_profile = profile_table[p];
      end
    end
  end

  always_comb begin
    profile_rdata = '0;
    for (int f = 0; f < 3; f++) begin
      if (profile_read_field == 3'(f)) begin
        profile_rdata = read_profile[FIELD_LSB[f] +: 24];
      end
    end
    for (int f = 3; f < FIELDS; f++) begin
      if (profile_read_field == 3'(f)) begin
        profile_rdata = {4'd0, read_profile[FIELD_LSB[f] +: 20]};
      end
    end
  end

  // LOOKUP
  // At most one bank requests, so the indexes are merged by AND-OR. The
  // merged index is decoded once and the table read as an AND-OR tree.
  logic [4:0]              request_index;
  logic                    out_of_range;
  logic [PROFILES-1:0]     profile_hit;
  logic [PROFILE_BITS-1:0] lookup;

  always_comb begin
    request_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      request_index = request_index | (profile_index[b] & {5{profile_request[b]}});
    end
  end

  assign out_of_range = request_index >= 5'(PROFILES);

  always_comb begin
    for (int p = 0; p < PROFILES; p++) begin
      profile_hit[p] = request_index == 5'(p);
    end
    profile_hit[0] = profile_hit[0] | out_of_range;
  end

  always_comb begin
    lookup = '0;
    for (int p = 0; p < PROFILES; p++) begin
      lookup = lookup | (profile_table[p] & {PROFILE_BITS{profile_hit[p]}});
    end
  end

  always_ff @(posedge clk) begin
    profile_data <= lookup;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      range_error <= 1'b0;
    end else begin
      range_error <= out_of_range;
    end
  end

endmodule
