// ============================================================================
// dcx_head.sv : display head partition
// ============================================================================

module dcx_head
  import dcx_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,

  // Crossbar
  input  logic [LANES-1:0]                    xb_valid,
  input  logic [SLOT_W*LANES-1:0]             xb_slot,
  input  logic [64*LANES-1:0]                 xb_data,
  output logic [PLANES_PER_HEAD-1:0]          xb_ready,

  // Fill report
  output logic [LEVEL_W*PLANES_PER_HEAD-1:0]  fl_level,
  output logic [WAIT_W*PLANES_PER_HEAD-1:0]   fl_wait,
  output logic [SIZE_W*PLANES_PER_HEAD-1:0]   fl_size,

  // Slots
  input  logic [PLANES_PER_HEAD-1:0]          sl_active,
  output logic [PLANES_PER_HEAD-1:0]          sl_live,
  output logic                                sl_frame,

  // Head control
  input  logic                                hd_on,
  input  logic                                hd_bist_start,
  output logic                                hd_bist_busy,
  output logic                                hd_bist_fail,

  // Pixels
  output logic [29:0]                         px_data,
  output logic                                px_de,
  output logic                                px_hsync,
  output logic                                px_vsync,

  // Ring
  input  logic                                ring_in_valid,
  input  logic [7:0]                          ring_in_data,
  output logic                                ring_out_valid,
  output logic [7:0]                          ring_out_data,

  // Test
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [7:0]                          scan_in,
  output logic [7:0]                          scan_out
);

  localparam int S = PLANES_PER_HEAD;

  // Scan chains are stitched by the flow
  logic scan_in_unused;

  assign scan_in_unused = ^scan_in;
  assign scan_out       = '0;

  // ==========================================================================
  // Always-on group
  // ==========================================================================

  logic                        test_en;
  logic                        core_clk;
  logic                        head_rst;
  logic                        accept_allowed;
  logic [S-1:0]                slot_active;
  logic [31:0]                 frame_crc;
  logic [31:0]                 frame_stats;
  logic [2*COORD_W-1:0]        h_timing;
  logic [2*COORD_W-1:0]        v_timing;
  logic [2*COORD_W-1:0]        h_sync;
  logic [2*COORD_W-1:0]        v_sync;
  logic [29:0]                 background;
  logic [3*BANKS-1:0]          bank_map;
  logic [2*COORD_W*S-1:0]      slot_pos;
  logic [2*COORD_W*S-1:0]      slot_size;
  logic [8*S-1:0]              slot_alpha;
  logic                        bist_sel;
  logic                        bist_wen;
  logic                        bist_ren;
  logic [7:0]                  bist_waddr;
  logic [7:0]                  bist_raddr;
  logic [127:0]                bist_wdata;
  logic [128*BANKS-1:0]        bank_rdata;

  assign test_en = scan_en | test_mode;

  dcx_head_aon u_aon (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .test_en        (test_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .hd_on          (hd_on),
    .hd_bist_start  (hd_bist_start),
    .hd_bist_busy   (hd_bist_busy),
    .hd_bist_fail   (hd_bist_fail),
    .core_clk       (core_clk),
    .head_rst       (head_rst),
    .accept_allowed (accept_allowed),
    .slot_live      (sl_live),
    .slot_active    (slot_active),
    .frame_crc      (frame_crc),
    .frame_stats    (frame_stats),
    .h_timing       (h_timing),
    .v_timing       (v_timing),
    .h_sync         (h_sync),
    .v_sync         (v_sync),
    .background     (background),
    .bank_map       (bank_map),
    .bank_count     (fl_size),
    .slot_pos       (slot_pos),
    .slot_size      (slot_size),
    .slot_alpha     (slot_alpha),
    .bist_sel       (bist_sel),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_waddr     (bist_waddr),
    .bist_raddr     (bist_raddr),
    .bist_wdata     (bist_wdata),
    .bank_rdata     (bank_rdata)
  );

  // ==========================================================================
  // Function logic
  // ==========================================================================

  dcx_head_core u_core (
    .clk            (core_clk),
    .rst            (head_rst),
    .test_en        (test_en),
    .accept_allowed (accept_allowed),
    .xb_valid       (xb_valid),
    .xb_slot        (xb_slot),
    .xb_data        (xb_data),
    .xb_ready       (xb_ready),
    .sl_active      (sl_active),
    .sl_live        (sl_live),
    .sl_frame       (sl_frame),
    .slot_active    (slot_active),
    .fl_level       (fl_level),
    .fl_wait        (fl_wait),
    .px_data        (px_data),
    .px_de          (px_de),
    .px_hsync       (px_hsync),
    .px_vsync       (px_vsync),
    .h_timing       (h_timing),
    .v_timing       (v_timing),
    .h_sync         (h_sync),
    .v_sync         (v_sync),
    .background     (background),
    .bank_map       (bank_map),
    .bank_count     (fl_size),
    .slot_pos       (slot_pos),
    .slot_size      (slot_size),
    .slot_alpha     (slot_alpha),
    .frame_crc      (frame_crc),
    .frame_stats    (frame_stats),
    .bist_sel       (bist_sel),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_waddr     (bist_waddr),
    .bist_raddr     (bist_raddr),
    .bist_wdata     (bist_wdata),
    .bank_rdata     (bank_rdata)
  );

endmodule
