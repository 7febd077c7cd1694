// ============================================================================
// dcx_fetch_engine.sv : fetch engine and plane link of one plane
// ============================================================================

module dcx_fetch_engine
  import dcx_pkg::*;
  import dcx_model_pkg::*;
  import dcx_fetch_settings_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic        enable,
  input  logic        fc_valid,
  input  logic [2:0]  fc_plane,
  input  logic        fc_sof,
  output logic        pl_valid,
  output logic [63:0] pl_data,
  output logic        pl_sof,
  output logic        pl_eol,
  input  logic        pl_ready,
  output logic        fe_ready
);

  typedef struct {
    longint due;
    int     frame;
    int     line;
    int     beat;
    int     beats;
    int     width;
    bit     first;
    bit     last_line;
  } burst_t;

  dcx_model          model;
  dcx_fetch_settings settings;

  // Credit side
  burst_t bursts [$];
  bit     frame_open;
  int     frame;
  int     line;
  int     beat;
  int     width;
  int     height;
  int     seen_resets;
  int     frame_credits;
  int     frame_beats;

  // Link side, driven on the falling edge so that flip-flops behind clock
  // gates, which the simulator may evaluate later in the rising edge, still
  // sample this cycle's values
  logic        next_valid;
  logic [63:0] next_data;
  logic        next_sof;
  logic        next_eol;
  logic        next_ready;
  longint  ready_cycles;
  int      sent_in_burst;
  int      drop_left;
  int      low_edges;
  int      credits_low;
  int      stall_left;
  int      stalled_beats;
  int      pause_left;
  logic [31:0] lfsr;

  initial begin
    model         = null;
    settings      = null;
    frame_open    = 0;
    frame         = -1;
    line          = 0;
    beat          = 0;
    width         = 16;
    height        = 4;
    seen_resets   = 0;
    ready_cycles  = 0;
    sent_in_burst = 0;
    drop_left     = 0;
    low_edges     = 0;
    credits_low   = 0;
    stall_left    = 0;
    stalled_beats = 0;
    pause_left    = 0;
    frame_credits = 0;
    frame_beats   = 0;
    lfsr          = 32'hACE1_0000 + PLANE * 32'h1357;
    pl_valid      = 0;
    pl_data       = '0;
    pl_sof        = 0;
    pl_eol        = 0;
    fe_ready      = 1;
    next_valid    = 0;
    next_data     = '0;
    next_sof      = 0;
    next_eol      = 0;
    next_ready    = 1;
  end

  function automatic void connect(dcx_model handle, dcx_fetch_settings plane_settings);
    model       = handle;
    settings    = plane_settings;
    seen_resets = handle.reset_count;
  endfunction

  function automatic bit owes_first_beat();
    foreach (bursts[i])
      if (bursts[i].first && !(i == 0 && sent_in_burst > 0))
        return 1;
    return 0;
  endfunction

  function automatic int random(int range);
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return int'(lfsr[23:8]) % range;
  endfunction

  function automatic void error(string text);
    model.error($sformatf("plane %0d cycle %0d: %s", PLANE, cycle, text));
  endfunction

  // ==========================================================================
  // Credits
  // ==========================================================================

  function automatic void take_credit(bit sof);
    burst_t burst;
    string  reason;
    if (seen_resets != model.reset_count) begin
      seen_resets = model.reset_count;
      frame_open  = 0;
    end
    if (sof) begin
      if (frame_open)
        error($sformatf("first credit of a new frame after %0d of %0d lines of frame %0d", line, height, frame));
      frame++;
      width         = settings.width;
      height        = settings.height;
      line          = 0;
      beat          = 0;
      frame_open    = 1;
      frame_credits = 0;
      frame_beats   = 0;
    end
    else if (!frame_open) begin
      error("credit beyond the end of the frame");
      return;
    end
    burst.due   = ready_cycles + settings.latency;
    burst.frame = frame;
    burst.line  = line;
    burst.beat  = beat;
    burst.beats = burst_beats(width, beat);
    burst.width = width;
    burst.first = sof;
    burst.last_line = line == height - 1;
    bursts.push_back(burst);
    model.credits[PLANE]++;
    if (burst.beats < 8)
      model.short_bursts[PLANE]++;
    if (!model.credit(PLANE, sof, 2 * burst.beats, cycle, reason))
      error(reason);
    frame_credits++;
    frame_beats += burst.beats;

    // A stop set for this credit of the frame holds fe_ready low from the
    // next cycle; the top may still give the credits it decided before
    if (settings.stop_credit > 0 && frame_credits == settings.stop_credit) begin
      settings.stop_credit = 0;
      stall_left           = settings.stop_length;
    end

    beat += burst.beats;
    if (beat >= width / 2) begin
      beat = 0;
      line++;
      if (line >= height)
        frame_open = 0;
    end
  endfunction

  // ==========================================================================
  // Every cycle
  // ==========================================================================

  always @(posedge clk) begin
    if (model != null && settings != null && enable)
      step();
  end

  function automatic void step();
    bit     holding;
    burst_t burst;
    int     column;

    // Link handshake. The latency counts only cycles with pl_ready high, as
    // the fetch latency bound does.
    if (pl_ready)
      ready_cycles++;
    holding = pl_valid && !pl_ready;
    if (pl_valid && pl_ready) begin
      model.beats_taken[PLANE]++;
      model.beat_taken(PLANE, bursts[0].frame,
                       bursts[0].line * (bursts[0].width / 2) + bursts[0].beat + sent_in_burst, cycle);
      if (bursts[0].last_line && pl_eol)
        model.frame_delivered(PLANE, bursts[0].frame, cycle);
      sent_in_burst++;
      if (sent_in_burst >= bursts[0].beats) begin
        void'(bursts.pop_front());
        sent_in_burst = 0;
      end
    end
    if (holding)
      model.stall_cycles[PLANE]++;

    // Credits, counted after fe_ready has been seen low
    if (!fe_ready)
      low_edges++;
    else begin
      low_edges   = 0;
      credits_low = 0;
    end
    // The top registers fe_ready at the edge where low_edges becomes 1. A
    // credit seen at that edge or the next was decided before; at most two
    // may follow, the last 3 cycles after that edge, so 5 edges as seen here.
    if (fc_valid && fc_plane == 3'(PLANE)) begin
      if (low_edges >= 1 && low_edges > model.last_after_drop[PLANE])
        model.last_after_drop[PLANE] = low_edges;
      if (low_edges > 5)
        error($sformatf("credit %0d edges after fe_ready was seen low", low_edges));
      if (low_edges >= 2) begin
        credits_low++;
        if (credits_low > model.credits_after_drop[PLANE])
          model.credits_after_drop[PLANE] = credits_low;
        if (credits_low > 2)
          error($sformatf("%0d credits after fe_ready fell", credits_low));
      end
      take_credit(fc_sof);
    end

    // One-off pause ahead of a beat of the frame
    if (!holding && settings.pause_beat > 0 && bursts.size() > 0 && bursts[0].due <= ready_cycles &&
        bursts[0].line * (bursts[0].width / 2) + bursts[0].beat + sent_in_burst == settings.pause_beat) begin
      settings.pause_beat = 0;
      pause_left          = settings.pause_length;
    end

    // Next beat
    if (!holding) begin
      if (pause_left > 0) begin
        pause_left--;
        next_valid = 0;
        next_sof   = 0;
        next_eol   = 0;
      end
      else if (bursts.size() > 0 && bursts[0].due <= ready_cycles &&
               !(settings.gap_rate > 0 && random(256) < settings.gap_rate)) begin
        burst    = bursts[0];
        column   = 2 * (burst.beat + sent_in_burst);
        next_valid = 1;
        next_data  = {model.plane_pixel(PLANE, burst.frame, burst.line, column + 1),
                      model.plane_pixel(PLANE, burst.frame, burst.line, column)};
        next_sof   = burst.first && sent_in_burst == 0 && burst.line == 0 && burst.beat == 0;
        next_eol   = burst.beat + sent_in_burst == burst.width / 2 - 1;
      end
      else begin
        next_valid = 0;
        next_sof   = 0;
        next_eol   = 0;
      end
    end

    // Credit readiness
    if (settings.hold_off) begin
      next_ready = 0;
    end
    else if (stall_left > 0) begin
      stall_left--;
      next_ready = 0;
      if (stall_left == 0)
        stalled_beats = frame_beats;
    end
    else if (drop_left > 0) begin
      drop_left--;
      next_ready = drop_left == 0;
    end
    else if (settings.queue_limit > 0 && bursts.size() >= settings.queue_limit) begin
      next_ready = 0;
    end
    else if (settings.drop_rate > 0 && random(256) < settings.drop_rate) begin
      drop_left  = 1 + random(settings.drop_length);
      next_ready = 0;
    end
    else begin
      next_ready = 1;
    end
  endfunction

  always @(negedge clk) begin
    pl_valid <= next_valid;
    pl_data  <= next_data;
    pl_sof   <= next_sof;
    pl_eol   <= next_eol;
    fe_ready <= next_ready;
  end

endmodule
