// Datapath tile

module hvx_tile
  import hvx_pkg::*;
(
  input  logic                       clk,
  input  logic                       ring_clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TILE_CHAINS-1:0]     scan_in,
  output logic [TILE_CHAINS-1:0]     scan_out,

  // West edge
  input  logic                       hv_in_valid,
  input  logic [HV_BITS-1:0]         hv_in_data,

  // East edge
  output logic                       hv_out_valid,
  output logic [HV_BITS-1:0]         hv_out_data,

  // North edge
  input  logic [SLOTS*ACT_BITS-1:0]  act_in,     // in the same cycle as the vector
  output logic [15:0]                flag_out,

  // South edge, ring
  input  logic                       ring_in_valid,
  input  logic [1:0]                 ring_in_op,
  input  logic [HOP_BITS-1:0]        ring_in_hop,
  input  logic                       ring_in_rsp,
  input  logic [CFG_ADDR_BITS-1:0]   ring_in_addr,
  input  logic [31:0]                ring_in_data,
  output logic                       ring_out_valid,
  output logic [1:0]                 ring_out_op,
  output logic [HOP_BITS-1:0]        ring_out_hop,
  output logic                       ring_out_rsp,
  output logic [CFG_ADDR_BITS-1:0]   ring_out_addr,
  output logic [31:0]                ring_out_data
);

  // Resets, control state only
  logic                                         core_rst_n;
  logic                                         ring_rst_local_n;

  // Valid bits, R0 to R6
  logic [6:0]                                   valid;

  // R0 registers
  logic [HV_BITS-1:0]                           hv_r0;
  logic [SLOTS-1:0][ACT_RESERVED-1:0]           act_r0;

  // Header copies
  logic [HV_BITS-1:0]                           hdr_r1;
  logic [HV_BITS-1:0]                           hdr_r5;

  // Configuration words
  logic                                         cfg_wr_en;
  logic [CFG_ADDR_BITS-1:0]                     cfg_addr;
  logic [31:0]                                  cfg_wr_data;
  logic [31:0]                                  cfg_rd_data;
  logic [SLOTS-1:0]                             slot_en;
  logic [CFG_WORDS-1:1][31:0]                   imm_words;

  // R1 slot registers
  logic [SLOTS-1:0][OPND_BYTES-1:0][XB_GROUPS-1:0] a_hi_r1;
  logic [SLOTS-1:0][OPND_BYTES-1:0][XB_LO-1:0]     a_lo_r1;
  logic [SLOTS-1:0][OPND_BYTES-1:0][XB_GROUPS-1:0] b_hi_r1;
  logic [SLOTS-1:0][OPND_BYTES-1:0][XB_LO-1:0]     b_lo_r1;
  logic [SLOTS-1:0][31:0]                       imm_r1;
  logic [SLOTS-1:0][OP_BITS-1:0]                op_r1;
  logic [SLOTS-1:0]                             pred_r1;
  logic [SLOTS-1:0][DEST_BITS-1:0]              dest_r1;
  logic [SLOTS-1:0][MASK_BITS-1:0]              mask_r1;

  // R2 slot registers
  logic [SLOTS-1:0][31:0]                       opa_r2;
  logic [SLOTS-1:0][31:0]                       opb_r2;
  alu_ctrl_t [SLOTS-1:0]                        ctrl_r2;
  logic [SLOTS-1:0][OP_BITS-1:0]                op_r2;
  logic [SLOTS-1:0]                             pred_r2;
  logic [SLOTS-1:0][DEST_BITS-1:0]              dest_r2;
  logic [SLOTS-1:0][MASK_BITS-1:0]              mask_r2;

  // R3 slot registers
  logic [SLOTS-1:0][31:0]                       x_r3;
  logic [SLOTS-1:0][31:0]                       y_r3;
  logic [SLOTS-1:0]                             cout_r3;
  logic [SLOTS-1:0]                             ovf_r3;
  logic [SLOTS-1:0]                             sign_r3;
  logic [SLOTS-1:0]                             eq_r3;
  res_ctrl_t [SLOTS-1:0]                        rctl_r3;
  logic [SLOTS-1:0]                             wr_r3;
  logic [SLOTS-1:0]                             cmp_r3;
  logic [SLOTS-1:0][DEST_BITS-1:0]              dest_r3;
  logic [SLOTS-1:0][MASK_BITS-1:0]              mask_r3;

  // R4 slot registers
  logic [SLOTS-1:0][31:0]                       res_r4;
  logic [SLOTS-1:0]                             outcome_r4;
  logic [SLOTS-1:0]                             wr_r4;
  logic [SLOTS-1:0]                             cmp_r4;
  logic [SLOTS-1:0][DEST_BITS-1:0]              dest_r4;
  logic [SLOTS-1:0][MASK_BITS-1:0]              mask_r4;

  // R5 registers
  logic [SLOTS-1:0][LANE_BYTES-1:0]             lane_win_r5;
  logic [SLOTS-1:0][PRED_BITS-1:0]              pred_win_r5;
  logic [SLOTS-1:0][31:0]                       res_r5;
  logic [SLOTS-1:0][XB_GROUPS-1:0]              dest_hi_r5;
  logic [SLOTS-1:0][XB_LO-1:0]                  dest_lo_r5;
  logic [SLOTS-1:0]                             cmp_r5;
  logic [SLOTS-1:0]                             outcome_r5;

  // Unread scan inputs
  logic unused_scan_in;

  // Tie off scan
  // The chains are stitched after placement, so the RTL drives scan_out at 0 and
  // reads scan_in nowhere.
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // Reset stages
  hvx_rst_stage u_core_rst (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  hvx_rst_stage u_ring_rst (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_local_n)
  );

  // Valid, R0 and header copies
  hvx_valid_pipe u_valid (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (hv_in_valid),
    .valid    (valid)
  );

  hvx_in_regs u_in (
    .clk        (clk),
    .hv_in_data (hv_in_data),
    .act_in     (act_in),
    .hv_r0      (hv_r0),
    .act_r0     (act_r0)
  );

  hvx_hdr_delay u_hdr (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (valid[4:0]),
    .hv_r0   (hv_r0),
    .hdr_r1  (hdr_r1),
    .hdr_r5  (hdr_r5)
  );

  // Slot pipelines
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot

    // R0 to R1, decode
    hvx_slot_decode u_dec (
      .clk       (clk),
      .scan_en   (scan_en),
      .valid     (valid[0]),
      .slot_en   (slot_en[s]),
      .act       (act_r0[s]),
      .pred_bits ({hv_r0[8*CTX_BYTE_PRED_HI +: 8], hv_r0[8*CTX_BYTE_PRED_LO +: 8]}),
      .imm_words (imm_words),
      .a_hi      (a_hi_r1[s]),
      .a_lo      (a_lo_r1[s]),
      .b_hi      (b_hi_r1[s]),
      .b_lo      (b_lo_r1[s]),
      .imm       (imm_r1[s]),
      .op        (op_r1[s]),
      .pred      (pred_r1[s]),
      .dest      (dest_r1[s]),
      .mask      (mask_r1[s])
    );

    // R1 to R2, operand crossbar
    hvx_xbar u_xbar (
      .clk     (clk),
      .scan_en (scan_en),
      .valid   (valid[1]),
      .slot_en (slot_en[s]),
      .hdr     (hdr_r1),
      .a_hi    (a_hi_r1[s]),
      .a_lo    (a_lo_r1[s]),
      .b_hi    (b_hi_r1[s]),
      .b_lo    (b_lo_r1[s]),
      .imm     (imm_r1[s]),
      .op      (op_r1[s]),
      .pred    (pred_r1[s]),
      .dest    (dest_r1[s]),
      .mask    (mask_r1[s]),
      .opa_q   (opa_r2[s]),
      .opb_q   (opb_r2[s]),
      .ctrl_q  (ctrl_r2[s]),
      .op_q    (op_r2[s]),
      .pred_q  (pred_r2[s]),
      .dest_q  (dest_r2[s]),
      .mask_q  (mask_r2[s])
    );

    // R2 to R3, ALU
    hvx_alu u_alu (
      .clk     (clk),
      .scan_en (scan_en),
      .valid   (valid[2]),
      .slot_en (slot_en[s]),
      .opa     (opa_r2[s]),
      .opb     (opb_r2[s]),
      .ctrl    (ctrl_r2[s]),
      .op      (op_r2[s]),
      .pred    (pred_r2[s]),
      .dest    (dest_r2[s]),
      .mask    (mask_r2[s]),
      .x_q     (x_r3[s]),
      .y_q     (y_r3[s]),
      .cout_q  (cout_r3[s]),
      .ovf_q   (ovf_r3[s]),
      .sign_q  (sign_r3[s]),
      .eq_q    (eq_r3[s]),
      .rctl_q  (rctl_r3[s]),
      .wr_q    (wr_r3[s]),
      .cmp_q   (cmp_r3[s]),
      .dest_q  (dest_r3[s]),
      .mask_q  (mask_r3[s])
    );

    // R3 to R4, result select
    hvx_result u_res (
      .clk       (clk),
      .scan_en   (scan_en),
      .valid     (valid[3]),
      .slot_en   (slot_en[s]),
      .x         (x_r3[s]),
      .y         (y_r3[s]),
      .cout      (cout_r3[s]),
      .ovf       (ovf_r3[s]),
      .sign      (sign_r3[s]),
      .eq        (eq_r3[s]),
      .rctl      (rctl_r3[s]),
      .wr        (wr_r3[s]),
      .cmp       (cmp_r3[s]),
      .dest      (dest_r3[s]),
      .mask      (mask_r3[s]),
      .res_q     (res_r4[s]),
      .outcome_q (outcome_r4[s]),
      .wr_q      (wr_r4[s]),
      .cmp_q     (cmp_r4[s]),
      .dest_q    (dest_r4[s]),
      .mask_q    (mask_r4[s])
    );

  end

  // R4 to R5, write control
  hvx_write_ctrl u_wctl (
    .clk        (clk),
    .scan_en    (scan_en),
    .valid      (valid[4]),
    .slot_en    (slot_en),
    .res        (res_r4),
    .outcome    (outcome_r4),
    .wr         (wr_r4),
    .cmp        (cmp_r4),
    .dest       (dest_r4),
    .mask       (mask_r4),
    .lane_win_q (lane_win_r5),
    .pred_win_q (pred_win_r5),
    .res_q      (res_r5),
    .dest_hi_q  (dest_hi_r5),
    .dest_lo_q  (dest_lo_r5),
    .cmp_q      (cmp_r5),
    .outcome_q  (outcome_r5)
  );

  // R5 to R6, merge
  hvx_merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .valid       (valid[5]),
    .hdr         (hdr_r5),
    .lane_win    (lane_win_r5),
    .pred_win    (pred_win_r5),
    .res         (res_r5),
    .dest_hi     (dest_hi_r5),
    .dest_lo     (dest_lo_r5),
    .cmp         (cmp_r5),
    .outcome     (outcome_r5),
    .hv_out_data (hv_out_data),
    .flag_out    (flag_out)
  );

  // Output after 7 cycles
  assign hv_out_valid = valid[6];

  // Ring side, in ring_clk
  hvx_ring_stop u_stop (
    .ring_clk    (ring_clk),
    .rst_n       (ring_rst_local_n),
    .scan_en     (scan_en),
    .in_valid    (ring_in_valid),
    .in_op       (ring_in_op),
    .in_hop      (ring_in_hop),
    .in_rsp      (ring_in_rsp),
    .in_addr     (ring_in_addr),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_op      (ring_out_op),
    .out_hop     (ring_out_hop),
    .out_rsp     (ring_out_rsp),
    .out_addr    (ring_out_addr),
    .out_data    (ring_out_data),
    .cfg_wr_en   (cfg_wr_en),
    .cfg_addr    (cfg_addr),
    .cfg_wr_data (cfg_wr_data),
    .cfg_rd_data (cfg_rd_data)
  );

  hvx_config_words u_cfg (
    .ring_clk  (ring_clk),
    .scan_en   (scan_en),
    .wr_en     (cfg_wr_en),
    .wr_addr   (cfg_addr),
    .wr_data   (cfg_wr_data),
    .rd_addr   (cfg_addr),
    .rd_data   (cfg_rd_data),
    .slot_en   (slot_en),
    .imm_words (imm_words)
  );

endmodule
