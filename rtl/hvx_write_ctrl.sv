// Write control

module hvx_write_ctrl
  import hvx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 valid,     // R4 holds a vector
  input  logic [SLOTS-1:0]                     slot_en,

  input  logic [SLOTS-1:0][31:0]               res,
  input  logic [SLOTS-1:0]                     outcome,
  input  logic [SLOTS-1:0]                     wr,
  input  logic [SLOTS-1:0]                     cmp,
  input  logic [SLOTS-1:0][DEST_BITS-1:0]      dest,
  input  logic [SLOTS-1:0][MASK_BITS-1:0]      mask,

  output logic [SLOTS-1:0][LANE_BYTES-1:0]     lane_win_q,
  output logic [SLOTS-1:0][PRED_BITS-1:0]      pred_win_q,
  output logic [SLOTS-1:0][31:0]               res_q,
  output logic [SLOTS-1:0][XB_GROUPS-1:0]      dest_hi_q,
  output logic [SLOTS-1:0][XB_LO-1:0]          dest_lo_q,
  output logic [SLOTS-1:0]                     cmp_q,
  output logic [SLOTS-1:0]                     outcome_q
);

  logic                                ctrl_clk;
  logic [SLOTS-1:0]                    slot_load;
  logic [SLOTS-1:0]                    slot_clk;
  logic [SLOTS-1:0][BYTES-1:0]         dec;
  logic [SLOTS-1:0][XB_GROUPS-1:0]     dest_hi;
  logic [SLOTS-1:0][XB_LO-1:0]         dest_lo;
  logic [SLOTS-1:0][BYTES-1:0]         byte_we;
  logic [SLOTS-1:0][PRED_BITS-1:0]     pred_we;
  logic [SLOTS-1:0][LANE_BYTES-1:0]    lane_we;
  logic [SLOTS-1:0][LANE_BYTES-1:0]    lane_win;
  logic [SLOTS-1:0][PRED_BITS-1:0]     pred_win;

  // Write enables per slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < BYTES; i++) begin
        dec[s][i] = dest[s] == DEST_BITS'(i);
      end

      // Predecode the destination
      // R5 keeps it as a one-hot group from bits 6:3, none from byte 72 on, and a
      // one-hot byte from bits 2:0, so that the merge aligns the result with one
      // gate level.
      for (int h = 0; h < XB_GROUPS; h++) begin
        dest_hi[s][h] = dest[s][DEST_BITS-1:XB_LO_BITS] == (DEST_BITS-XB_LO_BITS)'(h);
      end
      for (int l = 0; l < XB_LO; l++) begin
        dest_lo[s][l] = dest[s][XB_LO_BITS-1:0] == XB_LO_BITS'(l);
      end

      // Byte write enables
      for (int i = 0; i < BYTES; i++) begin
        byte_we[s][i] = 1'b0;
        for (int j = 0; j < OPND_BYTES; j++) begin
          if (j <= i) begin
            byte_we[s][i] = byte_we[s][i] | (mask[s][j] & dec[s][i-j]);
          end
        end
        // Apply the slot enable here, because a disabled slot's registers keep old values.
        byte_we[s][i] = byte_we[s][i] & wr[s] & slot_en[s];
      end

      // Predicate bit write enables
      // A compare writes p[d mod 16] and no byte. A byte write of 66 or 67 writes
      // the predicate bits in it.
      for (int k = 0; k < PRED_BITS; k++) begin
        pred_we[s][k] = byte_we[s][CTX_BYTE_PRED_LO - k/8]
                      | (cmp[s] & slot_en[s] & (dest[s][3:0] == 4'(k)));
      end
    end
  end

  // Highest acting slot wins
  always_comb begin
    // Lanes skip bytes 66 and 67
    for (int s = 0; s < SLOTS; s++) begin
      lane_we[s] = {byte_we[s][BYTES-1:CTX_BYTE_PRED_LO+1], byte_we[s][CTX_BYTE_PRED_HI-1:0]};
    end

    // Clear what a higher slot writes
    for (int s = 0; s < SLOTS; s++) begin
      lane_win[s] = lane_we[s];
      pred_win[s] = pred_we[s];
      for (int t = s + 1; t < SLOTS; t++) begin
        lane_win[s] = lane_win[s] & ~lane_we[t];
        pred_win[s] = pred_win[s] & ~pred_we[t];
      end
    end
  end

  // R5 merge control registers
  hvx_clock_gate u_cg (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    lane_win_q <= lane_win;
    pred_win_q <= pred_win;
  end

  // R5 slot registers
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_load[s] = valid & slot_en[s];

    hvx_clock_gate u_cg (
      .clk         (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    logic [31:0]          res_r;
    logic [XB_GROUPS-1:0] dest_hi_r;
    logic [XB_LO-1:0]     dest_lo_r;
    logic                 cmp_r;
    logic                 outcome_r;

    always_ff @(posedge slot_clk[s]) begin
      res_r <= res[s];
      dest_hi_r <= dest_hi[s];
      dest_lo_r <= dest_lo[s];
      cmp_r <= cmp[s];
      outcome_r <= outcome[s];
    end

    assign res_q[s] = res_r;
    assign dest_hi_q[s] = dest_hi_r;
    assign dest_lo_q[s] = dest_lo_r;
    assign cmp_q[s] = cmp_r;
    assign outcome_q[s] = outcome_r;
  end

endmodule
