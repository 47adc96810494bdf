// Bolson-HVX tile valid bits: one per register stage, R0 to R6.
// valid[k] says that register Rk holds a vector.

module hvx_valid_pipe (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  output logic [6:0] valid
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:0], in_valid};
    end
  end

endmodule
