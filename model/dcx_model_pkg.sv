// ============================================================================
// dcx_model_pkg.sv : Amalfi-DCX reference model
// ============================================================================

package dcx_model_pkg;

  import dcx_pkg::*;

  // ==========================================================================
  // Sizes and bounds
  // ==========================================================================

  localparam int SLOTS       = PLANES_PER_HEAD;
  localparam int NODES       = 5;
  localparam int RING_LENGTH = NODES * RING_DELAY;
  localparam int BANK_PIXELS = 1024;
  localparam int ROOM_MARGIN = 48;
  localparam int DRAIN       = 2048;
  localparam int FETCH_BOUND = 1024;

  // Pixel outputs lag the head's counters by a fixed latency. A head may
  // read pixels of a slot ahead of its raster by an amount that is not
  // stated, so pixels seen at the outputs may trail the head's reads by up
  // to DISPLAY_LAG_MAX.
  localparam int OUTPUT_LATENCY  = 3 + 2 * PLANES_PER_HEAD;
  localparam int SWITCH_OFF_MAX  = 80;
  localparam int DISPLAY_LAG_MAX = 64;

  // A pixel arrives at the latest 13 cycles after its beat is taken, plus 2
  // for each beat ahead of it in the ingress buffer, which the ports do not
  // show. The margin covers 13 beats ahead. A pixel is required to be
  // transparent only when its beat was not yet taken at the output.
  localparam int ARRIVAL_MARGIN  = 40;

  // Ring answer time of the core side, in ring cycles from the header
  localparam int ANSWER_RING_CYCLES = 12;
  localparam int RING_PERIOD_NS     = 5;

  // ==========================================================================
  // Ring status byte
  // ==========================================================================

  localparam logic [7:0] STATUS_DONE    = 8'h01;
  localparam logic [7:0] STATUS_RESET   = 8'h02;
  localparam logic [7:0] STATUS_REFUSED = 8'h04;
  localparam logic [7:0] STATUS_BADADDR = 8'h08;
  localparam logic [7:0] STATUS_LATE    = 8'h10;

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Top node
  localparam int A_ID          = 'h00;
  localparam int A_HEAD_CTRL   = 'h01;
  localparam int A_BIST_CTRL   = 'h02;
  localparam int A_BIST_STATUS = 'h03;
  localparam int A_STATUS      = 'h04;
  localparam int A_PL_SIZE     = 'h10;
  localparam int A_PL_OWNER    = 'h11;
  localparam int A_PL_STATUS   = 'h12;

  // Head nodes
  localparam int A_H_TIMING    = 'h01;
  localparam int A_V_TIMING    = 'h02;
  localparam int A_H_SYNC      = 'h03;
  localparam int A_V_SYNC      = 'h04;
  localparam int A_BANK_MAP    = 'h05;
  localparam int A_HEAD_STATUS = 'h06;
  localparam int A_BG_COLOR    = 'h07;
  localparam int A_SLOT_POS    = 'h08;
  localparam int A_SLOT_SIZE   = 'h0C;
  localparam int A_SLOT_ALPHA  = 'h10;
  localparam int A_CRC         = 'h14;
  localparam int A_FRAMES      = 'h15;
  localparam int A_BIST_FAIL   = 'h16;

  localparam logic [31:0] ID_TOP  = 32'h4443_5854;
  localparam logic [31:0] ID_HEAD = 32'h4443_5848;

  typedef enum int {REG_NONE, REG_RO, REG_RW, REG_WO} access_t;

  function automatic access_t top_access(int addr);
    if (addr == A_ID || addr == A_BIST_STATUS || addr == A_STATUS)
      return REG_RO;
    if (addr == A_HEAD_CTRL)
      return REG_RW;
    if (addr == A_BIST_CTRL)
      return REG_WO;
    if (addr >= 'h10 && addr < 'h30) begin
      case ((addr - 'h10) % 4)
        0:       return REG_RW;
        1:       return REG_RW;
        2:       return REG_RO;
        default: return REG_NONE;
      endcase
    end
    return REG_NONE;
  endfunction

  function automatic logic [31:0] top_write_mask(int addr);
    if (addr == A_HEAD_CTRL)
      return 32'h0000_000F;
    if (addr >= 'h10 && addr < 'h30 && (addr - 'h10) % 4 == 0)
      return 32'h0FFF_0FFF;
    return 32'h0;
  endfunction

  // Slot registers of slots S and above are taken as absent
  function automatic access_t head_access(int addr);
    if (addr == A_ID || addr == A_HEAD_STATUS || addr == A_CRC || addr == A_FRAMES || addr == A_BIST_FAIL)
      return REG_RO;
    if (addr >= A_H_TIMING && addr <= A_BANK_MAP)
      return REG_RW;
    if (addr == A_BG_COLOR)
      return REG_RW;
    if (addr >= A_SLOT_POS && addr < A_SLOT_POS + 4)
      return (addr - A_SLOT_POS < SLOTS) ? REG_RW : REG_NONE;
    if (addr >= A_SLOT_SIZE && addr < A_SLOT_SIZE + 4)
      return (addr - A_SLOT_SIZE < SLOTS) ? REG_RW : REG_NONE;
    if (addr >= A_SLOT_ALPHA && addr < A_SLOT_ALPHA + 4)
      return (addr - A_SLOT_ALPHA < SLOTS) ? REG_RW : REG_NONE;
    return REG_NONE;
  endfunction

  function automatic logic [31:0] head_write_mask(int addr);
    if (addr >= A_H_TIMING && addr <= A_V_SYNC)
      return 32'h0FFF_0FFF;
    if (addr == A_BANK_MAP)
      return 32'h0000_0FFF;
    if (addr == A_BG_COLOR)
      return 32'h3FFF_FFFF;
    if (addr >= A_SLOT_POS && addr < A_SLOT_ALPHA)
      return 32'h0FFF_0FFF;
    if (addr >= A_SLOT_ALPHA && addr < A_CRC)
      return 32'h0000_00FF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] bank_map_reset();
    logic [31:0] value;
    value = '0;
    for (int bank = 0; bank < BANKS; bank++)
      value[3*bank +: 3] = {1'b1, 2'(bank % SLOTS)};
    return value;
  endfunction

  function automatic logic [31:0] head_reset_value(int addr);
    if (addr == A_ID)
      return ID_HEAD;
    if (addr == A_H_TIMING)
      return 32'h0018_0010;
    if (addr == A_V_TIMING)
      return 32'h0006_0004;
    if (addr == A_BANK_MAP)
      return bank_map_reset();
    if (addr >= A_SLOT_ALPHA && addr < A_SLOT_ALPHA + SLOTS)
      return 32'h0000_00FF;
    return 32'h0;
  endfunction

  // ==========================================================================
  // Plane content
  // ==========================================================================

  // Red holds plane and frame, green the line and blue the column, each of the
  // last two scrambled by the fields before it so that every colour bit moves.
  function automatic logic [31:0] pattern_pixel(int plane, int frame, int line, int column);
    logic [9:0] red;
    logic [9:0] green;
    logic [9:0] blue;
    logic [1:0] alpha;
    red   = {plane[2:0], frame[6:0]};
    green = line[9:0] ^ 10'(plane * 'h09B + frame * 'h135);
    blue  = column[9:0] ^ 10'(plane * 'h2C5 + frame * 'h1F3 + line * 'h0A7);
    alpha = 2'(column + line + frame + plane);
    return {alpha, red, green, blue};
  endfunction

  // Fields of a pixel that was shown opaque, for messages
  function automatic string describe_pixel(logic [29:0] colour);
    int plane;
    int frame;
    int line;
    int column;
    plane  = colour[29:27];
    frame  = colour[26:20];
    line   = 10'(colour[19:10] ^ 10'(plane * 'h09B + frame * 'h135));
    column = 10'(colour[9:0] ^ 10'(plane * 'h2C5 + frame * 'h1F3 + line * 'h0A7));
    return $sformatf("%08h (as opaque: plane %0d frame %0d line %0d column %0d)", colour, plane, frame, line, column);
  endfunction

  // ==========================================================================
  // Blending
  // ==========================================================================

  function automatic logic [29:0] blend(logic [29:0] below, logic [31:0] pixel, logic [7:0] plane_alpha);
    int effective;
    int weight;
    logic [29:0] result;
    effective = (int'(pixel[31:30]) * int'(plane_alpha) * 171) >> 9;
    weight    = effective + (effective >> 7);
    for (int colour = 0; colour < 3; colour++)
      result[10*colour +: 10] = 10'((int'(pixel[10*colour +: 10]) * weight
                                     + int'(below[10*colour +: 10]) * (256 - weight)) >> 8);
    return result;
  endfunction

  // ==========================================================================
  // Output CRC
  // ==========================================================================

  function automatic logic [31:0] crc_pixel(logic [31:0] crc, logic [29:0] data);
    logic feedback;
    for (int bit_index = 0; bit_index < 30; bit_index++) begin
      feedback = crc[0] ^ data[bit_index];
      crc      = (crc >> 1) ^ (feedback ? 32'hEDB8_8320 : 32'h0);
    end
    return crc;
  endfunction

  // ==========================================================================
  // Bursts
  // ==========================================================================

  function automatic int burst_beats(int width, int beat_in_line);
    int left;
    left = width / 2 - beat_in_line;
    return (left > 8) ? 8 : left;
  endfunction

  // ==========================================================================
  // Transaction-level model
  // ==========================================================================

  // How the answer of a ring access is judged
  typedef enum int {
    EXPECT_MODEL,       // as the model answers
    EXPECT_RESET,       // the node's core logic is in reset
    EXPECT_LOOSE,       // near a reset edge: any taken answer, checked by the sequence
    EXPECT_ANY,         // in the first cycles after a ring reset: may be lost in part or whole
    EXPECT_LATE         // the core clock stood still while the node held the access
  } expect_t;

  // Whether a slot's pixel had arrived when the raster reached it
  typedef enum int {
    PIXEL_SHOWN,        // arrived with margin: must be shown
    PIXEL_EITHER,       // arrived close to the raster: shown or underrun
    PIXEL_UNDERRUN      // not arrived by the output cycle: must be transparent
  } arrival_t;

  typedef enum int {PLANE_IDLE, PLANE_ASSIGNING, PLANE_RUNNING, PLANE_MOVING, PLANE_RELEASING} plane_state_t;

  typedef struct {
    plane_state_t state;
    int           head;
    int           slot;
    int           target_head;
    int           target_slot;
    int           frame;
    int           frames_started;
    longint       last_sof;
    longint       credited;
    longint       consumed;
    int           delivered_frame;
    longint       delivered_time;
    int           last_frame;
    longint       sof_times [8];
  } plane_t;

  // A slot shows frames first_frame .. last_frame, one per head frame, from
  // head frame live_frame on.
  typedef struct {
    bit     active;
    bit     live;
    int     plane;
    longint reserve_end;
    int     live_frame;
    int     first_frame;
    int     last_frame;
    bit     closing;
    longint first_credit;
    longint ready_time;
    longint request_time;
    longint credited;
    longint consumed;
  } slot_t;

  typedef struct {
    int     head;
    int     addr;
    logic [31:0] value;
    longint begin_time;
    longint end_time;
  } staged_t;

  typedef struct {
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] mask;
  } answer_t;

  class dcx_model;

    real          ring_ratio;
    int           errors;
    int           messages;

    // Top state
    logic [3:0]   head_on;
    bit           top_bist;
    logic [3:0]   head_bist;
    bit           in_reset;
    longint       drain_end;
    logic [31:0]  pl_size [PLANES];
    plane_t       plane [PLANES];

    // Head state
    logic [31:0]  head_reg [HEADS][32];
    logic [31:0]  head_app [HEADS][32];
    staged_t      staged [$];
    slot_t        slot [HEADS][SLOTS];
    int           head_frame [HEADS];
    longint       switch_begin [HEADS];
    longint       switch_end [HEADS];
    int           raster_x [HEADS];
    int           raster_y [HEADS];
    bit           raster_valid [HEADS];
    int           reset_count;

    // Scoreboard of the outputs
    longint       frame_end [HEADS][16];
    logic [31:0]  frame_crc [HEADS][16];
    int           frames_ended [HEADS];
    longint       boundary_seen [HEADS][16];
    longint       active_cycles [HEADS];
    longint       correct_pixels [HEADS];

    // Underrun pixels per head: those that cannot have been shown, those
    // reached before their beat was taken, and those that may have underrun
    longint       underrun_least [HEADS];
    longint       underrun_late [HEADS];
    longint       underrun_most [HEADS];
    longint       recovered [HEADS];
    longint       freed_time [HEADS][SLOTS];

    // Link cycle of every beat taken, by frame and beat of the frame
    longint       beat_cycle [PLANES][longint];
    bit           opaque [PLANES];

    // Fetch-side statistics
    longint       beats_taken [PLANES];
    longint       stall_cycles [PLANES];
    longint       short_bursts [PLANES];
    longint       credits [PLANES];
    int           credits_after_drop [PLANES];
    int           last_after_drop [PLANES];

    function new(real clk_period_ns);
      ring_ratio = 5.0 / clk_period_ns;
      errors     = 0;
      messages   = 0;
      for (int p = 0; p < PLANES; p++) begin
        plane[p].frame          = -1;
        plane[p].last_sof       = -1000000;
        plane[p].delivered_frame = -1;
        plane[p].delivered_time  = -1000000;
        plane[p].last_frame      = -1;
        plane[p].credited       = 0;
        plane[p].consumed       = 0;
        plane[p].frames_started = 0;
      end
      reset_count = 0;
      for (int h = 0; h < HEADS; h++) begin
        active_cycles[h]  = 0;
        correct_pixels[h] = 0;
        underrun_least[h] = 0;
        underrun_late[h]  = 0;
        underrun_most[h]  = 0;
        recovered[h]      = 0;
        for (int s = 0; s < SLOTS; s++)
          freed_time[h][s] = -1;
      end
      for (int p = 0; p < PLANES; p++)
        opaque[p] = 0;
      for (int p = 0; p < PLANES; p++) begin
        beats_taken[p]        = 0;
        stall_cycles[p]       = 0;
        short_bursts[p]       = 0;
        credits[p]            = 0;
        credits_after_drop[p] = 0;
        last_after_drop[p]    = 0;
      end
      core_reset(0);
      reset_count = 0;
      in_reset   = 0;
      drain_end  = 0;
    endfunction

    function void error(string text);
      errors++;
      if (messages < 40)
        $display("ERROR model: %s", text);
      messages++;
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    // The fetch side keeps its frame numbers across a core reset
    function void core_reset(longint now);
      head_on   = '0;
      top_bist  = 0;
      head_bist = '0;
      in_reset  = 1;
      reset_count++;
      for (int p = 0; p < PLANES; p++) begin
        pl_size[p]                = '0;
        plane[p].state            = PLANE_IDLE;
        plane[p].head             = -1;
        plane[p].slot             = -1;
        plane[p].target_head      = -1;
        plane[p].target_slot      = -1;
        plane[p].frames_started   = 0;
        plane[p].credited         = 0;
        plane[p].consumed         = 0;
      end
      for (int h = 0; h < HEADS; h++) begin
        for (int addr = 0; addr < 32; addr++) begin
          head_reg[h][addr] = head_reset_value(addr);
          head_app[h][addr] = head_reset_value(addr);
        end
        for (int s = 0; s < SLOTS; s++)
          clear_slot(h, s);
        head_frame[h]   = 0;
        switch_begin[h] = now;
        switch_end[h]   = now;
        raster_valid[h] = 0;
        frames_ended[h] = 0;
      end
      staged.delete();
    endfunction

    // Called with the clk cycle at which the synchronized reset ends
    function void core_release(longint synchronized_end);
      in_reset  = 0;
      drain_end = synchronized_end + DRAIN;
    endfunction

    function void clear_slot(int h, int s);
      slot[h][s].active        = 0;
      slot[h][s].live          = 0;
      slot[h][s].plane         = -1;
      slot[h][s].reserve_end   = 0;
      slot[h][s].live_frame    = 0;
      slot[h][s].first_frame   = -1;
      slot[h][s].last_frame    = 32'h7FFF_FFFF;
      slot[h][s].closing       = 0;
      slot[h][s].first_credit  = -1;
      slot[h][s].ready_time    = 0;
      slot[h][s].request_time  = 0;
      slot[h][s].credited      = 0;
      slot[h][s].consumed      = 0;
    endfunction

    // ========================================================================
    // Ring timing
    // ========================================================================

    // Cycles of clk in which node k can take a packet that entered at entry
    function void node_window(longint entry, int node, output longint first, output longint last);
      first = entry + longint'(RING_DELAY * node * ring_ratio);
      last  = entry + longint'((RING_DELAY * (node + 1) + 2) * ring_ratio) + 4;
    endfunction

    function bit slot_busy(int h, int s);
      return slot[h][s].active || slot[h][s].live;
    endfunction

    function bit head_busy(int h);
      for (int s = 0; s < SLOTS; s++)
        if (slot_busy(h, s))
          return 1;
      return 0;
    endfunction

    function bit slot_claimed(int h, int s);
      if (slot_busy(h, s))
        return 1;
      for (int p = 0; p < PLANES; p++) begin
        if (plane[p].head == h && plane[p].slot == s && plane[p].state != PLANE_IDLE)
          return 1;
        if (plane[p].target_head == h && plane[p].target_slot == s)
          return 1;
      end
      return 0;
    endfunction

    function bit plane_pending(int p);
      return plane[p].state == PLANE_ASSIGNING || plane[p].state == PLANE_MOVING ||
             plane[p].state == PLANE_RELEASING;
    endfunction

    function bit plane_owned(int p);
      return plane[p].state == PLANE_RUNNING || plane[p].state == PLANE_MOVING ||
             plane[p].state == PLANE_RELEASING;
    endfunction

    // ========================================================================
    // Ring accesses
    // ========================================================================

    // Expected answer of an access, taken in order of arrival at its node.
    // State changes are made here, for writes that the rules accept.
    function answer_t access(bit write, int node, int addr, logic [31:0] data, longint entry);
      answer_t answer;
      longint first;
      longint last;
      node_window(entry, node, first, last);
      if (in_reset)
        error("access expected as normal while the core is in reset");
      answer.status  = STATUS_DONE;
      answer.data    = write ? data : 32'h0;
      answer.mask    = 32'hFFFF_FFFF;
      if (node == 0)
        top_access_rules(write, addr, data, first, last, answer);
      else
        head_access_rules(write, node - 1, addr, data, first, last, answer);
      if (answer.status != STATUS_DONE && !write)
        answer.data = 32'h0;
      return answer;
    endfunction

    function void top_access_rules(bit write, int addr, logic [31:0] data, longint first, longint last,
                                   inout answer_t answer);
      access_t kind;
      int p;
      kind = top_access(addr);
      p    = (addr - 'h10) / 4;
      if (kind == REG_NONE) begin
        answer.status = STATUS_DONE | STATUS_BADADDR;
        return;
      end
      if (write) begin
        if (kind == REG_RO) begin
          answer.status = STATUS_DONE | STATUS_REFUSED;
          return;
        end
        if (addr == A_HEAD_CTRL)
          write_head_ctrl(data[3:0], first, last, answer);
        else if (addr == A_BIST_CTRL)
          write_bist_ctrl(data[4:0], first, last, answer);
        else if ((addr - 'h10) % 4 == 0)
          pl_size[p] = data & top_write_mask(addr);
        else
          write_owner(p, data, first, last, answer);
        return;
      end
      answer.data = top_read(addr, first, last, answer.mask);
    endfunction

    function logic [31:0] top_read(int addr, longint first, longint last, inout logic [31:0] mask);
      int p;
      logic [31:0] value;
      p = (addr - 'h10) / 4;
      value = '0;
      if (addr == A_ID)
        return ID_TOP;
      if (addr == A_HEAD_CTRL)
        return {28'h0, head_on};
      if (addr == A_BIST_CTRL)
        return 32'h0;
      if (addr == A_BIST_STATUS) begin
        mask = 32'h0;
        return 32'h0;
      end
      if (addr == A_STATUS) begin
        if (first >= drain_end)
          value[0] = 0;
        else if (last < drain_end && !in_reset)
          value[0] = 1;
        else
          mask[0] = 0;
        for (int q = 0; q < PLANES; q++) begin
          owner_fields(q, value[8 + q], value[16 + q], mask[8 + q], mask[16 + q]);
        end
        return value;
      end
      if ((addr - 'h10) % 4 == 0)
        return pl_size[p];
      if ((addr - 'h10) % 4 == 1)
        return owner_read(p, mask);
      // PL_STATUS changes while the plane runs: checked by the sequence
      mask = 32'h0;
      return value;
    endfunction

    // Owned and pending bits of a plane. A known bit is one that cannot
    // change before the access is taken: an assignment may complete at the
    // head's next boundary, and a move once the old frame's last beat is in.
    function void owner_fields(int p, output logic owned, output logic pending,
                               output logic owned_known, output logic pending_known);
      bit settled;
      owned   = plane_owned(p);
      pending = plane_pending(p);
      settled = plane[p].state == PLANE_IDLE || plane[p].state == PLANE_RUNNING;
      if (plane[p].state == PLANE_MOVING || plane[p].state == PLANE_RELEASING)
        settled = plane[p].delivered_frame != plane[p].last_frame;
      owned_known   = settled;
      pending_known = settled;
    endfunction

    function logic [31:0] owner_read(int p, inout logic [31:0] mask);
      logic [31:0] value;
      logic owned;
      logic pending;
      logic owned_known;
      logic pending_known;
      value = '0;
      owner_fields(p, owned, pending, owned_known, pending_known);
      if (owned) begin
        value[7]   = 1;
        value[5:4] = 2'(plane[p].head);
        value[1:0] = 2'(plane[p].slot);
      end
      if (pending) begin
        value[15] = 1;
        if (plane[p].state != PLANE_RELEASING) begin
          value[13:12] = 2'(plane[p].target_head);
          value[9:8]   = 2'(plane[p].target_slot);
        end
      end
      if (!owned_known)
        mask[7:0] = 8'h0;
      if (!pending_known)
        mask[15:8] = 8'h0;
      return value;
    endfunction

    function void write_head_ctrl(logic [3:0] value, longint first, longint last, inout answer_t answer);
      for (int h = 0; h < HEADS; h++) begin
        if (value[h] != head_on[h] && head_bist[h]) begin
          answer.status = STATUS_DONE | STATUS_REFUSED;
          return;
        end
        if (!value[h] && head_on[h] && head_busy(h)) begin
          answer.status = STATUS_DONE | STATUS_REFUSED;
          return;
        end
      end
      for (int h = 0; h < HEADS; h++) begin
        if (value[h] != head_on[h]) begin
          switch_begin[h] = first;
          switch_end[h]   = last;
          head_frame[h]   = 0;
          raster_valid[h] = 0;
          frames_ended[h] = 0;
        end
      end
      head_on        = value;
    endfunction

    function void write_bist_ctrl(logic [4:0] value, longint first, longint last, inout answer_t answer);
      if (value[0]) begin
        if (first <= drain_end && last > drain_end)
          error("top BIST start sent at the end of the drain window");
        if (first <= drain_end) begin
          answer.status = STATUS_DONE | STATUS_REFUSED;
          return;
        end
        for (int p = 0; p < PLANES; p++)
          if (plane[p].state != PLANE_IDLE) begin
            answer.status = STATUS_DONE | STATUS_REFUSED;
            return;
          end
        if (top_bist) begin
          answer.status = STATUS_DONE | STATUS_REFUSED;
          return;
        end
      end
      for (int h = 0; h < HEADS; h++) begin
        if (value[1 + h] && (!head_on[h] || head_busy(h) || head_bist[h])) begin
          answer.status = STATUS_DONE | STATUS_REFUSED;
          return;
        end
      end
      if (value[0])
        top_bist = 1;
      for (int h = 0; h < HEADS; h++)
        if (value[1 + h])
          head_bist[h] = 1;
    endfunction

    function void write_owner(int p, logic [31:0] data, longint first, longint last, inout answer_t answer);
      int h;
      int s;
      h = data[5:4];
      s = data[1:0];
      if (plane_pending(p) || top_bist) begin
        answer.status = STATUS_DONE | STATUS_REFUSED;
        return;
      end
      if (!data[7]) begin
        if (plane[p].state != PLANE_RUNNING) begin
          answer.status = STATUS_DONE | STATUS_REFUSED;
          return;
        end
        close_slot(plane[p].head, plane[p].slot, p);
        plane[p].state = PLANE_RELEASING;
        return;
      end
      if (!head_on[h] || head_bist[h] || s >= SLOTS || slot_claimed(h, s)) begin
        answer.status = STATUS_DONE | STATUS_REFUSED;
        return;
      end
      slot[h][s].active        = 1;
      slot[h][s].plane         = p;
      slot[h][s].reserve_end   = last;
      slot[h][s].first_frame   = -1;
      slot[h][s].last_frame    = 32'h7FFF_FFFF;
      slot[h][s].closing       = 0;
      plane[p].target_head     = h;
      plane[p].target_slot     = s;
      if (plane[p].state == PLANE_RUNNING) begin
        close_slot(plane[p].head, plane[p].slot, p);
        plane[p].state = PLANE_MOVING;
      end
      else begin
        plane[p].state = PLANE_ASSIGNING;
      end
    endfunction

    // The frame being fetched is the last one the slot shows
    function void close_slot(int h, int s, int p);
      slot[h][s].closing = 1;
      if (slot[h][s].first_frame < 0)
        slot[h][s].last_frame = -2;
      else
        slot[h][s].last_frame = plane[p].frame;
      plane[p].last_frame = slot[h][s].last_frame;
    endfunction

    function void head_access_rules(bit write, int h, int addr, logic [31:0] data, longint first, longint last,
                                    inout answer_t answer);
      access_t kind;
      staged_t entry;
      kind = head_access(addr);
      if (kind == REG_NONE) begin
        answer.status = STATUS_DONE | STATUS_BADADDR;
        return;
      end
      if (!write) begin
        answer.data = head_read(h, addr, first, last, answer.mask);
        return;
      end
      if (kind == REG_RO) begin
        answer.status = STATUS_DONE | STATUS_REFUSED;
        return;
      end
      data = data & head_write_mask(addr);
      if (addr == A_BANK_MAP) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slot[h][s].live && banks_of(data, s) != banks_of(head_reg[h][A_BANK_MAP], s)) begin
            answer.status = STATUS_DONE | STATUS_REFUSED;
            return;
          end
        end
        head_reg[h][addr] = data;
        head_app[h][addr] = data;
        return;
      end
      head_reg[h][addr] = data;
      entry.head        = h;
      entry.addr        = addr;
      entry.value       = data;
      entry.begin_time  = first;
      entry.end_time    = last;
      staged.push_back(entry);
    endfunction

    function logic [3:0] banks_of(logic [31:0] map, int s);
      logic [3:0] banks;
      for (int bank = 0; bank < BANKS; bank++)
        banks[bank] = map[3*bank + 2] && map[3*bank +: 2] == 2'(s);
      return banks;
    endfunction

    function int slot_banks(int h, int s);
      logic [3:0] banks;
      banks = banks_of(head_app[h][A_BANK_MAP], s);
      return $countones(banks);
    endfunction

    function logic [31:0] head_read(int h, int addr, longint first, longint last, inout logic [31:0] mask);
      logic [31:0] value;
      if (addr == A_HEAD_STATUS) begin
        value = '0;
        for (int s = 0; s < SLOTS; s++) begin
          value[s]     = slot[h][s].live;
          value[4 + s] = slot[h][s].active;
        end
        value[8] = head_on[h];
        value[9] = head_bist[h];
        mask     = 32'h0000_03FF;
        for (int s = 0; s < SLOTS; s++) begin
          if ((slot[h][s].active && !slot[h][s].live) || slot[h][s].closing) begin
            mask[s]     = 0;
            mask[4 + s] = 0;
          end
        end
        if (head_bist[h])
          mask[9] = 0;
        if (last >= switch_begin[h] && first <= switch_end[h] + 16)
          mask[8] = 0;
        return value;
      end
      if (addr == A_CRC || addr == A_FRAMES || addr == A_BIST_FAIL) begin
        mask = 32'h0;
        return 32'h0;
      end
      return head_reg[h][addr];
    endfunction

    // ========================================================================
    // Head frame boundaries, as seen at the outputs
    // ========================================================================

    // Applies staged registers and slot changes at head frame boundary number
    // frame_number, seen at the outputs in cycle seen.
    function void head_boundary(int h, int frame_number, longint seen);
      longint internal_first;
      staged_t kept [$];
      internal_first = seen - OUTPUT_LATENCY;
      head_frame[h] = frame_number;

      // Staged registers
      foreach (staged[i]) begin
        if (staged[i].head != h) begin
          kept.push_back(staged[i]);
        end
        else if (staged[i].end_time <= internal_first) begin
          head_app[h][staged[i].addr] = staged[i].value;
        end
        else if (staged[i].begin_time >= seen) begin
          kept.push_back(staged[i]);
        end
        else begin
          error($sformatf("head %0d register %02h written too close to frame boundary %0d", h,
                          staged[i].addr, frame_number));
          head_app[h][staged[i].addr] = staged[i].value;
        end
      end
      staged = kept;

      // Slots closing after their last frame
      for (int s = 0; s < SLOTS; s++) begin
        if (slot[h][s].live && slot[h][s].closing) begin
          if (frame_number > slot[h][s].live_frame + slot[h][s].last_frame - slot[h][s].first_frame ||
              slot[h][s].first_frame < 0)
            release_slot(h, s, seen);
        end
      end

    endfunction

    function void release_slot(int h, int s, longint seen);
      int p;
      p = slot[h][s].plane;
      freed_time[h][s] = seen;
      if (p >= 0 && plane[p].state == PLANE_RELEASING && plane[p].head == h && plane[p].slot == s) begin
        plane[p].state = PLANE_IDLE;
        plane[p].head  = -1;
        plane[p].slot  = -1;
      end
      clear_slot(h, s);
    endfunction

    // The raster of a head that was switched on starts with a frame boundary.
    // Registers written before the switch are applied there.
    function void head_start(int h, longint seen);
      staged_t kept [$];
      foreach (staged[i]) begin
        if (staged[i].head != h)
          kept.push_back(staged[i]);
        else if (staged[i].end_time <= switch_begin[h])
          head_app[h][staged[i].addr] = staged[i].value;
        else if (staged[i].begin_time >= seen)
          kept.push_back(staged[i]);
        else begin
          error($sformatf("head %0d register %02h written while the head was switched on", h, staged[i].addr));
          head_app[h][staged[i].addr] = staged[i].value;
        end
      end
      staged = kept;
      head_frame[h]       = 1;
      boundary_seen[h][1] = seen;
    endfunction

    // Staged value of a register as it will be applied at the next boundary
    function logic [31:0] head_next(int h, int addr);
      logic [31:0] value;
      value = head_app[h][addr];
      foreach (staged[i])
        if (staged[i].head == h && staged[i].addr == addr)
          value = staged[i].value;
      return value;
    endfunction

    function void note_boundary(int h, int frame_number, longint seen);
      boundary_seen[h][frame_number % 16] = seen;
    endfunction

    function void note_frame_end(int h, longint seen, logic [31:0] crc);
      frames_ended[h]++;
      frame_end[h][frames_ended[h] % 16] = seen;
      frame_crc[h][frames_ended[h] % 16] = crc;
    endfunction

    // A CRC read taken in first..last may return the CRC of the last frame
    // ended before the access or of any frame ended during it. The register
    // may be loaded a few cycles after the last pixel leaves the head.
    function bit crc_acceptable(int h, logic [31:0] value, longint first, longint last);
      for (int n = frames_ended[h]; n >= 1 && n > frames_ended[h] - 15; n--) begin
        if (frame_end[h][n % 16] <= last + OUTPUT_LATENCY && frame_crc[h][n % 16] == value)
          return 1;
        if (frame_end[h][n % 16] < first - 8)
          return 0;
      end
      return value == 32'h0;
    endfunction

    // Frames started as counted at some cycle of first..last
    function bit frames_started_acceptable(int p, logic [15:0] value, longint first, longint last);
      int count;
      count = plane[p].frames_started;
      for (int n = 0; n < 8 && count >= 0; n++) begin
        if (count > 0 && plane[p].sof_times[count % 8] > last + 8) begin
          count--;
          continue;
        end
        if (int'(value) == count)
          return 1;
        if (count == 0 || plane[p].sof_times[count % 8] < first - 8)
          return 0;
        count--;
      end
      return 0;
    endfunction

    function bit frames_acceptable(int h, logic [15:0] value, longint first, longint last);
      for (int n = head_frame[h]; n >= 0 && n > head_frame[h] - 15; n--) begin
        if (n == 0)
          return value == 0;
        if (boundary_seen[h][n % 16] <= last + OUTPUT_LATENCY && int'(value) == n)
          return 1;
        if (boundary_seen[h][n % 16] < first)
          return 0;
      end
      return 0;
    endfunction

    // A requested slot goes live at a frame boundary and its plane's first
    // credit follows at once, so the boundary just before that credit is the
    // one at which the slot went live. Called at the first active pixel of
    // each frame, and with this_frame at every line start for the slots
    // credited since the frame's boundary.
    function void resolve_live(int h, int frame_number, bit this_frame);
      longint seen;
      longint previous;
      for (int s = 0; s < SLOTS; s++) begin
        if (!slot[h][s].active || slot[h][s].live || slot[h][s].first_credit < 0)
          continue;
        seen = boundary_seen[h][frame_number % 16];
        if (this_frame && slot[h][s].first_credit < seen - OUTPUT_LATENCY)
          continue;
        slot[h][s].live       = 1;
        slot[h][s].live_frame = frame_number;
        if (slot[h][s].first_credit <= drain_end + 200)
          continue;
        if (slot[h][s].first_credit < seen - OUTPUT_LATENCY)
          error($sformatf("slot %0d.%0d: plane %0d first credited at cycle %0d, before frame boundary %0d (seen at %0d); ready from cycle %0d",
                          h, s, slot[h][s].plane, slot[h][s].first_credit, frame_number, seen, slot[h][s].ready_time));
        else if (slot[h][s].first_credit > seen + 200)
          continue;
        if (seen < slot[h][s].request_time)
          error($sformatf("slot %0d.%0d went live at the frame boundary seen at cycle %0d, before the last beat of the old slot's frame was taken at %0d",
                          h, s, seen, slot[h][s].request_time));
        if (frame_number >= 2) begin
          previous = boundary_seen[h][(frame_number - 1) % 16];
          if (previous - OUTPUT_LATENCY > slot[h][s].ready_time && previous > drain_end + OUTPUT_LATENCY)
            error($sformatf("slot %0d.%0d went live at frame boundary %0d, one later than the boundary at cycle %0d",
                            h, s, frame_number, previous));
        end
      end
    endfunction

    // The fetch side reports the last beat of each frame taken at the link
    function void frame_delivered(int p, int frame, longint now);
      plane[p].delivered_frame = frame;
      plane[p].delivered_time  = now;
    endfunction

    // What slot s of head h shows in head frame frame_number
    function bit slot_view(int h, int s, int frame_number, output int p, output int frame);
      p       = slot[h][s].plane;
      frame   = -1;
      if (!slot[h][s].live || frame_number < slot[h][s].live_frame || p < 0)
        return 0;
      if (slot[h][s].first_frame < 0)
        return 0;
      frame = slot[h][s].first_frame + frame_number - slot[h][s].live_frame;
      if (frame > slot[h][s].last_frame)
        return 0;
      return 1;
    endfunction

    // ========================================================================
    // Pixels and their arrival
    // ========================================================================

    function logic [31:0] plane_pixel(int p, int frame, int line, int column);
      logic [31:0] pixel;
      pixel = pattern_pixel(p, frame, line, column);
      if (opaque[p])
        pixel[31:30] = 2'b11;
      return pixel;
    endfunction

    function longint beat_key(int frame, int beat);
      return (longint'(frame) << 24) + beat;
    endfunction

    // The old slot of a move can still show several held frames after the
    // new slot has started, so beats are kept for a long run of frames
    function void beat_taken(int p, int frame, int beat, longint now);
      longint key;
      if (beat == 0)
        while (beat_cycle[p].first(key) && key < beat_key(frame - 1024, 0))
          beat_cycle[p].delete(key);
      beat_cycle[p][beat_key(frame, beat)] = now;
    endfunction

    // Link cycle of the beat holding pixel index of a frame, -1 if not taken
    function longint pixel_taken(int p, int frame, int index);
      longint key;
      key = beat_key(frame, index / 2);
      return beat_cycle[p].exists(key) ? beat_cycle[p][key] : -1;
    endfunction

    // Arrival class of a pixel seen at the outputs in cycle shown. The raster
    // reached it OUTPUT_LATENCY cycles earlier.
    function arrival_t pixel_arrival(int p, int frame, int index, longint shown);
      longint taken;
      taken = pixel_taken(p, frame, index);
      if (taken < 0 || taken >= shown)
        return PIXEL_UNDERRUN;
      if (taken + ARRIVAL_MARGIN <= shown - OUTPUT_LATENCY)
        return PIXEL_SHOWN;
      return PIXEL_EITHER;
    endfunction

    // ========================================================================
    // Credits
    // ========================================================================

    // Returns 0, with a reason, when the plane may not get this credit
    function bit credit(int p, bit sof, int pixels, longint now, output string reason);
      int h;
      int s;
      reason = "";
      if (in_reset || now <= drain_end) begin
        reason = "credit in reset or in the drain window";
        return 0;
      end
      if (top_bist) begin
        reason = "credit while the top BIST runs";
        return 0;
      end
      if (sof) begin
        if (plane[p].state == PLANE_MOVING) begin
          h = plane[p].head;
          s = plane[p].slot;
          if (plane[p].delivered_frame != plane[p].last_frame) begin
            reason = $sformatf("first credit for slot %0d.%0d before the last beat of frame %0d on slot %0d.%0d was taken (last beat taken: frame %0d)",
                               plane[p].target_head, plane[p].target_slot, plane[p].last_frame, h, s,
                               plane[p].delivered_frame);
            return 0;
          end
          slot[plane[p].target_head][plane[p].target_slot].ready_time   = plane[p].delivered_time + 200;
          slot[plane[p].target_head][plane[p].target_slot].request_time = plane[p].delivered_time;
        end
        if (plane[p].state == PLANE_ASSIGNING)
          slot[plane[p].target_head][plane[p].target_slot].ready_time = slot[plane[p].target_head][plane[p].target_slot].reserve_end;
        if (plane[p].state == PLANE_ASSIGNING || plane[p].state == PLANE_MOVING) begin
          plane[p].state       = PLANE_RUNNING;
          plane[p].head        = plane[p].target_head;
          plane[p].slot        = plane[p].target_slot;
          plane[p].target_head = -1;
          plane[p].target_slot = -1;
        end
        else if (plane[p].state != PLANE_RUNNING) begin
          reason = "first credit of a frame for a plane that is not running";
          return 0;
        end
        h = plane[p].head;
        s = plane[p].slot;
        if (pl_size[p] != head_reg[h][A_SLOT_SIZE + s])
          error($sformatf("bench sequence: plane %0d starts a frame with PL_SIZE %08h in slot %0d.%0d of SLOT_SIZE %08h",
                          p, pl_size[p], h, s, head_reg[h][A_SLOT_SIZE + s]));
        plane[p].frame++;
        plane[p].frames_started++;
        plane[p].last_sof = now;
        plane[p].sof_times[plane[p].frames_started % 8] = now;
        if (slot[h][s].first_frame < 0) begin
          slot[h][s].first_frame  = plane[p].frame;
          slot[h][s].first_credit = now;
        end
      end
      else if (plane[p].state == PLANE_IDLE || plane[p].state == PLANE_ASSIGNING) begin
        reason = "credit for a plane that is not running";
        return 0;
      end
      plane[p].credited += pixels;
      slot[plane[p].head][plane[p].slot].credited += pixels;
      return 1;
    endfunction

    // ========================================================================
    // Slack estimate for the ordering check
    // ========================================================================

    function int plane_wait(int p);
      int h;
      int s;
      int x0;
      int y0;
      int w;
      int hh;
      int h_total;
      int v_total;
      int here;
      int start;
      int stop;
      int distance;
      if (plane[p].state != PLANE_RUNNING)
        return 4095;
      h = plane[p].head;
      s = plane[p].slot;
      if (!raster_valid[h])
        return 4095;
      x0      = head_app[h][A_SLOT_POS + s][11:0];
      y0      = head_app[h][A_SLOT_POS + s][27:16];
      w       = head_app[h][A_SLOT_SIZE + s][11:0];
      hh      = head_app[h][A_SLOT_SIZE + s][27:16];
      h_total = head_app[h][A_H_TIMING][27:16];
      v_total = head_app[h][A_V_TIMING][27:16];
      here    = raster_y[h] * h_total + raster_x[h];
      start   = y0 * h_total + x0;
      stop    = (y0 + hh - 1) * h_total + x0 + w - 1;
      if (here >= start && here <= stop)
        return 0;
      distance = start - here;
      if (distance < 0)
        distance += h_total * v_total;
      return (distance > 4095) ? 4095 : distance;
    endfunction

  endclass

endpackage
