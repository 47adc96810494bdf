// Drain control

module hvx_drain_ctrl
  import hvx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Ring side, asynchronous to clk
  input  logic drain_req,
  input  logic ring_rst_n,

  // Vector traffic
  input  logic hv_in_valid,
  input  logic accepted,
  input  logic departed,
  input  logic violation,

  // Handshake and status
  output logic hv_in_hold,
  output logic drain_ack,
  output logic drain_violation
);

  localparam int COUNT_BITS = $clog2(BLOCK_LATENCY + 1);
  localparam int WAIT_BITS = $clog2(HOLD_WAIT);

  // Bit 0 is the hold and bit 1 the acknowledge
  typedef enum logic [1:0] {
    RUN     = 2'b00,
    HOLD    = 2'b01,
    DRAINED = 2'b11
  } state_t;

  state_t                state;
  state_t                state_next;
  logic                  request_async;
  logic                  request;
  logic [COUNT_BITS-1:0] in_flight;
  logic [WAIT_BITS-1:0]  hold_time;
  logic                  empty;
  logic                  wait_done;

  // Synchronize the drain request
  // The raw ring reset pin forces the request, so a ring reset starts a drain
  // whatever state the ring flops are in.
  assign request_async = drain_req | ~ring_rst_n;

  hvx_sync u_request_sync (
    .clk (clk),
    .d   (request_async),
    .q   (request)
  );

  // Count vectors in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (accepted && !departed) begin
      in_flight <= in_flight + 1'b1;
    end else if (departed && !accepted) begin
      in_flight <= in_flight - 1'b1;
    end
  end

  assign empty = in_flight == '0;

  // Time the hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_time <= '0;
    end else if (state != HOLD) begin
      hold_time <= '0;
    end else if (!wait_done) begin
      hold_time <= hold_time + 1'b1;
    end
  end

  assign wait_done = hold_time == WAIT_BITS'(HOLD_WAIT - 1);

  // Step the state
  // Acknowledge only in a cycle in which no vector is presented, because the input
  // register still accepts that vector.
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (request) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (!request) begin
          state_next = RUN;
        end else if (wait_done && empty && !accepted && !hv_in_valid) begin
          state_next = DRAINED;
        end
      end
      DRAINED: begin
        if (!request) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = HOLD;
      end
    endcase
  end

  // Register the state
  // A request during reset enters DRAINED at once. The pipe is empty in reset, so the
  // acknowledge can follow the request there, and the first vector after the reset is
  // already discarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= request ? DRAINED : HOLD;
    end else begin
      state <= state_next;
    end
  end

  assign hv_in_hold = state[0];
  assign drain_ack = state[1];

  // Sticky violation flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_violation <= 1'b0;
    end else if (violation) begin
      drain_violation <= 1'b1;
    end
  end

endmodule
