// Slot decode

module hvx_slot_decode
  import hvx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 valid,       // R0 holds a vector
  input  logic                                 slot_en,
  input  logic [ACT_RESERVED-1:0]              act,         // R0 action word
  input  logic [PRED_BITS-1:0]                 pred_bits,   // p[15:0] of the R0 vector
  input  logic [CFG_WORDS-1:1][31:0]           imm_words,

  output logic [OPND_BYTES-1:0][XB_GROUPS-1:0] a_hi,
  output logic [OPND_BYTES-1:0][XB_LO-1:0]     a_lo,
  output logic [OPND_BYTES-1:0][XB_GROUPS-1:0] b_hi,
  output logic [OPND_BYTES-1:0][XB_LO-1:0]     b_lo,
  output logic [31:0]                          imm,
  output logic [OP_BITS-1:0]                   op,
  output logic                                 pred,
  output logic [DEST_BITS-1:0]                 dest,
  output logic [MASK_BITS-1:0]                 mask
);

  logic                                 load;
  logic                                 gclk;
  logic                                 is_imm;
  logic [CFG_ADDR_BITS-1:0]             imm_n;
  logic [PRED_SEL_BITS-1:0]             psel;
  logic [OPND_BYTES-1:0][XB_GROUPS-1:0] a_hi_d;
  logic [OPND_BYTES-1:0][XB_LO-1:0]     a_lo_d;
  logic [OPND_BYTES-1:0][XB_GROUPS-1:0] b_hi_d;
  logic [OPND_BYTES-1:0][XB_LO-1:0]     b_lo_d;
  logic [31:0]                          imm_d;
  logic                                 pred_d;

  // Action word fields
  assign is_imm = act[OP_IMM_BIT];
  assign imm_n = act[ACT_B_SEL +: CFG_ADDR_BITS];
  assign psel = act[ACT_PRED +: PRED_SEL_BITS];

  // Predecode the byte selects
  // Select bits 6:3 give a one-hot group of 8 bytes and bits 2:0 the byte in it.
  // Only groups 0 to 8 exist, so selects 72 to 127 read zero. In the immediate
  // form the B selects pick nothing.
  always_comb begin
    for (int j = 0; j < OPND_BYTES; j++) begin
      for (int h = 0; h < XB_GROUPS; h++) begin
        a_hi_d[j][h] = act[ACT_A_SEL + SEL_BITS*j + XB_LO_BITS +: SEL_BITS-XB_LO_BITS] == (SEL_BITS-XB_LO_BITS)'(h);
        b_hi_d[j][h] = ~is_imm & (act[ACT_B_SEL + SEL_BITS*j + XB_LO_BITS +: SEL_BITS-XB_LO_BITS] == (SEL_BITS-XB_LO_BITS)'(h));
      end
      for (int l = 0; l < XB_LO; l++) begin
        a_lo_d[j][l] = act[ACT_A_SEL + SEL_BITS*j +: XB_LO_BITS] == XB_LO_BITS'(l);
        b_lo_d[j][l] = act[ACT_B_SEL + SEL_BITS*j +: XB_LO_BITS] == XB_LO_BITS'(l);
      end
    end
  end

  // Select the immediate
  // The immediate is configuration word n, n being bits 4:0 of B select 0. Word 0
  // holds the slot enables, so n = 0 gives 0, as does the register form.
  always_comb begin
    imm_d = '0;
    for (int w = 1; w < CFG_WORDS; w++) begin
      imm_d = imm_d | ({32{is_imm & (imm_n == CFG_ADDR_BITS'(w))}} & imm_words[w]);
    end
  end

  // Evaluate the predicate
  assign pred_d = psel[PRED_ALWAYS_BIT] | (pred_bits[psel[3:0]] ^ psel[PRED_INVERT_BIT]);

  // R1 slot registers
  assign load = valid & slot_en;

  hvx_clock_gate u_cg (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  always_ff @(posedge gclk) begin
    a_hi <= a_hi_d;
    a_lo <= a_lo_d;
    b_hi <= b_hi_d;
    b_lo <= b_lo_d;
    imm <= imm_d;
    op <= act[ACT_OPCODE +: OP_BITS];
    pred <= pred_d;
    dest <= act[ACT_DEST +: DEST_BITS];
    mask <= act[ACT_MASK +: MASK_BITS];
  end

endmodule
