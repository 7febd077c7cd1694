// ============================================================================
// dcx_slot_ctrl.sv : slot state, fill level and crossbar ready
// ============================================================================

module dcx_slot_ctrl
  import dcx_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                accept_allowed,

  input  logic                sl_active,
  input  logic                apply,
  input  logic [SIZE_W-1:0]   bank_count,

  // Buffer events
  input  logic                beat,
  input  logic                commit,
  input  logic                flush,
  input  logic                read_request,
  input  logic                read_skip,
  input  logic                reader_drained,

  output logic                live,
  output logic                active,
  output logic [LEVEL_W-1:0]  level,
  output logic                words_ready,
  output logic                level_half,
  output logic                level_lone,
  output logic                xb_ready
);

  // ==========================================================================
  // Live state
  // ==========================================================================

  // A slot goes live at the boundary after it is requested, and is released
  // at the first boundary after the request ends at which it holds no pixel
  // beyond those already taken by the raster.
  logic empty;

  assign empty = (level == '0) & reader_drained;

  // active is the port flop of sl_active, so it has no reset
  always_ff @(posedge clk) begin
    active <= sl_active;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 1'b0;
    end else if (apply) begin
      live <= live ? (active | !empty) : active;
    end
  end

  // ==========================================================================
  // Fill
  // ==========================================================================

  // level counts pixels from the input stage until their word is read or
  // skipped. A lone beat is written as a padded half word only when it is
  // all the slot holds, so that half word is always the next one read.
  logic [LEVEL_W-1:0] level_next;
  logic [LEVEL_W-1:0] read_pixels;
  logic [10:0]        word_count;
  logic               word_taken;

  assign word_taken  = read_request | read_skip;
  assign read_pixels = !word_taken ? 13'd0 : (level_half ? 13'd2 : 13'd4);
  assign level_next  = level + (beat ? 13'd2 : 13'd0) - read_pixels;
  assign level_lone  = (level == 13'd2);
  assign words_ready = (word_count != 11'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      level      <= '0;
      word_count <= '0;
      level_half <= 1'b0;
    end else begin
      level      <= level_next;
      word_count <= word_count + 11'(commit) - 11'(word_taken);
      if (flush) begin
        level_half <= 1'b1;
      end else if (word_taken) begin
        level_half <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Room for four beats: level after this cycle plus 8 pixels within the
  // slot's banks
  logic [LEVEL_W-1:0] ready_limit;

  always_comb begin
    case (bank_count)
      3'd1:    ready_limit = 13'd1016;
      3'd2:    ready_limit = 13'd2040;
      3'd3:    ready_limit = 13'd3064;
      3'd4:    ready_limit = 13'd4088;
      default: ready_limit = 13'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xb_ready <= 1'b0;
    end else begin
      xb_ready <= accept_allowed & live & (bank_count != 3'd0) & (level_next <= ready_limit);
    end
  end

endmodule
