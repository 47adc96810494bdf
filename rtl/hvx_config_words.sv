// Tile configuration words

module hvx_config_words
  import hvx_pkg::*;
(
  input  logic                              ring_clk,
  input  logic                              scan_en,
  input  logic                              wr_en,
  input  logic [CFG_ADDR_BITS-1:0]          wr_addr,
  input  logic [31:0]                       wr_data,
  input  logic [CFG_ADDR_BITS-1:0]          rd_addr,
  output logic [31:0]                       rd_data,
  output logic [SLOTS-1:0]                  slot_en,
  output logic [CFG_WORDS-1:1][31:0]        imm_words
);

  logic [CFG_WORDS-1:0][31:0] word;
  logic [CFG_WORDS-1:0]       word_wr;
  logic [CFG_WORDS-1:0]       gclk;

  // Clock-gated words
  for (genvar w = 0; w < CFG_WORDS; w++) begin : g_word
    // Open on a write
    assign word_wr[w] = wr_en & (wr_addr == CFG_ADDR_BITS'(w));

    hvx_clock_gate u_cg (
      .clk         (ring_clk),
      .enable      (word_wr[w]),
      .test_enable (scan_en),
      .gated_clk   (gclk[w])
    );

    logic [31:0] word_q;

    always_ff @(posedge gclk[w]) begin
      word_q <= wr_data;
    end

    assign word[w] = word_q;
  end

  // Ring stop read port
  assign rd_data = word[rd_addr];

  // Slot enables and immediates
  // The clk domain reads these without a synchronizer. They change only while the
  // pipe is drained, so the crossing is quasi-static.
  assign slot_en = word[0][SLOTS-1:0];
  assign imm_words = word[CFG_WORDS-1:1];

endmodule
