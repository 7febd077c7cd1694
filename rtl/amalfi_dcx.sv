// ============================================================================
// amalfi_dcx.sv : Amalfi-DCX top level
// ============================================================================

module amalfi_dcx
  import dcx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,


  input  logic        pl0_valid,
  input  logic [63:0] pl0_data,
  input  logic        pl0_sof,
  // eol belongs to the display pipe's link and is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        pl0_eol,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pl0_ready,


  input  logic        pl1_valid,
  input  logic [63:0] pl1_data,
  input  logic        pl1_sof,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        pl1_eol,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pl1_ready,


  input  logic        pl2_valid,
  input  logic [63:0] pl2_data,
  input  logic        pl2_sof,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        pl2_eol,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pl2_ready,


  input  logic        pl3_valid,
  input  logic [63:0] pl3_data,
  input  logic        pl3_sof,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        pl3_eol,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pl3_ready,


  input  logic        pl4_valid,
  input  logic [63:0] pl4_data,
  input  logic        pl4_sof,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        pl4_eol,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pl4_ready,


  input  logic        pl5_valid,
  input  logic [63:0] pl5_data,
  input  logic        pl5_sof,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        pl5_eol,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pl5_ready,


  input  logic        pl6_valid,
  input  logic [63:0] pl6_data,
  input  logic        pl6_sof,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        pl6_eol,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pl6_ready,


  input  logic        pl7_valid,
  input  logic [63:0] pl7_data,
  input  logic        pl7_sof,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        pl7_eol,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pl7_ready,


  output logic [29:0] px0_data,
  output logic        px0_de,
  output logic        px0_hsync,
  output logic        px0_vsync,


  output logic [29:0] px1_data,
  output logic        px1_de,
  output logic        px1_hsync,
  output logic        px1_vsync,


  output logic [29:0] px2_data,
  output logic        px2_de,
  output logic        px2_hsync,
  output logic        px2_vsync,


  output logic [29:0] px3_data,
  output logic        px3_de,
  output logic        px3_hsync,
  output logic        px3_vsync,


  output logic        fc_valid,
  output logic [2:0]  fc_plane,
  output logic        fc_sof,
  input  logic [7:0]  fe_ready,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int S = PLANES_PER_HEAD;

  // ==========================================================================
  // Resets and test
  // ==========================================================================

  logic core_rst_n;
  logic core_rst_n_early;
  logic ring_reset_n;
  logic core_rst_ring_n;
  logic test_en;

  // Only the core reset in clk has ready flops to clear early.
  /* verilator lint_off UNUSEDSIGNAL */
  logic ring_reset_n_early;
  logic core_rst_ring_n_early;
  /* verilator lint_on UNUSEDSIGNAL */

  dcx_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_early (core_rst_n_early),
    .rst_n_out   (core_rst_n)
  );

  dcx_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_in    (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_early (ring_reset_n_early),
    .rst_n_out   (ring_reset_n)
  );

  dcx_reset_sync u_core_reset_ring (
    .clk         (ring_clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_early (core_rst_ring_n_early),
    .rst_n_out   (core_rst_ring_n)
  );

  assign test_en = scan_en | test_mode;

  // ==========================================================================
  // Port groups
  // ==========================================================================

  logic [PLANES-1:0]    pl_valid;
  logic [64*PLANES-1:0] pl_data;
  logic [PLANES-1:0]    pl_sof;
  logic [PLANES-1:0]    pl_ready;

  assign pl_valid = {pl7_valid, pl6_valid, pl5_valid, pl4_valid, pl3_valid, pl2_valid, pl1_valid, pl0_valid};
  assign pl_data  = {pl7_data, pl6_data, pl5_data, pl4_data, pl3_data, pl2_data, pl1_data, pl0_data};
  assign pl_sof   = {pl7_sof, pl6_sof, pl5_sof, pl4_sof, pl3_sof, pl2_sof, pl1_sof, pl0_sof};

  assign pl0_ready = pl_ready[0];
  assign pl1_ready = pl_ready[1];
  assign pl2_ready = pl_ready[2];
  assign pl3_ready = pl_ready[3];
  assign pl4_ready = pl_ready[4];
  assign pl5_ready = pl_ready[5];
  assign pl6_ready = pl_ready[6];
  assign pl7_ready = pl_ready[7];

  // ==========================================================================
  // Ring node and registers
  // ==========================================================================

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_refused;
  logic        reg_badaddr;
  logic        ring_top_valid;
  logic [7:0]  ring_top_data;

  dcx_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .core_rst_ring_n (core_rst_ring_n),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring_top_valid),
    .out_data        (ring_top_data),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_refused     (reg_refused),
    .reg_badaddr     (reg_badaddr)
  );

  logic [HEADS-1:0]         head_on;
  logic [HEADS-1:0]         head_bist_start;
  logic [HEADS-1:0]         head_bist_busy;
  logic [HEADS-1:0]         head_bist_fail;
  logic                     top_bist_start;
  logic                     top_bist_busy;
  logic                     top_bist_done;
  logic [PLANES-1:0]        top_bist_fail;
  logic [11*PLANES-1:0]     line_width;
  logic [12*PLANES-1:0]     frame_height;
  logic                     command;
  logic [2:0]               command_plane;
  logic                     command_assign;
  logic [1:0]               command_head;
  logic [1:0]               command_slot;
  logic [PLANES-1:0]        owned;
  logic [2*PLANES-1:0]      owner_head;
  logic [2*PLANES-1:0]      owner_slot;
  logic [PLANES-1:0]        pending;
  logic [2*PLANES-1:0]      pending_head;
  logic [2*PLANES-1:0]      pending_slot;
  logic [PLANES-1:0]        stop;
  logic [2*PLANES-1:0]      source_head;
  logic [2*PLANES-1:0]      source_slot;
  logic [HEADS*S-1:0]       sl_active;
  logic [HEADS*S-1:0]       sl_live;
  logic [HEADS*S-1:0]       slot_taken;
  logic                     planes_active;
  logic                     drain;
  logic [PLANES-1:0]        quiet;
  logic [PLANES-1:0]        empty;
  logic [16*PLANES-1:0]     frames;
  logic [16*PLANES-1:0]     dropped;

  dcx_top_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (test_en),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_refused     (reg_refused),
    .reg_badaddr     (reg_badaddr),
    .head_on         (head_on),
    .head_bist_start (head_bist_start),
    .top_bist_start  (top_bist_start),
    .line_width      (line_width),
    .frame_height    (frame_height),
    .command         (command),
    .command_plane   (command_plane),
    .command_assign  (command_assign),
    .command_head    (command_head),
    .command_slot    (command_slot),
    .owned           (owned),
    .owner_head      (owner_head),
    .owner_slot      (owner_slot),
    .pending         (pending),
    .pending_head    (pending_head),
    .pending_slot    (pending_slot),
    .slot_taken      (slot_taken),
    .sl_live         (sl_live),
    .drain           (drain),
    .head_bist_busy  (head_bist_busy),
    .head_bist_fail  (head_bist_fail),
    .top_bist_busy   (top_bist_busy),
    .top_bist_done   (top_bist_done),
    .top_bist_fail   (top_bist_fail),
    .frames          (frames),
    .dropped         (dropped)
  );

  // ==========================================================================
  // Owner table and arbiter
  // ==========================================================================

  dcx_owner u_owner (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (test_en),
    .command        (command),
    .command_plane  (command_plane),
    .command_assign (command_assign),
    .command_head   (command_head),
    .command_slot   (command_slot),
    .sl_live        (sl_live),
    .quiet          (quiet),
    .empty          (empty),
    .owned          (owned),
    .owner_head     (owner_head),
    .owner_slot     (owner_slot),
    .pending        (pending),
    .pending_head   (pending_head),
    .pending_slot   (pending_slot),
    .stop           (stop),
    .source_head    (source_head),
    .source_slot    (source_slot),
    .sl_active      (sl_active),
    .slot_taken     (slot_taken),
    .active         (planes_active),
    .drain          (drain)
  );

  logic [HEADS*S*LEVEL_W-1:0] fl_level;
  logic [HEADS*S*WAIT_W-1:0]  fl_wait;
  logic [HEADS*S*SIZE_W-1:0]  fl_size;
  logic [PLANES-1:0]          delivered;

  dcx_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (test_en),
    .active       (planes_active),
    .fl_level     (fl_level),
    .fl_wait      (fl_wait),
    .fl_size      (fl_size),
    .owned        (owned),
    .pending      (pending),
    .stop         (stop),
    .source_head  (source_head),
    .source_slot  (source_slot),
    .drain        (drain),
    .bist_busy    (top_bist_busy),
    .line_width   (line_width),
    .frame_height (frame_height),
    .delivered    (delivered),
    .fe_ready     (fe_ready),
    .quiet        (quiet),
    .frames       (frames),
    .fc_valid     (fc_valid),
    .fc_plane     (fc_plane),
    .fc_sof       (fc_sof)
  );

  // ==========================================================================
  // BIST over the ingress buffers
  // ==========================================================================

  logic                 bist_clk;
  logic                 bist_sel;
  logic                 bist_wen;
  logic                 bist_ren;
  logic [5:0]           bist_waddr;
  logic [5:0]           bist_raddr;
  logic [63:0]          bist_wdata;
  logic [64*PLANES-1:0] bist_rdata;

  dcx_clock_gate u_bist_gate (
    .clk     (clk),
    .en      (top_bist_start | top_bist_busy | top_bist_done),
    .rst     (~core_rst_n),
    .test_en (test_en),
    .gclk    (bist_clk)
  );

  dcx_bist #(
    .MACROS   (PLANES),
    .ADDR_W   (6),
    .DATA_W   (64),
    .TWO_PORT (1)
  ) u_bist (
    .clk        (bist_clk),
    .rst        (~core_rst_n),
    .start      (top_bist_start),
    .busy       (top_bist_busy),
    .done       (top_bist_done),
    .fail_map   (top_bist_fail),
    .bist_sel   (bist_sel),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_waddr (bist_waddr),
    .bist_raddr (bist_raddr),
    .bist_wdata (bist_wdata),
    .rdata      (bist_rdata)
  );

  // ==========================================================================
  // Ingress buffers
  // ==========================================================================

  logic [PLANES-1:0]    pop;
  logic [64*PLANES-1:0] bus_data;
  logic [2*PLANES-1:0]  stock;
  logic [PLANES-1:0]    slice_pop [HEADS];

  always_comb begin
    pop = '0;
    for (int h = 0; h < HEADS; h++) begin
      pop = pop | slice_pop[h];
    end
  end

  assign delivered = pop;

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    dcx_ingress u_ingress (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .rst_n_early (core_rst_n_early),
      .test_en     (test_en),
      .pl_valid    (pl_valid[p]),
      .pl_data     (pl_data[64*p +: 64]),
      .pl_sof      (pl_sof[p]),
      .pl_ready    (pl_ready[p]),
      .accept      (owned[p]),
      .drain       (drain),
      .bist_busy   (top_bist_busy),
      .pop         (pop[p]),
      .bus_data    (bus_data[64*p +: 64]),
      .stock       (stock[2*p +: 2]),
      .empty       (empty[p]),
      .dropped     (dropped[16*p +: 16]),
      .bist_sel    (bist_sel),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_waddr  (bist_waddr),
      .bist_raddr  (bist_raddr),
      .bist_wdata  (bist_wdata),
      .rdata       (bist_rdata[64*p +: 64])
    );
  end

  // ==========================================================================
  // Crossbar slices
  // ==========================================================================

  logic [LANES-1:0]    xb_valid [HEADS];
  logic [2*LANES-1:0]  xb_slot  [HEADS];
  logic [64*LANES-1:0] xb_data  [HEADS];
  logic [S-1:0]        xb_ready [HEADS];

  for (genvar h = 0; h < HEADS; h++) begin : g_slice
    dcx_xbar_slice #(
      .HEAD (h)
    ) u_slice (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_en     (test_en),
      .head_on     (head_on[h]),
      .route_valid (owned),
      .route_head  (owner_head),
      .route_slot  (owner_slot),
      .stock       (stock),
      .bus_data    (bus_data),
      .pop         (slice_pop[h]),
      .xb_ready    (xb_ready[h]),
      .xb_valid    (xb_valid[h]),
      .xb_slot     (xb_slot[h]),
      .xb_data     (xb_data[h])
    );
  end

  // ==========================================================================
  // Heads
  // ==========================================================================

  logic       ring_head_valid [HEADS+1];
  logic [7:0] ring_head_data  [HEADS+1];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [HEADS-1:0] sl_frame;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       head_scan_out [HEADS];

  // Each chain runs through the heads in turn. The flow inserts the top's own
  // segment between the last head and scan_out.
  assign scan_out = head_scan_out[HEADS-1];

  assign ring_head_valid[0] = ring_top_valid;
  assign ring_head_data[0]  = ring_top_data;
  assign ring_out_valid     = ring_head_valid[HEADS];
  assign ring_out_data      = ring_head_data[HEADS];


  dcx_head u_head0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .xb_valid       (xb_valid[0]),
    .xb_slot        (xb_slot[0]),
    .xb_data        (xb_data[0]),
    .xb_ready       (xb_ready[0]),
    .fl_level       (fl_level[0*S*LEVEL_W +: S*LEVEL_W]),
    .fl_wait        (fl_wait[0*S*WAIT_W +: S*WAIT_W]),
    .fl_size        (fl_size[0*S*SIZE_W +: S*SIZE_W]),
    .sl_active      (sl_active[0*S +: S]),
    .sl_live        (sl_live[0*S +: S]),
    .sl_frame       (sl_frame[0]),
    .hd_on          (head_on[0]),
    .hd_bist_start  (head_bist_start[0]),
    .hd_bist_busy   (head_bist_busy[0]),
    .hd_bist_fail   (head_bist_fail[0]),
    .px_data        (px0_data),
    .px_de          (px0_de),
    .px_hsync       (px0_hsync),
    .px_vsync       (px0_vsync),
    .ring_in_valid  (ring_head_valid[0]),
    .ring_in_data   (ring_head_data[0]),
    .ring_out_valid (ring_head_valid[1]),
    .ring_out_data  (ring_head_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (head_scan_out[0])
  );


  dcx_head u_head1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .xb_valid       (xb_valid[1]),
    .xb_slot        (xb_slot[1]),
    .xb_data        (xb_data[1]),
    .xb_ready       (xb_ready[1]),
    .fl_level       (fl_level[1*S*LEVEL_W +: S*LEVEL_W]),
    .fl_wait        (fl_wait[1*S*WAIT_W +: S*WAIT_W]),
    .fl_size        (fl_size[1*S*SIZE_W +: S*SIZE_W]),
    .sl_active      (sl_active[1*S +: S]),
    .sl_live        (sl_live[1*S +: S]),
    .sl_frame       (sl_frame[1]),
    .hd_on          (head_on[1]),
    .hd_bist_start  (head_bist_start[1]),
    .hd_bist_busy   (head_bist_busy[1]),
    .hd_bist_fail   (head_bist_fail[1]),
    .px_data        (px1_data),
    .px_de          (px1_de),
    .px_hsync       (px1_hsync),
    .px_vsync       (px1_vsync),
    .ring_in_valid  (ring_head_valid[1]),
    .ring_in_data   (ring_head_data[1]),
    .ring_out_valid (ring_head_valid[2]),
    .ring_out_data  (ring_head_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (head_scan_out[0]),
    .scan_out       (head_scan_out[1])
  );


  dcx_head u_head2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .xb_valid       (xb_valid[2]),
    .xb_slot        (xb_slot[2]),
    .xb_data        (xb_data[2]),
    .xb_ready       (xb_ready[2]),
    .fl_level       (fl_level[2*S*LEVEL_W +: S*LEVEL_W]),
    .fl_wait        (fl_wait[2*S*WAIT_W +: S*WAIT_W]),
    .fl_size        (fl_size[2*S*SIZE_W +: S*SIZE_W]),
    .sl_active      (sl_active[2*S +: S]),
    .sl_live        (sl_live[2*S +: S]),
    .sl_frame       (sl_frame[2]),
    .hd_on          (head_on[2]),
    .hd_bist_start  (head_bist_start[2]),
    .hd_bist_busy   (head_bist_busy[2]),
    .hd_bist_fail   (head_bist_fail[2]),
    .px_data        (px2_data),
    .px_de          (px2_de),
    .px_hsync       (px2_hsync),
    .px_vsync       (px2_vsync),
    .ring_in_valid  (ring_head_valid[2]),
    .ring_in_data   (ring_head_data[2]),
    .ring_out_valid (ring_head_valid[3]),
    .ring_out_data  (ring_head_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (head_scan_out[1]),
    .scan_out       (head_scan_out[2])
  );


  dcx_head u_head3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .xb_valid       (xb_valid[3]),
    .xb_slot        (xb_slot[3]),
    .xb_data        (xb_data[3]),
    .xb_ready       (xb_ready[3]),
    .fl_level       (fl_level[3*S*LEVEL_W +: S*LEVEL_W]),
    .fl_wait        (fl_wait[3*S*WAIT_W +: S*WAIT_W]),
    .fl_size        (fl_size[3*S*SIZE_W +: S*SIZE_W]),
    .sl_active      (sl_active[3*S +: S]),
    .sl_live        (sl_live[3*S +: S]),
    .sl_frame       (sl_frame[3]),
    .hd_on          (head_on[3]),
    .hd_bist_start  (head_bist_start[3]),
    .hd_bist_busy   (head_bist_busy[3]),
    .hd_bist_fail   (head_bist_fail[3]),
    .px_data        (px3_data),
    .px_de          (px3_de),
    .px_hsync       (px3_hsync),
    .px_vsync       (px3_vsync),
    .ring_in_valid  (ring_head_valid[3]),
    .ring_in_data   (ring_head_data[3]),
    .ring_out_valid (ring_head_valid[4]),
    .ring_out_data  (ring_head_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (head_scan_out[2]),
    .scan_out       (head_scan_out[3])
  );


endmodule
