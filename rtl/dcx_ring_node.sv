// ============================================================================
// dcx_ring_node.sv : configuration ring node and register bus bridge
// ============================================================================

module dcx_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_ring_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_refused,
  input  logic        reg_badaddr
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Output stage, where the answer is written behind the leaving header, and
  // the header stage while byte 6 is in the input register
  localparam int LAST   = dcx_pkg::RING_DELAY - 1;
  localparam int LAUNCH = 6;

  localparam logic [1:0] TAG_NONE  = 2'd0;
  localparam logic [1:0] TAG_TAKEN = 2'd1;
  localparam logic [1:0] TAG_RESET = 2'd2;
  localparam logic [1:0] TAG_LATE  = 2'd3;

  localparam logic [7:0] STATUS_RESET = 8'h03;
  localparam logic [7:0] STATUS_LATE  = 8'h10;

  localparam logic [3:0] HOP_HERE = 4'd0;
  localparam logic [3:0] HOP_DONE = 4'(dcx_pkg::HOP_TAKEN);

  // ==========================================================================
  // Ring input
  // ==========================================================================

  // The input register and the previous-cycle flag sample the ring even in
  // reset, so that a packet cut by the reset is never seen as a new header.
  logic       in_valid_q;
  logic [7:0] in_data_q;
  logic       prev_valid;
  logic       live;

  always_ff @(posedge ring_clk) begin
    in_valid_q <= in_valid;
    in_data_q  <= in_data;
    prev_valid <= in_valid_q;
    live       <= ring_rst_n;
  end

  // ==========================================================================
  // Header decode
  // ==========================================================================

  logic [LAST:1] line_valid;
  logic [7:0]    line_data [1:LAST];
  logic [1:0]    line_tag  [1:LAST];

  logic          first_byte;
  logic          forward;
  logic [3:0]    hop;
  logic [3:0]    hop_next;
  logic          take;
  logic [7:0]    entry_data;

  assign first_byte = in_valid_q & !prev_valid & live;
  assign forward    = in_valid_q & (first_byte | line_valid[1]);

  assign hop      = in_data_q[3:0];
  assign take     = first_byte & (hop == HOP_HERE);
  assign hop_next = ((hop == HOP_HERE) | (hop == HOP_DONE)) ? HOP_DONE : (hop - 4'd1);

  assign entry_data = first_byte ? {in_data_q[7:4], hop_next} : in_data_q;

  // ==========================================================================
  // Access launch
  // ==========================================================================

  logic       req;
  logic [1:0] ack_seen;
  logic       handshake_idle;
  logic       packet_whole;
  logic       launch_taken;
  logic       launch;
  logic [1:0] launch_tag;

  assign handshake_idle = !req & (ack_seen == 2'b00);

  // Bytes 1 to 6 follow the header without a gap
  assign packet_whole = (&line_valid[LAUNCH-1:1]) & in_valid_q;
  assign launch_taken = (line_tag[LAUNCH] == TAG_TAKEN);
  assign launch       = launch_taken & packet_whole & core_rst_ring_n & handshake_idle;

  always_comb begin
    if (!packet_whole) begin
      launch_tag = TAG_NONE;
    end else if (!core_rst_ring_n) begin
      launch_tag = TAG_RESET;
    end else if (!handshake_idle) begin
      launch_tag = TAG_LATE;
    end else begin
      launch_tag = TAG_TAKEN;
    end
  end

  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_tag;

  // Each request carries a tag bit, and the bus side acknowledges on the line
  // of that tag, so an answer to a withdrawn request is never taken for the
  // next one.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_tag <= 1'b0;
    end else if (launch) begin
      access_tag <= !access_tag;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch) begin
      access_write <= line_data[LAUNCH][7];
      access_addr  <= line_data[LAUNCH-1];
      access_wdata <= {line_data[1], line_data[2], line_data[3], line_data[4]};
    end
  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  logic [1:0]  answer_ack;
  logic [31:0] answer_rdata;
  logic        answer_refused;
  logic        answer_badaddr;
  logic        answer_match;

  logic        load;
  logic        load_asked;
  logic        abort;
  logic        capture;
  logic        reset_drop;

  logic        answered;
  logic        answer_reset;
  logic [31:0] answer_data;
  logic        answer_refused_seen;
  logic        answer_badaddr_seen;

  dcx_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   (answer_ack),
    .q   (ack_seen)
  );

  assign load       = (line_tag[LAST] != TAG_NONE);
  assign load_asked = (line_tag[LAST] == TAG_TAKEN);

  // A request still open when its packet leaves is withdrawn, and a later
  // answer to it is never taken because req is low by then.
  assign abort = load_asked & !answered;

  // The next request is launched up to one cycle before the previous packet
  // takes its answer. A core reset can end that request at once, so it waits
  // for the answer slot to be free. A real answer needs at least three cycles
  // and never meets this case.
  assign answer_match = ack_seen[access_tag];
  assign capture      = req & !abort & answer_match;
  assign reset_drop   = req & !answered & !abort & !answer_match & !core_rst_ring_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req          <= 1'b0;
      answered     <= 1'b0;
      answer_reset <= 1'b0;
    end else begin
      if (launch) begin
        req <= 1'b1;
      end else if (abort | capture | reset_drop) begin
        req <= 1'b0;
      end

      if (capture | reset_drop) begin
        answered     <= 1'b1;
        answer_reset <= reset_drop;
      end else if (load_asked) begin
        answered <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      answer_data         <= answer_rdata;
      answer_refused_seen <= answer_refused;
      answer_badaddr_seen <= answer_badaddr;
    end
  end

  // ==========================================================================
  // Status and read data
  // ==========================================================================

  logic        packet_read;
  logic        answer_good;
  logic        answer_late;
  logic        answer_in_reset;
  logic [7:0]  status;
  logic [31:0] read_data;

  assign packet_read     = !line_data[LAST][7];
  assign answer_good     = load_asked & answered & !answer_reset;
  assign answer_late     = (line_tag[LAST] == TAG_LATE) | abort;
  assign answer_in_reset = (line_tag[LAST] == TAG_RESET) | (load_asked & answered & answer_reset);

  always_comb begin
    if (answer_in_reset) begin
      status = STATUS_RESET;
    end else if (answer_late) begin
      status = STATUS_LATE;
    end else begin
      status = {4'd0, answer_badaddr_seen, answer_refused_seen, 1'b0, 1'b1};
    end
  end

  assign read_data = answer_good ? answer_data : 32'd0;

  // ==========================================================================
  // Delay line
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      line_valid <= '0;
      for (int stage = 1; stage <= LAST; stage++) begin
        line_tag[stage] <= TAG_NONE;
      end
    end else begin
      line_valid[1] <= forward;
      line_tag[1]   <= take ? TAG_TAKEN : TAG_NONE;
      for (int stage = 2; stage <= LAST; stage++) begin
        line_valid[stage] <= line_valid[stage-1];
        line_tag[stage]   <= line_tag[stage-1];
      end
      if (launch_taken) begin
        line_tag[LAUNCH+1] <= launch_tag;
      end
    end
  end

  // Header rewrite at entry, answer written behind the outgoing header
  always_ff @(posedge ring_clk) begin
    line_data[1] <= entry_data;
    for (int stage = 2; stage < LAST; stage++) begin
      line_data[stage] <= line_data[stage-1];
    end

    if (load & packet_read) begin
      line_data[LAST-1] <= read_data[7:0];
      line_data[LAST-2] <= read_data[15:8];
      line_data[LAST-3] <= read_data[23:16];
      line_data[LAST-4] <= read_data[31:24];
    end

    if (load) begin
      line_data[LAST-5] <= status;
    end
  end

  // Output byte is zero while idle
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n | !line_valid[LAST-1]) begin
      line_data[LAST] <= 8'd0;
    end else begin
      line_data[LAST] <= line_data[LAST-1];
    end
  end

  assign out_valid = line_valid[LAST];
  assign out_data  = line_data[LAST];

  // ==========================================================================
  // Register bus side
  // ==========================================================================

  logic req_seen;
  logic armed;
  logic sampling;
  logic reg_tag;

  dcx_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  // After its own reset the bus side waits for req to be seen low, so a
  // request raised before the reset is never carried out after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      reg_valid     <= 1'b0;
      sampling      <= 1'b0;
      answer_ack    <= 2'b00;
    end else begin
      armed         <= !req_seen & !reg_valid & !sampling;
      reg_valid     <= armed & req_seen;
      sampling      <= reg_valid;
      answer_ack[0] <= (sampling & !reg_tag) | (answer_ack[0] & req_seen);
      answer_ack[1] <= (sampling & reg_tag) | (answer_ack[1] & req_seen);
    end
  end

  // Access fields are stable while req is high
  always_ff @(posedge clk) begin
    if (armed & req_seen) begin
      reg_write <= access_write;
      reg_addr  <= access_addr;
      reg_wdata <= access_wdata;
      reg_tag   <= access_tag;
    end
  end

  // Answer holds through a core reset, because ack may still be crossing
  always_ff @(posedge clk) begin
    if (sampling) begin
      answer_rdata   <= reg_rdata;
      answer_refused <= reg_refused;
      answer_badaddr <= reg_badaddr;
    end
  end

endmodule
