// Decision pipeline: suppression slices, two-level lookup and charge select.
module sc_decide
  import sc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [PIPES-1:0]      desc_valid,
  input  logic [39:0]           desc_meter,
  input  logic [55:0]           desc_length,
  input  logic                  active,
  input  logic [PIPES-1:0]      monitor,

  input  logic [BANKS-1:0]      slice_write,
  input  logic [BANKS-1:0][6:0] slice_entry,
  input  logic [BANKS-1:0]      slice_value,

  output logic [PIPES-1:0]      dec_forward,
  output logic [PIPES-1:0]      charge_valid,
  output logic [39:0]           charge_meter,
  output logic [55:0]           charge_length
);

  // INPUT REGISTERS
  logic [PIPES-1:0]        input_valid_q;
  logic [PIPES-1:0][9:0]   input_meter_q;
  logic [PIPES-1:0][13:0]  input_length_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid_q <= '0;
    end else begin
      input_valid_q <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_meter_q  <= desc_meter;
    input_length_q <= desc_length;
  end

  // SLICES
  logic [BANKS-1:0][PIPES-1:0] slice_result;   // lookup result of each slice and pipe

  for (genvar b = 0; b < BANKS; b++) begin : g_slice
    logic [ENTRIES-1:0]    state_q;
    logic [PIPES-1:0][6:0] entry_q;
    logic [PIPES-1:0]      result_q;

    // Suppression flops
    logic state_clk;

    sc_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (rst | slice_write[b]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst) begin
        state_q <= '0;
      end else if (slice_write[b]) begin
        state_q[slice_entry[b]] <= slice_value[b];
      end
    end

    // Every slice keeps its own copy of the entry indices, loaded with the
    // input registers. A single copy would drive 1,024 mux inputs across the
    // slice row, so the copies must survive synthesis.
    always_ff @(posedge clk) begin
      for (int p = 0; p < PIPES; p++) begin
        entry_q[p] <= desc_meter[10*p+3 +: 7];
      end
    end

    // 128:1 select per pipe
    for (genvar p = 0; p < PIPES; p++) begin : g_pipe
      logic [31:0] level_one;
      logic [7:0]  level_two;
      logic [1:0]  level_three;

      always_comb begin
        for (int i = 0; i < 32; i++) begin
          level_one[i] = state_q[{i[4:0], entry_q[p][1:0]}];
        end
        for (int i = 0; i < 8; i++) begin
          level_two[i] = level_one[{i[2:0], entry_q[p][3:2]}];
        end
        for (int i = 0; i < 2; i++) begin
          level_three[i] = level_two[{i[0], entry_q[p][5:4]}];
        end
      end

      always_ff @(posedge clk) begin
        result_q[p] <= level_three[entry_q[p][6]];
      end
    end

    assign slice_result[b] = result_q;
  end

  // LOOKUP STAGE
  logic [PIPES-1:0]        lookup_valid_q;
  logic [PIPES-1:0][9:0]   lookup_meter_q;
  logic [PIPES-1:0][13:0]  lookup_length_n;   // complement, for the QN-only flops

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid_q <= '0;
    end else begin
      lookup_valid_q <= input_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lookup_meter_q  <= input_meter_q;
    lookup_length_n <= ~input_length_q;
  end

  // DECISION STAGE
  logic [PIPES-1:0] suppressed;
  logic [PIPES-1:0] forward_q;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      suppressed[p] = slice_result[bank_of(lookup_meter_q[p])][p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_q    <= '0;
      charge_valid <= '0;
    end else begin
      forward_q    <= lookup_valid_q & ~({PIPES{active}} & suppressed & ~monitor);
      charge_valid <= lookup_valid_q & {PIPES{active}} & ~suppressed;
    end
  end

  always_ff @(posedge clk) begin
    charge_meter  <= lookup_meter_q;
    charge_length <= ~lookup_length_n;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_forward <= '0;
    end else begin
      dec_forward <= forward_q;
    end
  end

endmodule
