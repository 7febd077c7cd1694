// ============================================================================
// dcx_display_checker.sv : pixel output checker of one head
// ============================================================================

module dcx_display_checker
  import dcx_pkg::*;
  import dcx_model_pkg::*;
#(
  parameter int HEAD = 0
) (
  input logic        clk,
  input longint      cycle,
  input logic        enable,
  input logic        relaxed,
  input logic [29:0] px_data,
  input logic        px_de,
  input logic        px_hsync,
  input logic        px_vsync
);

  typedef enum int {MODE_OFF, MODE_WAITING, MODE_RUNNING, MODE_STOPPING} mode_t;

  localparam int HISTORY = 8192;

  dcx_model    model;
  mode_t       mode;
  int          x;
  int          y;
  int          frame_number;
  int          seen_resets;
  bit          synced;
  longint      stop_until;
  logic [31:0] crc;
  bit          measuring;
  int          frame_reports;
  logic [3:0]  history [HISTORY];

  // Slots that take a pixel at the current position
  bit          part [SLOTS];
  logic [31:0] part_pixel [SLOTS];
  logic [7:0]  part_alpha [SLOTS];
  arrival_t    part_arrival [SLOTS];
  int          part_plane [SLOTS];
  int          part_frame [SLOTS];
  int          part_index [SLOTS];
  bit          behind [SLOTS];

  initial begin
    model         = null;
    mode          = MODE_OFF;
    x             = 0;
    y             = 0;
    frame_number  = 0;
    seen_resets   = 0;
    synced        = 0;
    stop_until    = 0;
    crc           = '1;
    measuring     = 0;
    frame_reports = 0;
    for (int s = 0; s < SLOTS; s++) begin
      part[s]   = 0;
      behind[s] = 0;
    end
  end

  function automatic void connect(dcx_model handle);
    model       = handle;
    seen_resets = handle.reset_count;
  endfunction

  function automatic int field_low(int addr);
    return model.head_app[HEAD][addr][11:0];
  endfunction

  function automatic int field_high(int addr);
    return model.head_app[HEAD][addr][27:16];
  endfunction

  // ==========================================================================
  // Expected pixel
  // ==========================================================================

  // Finds the slots taking part, with the arrival of each one's pixel, and
  // counts the underruns that the head may report
  function automatic void find_parts();
    int p;
    int frame;
    int x0;
    int y0;
    int width;
    int height;
    longint taken;
    for (int s = 0; s < SLOTS; s++) begin
      part[s] = 0;
      if (!model.slot_view(HEAD, s, frame_number, p, frame))
        continue;
      x0     = field_low(A_SLOT_POS + s);
      y0     = field_high(A_SLOT_POS + s);
      width  = field_low(A_SLOT_SIZE + s);
      height = field_high(A_SLOT_SIZE + s);
      if (x < x0 || x >= x0 + width || y < y0 || y >= y0 + height)
        continue;
      part[s]         = 1;
      part_plane[s]   = p;
      part_frame[s]   = frame;
      part_index[s]   = (y - y0) * width + x - x0;
      part_pixel[s]   = model.plane_pixel(p, frame, y - y0, x - x0);
      part_alpha[s]   = model.head_app[HEAD][A_SLOT_ALPHA + s][7:0];
      part_arrival[s] = model.pixel_arrival(p, frame, part_index[s], cycle);
      model.plane[p].consumed++;
      model.slot[HEAD][s].consumed++;

      // Underrun counts and recovery within the frame
      taken = model.pixel_taken(p, frame, part_index[s]);
      if (part_index[s] == 0)
        behind[s] = 0;
      if (taken < 0 || taken > cycle - OUTPUT_LATENCY)
        model.underrun_late[HEAD]++;
      if (part_arrival[s] != PIXEL_SHOWN)
        model.underrun_most[HEAD]++;
      if (part_arrival[s] == PIXEL_UNDERRUN) begin
        model.underrun_least[HEAD]++;
        behind[s] = 1;
      end
      else if (part_arrival[s] == PIXEL_SHOWN && behind[s]) begin
        model.recovered[HEAD]++;
      end
    end
  endfunction

  function automatic logic [29:0] compose(logic [SLOTS-1:0] shown);
    logic [29:0] result;
    result = model.head_app[HEAD][A_BG_COLOR][29:0];
    for (int s = 0; s < SLOTS; s++)
      if (part[s] && shown[s])
        result = blend(result, part_pixel[s], part_alpha[s]);
    return result;
  endfunction

  function automatic logic [SLOTS-1:0] parts_with(arrival_t arrival);
    logic [SLOTS-1:0] mask;
    for (int s = 0; s < SLOTS; s++)
      mask[s] = part[s] && part_arrival[s] == arrival;
    return mask;
  endfunction

  // Whether the output matches the slots that must show, with any of those
  // that may have underrun left out
  function automatic bit output_matches(logic [29:0] value, logic [SLOTS-1:0] sure, logic [SLOTS-1:0] open);
    for (int m = 0; m < (1 << SLOTS); m++)
      if ((SLOTS'(m) & ~open) == 0 && value == compose(sure | SLOTS'(m)))
        return 1;
    return 0;
  endfunction

  // Names the slot whose arrival the output contradicts, if one does
  function automatic string arrival_fault(logic [29:0] value);
    logic [SLOTS-1:0] sure;
    logic [SLOTS-1:0] open;
    logic [SLOTS-1:0] absent;
    longint           taken;
    sure   = parts_with(PIXEL_SHOWN);
    open   = parts_with(PIXEL_EITHER);
    absent = parts_with(PIXEL_UNDERRUN);
    for (int s = 0; s < SLOTS; s++) begin
      taken = part[s] ? model.pixel_taken(part_plane[s], part_frame[s], part_index[s]) : -1;
      if (sure[s] && output_matches(value, sure & ~(SLOTS'(1) << s), open))
        return $sformatf("slot %0d transparent at pixel %0d of plane %0d frame %0d, whose beat was taken at the link at cycle %0d, %0d cycles before the raster reached it",
                         s, part_index[s], part_plane[s], part_frame[s], taken, cycle - OUTPUT_LATENCY - taken);
      if (absent[s] && output_matches(value, sure | (SLOTS'(1) << s), open))
        return $sformatf("slot %0d showed pixel %0d of plane %0d frame %0d before its beat was taken at the link",
                         s, part_index[s], part_plane[s], part_frame[s]);
    end
    return "";
  endfunction

  // ==========================================================================
  // Raster
  // ==========================================================================

  // A few reports a frame, so that one bad frame does not hide the next
  function automatic void error(string text);
    if (frame_reports < 4)
      model.error($sformatf("head %0d cycle %0d x %0d y %0d frame %0d: %s", HEAD, cycle, x, y, frame_number, text));
    else
      model.errors++;
    frame_reports++;
  endfunction

  function automatic bit sync_matches(int position, int sync_addr, logic value);
    int first;
    int last;
    first = model.head_app[HEAD][sync_addr][11:0];
    last  = model.head_app[HEAD][sync_addr][27:16];
    return value == (position >= first && position <= last);
  endfunction

  // The first active pixel fixes the raster; every cycle since the switch is
  // checked against it from the history.
  function automatic void synchronize();
    int h_active;
    int h_total;
    int v_active;
    int v_total;
    longint start;
    int rx;
    int ry;
    logic [3:0] seen;
    h_active = model.head_next(HEAD, A_H_TIMING) & 32'hFFF;
    h_total  = (model.head_next(HEAD, A_H_TIMING) >> 16) & 32'hFFF;
    v_active = model.head_next(HEAD, A_V_TIMING) & 32'hFFF;
    v_total  = (model.head_next(HEAD, A_V_TIMING) >> 16) & 32'hFFF;
    start    = cycle - longint'(v_total - v_active) * h_total;
    model.head_start(HEAD, start);

    // The bound of a switch-off is applied to a switch-on as well
    if (start < model.switch_begin[HEAD] || start > model.switch_end[HEAD] + SWITCH_OFF_MAX)
      error($sformatf("raster started at cycle %0d, switch-on taken in cycles %0d..%0d", start,
                      model.switch_begin[HEAD], model.switch_end[HEAD]));
    for (longint t = model.switch_begin[HEAD]; t < start; t++) begin
      if (t >= 0 && cycle - t < HISTORY && history[t % HISTORY] != 4'b0000) begin
        error($sformatf("output active at cycle %0d, before the raster started at %0d", t, start));
        break;
      end
    end
    rx = 0;
    ry = v_active;
    for (longint t = start; t < cycle; t++) begin
      if (t >= 0 && cycle - t < HISTORY) begin
        seen = history[t % HISTORY];
        if (seen[3] || seen[2] || !sync_matches(rx, A_H_SYNC, seen[1]) || !sync_matches(ry, A_V_SYNC, seen[0])) begin
          error($sformatf("blanking before the first frame wrong at cycle %0d (x %0d y %0d): data/de/hs/vs %04b",
                          t, rx, ry, seen));
          break;
        end
      end
      rx++;
      if (rx == h_total) begin
        rx = 0;
        ry++;
      end
    end
    x            = 0;
    y            = 0;
    frame_number = 1;
    mode         = MODE_RUNNING;
    synced       = 1;
  endfunction

  function automatic void check_cycle(bit zero_allowed);
    bit               boundary;
    logic [31:0]      old_h_sync;
    logic [31:0]      old_v_sync;
    bit               expect_de;
    logic [29:0]      exact;
    logic [SLOTS-1:0] sure;
    logic [SLOTS-1:0] open;
    string            fault;
    bit               data_ok;
    bit               hsync_ok;
    bit               vsync_ok;
    bit               all_zero;
    int               last_live;
    bit               any_live;
    int               p;
    int               frame;

    all_zero   = px_data == 0 && !px_de && !px_hsync && !px_vsync;
    boundary   = x == 0 && y == field_low(A_V_TIMING);
    old_h_sync = model.head_app[HEAD][A_H_SYNC];
    old_v_sync = model.head_app[HEAD][A_V_SYNC];
    if (boundary && !zero_allowed) begin
      frame_reports = 0;
      frame_number++;
      model.head_boundary(HEAD, frame_number, cycle);
      model.note_boundary(HEAD, frame_number, cycle);
    end

    // A slot credited since this frame's boundary is found live at the next
    // line start, so that a rectangle in the blanking after the boundary
    // counts its pixels there
    if (x == 0 && !zero_allowed)
      model.resolve_live(HEAD, frame_number, 1'b1);

    // Frame start
    if (x == 0 && y == 0) begin
      if (!zero_allowed)
        model.resolve_live(HEAD, frame_number, 1'b0);
      crc       = '1;
      last_live = 0;
      any_live  = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (model.slot_view(HEAD, s, frame_number, p, frame)) begin
          any_live = 1;
          if (model.slot[HEAD][s].live_frame > last_live)
            last_live = model.slot[HEAD][s].live_frame;
        end
      end
      measuring = any_live && frame_number > last_live;
    end

    expect_de = x < field_low(A_H_TIMING) && y < field_low(A_V_TIMING);
    hsync_ok  = sync_matches(x, A_H_SYNC, px_hsync);
    vsync_ok  = sync_matches(y, A_V_SYNC, px_vsync);
    if (boundary) begin
      hsync_ok |= px_hsync == (x >= old_h_sync[11:0] && x <= old_h_sync[27:16]);
      vsync_ok |= px_vsync == (y >= old_v_sync[11:0] && y <= old_v_sync[27:16]);
    end

    // A slot takes pixels in blanking as well, where the output shows 0
    find_parts();
    sure  = parts_with(PIXEL_SHOWN);
    open  = parts_with(PIXEL_EITHER);
    exact = compose(sure | open);
    if (!expect_de)
      exact = 30'h0;
    data_ok = expect_de ? output_matches(px_data, sure, open) : px_data == exact;

    if (!(px_de == expect_de && hsync_ok && vsync_ok && data_ok) && !(zero_allowed && all_zero)) begin
      fault = (data_ok || !expect_de) ? "" : arrival_fault(px_data);
      if (px_de != expect_de || !hsync_ok || !vsync_ok)
        error($sformatf("de/hsync/vsync %b%b%b, expected de %b", px_de, px_hsync, px_vsync, expect_de));
      else if (fault != "")
        error(fault);
      else
        error($sformatf("pixel %s, expected %s", describe_pixel(px_data), describe_pixel(exact)));
    end

    // Throughput and CRC
    if (expect_de) begin
      if (measuring) begin
        model.active_cycles[HEAD]++;
        if (px_de && px_data == exact)
          model.correct_pixels[HEAD]++;
      end
      crc = crc_pixel(crc, px_data);
      if (x == field_low(A_H_TIMING) - 1 && y == field_low(A_V_TIMING) - 1)
        model.note_frame_end(HEAD, cycle, ~crc);
    end

    // Next position
    x++;
    if (x >= field_high(A_H_TIMING)) begin
      x = 0;
      y++;
      if (y >= field_high(A_V_TIMING))
        y = 0;
    end
    model.raster_x[HEAD]     = x;
    model.raster_y[HEAD]     = y;
    model.raster_valid[HEAD] = 1;
  endfunction

  // ==========================================================================
  // Every cycle
  // ==========================================================================

  always @(posedge clk) begin
    if (model != null && enable)
      step();
  end

  function automatic void step();
    bit all_zero;
    all_zero = px_data == 0 && !px_de && !px_hsync && !px_vsync;
    history[cycle % HISTORY] = {px_data != 0, px_de, px_hsync, px_vsync};
    if (seen_resets != model.reset_count) begin
      seen_resets = model.reset_count;
      mode        = MODE_OFF;
      model.raster_valid[HEAD] = 0;
    end
    if (relaxed)
      return;
    case (mode)
      MODE_OFF: begin
        if (!all_zero)
          error($sformatf("outputs of a head that is off: data %08h de/hsync/vsync %b%b%b", px_data, px_de,
                          px_hsync, px_vsync));
        if (model.head_on[HEAD])
          mode = MODE_WAITING;
      end
      MODE_WAITING: begin
        if (!model.head_on[HEAD]) begin
          mode       = MODE_STOPPING;
          synced     = 0;
          stop_until = model.switch_end[HEAD] + SWITCH_OFF_MAX;
        end
        else if (px_de) begin
          synchronize();
          check_cycle(0);
        end
        else if (px_data != 0) begin
          error("pixel data outside active video before the first frame");
        end
        else if (cycle > model.switch_end[HEAD] + 40000) begin
          error("head switched on but no active video");
          mode = MODE_OFF;
        end
      end
      MODE_RUNNING: begin
        if (!model.head_on[HEAD]) begin
          mode       = MODE_STOPPING;
          stop_until = model.switch_end[HEAD] + SWITCH_OFF_MAX;
          model.raster_valid[HEAD] = 0;
          check_cycle(1);
        end
        else begin
          check_cycle(0);
        end
      end
      MODE_STOPPING: begin
        if (cycle > stop_until) begin
          mode = MODE_OFF;
          if (!all_zero)
            error("outputs not 0 after the head was switched off");
        end
        else if (synced) begin
          check_cycle(1);
        end
        else if (px_de || px_data != 0) begin
          error("active video from a head switched off before its first frame");
        end
      end
      default: mode = MODE_OFF;
    endcase
  endfunction

endmodule
