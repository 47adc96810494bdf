// Result merge

module hvx_merge
  import hvx_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               valid,     // R5 holds a vector

  input  logic [HV_BITS-1:0]                 hdr,       // R5 header copy
  input  logic [SLOTS-1:0][LANE_BYTES-1:0]   lane_win,
  input  logic [SLOTS-1:0][PRED_BITS-1:0]    pred_win,
  input  logic [SLOTS-1:0][31:0]             res,
  input  logic [SLOTS-1:0][XB_GROUPS-1:0]    dest_hi,   // destination, predecoded
  input  logic [SLOTS-1:0][XB_LO-1:0]        dest_lo,
  input  logic [SLOTS-1:0]                   cmp,
  input  logic [SLOTS-1:0]                   outcome,

  output logic [HV_BITS-1:0]                 hv_out_data,
  output logic [PRED_BITS-1:0]               flag_out
);

  logic                            out_clk;
  logic [SLOTS-1:0][BYTES-1:0]     dec;
  logic [HV_BITS-1:0]              merged;
  logic [PRED_BITS-1:0]            pred_out;

  // Lane to vector byte
  // Lanes skip the predicate bytes 66 and 67.
  function automatic int lane_byte(input int l);
    return (l < CTX_BYTE_PRED_HI) ? l : l + 2;
  endfunction

  // Decode the destination per byte
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < BYTES; i++) begin
        dec[s][i] = dest_hi[s][i/XB_LO] & dest_lo[s][i%XB_LO];
      end
    end
  end

  // Merge the results
  always_comb begin
    // Predicate bits
    // p[k] is bit k mod 8 of byte 67 - k / 8. It takes the winning compare outcome
    // or byte write, else its input value.
    for (int k = 0; k < PRED_BITS; k++) begin
      logic acc;
      logic any;
      logic wbit;
      int   i;
      i = CTX_BYTE_PRED_LO - k/8;
      acc = 1'b0;
      any = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        wbit = 1'b0;
        for (int j = 0; j < OPND_BYTES; j++) begin
          wbit = wbit | (dec[s][i-j] & res[s][31-8*j-7+k%8]);
        end
        acc = acc | (pred_win[s][k] & (cmp[s] ? outcome[s] : wbit));
        any = any | pred_win[s][k];
      end
      pred_out[k] = acc | (hdr[8*i + k%8] & ~any);
    end
    merged[8*CTX_BYTE_PRED_HI +: 8] = pred_out[15:8];
    merged[8*CTX_BYTE_PRED_LO +: 8] = pred_out[7:0];

    // Byte lanes
    // Lane d + j takes result byte j of the winning slot, else the R5 header byte.
    for (int l = 0; l < LANE_BYTES; l++) begin
      logic [7:0] acc;
      logic       any;
      int         i;
      i = lane_byte(l);
      acc = '0;
      any = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        for (int j = 0; j < OPND_BYTES; j++) begin
          if (j <= i) begin
            acc = acc | ({8{lane_win[s][l] & dec[s][i-j]}} & res[s][31-8*j -: 8]);
          end
        end
        any = any | lane_win[s][l];
      end
      // Protect byte 68 bits 7:2
      if (i == CTX_BYTE_FLAGS) begin
        merged[8*i +: 8] = (acc & ~FLAGS_PROTECTED) | (hdr[8*i +: 8] & ({8{~any}} | FLAGS_PROTECTED));
      end else begin
        merged[8*i +: 8] = acc | (hdr[8*i +: 8] & {8{~any}});
      end
    end
  end

  // R6 at the east edge
  hvx_clock_gate u_cg (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    hv_out_data <= merged;
  end

  // Flag register at the north edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_out <= '0;
    end else if (valid) begin
      flag_out <= pred_out;
    end
  end

endmodule
