// Slot result select

module hvx_result
  import hvx_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 valid,     // R3 holds a vector
  input  logic                 slot_en,

  input  logic [31:0]          x,
  input  logic [31:0]          y,
  input  logic                 cout,
  input  logic                 ovf,
  input  logic                 sign,
  input  logic                 eq,
  input  res_ctrl_t            rctl,
  input  logic                 wr,
  input  logic                 cmp,
  input  logic [DEST_BITS-1:0] dest,
  input  logic [MASK_BITS-1:0] mask,

  output logic [31:0]          res_q,
  output logic                 outcome_q,  // compare outcome
  output logic                 wr_q,
  output logic                 cmp_q,
  output logic [DEST_BITS-1:0] dest_q,
  output logic [MASK_BITS-1:0] mask_q
);

  logic        load;
  logic        gclk;
  logic        ltu;
  logic        lts;
  logic        use_y;
  logic [31:0] res_d;
  logic        outcome_d;

  // Less than, from A - B
  // A carry out of A - B means no borrow, so A >= B unsigned. The signed result is
  // the sign of the difference corrected by overflow.
  assign ltu = ~cout;
  assign lts = sign ^ ovf;

  // Select Y or X
  assign use_y = (rctl.y_on_carry & cout)
               | (rctl.y_on_borrow & ~cout)
               | (rctl.y_on_ovf & ovf)
               | (rctl.y_on_ge_s & ~lts)
               | (rctl.y_on_lt_s & lts);
  assign res_d = use_y ? y : x;

  // Evaluate the compare
  assign outcome_d = ((rctl.use_eq & eq) | (rctl.use_ltu & ltu) | (rctl.use_lts & lts)) ^ rctl.invert;

  // R4 slot registers
  assign load = valid & slot_en;

  hvx_clock_gate u_cg (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  always_ff @(posedge gclk) begin
    res_q <= res_d;
    outcome_q <= outcome_d;
    wr_q <= wr;
    cmp_q <= cmp;
    dest_q <= dest;
    mask_q <= mask;
  end

endmodule
