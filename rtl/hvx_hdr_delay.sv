// Tile header delay line

module hvx_hdr_delay
  import hvx_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic [4:0]         valid,     // valid[k] set while Rk holds a vector, k = 0 to 4
  input  logic [HV_BITS-1:0] hv_r0,
  output logic [HV_BITS-1:0] hdr_r1,    // entering vector for the crossbar
  output logic [HV_BITS-1:0] hdr_r5     // entering vector for the bytes that the merge passes
);

  logic [5:1]         gclk;
  logic [HV_BITS-1:0] hdr_r2;
  logic [HV_BITS-1:0] hdr_r3;
  logic [HV_BITS-1:0] hdr_r4;

  // Gate on the valid bits
  for (genvar k = 1; k <= 5; k++) begin : g_cg
    hvx_clock_gate u_cg (
      .clk         (clk),
      .enable      (valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (gclk[k])
    );
  end

  // Stages R1 to R5
  always_ff @(posedge gclk[1]) begin
    hdr_r1 <= hv_r0;
  end

  always_ff @(posedge gclk[2]) begin
    hdr_r2 <= hdr_r1;
  end

  always_ff @(posedge gclk[3]) begin
    hdr_r3 <= hdr_r2;
  end

  always_ff @(posedge gclk[4]) begin
    hdr_r4 <= hdr_r3;
  end

  always_ff @(posedge gclk[5]) begin
    hdr_r5 <= hdr_r4;
  end

endmodule
