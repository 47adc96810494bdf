// Tile valid bits

module hvx_valid_pipe (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  output logic [6:0] valid     // valid[k] set while Rk holds a vector
);

  // Shift one bit per stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:0], in_valid};
    end
  end

endmodule
