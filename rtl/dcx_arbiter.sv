// ============================================================================
// dcx_arbiter.sv : deadline arbiter for fetch credits
// ============================================================================

module dcx_arbiter
  import dcx_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_en,
  input  logic                                    active,

  input  logic [HEADS*PLANES_PER_HEAD*LEVEL_W-1:0] fl_level,
  input  logic [HEADS*PLANES_PER_HEAD*WAIT_W-1:0]  fl_wait,
  input  logic [HEADS*PLANES_PER_HEAD*SIZE_W-1:0]  fl_size,

  input  logic [PLANES-1:0]                       owned,
  input  logic [PLANES-1:0]                       pending,
  input  logic [PLANES-1:0]                       stop,
  input  logic [2*PLANES-1:0]                     source_head,
  input  logic [2*PLANES-1:0]                     source_slot,
  input  logic                                    drain,
  input  logic                                    bist_busy,
  input  logic [11*PLANES-1:0]                    line_width,
  input  logic [12*PLANES-1:0]                    frame_height,
  input  logic [PLANES-1:0]                       delivered,
  input  logic [PLANES-1:0]                       fe_ready,

  output logic [PLANES-1:0]                       quiet,
  output logic [16*PLANES-1:0]                    frames,

  output logic                                    fc_valid,
  output logic [2:0]                              fc_plane,
  output logic                                    fc_sof
);

  localparam int S     = PLANES_PER_HEAD;
  localparam int SLOTS = HEADS * S;
  localparam int SUM_W = LEVEL_W + 1;

  logic arbiter_clk;

  dcx_clock_gate u_arbiter_gate (
    .clk     (clk),
    .en      (active),
    .rst     (~rst_n),
    .test_en (test_en),
    .gclk    (arbiter_clk)
  );

  // --------------------------------------------------------------------------
  // Group and plane clocks
  // --------------------------------------------------------------------------

  // A plane's own stages run while it is owned or waiting for its slot. The
  // owner table raises owned four cycles after pending at the earliest, once
  // the new slot shows live, so the plane's capture register holds the new
  // slot's status before the plane can become eligible.
  localparam int GROUPS = PLANES / 4;

  logic [PLANES-1:0] plane_busy;
  logic [GROUPS-1:0] group_clk;
  logic [PLANES-1:0] plane_clk;

  assign plane_busy = owned | pending;

  // Both gates take the ungated clock, as one more gate in series would
  // lengthen every branch of the tree by its delay.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group_gate
    dcx_clock_gate u_group_gate (
      .clk     (clk),
      .en      (|plane_busy[4*g +: 4]),
      .rst     (~rst_n),
      .test_en (test_en),
      .gclk    (group_clk[g])
    );
  end

  for (genvar p = 0; p < PLANES; p++) begin : g_plane_gate
    dcx_clock_gate u_plane_gate (
      .clk     (clk),
      .en      (plane_busy[p]),
      .rst     (~rst_n),
      .test_en (test_en),
      .gclk    (plane_clk[p])
    );
  end

  // --------------------------------------------------------------------------
  // Credit state per plane
  // --------------------------------------------------------------------------

  logic [PLANES-1:0] grant;
  logic [PLANES-1:0] delivered_q;
  logic [PLANES-1:0] frame_start;
  logic [PLANES-1:0] size_ok;
  logic [10:0]       outstanding [PLANES];

  for (genvar p = 0; p < PLANES; p++) begin : g_credit
    dcx_credit u_credit (
      .clk         (plane_clk[p]),
      .rst_n       (rst_n),
      .grant       (grant[p]),
      .delivered   (delivered_q[p]),
      .line_width  (line_width[11*p +: 11]),
      .height      (frame_height[12*p +: 12]),
      .frame_start (frame_start[p]),
      .size_ok     (size_ok[p]),
      .outstanding (outstanding[p])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1: capture beside the arbiter
  // --------------------------------------------------------------------------

  // Half of the planes are captured in each cycle, so four slot multiplexers
  // serve eight planes. A plane's status is then at most one cycle older,
  // which keeps the loop within six cycles.
  localparam int HALF = PLANES / 2;

  // Packed, since each plane's entry is written on its own clock
  logic [PLANES-1:0][LEVEL_W-1:0] level_q;
  logic [PLANES-1:0][WAIT_W-1:0]  wait_q;
  logic [PLANES-1:0][SIZE_W-1:0]  size_q;
  logic [PLANES-1:0]  fe_ready_q;
  logic               upper;
  logic [1:0]         channel_head [HALF];
  logic [1:0]         channel_slot [HALF];
  logic [LEVEL_W-1:0] level [HALF];
  logic [WAIT_W-1:0]  wait_cycles [HALF];
  logic [SIZE_W-1:0]  size [HALF];
  logic               source;

  // A fill is a whole number of beats, so bit 0 of a level is always 0 and
  // is not captured.
  always_comb begin
    for (int c = 0; c < HALF; c++) begin
      channel_head[c] = upper ? source_head[2*(c+HALF) +: 2] : source_head[2*c +: 2];
      channel_slot[c] = upper ? source_slot[2*(c+HALF) +: 2] : source_slot[2*c +: 2];
      level[c]        = '0;
      wait_cycles[c]  = '0;
      size[c]         = '0;
      for (int i = 0; i < SLOTS; i++) begin
        source         = (channel_head[c] == 2'(i / S)) & (channel_slot[c] == 2'(i % S));
        level[c]       = level[c] | ({LEVEL_W{source}} & {fl_level[LEVEL_W*i+1 +: LEVEL_W-1], 1'b0});
        wait_cycles[c] = wait_cycles[c] | ({WAIT_W{source}} & fl_wait[WAIT_W*i +: WAIT_W]);
        size[c]        = size[c] | ({SIZE_W{source}} & fl_size[SIZE_W*i +: SIZE_W]);
      end
    end
  end

  always_ff @(posedge arbiter_clk) begin
    upper <= rst_n & ~upper;
  end

  for (genvar p = 0; p < PLANES; p++) begin : g_capture
    always_ff @(posedge plane_clk[p]) begin
      fe_ready_q[p]  <= fe_ready[p];
      delivered_q[p] <= rst_n & delivered[p];
      if (upper == (p >= HALF)) begin
        level_q[p] <= level[p % HALF];
        wait_q[p]  <= wait_cycles[p % HALF];
        size_q[p]  <= size[p % HALF];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: slack and eligibility
  // --------------------------------------------------------------------------

  logic [PLANES-1:0][SUM_W-1:0] slack_q;
  logic [PLANES-1:0] eligible_q;
  logic [PLANES-1:0] eligible;
  logic [SUM_W-1:0]  held [PLANES];

  // A plane needs room for one more full burst and a margin of 32 pixels.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      held[p]     = SUM_W'(level_q[p]) + SUM_W'({outstanding[p], 1'b0});
      eligible[p] = owned[p]
                  & ~(stop[p] & frame_start[p])
                  & (size_ok[p] | ~frame_start[p])
                  & fe_ready_q[p]
                  & ~drain
                  & ~bist_busy
                  & (held[p] + SUM_W'(48) <= {1'b0, size_q[p], 10'd0});
    end
  end

  for (genvar p = 0; p < PLANES; p++) begin : g_slack
    always_ff @(posedge plane_clk[p]) begin
      slack_q[p]    <= held[p] + SUM_W'(wait_q[p]);
      eligible_q[p] <= rst_n & eligible[p];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: two compare levels, best two of each group of four
  // --------------------------------------------------------------------------

  // The key adds a round-robin bit below the slack, clear for planes behind
  // the last grant, so equal slack goes to the next plane in turn. In every
  // compare the side with the lower plane numbers wins a tie.
  localparam int KEY_W   = SUM_W + 1;
  localparam int ENTRY_W = KEY_W + 5;

  // An entry is {ready, key, plane}. The plane is one-hot within its group
  // and zero when the entry is not ready, so stage 4 can use it as the grant.
  function automatic logic first_wins(logic [ENTRY_W-1:0] first, logic [ENTRY_W-1:0] second);
    return first[ENTRY_W-1] & (~second[ENTRY_W-1] | (first[ENTRY_W-2:4] <= second[ENTRY_W-2:4]));
  endfunction

  logic [PLANES-1:0]  after;
  logic [PLANES-1:0]  winner_q;
  logic [PLANES-1:0]  ready;
  logic [ENTRY_W-1:0] entry [PLANES];
  logic [ENTRY_W-1:0] best [GROUPS];
  logic [ENTRY_W-1:0] runner [GROUPS];
  logic [GROUPS-1:0][ENTRY_W-1:0] best_q;
  logic [GROUPS-1:0][ENTRY_W-1:0] runner_q;
  logic [3:0]                     best_plane [GROUPS];
  logic [3:0]                     runner_plane [GROUPS];

  // The plane granted two cycles ago is left out, because its slack here
  // does not hold that grant yet.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      ready[p] = eligible_q[p] & ~winner_q[p];
      entry[p] = {ready[p], slack_q[p], ~after[p], {3'd0, ready[p]} << (p % 4)};
    end
  end

  // The runner-up is the better of the other pair's winner and the loser of
  // the best plane's own pair. Both candidates are compared in parallel.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [ENTRY_W-1:0] low_win;
    logic [ENTRY_W-1:0] low_lose;
    logic [ENTRY_W-1:0] high_win;
    logic [ENTRY_W-1:0] high_lose;

    always_comb begin
      if (first_wins(entry[4*g], entry[4*g+1])) begin
        low_win  = entry[4*g];
        low_lose = entry[4*g+1];
      end else begin
        low_win  = entry[4*g+1];
        low_lose = entry[4*g];
      end
      if (first_wins(entry[4*g+2], entry[4*g+3])) begin
        high_win  = entry[4*g+2];
        high_lose = entry[4*g+3];
      end else begin
        high_win  = entry[4*g+3];
        high_lose = entry[4*g+2];
      end

      if (first_wins(low_win, high_win)) begin
        best[g]   = low_win;
        runner[g] = first_wins(low_lose, high_win) ? low_lose : high_win;
      end else begin
        best[g]   = high_win;
        runner[g] = first_wins(low_win, high_lose) ? low_win : high_lose;
      end
    end

    always_ff @(posedge group_clk[g]) begin
      best_q[g]   <= {rst_n & best[g][ENTRY_W-1], best[g][ENTRY_W-2:4], {4{rst_n}} & best[g][3:0]};
      runner_q[g] <= {rst_n & runner[g][ENTRY_W-1], runner[g][ENTRY_W-2:4], {4{rst_n}} & runner[g][3:0]};
    end

    assign best_plane[g]   = best_q[g][3:0];
    assign runner_plane[g] = runner_q[g][3:0];
  end

  // --------------------------------------------------------------------------
  // Stage 4: last compare, grant and credit update
  // --------------------------------------------------------------------------

  // The plane granted in the previous cycle is stale as well. Where it is the
  // best of its group, the runner-up stands in for it. Only one group can be
  // hit, so the three possible last compares run in parallel with the hit
  // test and the hit picks the result.
  logic [GROUPS-1:0] stale;
  logic [3:0]        contender [GROUPS];
  logic              low_wins;

  // A move can stop a plane between its compare and its grant, so the stop at
  // a frame start is applied again here. Otherwise the owner could release
  // the old slot while a first credit of a new frame is on its way to it.
  logic [PLANES-1:0] stopped;

  assign stopped = stop & frame_start;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      stale[g]     = |(winner_q[4*g +: 4] & best_plane[g]);
      contender[g] = stale[g] ? runner_plane[g] : best_plane[g];
    end

    case (stale)
      2'b01:   low_wins = first_wins(runner_q[0], best_q[1]);
      2'b10:   low_wins = first_wins(best_q[0], runner_q[1]);
      default: low_wins = first_wins(best_q[0], best_q[1]);
    endcase

    grant = {low_wins ? 4'd0 : contender[1], low_wins ? contender[0] : 4'd0} & ~stopped;
  end

  logic start_q;

  // The round-robin point follows the grant one cycle late. It only orders
  // equal slack, and the plane just granted is masked for two cycles anyway.
  always_ff @(posedge arbiter_clk) begin
    if (!rst_n) begin
      winner_q <= '0;
      start_q  <= 1'b0;
      after    <= '0;
    end else begin
      winner_q <= grant;
      start_q  <= |(grant & frame_start);
      if (|winner_q) begin
        for (int x = 0; x < PLANES; x++) begin
          after[x] <= |(winner_q & ((PLANES'(1) << x) - PLANES'(1)));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frames started
  // --------------------------------------------------------------------------

  // One incrementer serves all planes, as at most one credit is given a cycle.
  logic [15:0] frames_q [PLANES];
  logic [15:0] frames_next;

  always_comb begin
    frames_next = '0;
    for (int p = 0; p < PLANES; p++) begin
      if (winner_q[p]) begin
        frames_next = frames_next | frames_q[p];
      end
    end
    frames_next = frames_next + {15'd0, start_q};
  end

  for (genvar p = 0; p < PLANES; p++) begin : g_frames
    logic        frames_clk;
    logic [15:0] count_q;

    dcx_clock_gate u_frames_gate (
      .clk     (arbiter_clk),
      .en      (winner_q[p] & start_q),
      .rst     (~rst_n),
      .test_en (test_en),
      .gclk    (frames_clk)
    );

    always_ff @(posedge frames_clk) begin
      count_q <= rst_n ? frames_next : 16'd0;
    end

    assign frames_q[p] = count_q;
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      frames[16*p +: 16] = frames_q[p];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: fetch credit port
  // --------------------------------------------------------------------------

  always_ff @(posedge arbiter_clk) begin
    if (!rst_n) begin
      fc_valid <= 1'b0;
      fc_plane <= 3'd0;
      fc_sof   <= 1'b0;
    end else begin
      fc_valid <= |winner_q;
      fc_plane <= 3'd0;
      fc_sof   <= start_q;
      for (int p = 0; p < PLANES; p++) begin
        if (winner_q[p]) begin
          fc_plane <= 3'(p);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quiet planes
  // --------------------------------------------------------------------------

  // Nothing of the plane is in stages 3 and 4, its frame is complete and
  // every credited beat has been delivered.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      quiet[p] = frame_start[p]
               & ~eligible_q[p]
               & (outstanding[p] == 11'd0)
               & ~best_plane[p / 4][p % 4]
               & ~runner_plane[p / 4][p % 4];
    end
  end

endmodule
