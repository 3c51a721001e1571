// ============================================================================
// clock_gate.sv
// Integrated clock gate with test enable
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gclk
);

  // Reset opens the gate, so that the registers behind it see the
  // synchronous reset.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
