// ============================================================================
// dcx_head_core.sv : head function logic behind the root clock gate
// ============================================================================

module dcx_head_core
  import dcx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_en,
  input  logic                                  accept_allowed,

  // Crossbar
  input  logic [LANES-1:0]                      xb_valid,
  input  logic [SLOT_W*LANES-1:0]               xb_slot,
  input  logic [64*LANES-1:0]                   xb_data,
  output logic [PLANES_PER_HEAD-1:0]            xb_ready,

  // Slots
  input  logic [PLANES_PER_HEAD-1:0]            sl_active,
  output logic [PLANES_PER_HEAD-1:0]            sl_live,
  output logic                                  sl_frame,
  output logic [PLANES_PER_HEAD-1:0]            slot_active,
  output logic [LEVEL_W*PLANES_PER_HEAD-1:0]    fl_level,
  output logic [WAIT_W*PLANES_PER_HEAD-1:0]     fl_wait,

  // Pixels
  output logic [29:0]                           px_data,
  output logic                                  px_de,
  output logic                                  px_hsync,
  output logic                                  px_vsync,

  // Staged configuration
  input  logic [2*COORD_W-1:0]                  h_timing,
  input  logic [2*COORD_W-1:0]                  v_timing,
  input  logic [2*COORD_W-1:0]                  h_sync,
  input  logic [2*COORD_W-1:0]                  v_sync,
  input  logic [29:0]                           background,
  input  logic [3*BANKS-1:0]                    bank_map,
  input  logic [SIZE_W*PLANES_PER_HEAD-1:0]     bank_count,
  input  logic [2*COORD_W*PLANES_PER_HEAD-1:0]  slot_pos,
  input  logic [2*COORD_W*PLANES_PER_HEAD-1:0]  slot_size,
  input  logic [8*PLANES_PER_HEAD-1:0]          slot_alpha,

  // Status
  output logic [31:0]                           frame_crc,
  output logic [31:0]                           frame_stats,

  // BIST port of the banks
  input  logic                                  bist_sel,
  input  logic                                  bist_wen,
  input  logic                                  bist_ren,
  input  logic [7:0]                            bist_waddr,
  input  logic [7:0]                            bist_raddr,
  input  logic [127:0]                          bist_wdata,
  output logic [128*BANKS-1:0]                  bank_rdata
);

  localparam int S          = PLANES_PER_HEAD;
  localparam int APPLY_LAST = 2 * S;

  // ==========================================================================
  // Timing generator
  // ==========================================================================

  logic               apply;
  logic [COORD_W-1:0] h_count;
  logic [COORD_W-1:0] v_count;
  logic               video_active;
  logic               video_hsync;
  logic               video_vsync;
  logic               video_boundary;
  logic               engine_run;
  logic               engine_first;
  logic               engine_horner;
  logic               engine_add_x;
  logic               engine_bit;
  logic [24:0]        since_boundary;
  logic [24:0]        frame_last;

  dcx_timing_gen u_timing (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .h_timing       (h_timing),
    .v_timing       (v_timing),
    .h_sync         (h_sync),
    .v_sync         (v_sync),
    .apply          (apply),
    .frame          (sl_frame),
    .h_count        (h_count),
    .v_count        (v_count),
    .video_active   (video_active),
    .video_hsync    (video_hsync),
    .video_vsync    (video_vsync),
    .video_boundary (video_boundary),
    .engine_run     (engine_run),
    .engine_first   (engine_first),
    .engine_horner  (engine_horner),
    .engine_add_x   (engine_add_x),
    .engine_bit     (engine_bit),
    .since_boundary (since_boundary),
    .frame_last     (frame_last)
  );

  // Boundary delayed to the stage of each later user
  logic [APPLY_LAST:0] apply_line;

  assign apply_line[0] = apply;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_line[APPLY_LAST:1] <= '0;
    end else begin
      apply_line[APPLY_LAST:1] <= apply_line[APPLY_LAST-1:0];
    end
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [SLOT_W*BANKS*S-1:0] bank_order;
  logic [BANKS-1:0]          write_request;
  logic [8*BANKS-1:0]        write_addr;
  logic [128*BANKS-1:0]      write_data;
  logic [BANKS-1:0]          write_grant;
  logic [S-1:0]              slot_beat;
  logic [S-1:0]              slot_flush;
  logic [S-1:0]              slot_lone;
  logic [S-1:0]              slot_commit;

  dcx_write_packer u_packer (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .xb_valid      (xb_valid),
    .xb_slot       (xb_slot),
    .xb_data       (xb_data),
    .slot_live     (sl_live),
    .slot_lone     (slot_lone),
    .bank_map      (bank_map),
    .bank_order    (bank_order),
    .bank_count    (bank_count),
    .write_request (write_request),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .slot_beat     (slot_beat),
    .slot_flush    (slot_flush),
    .slot_commit   (slot_commit)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [S-1:0]        read_request;
  logic [S-1:0]        read_skip;
  logic [SLOT_W*S-1:0] read_bank;
  logic [8*S-1:0]      read_addr;

  dcx_bank_sched u_sched (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .bank_map      (bank_map),
    .bank_order    (bank_order),
    .read_request  (read_request),
    .read_bank     (read_bank),
    .read_addr     (read_addr),
    .write_request (write_request),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .bank_rdata    (bank_rdata),
    .bist_sel      (bist_sel),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_waddr    (bist_waddr),
    .bist_raddr    (bist_raddr),
    .bist_wdata    (bist_wdata)
  );

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [30*S-1:0] slot_pixel;
  logic [9*S-1:0]  slot_weight;
  logic [S-1:0]    underrun;

  for (genvar slot = 0; slot < S; slot++) begin : g_slot
    logic take_next;
    logic take;
    logic words_ready;
    logic level_half;
    logic drained;

    dcx_slot_window u_window (
      .clk            (clk),
      .rst            (rst),
      .test_en        (test_en),
      .apply          (apply),
      .slot_pos       (slot_pos[2*COORD_W*slot +: 2*COORD_W]),
      .slot_size      (slot_size[2*COORD_W*slot +: 2*COORD_W]),
      .v_timing       (v_timing),
      .h_count        (h_count),
      .v_count        (v_count),
      .live           (sl_live[slot]),
      .engine_run     (engine_run),
      .engine_first   (engine_first),
      .engine_horner  (engine_horner),
      .engine_add_x   (engine_add_x),
      .engine_bit     (engine_bit),
      .since_boundary (since_boundary),
      .frame_last     (frame_last),
      .take_next      (take_next),
      .take           (take),
      .fl_wait        (fl_wait[WAIT_W*slot +: WAIT_W])
    );

    dcx_slot_ctrl u_ctrl (
      .clk            (clk),
      .rst            (rst),
      .accept_allowed (accept_allowed),
      .sl_active      (sl_active[slot]),
      .apply          (apply),
      .bank_count     (bank_count[SIZE_W*slot +: SIZE_W]),
      .beat           (slot_beat[slot]),
      .commit         (slot_commit[slot]),
      .flush          (slot_flush[slot]),
      .read_request   (read_request[slot]),
      .read_skip      (read_skip[slot]),
      .reader_drained (drained),
      .live           (sl_live[slot]),
      .active         (slot_active[slot]),
      .level          (fl_level[LEVEL_W*slot +: LEVEL_W]),
      .words_ready    (words_ready),
      .level_half     (level_half),
      .level_lone     (slot_lone[slot]),
      .xb_ready       (xb_ready[slot])
    );

    dcx_slot_reader #(
      .SLOT (slot)
    ) u_reader (
      .clk          (clk),
      .rst          (rst),
      .test_en      (test_en),
      .live         (sl_live[slot]),
      .words_ready  (words_ready),
      .level_half   (level_half),
      .bank_order   (bank_order[SLOT_W*BANKS*slot +: SLOT_W*BANKS]),
      .bank_count   (bank_count[SIZE_W*slot +: SIZE_W]),
      .take_next    (take_next),
      .take         (take),
      .show         (take & video_active),
      .apply        (apply),
      .table_load   (apply_line[2+2*slot]),
      .slot_alpha   (slot_alpha[8*slot +: 8]),
      .read_request (read_request[slot]),
      .read_skip    (read_skip[slot]),
      .read_bank    (read_bank[SLOT_W*slot +: SLOT_W]),
      .read_addr    (read_addr[8*slot +: 8]),
      .bank_rdata   (bank_rdata),
      .drained      (drained),
      .underrun     (underrun[slot]),
      .pixel        (slot_pixel[30*slot +: 30]),
      .weight       (slot_weight[9*slot +: 9])
    );
  end

  // ==========================================================================
  // Blender and checks
  // ==========================================================================

  logic px_boundary;

  dcx_blender u_blender (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .apply           (apply),
    .background_load (apply_line[3]),
    .background      (background),
    .video_active    (video_active),
    .video_hsync     (video_hsync),
    .video_vsync     (video_vsync),
    .video_boundary  (video_boundary),
    .slot_pixel      (slot_pixel),
    .slot_weight     (slot_weight),
    .px_data         (px_data),
    .px_de           (px_de),
    .px_hsync        (px_hsync),
    .px_vsync        (px_vsync),
    .px_boundary     (px_boundary)
  );

  dcx_output_crc u_crc (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .px_data     (px_data),
    .px_de       (px_de),
    .px_boundary (px_boundary),
    .crc         (frame_crc)
  );

  dcx_head_stats u_stats (
    .clk         (clk),
    .rst         (rst),
    .frame       (sl_frame),
    .underrun    (underrun),
    .frame_stats (frame_stats)
  );

endmodule
