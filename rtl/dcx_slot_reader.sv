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
  input  logic                      take,
  input  logic                      show,

  // Plane alpha
  input  logic                      apply,
  input  logic                      table_load,
  input  logic [7:0]                slot_alpha,

  // Bank reads
  output logic                      read_request,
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

  // One read at most every four cycles, which keeps each bank at most three
  // quarters busy and lets a parked write go in the next cycle.
  assign held_words   = 2'(word_valid[0]) + 2'(word_valid[1]) + 2'(fetch_wait) + 2'(fetch_land);
  assign read_request = live & words_ready & (held_words < 2'd2) & (gap == 2'd0);
  assign read_bank    = bank_order[SLOT_W*32'(read_entry) +: SLOT_W];
  assign entry_next   = (32'(read_entry) + 1 == 32'(bank_count)) ? 2'd0 : (read_entry + 2'd1);

  always_ff @(posedge clk) begin
    if (rst | !live) begin
      read_entry <= 2'd0;
      read_addr  <= 8'd0;
      gap        <= 2'd0;
    end else if (read_request) begin
      read_addr <= read_addr + 8'd1;
      gap       <= 2'd3;
      if (read_addr == 8'hFF) begin
        read_entry <= entry_next;
      end
    end else if (gap != 2'd0) begin
      gap <= gap - 2'd1;
    end
  end

  // Request flops, macro, then the data lands two cycles after the request
  always_ff @(posedge clk) begin
    if (rst | !live) begin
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

  // A strobe with no pixel ready is an underrun, and the slot owes a pixel.
  // Owed pixels are dropped as they arrive, one a cycle, so the plane stays
  // aligned to its frame. While pixels are owed, a strobe drops one stale
  // pixel and is itself an underrun.
  logic        available;
  logic        owing;
  logic        pop;
  logic        word_end;
  logic        shown;
  logic [31:0] head_pixel;
  logic [23:0] debt;

  assign available  = word_valid[head];
  assign owing      = (debt != 24'd0);
  assign pop        = available & (strobe | owing);
  assign word_end   = (index == (word_half[head] ? 2'd1 : 2'd3));
  assign shown      = strobe & visible & available & !owing;
  assign head_pixel = head ? word1_data[32*index +: 32] : word0_data[32*index +: 32];

  always_ff @(posedge clk) begin
    if (rst | !live) begin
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
        if (word_end) begin
          word_valid[head] <= 1'b0;
          head             <= !head;
          index            <= 2'd0;
        end else begin
          index <= index + 2'd1;
        end
      end

      if (strobe & !available) begin
        debt <= debt + 24'd1;
      end else if (!strobe & owing & available) begin
        debt <= debt - 24'd1;
      end
    end
  end

  assign drained = (word_valid == 2'b00) & !fetch_wait & !fetch_land;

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
      underrun <= strobe & (owing | !available);
    end
  end

endmodule
