// West edge ingress

module hvx_ingress
  import hvx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // West edge
  input  logic               hv_in_valid,
  input  logic [HV_BITS-1:0] hv_in_data,
  input  logic [BYTES-1:0]   hv_in_parity,

  // Drain control
  input  logic               drained,
  output logic               accepted,
  output logic               violation,

  // Tile 0
  output logic               tile_valid,
  output logic [HV_BITS-1:0] tile_data
);

  // Gate groups of eight bytes
  localparam int GROUP_BYTES = 8;
  localparam int GROUPS = BYTES / GROUP_BYTES;
  localparam int GROUP_BITS = GROUP_BYTES * 8;
  localparam int FLAGS_LSB = CTX_BYTE_FLAGS * 8;

  logic [HV_BITS-1:0] in_data;
  logic [BYTES-1:0]   in_parity;
  logic [BYTES-1:0]   byte_error;
  logic               parity_error;
  logic [HV_BITS-1:0] checked;

  // Flag vectors while drained
  assign violation = hv_in_valid & drained;

  // Register valid bits
  // A vector presented while drained loses its valid bit here, so it never reaches tile 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      tile_valid <= 1'b0;
    end else begin
      accepted <= hv_in_valid & ~drained;
      tile_valid <= accepted;
    end
  end

  // Check even parity per byte
  always_comb begin
    for (int i = 0; i < BYTES; i++) begin
      byte_error[i] = ^{in_parity[i], in_data[8*i +: 8]};
    end
  end

  assign parity_error = |byte_error;

  // Mark drop and parity error
  always_comb begin
    checked = in_data;
    checked[FLAGS_LSB + FLAG_BIT_DROP] = in_data[FLAGS_LSB + FLAG_BIT_DROP] | parity_error;
    checked[FLAGS_LSB + FLAG_BIT_PARITY] = in_data[FLAGS_LSB + FLAG_BIT_PARITY] | parity_error;
  end

  // Clock-gated data groups
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LSB = group * GROUP_BITS;
    localparam int PARITY_LSB = group * GROUP_BYTES;

    logic                   in_clk;
    logic                   out_clk;
    logic [GROUP_BITS-1:0]  in_group;
    logic [GROUP_BYTES-1:0] parity_group;
    logic [GROUP_BITS-1:0]  out_group;

    hvx_clock_gate u_in_gate (
      .clk         (clk),
      .enable      (hv_in_valid),
      .test_enable (scan_en),
      .gated_clk   (in_clk)
    );

    hvx_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (accepted),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge in_clk) begin
      in_group <= hv_in_data[LSB +: GROUP_BITS];
      parity_group <= hv_in_parity[PARITY_LSB +: GROUP_BYTES];
    end

    always_ff @(posedge out_clk) begin
      out_group <= checked[LSB +: GROUP_BITS];
    end

    assign in_data[LSB +: GROUP_BITS] = in_group;
    assign in_parity[PARITY_LSB +: GROUP_BYTES] = parity_group;
    assign tile_data[LSB +: GROUP_BITS] = out_group;
  end

endmodule
