// ============================================================================
// scan_shift_tb.sv : scan shift of every chain of a netlist
// ============================================================================

`ifndef DUT
`define DUT dcx_head
`endif

module scan_shift_tb;

  localparam int CHAINS      = 8;
  localparam int RING_CHAIN  = 7;
  localparam int MAX_SHIFTS  = 16384;

  // Shift runs both clocks slowly, at unrelated periods, so that a flop of
  // the other clock on a chain breaks the pattern.
  localparam real CLK_PERIOD  = 10.0;
  localparam real RING_PERIOD = 13.0;

  logic       clk;
  logic       ring_clk;
  logic [6:0] core_in;
  logic       ring_in;
  logic [7:0] scan_out;

  // Functional inputs stay open, since no flop or gate reads them while
  // scan_en and test_mode are high.
  `DUT u_dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    ({ring_in, core_in}),
    .scan_out   (scan_out)
  );

  initial clk = 0;
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial ring_clk = 0;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  int  expected_length [CHAINS];
  bit  expected_invert [CHAINS];
  int  longest;
  int  half;
  int  shifts;
  bit  stimulus [CHAINS][MAX_SHIFTS];
  bit  observed [CHAINS][MAX_SHIFTS];

  // A walking one whose gap grows by one after each one, so that no shift
  // of it matches itself. Each chain starts it at its own offset.
  function automatic bit walking_one(int chain, int index);
    int next;
    int gap;
    next = 2 * chain;
    gap  = 1;
    while (next < index) begin
      next += gap;
      gap++;
    end
    return next == index;
  endfunction

  // The walking one, then its inverse, then zeros
  function automatic bit pattern_bit(int chain, int index);
    if (index < half)
      return walking_one(chain, index);
    if (index < 2 * half)
      return !walking_one(chain, index - half);
    return 0;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes and scan_out is sampled at the falling edge, so that a
  // bit driven before rising edge t is seen at scan_out before edge t + length.
  task automatic shift_core();
    for (int t = 0; t < shifts; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < RING_CHAIN; chain++) begin
        observed[chain][t] = scan_out[chain];
        core_in[chain]     = stimulus[chain][t];
      end
    end
  endtask

  task automatic shift_ring();
    for (int t = 0; t < shifts; t++) begin
      @(negedge ring_clk);
      observed[RING_CHAIN][t] = scan_out[RING_CHAIN];
      ring_in                 = stimulus[RING_CHAIN][t];
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic bit pattern_found(int chain, int length, bit invert);
    for (int t = length; t < shifts; t++)
      if (observed[chain][t] != (stimulus[chain][t - length] ^ invert))
        return 0;
    return 1;
  endfunction

  // Outcome of one chain, and 1 when it is as expected
  function automatic bit check_chain(int chain);
    string  clock_name;
    string  outcome;
    int     found_length;
    bit     found_invert;
    int     ones;
    bit     passed;
    clock_name   = chain == RING_CHAIN ? "ring_clk" : "clk";
    found_length = -1;
    found_invert = 0;
    passed       = 0;

    if (expected_length[chain] >= 0 && pattern_found(chain, expected_length[chain], expected_invert[chain])) begin
      found_length = expected_length[chain];
      found_invert = expected_invert[chain];
      passed       = 1;
    end
    else begin
      // Search every latency that still leaves the whole pattern to compare
      for (int length = 0; length <= shifts - 2 * half && found_length < 0; length++)
        for (int invert = 0; invert < 2 && found_length < 0; invert++)
          if (pattern_found(chain, length, bit'(invert))) begin
            found_length = length;
            found_invert = bit'(invert);
          end
    end

    ones = 0;
    for (int t = longest; t < shifts; t++)
      ones += int'(observed[chain][t]);
    if (passed)
      outcome = "ok";
    else if (ones == 0 || ones == shifts - longest)
      outcome = $sformatf("FAIL, stuck at %0d", ones == 0 ? 0 : 1);
    else if (found_length < 0)
      outcome = "FAIL, broken: the pattern comes out at no latency";
    else if (found_length != expected_length[chain])
      outcome = $sformatf("FAIL, %0d shifts where %0d were expected", found_length, expected_length[chain]);
    else
      outcome = "FAIL, inversion differs";

    $display("SCAN %s chain %0d  expected %5d shifts invert %0d  found %5d shifts invert %0d  %-8s  %s",
             `"`DUT`", chain, expected_length[chain], expected_invert[chain], found_length, found_invert,
             clock_name, outcome);
    return passed;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int failed;
    string lengths;

    core_in = '0;
    ring_in = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]))
        $fatal(1, "SCAN FAIL: no +length%0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "SCAN FAIL: no +invert%0d", chain);
      expected_invert[chain] = value[0];
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end

    // The pattern is at least 16 bits longer than the longest chain, and the
    // shift leaves room to find a chain of up to 64 more stages.
    half   = (longest + 17) / 2;
    shifts = longest + 64 + 2 * half;
    if (shifts > MAX_SHIFTS)
      $fatal(1, "SCAN FAIL: %0d shifts exceed the bench's %0d", shifts, MAX_SHIFTS);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int t = 0; t < shifts; t++)
        stimulus[chain][t] = pattern_bit(chain, t);

    fork
      shift_core();
      shift_ring();
    join

    failed  = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!check_chain(chain))
        failed++;
      lengths = {lengths, $sformatf(" %0d", expected_length[chain])};
    end
    if (failed == 0)
      $display("SCAN PASS %s: %0d shifts, chain lengths%s", `"`DUT`", shifts, lengths);
    else
      $display("SCAN FAIL %s: %0d of %0d chains", `"`DUT`", failed, CHAINS);
    $finish;
  end

endmodule
