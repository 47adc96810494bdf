// Register ring master

module hvx_ring_master
  import hvx_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     rst_n,

  // Host requests
  input  logic                     ring_req_valid,
  output logic                     ring_req_ready,
  input  logic [1:0]               ring_req_op,
  input  logic [HOP_BITS-1:0]      ring_req_tile,
  input  logic [CFG_ADDR_BITS-1:0] ring_req_addr,
  input  logic [31:0]              ring_req_wdata,
  output logic                     ring_rsp_valid,
  output logic                     ring_rsp_error,
  output logic [31:0]              ring_rsp_rdata,

  // Frame to tile 0
  output logic                     ring_out_valid,
  output logic [1:0]               ring_out_op,
  output logic [HOP_BITS-1:0]      ring_out_hop,
  output logic                     ring_out_rsp,
  output logic [CFG_ADDR_BITS-1:0] ring_out_addr,
  output logic [31:0]              ring_out_data,

  // Frame from tile 7
  input  logic                     ring_in_valid,
  input  logic                     ring_in_rsp,
  input  logic [31:0]              ring_in_data,

  // Drain handshake, partly from clk
  output logic                     drain_req,
  input  logic                     drain_ack,
  input  logic                     drain_violation
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN_WAIT,
    ON_RING,
    ACK_WAIT,
    RUN_WAIT
  } state_t;

  state_t                   state;
  logic                     ready;
  logic                     accept;
  logic                     frame_valid;
  logic                     frame_write;
  logic [HOP_BITS-1:0]      frame_hop;
  logic [CFG_ADDR_BITS-1:0] frame_addr;
  logic [31:0]              data;
  logic                     rsp_valid;
  logic                     rsp_error;
  logic                     ack_seen;
  logic                     violation_seen;
  logic [31:0]              status;

  // Synchronize the handshake inputs
  hvx_sync u_ack_sync (
    .clk (ring_clk),
    .d   (drain_ack),
    .q   (ack_seen)
  );

  hvx_sync u_violation_sync (
    .clk (ring_clk),
    .d   (drain_violation),
    .q   (violation_seen)
  );

  // Assemble the status word
  always_comb begin
    status = '0;
    status[0] = drain_req;
    status[1] = ack_seen;
    status[2] = violation_seen;
    status[11:8] = 4'(SLOTS);
  end

  assign accept = ring_req_valid & ready;

  // Step the request
  // Ready returns only in the cycle after a response, so exactly one request is open.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      frame_valid <= 1'b0;
      rsp_valid <= 1'b0;
      drain_req <= 1'b1;
    end else begin
      frame_valid <= 1'b0;
      rsp_valid <= 1'b0;
      case (state)
        IDLE: begin
          ready <= ~accept;
          if (accept) begin
            case (ring_req_op)
              HOST_OP_READ: begin
                frame_valid <= 1'b1;
                state <= ON_RING;
              end
              HOST_OP_WRITE: begin
                drain_req <= 1'b1;
                state <= DRAIN_WAIT;
              end
              HOST_OP_RELEASE: begin
                state <= ACK_WAIT;
              end
              default: begin
                rsp_valid <= 1'b1;
              end
            endcase
          end
        end
        DRAIN_WAIT: begin
          if (ack_seen) begin
            frame_valid <= 1'b1;
            state <= ON_RING;
          end
        end
        ON_RING: begin
          if (ring_in_valid) begin
            rsp_valid <= 1'b1;
            state <= IDLE;
          end
        end
        ACK_WAIT: begin
          if (!drain_req || ack_seen) begin
            drain_req <= 1'b0;
            state <= RUN_WAIT;
          end
        end
        RUN_WAIT: begin
          if (!ack_seen) begin
            rsp_valid <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the request
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      frame_write <= ring_req_op == HOST_OP_WRITE;
      frame_hop <= ring_req_tile;
      frame_addr <= ring_req_addr;
    end
  end

  // Load the shared frame and response data
  // One register carries the write data out and the response back, because the
  // frame has left the master before any response is loaded.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      rsp_error <= 1'b0;
      if (ring_req_op == HOST_OP_STATUS) begin
        data <= status;
      end else begin
        data <= ring_req_wdata;
      end
    end else if (state == ON_RING && ring_in_valid) begin
      rsp_error <= ~ring_in_rsp;
      data <= ring_in_data;
    end else if (state == RUN_WAIT) begin
      data <= '0;
    end
  end

  assign ring_req_ready = ready;
  assign ring_rsp_valid = rsp_valid;
  // Qualify the error with the response, since its register has no reset
  assign ring_rsp_error = rsp_valid & rsp_error;
  assign ring_rsp_rdata = data;

  assign ring_out_valid = frame_valid;
  assign ring_out_op = frame_write ? RING_OP_WRITE : RING_OP_READ;
  assign ring_out_hop = frame_hop;
  assign ring_out_rsp = 1'b0;
  assign ring_out_addr = frame_addr;
  assign ring_out_data = data;

endmodule
