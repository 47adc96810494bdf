// Bolson-HVX top

module bolson_hvx
  import hvx_pkg::*;
(
  input  logic                       clk,
  input  logic                       ring_clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out,

  // West edge
  input  logic                       hv_in_valid,
  input  logic [HV_BITS-1:0]         hv_in_data,
  input  logic [BYTES-1:0]           hv_in_parity,
  output logic                       hv_in_hold,

  // East edge
  output logic                       hv_out_valid,
  output logic [HV_BITS-1:0]         hv_out_data,
  output logic [BYTES-1:0]           hv_out_parity,

  // North edge
  input  logic [SLOTS*ACT_BITS-1:0]  act_t0,
  input  logic [SLOTS*ACT_BITS-1:0]  act_t1,
  input  logic [SLOTS*ACT_BITS-1:0]  act_t2,
  input  logic [SLOTS*ACT_BITS-1:0]  act_t3,
  input  logic [SLOTS*ACT_BITS-1:0]  act_t4,
  input  logic [SLOTS*ACT_BITS-1:0]  act_t5,
  input  logic [SLOTS*ACT_BITS-1:0]  act_t6,
  input  logic [SLOTS*ACT_BITS-1:0]  act_t7,
  output logic [15:0]                flag_t0,
  output logic [15:0]                flag_t1,
  output logic [15:0]                flag_t2,
  output logic [15:0]                flag_t3,
  output logic [15:0]                flag_t4,
  output logic [15:0]                flag_t5,
  output logic [15:0]                flag_t6,
  output logic [15:0]                flag_t7,

  // South edge, ring host
  input  logic                       ring_req_valid,
  output logic                       ring_req_ready,
  input  logic [1:0]                 ring_req_op,
  input  logic [2:0]                 ring_req_tile,
  input  logic [CFG_ADDR_BITS-1:0]   ring_req_addr,
  input  logic [31:0]                ring_req_wdata,
  output logic                       ring_rsp_valid,
  output logic                       ring_rsp_error,
  output logic [31:0]                ring_rsp_rdata
);

  logic [TILES-1:0]                     tile_scan_en;
  logic [TILES-1:0]                     tile_test_mode;
  logic                                 top_scan_en;
  logic                                 top_test_mode;
  logic                                 core_rst_n;
  logic                                 ring_sync_rst_n;

  // Vector, ring frame and scan chains, index k enters tile k
  logic [TILES:0]                       hv_valid;
  logic [TILES:0][HV_BITS-1:0]          hv_data;
  logic [TILES:0]                       ring_valid;
  logic [TILES-1:0][1:0]                ring_op;
  logic [TILES-1:0][HOP_BITS-1:0]       ring_hop;
  logic [TILES:0]                       ring_rsp;
  logic [TILES-1:0][CFG_ADDR_BITS-1:0]  ring_addr;
  logic [TILES:0][31:0]                 ring_data;
  logic [TILES:0][TILE_CHAINS-1:0]      scan_chain;

  logic                                 drain_req;
  logic                                 drain_ack;
  logic                                 drain_violation;
  logic                                 accepted;
  logic                                 violation;

  // Unread return frame fields
  logic [1:0]                           return_op_unused;
  logic [HOP_BITS-1:0]                  return_hop_unused;
  logic [CFG_ADDR_BITS-1:0]             return_addr_unused;
  logic [SCAN_CHAINS-1:TILE_CHAINS]     top_scan_in_unused;

  // Buffer test controls
  hvx_test_ctrl u_test_ctrl (
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .tile_scan_en   (tile_scan_en),
    .tile_test_mode (tile_test_mode),
    .top_scan_en    (top_scan_en),
    .top_test_mode  (top_test_mode)
  );

  // Synchronize and distribute resets
  hvx_reset_sync u_core_reset (
    .clk       (clk),
    .test_mode (top_test_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  hvx_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .test_mode (top_test_mode),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_sync_rst_n)
  );

  // Serve host requests
  hvx_ring_master u_ring_master (
    .ring_clk        (ring_clk),
    .rst_n           (ring_sync_rst_n),
    .ring_req_valid  (ring_req_valid),
    .ring_req_ready  (ring_req_ready),
    .ring_req_op     (ring_req_op),
    .ring_req_tile   (ring_req_tile),
    .ring_req_addr   (ring_req_addr),
    .ring_req_wdata  (ring_req_wdata),
    .ring_rsp_valid  (ring_rsp_valid),
    .ring_rsp_error  (ring_rsp_error),
    .ring_rsp_rdata  (ring_rsp_rdata),
    .ring_out_valid  (ring_valid[0]),
    .ring_out_op     (ring_op[0]),
    .ring_out_hop    (ring_hop[0]),
    .ring_out_rsp    (ring_rsp[0]),
    .ring_out_addr   (ring_addr[0]),
    .ring_out_data   (ring_data[0]),
    .ring_in_valid   (ring_valid[TILES]),
    .ring_in_rsp     (ring_rsp[TILES]),
    .ring_in_data    (ring_data[TILES]),
    .drain_req       (drain_req),
    .drain_ack       (drain_ack),
    .drain_violation (drain_violation)
  );

  // Control the drain handshake
  // The raw ring_rst_n pin goes in with the request, ahead of the synchronizer.
  hvx_drain_ctrl u_drain_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .drain_req       (drain_req),
    .ring_rst_n      (ring_rst_n),
    .hv_in_valid     (hv_in_valid),
    .accepted        (accepted),
    .departed        (hv_out_valid),
    .violation       (violation),
    .hv_in_hold      (hv_in_hold),
    .drain_ack       (drain_ack),
    .drain_violation (drain_violation)
  );

  // Check and stage input vectors
  hvx_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (top_scan_en),
    .hv_in_valid  (hv_in_valid),
    .hv_in_data   (hv_in_data),
    .hv_in_parity (hv_in_parity),
    .drained      (drain_ack),
    .accepted     (accepted),
    .violation    (violation),
    .tile_valid   (hv_valid[0]),
    .tile_data    (hv_data[0])
  );

  // Tiles, west to east
  hvx_tile u_tile0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .scan_en        (tile_scan_en[0]),
    .test_mode      (tile_test_mode[0]),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .hv_in_valid    (hv_valid[0]),
    .hv_in_data     (hv_data[0]),
    .hv_out_valid   (hv_valid[1]),
    .hv_out_data    (hv_data[1]),
    .act_in         (act_t0),
    .flag_out       (flag_t0),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_op     (ring_op[0]),
    .ring_in_hop    (ring_hop[0]),
    .ring_in_rsp    (ring_rsp[0]),
    .ring_in_addr   (ring_addr[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_op    (ring_op[1]),
    .ring_out_hop   (ring_hop[1]),
    .ring_out_rsp   (ring_rsp[1]),
    .ring_out_addr  (ring_addr[1]),
    .ring_out_data  (ring_data[1])
  );

  hvx_tile u_tile1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .scan_en        (tile_scan_en[1]),
    .test_mode      (tile_test_mode[1]),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .hv_in_valid    (hv_valid[1]),
    .hv_in_data     (hv_data[1]),
    .hv_out_valid   (hv_valid[2]),
    .hv_out_data    (hv_data[2]),
    .act_in         (act_t1),
    .flag_out       (flag_t1),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_op     (ring_op[1]),
    .ring_in_hop    (ring_hop[1]),
    .ring_in_rsp    (ring_rsp[1]),
    .ring_in_addr   (ring_addr[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_op    (ring_op[2]),
    .ring_out_hop   (ring_hop[2]),
    .ring_out_rsp   (ring_rsp[2]),
    .ring_out_addr  (ring_addr[2]),
    .ring_out_data  (ring_data[2])
  );

  hvx_tile u_tile2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .scan_en        (tile_scan_en[2]),
    .test_mode      (tile_test_mode[2]),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .hv_in_valid    (hv_valid[2]),
    .hv_in_data     (hv_data[2]),
    .hv_out_valid   (hv_valid[3]),
    .hv_out_data    (hv_data[3]),
    .act_in         (act_t2),
    .flag_out       (flag_t2),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_op     (ring_op[2]),
    .ring_in_hop    (ring_hop[2]),
    .ring_in_rsp    (ring_rsp[2]),
    .ring_in_addr   (ring_addr[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_op    (ring_op[3]),
    .ring_out_hop   (ring_hop[3]),
    .ring_out_rsp   (ring_rsp[3]),
    .ring_out_addr  (ring_addr[3]),
    .ring_out_data  (ring_data[3])
  );

  hvx_tile u_tile3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .scan_en        (tile_scan_en[3]),
    .test_mode      (tile_test_mode[3]),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .hv_in_valid    (hv_valid[3]),
    .hv_in_data     (hv_data[3]),
    .hv_out_valid   (hv_valid[4]),
    .hv_out_data    (hv_data[4]),
    .act_in         (act_t3),
    .flag_out       (flag_t3),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_op     (ring_op[3]),
    .ring_in_hop    (ring_hop[3]),
    .ring_in_rsp    (ring_rsp[3]),
    .ring_in_addr   (ring_addr[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_op    (ring_op[4]),
    .ring_out_hop   (ring_hop[4]),
    .ring_out_rsp   (ring_rsp[4]),
    .ring_out_addr  (ring_addr[4]),
    .ring_out_data  (ring_data[4])
  );

  hvx_tile u_tile4 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .scan_en        (tile_scan_en[4]),
    .test_mode      (tile_test_mode[4]),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5]),
    .hv_in_valid    (hv_valid[4]),
    .hv_in_data     (hv_data[4]),
    .hv_out_valid   (hv_valid[5]),
    .hv_out_data    (hv_data[5]),
    .act_in         (act_t4),
    .flag_out       (flag_t4),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_op     (ring_op[4]),
    .ring_in_hop    (ring_hop[4]),
    .ring_in_rsp    (ring_rsp[4]),
    .ring_in_addr   (ring_addr[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_op    (ring_op[5]),
    .ring_out_hop   (ring_hop[5]),
    .ring_out_rsp   (ring_rsp[5]),
    .ring_out_addr  (ring_addr[5]),
    .ring_out_data  (ring_data[5])
  );

  hvx_tile u_tile5 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .scan_en        (tile_scan_en[5]),
    .test_mode      (tile_test_mode[5]),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6]),
    .hv_in_valid    (hv_valid[5]),
    .hv_in_data     (hv_data[5]),
    .hv_out_valid   (hv_valid[6]),
    .hv_out_data    (hv_data[6]),
    .act_in         (act_t5),
    .flag_out       (flag_t5),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_op     (ring_op[5]),
    .ring_in_hop    (ring_hop[5]),
    .ring_in_rsp    (ring_rsp[5]),
    .ring_in_addr   (ring_addr[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_op    (ring_op[6]),
    .ring_out_hop   (ring_hop[6]),
    .ring_out_rsp   (ring_rsp[6]),
    .ring_out_addr  (ring_addr[6]),
    .ring_out_data  (ring_data[6])
  );

  hvx_tile u_tile6 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .scan_en        (tile_scan_en[6]),
    .test_mode      (tile_test_mode[6]),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7]),
    .hv_in_valid    (hv_valid[6]),
    .hv_in_data     (hv_data[6]),
    .hv_out_valid   (hv_valid[7]),
    .hv_out_data    (hv_data[7]),
    .act_in         (act_t6),
    .flag_out       (flag_t6),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_op     (ring_op[6]),
    .ring_in_hop    (ring_hop[6]),
    .ring_in_rsp    (ring_rsp[6]),
    .ring_in_addr   (ring_addr[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_op    (ring_op[7]),
    .ring_out_hop   (ring_hop[7]),
    .ring_out_rsp   (ring_rsp[7]),
    .ring_out_addr  (ring_addr[7]),
    .ring_out_data  (ring_data[7])
  );

  hvx_tile u_tile7 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .scan_en        (tile_scan_en[7]),
    .test_mode      (tile_test_mode[7]),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8]),
    .hv_in_valid    (hv_valid[7]),
    .hv_in_data     (hv_data[7]),
    .hv_out_valid   (hv_valid[8]),
    .hv_out_data    (hv_data[8]),
    .act_in         (act_t7),
    .flag_out       (flag_t7),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_op     (ring_op[7]),
    .ring_in_hop    (ring_hop[7]),
    .ring_in_rsp    (ring_rsp[7]),
    .ring_in_addr   (ring_addr[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[TILES]),
    .ring_out_op    (return_op_unused),
    .ring_out_hop   (return_hop_unused),
    .ring_out_rsp   (ring_rsp[TILES]),
    .ring_out_addr  (return_addr_unused),
    .ring_out_data  (ring_data[TILES])
  );

  // Mark and register output vectors
  hvx_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (top_scan_en),
    .tile_valid    (hv_valid[TILES]),
    .tile_data     (hv_data[TILES]),
    .hv_out_valid  (hv_out_valid),
    .hv_out_data   (hv_out_data),
    .hv_out_parity (hv_out_parity)
  );

  // Chain scan through the tiles
  // The top's own chains are stitched after placement, so the RTL drives them at 0.
  assign scan_chain[0] = scan_in[TILE_CHAINS-1:0];
  assign scan_out[TILE_CHAINS-1:0] = scan_chain[TILES];
  assign scan_out[SCAN_CHAINS-1:TILE_CHAINS] = '0;
  assign top_scan_in_unused = scan_in[SCAN_CHAINS-1:TILE_CHAINS];

endmodule
