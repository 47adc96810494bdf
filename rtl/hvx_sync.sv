// Two-flop synchronizer

module hvx_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // Resample twice
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
