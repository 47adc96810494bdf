// Bolson-HVX tile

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
  input  logic [SLOTS*ACT_BITS-1:0]  act_in,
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

endmodule
