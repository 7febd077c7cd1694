// ============================================================================
// dcx_timing_gen.sv : raster counters, frame boundary and sync flags
// ============================================================================

module dcx_timing_gen
  import dcx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  // Staged timing
  input  logic [2*COORD_W-1:0]  h_timing,
  input  logic [2*COORD_W-1:0]  v_timing,
  input  logic [2*COORD_W-1:0]  h_sync,
  input  logic [2*COORD_W-1:0]  v_sync,

  // Frame boundary
  output logic                  apply,
  output logic                  frame,

  // Raster
  output logic [COORD_W-1:0]    h_count,
  output logic [COORD_W-1:0]    v_count,
  output logic                  video_active,
  output logic                  video_hsync,
  output logic                  video_vsync,
  output logic                  video_boundary,

  // Wait products
  output logic                  engine_run,
  output logic                  engine_first,
  output logic                  engine_horner,
  output logic                  engine_add_x,
  output logic                  engine_bit,
  output logic [24:0]           since_boundary,
  output logic [24:0]           frame_last
);

  localparam logic [3:0] HORNER_STEPS = 4'd12;
  localparam logic [3:0] LAST_STEP    = 4'd13;

  // ==========================================================================
  // Applied timing
  // ==========================================================================

  logic               apply_clk;
  logic [COORD_W-1:0] h_active;
  logic [COORD_W-1:0] h_last;
  logic [COORD_W-1:0] h_total;
  logic [COORD_W-1:0] v_active;
  logic [COORD_W-1:0] v_active_last;
  logic [COORD_W-1:0] v_last;
  logic [COORD_W-1:0] v_total;
  logic [COORD_W-1:0] hsync_first;
  logic [COORD_W-1:0] hsync_last;
  logic [COORD_W-1:0] vsync_first;
  logic [COORD_W-1:0] vsync_last;

  dcx_clock_gate u_apply_gate (
    .clk     (clk),
    .en      (apply),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (apply_clk)
  );

  // Values are taken again at the first boundary after reset, so reset
  // leaves them alone.
  always_ff @(posedge apply_clk) begin
    h_active      <= h_timing[11:0];
    h_total       <= h_timing[23:12];
    h_last        <= h_timing[23:12] - 12'd1;
    v_active      <= v_timing[11:0];
    v_active_last <= v_timing[11:0] - 12'd1;
    v_total       <= v_timing[23:12];
    v_last        <= v_timing[23:12] - 12'd1;
    hsync_first   <= h_sync[11:0];
    hsync_last    <= h_sync[23:12];
    vsync_first   <= v_sync[11:0];
    vsync_last    <= v_sync[23:12];
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic starting;
  logic line_end;

  // The raster starts at a frame boundary after reset and after a switch
  assign line_end = (h_count == h_last);
  assign apply    = starting | (line_end & (v_count == v_active_last));

  always_ff @(posedge clk) begin
    if (rst) begin
      starting <= 1'b1;
      frame    <= 1'b0;
      h_count  <= '0;
      v_count  <= '0;
    end else begin
      starting <= 1'b0;
      frame    <= apply;
      if (apply) begin
        h_count <= '0;
        v_count <= v_timing[11:0];
      end else if (line_end) begin
        h_count <= '0;
        v_count <= (v_count == v_last) ? 12'd0 : (v_count + 12'd1);
      end else begin
        h_count <= h_count + 12'd1;
      end
    end
  end

  // ==========================================================================
  // Video flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst | starting) begin
      video_active   <= 1'b0;
      video_hsync    <= 1'b0;
      video_vsync    <= 1'b0;
      video_boundary <= 1'b0;
    end else begin
      video_active   <= (h_count < h_active) & (v_count < v_active);
      video_hsync    <= (h_count >= hsync_first) & (h_count <= hsync_last);
      video_vsync    <= (v_count >= vsync_first) & (v_count <= vsync_last);
      video_boundary <= frame;
    end
  end

  // ==========================================================================
  // Frame period
  // ==========================================================================

  // After each boundary the slots multiply by h_total in 12 shift-and-add
  // steps, MSB first, then add x in step 12 and take off the elapsed cycles
  // in step 13. This block forms v_total * h_total - 1 the same way.
  logic [3:0]         engine_step;
  logic [3:0]         step_next;
  logic               run_next;
  logic [COORD_W-1:0] bits_left;

  assign step_next = apply ? 4'd0 : (engine_step + 4'd1);
  assign run_next  = apply | engine_run & (engine_step != LAST_STEP);
  assign bits_left = (apply ? h_timing[23:12] : h_total) << step_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_run    <= 1'b0;
      engine_step   <= 4'd0;
      engine_first  <= 1'b0;
      engine_horner <= 1'b0;
      engine_add_x  <= 1'b0;
      engine_bit    <= 1'b0;
    end else begin
      engine_run    <= run_next;
      engine_step   <= run_next ? step_next : engine_step;
      engine_first  <= apply;
      engine_horner <= run_next & (step_next < HORNER_STEPS);
      engine_add_x  <= run_next & (step_next == HORNER_STEPS);
      engine_bit    <= bits_left[COORD_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (engine_horner) begin
      frame_last <= (engine_first ? 25'd0 : {frame_last[23:0], 1'b0}) + (engine_bit ? {13'd0, v_total} : 25'd0);
    end else if (engine_add_x) begin
      frame_last <= frame_last - 25'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      since_boundary <= '0;
    end else begin
      since_boundary <= since_boundary + 25'd1;
    end
  end

endmodule
