// Tile reset stage

module hvx_rst_stage (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic rst_n_q;

  // Register for distribution
  // The top has already synchronized this reset, so one register is enough.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n_in;
  end

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : rst_n_q;

endmodule
