// ============================================================================
// bist_netlist_tb.sv : memory BIST of amalfi_dcx netlists over the ring
// ============================================================================

module bist_netlist_tb;

  localparam int HEADS = 4;

  localparam real CLK_PERIOD  = 1.0;
  localparam real RING_PERIOD = 5.0;

  // Ring packet fields
  localparam logic [3:0] HOP_TAKEN   = 4'd15;
  localparam logic [7:0] STATUS_DONE = 8'h01;

  // Top registers at hop 0, head registers at hop 1 + h
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_HEAD_CTRL   = 8'h01;
  localparam logic [7:0] ADDR_BIST_CTRL   = 8'h02;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h03;
  localparam logic [7:0] ADDR_STATUS      = 8'h04;
  localparam logic [7:0] ADDR_BIST_FAIL   = 8'h16;

  localparam logic [31:0] TOP_ID  = 32'h4443_5854;
  localparam logic [31:0] HEAD_ID = 32'h4443_5848;

  // Runs end within 1,000 cycles for the top and 3,500 for a head
  localparam int BIST_CYCLES = 3500;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic       clk;
  logic       ring_clk;
  logic       rst_n;
  logic       ring_rst_n;
  logic       ring_in_valid;
  logic [7:0] ring_in_data;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  // Plane links and fetch engine idle, every output left open
  amalfi_dcx u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pl0_valid      (1'b0),
    .pl0_data       (64'h0),
    .pl0_sof        (1'b0),
    .pl0_eol        (1'b0),
    .pl1_valid      (1'b0),
    .pl1_data       (64'h0),
    .pl1_sof        (1'b0),
    .pl1_eol        (1'b0),
    .pl2_valid      (1'b0),
    .pl2_data       (64'h0),
    .pl2_sof        (1'b0),
    .pl2_eol        (1'b0),
    .pl3_valid      (1'b0),
    .pl3_data       (64'h0),
    .pl3_sof        (1'b0),
    .pl3_eol        (1'b0),
    .pl4_valid      (1'b0),
    .pl4_data       (64'h0),
    .pl4_sof        (1'b0),
    .pl4_eol        (1'b0),
    .pl5_valid      (1'b0),
    .pl5_data       (64'h0),
    .pl5_sof        (1'b0),
    .pl5_eol        (1'b0),
    .pl6_valid      (1'b0),
    .pl6_data       (64'h0),
    .pl6_sof        (1'b0),
    .pl6_eol        (1'b0),
    .pl7_valid      (1'b0),
    .pl7_data       (64'h0),
    .pl7_sof        (1'b0),
    .pl7_eol        (1'b0),
    .fe_ready       (8'h00),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00)
  );

  initial clk = 0;
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial ring_clk = 0;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  longint cycle;
  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int errors;
  initial errors = 0;

  function automatic void fail(string text);
    $display("BIST error at clk cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // ==========================================================================
  // Ring
  // ==========================================================================

  // Every byte that leaves the ring, and the length of each valid run. The
  // output is read only from the first packet on, because the delay line
  // holds its power-up contents until the synchronized ring reset clears it.
  logic [7:0] received [$];
  int         run_length;
  logic       listening;
  initial run_length = 0;
  initial listening = 0;

  always @(posedge ring_clk) begin
    if (!listening) begin
      run_length <= 0;
    end
    else if (ring_out_valid) begin
      received.push_back(ring_out_data);
      run_length <= run_length + 1;
    end
    else begin
      if (run_length != 0 && run_length != 7)
        fail($sformatf("a packet of %0d bytes left the ring", run_length));
      run_length <= 0;
    end
  end

  // Bytes change at the falling edge, away from the edge that samples them.
  // One idle cycle follows every packet.
  task automatic send(bit write, int hop, logic [7:0] addr, logic [31:0] data);
    logic [7:0] bytes [7];
    bytes = '{{write, 3'b000, 4'(hop)}, addr, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data  = bytes[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data  = 8'h00;
  endtask

  // The answer to the oldest packet in flight, which must have been taken
  // and completed
  task automatic receive(bit write, int hop, logic [7:0] addr, output logic [31:0] value);
    logic [7:0] bytes [7];
    string      what;
    int         waited;
    what   = $sformatf("%s of hop %0d address %02h", write ? "write" : "read", hop, addr);
    waited = 0;
    while (received.size() < 7 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    value = 32'h0;
    if (received.size() < 7) begin
      fail($sformatf("no answer to the %s", what));
      return;
    end
    for (int index = 0; index < 7; index++)
      bytes[index] = received.pop_front();
    value = {bytes[5], bytes[4], bytes[3], bytes[2]};
    if (bytes[0] != {write, 3'b000, HOP_TAKEN} || bytes[1] != addr)
      fail($sformatf("%s left with header %02h address %02h", what, bytes[0], bytes[1]));
    if (bytes[6] != STATUS_DONE)
      fail($sformatf("%s ended with status %02h", what, bytes[6]));
  endtask

  task automatic access(bit write, int hop, logic [7:0] addr, logic [31:0] data, output logic [31:0] value);
    send(write, hop, addr, data);
    receive(write, hop, addr, value);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [31:0] value;
    logic [31:0] running;
    logic [31:0] status;
    logic [31:0] bank_fail [HEADS];
    longint      started;
    string       words;

    rst_n         = 0;
    ring_rst_n    = 0;
    ring_in_valid = 0;
    ring_in_data  = 8'h00;

    // Both resets held well past their synchronizers, then a packet only
    // after the fifth ring edge
    repeat (20) @(posedge ring_clk);
    #(RING_PERIOD / 4);
    ring_rst_n = 1;
    @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1;
    repeat (8) @(posedge ring_clk);
    listening = 1;

    // The ring reaches every node
    access(0, 0, ADDR_ID, 32'h0, value);
    if (value != TOP_ID)
      fail($sformatf("top ID %08h", value));
    for (int h = 0; h < HEADS; h++) begin
      access(0, 1 + h, ADDR_ID, 32'h0, value);
      if (value != HEAD_ID)
        fail($sformatf("head %0d ID %08h", h, value));
    end

    // Heads on, and the drain window over
    access(1, 0, ADDR_HEAD_CTRL, 32'h0000_000F, value);
    value = 32'h1;
    for (int poll = 0; poll < 20 && value[0]; poll++)
      access(0, 0, ADDR_STATUS, 32'h0, value);
    if (value[0])
      fail($sformatf("STATUS %08h: the drain window has not closed", value));

    // Every BIST at once, read back while it runs. The read follows the
    // start on the ring, so it sees every engine busy.
    started = cycle;
    send(1, 0, ADDR_BIST_CTRL, 32'h0000_001F);
    send(0, 0, ADDR_BIST_STATUS, 32'h0);
    receive(1, 0, ADDR_BIST_CTRL, value);
    receive(0, 0, ADDR_BIST_STATUS, running);
    if (running[0] != 1'b1 || running[7:4] != 4'hF)
      fail($sformatf("BIST_STATUS %08h while the engines should run", running));

    // Both accesses meet their node as many ring cycles after their first
    // byte, so the read sees the engines BIST_CYCLES after the start.
    while (cycle < started + BIST_CYCLES)
      @(posedge clk);
    access(0, 0, ADDR_BIST_STATUS, 32'h0, status);
    if (status[0] || status[7:4] != 0)
      fail($sformatf("BIST_STATUS %08h: still busy %0d cycles after the start", status, BIST_CYCLES));

    // Results of the top and of every bank
    if (status[2:0] != 3'b010 || status[11:8] != 0 || status[23:16] != 0)
      fail($sformatf("BIST_STATUS %08h after the run", status));
    for (int h = 0; h < HEADS; h++) begin
      access(0, 1 + h, ADDR_BIST_FAIL, 32'h0, bank_fail[h]);
      if (bank_fail[h] != 0)
        fail($sformatf("head %0d BIST_FAIL %08h", h, bank_fail[h]));
    end

    words = $sformatf("BIST_STATUS %08h while running, %08h after; BIST_FAIL", running, status);
    for (int h = 0; h < HEADS; h++)
      words = {words, $sformatf(" %08h", bank_fail[h])};
    if (errors == 0)
      $display("BIST PASS: %s (8 ingress buffers, %0d banks)", words, 4 * HEADS);
    else
      $display("BIST FAIL: %s, %0d errors", words, errors);
    $finish;
  end

endmodule
