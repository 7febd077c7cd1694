// ============================================================================
// dcx_tb.sv : Amalfi-DCX top-level testbench
// ============================================================================

module dcx_tb;

  import dcx_pkg::*;
  import dcx_model_pkg::*;
  import dcx_fetch_settings_pkg::*;
  import dcx_bank_fault_pkg::*;

  // ==========================================================================
  // Raster of most runs
  // ==========================================================================

  // Vertical blanking (5 lines, 720 cycles) exceeds the 512-cycle fetch
  // latency plus 32, so the first frame of every slot is shown whole.
  localparam int WIDTH   = 128;
  localparam int H_TOTAL = 144;
  localparam int LINES   = 8;
  localparam int V_TOTAL = 13;

  localparam logic [7:0] ALPHA [4]       = '{8'hFF, 8'h90, 8'h5C, 8'hC3};

  // Synchronizer edges until the logic is reset or runs again, and the ring
  // edge after a reset rises at which a packet is sure to be taken
  localparam int RESET_EDGES = 4;
  localparam int FIRST_EDGE  = 5;
  localparam logic [7:0] MIXED_ALPHA [4] = '{8'h4B, 8'hE7, 8'h21, 8'hB5};

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real         period_ns;
  string       test_name;
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  longint      cycle;
  logic        checks_on;
  logic        relaxed;
  logic        clk_hold;
  logic        clock_phase;
  logic        scan_en;
  logic        test_mode;

  logic [7:0]  pl_valid;
  logic [63:0] pl_data [PLANES];
  logic [7:0]  pl_sof;
  logic [7:0]  pl_eol;
  logic [7:0]  pl_ready;
  logic [29:0] px_data [HEADS];
  logic [3:0]  px_de;
  logic [3:0]  px_hsync;
  logic [3:0]  px_vsync;
  logic        fc_valid;
  logic [2:0]  fc_plane;
  logic        fc_sof;
  logic [7:0]  fe_ready;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  dcx_model          model;
  dcx_fetch_settings fetch [PLANES];

  // ==========================================================================
  // Design under test
  // ==========================================================================

  amalfi_dcx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pl0_valid      (pl_valid[0]),
    .pl0_data       (pl_data[0]),
    .pl0_sof        (pl_sof[0]),
    .pl0_eol        (pl_eol[0]),
    .pl0_ready      (pl_ready[0]),
    .pl1_valid      (pl_valid[1]),
    .pl1_data       (pl_data[1]),
    .pl1_sof        (pl_sof[1]),
    .pl1_eol        (pl_eol[1]),
    .pl1_ready      (pl_ready[1]),
    .pl2_valid      (pl_valid[2]),
    .pl2_data       (pl_data[2]),
    .pl2_sof        (pl_sof[2]),
    .pl2_eol        (pl_eol[2]),
    .pl2_ready      (pl_ready[2]),
    .pl3_valid      (pl_valid[3]),
    .pl3_data       (pl_data[3]),
    .pl3_sof        (pl_sof[3]),
    .pl3_eol        (pl_eol[3]),
    .pl3_ready      (pl_ready[3]),
    .pl4_valid      (pl_valid[4]),
    .pl4_data       (pl_data[4]),
    .pl4_sof        (pl_sof[4]),
    .pl4_eol        (pl_eol[4]),
    .pl4_ready      (pl_ready[4]),
    .pl5_valid      (pl_valid[5]),
    .pl5_data       (pl_data[5]),
    .pl5_sof        (pl_sof[5]),
    .pl5_eol        (pl_eol[5]),
    .pl5_ready      (pl_ready[5]),
    .pl6_valid      (pl_valid[6]),
    .pl6_data       (pl_data[6]),
    .pl6_sof        (pl_sof[6]),
    .pl6_eol        (pl_eol[6]),
    .pl6_ready      (pl_ready[6]),
    .pl7_valid      (pl_valid[7]),
    .pl7_data       (pl_data[7]),
    .pl7_sof        (pl_sof[7]),
    .pl7_eol        (pl_eol[7]),
    .pl7_ready      (pl_ready[7]),
    .px0_data       (px_data[0]),
    .px0_de         (px_de[0]),
    .px0_hsync      (px_hsync[0]),
    .px0_vsync      (px_vsync[0]),
    .px1_data       (px_data[1]),
    .px1_de         (px_de[1]),
    .px1_hsync      (px_hsync[1]),
    .px1_vsync      (px_vsync[1]),
    .px2_data       (px_data[2]),
    .px2_de         (px_de[2]),
    .px2_hsync      (px_hsync[2]),
    .px2_vsync      (px_vsync[2]),
    .px3_data       (px_data[3]),
    .px3_de         (px_de[3]),
    .px3_hsync      (px_hsync[3]),
    .px3_vsync      (px_vsync[3]),
    .fc_valid       (fc_valid),
    .fc_plane       (fc_plane),
    .fc_sof         (fc_sof),
    .fe_ready       (fe_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    dcx_fetch_engine #(.PLANE(p)) u_engine (
      .clk      (clk),
      .cycle    (cycle),
      .enable   (checks_on),
      .fc_valid (fc_valid),
      .fc_plane (fc_plane),
      .fc_sof   (fc_sof),
      .pl_valid (pl_valid[p]),
      .pl_data  (pl_data[p]),
      .pl_sof   (pl_sof[p]),
      .pl_eol   (pl_eol[p]),
      .pl_ready (pl_ready[p]),
      .fe_ready (fe_ready[p])
    );
  end

  for (genvar h = 0; h < HEADS; h++) begin : g_head
    dcx_display_checker #(.HEAD(h)) u_checker (
      .clk      (clk),
      .cycle    (cycle),
      .enable   (checks_on),
      .relaxed  (relaxed),
      .px_data  (px_data[h]),
      .px_de    (px_de[h]),
      .px_hsync (px_hsync[h]),
      .px_vsync (px_vsync[h])
    );
  end

  dcx_credit_monitor u_credits (
    .clk      (clk),
    .cycle    (cycle),
    .enable   (checks_on),
    .fc_valid (fc_valid),
    .fc_plane (fc_plane),
    .fc_sof   (fc_sof),
    .fe_ready (fe_ready)
  );

  dcx_ring_master u_ring (
    .ring_clk       (ring_clk),
    .cycle          (cycle),
    .enable         (checks_on),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  dcx_watchdog u_watchdog (
    .clk   (clk),
    .cycle (cycle)
  );

  // ==========================================================================
  // Reset rules at the plane links
  // ==========================================================================

  logic   reset_first;
  logic   reset_second;
  logic   reset_third;
  logic   reset_done;
  longint drain_begin;
  bit     all_low;
  longint low_begin;
  longint low_spans [$];
  longint low_ends [$];
  longint taken_before [PLANES];

  // The bench's own copy of the core reset synchronizer. Ready outputs are
  // low from edge 3 after the pin falls up to edge 3 after it rises, so a
  // transfer at an edge whose third stage still holds 0 is refused. In test
  // mode the ready outputs follow the pin at the next edge, as the first
  // stage does. test_mode changes only while rst_n has long been high.
  assign reset_done = test_mode ? reset_first : reset_third;

  always @(posedge clk) begin
    if (checks_on) begin
      if (!reset_done && pl_ready != 8'h00)
        fail($sformatf("cycle %0d: pl_ready %02h while the core is in reset", cycle, pl_ready));
      if (reset_done && cycle >= drain_begin + 4 && cycle <= model.drain_end && pl_ready != 8'hFF)
        fail($sformatf("cycle %0d: pl_ready %02h in the drain window", cycle, pl_ready));
      if (reset_done && cycle >= drain_begin + 4 && !model.top_bist)
        for (int p = 0; p < PLANES; p++)
          if (model.plane[p].state == PLANE_IDLE && !pl_ready[p])
            fail($sformatf("cycle %0d: pl%0d_ready low for a plane without owner", cycle, p));
      if (reset_done && pl_ready == 8'h00) begin
        if (!all_low)
          low_begin = cycle;
        all_low = 1;
      end
      else if (all_low) begin
        all_low = 0;
        low_spans.push_back(low_begin);
        low_ends.push_back(cycle);
      end
    end
    reset_first  <= rst_n;
    reset_second <= reset_first;
    reset_third  <= reset_second;
  end

  // First beat with sof that each plane's link takes in the drain window
  longint window_sof [PLANES];

  always @(posedge clk)
    for (int p = 0; p < PLANES; p++)
      if (checks_on && pl_valid[p] && pl_ready[p] && pl_sof[p] && cycle > drain_begin && cycle <= model.drain_end &&
          window_sof[p] <= drain_begin)
        window_sof[p] = cycle;

  always @(negedge clk)
    cycle = cycle + 1;

  // ==========================================================================
  // Small helpers
  // ==========================================================================

  function automatic void fail(string text);
    model.error(text);
  endfunction

  function automatic void require(bit condition, string text);
    if (!condition)
      model.error($sformatf("run incomplete: %s", text));
  endfunction

  function automatic logic [29:0] background(int h);
    return 30'(32'h0A1B_2C3D + h * 32'h0123_4567);
  endfunction

  function automatic logic [31:0] pair(int high, int low);
    return {4'h0, 12'(high), 4'h0, 12'(low)};
  endfunction

  function automatic logic [31:0] owner(int h, int s);
    return {24'h0, 1'b1, 1'b0, 2'(h), 2'b00, 2'(s)};
  endfunction

  task automatic pause(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ==========================================================================
  // Ring access
  // ==========================================================================

  function automatic int write_reg(int node, int addr, logic [31:0] data);
    return u_ring.send(1'b1, node, addr, data);
  endfunction

  function automatic int read_reg(int node, int addr);
    return u_ring.send(1'b0, node, addr, 32'h0);
  endfunction

  task automatic ring_wait();
    u_ring.wait_idle();
  endtask

  task automatic transact(bit write, int node, int addr, logic [31:0] data, output logic [31:0] value,
                          output logic [7:0] status, output longint first, output longint last);
    int id;
    id = u_ring.send(write, node, addr, data);
    u_ring.wait_done(id);
    value  = u_ring.data_of(id);
    status = u_ring.status_of(id);
    model.node_window(u_ring.entry_of(id), node, first, last);
  endtask

  task automatic read_now(int node, int addr, output logic [31:0] value);
    logic [7:0] status;
    longint first;
    longint last;
    transact(1'b0, node, addr, 32'h0, value, status, first, last);
  endtask

  task automatic write_now(int node, int addr, logic [31:0] data);
    logic [31:0] value;
    logic [7:0]  status;
    longint first;
    longint last;
    transact(1'b1, node, addr, data, value, status, first, last);
  endtask

  // Expected status of a write, as the model decides it, checked by the
  // ring master; here only the outcome the sequence meant is confirmed
  task automatic write_expect(int node, int addr, logic [31:0] data, logic [7:0] expected, string what);
    logic [31:0] value;
    logic [7:0]  status;
    longint first;
    longint last;
    transact(1'b1, node, addr, data, value, status, first, last);
    if (status != expected)
      fail($sformatf("%s: status %02h, expected %02h", what, status, expected));
  endtask

  task automatic check_crc(int h);
    logic [31:0] value;
    logic [7:0]  status;
    longint first;
    longint last;
    transact(1'b0, 1 + h, A_CRC, 32'h0, value, status, first, last);
    if (!model.crc_acceptable(h, value, first, last))
      fail($sformatf("head %0d CRC register %08h differs from the CRC of the frames shown", h, value));
  endtask

  task automatic check_frames(int h, bit no_underrun);
    logic [31:0] value;
    logic [7:0]  status;
    longint first;
    longint last;
    transact(1'b0, 1 + h, A_FRAMES, 32'h0, value, status, first, last);
    if (!model.frames_acceptable(h, value[15:0], first, last))
      fail($sformatf("head %0d FRAMES counts %0d frame boundaries, %0d seen at the outputs", h, value[15:0],
                     model.head_frame[h]));
    if (no_underrun && value[31:16] != 0)
      fail($sformatf("head %0d counted %0d underrun pixels", h, value[31:16]));
  endtask

  typedef struct {
    int     count;
    longint least;
    longint late;
    longint most;
    longint recovered;
  } underrun_mark_t;

  // Taken while head h has no live slot, so that FRAMES stands still
  task automatic mark_underruns(int h, output underrun_mark_t mark);
    logic [31:0] value;
    read_now(1 + h, A_FRAMES, value);
    mark.count     = value[31:16];
    mark.least     = model.underrun_least[h];
    mark.late      = model.underrun_late[h];
    mark.most      = model.underrun_most[h];
    mark.recovered = model.recovered[h];
  endtask

  // The head must count every pixel that cannot have been shown, and none
  // whose beat came with margin before the raster
  task automatic judge_underruns(int h, underrun_mark_t earlier, underrun_mark_t later, string what,
                                 output underrun_mark_t change);
    change.count     = later.count - earlier.count;
    change.least     = later.least - earlier.least;
    change.late      = later.late - earlier.late;
    change.most      = later.most - earlier.most;
    change.recovered = later.recovered - earlier.recovered;
    $display("%s: head %0d counted %0d underrun pixels, %0d reached before their beat was taken, %0d to %0d allowed",
             what, h, change.count, change.late, change.least, change.most);
    if (change.count < change.least || change.count > change.most)
      fail($sformatf("%s: head %0d counted %0d underrun pixels, expected %0d to %0d (%0d reached before their beat was taken)",
                     what, h, change.count, change.least, change.most, change.late));
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic setup_head(int h, int h_active, int h_total, int v_active, int v_total, logic [29:0] bg);
    void'(write_reg(1 + h, A_H_TIMING, pair(h_total, h_active)));
    void'(write_reg(1 + h, A_V_TIMING, pair(v_total, v_active)));
    void'(write_reg(1 + h, A_H_SYNC, pair(h_active + 9, h_active + 2)));
    void'(write_reg(1 + h, A_V_SYNC, pair(v_active + 2, v_active + 1)));
    void'(write_reg(1 + h, A_BG_COLOR, {2'b00, bg}));
  endtask

  task automatic setup_slot(int h, int s, int x0, int y0, int w, int height, logic [7:0] alpha);
    void'(write_reg(1 + h, A_SLOT_POS + s, pair(y0, x0)));
    void'(write_reg(1 + h, A_SLOT_SIZE + s, pair(height, w)));
    void'(write_reg(1 + h, A_SLOT_ALPHA + s, {24'h0, alpha}));
  endtask

  task automatic setup_plane(int p, int w, int height, int latency);
    void'(write_reg(0, A_PL_SIZE + 4 * p, pair(height, w)));
    fetch[p].width   = w;
    fetch[p].height  = height;
    fetch[p].latency = latency;
  endtask

  task automatic heads_on(logic [3:0] mask);
    ring_wait();
    write_now(0, A_HEAD_CTRL, {28'h0, mask});
  endtask

  task automatic wait_raster(int h);
    int guard;
    guard = 0;
    while (!model.raster_valid[h] && guard < 60000) begin
      @(posedge clk);
      guard++;
    end
    require(model.raster_valid[h], $sformatf("head %0d shows no raster", h));
  endtask

  function automatic int cycles_to_boundary(int h);
    int h_total;
    int v_active;
    int v_total;
    int distance;
    h_total  = model.head_app[h][A_H_TIMING][27:16];
    v_active = model.head_app[h][A_V_TIMING][11:0];
    v_total  = model.head_app[h][A_V_TIMING][27:16];
    distance = v_active * h_total - (model.raster_y[h] * h_total + model.raster_x[h]);
    if (distance <= 0)
      distance += v_total * h_total;
    return distance;
  endfunction

  // Room before head h's next frame boundary for this many packets to be
  // taken by the given node
  function automatic bit phase_clear(int h, int node, int packets);
    int needed;
    needed = 100 + 40 * packets + int'((RING_DELAY * (node + 1) + 2) * model.ring_ratio) + OUTPUT_LATENCY;
    return model.raster_valid[h] && cycles_to_boundary(h) >= needed;
  endfunction

  task automatic wait_phase(int h, int node, int packets);
    int guard;
    guard = 0;
    u_ring.wait_input_idle();
    while (!phase_clear(h, node, packets) && guard < 60000) begin
      @(posedge clk);
      guard++;
    end
    require(guard < 60000, $sformatf("head %0d never left room for %0d packets", h, packets));
  endtask

  task automatic wait_sof(int p);
    longint last;
    int guard;
    last  = model.plane[p].last_sof;
    guard = 0;
    while (model.plane[p].last_sof == last && guard < 60000) begin
      @(posedge clk);
      guard++;
    end
    require(guard < 60000, $sformatf("plane %0d started no frame", p));
  endtask

  // Right after the first credit of a frame of plane p, so that no other
  // frame of p starts while the request is taken
  task automatic wait_move_point(int p);
    u_ring.wait_input_idle();
    wait_sof(p);
  endtask

  task automatic wait_state(int p, plane_state_t state);
    int guard;
    guard = 0;
    while (model.plane[p].state != state && guard < 80000) begin
      @(posedge clk);
      guard++;
    end
    require(model.plane[p].state == state, $sformatf("plane %0d never reached state %s", p, state.name()));
  endtask

  task automatic wait_live(int h, int s);
    int guard;
    guard = 0;
    while (!model.slot[h][s].live && guard < 60000) begin
      @(posedge clk);
      guard++;
    end
    require(model.slot[h][s].live, $sformatf("slot %0d.%0d never went live", h, s));
  endtask

  task automatic wait_frames(int h, int frames);
    int target;
    int guard;
    target = model.head_frame[h] + frames;
    guard  = 0;
    while (model.head_frame[h] < target && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    require(model.head_frame[h] >= target, $sformatf("head %0d showed fewer than %0d frames", h, frames));
  endtask

  task automatic wait_slot_free(int h, int s);
    int guard;
    guard = 0;
    while (model.slot_busy(h, s) && guard < 60000) begin
      @(posedge clk);
      guard++;
    end
    require(!model.slot_busy(h, s), $sformatf("slot %0d.%0d was never released", h, s));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The outputs of a head are judged again from the values of edge 5
  task automatic core_reset_enter();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n   = 0;
    relaxed = 1;
    repeat (RESET_EDGES) @(posedge clk);
    #(period_ns * 0.1);
    model.core_reset(cycle);
    @(posedge clk);
    #(period_ns * 0.1);
    relaxed = 0;
  endtask

  // Raises rst_n half a ring cycle before a ring edge. The packet, if any,
  // enters ring_in at the given rising edge after the rise (1 = the first).
  task automatic core_reset_leave(int edge_after, bit strict, int node, int addr, output int id);
    longint base;
    u_ring.wait_input_idle();
    @(posedge ring_clk);
    #1;
    base = u_ring.ring_cycle;
    id   = -1;
    if (edge_after > 0)
      id = u_ring.send(1'b0, node, addr, 32'h0, strict ? EXPECT_MODEL : EXPECT_LOOSE,
                       base + edge_after);
    @(posedge ring_clk);
    #4.5;
    rst_n = 1;

    // Beats taken from edge 4 on meet the running logic
    repeat (RESET_EDGES - 1) @(posedge clk);
    #(period_ns * 0.1);
    for (int p = 0; p < PLANES; p++)
      taken_before[p] = model.beats_taken[p];
    @(posedge clk);
    #(period_ns * 0.1);
    drain_begin = cycle;
    model.core_release(cycle);
  endtask

  task automatic ring_reset_enter();
    #1;
    ring_rst_n = 0;
  endtask

  task automatic ring_reset_leave(int edge_after, bit write, int node, int addr, logic [31:0] data,
                                  expect_t kind, output int id);
    longint base;
    @(posedge ring_clk);
    #1;
    base = u_ring.ring_cycle;
    id   = u_ring.send(write, node, addr, data, kind, base + edge_after);
    @(posedge ring_clk);
    #4.5;
    ring_rst_n = 1;
  endtask

  // ==========================================================================
  // Stopped core clock and test mode
  // ==========================================================================

  // The core clock stops at a swept offset after a read reaches the node and
  // runs again once the read has left, so the read may end DONE or LATE and
  // its answer may be left half done. The clock then stops again under a
  // second read, which can get no answer and must end LATE. The offsets run
  // one ring cycle past the core side's answer time.
  task automatic stopped_clock_reads(int node);
    int first_id;
    int second_id;
    int late;
    int done;
    late = 0;
    done = 0;
    for (int offset = 0; offset < (ANSWER_RING_CYCLES + 1) * RING_PERIOD_NS; offset += 3) begin
      ring_wait();
      first_id = u_ring.send(1'b0, node, A_ID, 32'h0, EXPECT_LOOSE);
      while (!u_ring.packets[first_id].sent)
        @(posedge ring_clk);
      while (u_ring.ring_cycle < u_ring.packets[first_id].entry_ring + RING_DELAY * node)
        @(posedge ring_clk);
      #(offset);
      clk_hold = 1;
      u_ring.wait_done(first_id);
      clk_hold = 0;
      pause(4);
      second_id = u_ring.send(1'b0, node, A_ID, 32'h0, EXPECT_LATE);
      clk_hold  = 1;
      u_ring.wait_done(second_id);
      clk_hold = 0;

      if (u_ring.status_of(first_id) == STATUS_LATE)
        late++;
      else if (u_ring.status_of(first_id) == STATUS_DONE) begin
        done++;
        if (u_ring.data_of(first_id) != (node == 0 ? ID_TOP : ID_HEAD))
          fail($sformatf("node %0d read %08h before the core clock stopped", node, u_ring.data_of(first_id)));
      end
      pause(20);
    end
    $display("core_reset: node %0d answered %0d reads LATE and %0d DONE when the core clock stopped", node, late,
             done);
    require(late > 0 && done > 0, $sformatf("clock stops at node %0d did not span its answer", node));
  endtask

  // A core reset held long falls at a swept offset around the arrival of a
  // read at the node. The read ends DONE or RESET, never LATE, because only a
  // stopped clock or a short pulse leave an access unanswered.
  task automatic reset_under_read(int node);
    int     id;
    int     unused;
    int     reset_answers;
    longint arrival;
    reset_answers = 0;
    for (int offset = 0; offset < 80; offset += 4) begin
      ring_wait();
      id = u_ring.send(1'b0, node, A_ID, 32'h0, EXPECT_LOOSE);
      while (!u_ring.packets[id].sent)
        @(posedge ring_clk);
      arrival = u_ring.packets[id].entry_ring + RING_DELAY * node;
      while (u_ring.ring_cycle < arrival - 4)
        @(posedge ring_clk);
      #(offset);
      core_reset_enter();
      u_ring.wait_done(id);
      if (u_ring.status_of(id) == (STATUS_DONE | STATUS_RESET))
        reset_answers++;
      else if (u_ring.status_of(id) != STATUS_DONE)
        fail($sformatf("node %0d answered %02h to a read met by a core reset", node, u_ring.status_of(id)));
      else if (u_ring.data_of(id) != (node == 0 ? ID_TOP : ID_HEAD))
        fail($sformatf("node %0d read %08h when a core reset met the read", node, u_ring.data_of(id)));
      core_reset_leave(0, 1'b0, 0, 0, unused);
    end
    $display("core_reset: node %0d answered RESET to %0d of 20 reads met by a core reset", node, reset_answers);
    require(reset_answers > 0 && reset_answers < 20, $sformatf("core resets at node %0d did not span its answer", node));
  endtask

  // In test mode the synchronizers are bypassed, so each reset pin acts at
  // the next edge of its clock and pl_ready follows the core reset there.
  // The clock gates are open in test mode, so a head that is off may run
  // its raster. The pixel outputs are not judged until a functional reset.
  // Every clock gate is open in test mode, so a register behind one reloads
  // in every cycle and an access returns no defined value. Only whether the
  // node took the packet is judged.
  function automatic bit taken_in_test_mode(int id);
    logic [7:0] status;
    status = u_ring.status_of(id);
    return status[0] && !status[1] && !status[4];
  endfunction

  task automatic test_mode_resets();
    int     id;
    int     follow;
    int     second;
    longint base;
    ring_wait();
    @(negedge clk);
    test_mode = 1;
    relaxed   = 1;
    pause(4);

    // Core reset
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    #(period_ns * 0.6);
    if (pl_ready != 8'hFF)
      fail($sformatf("test mode: pl_ready %02h before the first edge after rst_n fell", pl_ready));
    @(posedge clk);
    #(period_ns * 0.1);
    if (pl_ready != 8'h00)
      fail($sformatf("test mode: pl_ready %02h at the first edge after rst_n fell", pl_ready));
    model.core_reset(cycle);
    repeat (2) @(posedge ring_clk);
    void'(u_ring.send(1'b0, 0, A_ID, 32'h0, EXPECT_RESET));
    void'(u_ring.send(1'b1, 4, A_BG_COLOR, 32'h0000_0789, EXPECT_RESET));
    ring_wait();

    // Release, with a read entering at the second ring edge
    u_ring.wait_input_idle();
    @(posedge ring_clk);
    #1;
    base = u_ring.ring_cycle;
    id   = u_ring.send(1'b0, 0, A_ID, 32'h0, EXPECT_ANY, base + 2);
    @(posedge ring_clk);
    #4.5;
    rst_n = 1;
    #(period_ns * 0.1);
    if (pl_ready != 8'h00)
      fail($sformatf("test mode: pl_ready %02h before the first edge after rst_n rose", pl_ready));
    @(posedge clk);
    #(period_ns * 0.1);
    if (pl_ready != 8'hFF)
      fail($sformatf("test mode: pl_ready %02h at the first edge after rst_n rose", pl_ready));
    drain_begin = cycle;
    model.core_release(cycle);
    follow = u_ring.send(1'b0, 4, A_ID, 32'h0, EXPECT_ANY);
    ring_wait();
    require(taken_in_test_mode(id), "test mode: read at the second ring edge after rst_n rose not taken");
    require(taken_in_test_mode(follow), "test mode: read of head 3 after the core reset not taken");

    // Ring reset, with a read of the last node entering at the second edge
    ring_reset_enter();
    repeat (3) @(posedge ring_clk);
    ring_reset_leave(2, 1'b0, 4, A_ID, 32'h0, EXPECT_ANY, id);
    follow = u_ring.send(1'b0, 0, A_ID, 32'h0, EXPECT_ANY);
    second = u_ring.send(1'b0, 2, A_ID, 32'h0, EXPECT_ANY);
    ring_wait();
    require(taken_in_test_mode(id), "test mode: read at the second ring edge after ring_rst_n rose not taken");
    require(taken_in_test_mode(follow) && taken_in_test_mode(second),
            "test mode: reads of the top and head 1 after the ring reset not taken");

    @(negedge clk);
    test_mode = 0;
    pause(10);
  endtask

  // ==========================================================================
  // Standard set-ups
  // ==========================================================================

  task automatic standard_heads(logic [3:0] heads, int slots);
    for (int h = 0; h < HEADS; h++) begin
      if (!heads[h])
        continue;
      setup_head(h, WIDTH, H_TOTAL, LINES, V_TOTAL, background(h));
      for (int s = 0; s < slots; s++)
        setup_slot(h, s, 0, 0, WIDTH, LINES, ALPHA[s]);
    end
  endtask

  task automatic assign_group(int planes [], int heads [], int slots []);
    int h;
    for (int i = 0; i < planes.size(); i++) begin
      h = heads[i];
      if (i == 0 || heads[i] != heads[i - 1])
        wait_phase(h, 0, planes.size() - i);
      void'(write_reg(0, A_PL_OWNER + 4 * planes[i], owner(heads[i], slots[i])));
    end
    ring_wait();
    foreach (planes[i]) begin
      wait_state(planes[i], PLANE_RUNNING);
      wait_live(heads[i], slots[i]);
    end
  endtask

  task automatic check_heads(logic [3:0] heads, bit no_underrun);
    for (int h = 0; h < HEADS; h++) begin
      if (!heads[h])
        continue;
      check_crc(h);
      check_frames(h, no_underrun);
    end
  endtask

  task automatic check_plane_status(int p);
    logic [31:0] value;
    logic [7:0]  status;
    longint first;
    longint last;
    transact(1'b0, 0, A_PL_STATUS + 4 * p, 32'h0, value, status, first, last);
    if (!model.frames_started_acceptable(p, value[15:0], first, last))
      fail($sformatf("plane %0d PL_STATUS counts %0d frames started, %0d credits with fc_sof seen", p, value[15:0],
                     model.plane[p].frames_started));
  endtask

  function automatic int head_figure(int h);
    if (model.active_cycles[h] == 0)
      return 0;
    return int'(model.correct_pixels[h] * 1000 / model.active_cycles[h]);
  endfunction

  // ==========================================================================
  // full_load: every head blends two full-screen planes
  // ==========================================================================

  task automatic test_full_load();
    int planes [];
    int heads [];
    int slots [];
    int figure;
    u_watchdog.set_limit(26000);
    planes = new[PLANES];
    heads  = new[PLANES];
    slots  = new[PLANES];
    standard_heads(4'hF, 2);
    for (int p = 0; p < PLANES; p++) begin
      setup_plane(p, WIDTH, LINES, 512);
      planes[p] = p;
      heads[p]  = p / 2;
      slots[p]  = p % 2;
    end
    heads_on(4'hF);
    for (int h = 0; h < HEADS; h++)
      wait_raster(h);
    u_credits.check_order = 1;
    assign_group(planes, heads, slots);
    wait_frames(0, 4);
    check_heads(4'hF, 1);
    for (int p = 0; p < PLANES; p++)
      check_plane_status(p);
    ring_wait();

    figure = 1000;
    for (int h = 0; h < HEADS; h++) begin
      require(model.active_cycles[h] >= 3 * WIDTH * LINES, $sformatf("head %0d measured too few pixels", h));
      if (head_figure(h) < figure)
        figure = head_figure(h);
      $display("head %0d: %0d correct of %0d active cycles measured", h, model.correct_pixels[h],
               model.active_cycles[h]);
    end
    $display("FIGURE head_pixels_per_kcycle %0d", figure);
  endtask

  // ==========================================================================
  // idle: all heads off, the ring reading registers
  // ==========================================================================

  task automatic test_idle();
    u_watchdog.set_limit(16000);
    while (cycle < 12000) begin
      for (int addr = 0; addr < 5; addr++)
        void'(read_reg(0, addr));
      for (int p = 0; p < PLANES; p++)
        for (int field = 0; field < 3; field++)
          void'(read_reg(0, 'h10 + 4 * p + field));
      for (int h = 0; h < HEADS; h++)
        for (int addr = 0; addr <= A_BIST_FAIL; addr++)
          if (head_access(addr) != REG_NONE)
            void'(read_reg(1 + h, addr));
      ring_wait();
    end
    require(u_ring.packets_checked >= 200, "too few register reads");
    require(pl_ready == 8'hFF, "pl_ready not high with no plane owned");
    for (int p = 0; p < PLANES; p++)
      require(model.credits[p] == 0 && model.beats_taken[p] == 0, $sformatf("plane %0d streamed", p));
  endtask

  // ==========================================================================
  // partial: head 0 alone with two planes
  // ==========================================================================

  task automatic test_partial();
    u_watchdog.set_limit(22000);
    standard_heads(4'h1, 2);
    setup_plane(0, WIDTH, LINES, 256);
    setup_plane(1, WIDTH, LINES, 256);
    heads_on(4'h1);
    wait_raster(0);
    assign_group('{0, 1}, '{0, 0}, '{0, 1});
    wait_frames(0, 4);
    check_heads(4'h1, 1);
    check_plane_status(0);
    check_plane_status(1);
    ring_wait();
    require(model.active_cycles[0] >= 3 * WIDTH * LINES, "head 0 measured too few pixels");
    require(model.correct_pixels[0] == model.active_cycles[0], "head 0 showed wrong pixels");
    $display("head 0: %0d correct of %0d active cycles measured", model.correct_pixels[0], model.active_cycles[0]);
  endtask

  // ==========================================================================
  // four_planes: one head blends all its slots at one pixel a cycle
  // ==========================================================================

  task automatic test_four_planes();
    int planes [];
    int heads [];
    int slots [];
    logic [31:0] bank_map;
    u_watchdog.set_limit(22000);
    planes = new[SLOTS];
    heads  = new[SLOTS];
    slots  = new[SLOTS];
    standard_heads(4'h1, SLOTS);

    // Banks rotated, so the last bank serves slot 0
    bank_map = '0;
    for (int bank = 0; bank < BANKS; bank++)
      bank_map[3*bank +: 3] = {1'b1, 2'((bank + 4 * SLOTS - (BANKS - 1)) % SLOTS)};
    void'(write_reg(1, A_BANK_MAP, bank_map));
    for (int s = 0; s < SLOTS; s++) begin
      void'(write_reg(1, A_SLOT_ALPHA + s, {24'h0, MIXED_ALPHA[s]}));
      setup_plane(s, WIDTH, LINES, 192);
      planes[s] = s;
      heads[s]  = 0;
      slots[s]  = s;
    end
    heads_on(4'h1);
    wait_raster(0);
    assign_group(planes, heads, slots);
    wait_frames(0, 4);
    check_heads(4'h1, 1);
    ring_wait();
    require(model.active_cycles[0] >= 3 * WIDTH * LINES, "head 0 measured too few pixels");
    require(model.correct_pixels[0] == model.active_cycles[0], "head 0 showed wrong pixels");
    void'(read_reg(1, A_BANK_MAP));
    ring_wait();
    $display("head 0 with %0d planes: %0d correct of %0d active cycles measured", SLOTS, model.correct_pixels[0],
             model.active_cycles[0]);
  endtask

  // ==========================================================================
  // handover: moves, releases and the requests that meet them
  // ==========================================================================

  task automatic test_handover();
    logic [31:0] value;
    int last_frame;
    int moves;
    u_watchdog.set_limit(120000);
    moves = 0;
    standard_heads(4'hF, SLOTS);
    for (int p = 0; p < 5; p++)
      setup_plane(p, WIDTH, LINES, 48);

    // Heads started apart, so their frame boundaries differ
    heads_on(4'h1);
    pause(600);
    heads_on(4'h3);
    pause(700);
    heads_on(4'h7);
    pause(500);
    heads_on(4'hF);
    for (int h = 0; h < HEADS; h++)
      wait_raster(h);
    assign_group('{0, 1}, '{0, 0}, '{0, 1});
    assign_group('{2}, '{1}, '{0});
    assign_group('{3}, '{2}, '{0});
    wait_frames(0, 2);

    // Move of plane 0 from 0.0 to 1.1, with the requests refused meanwhile
    wait_move_point(0);
    void'(write_reg(0, A_PL_OWNER, owner(1, 1)));
    void'(read_reg(0, A_PL_OWNER));
    void'(write_reg(0, A_PL_OWNER, owner(2, 1)));
    void'(write_reg(0, A_PL_OWNER + 4 * 3, owner(1, 1)));
    void'(write_reg(0, A_HEAD_CTRL, 32'hE));
    void'(write_reg(0, A_HEAD_CTRL, 32'hD));
    void'(read_reg(0, A_STATUS));
    ring_wait();
    last_frame = model.slot[0][0].last_frame;
    wait_state(0, PLANE_RUNNING);
    wait_slot_free(0, 0);
    void'(read_reg(0, A_PL_OWNER));
    wait_frames(1, 2);
    require(model.plane[0].head == 1 && model.slot[1][1].first_frame == last_frame + 1,
            "plane 0 did not continue on head 1 with the next frame");
    moves++;

    // Move to an empty head. Until the old slot is done the new one is held
    // only by the top's reservation, which must still stop a switch-off and a
    // BIST of that head. The slot left behind stays live until its last frame.
    wait_move_point(0);
    void'(write_reg(0, A_PL_OWNER, owner(3, 0)));
    void'(write_reg(0, A_HEAD_CTRL, 32'h7));
    void'(write_reg(0, A_BIST_CTRL, 32'h10));
    void'(write_reg(0, A_PL_OWNER + 4 * 4, owner(1, 1)));
    ring_wait();
    wait_state(0, PLANE_RUNNING);
    wait_slot_free(1, 1);
    wait_frames(3, 2);
    moves++;

    // Release of plane 1, and a second request while it is pending
    wait_move_point(1);
    void'(write_reg(0, A_PL_OWNER + 4 * 1, 32'h0));
    void'(write_reg(0, A_PL_OWNER + 4 * 1, 32'h0));
    ring_wait();
    wait_state(1, PLANE_IDLE);
    void'(read_reg(0, A_PL_OWNER + 4 * 1));
    moves++;

    // Head 0 is empty: it may be switched off, and then takes no request
    wait_frames(0, 1);
    read_now(1, A_HEAD_STATUS, value);
    write_expect(0, A_HEAD_CTRL, 32'hE, STATUS_DONE, "switch-off of an empty head");
    write_expect(0, A_PL_OWNER + 4 * 1, owner(0, 0), STATUS_DONE | STATUS_REFUSED, "assignment to a head that is off");
    write_expect(0, A_PL_OWNER + 4 * 1, 32'h0, STATUS_DONE | STATUS_REFUSED, "release of a plane without owner");

    // Two planes requested for one slot
    wait_phase(2, 0, 2);
    void'(write_reg(0, A_PL_OWNER + 4 * 1, owner(2, 1)));
    void'(write_reg(0, A_PL_OWNER + 4 * 4, owner(2, 1)));
    ring_wait();
    require(model.plane[4].state == PLANE_IDLE, "second request for one slot taken");
    wait_state(1, PLANE_RUNNING);

    // A request that names the current owner
    write_expect(0, A_PL_OWNER + 4 * 3, owner(2, 0), STATUS_DONE | STATUS_REFUSED, "request of the current owner");

    // Release again, a move within one head into the slot just freed, and a
    // move into the slot that move left
    wait_move_point(1);
    void'(write_reg(0, A_PL_OWNER + 4 * 1, 32'h0));
    ring_wait();
    wait_state(1, PLANE_IDLE);
    wait_slot_free(2, 1);
    moves++;
    wait_move_point(3);
    void'(write_reg(0, A_PL_OWNER + 4 * 3, owner(2, 1)));
    ring_wait();
    wait_state(3, PLANE_RUNNING);
    wait_slot_free(2, 0);
    moves++;
    wait_move_point(2);
    void'(write_reg(0, A_PL_OWNER + 4 * 2, owner(2, 0)));
    ring_wait();
    wait_state(2, PLANE_RUNNING);
    wait_slot_free(1, 0);
    moves++;

    wait_frames(2, 2);
    wait_frames(1, 1);
    check_heads(4'hE, 1);
    for (int p = 0; p < 5; p++)
      check_plane_status(p);
    ring_wait();
    require(moves == 6, "handovers missing");

    slot_rounds();
    u_watchdog.set_limit(cycle + 30000);
    late_pixel_releases();
  endtask

  // Round r gives plane p the slot (p + r) mod 8, so that after eight rounds
  // every plane has been assigned to every slot. Each round starts with a
  // core reset, which clears every owner in far fewer cycles than releases.
  // Three lines of blanking (192 cycles) exceed the fetch latency plus 32.
  task automatic slot_rounds();
    localparam int ROUND_WIDTH   = 48;
    localparam int ROUND_LINES   = 4;
    localparam int ROUND_H_TOTAL = 64;
    localparam int ROUND_V_TOTAL = 7;
    int slot_count;
    int target;
    int unused;
    slot_count = HEADS * SLOTS;
    for (int round = 0; round < slot_count; round++) begin
      core_reset_enter();
      core_reset_leave(0, 1'b0, 0, 0, unused);
      for (int h = 0; h < HEADS; h++) begin
        void'(write_reg(1 + h, A_H_TIMING, pair(ROUND_H_TOTAL, ROUND_WIDTH)));
        void'(write_reg(1 + h, A_V_TIMING, pair(ROUND_V_TOTAL, ROUND_LINES)));
        for (int s = 0; s < SLOTS; s++)
          void'(write_reg(1 + h, A_SLOT_SIZE + s, pair(ROUND_LINES, ROUND_WIDTH)));
      end
      for (int p = 0; p < PLANES; p++)
        setup_plane(p, ROUND_WIDTH, ROUND_LINES, 40);
      heads_on(4'hF);
      for (int h = 0; h < HEADS; h++)
        wait_raster(h);

      for (int h = 0; h < HEADS; h++) begin
        wait_phase(h, 0, SLOTS);
        for (int p = 0; p < PLANES; p++) begin
          target = (p + round) % slot_count;
          if (target / SLOTS == h)
            void'(write_reg(0, A_PL_OWNER + 4 * p, owner(h, target % SLOTS)));
        end
      end
      ring_wait();
      for (int p = 0; p < PLANES; p++) begin
        target = (p + round) % slot_count;
        wait_state(p, PLANE_RUNNING);
        wait_live(target / SLOTS, target % SLOTS);
      end
      for (int p = 0; p < PLANES; p++)
        void'(read_reg(0, A_PL_OWNER + 4 * p));
      ring_wait();
    end
    wait_frames(0, 2);
    check_heads(4'hF, 1);
    for (int p = 0; p < PLANES; p++)
      check_plane_status(p);
    ring_wait();
  endtask

  // ==========================================================================
  // Releases with the last pixel just before the frame boundary
  // ==========================================================================

  // Plane p shows one frame in slot (h, s) and is released meanwhile.
  // STATUS is read back to back until a frame after the model frees the
  // slot: the live bit must fall at that boundary, and FRAMES must count no
  // underrun. The plane stops after its second credit for a while, so that
  // the release is taken before the frame's last credit.
  task automatic timed_release(int p, int h, int s);
    int             reads [$];
    bit             polling;
    int             frame_cycles;
    longint         live_seen;
    longint         freed;
    longint         first;
    longint         last;
    logic [31:0]    value;
    logic [31:0]    size;
    int             late_reads;
    underrun_mark_t earlier;
    underrun_mark_t later;
    underrun_mark_t change;
    string          what;
    size = model.head_reg[h][A_SLOT_SIZE + s];
    what = $sformatf("slot %0d.%0d of %0d x %0d at column %0d", h, s, size[11:0], size[27:16],
                     model.head_reg[h][A_SLOT_POS + s][11:0]);
    mark_underruns(h, earlier);
    fetch[p].stop_credit = 2;
    fetch[p].stop_length = 150;
    wait_phase(h, 0, 1);
    void'(write_reg(0, A_PL_OWNER + 4 * p, owner(h, s)));
    wait_move_point(p);
    void'(write_reg(0, A_PL_OWNER + 4 * p, 32'h0));

    frame_cycles = model.head_app[h][A_H_TIMING][27:16] * model.head_app[h][A_V_TIMING][27:16];
    polling      = 1;
    fork
      while (polling) begin
        reads.push_back(read_reg(1 + h, A_HEAD_STATUS));
        u_ring.wait_input_idle();
      end
      begin
        wait_live(h, s);
        live_seen = model.boundary_seen[h][model.slot[h][s].live_frame % 16];
        wait_slot_free(h, s);
        pause(frame_cycles + 200);
        polling = 0;
      end
    join
    ring_wait();

    // Live from its first boundary up to the one after its frame, and not
    // after that
    freed      = model.freed_time[h][s];
    late_reads = 0;
    foreach (reads[i]) begin
      model.node_window(u_ring.entry_of(reads[i]), 1 + h, first, last);
      value = u_ring.data_of(reads[i]);
      if (first > live_seen + 16 && last < freed - OUTPUT_LATENCY - 4 && !value[s])
        fail($sformatf("%s: not live in STATUS %08h read in cycles %0d..%0d, before the boundary at cycle %0d", what,
                       value, first, last, freed));
      if (first > freed + 16 && value[s]) begin
        if (late_reads == 0)
          fail($sformatf("%s: still live in STATUS %08h read in cycles %0d..%0d, after the boundary at cycle %0d that followed its last pixel",
                         what, value, first, last, freed));
        late_reads++;
      end
    end
    require(reads.size() > 20, "too few STATUS reads around a release");

    mark_underruns(h, later);
    judge_underruns(h, earlier, later, $sformatf("timed_release: %s", what), change);
    if (change.count != 0)
      fail($sformatf("%s: head %0d counted %0d underrun pixels across the release", what, h, change.count));
  endtask

  // Head 0 with 20 cycles of horizontal blanking and 3 lines of vertical
  // blanking, each rectangle's last pixel 1 to 5 cycles before the boundary.
  // Then 20 cycles and 2 lines, with the last pixel 1 cycle before it.
  task automatic late_pixel_releases();
    int unused;
    core_reset_enter();
    core_reset_leave(0, 1'b0, 0, 0, unused);
    setup_head(0, 100, 120, 5, 8, background(0));
    setup_slot(0, 0, 0, 0, 120, 5, ALPHA[0]);
    setup_slot(0, 1, 0, 0, 116, 5, ALPHA[1]);
    setup_plane(0, 120, 5, 30);
    setup_plane(1, 116, 5, 30);
    heads_on(4'h1);
    wait_raster(0);
    while (cycle < model.drain_end + 10)
      @(posedge clk);
    timed_release(0, 0, 0);
    timed_release(1, 0, 1);
    wait_phase(0, 1, 3);
    setup_slot(0, 1, 0, 0, 118, 5, ALPHA[1]);
    setup_plane(1, 118, 5, 30);
    ring_wait();
    timed_release(1, 0, 1);

    write_expect(0, A_HEAD_CTRL, 32'h0, STATUS_DONE, "switch-off of head 0");
    pause(200);
    setup_head(0, 40, 60, 4, 6, background(0));
    setup_slot(0, 0, 52, 0, 8, 4, ALPHA[0]);
    setup_plane(0, 8, 4, 30);
    heads_on(4'h1);
    wait_raster(0);
    timed_release(0, 0, 0);
  endtask

  // ==========================================================================
  // core_reset: the core reset alone in mid-traffic
  // ==========================================================================

  task automatic test_core_reset();
    int          id;
    logic [31:0] value;
    longint      owed [PLANES];
    bit          owed_first;
    longint      credited;
    int          capacity;
    int          live_id;
    longint      live_first;
    longint      live_last;
    u_watchdog.set_limit(70000);
    standard_heads(4'h3, 2);
    setup_plane(0, WIDTH, LINES, 700);
    setup_plane(1, WIDTH, LINES, 64);
    setup_plane(2, WIDTH, LINES, 300);
    heads_on(4'h3);
    wait_raster(0);
    wait_raster(1);
    assign_group('{0, 1}, '{0, 0}, '{0, 1});
    assign_group('{2}, '{1}, '{0});
    wait_frames(0, 2);

    // Plane 1 is fetched at the longest latency from here on, so the beats
    // of its next frame start are still owed late in the drain window
    fetch[1].latency = 1000;
    wait_frames(0, 1);

    // Traffic in flight when the reset falls
    wait_sof(0);
    wait_sof(1);
    void'(u_ring.send(1'b0, 0, A_ID, 32'h0, EXPECT_LOOSE));
    void'(u_ring.send(1'b1, 0, A_PL_SIZE + 4 * 5, pair(8, 64), EXPECT_LOOSE));
    void'(u_ring.send(1'b0, 2, A_H_TIMING, 32'h0, EXPECT_LOOSE));
    void'(u_ring.send(1'b1, 3, A_BG_COLOR, 32'h0000_0123, EXPECT_LOOSE));
    void'(u_ring.send(1'b0, 1, A_SLOT_POS, 32'h0, EXPECT_LOOSE));
    pause(30);
    owed_first = g_plane[0].u_engine.owes_first_beat() && g_plane[1].u_engine.owes_first_beat();
    core_reset_enter();

    // Accesses answered RESET, one to every node
    repeat (8) @(posedge ring_clk);
    u_ring.wait_input_idle();
    void'(u_ring.send(1'b0, 0, A_ID, 32'h0, EXPECT_RESET));
    void'(u_ring.send(1'b1, 0, A_PL_SIZE + 4 * 6, pair(8, 64), EXPECT_RESET));
    void'(u_ring.send(1'b1, 1, A_BG_COLOR, 32'h0000_03FF, EXPECT_RESET));
    void'(u_ring.send(1'b0, 2, A_ID, 32'h0, EXPECT_RESET));
    void'(u_ring.send(1'b1, 0, A_HEAD_CTRL, 32'hF, EXPECT_RESET));
    void'(u_ring.send(1'b0, 4, A_V_TIMING, 32'h0, EXPECT_RESET));
    void'(u_ring.send(1'b1, 4, A_BG_COLOR, 32'h0000_0456, EXPECT_RESET));
    ring_wait();

    // Access in the first ring cycle after the reset
    core_reset_leave(1, 0, 0, A_ID, id);
    for (int p = 0; p < PLANES; p++)
      owed[p] = taken_before[p];
    u_ring.wait_done(id);
    if (u_ring.status_of(id) == STATUS_DONE && u_ring.data_of(id) != ID_TOP)
      fail($sformatf("first access after the reset read %08h", u_ring.data_of(id)));

    // Plane 1 runs early in the drain window, in a slot of zero size on
    // head 0 at its reset raster, so its owed frame start still arrives in
    // the window and must be dropped with every beat after it
    void'(write_reg(0, A_HEAD_CTRL, 32'h1));
    void'(write_reg(0, A_PL_OWNER + 4 * 1, owner(0, 1)));
    void'(read_reg(0, A_STATUS));
    void'(write_reg(0, A_BIST_CTRL, 32'h1));
    live_id = read_reg(1, A_HEAD_STATUS);

    // A plane that gets room in the drain window must wait for its end. Its
    // slot lies outside the screen, so the plane fills it and stops. The
    // switch-on waits only until the head's node has taken its set-up.
    void'(write_reg(2, A_H_TIMING, pair(H_TOTAL, WIDTH)));
    void'(write_reg(2, A_V_TIMING, pair(5, 3)));
    void'(write_reg(2, A_SLOT_POS + 2 % SLOTS, pair(0, 2000)));
    void'(write_reg(2, A_SLOT_SIZE + 2 % SLOTS, pair(32, 64)));
    setup_plane(3, 64, 32, 20);
    u_ring.wait_input_idle();
    pause(200);
    void'(write_reg(0, A_HEAD_CTRL, 32'h3));
    wait_raster(1);
    wait_phase(1, 0, 1);
    void'(write_reg(0, A_PL_OWNER + 4 * 3, owner(1, 2 % SLOTS)));
    while (cycle < model.drain_end - 320)
      @(posedge clk);
    require(model.credits[3] == 0, "plane 3 credited in the drain window");
    id = read_reg(2, A_HEAD_STATUS);
    require(cycle < model.drain_end - 300, "set-up did not end inside the drain window");
    u_ring.wait_done(id);
    if (!u_ring.data_of(id)[2 % SLOTS])
      fail("slot 1.2 not live in the drain window");
    model.node_window(u_ring.entry_of(live_id), 1, live_first, live_last);
    if (!u_ring.data_of(live_id)[1])
      fail("slot 0.1 not live early in the drain window");
    $display("core_reset: slot 0.1 seen live by cycle %0d, plane 1 owed frame start taken at %0d", live_last,
             window_sof[1]);
    require(window_sof[1] > live_last, "plane 1 sent its owed frame start before its slot was seen live");
    while (cycle < model.drain_end + 200)
      @(posedge clk);
    if (model.plane[3].last_sof < model.drain_end || model.plane[3].last_sof > model.drain_end + 100)
      fail($sformatf("plane 3 first credited at cycle %0d, drain window ended at %0d", model.plane[3].last_sof,
                     model.drain_end));
    pause(1500);
    credited = model.plane[3].credited;
    capacity = BANK_PIXELS * model.slot_banks(1, 2 % SLOTS);
    pause(300);
    if (credited != model.plane[3].credited || credited < capacity - 32 || credited > capacity)
      fail($sformatf("plane 3 credited %0d pixels into a slot of %0d that is never read", model.plane[3].credited,
                     capacity));

    // Every owed beat was dropped, and no register kept a value
    for (int p = 0; p < 3; p++) begin
      read_now(0, A_PL_STATUS + 4 * p, value);
      if (value[31:16] != 16'(model.beats_taken[p] - owed[p]) || value[15:0] != 0)
        fail($sformatf("plane %0d status %08h after the reset, %0d beats taken since", p, value,
                       model.beats_taken[p] - owed[p]));
      require(p != 0 || model.beats_taken[0] > owed[0], "no owed beat of plane 0 after the reset");
    end
    require(owed_first, "plane 0 or 1 owed no beat with sof when the reset fell");
    for (int p = 0; p < 3; p++)
      void'(read_reg(0, A_PL_OWNER + 4 * p));
    void'(read_reg(0, A_PL_SIZE + 4 * 5));
    void'(read_reg(0, A_PL_SIZE + 4 * 6));
    void'(read_reg(0, A_HEAD_CTRL));
    void'(read_reg(2, A_H_TIMING));
    void'(read_reg(3, A_BG_COLOR));
    void'(read_reg(4, A_BG_COLOR));
    void'(read_reg(4, A_V_TIMING));
    ring_wait();

    // A new assignment streams. Heads 0 and 1 keep their slots.
    standard_heads(4'h8, 1);
    setup_plane(0, WIDTH, LINES, 100);
    heads_on(4'hB);
    wait_raster(3);
    assign_group('{0}, '{3}, '{0});
    wait_frames(3, 3);
    check_heads(4'h8, 1);

    // A reset pulse shorter than 4 ring cycles while head 3's node waits for
    // its answer: the access may end LATE, and any other answer must agree
    // with the register's value before the reset
    u_ring.wait_input_idle();
    id = u_ring.send(1'b0, 4, A_H_TIMING, 32'h0, EXPECT_LOOSE);
    while (!u_ring.packets[id].sent)
      @(posedge ring_clk);
    repeat (RING_DELAY * 4 + 7) @(posedge ring_clk);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n   = 0;
    relaxed = 1;
    repeat (RESET_EDGES) @(posedge clk);
    #(period_ns * 0.1);
    model.core_reset(cycle);
    @(posedge clk);
    #(period_ns * 0.1);
    relaxed = 0;
    repeat (3) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    repeat (RESET_EDGES) @(posedge clk);
    #(period_ns * 0.1);
    drain_begin = cycle;
    model.core_release(cycle);
    u_ring.wait_done(id);
    if (u_ring.status_of(id) == STATUS_DONE && u_ring.data_of(id) != pair(H_TOTAL, WIDTH))
      fail($sformatf("access cut by a short reset read %08h", u_ring.data_of(id)));
    $display("core_reset: access cut by a short reset answered %02h", u_ring.status_of(id));
    repeat (8) @(posedge ring_clk);
    void'(read_reg(4, A_H_TIMING));
    void'(read_reg(4, A_ID));
    ring_wait();

    // Core clock stopped under a ring access, then core resets under one
    stopped_clock_reads(1);
    stopped_clock_reads(0);
    reset_under_read(1);
    reset_under_read(0);

    // Resets in test mode. Clock gates are open there, so the registers
    // may be overwritten and only constants are read back. The functional
    // reset that follows clears them.
    test_mode_resets();

    // Second reset, with an access at the specified bound
    core_reset_enter();
    pause(200);
    core_reset_leave(FIRST_EDGE, 1, 0, A_ID, id);
    void'(write_reg(0, A_PL_SIZE + 4 * 6, pair(8, 64)));
    void'(read_reg(0, A_PL_SIZE + 4 * 6));
    void'(read_reg(4, A_ID));
    ring_wait();
    require(u_ring.status_of(id) == STATUS_DONE, "access at the bound after the reset not taken");
  endtask

  // ==========================================================================
  // ring_reset: the ring reset alone, mid-packet, while streams run
  // ==========================================================================

  task automatic test_ring_reset();
    int          id;
    int          cut;
    logic [31:0] value;
    int          last_frame;
    u_watchdog.set_limit(40000);
    standard_heads(4'h3, 2);
    setup_plane(0, WIDTH, LINES, 64);
    setup_plane(1, WIDTH, LINES, 64);
    heads_on(4'h1);
    pause(900);
    heads_on(4'h3);
    wait_raster(0);
    wait_raster(1);
    assign_group('{0}, '{0}, '{0});
    assign_group('{1}, '{1}, '{0});
    wait_frames(0, 1);

    // Move in progress while the ring is reset mid-packet
    wait_move_point(0);
    write_now(0, A_PL_OWNER, owner(1, 1));
    last_frame = model.slot[0][0].last_frame;
    void'(read_reg(1, A_ID));
    cut = u_ring.send(1'b1, 4, A_BG_COLOR, 32'h0012_3456, EXPECT_MODEL);
    while (!(u_ring.sending == cut && u_ring.byte_index >= 3))
      @(posedge ring_clk);
    ring_reset_enter();
    repeat (12) @(posedge ring_clk);
    ring_reset_leave(FIRST_EDGE, 0, 0, A_ID, 32'h0, EXPECT_MODEL, id);
    void'(write_reg(0, A_PL_SIZE + 4 * 7, pair(4, 32)));
    void'(read_reg(0, A_PL_SIZE + 4 * 7));
    ring_wait();
    require(u_ring.packets[cut].lost, "cut packet not lost");
    require(u_ring.status_of(id) == STATUS_DONE, "packet at the bound after the ring reset not taken");

    // The cut write may or may not have been done
    id = u_ring.send(1'b0, 4, A_BG_COLOR, 32'h0, EXPECT_LOOSE);
    u_ring.wait_done(id);
    value = u_ring.data_of(id);
    if (u_ring.status_of(id) != STATUS_DONE || (value != 32'h0 && value != 32'h0012_3456))
      fail($sformatf("head 3 BG_COLOR %08h, status %02h after a cut write", value, u_ring.status_of(id)));
    model.head_reg[3][A_BG_COLOR] = value;

    wait_state(0, PLANE_RUNNING);
    wait_slot_free(0, 0);
    wait_frames(1, 2);
    require(model.slot[1][1].first_frame == last_frame + 1, "plane 0 did not continue with the next frame");

    // Second ring reset: a packet in the first cycle after it, then one at
    // the bound. Neither may write anything but its own register.
    pause(50);
    ring_reset_enter();
    repeat (10) @(posedge ring_clk);
    ring_reset_leave(1, 1, 0, A_PL_SIZE + 4 * 7, pair(3, 30), EXPECT_ANY, id);
    id = u_ring.send(1'b0, 0, A_PL_SIZE, 32'h0, EXPECT_MODEL, u_ring.ring_cycle + 9);
    ring_wait();
    require(u_ring.status_of(id) == STATUS_DONE, "packet after the first one following the ring reset not taken");
    read_now(0, A_PL_SIZE + 4 * 7, value);
    if (value != pair(4, 32) && value != pair(3, 30))
      fail($sformatf("PL_SIZE of plane 7 is %08h after a packet at the first edge", value));
    model.pl_size[7] = value;
    for (int p = 0; p < 7; p++)
      void'(read_reg(0, A_PL_SIZE + 4 * p));
    void'(read_reg(0, A_HEAD_CTRL));
    wait_frames(1, 2);
    check_heads(4'h3, 1);
    ring_wait();
  endtask

  // ==========================================================================
  // Underruns: late first frames, stalls mid-frame, lone beats, link gaps
  // ==========================================================================

  // Plane p shows one frame in slot (h, s). It is released right after its
  // first credit, so that the top stops after that frame's last burst.
  task automatic one_frame(int p, int h, int s);
    wait_phase(h, 0, 1);
    void'(write_reg(0, A_PL_OWNER + 4 * p, owner(h, s)));
    wait_move_point(p);
    void'(write_reg(0, A_PL_OWNER + 4 * p, 32'h0));
    wait_state(p, PLANE_IDLE);
    wait_slot_free(h, s);
  endtask

  // Plane 4 alone on head 0, whose 2 lines of vertical blanking (264 cycles)
  // are shorter than the fetch latency, so the first frame starts late. The
  // last round stalls the plane mid-frame instead.
  task automatic late_frames();
    localparam int LATE_WIDTH = 122;
    int latencies [3] = '{280, 320, 40};
    underrun_mark_t earlier;
    underrun_mark_t later;
    underrun_mark_t change;
    string what;
    setup_head(0, 103, 132, 7, 9, background(0));
    setup_slot(0, 1, 4, 0, LATE_WIDTH, 7, 8'hFF);
    setup_plane(4, LATE_WIDTH, 7, latencies[0]);
    model.opaque[4] = 1;
    heads_on(4'h1);
    wait_raster(0);
    while (cycle < model.drain_end + 10)
      @(posedge clk);
    mark_underruns(0, earlier);
    foreach (latencies[i]) begin
      fetch[4].latency = latencies[i];
      what = $sformatf("late_frames: first frame at fetch latency %0d", latencies[i]);
      if (latencies[i] < 100) begin
        fetch[4].stop_credit = 24;
        fetch[4].stop_length = 700;
        what = "late_frames: fe_ready low for 700 cycles after credit 24";
      end
      one_frame(4, 0, 1);
      mark_underruns(0, later);
      judge_underruns(0, earlier, later, what, change);
      if (latencies[i] < 100)
        require(change.least > 0 && change.recovered > 0, "stall mid-frame left no underrun with a recovery");
      else
        require(change.late > 0 && change.late < LATE_WIDTH, "late first frame not late by less than a line");
      earlier = later;
    end
    model.opaque[4] = 0;
  endtask

  // Plane 2 on head 1 stops after a few credits of its first frame and is
  // not ready again until the raster has passed most of the frame. Stops
  // after credits 3, 4 and 9 leave an odd number of beats taken (a beat with
  // no partner in its four-pixel word), whatever credit the top still gives.
  task automatic lone_beats();
    int stops [4] = '{3, 4, 9, 6};
    int beats;
    int odd;
    underrun_mark_t earlier;
    underrun_mark_t later;
    underrun_mark_t change;
    setup_head(1, 60, 80, 8, 30, background(1));
    setup_slot(1, 0, 0, 0, 38, 8, 8'hFF);
    setup_plane(2, 38, 8, 40);
    model.opaque[2] = 1;
    heads_on(4'h3);
    wait_raster(1);
    odd = 0;
    mark_underruns(1, earlier);
    foreach (stops[i]) begin
      fetch[2].stop_credit = stops[i];
      fetch[2].stop_length = 2000;
      one_frame(2, 1, 0);
      mark_underruns(1, later);
      beats = g_plane[2].u_engine.stalled_beats;
      if (beats % 2 == 1)
        odd++;
      judge_underruns(1, earlier, later, $sformatf("lone_beats: stop after credit %0d, %0d beats taken", stops[i], beats),
                      change);
      require(change.least > 0 && change.recovered > 0, "stall left no underrun with a recovery");
      earlier = later;
    end
    require(odd >= 3, "fewer than three stalls left an odd number of beats");
    model.opaque[2] = 0;
  endtask

  // Plane 2 alone on head 1 in a 24 x 8 rectangle, with every beat taken
  // more than 1,700 cycles before the raster reaches it. The link pauses
  // ahead of one beat early in the frame, and no pixel may underrun.
  task automatic beat_gaps();
    int slots [4]  = '{0, 0, 1, 1};
    int beats [4]  = '{3, 5, 3, 5};
    int pauses [4] = '{2, 3, 4, 6};
    int frame;
    longint ahead;
    longint paused;
    underrun_mark_t earlier;
    underrun_mark_t later;
    underrun_mark_t change;
    string what;
    setup_slot(1, 0, 0, 0, 24, 8, 8'hFF);
    setup_slot(1, 1, 0, 0, 24, 8, 8'hFF);
    setup_plane(2, 24, 8, 40);
    model.opaque[2] = 1;
    mark_underruns(1, earlier);
    foreach (beats[i]) begin
      fetch[2].pause_beat   = beats[i];
      fetch[2].pause_length = pauses[i];

      // fe_ready is held low from credit 14 until the release has been
      // taken, because the top credits this small frame within a few dozen
      // cycles and would otherwise start the next one first.
      fetch[2].stop_credit = 14;
      fetch[2].stop_length = 400;
      one_frame(2, 1, slots[i]);
      mark_underruns(1, later);

      frame  = g_plane[2].u_engine.frame;
      ahead  = model.pixel_taken(2, frame, 2 * beats[i] - 2);
      paused = model.pixel_taken(2, frame, 2 * beats[i]);
      what   = $sformatf("beat_gaps: slot 1.%0d, beat %0d taken %0d cycles after beat %0d", slots[i], beats[i],
                         paused - ahead, beats[i] - 1);
      judge_underruns(1, earlier, later, what, change);
      require(paused - ahead == pauses[i] + 1, $sformatf("%s, not %0d", what, pauses[i] + 1));
      require(change.most == 0, $sformatf("%s: a pixel arrived close to the raster", what));
      earlier = later;
    end
    model.opaque[2] = 0;
  endtask

  // Plane 6 in slot 1 of head 3 shows its first line, then stops with an
  // odd number of beats taken until the raster is halfway down the frame.
  // The slot shows the lone beat as a half word, underruns and drops the
  // pixels it owes.
  task automatic stall_head3_slot1();
    underrun_mark_t earlier;
    underrun_mark_t later;
    underrun_mark_t change;
    int beats;
    setup_head(3, 60, 80, 8, 14, background(3));
    setup_slot(3, 1, 6, 0, 42, 8, 8'hFF);
    setup_plane(6, 42, 8, 40);
    model.opaque[6] = 1;
    heads_on(4'hB);
    wait_raster(3);
    mark_underruns(3, earlier);
    fetch[6].stop_credit = 3;
    fetch[6].stop_length = 700;
    one_frame(6, 3, 1);
    mark_underruns(3, later);
    beats = g_plane[6].u_engine.stalled_beats;
    judge_underruns(3, earlier, later, $sformatf("stall_head3_slot1: stop after credit 3, %0d beats taken", beats),
                    change);
    require(beats % 2 == 1, "stall in slot 3.1 left an even number of beats");
    require(change.least > 0 && change.recovered > 0, "stall in slot 3.1 left no underrun with a recovery");
    model.opaque[6] = 0;
  endtask

  task automatic underrun_steps();
    late_frames();
    lone_beats();
    beat_gaps();
    stall_head3_slot1();
    write_expect(0, A_HEAD_CTRL, 32'h0, STATUS_DONE, "switch-off of heads 0, 1 and 3");
    pause(200);
  endtask

  // ==========================================================================
  // backpressure: link stalls, fe_ready drops and short bursts
  // ==========================================================================

  task automatic test_backpressure();
    int x0 [4]     = '{8, 40, 100, 0};
    int y0 [4]     = '{1, 0, 2, 5};
    int widths [4] = '{72, 70, 18, 6};
    int lines [4]  = '{6, 8, 5, 3};
    int planes [];
    int heads [];
    int slots [];
    longint stalls;
    longint shorts;
    int after_drop;
    int last_drop;
    u_watchdog.set_limit(65000);
    underrun_steps();
    u_watchdog.set_limit(cycle + 30000);
    setup_head(0, WIDTH, H_TOTAL, LINES, V_TOTAL, background(0));
    setup_head(1, WIDTH, H_TOTAL, LINES, V_TOTAL, background(1));
    planes = new[2 * SLOTS];
    heads  = new[2 * SLOTS];
    slots  = new[2 * SLOTS];
    for (int s = 0; s < SLOTS; s++) begin
      setup_slot(0, s, x0[s], y0[s], widths[s], lines[s], ALPHA[s]);
      setup_plane(s, widths[s], lines[s], 6 + 3 * s);
      setup_slot(1, s, 2 * s, s, WIDTH - 4 * s - 2 * (s % 2), LINES - s, ALPHA[3 - s]);
      setup_plane(4 + s, WIDTH - 4 * s - 2 * (s % 2), LINES - s, 10 + 20 * s);
      planes[s]         = s;
      heads[s]          = 0;
      slots[s]          = s;
      planes[SLOTS + s] = 4 + s;
      heads[SLOTS + s]  = 1;
      slots[SLOTS + s]  = s;
    end
    for (int p = 0; p < PLANES; p++) begin
      fetch[p].gap_rate    = 24 + 8 * (p % 3);
      fetch[p].drop_rate   = 10 + 6 * (p % 4);
      fetch[p].drop_length = (p % 2 == 0) ? 12 : 40;
      fetch[p].queue_limit = (p % 2 == 0) ? 6 : 0;
    end
    heads_on(4'h3);
    wait_raster(0);
    wait_raster(1);
    assign_group(planes, heads, slots);
    wait_frames(0, 5);
    check_heads(4'h3, 1);
    ring_wait();

    stalls     = 0;
    shorts     = 0;
    after_drop = 0;
    last_drop  = 0;
    for (int p = 0; p < PLANES; p++) begin
      stalls += model.stall_cycles[p];
      shorts += model.short_bursts[p];
      if (model.credits_after_drop[p] > after_drop)
        after_drop = model.credits_after_drop[p];
      if (model.last_after_drop[p] > last_drop)
        last_drop = model.last_after_drop[p];
    end
    $display("backpressure: last credit %0d edges after fe_ready was first seen low", last_drop);
    $display("backpressure: %0d stalled beat cycles, %0d short bursts, up to %0d credits after fe_ready fell",
             stalls, shorts, after_drop);
    require(stalls > 0, "pl_ready never held a beat");
    require(shorts > 0, "no short burst");
    require(after_drop > 0, "no credit after fe_ready fell");
  endtask

  // ==========================================================================
  // bist: every macro, and the starts that are refused
  // ==========================================================================

  // Runs head h's BIST alone and checks its result in both registers
  task automatic head_bist_run(int h, logic [3:0] banks);
    logic [31:0] value;
    logic [7:0]  status;
    longint      first;
    longint      start_last;
    transact(1'b1, 0, A_BIST_CTRL, 32'h1 << (1 + h), value, status, first, start_last);
    require(status == STATUS_DONE, $sformatf("BIST start of head %0d refused", h));
    while (cycle < start_last + 3500)
      @(posedge clk);
    model.head_bist[h] = 0;
    read_now(0, A_BIST_STATUS, value);
    if (value[7:4] != 0 || value[11:8] != ((banks != 0) ? 4'(1 << h) : 4'h0))
      fail($sformatf("BIST_STATUS %08h after head %0d's BIST with failing banks %04b", value, h, banks));
    read_now(1 + h, A_BIST_FAIL, value);
    if (value != 32'(banks))
      fail($sformatf("head %0d BIST_FAIL %08h, expected %08h", h, value, 32'(banks)));
  endtask

  task automatic test_bist();
    logic [31:0] value;
    logic [7:0]  status;
    longint      first;
    longint      last;
    longint      start_last;
    bit          found;
    u_watchdog.set_limit(40000);

    // A start in the drain window is refused
    write_expect(0, A_BIST_CTRL, 32'h1, STATUS_DONE | STATUS_REFUSED, "top BIST start in the drain window");
    while (cycle < model.drain_end + 10)
      @(posedge clk);

    // Top BIST, with the requests it refuses. The heads run, so that only the
    // top's BIST can refuse the assignment.
    standard_heads(4'hF, 1);
    heads_on(4'hF);
    transact(1'b1, 0, A_BIST_CTRL, 32'h1, value, status, first, start_last);
    require(status == STATUS_DONE, "top BIST start refused");
    void'(write_reg(0, A_BIST_CTRL, 32'h1));
    void'(write_reg(0, A_PL_OWNER, owner(0, 0)));
    void'(read_reg(0, A_BIST_CTRL));
    read_now(0, A_BIST_STATUS, value);
    if (!value[0])
      fail($sformatf("BIST_STATUS %08h while the top BIST runs", value));
    while (cycle < start_last + 1000)
      @(posedge clk);
    read_now(0, A_BIST_STATUS, value);
    if (value[2:0] != 3'b010 || value[23:16] != 0)
      fail($sformatf("BIST_STATUS %08h after the top BIST", value));
    model.top_bist = 0;
    found = 0;
    foreach (low_spans[i]) begin
      if (low_spans[i] >= first && low_spans[i] <= start_last + 4) begin
        found = 1;
        if (low_ends[i] - low_spans[i] < 640 || low_ends[i] - low_spans[i] >= 1000)
          fail($sformatf("pl_ready low in cycles %0d..%0d for the top BIST", low_spans[i], low_ends[i]));
      end
      else if (low_spans[i] < first || low_spans[i] > start_last + 1000) begin
        fail($sformatf("pl_ready low in cycles %0d..%0d with no BIST started", low_spans[i], low_ends[i]));
      end
    end
    require(found, "pl_ready never low in the top BIST");

    // Head BIST on every head, with the requests it refuses
    transact(1'b1, 0, A_BIST_CTRL, 32'h1E, value, status, first, start_last);
    require(status == STATUS_DONE, "head BIST start refused");
    void'(write_reg(0, A_HEAD_CTRL, 32'h7));
    void'(write_reg(0, A_PL_OWNER + 4 * 2, owner(1, 0)));
    void'(write_reg(0, A_BIST_CTRL, 32'h2));
    for (int h = 0; h < HEADS; h++) begin
      read_now(1 + h, A_HEAD_STATUS, value);
      if (!value[9])
        fail($sformatf("head %0d STATUS %08h while its BIST runs", h, value));
    end
    read_now(0, A_BIST_STATUS, value);
    if (value[7:4] != 4'hF)
      fail($sformatf("BIST_STATUS %08h while the head BIST runs", value));
    while (cycle < start_last + 3500)
      @(posedge clk);
    read_now(0, A_BIST_STATUS, value);
    if (value[11:4] != 0)
      fail($sformatf("BIST_STATUS %08h after the head BIST", value));
    model.head_bist = '0;
    for (int h = 0; h < HEADS; h++) begin
      read_now(1 + h, A_BIST_FAIL, value);
      if (value != 0)
        fail($sformatf("head %0d BIST_FAIL %08h", h, value));
    end

    // Bit 77 of word 0x5A stuck at 0 in bank 1 of head 2. The head's BIST
    // names that bank alone and keeps it until its next run clears it.
    fault_head  = 2;
    fault_bank  = 1;
    fault_word  = 'h5A;
    fault_bit   = 77;
    fault_value = 1'b0;
    head_bist_run(2, 4'b0010);
    fault_head = -1;
    head_bist_run(2, 4'b0000);

    // Starts refused while a plane is owned or a slot reserved or live
    setup_plane(0, WIDTH, LINES, 64);
    wait_raster(0);
    wait_phase(0, 0, 4);
    void'(write_reg(0, A_PL_OWNER, owner(0, 0)));
    void'(write_reg(0, A_BIST_CTRL, 32'h1));
    void'(write_reg(0, A_BIST_CTRL, 32'h2));
    void'(write_reg(0, A_BIST_CTRL, 32'h4));
    ring_wait();
    wait_state(0, PLANE_RUNNING);
    pause(3600);
    model.head_bist = '0;
    wait_frames(0, 1);
    void'(write_reg(0, A_BIST_CTRL, 32'h2));
    void'(write_reg(0, A_BIST_CTRL, 32'h1));
    void'(write_reg(0, A_HEAD_CTRL, 32'hE));
    read_now(0, A_BIST_STATUS, value);
    if (value[11:4] != 0)
      fail($sformatf("BIST_STATUS %08h at the end", value));
    wait_frames(0, 1);
    check_heads(4'h1, 1);
  endtask

  // ==========================================================================
  // regs: reset values, access types, refusals, switching a head
  // ==========================================================================

  task automatic check_all_registers();
    for (int addr = 0; addr < 5; addr++)
      void'(read_reg(0, addr));
    for (int p = 0; p < PLANES; p++)
      for (int field = 0; field < 3; field++)
        void'(read_reg(0, 'h10 + 4 * p + field));
    for (int h = 0; h < HEADS; h++)
      for (int addr = 0; addr <= A_BIST_FAIL; addr++)
        void'(read_reg(1 + h, addr));
    ring_wait();
  endtask

  task automatic test_regs();
    int bad_top [7]  = '{'h05, 'h0F, 'h13, 'h2F, 'h30, 'h7F, 'hFF};
    int bad_head [4] = '{'h17, 'h1F, 'h20, 'hFF};
    int hops [4]     = '{5, 9, 14, 15};
    logic [31:0] value;
    logic [31:0] fill [2] = '{32'hFFFF_FFFF, 32'h5A5A_A5A5};
    int live_frame;
    u_watchdog.set_limit(90000);

    // Reset values, read in the drain window and after it
    check_all_registers();
    while (cycle < model.drain_end + 10)
      @(posedge clk);
    void'(read_reg(0, A_STATUS));

    // Writes of every kind, read back
    foreach (fill[i]) begin
      for (int p = 0; p < PLANES; p++)
        void'(write_reg(0, A_PL_SIZE + 4 * p, fill[i] ^ p));
      for (int h = 0; h < HEADS; h++)
        for (int addr = A_H_TIMING; addr < A_CRC; addr++)
          if (head_access(addr) == REG_RW)
            void'(write_reg(1 + h, addr, fill[i] ^ (h << 8) ^ addr));
      void'(write_reg(0, A_HEAD_CTRL, fill[i]));
      void'(write_reg(0, A_HEAD_CTRL, 32'h0));
      check_all_registers();
    end
    for (int addr = 0; addr < 5; addr++)
      if (top_access(addr) == REG_RO)
        void'(write_reg(0, addr, 32'hFFFF_FFFF));
    for (int p = 0; p < PLANES; p++)
      void'(write_reg(0, A_PL_STATUS + 4 * p, 32'hFFFF_FFFF));
    for (int h = 0; h < HEADS; h++)
      for (int addr = 0; addr <= A_BIST_FAIL; addr++)
        if (head_access(addr) == REG_RO)
          void'(write_reg(1 + h, addr, 32'hFFFF_FFFF));
    foreach (bad_top[i]) begin
      void'(write_reg(0, bad_top[i], 32'h1234_5678));
      void'(read_reg(0, bad_top[i]));
    end
    for (int h = 0; h < HEADS; h++)
      foreach (bad_head[i]) begin
        void'(write_reg(1 + h, bad_head[i], 32'h1234_5678));
        void'(read_reg(1 + h, bad_head[i]));
      end
    for (int h = 0; h < HEADS; h++)
      for (int addr = A_SLOT_POS; addr < A_CRC; addr++)
        if (head_access(addr) == REG_NONE) begin
          void'(write_reg(1 + h, addr, 32'h0000_0001));
          void'(read_reg(1 + h, addr));
        end
    foreach (hops[i]) begin
      void'(u_ring.send(1'b0, hops[i], A_ID, 32'hCAFE_0000 + i));
      void'(u_ring.send(1'b1, hops[i], A_HEAD_CTRL, 32'hF));
    end
    check_all_registers();

    // Requests refused with every head off or the plane unowned
    write_expect(0, A_PL_OWNER, owner(0, 0), STATUS_DONE | STATUS_REFUSED, "assignment to a head that is off");
    write_expect(0, A_PL_OWNER, 32'h0, STATUS_DONE | STATUS_REFUSED, "release of a plane without owner");
    // A stream on head 0, then BANK_MAP changes
    for (int h = 0; h < HEADS; h++)
      for (int addr = 0; addr < A_CRC; addr++)
        if (head_access(addr) == REG_RW)
          void'(write_reg(1 + h, addr, head_reset_value(addr)));
    for (int p = 0; p < PLANES; p++)
      void'(write_reg(0, A_PL_SIZE + 4 * p, 32'h0));
    standard_heads(4'h1, 2);
    setup_plane(0, WIDTH, LINES, 64);
    setup_plane(1, WIDTH, LINES, 64);
    heads_on(4'h1);
    wait_raster(0);
    if (SLOTS < 4)
      write_expect(0, A_PL_OWNER, owner(0, SLOTS), STATUS_DONE | STATUS_REFUSED, "slot S or above");
    assign_group('{0}, '{0}, '{0});
    void'(read_reg(1, A_HEAD_STATUS));
    write_expect(1, A_BANK_MAP, (bank_map_reset() & ~(32'h7 << 3)) | (32'h4 << 3), STATUS_DONE | STATUS_REFUSED,
                 "bank given to a live slot");
    write_expect(1, A_BANK_MAP, bank_map_reset() & ~(32'h7 << 3 * (BANKS - 1)) | (32'h4 | 1) << 3 * (BANKS - 1),
                 STATUS_DONE, "bank moved between slots that are not live");
    write_now(1, A_BANK_MAP, bank_map_reset());
    void'(read_reg(1, A_BANK_MAP));

    // Frame registers changed while the head shows a plane
    wait_phase(0, 1, 5);
    void'(write_reg(1, A_BG_COLOR, 32'h1555_2AAA));
    void'(write_reg(1, A_SLOT_ALPHA, 32'h0000_0077));
    void'(write_reg(1, A_SLOT_POS, pair(0, 0)));
    void'(write_reg(1, A_H_SYNC, pair(140, 129)));
    void'(write_reg(1, A_V_SYNC, pair(12, 6)));
    ring_wait();
    wait_frames(0, 2);
    check_heads(4'h1, 1);

    // Head switched off and on mid-stream: a second plane meets a clean slot
    void'(read_reg(0, A_STATUS));
    write_expect(0, A_HEAD_CTRL, 32'h0, STATUS_DONE | STATUS_REFUSED, "switch-off with a live slot");
    wait_move_point(0);
    void'(write_reg(0, A_PL_OWNER, 32'h0));
    ring_wait();
    wait_state(0, PLANE_IDLE);
    wait_slot_free(0, 0);
    while (!(model.raster_y[0] == 3 && model.raster_x[0] > 20))
      @(posedge clk);
    write_expect(0, A_HEAD_CTRL, 32'h0, STATUS_DONE, "switch-off of an empty head");
    pause(500);
    heads_on(4'h1);
    void'(read_reg(1, A_CRC));
    void'(read_reg(1, A_HEAD_STATUS));
    wait_raster(0);
    check_heads(4'h1, 1);
    assign_group('{1}, '{0}, '{0});
    wait_frames(0, 3);
    check_heads(4'h1, 1);
    void'(read_reg(0, A_PL_OWNER));
    void'(read_reg(0, A_PL_OWNER + 4));
    check_plane_status(1);

    // Sync pulses in active video
    wait_phase(0, 1, 2);
    void'(write_reg(1, A_H_SYNC, pair(123, 60)));
    void'(write_reg(1, A_V_SYNC, pair(5, 3)));
    ring_wait();
    wait_frames(0, 2);

    // A plane of zero size, in a slot of zero size, gets no credit
    wait_phase(0, 1, 2);
    void'(write_reg(1, A_SLOT_SIZE + 1, 32'h0));
    void'(write_reg(0, A_PL_OWNER + 4 * 2, owner(0, 1)));
    ring_wait();
    wait_frames(0, 3);
    require(model.credits[2] == 0 && model.plane[2].state == PLANE_ASSIGNING, "plane of zero size credited");
    check_heads(4'h1, 1);

    // Two slots that never get a pixel underrun on the same cycles. They
    // are shown transparent and every pixel is counted once per slot.
    setup_head(3, WIDTH, H_TOTAL, LINES, V_TOTAL, background(3));
    setup_slot(3, 0, 8, 2, 16, 2, 8'hFF);
    setup_slot(3, 1, 8, 2, 16, 2, 8'h90);
    setup_plane(3, 16, 2, 20);
    setup_plane(4, 16, 2, 20);
    fetch[3].hold_off = 1;
    fetch[4].hold_off = 1;

    // A slot of zero width but three lines high, from column 0, holds no
    // raster position, so it takes no pixel and counts no underrun
    setup_head(2, WIDTH, H_TOTAL, LINES, V_TOTAL, background(2));
    setup_slot(2, 0, 0, 1, 0, 3, 8'hFF);
    setup_plane(5, 0, 3, 20);

    heads_on(4'hD);
    wait_raster(2);
    wait_raster(3);
    wait_phase(2, 0, 1);
    void'(write_reg(0, A_PL_OWNER + 4 * 5, owner(2, 0)));
    wait_phase(3, 0, 2);
    void'(write_reg(0, A_PL_OWNER + 4 * 3, owner(3, 0)));
    void'(write_reg(0, A_PL_OWNER + 4 * 4, owner(3, 1)));
    ring_wait();
    live_frame = model.head_frame[3] + 1;
    wait_frames(3, 3);
    read_now(4, A_FRAMES, value);
    if (value[31:16] != 16'(64 * (model.head_frame[3] - live_frame)))
      fail($sformatf("head 3 FRAMES %08h, expected %0d underrun pixels", value,
                     64 * (model.head_frame[3] - live_frame)));
    require(model.credits[3] == 0 && model.credits[4] == 0, "plane held off was credited");
    check_frames(2, 1);
    require(model.credits[5] == 0 && model.plane[5].state == PLANE_ASSIGNING, "plane of zero width credited");
    ring_wait();
    require(u_ring.packets_checked > 500, "too few register accesses");
  endtask

  // ==========================================================================
  // Slack order of two planes released together
  // ==========================================================================

  // Cycles from the raster of head h to the pixel (x, y), the same offset
  // from the head's counters for every head
  function automatic int countdown(int h, int x, int y);
    int h_total;
    int v_total;
    int distance;
    h_total  = model.head_app[h][A_H_TIMING][27:16];
    v_total  = model.head_app[h][A_V_TIMING][27:16];
    distance = y * h_total + x - (model.raster_y[h] * h_total + model.raster_x[h]);
    if (distance < 0)
      distance += h_total * v_total;
    return distance;
  endfunction

  function automatic longint held_of(int p);
    return model.plane[p].credited - model.plane[p].consumed;
  endfunction

  // Releases plane p alone until it has been credited
  task automatic credit_alone(int p);
    longint credits;
    int     guard;
    credits = model.credits[p];
    guard   = 0;
    fetch[p].hold_off = 0;
    while (model.credits[p] == credits && guard < 40) begin
      @(posedge clk);
      #(period_ns * 0.1);
      guard++;
    end
    fetch[p].hold_off = 1;
    require(guard < 40, $sformatf("plane %0d got no credit when released alone", p));
    pause(12);
  endtask

  // Raises fe_ready of both planes in one cycle and returns the plane of the
  // first credit that follows
  task automatic release_pair(int first, int second, output int winner);
    longint first_credits;
    longint second_credits;
    int     guard;
    @(posedge clk);
    #(period_ns * 0.25);
    first_credits  = model.credits[first];
    second_credits = model.credits[second];
    fetch[first].hold_off  = 0;
    fetch[second].hold_off = 0;
    guard = 0;
    while (model.credits[first] == first_credits && model.credits[second] == second_credits && guard < 40) begin
      @(posedge clk);
      #(period_ns * 0.1);
      guard++;
    end
    fetch[first].hold_off  = 1;
    fetch[second].hold_off = 1;
    require(guard < 40, $sformatf("planes %0d and %0d got no credit when released together", first, second));
    winner = (model.credits[first] != first_credits) ? first : second;
    pause(10);
  endtask

  // Plane 3 on head 3 and plane 2 on head 2 wait for their first pixels with
  // nothing delivered, so each slack is its pixels credited plus its wait
  // and is known exactly. Their fe_ready rise in one cycle, and the first
  // credit must go to the lower slack. Plane 3's first pixel comes 4 cycles
  // earlier, so with equal credits it must win.
  task automatic countdown_trials();
    localparam int LINE     = 0;
    localparam int COLUMN   = 24;
    localparam int LEAD     = 4;
    localparam int P_WIDTH  = 64;
    localparam int P_LINES  = 7;
    localparam int LATENCY  = 360;
    int     column_b;
    int     wait_a;
    int     wait_b;
    longint difference;
    int     winner;
    int     decided;
    int     close;

    // Heads switched on together may still differ in phase
    column_b = COLUMN + LEAD + countdown(3, COLUMN, LINE) - countdown(2, COLUMN, LINE);
    require(column_b >= 0 && column_b + P_WIDTH <= H_TOTAL, "heads 2 and 3 too far apart in phase");
    fetch[2].hold_off = 1;
    fetch[3].hold_off = 1;
    setup_plane(2, P_WIDTH, P_LINES, LATENCY);
    setup_plane(3, P_WIDTH, P_LINES, LATENCY);
    wait_phase(3, 1 + 3, 8);
    setup_slot(3, 0, COLUMN, LINE, P_WIDTH, P_LINES, ALPHA[0]);
    setup_slot(2, 0, column_b, LINE, P_WIDTH, P_LINES, ALPHA[0]);
    void'(write_reg(0, A_PL_OWNER + 4 * 3, owner(3, 0)));
    void'(write_reg(0, A_PL_OWNER + 4 * 2, owner(2, 0)));
    ring_wait();
    wait_frames(3, 1);
    pause(40);
    require(model.head_frame[2] == model.head_frame[3], "heads 2 and 3 not at the same frame");

    decided = 0;
    close   = 0;
    for (int trial = 0; trial < 16; trial++) begin
      for (int round = 0; round < 4 && (held_of(3) - held_of(2) >= 32 || held_of(2) - held_of(3) >= 32); round++)
        credit_alone(held_of(3) < held_of(2) ? 3 : 2);
      wait_a = countdown(3, COLUMN, LINE) - OUTPUT_LATENCY;
      wait_b = countdown(2, column_b, LINE) - OUTPUT_LATENCY;
      if (model.beats_taken[2] != 0 || model.beats_taken[3] != 0 || wait_a < 60 || wait_b < 60)
        break;
      difference = held_of(3) + wait_a - held_of(2) - wait_b;
      release_pair(3, 2, winner);
      if (difference != 0) begin
        decided++;
        if (difference < 8 && difference > -8)
          close++;
        if ((difference < 0) != (winner == 3))
          fail($sformatf("cycle %0d: first credit to plane %0d, slack of plane 3 minus plane 2 was %0d", cycle,
                         winner, difference));
      end
    end
    $display("arbiter: %0d releases decided by slack, %0d of them by less than 8", decided, close);
    require(close >= 8, "too few releases with a close slack");

    // Both planes are released, then credited up to the end of their frame.
    // The releases are taken while no credit can start a frame.
    void'(write_reg(0, A_PL_OWNER + 4 * 2, 32'h0));
    void'(write_reg(0, A_PL_OWNER + 4 * 3, 32'h0));
    ring_wait();
    fetch[2].hold_off = 0;
    fetch[3].hold_off = 0;
  endtask

  // Releases plane p until it has been credited this many pixels in all
  task automatic credit_until(int p, longint pixels);
    int guard;
    guard = 0;
    fetch[p].hold_off = 0;
    while (model.plane[p].credited < pixels && guard < 4000) begin
      @(posedge clk);
      #(period_ns * 0.1);
      guard++;
    end
    fetch[p].hold_off = 1;
    require(guard < 4000, $sformatf("plane %0d not credited %0d pixels", p, pixels));
    pause(12);
  endtask

  // Plane 4 on head 1 lies in the blanking after the boundary and plane 5 in
  // lines 0 and 1. Both go live at one boundary with nothing credited, so
  // just after it their slacks are their waits, and plane 4, whose first
  // pixel comes first, must win.
  task automatic blanking_start_release();
    localparam int C_LINE  = 11;
    localparam int C_LINES = 2;
    localparam int D_LINES = 2;
    int wait_c;
    int wait_d;
    int winner;

    fetch[4].hold_off = 1;
    fetch[5].hold_off = 1;
    setup_plane(4, H_TOTAL, C_LINES, 16);
    setup_plane(5, WIDTH, D_LINES, 16);
    wait_phase(1, 2, 8);
    setup_slot(1, 0, 0, C_LINE, H_TOTAL, C_LINES, ALPHA[0]);
    setup_slot(1, 1, 0, 0, WIDTH, D_LINES, ALPHA[1]);
    void'(write_reg(0, A_PL_OWNER + 4 * 4, owner(1, 0)));
    void'(write_reg(0, A_PL_OWNER + 4 * 5, owner(1, 1)));
    ring_wait();
    wait_frames(1, 1);
    pause(30);

    wait_c = countdown(1, 0, C_LINE) - OUTPUT_LATENCY;
    wait_d = countdown(1, 0, 0) - OUTPUT_LATENCY;
    require(wait_c > 60 && wait_c + 60 < wait_d, "planes 4 and 5 released too late after the boundary");
    release_pair(4, 5, winner);
    if (winner != 4)
      fail($sformatf("cycle %0d: first credit to plane 5 of slack %0d, plane 4 of slack %0d starts in the blanking",
                     cycle, wait_d, wait_c));

    // One frame each, then both are released
    fork
      credit_until(4, H_TOTAL * C_LINES);
      credit_until(5, WIDTH * D_LINES);
    join
    void'(write_reg(0, A_PL_OWNER + 4 * 4, 32'h0));
    void'(write_reg(0, A_PL_OWNER + 4 * 5, 32'h0));
    ring_wait();
    fetch[4].hold_off = 0;
    fetch[5].hold_off = 0;
  endtask

  // Plane 4 on head 1 has shown its frame below the boundary, so its wait
  // runs on to its first pixel of the next frame. Plane 5 waits for its
  // first pixel with four frames credited ahead. Released together, plane 4
  // has the lower slack by about 450 and must win.
  task automatic past_frame_release();
    localparam int A_LINE   = 10;
    localparam int A_WIDTH  = 64;
    localparam int B_LINE   = 6;
    localparam int B_LINES  = 2;
    localparam int B_FRAMES = 4;
    int guard;
    int slack_a;
    int slack_b;
    int winner;

    wait_state(4, PLANE_IDLE);
    wait_state(5, PLANE_IDLE);
    wait_slot_free(1, 0);
    wait_slot_free(1, 1);
    fetch[4].hold_off = 1;
    fetch[5].hold_off = 1;
    setup_plane(4, A_WIDTH, 1, 16);
    setup_plane(5, WIDTH, B_LINES, 16);
    wait_phase(1, 2, 8);
    setup_slot(1, 0, 0, A_LINE, A_WIDTH, 1, ALPHA[0]);
    setup_slot(1, 1, 0, B_LINE, WIDTH, B_LINES, ALPHA[1]);
    void'(write_reg(0, A_PL_OWNER + 4 * 4, owner(1, 0)));
    void'(write_reg(0, A_PL_OWNER + 4 * 5, owner(1, 1)));
    ring_wait();
    wait_frames(1, 1);
    credit_until(4, model.plane[4].credited + A_WIDTH);
    credit_until(5, model.plane[5].credited + B_FRAMES * WIDTH * B_LINES);

    // Plane 4's line is shown, plane 5's not yet reached
    guard = 0;
    while (model.raster_y[1] != 1 && guard < 4000) begin
      @(posedge clk);
      guard++;
    end
    require(guard < 4000, "head 1 raster never reached line 1");
    slack_a = int'(held_of(4)) + countdown(1, 0, A_LINE) - OUTPUT_LATENCY;
    slack_b = int'(held_of(5)) + countdown(1, 0, B_LINE) - OUTPUT_LATENCY;
    require(slack_b - slack_a > 300, "planes 4 and 5 not set up for the past-frame release");
    release_pair(4, 5, winner);
    if (winner != 4)
      fail($sformatf("cycle %0d: first credit to plane 5 of slack %0d, plane 4 past its frame had slack %0d", cycle,
                     slack_b, slack_a));

    void'(write_reg(0, A_PL_OWNER + 4 * 4, 32'h0));
    void'(write_reg(0, A_PL_OWNER + 4 * 5, 32'h0));
    ring_wait();
    fetch[4].hold_off = 0;
    fetch[5].hold_off = 0;
  endtask

  // ==========================================================================
  // arbiter: a plane on screen while the others start in blanking
  // ==========================================================================

  task automatic test_arbiter();
    int planes [];
    int heads [];
    int slots [];
    int count;
    int unused;
    u_watchdog.set_limit(90000);
    standard_heads(4'hF, SLOTS);
    heads_on(4'hF);
    for (int h = 0; h < HEADS; h++)
      wait_raster(h);
    countdown_trials();
    blanking_start_release();
    past_frame_release();
    for (int p = 2; p < 6; p++)
      wait_state(p, PLANE_IDLE);
    for (int h = 1; h < HEADS; h++)
      for (int s = 0; s < 2; s++)
        wait_slot_free(h, s);
    check_heads(4'hE, 1);

    // Full-screen slots again, each written clear of its head's boundary
    for (int h = 1; h < HEADS; h++) begin
      wait_phase(h, 1 + h, 2 * 3);
      for (int s = 0; s < 2; s++)
        setup_slot(h, s, 0, 0, WIDTH, LINES, ALPHA[s]);
    end
    ring_wait();
    for (int p = 0; p < PLANES; p++)
      setup_plane(p, WIDTH, LINES, 512);
    assign_group('{0}, '{0}, '{0});
    wait_frames(0, 2);

    // The others go live together at the next boundary, the start of blanking
    count  = 0;
    planes = new[PLANES - 1];
    heads  = new[PLANES - 1];
    slots  = new[PLANES - 1];
    for (int h = 1; h < HEADS && count < PLANES - 1; h++)
      for (int s = 0; s < SLOTS && count < PLANES - 1; s++) begin
        planes[count] = count + 1;
        heads[count]  = h;
        slots[count]  = s;
        count++;
      end
    for (int s = 1; s < SLOTS && count < PLANES - 1; s++) begin
      planes[count] = count + 1;
      heads[count]  = 0;
      slots[count]  = s;
      count++;
    end
    u_credits.check_order = 1;
    wait_phase(0, 0, PLANES);
    for (int i = 0; i < PLANES - 1; i++)
      void'(write_reg(0, A_PL_OWNER + 4 * planes[i], owner(heads[i], slots[i])));
    ring_wait();
    for (int i = 0; i < PLANES - 1; i++)
      wait_state(planes[i], PLANE_RUNNING);
    wait_frames(0, 3);
    check_heads(4'hF, 1);

    // Owners read back with no request left pending
    for (int p = 0; p < PLANES; p++)
      void'(read_reg(0, A_PL_OWNER + 4 * p));

    // Every plane released after the first credit of a frame, then all
    // assigned again to other heads
    for (int p = 0; p < PLANES; p++) begin
      wait_move_point(p);
      void'(write_reg(0, A_PL_OWNER + 4 * p, 32'h0));
    end
    ring_wait();
    for (int p = 0; p < PLANES; p++)
      wait_state(p, PLANE_IDLE);
    for (int h = 0; h < HEADS; h++)
      for (int s = 0; s < SLOTS; s++)
        wait_slot_free(h, s);
    for (int p = 0; p < PLANES; p++)
      void'(read_reg(0, A_PL_OWNER + 4 * p));
    count = 0;
    for (int h = 0; h < HEADS; h++)
      for (int s = 0; s < SLOTS && count < PLANES - 1; s++) begin
        planes[count] = (PLANES - 1 + count) % PLANES;
        heads[count]  = h;
        slots[count]  = SLOTS - 1 - s;
        count++;
      end
    assign_group(planes, heads, slots);
    wait_frames(0, 2);
    check_heads(4'hF, 1);
    ring_wait();
    $display("arbiter: %0d credits checked for order", u_credits.order_checks);
    require(u_credits.order_checks > 100, "too few credits checked for order");

    // The gated planes follow a core reset here, as the bench has no run to spare
    core_reset_enter();
    core_reset_leave(0, 1'b0, 0, 0, unused);
    test_gated_planes();
  endtask

  // ==========================================================================
  // protocol: the cases of the protocol model's counterexamples
  // ==========================================================================

  task automatic test_protocol();
    logic [31:0] value;
    int          last_frame;
    u_watchdog.set_limit(40000);

    // Heads 2 and 3 blank for 8 lines, longer than a fetch latency of 1,000
    for (int h = 2; h < HEADS; h++) begin
      setup_head(h, WIDTH, H_TOTAL, LINES, 16, background(h));
      setup_slot(h, 0, 0, 0, WIDTH, LINES, ALPHA[0]);
    end
    setup_slot(2, 1, 0, 0, WIDTH, LINES, ALPHA[1]);
    setup_slot(3, 1, 1, 1, 126, 7, ALPHA[1]);
    setup_plane(5, WIDTH, LINES, 1000);
    setup_plane(6, WIDTH, LINES, 1000);
    setup_plane(7, 126, 7, 30);
    heads_on(4'h4);
    pause(900);
    heads_on(4'hC);
    wait_raster(2);
    wait_raster(3);
    wait_phase(2, 0, 1);
    void'(write_reg(0, A_PL_OWNER + 4 * 5, owner(2, 0)));
    wait_phase(3, 0, 2);
    void'(write_reg(0, A_PL_OWNER + 4 * 6, owner(3, 0)));
    void'(write_reg(0, A_PL_OWNER + 4 * 7, owner(3, 1)));

    fork
      // A release taken while the first frame's beats are still owed: the
      // plane stops after its last credit but keeps every owed beat. The slot
      // holds the frame until it is shown and takes no request meanwhile.
      begin
        wait_state(5, PLANE_RUNNING);
        void'(write_reg(0, A_PL_OWNER + 4 * 5, 32'h0));
        void'(write_reg(0, A_PL_OWNER + 4 * 4, owner(2, 0)));
        wait_state(5, PLANE_IDLE);
        wait_slot_free(2, 0);
      end

      // A move taken the same way, with the heads' switch-off and BIST
      // refused until it completes
      begin
        wait_state(6, PLANE_RUNNING);
        void'(write_reg(0, A_PL_OWNER + 4 * 6, owner(2, 1)));
        void'(write_reg(0, A_HEAD_CTRL, 32'h7));
        void'(write_reg(0, A_HEAD_CTRL, 32'hB));
        void'(write_reg(0, A_BIST_CTRL, 32'h08));
        void'(write_reg(0, A_BIST_CTRL, 32'h10));
        wait_state(6, PLANE_MOVING);
        last_frame = model.plane[6].last_frame;
        wait_state(6, PLANE_RUNNING);
        wait_slot_free(3, 0);
        wait_frames(2, 2);
        require(model.slot[2][1].first_frame == last_frame + 1, "plane 6 did not continue with the next frame");
      end

      // A frame of an odd number of beats (126 x 7 pixels): its last beat has
      // no partner in the line buffer, yet the frame shows whole and the slot
      // empties at the release
      begin
        wait_state(7, PLANE_RUNNING);
        wait_frames(3, 2);
        wait_move_point(7);
        void'(write_reg(0, A_PL_OWNER + 4 * 7, 32'h0));
        wait_state(7, PLANE_IDLE);
        wait_slot_free(3, 1);
      end
    join

    ring_wait();
    for (int p = 5; p < PLANES; p++) begin
      read_now(0, A_PL_STATUS + 4 * p, value);
      if (value[31:16] != 0)
        fail($sformatf("plane %0d dropped %0d beats in its handover", p, value[31:16]));
    end
    wait_frames(3, 1);
    check_heads(4'hC, 1);
    ring_wait();
    short_packets();
  endtask

  // ==========================================================================
  // Ring packets of fewer than 7 bytes
  // ==========================================================================

  // Write packets cut after 1 to 6 bytes, to every node, each followed by
  // the idle cycle before the next packet and then a read of its register.
  // None may write, and each must leave the ring as sent, with hop 15 and no
  // status byte.
  task automatic short_packets();
    localparam logic [31:0] VALUE = 32'h0C98_0390;
    int          reads [$];
    logic [31:0] kept [$];
    int          addr;
    logic [31:0] value;
    for (int length = 1; length < 7; length++)
      for (int node = 0; node < NODES; node++) begin
        addr = (node == 0) ? A_PL_SIZE : A_BG_COLOR;
        kept.push_back((node == 0) ? model.pl_size[0] : model.head_reg[node - 1][A_BG_COLOR]);
        void'(u_ring.send_short(1'b1, node, addr, VALUE, length));
        reads.push_back(read_reg(node, addr));
      end
    ring_wait();

    foreach (reads[i]) begin
      value = u_ring.data_of(reads[i]);
      if (value != kept[i])
        fail($sformatf("write packet of %0d bytes to node %0d changed register %02h from %08h to %08h",
                       1 + i / NODES, i % NODES, u_ring.packets[reads[i]].addr, kept[i], value));
    end
  endtask

  // ==========================================================================
  // gated_planes: planes assigned after their arbiter clocks stood still
  // ==========================================================================

  // The plane's fetch engine is not ready from long before the request until
  // some cycles after the slot goes live. A credit decided on a fe_ready
  // captured before the plane's clock stopped would arrive while it is low.
  task automatic assign_held(int p, int h, int s);
    int     frame;
    int     guard;
    longint credits;
    fetch[p].hold_off = 1;
    wait_phase(h, 0, 1);
    frame = model.head_frame[h];
    void'(write_reg(0, A_PL_OWNER + 4 * p, owner(h, s)));
    ring_wait();
    guard = 0;
    while (model.head_frame[h] == frame && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    require(guard < 20000, $sformatf("head %0d reached no frame boundary after plane %0d was assigned", h, p));
    pause(40);
    credits           = model.credits[p];
    fetch[p].hold_off = 0;
    guard             = 0;
    while (model.credits[p] == credits && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    require(guard < 2000, $sformatf("plane %0d got no credit in the 2,000 cycles after its slot went live", p));
    wait_state(p, PLANE_RUNNING);
    wait_live(h, s);
  endtask

  task automatic test_gated_planes();
    logic [31:0] bank_map;
    u_watchdog.set_limit(cycle + 40000);
    standard_heads(4'h7, SLOTS);

    // Head 1 gives three banks to slot 0 and one to slot 1, so plane 2 moves
    // between slots of unlike sizes and plane 7 gets a slot of one bank
    bank_map = '0;
    for (int bank = 0; bank < BANKS; bank++)
      bank_map[3*bank +: 3] = {1'b1, 2'(bank == BANKS - 1)};
    void'(write_reg(2, A_BANK_MAP, bank_map));
    setup_plane(5, WIDTH, LINES, 64);
    setup_plane(2, WIDTH, LINES, 96);
    setup_plane(7, WIDTH, LINES, 48);
    fetch[2].hold_off = 1;
    fetch[7].hold_off = 1;
    heads_on(4'h7);
    for (int h = 0; h < 3; h++)
      wait_raster(h);
    u_credits.check_order = 1;

    // Plane 5 streams alone, so the gate of planes 0 to 3 is closed too
    assign_group('{5}, '{0}, '{0});
    wait_frames(0, 1);

    // Lower half, then upper half, each idle since the reset
    require(cycle > drain_begin + 4000, "planes 2 and 7 idle for fewer than 4,000 cycles");
    assign_held(2, 1, 0);
    assign_held(7, 1, 1);
    wait_frames(1, 2);

    // Plane 2 released, left idle, then assigned on another head
    wait_move_point(2);
    void'(write_reg(0, A_PL_OWNER + 4 * 2, 32'h0));
    ring_wait();
    wait_state(2, PLANE_IDLE);
    wait_slot_free(1, 0);
    fetch[2].hold_off = 1;
    pause(3000);
    assign_held(2, 2, 0);

    wait_frames(2, 2);
    check_heads(4'h7, 1);
    check_plane_status(2);
    check_plane_status(5);
    check_plane_status(7);
    ring_wait();
    $display("gated_planes: %0d cycles, %0d credits to planes 2, 5 and 7", cycle,
             model.credits[2] + model.credits[5] + model.credits[7]);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic start_run();
    repeat (100) @(posedge clk);
    checks_on = 1;
    model.core_reset(cycle);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    repeat (RESET_EDGES) @(posedge clk);
    #(period_ns * 0.1);
    drain_begin = cycle;
    model.core_release(cycle);
  endtask

  task automatic finish_run();
    ring_wait();
    pause(40);
    $display("run %s: %0d cycles, %0d ring packets, %0d credits, errors %0d", test_name, cycle,
             u_ring.packets_checked, model.credits.sum(), model.errors);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "full_load";
    void'($value$plusargs("test=%s", test_name));
    cycle        = 0;
    clk          = 0;
    ring_clk     = 0;
    rst_n        = 0;
    ring_rst_n   = 0;
    checks_on    = 0;
    relaxed      = 0;
    clk_hold     = 0;
    clock_phase  = 0;
    scan_en      = 0;
    test_mode    = 0;
    reset_first  = 0;
    reset_second = 0;
    reset_third  = 0;
    drain_begin  = 0;
    all_low      = 0;
    low_begin    = 0;
    for (int p = 0; p < PLANES; p++)
      window_sof[p] = -1;

    model = new(period_ns);
    for (int p = 0; p < PLANES; p++)
      fetch[p] = new();
    g_plane[0].u_engine.connect(model, fetch[0]);
    g_plane[1].u_engine.connect(model, fetch[1]);
    g_plane[2].u_engine.connect(model, fetch[2]);
    g_plane[3].u_engine.connect(model, fetch[3]);
    g_plane[4].u_engine.connect(model, fetch[4]);
    g_plane[5].u_engine.connect(model, fetch[5]);
    g_plane[6].u_engine.connect(model, fetch[6]);
    g_plane[7].u_engine.connect(model, fetch[7]);
    g_head[0].u_checker.connect(model);
    g_head[1].u_checker.connect(model);
    g_head[2].u_checker.connect(model);
    g_head[3].u_checker.connect(model);
    u_credits.connect(model);
    u_ring.connect(model);

    // clk_hold stops the core clock low and keeps its edges on their grid
    fork
      forever begin
        #(period_ns / 2.0);
        clock_phase = ~clock_phase;
        clk         = clock_phase && !clk_hold;
      end
      begin
        #1.3;
        forever #2.5 ring_clk = ~ring_clk;
      end
    join_none

    start_run();
    case (test_name)
      "full_load":    test_full_load();
      "idle":         test_idle();
      "partial":      test_partial();
      "four_planes":  test_four_planes();
      "handover":     test_handover();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "backpressure": test_backpressure();
      "bist":         test_bist();
      "regs":         test_regs();
      "arbiter":      test_arbiter();
      "protocol":     test_protocol();
      "gated_planes": test_gated_planes();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
