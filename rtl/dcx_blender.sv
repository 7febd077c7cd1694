// ============================================================================
// dcx_blender.sv : plane blender and pixel output registers
// ============================================================================

module dcx_blender
  import dcx_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           test_en,

  // Background, applied at the boundary and used three cycles later
  input  logic                           apply,
  input  logic                           background_load,
  input  logic [29:0]                    background,

  // Raster flags, one cycle after the counters
  input  logic                           video_active,
  input  logic                           video_hsync,
  input  logic                           video_vsync,
  input  logic                           video_boundary,

  // Slot pixels, slot s three plus 2s cycles after the counters
  input  logic [30*PLANES_PER_HEAD-1:0]  slot_pixel,
  input  logic [9*PLANES_PER_HEAD-1:0]   slot_weight,

  output logic [29:0]                    px_data,
  output logic                           px_de,
  output logic                           px_hsync,
  output logic                           px_vsync,
  output logic                           px_boundary
);

  localparam int S     = PLANES_PER_HEAD;
  localparam int DEPTH = 2 + 2 * S;

  // ==========================================================================
  // Flag delay
  // ==========================================================================

  // Four flags a stage: boundary, vsync, hsync, active
  logic [4*DEPTH-1:0] flag_line;
  logic               active_at_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_line <= '0;
    end else begin
      flag_line <= {flag_line[4*DEPTH-5:0], video_boundary, video_vsync, video_hsync, video_active};
    end
  end

  assign active_at_base = flag_line[4];
  assign px_de          = flag_line[4*DEPTH-4];
  assign px_hsync       = flag_line[4*DEPTH-3];
  assign px_vsync       = flag_line[4*DEPTH-2];
  assign px_boundary    = flag_line[4*DEPTH-1];

  // ==========================================================================
  // Background
  // ==========================================================================

  logic [29:0] background_frame;
  logic [29:0] background_used;
  logic [29:0] base;
  logic        frame_clk;
  logic        used_clk;

  dcx_clock_gate u_frame_gate (
    .clk     (clk),
    .en      (apply),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (frame_clk)
  );

  dcx_clock_gate u_used_gate (
    .clk     (clk),
    .en      (background_load),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (used_clk)
  );

  always_ff @(posedge frame_clk) begin
    background_frame <= background;
  end

  always_ff @(posedge used_clk) begin
    background_used <= background_frame;
  end

  // Black outside active video
  assign base = background_used & {30{active_at_base}};

  // ==========================================================================
  // Layers
  // ==========================================================================

  // Layer s takes the result of layer s-1 from chain slice s
  logic [30*(S+1)-1:0] chain;

  assign chain[29:0] = base;

  for (genvar slot = 0; slot < S; slot++) begin : g_layer
    dcx_blend_layer u_layer (
      .clk     (clk),
      .rst     (rst),
      .pixel   (slot_pixel[30*slot +: 30]),
      .weight  (slot_weight[9*slot +: 9]),
      .below   (chain[30*slot +: 30]),
      .blended (chain[30*(slot+1) +: 30])
    );
  end

  assign px_data = chain[30*S +: 30];

endmodule
