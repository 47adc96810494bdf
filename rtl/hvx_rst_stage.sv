// Bolson-HVX tile reset stage: the tile's one distribution register of a reset
// that the top has already synchronized. In test mode the reset comes straight
// from the pin.

module hvx_rst_stage (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n_in;
  end

  assign rst_n_out = test_mode ? rst_n_in : rst_n_q;

endmodule
