// ============================================================================
// dcx_watchdog.sv : cycle limit of a bench run
// ============================================================================

module dcx_watchdog (
  input logic   clk,
  input longint cycle
);

  longint limit;

  initial
    limit = 100000;

  function automatic void set_limit(longint cycles);
    limit = cycles;
  endfunction

  always @(posedge clk) begin
    if (cycle >= limit) begin
      $display("ERROR watchdog: the run did not end within %0d cycles", limit);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
