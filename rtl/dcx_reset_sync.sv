// ============================================================================
// dcx_reset_sync.sv : synchronous reset synchronizer with test bypass
// ============================================================================

module dcx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_early,
  output logic rst_n_out
);

  logic stage_first;
  logic stage_second;
  logic stage_third;

  // Plain flops on purpose, so reset is asserted and released on clk edges
  always_ff @(posedge clk) begin
    stage_first  <= rst_n_in;
    stage_second <= stage_first;
    stage_third  <= stage_second;
  end

  // The early output is taken after the second stage, so the first stage
  // feeds nothing but the second, as a synchronizer must.
  assign rst_n_early = test_mode ? rst_n_in : stage_second;
  assign rst_n_out   = test_mode ? rst_n_in : stage_third;

endmodule
