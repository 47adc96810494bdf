// Tile ring stop

module hvx_ring_stop
  import hvx_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic [1:0]               in_op,
  input  logic [HOP_BITS-1:0]      in_hop,
  input  logic                     in_rsp,
  input  logic [CFG_ADDR_BITS-1:0] in_addr,
  input  logic [31:0]              in_data,

  output logic                     out_valid,
  output logic [1:0]               out_op,
  output logic [HOP_BITS-1:0]      out_hop,
  output logic                     out_rsp,
  output logic [CFG_ADDR_BITS-1:0] out_addr,
  output logic [31:0]              out_data,

  // Configuration word ports
  output logic                     cfg_wr_en,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [31:0]              cfg_wr_data,
  input  logic [31:0]              cfg_rd_data
);

  logic take;
  logic frame_clk;

  // Take a request with hop 0
  // A stop in reset takes no frame. Op codes 2 and 3 are taken and answered but
  // change no word.
  assign take = in_valid & rst_n & ~in_rsp & (in_hop == '0);

  // Word access
  assign cfg_wr_en = take & (in_op == RING_OP_WRITE);
  assign cfg_addr = in_addr;
  assign cfg_wr_data = in_data;

  // Frame valid bit, with reset
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Gate the frame fields
  hvx_clock_gate u_cg (
    .clk         (ring_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  // Answer or forward the frame
  always_ff @(posedge frame_clk) begin
    out_op <= in_op;
    out_addr <= in_addr;
    out_rsp <= in_rsp | take;
    out_hop <= (in_rsp | take) ? in_hop : in_hop - 1'b1;
    out_data <= (take & (in_op == RING_OP_READ)) ? cfg_rd_data : in_data;
  end

endmodule
