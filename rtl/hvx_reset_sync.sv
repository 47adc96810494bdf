// Reset synchronizer

module hvx_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [2:0] stages;
  logic synced;

  // Sample the pin level
  // The kit's scan flops have no asynchronous reset, so the pin is sampled by plain flops
  // and both edges of the reset reach the logic synchronously.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_n_in};
  end

  // Bypass in test mode
  assign synced = test_mode ? rst_n_in : stages[2];

  // Register for distribution
  always_ff @(posedge clk) begin
    rst_n_out <= synced;
  end

endmodule
