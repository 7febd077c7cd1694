// ============================================================================
// dcx_write_packer.sv : crossbar input stage and line-buffer write packer
// ============================================================================

module dcx_write_packer
  import dcx_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    test_en,

  // Crossbar lanes
  input  logic [LANES-1:0]                        xb_valid,
  input  logic [SLOT_W*LANES-1:0]                 xb_slot,
  input  logic [64*LANES-1:0]                     xb_data,

  // Slot state
  input  logic [PLANES_PER_HEAD-1:0]              slot_live,
  input  logic [PLANES_PER_HEAD-1:0]              slot_lone,
  input  logic [3*BANKS-1:0]                      bank_map,
  input  logic [SLOT_W*BANKS*PLANES_PER_HEAD-1:0] bank_order,
  input  logic [SIZE_W*PLANES_PER_HEAD-1:0]       bank_count,

  // Bank writes
  output logic [BANKS-1:0]                        write_request,
  output logic [8*BANKS-1:0]                      write_addr,
  output logic [128*BANKS-1:0]                    write_data,
  input  logic [BANKS-1:0]                        write_grant,

  // Accounting
  output logic [PLANES_PER_HEAD-1:0]              slot_beat,
  output logic [PLANES_PER_HEAD-1:0]              slot_flush,
  output logic [PLANES_PER_HEAD-1:0]              slot_commit
);

  localparam int S = PLANES_PER_HEAD;
  localparam int L = LANES;

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic [L-1:0]        lane_valid;
  logic [SLOT_W*L-1:0] lane_slot;
  logic [64*L-1:0]     lane_data;

  // The port flops have no reset, so every pin goes straight to a D input.
  // A beat is only taken by a live slot, and no slot is live in reset.
  always_ff @(posedge clk) begin
    lane_valid <= xb_valid;
    lane_slot  <= xb_slot;
    lane_data  <= xb_data;
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  // A beat for a slot that is not live, or has no bank, is dropped. Each
  // slot takes its beat from the lowest lane that carries one.
  logic [L-1:0]      lane_pick  [S];
  logic [SLOT_W-1:0] write_bank [S];
  logic [1:0]        write_entry [S];
  logic [7:0]        write_word [S];
  logic [S-1:0]      half_held;
  logic [S-1:0]      half_wait;
  logic [S-1:0]      store_half;
  logic [S-1:0]      word_done;

  for (genvar slot = 0; slot < S; slot++) begin : g_slot
    logic [L-1:0]      lane_hit;
    logic [SIZE_W-1:0] size;
    logic              last_word;
    logic [1:0]        entry_next;

    assign size = bank_count[SIZE_W*slot +: SIZE_W];

    always_comb begin
      for (int lane = 0; lane < L; lane++) begin
        lane_hit[lane] = lane_valid[lane] & (lane_slot[SLOT_W*lane +: SLOT_W] == SLOT_W'(slot));
      end
    end

    assign lane_pick[slot] = lane_hit & ~(lane_hit - 1'b1);
    assign slot_beat[slot] = slot_live[slot] & (size != '0) & (|lane_hit);

    assign write_bank[slot] = bank_order[SLOT_W*(BANKS*slot + 32'(write_entry[slot])) +: SLOT_W];

    // A first beat whose partner is two cycles late while the slot holds
    // nothing else is written out as a padded half word, so the reader never
    // waits on a beat that has arrived. The next beat starts a new word. The
    // wait keeps a stream that arrives every other cycle in whole words.
    assign slot_flush[slot] = half_held[slot] & half_wait[slot] & !slot_beat[slot] & slot_live[slot]
                            & slot_lone[slot];

    assign store_half[slot] = !half_held[slot] & slot_beat[slot];
    assign word_done[slot]  = half_held[slot] & slot_beat[slot] | slot_flush[slot];

    assign last_word  = (write_word[slot] == 8'hFF);
    assign entry_next = (32'(write_entry[slot]) + 1 == 32'(size)) ? 2'd0 : (write_entry[slot] + 2'd1);

    always_ff @(posedge clk) begin
      if (rst | !slot_live[slot]) begin
        half_wait[slot]   <= 1'b0;
        half_held[slot]   <= 1'b0;
        write_entry[slot] <= 2'd0;
        write_word[slot]  <= 8'd0;
      end else if (store_half[slot]) begin
        half_wait[slot] <= 1'b0;
        half_held[slot] <= 1'b1;
      end else if (word_done[slot]) begin
        half_wait[slot]  <= 1'b0;
        half_held[slot]  <= 1'b0;
        write_word[slot] <= write_word[slot] + 8'd1;
        if (last_word) begin
          write_entry[slot] <= entry_next;
        end
      end else begin
        half_wait[slot] <= half_held[slot];
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [S-1:0] commit_next;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [S-1:0]  target;
    logic          half_load;
    logic          word_new;
    logic [L-1:0]  lane_route;
    logic [63:0]   beat_data;
    logic [7:0]    word_addr;
    logic [63:0]   half_data;
    logic          held_valid;
    logic [63:0]   held_data;
    logic [7:0]    held_addr;
    logic          lose;
    logic          half_clk;
    logic          held_clk;

    always_comb begin
      for (int slot = 0; slot < S; slot++) begin
        target[slot] = (write_bank[slot] == SLOT_W'(bank));
      end
    end

    assign half_load = |(target & store_half);
    assign word_new  = |(target & word_done);

    always_comb begin
      lane_route = '0;
      word_addr  = '0;
      for (int slot = 0; slot < S; slot++) begin
        if (target[slot] & slot_beat[slot]) begin
          lane_route = lane_route | lane_pick[slot];
        end
        if (target[slot] & word_done[slot]) begin
          word_addr = word_addr | write_word[slot];
        end
      end
    end

    always_comb begin
      beat_data = '0;
      for (int lane = 0; lane < L; lane++) begin
        if (lane_route[lane]) begin
          beat_data = beat_data | lane_data[64*lane +: 64];
        end
      end
    end

    // A word that loses to a read keeps its first half in place and parks
    // its second half here. Reads of one slot are at least two cycles apart,
    // so the parked word is always written in the next cycle, before the next
    // word of the slot can complete and before its next beat overwrites the
    // half.
    assign lose = word_new & !write_grant[bank];

    dcx_clock_gate u_half_gate (
      .clk     (clk),
      .en      (half_load),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (half_clk)
    );

    dcx_clock_gate u_held_gate (
      .clk     (clk),
      .en      (lose),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge half_clk) begin
      half_data <= beat_data;
    end

    always_ff @(posedge held_clk) begin
      held_data <= beat_data;
      held_addr <= word_addr;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= lose | held_valid & !write_grant[bank];
      end
    end

    assign write_request[bank]            = held_valid | word_new;
    assign write_addr[8*bank +: 8]        = held_valid ? held_addr : word_addr;
    assign write_data[128*bank +: 128]    = {held_valid ? held_data : beat_data, half_data};
  end

  // ==========================================================================
  // Commits
  // ==========================================================================

  // Registered, so a word becomes readable one cycle after it is written
  always_comb begin
    commit_next = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < S; slot++) begin
        if (write_grant[bank] & bank_map[3*bank+2] & (bank_map[3*bank +: 2] == SLOT_W'(slot))) begin
          commit_next[slot] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_commit <= '0;
    end else begin
      slot_commit <= commit_next;
    end
  end

endmodule
