// ============================================================================
// dcx_credit_monitor.sv : fetch credit rules and arbiter ordering
// ============================================================================

module dcx_credit_monitor
  import dcx_pkg::*;
  import dcx_model_pkg::*;
(
  input logic        clk,
  input longint      cycle,
  input logic        enable,
  input logic        fc_valid,
  input logic [2:0]  fc_plane,
  input logic        fc_sof,
  input logic [7:0]  fe_ready
);

  // Slack estimates from the bench may differ from the arbiter's by the
  // output latency, the read prefetch and the fill report delay.
  localparam int TOLERANCE = 160;
  localparam int SNAPSHOTS = 8;

  dcx_model model;
  bit       check_order;
  longint   last_credit [PLANES];
  int       ready_run [PLANES];
  int       slack [SNAPSHOTS][PLANES];
  bit       eligible [SNAPSHOTS][PLANES];
  longint   order_checks;
  bit       overflow_seen;

  initial begin
    model        = null;
    check_order  = 0;
    order_checks = 0;
    overflow_seen = 0;
    for (int p = 0; p < PLANES; p++) begin
      last_credit[p] = -100;
      ready_run[p]   = 0;
      for (int n = 0; n < SNAPSHOTS; n++) begin
        slack[n][p]    = 0;
        eligible[n][p] = 0;
      end
    end
  end

  function automatic void connect(dcx_model handle);
    model = handle;
  endfunction

  // A plane counts only when every condition of eligibility holds with margin
  function automatic bit surely_eligible(int p);
    int h;
    int s;
    longint held;
    if (model.plane[p].state != PLANE_RUNNING || model.in_reset || model.top_bist)
      return 0;
    if (cycle <= model.drain_end + 16 || ready_run[p] < 12 || cycle - last_credit[p] < 5)
      return 0;
    h = model.plane[p].head;
    s = model.plane[p].slot;
    if (model.slot[h][s].closing)
      return 0;
    held = model.plane[p].credited - model.plane[p].consumed;
    return held + ROOM_MARGIN + 16 + 64 <= BANK_PIXELS * model.slot_banks(h, s);
  endfunction

  function automatic int slack_of(int p);
    return int'(model.plane[p].credited - model.plane[p].consumed) + model.plane_wait(p);
  endfunction

  always @(posedge clk) begin
    if (model != null && enable)
      step();
  end

  function automatic void step();
    int now;
    int old;
    bit contested;
    now = int'(cycle % SNAPSHOTS);
    old = int'((cycle + SNAPSHOTS - 4) % SNAPSHOTS);

    if (fc_valid) begin
      if (cycle - last_credit[fc_plane] < 3)
        model.error($sformatf("cycle %0d: plane %0d credited %0d cycles after its last credit", cycle, fc_plane,
                              cycle - last_credit[fc_plane]));
      if (check_order && model.plane[fc_plane].state == PLANE_RUNNING) begin
        contested = 0;
        for (int q = 0; q < PLANES; q++)
          if (q != int'(fc_plane) && eligible[old][q])
            contested = 1;
        if (contested)
          order_checks++;
        for (int q = 0; q < PLANES; q++) begin
          if (q != int'(fc_plane) && eligible[old][q] && slack[old][q] + TOLERANCE < slack[old][fc_plane])
            model.error($sformatf("cycle %0d: credit to plane %0d (slack about %0d) while plane %0d (slack about %0d) was eligible",
                                  cycle, fc_plane, slack[old][fc_plane], q, slack[old][q]));
        end
      end
      last_credit[fc_plane] = cycle;
    end

    // Credits in flight and pixels held fit the slot. The bench counts a
    // pixel as read when it leaves the head, up to the output latency and
    // the read prefetch later than the head does.
    for (int h = 0; h < HEADS; h++)
      for (int s = 0; s < SLOTS; s++)
        if (model.slot[h][s].credited - model.slot[h][s].consumed >
            BANK_PIXELS * model.slot_banks(h, s) + DISPLAY_LAG_MAX + 16 && !overflow_seen) begin
          overflow_seen = 1;
          model.error($sformatf("cycle %0d: %0d pixels credited to slot %0d.%0d and not yet shown, over its %0d",
                                cycle, model.slot[h][s].credited - model.slot[h][s].consumed, h, s,
                                BANK_PIXELS * model.slot_banks(h, s)));
        end

    // Snapshot
    for (int p = 0; p < PLANES; p++) begin
      ready_run[p]      = fe_ready[p] ? ready_run[p] + 1 : 0;
      slack[now][p]     = slack_of(p);
      eligible[now][p]  = surely_eligible(p);
    end
  endfunction

endmodule
