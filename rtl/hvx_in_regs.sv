// Tile input registers R0

module hvx_in_regs
  import hvx_pkg::*;
(
  input  logic                               clk,
  input  logic [HV_BITS-1:0]                 hv_in_data,
  input  logic [SLOTS*ACT_BITS-1:0]          act_in,
  output logic [HV_BITS-1:0]                 hv_r0,
  output logic [SLOTS-1:0][ACT_RESERVED-1:0] act_r0
);

  // Capture in every cycle
  // The reserved bit of each action word is not stored.
  always_ff @(posedge clk) begin
    hv_r0 <= hv_in_data;
    for (int s = 0; s < SLOTS; s++) begin
      act_r0[s] <= act_in[s*ACT_BITS +: ACT_RESERVED];
    end
  end

endmodule
