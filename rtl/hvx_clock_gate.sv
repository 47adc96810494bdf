// Clock gate wrapper

module hvx_clock_gate (
  input  logic clk,
  input  logic enable,
  // Every caller ties test_enable to scan_en, so the clock runs in shift.
  input  logic test_enable,
  output logic gated_clk
);

  // Kit's integrated clock gate
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
