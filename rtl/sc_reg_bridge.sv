// Register port on reg_clk: hold registers and the four-phase crossing to the core.
module sc_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        event_irq,

  output logic        request_level,
  output logic [11:0] hold_address,
  output logic        hold_write,
  output logic [31:0] hold_wdata,

  input  logic        acknowledge_level,
  input  logic [31:0] read_data,
  input  logic        irq_level
);

  // SYNCHRONIZERS
  logic reset_sync_q;
  logic port_reset;
  logic acknowledge_q;
  logic irq_q;

  sc_sync u_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reset_sync_q)
  );

  sc_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge_level),
    .q   (acknowledge_q)
  );

  sc_sync u_irq_sync (
    .clk (reg_clk),
    .d   (irq_level),
    .q   (irq_q)
  );

  assign port_reset = ~reset_sync_q;

  // HANDSHAKE STATE
  // Bit 0 of the state is the request level itself, so the crossing is
  // driven straight from a flop.
  typedef enum logic [1:0] {
    IDLE     = 2'b00,
    WAIT_ACK = 2'b01,
    WAIT_LOW = 2'b10
  } state_t;

  state_t state;
  logic   start;
  logic   finish;

  assign start  = (state == IDLE) & reg_req;
  assign finish = (state == WAIT_ACK) & acknowledge_q;

  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      state <= WAIT_LOW;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_q) begin
            state <= WAIT_LOW;
          end
        end
        default: begin
          if (!acknowledge_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign request_level = state[0];

  // HOLD REGISTERS
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_address <= reg_addr;
      hold_write   <= reg_write;
      hold_wdata   <= reg_wdata;
    end
  end

  // RESPONSE
  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      event_irq <= 1'b0;
    end else begin
      reg_ack   <= finish;
      reg_rdata <= read_data & {32{finish & ~hold_write}};
      event_irq <= irq_q;
    end
  end

endmodule
