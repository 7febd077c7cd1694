// ============================================================================
// dcx_clock_gate.sv : integrated clock gate held open during reset
// ============================================================================

module dcx_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic test_en,
  output logic gclk
);

  logic enable;

  // Open while in reset, so gated flops see edges and take their reset values
  assign enable = en | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
