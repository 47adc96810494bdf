// East edge egress

module hvx_egress
  import hvx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Tile 7
  input  logic               tile_valid,
  input  logic [HV_BITS-1:0] tile_data,

  // East edge
  output logic               hv_out_valid,
  output logic [HV_BITS-1:0] hv_out_data,
  output logic [BYTES-1:0]   hv_out_parity
);

  // Gate groups of eight bytes
  localparam int GROUP_BYTES = 8;
  localparam int GROUPS = BYTES / GROUP_BYTES;
  localparam int GROUP_BITS = GROUP_BYTES * 8;
  localparam int FLAGS_LSB = CTX_BYTE_FLAGS * 8;

  logic               staged_valid;
  logic [HV_BITS-1:0] staged_data;
  logic [HV_BITS-1:0] marked;
  logic [BYTES-1:0]   parity;

  // Register valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      hv_out_valid <= 1'b0;
    end else begin
      staged_valid <= tile_valid;
      hv_out_valid <= staged_valid;
    end
  end

  // Force drop on parity error
  always_comb begin
    marked = staged_data;
    marked[FLAGS_LSB + FLAG_BIT_DROP] = staged_data[FLAGS_LSB + FLAG_BIT_DROP] | staged_data[FLAGS_LSB + FLAG_BIT_PARITY];
  end

  // Generate even parity per byte
  always_comb begin
    for (int i = 0; i < BYTES; i++) begin
      parity[i] = ^marked[8*i +: 8];
    end
  end

  // Clock-gated data groups
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LSB = group * GROUP_BITS;
    localparam int PARITY_LSB = group * GROUP_BYTES;

    logic                   staged_clk;
    logic                   out_clk;
    logic [GROUP_BITS-1:0]  staged_group;
    logic [GROUP_BITS-1:0]  out_group;
    logic [GROUP_BYTES-1:0] parity_group;

    hvx_clock_gate u_staged_gate (
      .clk         (clk),
      .enable      (tile_valid),
      .test_enable (scan_en),
      .gated_clk   (staged_clk)
    );

    hvx_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (staged_valid),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge staged_clk) begin
      staged_group <= tile_data[LSB +: GROUP_BITS];
    end

    // Hold while idle
    always_ff @(posedge out_clk) begin
      out_group <= marked[LSB +: GROUP_BITS];
      parity_group <= parity[PARITY_LSB +: GROUP_BYTES];
    end

    assign staged_data[LSB +: GROUP_BITS] = staged_group;
    assign hv_out_data[LSB +: GROUP_BITS] = out_group;
    assign hv_out_parity[PARITY_LSB +: GROUP_BYTES] = parity_group;
  end

endmodule
