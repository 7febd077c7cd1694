// ============================================================================
// ICGx1_ASAP7_75t_R.v : behavioural clock gate for checks outside sign-off
// ============================================================================

// Written from the cell's Liberty function: a latch open while CLK is low
// holds ENA | SE, and GCLK is CLK and the latch.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
