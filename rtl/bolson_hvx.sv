// Bolson-HVX top

module bolson_hvx
  import hvx_pkg::*;
(
  input  logic                       clk,
  input  logic                       ring_clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out,

  // West edge
  input  logic                       hv_in_valid,
  input  logic [HV_BITS-1:0]         hv_in_data,
  input  logic [BYTES-1:0]           hv_in_parity,
  output logic                       hv_in_hold,

  // East edge
  output logic                       hv_out_valid,
  output logic [HV_BITS-1:0]         hv_out_data,
  output logic [BYTES-1:0]           hv_out_parity,

  // North edge
  input  logic [SLOTS*ACT_BITS-1:0]  act_t0,
  input  logic [SLOTS*ACT_BITS-1:0]  act_t1,
  input  logic [SLOTS*ACT_BITS-1:0]  act_t2,
  input  logic [SLOTS*ACT_BITS-1:0]  act_t3,
  input  logic [SLOTS*ACT_BITS-1:0]  act_t4,
  input  logic [SLOTS*ACT_BITS-1:0]  act_t5,
  input  logic [SLOTS*ACT_BITS-1:0]  act_t6,
  input  logic [SLOTS*ACT_BITS-1:0]  act_t7,
  output logic [15:0]                flag_t0,
  output logic [15:0]                flag_t1,
  output logic [15:0]                flag_t2,
  output logic [15:0]                flag_t3,
  output logic [15:0]                flag_t4,
  output logic [15:0]                flag_t5,
  output logic [15:0]                flag_t6,
  output logic [15:0]                flag_t7,

  // South edge, ring host
  input  logic                       ring_req_valid,
  output logic                       ring_req_ready,
  input  logic [1:0]                 ring_req_op,
  input  logic [2:0]                 ring_req_tile,
  input  logic [CFG_ADDR_BITS-1:0]   ring_req_addr,
  input  logic [31:0]                ring_req_wdata,
  output logic                       ring_rsp_valid,
  output logic                       ring_rsp_error,
  output logic [31:0]                ring_rsp_rdata
);

endmodule
