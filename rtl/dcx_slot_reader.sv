// ============================================================================
// dcx_slot_reader.sv : slot read engine and effective alpha
// ============================================================================

module dcx_slot_reader
  import dcx_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_en,

  // Slot state
  input  logic                      live,
  input  logic                      words_ready,
  input  logic                      level_half,
  input  logic [SLOT_W*BANKS-1:0]   bank_order,
  input  logic [SIZE_W-1:0]         bank_count,

  // Raster strobes, one cycle after the counters
  input  logic                      take_next,
  input  logic                      take,
  input  logic                      show,

  // Plane alpha
  input  logic                      apply,
  input  logic                      table_load,
  input  logic [7:0]                slot_alpha,

  // Bank reads
  output logic                      read_request,
  output logic                      read_skip,
  output logic [SLOT_W-1:0]         read_bank,
  output logic [7:0]                read_addr,
  input  logic [128*BANKS-1:0]      bank_rdata,

  output logic                      drained,
  output logic                      underrun,
  output logic [29:0]               pixel,
  output logic [8:0]                weight
);

  // Slot s blends at layer s, two stages above slot s-1
  localparam int DELAY = 1 + 2 * SLOT;

  // ==========================================================================
  // Strobe delay
  // ==========================================================================

  logic [DELAY:0] take_line;
  logic [DELAY:0] show_line;
  logic           strobe;
  logic           visible;

  assign take_line[0] = take;
  assign show_line[0] = show;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_line[DELAY:1] <= '0;
      show_line[DELAY:1] <= '0;
    end else begin
      take_line[DELAY:1] <= take_line[DELAY-1:0];
      show_line[DELAY:1] <= show_line[DELAY-1:0];
    end
  end

  assign strobe  = take_line[DELAY];
  assign visible = show_line[DELAY];

  // After a release the strobes of pixels taken before the boundary still
  // pop, so the slot's state clears only once they have passed.
  logic clear;

  assign clear = rst | !live & !(|take_line);

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic [1:0]        read_entry;
  logic [1:0]        gap;
  logic [1:0]        entry_next;
  logic              fetch_wait;
  logic [SLOT_W-1:0] wait_bank;
  logic              wait_half;
  logic              fetch_land;
  logic [SLOT_W-1:0] land_bank;
  logic              land_half;
  logic [1:0]        word_valid;
  logic [1:0]        held_words;
  logic              read_room;
  logic              pop;
  logic [4:0]        held_pixels;
  logic [23:0]       debt;
  logic [24:0]       skip_limit;

  // Reads are at least two cycles apart, so a write that loses to a read
  // goes in the next cycle. A word whose pixels are all owed is skipped
  // without a read, so a slot in debt catches up at the rate its pixels
  // arrive. The head word's last pop frees its room in the same cycle,
  // because a half word behind it covers only two of the three cycles that
  // a read takes to land.
  assign held_words   = 2'(word_valid[0]) + 2'(word_valid[1]) + 2'(fetch_wait) + 2'(fetch_land);
  assign read_room    = ({1'b0, held_words} < 3'd2 + 3'(pop));
  assign skip_limit   = 25'(held_pixels) + (level_half ? 25'd2 : 25'd4);
  assign read_skip    = live & words_ready & ({1'b0, debt} >= skip_limit);
  assign read_request = live & words_ready & !read_skip & read_room & (gap == 2'd0);
  assign read_bank    = bank_order[SLOT_W*32'(read_entry) +: SLOT_W];
  assign entry_next   = (32'(read_entry) + 1 == 32'(bank_count)) ? 2'd0 : (read_entry + 2'd1);

  always_ff @(posedge clk) begin
    if (clear) begin
      read_entry <= 2'd0;
      read_addr  <= 8'd0;
      gap        <= 2'd0;
    end else begin
      if (read_request | read_skip) begin
        read_addr <= read_addr + 8'd1;
        if (read_addr == 8'hFF) begin
          read_entry <= entry_next;
        end
      end

      if (read_request) begin
        gap <= 2'd1;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  // Request flops, macro, then the data lands two cycles after the request
  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_wait <= 1'b0;
      fetch_land <= 1'b0;
    end else begin
      fetch_wait <= read_request;
      fetch_land <= fetch_wait;
    end
  end

  always_ff @(posedge clk) begin
    wait_bank <= read_bank;
    wait_half <= level_half;
    land_bank <= wait_bank;
    land_half <= wait_half;
  end

  // ==========================================================================
  // Prefetch words
  // ==========================================================================

  logic [127:0] land_data;
  logic [127:0] word0_data;
  logic [127:0] word1_data;
  logic [1:0]   word_half;
  logic         head;
  logic         tail;
  logic [1:0]   index;
  logic [1:0]   land_into;
  logic         word0_clk;
  logic         word1_clk;

  always_comb begin
    land_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (land_bank == SLOT_W'(bank)) begin
        land_data = bank_rdata[128*bank +: 128];
      end
    end
  end

  assign land_into[0] = fetch_land & !tail;
  assign land_into[1] = fetch_land & tail;

  dcx_clock_gate u_word0_gate (
    .clk     (clk),
    .en      (land_into[0]),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (word0_clk)
  );

  dcx_clock_gate u_word1_gate (
    .clk     (clk),
    .en      (land_into[1]),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (word1_clk)
  );

  always_ff @(posedge word0_clk) begin
    word0_data <= land_data;
  end

  always_ff @(posedge word1_clk) begin
    word1_data <= land_data;
  end

  // ==========================================================================
  // Pixel pop
  // ==========================================================================

  // A strobe whose pixel has not arrived is an underrun, and the slot owes a
  // pixel. Owed pixels are dropped as they arrive, a word or the rest of one
  // a cycle, and the pixel of a strobe that comes while pixels are owed lies
  // that many places behind the head.
  logic        available;
  logic [2:0]  word_size;
  logic [2:0]  rest;
  logic        drop_word;
  logic        hit;
  logic [2:0]  advance;
  logic [1:0]  pick;
  logic        shown;
  logic [4:0]  pending;
  logic [4:0]  queued;
  logic [23:0] skipped;
  logic [31:0] head_pixel;

  assign available = word_valid[head];
  assign word_size = word_half[head] ? 3'd2 : 3'd4;
  assign rest      = word_size - 3'(index);
  assign drop_word = available & (debt >= 24'(rest));
  assign hit       = strobe & available & !drop_word;
  assign pick      = index + debt[1:0];
  assign advance   = 3'(index) + 3'(debt[1:0]) + 3'(strobe);
  assign pop       = drop_word | available & (advance == word_size);
  assign shown     = hit & visible;

  assign head_pixel = head ? word1_data[32*pick +: 32] : word0_data[32*pick +: 32];

  // Pixels held ahead of the banks
  assign queued = (word_valid[!head] ? (word_half[!head] ? 5'd2 : 5'd4) : 5'd0)
                + (fetch_wait ? (wait_half ? 5'd2 : 5'd4) : 5'd0)
                + (fetch_land ? (land_half ? 5'd2 : 5'd4) : 5'd0);
  assign held_pixels = (available ? 5'(rest) : 5'd0) + queued;
  assign skipped     = !read_skip ? 24'd0 : (level_half ? 24'd2 : 24'd4);

  always_ff @(posedge clk) begin
    if (clear) begin
      word_valid <= 2'b00;
      word_half  <= 2'b00;
      head       <= 1'b0;
      tail       <= 1'b0;
      index      <= 2'd0;
      debt       <= 24'd0;
    end else begin
      if (fetch_land) begin
        word_valid[tail] <= 1'b1;
        word_half[tail]  <= land_half;
        tail             <= !tail;
      end

      if (pop) begin
        word_valid[head] <= 1'b0;
        head             <= !head;
        index            <= 2'd0;
      end else if (available) begin
        index <= advance[1:0];
      end

      // A skip needs more debt than the pixels held, so it never meets a hit
      if (drop_word) begin
        debt <= debt - 24'(rest) - skipped + 24'(strobe);
      end else if (available) begin
        debt <= 24'd0;
      end else begin
        debt <= debt - skipped + 24'(strobe);
      end
    end
  end

  // The slot holds nothing beyond the pixels of the strobes still in its line
  // and the pixels it owes.
  always_comb begin
    pending = 5'(take_next);
    for (int stage = 0; stage <= DELAY; stage++) begin
      pending = pending + 5'(take_line[stage]);
    end
  end

  assign drained = ({20'd0, held_pixels} <= 25'(pending) + 25'(debt));

  // ==========================================================================
  // Effective alpha
  // ==========================================================================

  // The weight table holds w for A = 1 to 3, and A = 0 is clear. It loads
  // when the first pixel after the boundary reaches this slot.
  logic [7:0]  plane_alpha;
  logic [15:0] alpha_product;
  logic [7:0]  alpha_three;
  logic [8:0]  weight_table [1:3];
  logic        alpha_clk;
  logic        table_clk;

  dcx_clock_gate u_alpha_gate (
    .clk     (clk),
    .en      (apply),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (alpha_clk)
  );

  dcx_clock_gate u_table_gate (
    .clk     (clk),
    .en      (table_load),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge alpha_clk) begin
    plane_alpha <= slot_alpha;
  end

  always_ff @(posedge clk) begin
    alpha_product <= {8'd0, plane_alpha} * 16'd171;
  end

  assign alpha_three = 8'(({1'b0, alpha_product} + {alpha_product, 1'b0}) >> 9);

  always_ff @(posedge table_clk) begin
    weight_table[1] <= {2'd0, alpha_product[15:9]};
    weight_table[2] <= {1'b0, alpha_product[15:8]} + 9'(alpha_product[15]);
    weight_table[3] <= {1'b0, alpha_three} + 9'(alpha_three[7]);
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  logic [8:0] head_weight;

  always_comb begin
    case (head_pixel[31:30])
      2'd1:    head_weight = weight_table[1];
      2'd2:    head_weight = weight_table[2];
      2'd3:    head_weight = weight_table[3];
      default: head_weight = 9'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel    <= '0;
      weight   <= '0;
      underrun <= 1'b0;
    end else begin
      pixel    <= shown ? head_pixel[29:0] : 30'd0;
      weight   <= shown ? head_weight : 9'd0;
      underrun <= strobe & !hit;
    end
  end

endmodule
