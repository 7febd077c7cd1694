// ============================================================================
// dcx_slot_window.sv : slot rectangle, pixel take and wait report
// ============================================================================

module dcx_slot_window
  import dcx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  apply,

  // Staged geometry
  input  logic [2*COORD_W-1:0]  slot_pos,
  input  logic [2*COORD_W-1:0]  slot_size,
  input  logic [2*COORD_W-1:0]  v_timing,

  // Raster
  input  logic [COORD_W-1:0]    h_count,
  input  logic [COORD_W-1:0]    v_count,
  input  logic                  live,

  // Wait products
  input  logic                  engine_run,
  input  logic                  engine_first,
  input  logic                  engine_horner,
  input  logic                  engine_add_x,
  input  logic                  engine_bit,
  input  logic [24:0]           since_boundary,
  input  logic [24:0]           frame_last,

  output logic                  take_next,
  output logic                  take,
  output logic [WAIT_W-1:0]     fl_wait
);

  localparam logic [WAIT_W-1:0] WAIT_MAX = '1;

  // ==========================================================================
  // Applied geometry
  // ==========================================================================

  logic               apply_clk;
  logic [COORD_W-1:0] x_first;
  logic [COORD_W-1:0] y_first;
  logic [COORD_W:0]   x_last;
  logic [COORD_W:0]   y_last;
  logic               empty;
  logic [COORD_W:0]   lines_ahead;

  dcx_clock_gate u_apply_gate (
    .clk     (clk),
    .en      (apply),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (apply_clk)
  );

  // lines_ahead counts the lines from the boundary to the plane's first line.
  // A plane that starts in the blanking below the boundary is reached in the
  // same frame, any other in the next.
  logic             starts_below;
  logic [COORD_W:0] lines_same_frame;
  logic [COORD_W:0] lines_next_frame;

  assign starts_below     = (slot_pos[23:12] >= v_timing[11:0]);
  assign lines_same_frame = {1'b0, slot_pos[23:12]} - {1'b0, v_timing[11:0]};
  assign lines_next_frame = {1'b0, v_timing[23:12]} - {1'b0, v_timing[11:0]} + {1'b0, slot_pos[23:12]};

  always_ff @(posedge apply_clk) begin
    x_first     <= slot_pos[11:0];
    y_first     <= slot_pos[23:12];
    x_last      <= {1'b0, slot_pos[11:0]} + {1'b0, slot_size[11:0]} - 13'd1;
    y_last      <= {1'b0, slot_pos[23:12]} + {1'b0, slot_size[23:12]} - 13'd1;
    empty       <= (slot_size[11:0] == 12'd0) | (slot_size[23:12] == 12'd0);
    lines_ahead <= starts_below ? lines_same_frame : lines_next_frame;
  end

  // ==========================================================================
  // Rectangle
  // ==========================================================================

  logic right_of_first;
  logic left_of_last;
  logic below_first;
  logic above_last;
  logic on_first_line;
  logic on_last_line;
  logic in_rectangle;
  logic between;

  assign right_of_first = (h_count >= x_first);
  assign left_of_last   = ({1'b0, h_count} <= x_last);
  assign below_first    = (v_count >= y_first);
  assign above_last     = ({1'b0, v_count} <= y_last);
  assign on_first_line  = (v_count == y_first);
  assign on_last_line   = ({1'b0, v_count} == y_last);

  // Pixels are taken at every raster position inside the rectangle, blanking
  // included, so a plane clipped by the active area keeps its frame length.
  assign in_rectangle  = !empty & right_of_first & left_of_last & below_first & above_last;
  assign take_next     = live & in_rectangle;
  assign between = !empty & below_first & (!on_first_line | right_of_first)
                 & above_last & (!on_last_line | left_of_last);

  // ==========================================================================
  // Wait counter
  // ==========================================================================

  // remaining counts down to the plane's first pixel and reloads with the
  // frame period there. After each boundary it is formed again from the
  // applied values, so fl_wait reads 4095 for the 14 cycles this takes.
  logic [24:0] remaining;
  logic [24:0] operand_base;
  logic [24:0] operand_add;
  logic [24:0] remaining_sum;

  always_comb begin
    operand_base = remaining;
    operand_add  = '1;
    if (engine_horner) begin
      operand_base = engine_first ? 25'd0 : {remaining[23:0], 1'b0};
      operand_add  = engine_bit ? {12'd0, lines_ahead} : 25'd0;
    end else if (engine_add_x) begin
      operand_add = {13'd0, x_first};
    end else if (engine_run) begin
      operand_add = ~since_boundary;
    end
  end

  assign remaining_sum = operand_base + operand_add;

  always_ff @(posedge clk) begin
    if (!engine_run & (remaining == 25'd0)) begin
      remaining <= frame_last;
    end else begin
      remaining <= remaining_sum;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic              shown;
  logic              in_plane;
  logic [WAIT_W-1:0] wait_near;

  always_ff @(posedge clk) begin
    if (rst) begin
      take      <= 1'b0;
      shown     <= 1'b0;
      in_plane  <= 1'b0;
      wait_near <= WAIT_MAX;
    end else begin
      take      <= take_next;
      shown     <= live & !empty;
      in_plane  <= between;
      wait_near <= (engine_run | (|remaining[24:12])) ? WAIT_MAX : remaining[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fl_wait <= WAIT_MAX;
    end else if (!shown) begin
      fl_wait <= WAIT_MAX;
    end else if (in_plane) begin
      fl_wait <= '0;
    end else begin
      fl_wait <= wait_near;
    end
  end

endmodule
