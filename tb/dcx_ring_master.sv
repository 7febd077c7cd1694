// ============================================================================
// dcx_ring_master.sv : configuration ring packet source and checker
// ============================================================================

module dcx_ring_master
  import dcx_pkg::*;
  import dcx_model_pkg::*;
(
  input  logic       ring_clk,
  input  longint     cycle,
  input  logic       enable,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  typedef struct {
    bit          write;
    int          hop;
    int          addr;
    logic [31:0] data;
    int          length;
    expect_t     kind;
    longint      drive_edge;
    longint      entry_ring;
    longint      entry_clk;
    answer_t     answer;
    bit          sent;
    bit          done;
    bit          lost;
  } packet_t;

  dcx_model model;
  packet_t  packets [$];
  logic [7:0] received [longint];
  int       waiting [$];
  int       flight [$];
  longint   ring_cycle;
  int       sending;
  int       byte_index;
  int       quiet_edges;
  longint   ignore_until;
  logic     reset_seen;
  logic     next_valid;
  logic [7:0] next_data;
  int       packets_checked;

  initial begin
    model           = null;
    ring_cycle      = 0;
    sending         = -1;
    byte_index      = 0;
    quiet_edges     = 0;
    ignore_until    = 0;
    reset_seen      = 0;
    packets_checked = 0;
    ring_in_valid   = 0;
    ring_in_data    = '0;
    next_valid      = 0;
    next_data       = '0;
  end

  function automatic void connect(dcx_model handle);
    model = handle;
  endfunction

  function automatic void error(string text);
    model.error($sformatf("ring cycle %0d (clk %0d): %s", ring_cycle, cycle, text));
  endfunction

  // ==========================================================================
  // Interface for the test sequences
  // ==========================================================================

  function automatic int send(bit write, int hop, int addr, logic [31:0] data, expect_t kind = EXPECT_MODEL,
                              longint drive_edge = -1);
    packet_t packet;
    packet.write      = write;
    packet.hop        = hop;
    packet.addr       = addr;
    packet.data       = data;
    packet.length     = 7;
    packet.kind       = kind;
    packet.drive_edge = drive_edge;
    packet.entry_ring = 0;
    packet.entry_clk  = 0;
    packet.sent       = 0;
    packet.done       = 0;
    packet.lost       = 0;
    packet.answer     = '{status: 8'h0, data: 32'h0, mask: 32'h0};
    packets.push_back(packet);
    waiting.push_back(packets.size() - 1);
    return packets.size() - 1;
  endfunction

  // A packet cut after its first bytes, followed by idle cycles
  function automatic int send_short(bit write, int hop, int addr, logic [31:0] data, int length);
    int id;
    id = send(write, hop, addr, data);
    packets[id].length = length;
    return id;
  endfunction

  task automatic wait_done(int id);
    while (!packets[id].done && !packets[id].lost)
      @(posedge ring_clk);
  endtask

  task automatic wait_input_idle();
    while (waiting.size() > 0 || sending >= 0)
      @(posedge ring_clk);
  endtask

  function automatic longint entry_of(int id);
    return packets[id].entry_clk;
  endfunction

  task automatic wait_idle();
    while (waiting.size() > 0 || flight.size() > 0 || sending >= 0)
      @(posedge ring_clk);
  endtask

  function automatic logic [7:0] byte_of(int id, int index);
    longint key;
    key = longint'(id) * 8 + index;
    return received.exists(key) ? received[key] : 8'h00;
  endfunction

  function automatic logic [31:0] data_of(int id);
    return {byte_of(id, 5), byte_of(id, 4), byte_of(id, 3), byte_of(id, 2)};
  endfunction

  function automatic logic [7:0] status_of(int id);
    return byte_of(id, 6);
  endfunction

  // ==========================================================================
  // Answers
  // ==========================================================================

  function automatic logic [7:0] header(int id);
    return {packets[id].write, 3'b000, 4'(packets[id].hop)};
  endfunction

  function automatic logic [7:0] payload(int id, int index);
    case (index)
      0:       return header(id);
      1:       return 8'(packets[id].addr);
      2:       return packets[id].data[7:0];
      3:       return packets[id].data[15:8];
      4:       return packets[id].data[23:16];
      5:       return packets[id].data[31:24];
      default: return 8'h00;
    endcase
  endfunction

  function automatic void start_packet(int id);
    int node;
    packets[id].sent       = 1;
    packets[id].entry_ring = ring_cycle + 1;
    packets[id].entry_clk  = cycle + longint'(model.ring_ratio);
    node = packets[id].hop;
    if (node < NODES && packets[id].kind == EXPECT_MODEL && packets[id].length == 7)
      packets[id].answer = model.access(packets[id].write, node, packets[id].addr, packets[id].data,
                                        packets[id].entry_clk);
  endfunction

  function automatic void finish_packet(int id);
    logic [7:0]  hop_out;
    logic [31:0] data;
    logic [31:0] expected;
    logic [7:0]  status;
    string       what;
    packets[id].done = 1;
    if (packets[id].kind == EXPECT_ANY)
      return;
    packets_checked++;
    data   = data_of(id);
    status = status_of(id);
    what   = $sformatf("packet %0d (%s hop %0d addr %02h)", id, packets[id].write ? "write" : "read",
                       packets[id].hop, packets[id].addr);
    if (packets[id].hop < NODES || packets[id].hop == HOP_TAKEN)
      hop_out = {packets[id].write, 3'b000, 4'(HOP_TAKEN)};
    else
      hop_out = {packets[id].write, 3'b000, 4'(packets[id].hop - NODES)};
    if (byte_of(id, 0) != hop_out)
      error($sformatf("%s left with header %02h, expected %02h", what, byte_of(id, 0), hop_out));
    if (packets[id].length > 1 && byte_of(id, 1) != 8'(packets[id].addr))
      error($sformatf("%s left with address %02h", what, byte_of(id, 1)));

    // A short packet does no access and leaves as it came, its hop aside
    if (packets[id].length < 7) begin
      for (int index = 2; index < packets[id].length; index++)
        if (byte_of(id, index) != payload(id, index))
          error($sformatf("%s of %0d bytes left with byte %0d %02h, sent as %02h", what, packets[id].length,
                          index, byte_of(id, index), payload(id, index)));
      return;
    end

    // Packets that no node takes pass unchanged
    if (packets[id].hop >= NODES) begin
      if (data != packets[id].data || status != 8'h0)
        error($sformatf("%s reached no node but left with data %08h status %02h", what, data, status));
      return;
    end

    case (packets[id].kind)
      EXPECT_MODEL: begin
        expected = packets[id].answer.data;
        if (status != packets[id].answer.status)
          error($sformatf("%s status %02h, expected %02h", what, status, packets[id].answer.status));
        if ((data & packets[id].answer.mask) != (expected & packets[id].answer.mask))
          error($sformatf("%s data %08h, expected %08h (mask %08h)", what, data, expected,
                          packets[id].answer.mask));
      end
      EXPECT_RESET: begin
        expected = packets[id].write ? packets[id].data : 32'h0;
        if (status != (STATUS_DONE | STATUS_RESET))
          error($sformatf("%s status %02h while the core is in reset", what, status));
        if (data != expected)
          error($sformatf("%s data %08h while the core is in reset, expected %08h", what, data, expected));
      end
      EXPECT_LATE: begin
        expected = packets[id].write ? packets[id].data : 32'h0;
        if (status != STATUS_LATE)
          error($sformatf("%s status %02h with the core clock stopped, expected %02h", what, status, STATUS_LATE));
        if (data != expected)
          error($sformatf("%s data %08h with the core clock stopped, expected %08h", what, data, expected));
      end
      default: begin
        if (!(status inside {STATUS_DONE, STATUS_DONE | STATUS_RESET, STATUS_DONE | STATUS_REFUSED,
                             STATUS_DONE | STATUS_BADADDR, STATUS_LATE}))
          error($sformatf("%s status %02h near a reset edge", what, status));
        if (packets[id].write && data != packets[id].data)
          error($sformatf("%s changed the write data to %08h with status %02h", what, data, status));
        if (!packets[id].write && status != STATUS_DONE && data != 32'h0)
          error($sformatf("%s data %08h with status %02h", what, data, status));
      end
    endcase
  endfunction

  // ==========================================================================
  // Every ring cycle
  // ==========================================================================

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (model != null && enable)
      step();
  end

  function automatic void step();
    int  id;
    int  index;
    bit  ready_to_start;

    // Ring reset: every packet in flight is lost
    if (!ring_rst_n) begin
      if (!reset_seen) begin
        foreach (flight[i])
          packets[flight[i]].lost = 1;
        flight.delete();
        sending      = -1;
        ignore_until = ring_cycle + 3;
      end
      reset_seen  = 1;
      quiet_edges = 0;
    end
    else begin
      reset_seen = 0;
      quiet_edges++;
    end

    // Output side
    if (flight.size() > 0) begin
      id    = flight[0];
      index = int'(ring_cycle - packets[id].entry_ring - RING_LENGTH);
    end
    else begin
      id    = -1;
      index = -1;
    end
    if (id >= 0 && index >= 0 && index < packets[id].length) begin
      if (!ring_out_valid && packets[id].kind != EXPECT_ANY)
        error($sformatf("packet %0d byte %0d missing at ring_out", id, index));
      received[longint'(id) * 8 + index] = ring_out_data;
      if (index == packets[id].length - 1) begin
        void'(flight.pop_front());
        finish_packet(id);
      end
    end
    else if (ring_out_valid && ring_cycle > ignore_until) begin
      error($sformatf("ring_out valid (%02h) with no packet due", ring_out_data));
    end

    // Input side
    if (sending >= 0) begin
      byte_index++;
      if (byte_index < packets[sending].length) begin
        next_valid = 1;
        next_data  = payload(sending, byte_index);
      end
      else begin
        next_valid = 0;
        next_data  = 8'h00;
        sending    = -1;
      end
      return;
    end
    ready_to_start = 0;
    if (waiting.size() > 0) begin
      id = waiting[0];
      if (packets[id].drive_edge >= 0)
        ready_to_start = ring_cycle >= packets[id].drive_edge;
      else
        ready_to_start = ring_rst_n && quiet_edges >= 8;
    end
    if (ready_to_start) begin
      void'(waiting.pop_front());
      start_packet(id);
      flight.push_back(id);
      sending    = id;
      byte_index = 0;
      next_valid = 1;
      next_data  = payload(id, 0);
    end
    else begin
      next_valid = 0;
      next_data  = 8'h00;
    end
  endfunction

  // Driven on the falling edge, away from the edge that samples it
  always @(negedge ring_clk) begin
    ring_in_valid <= next_valid;
    ring_in_data  <= next_data;
  end

endmodule
