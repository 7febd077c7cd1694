// ============================================================================
// dcx_head_aon.sv : head always-on group and root clock gate
// ============================================================================

module dcx_head_aon
  import dcx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,
  input  logic                                  test_mode,
  input  logic                                  test_en,

  // Ring
  input  logic                                  ring_in_valid,
  input  logic [7:0]                            ring_in_data,
  output logic                                  ring_out_valid,
  output logic [7:0]                            ring_out_data,

  // Head control
  input  logic                                  hd_on,
  input  logic                                  hd_bist_start,
  output logic                                  hd_bist_busy,
  output logic                                  hd_bist_fail,

  // Function logic
  output logic                                  core_clk,
  output logic                                  head_rst,
  output logic                                  accept_allowed,

  // Status from the function logic
  input  logic [PLANES_PER_HEAD-1:0]            slot_live,
  input  logic [PLANES_PER_HEAD-1:0]            slot_active,
  input  logic [31:0]                           frame_crc,
  input  logic [31:0]                           frame_stats,

  // Staged configuration
  output logic [2*COORD_W-1:0]                  h_timing,
  output logic [2*COORD_W-1:0]                  v_timing,
  output logic [2*COORD_W-1:0]                  h_sync,
  output logic [2*COORD_W-1:0]                  v_sync,
  output logic [29:0]                           background,
  output logic [3*BANKS-1:0]                    bank_map,
  output logic [SIZE_W*PLANES_PER_HEAD-1:0]     bank_count,
  output logic [2*COORD_W*PLANES_PER_HEAD-1:0]  slot_pos,
  output logic [2*COORD_W*PLANES_PER_HEAD-1:0]  slot_size,
  output logic [8*PLANES_PER_HEAD-1:0]          slot_alpha,

  // BIST port of the banks
  output logic                                  bist_sel,
  output logic                                  bist_wen,
  output logic                                  bist_ren,
  output logic [7:0]                            bist_waddr,
  output logic [7:0]                            bist_raddr,
  output logic [127:0]                          bist_wdata,
  input  logic [128*BANKS-1:0]                  bank_rdata
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic rst_n_early;
  logic rst_n_core;
  logic level_rst;
  logic core_rst_ring_n;
  logic ring_rst_sync_n;
  logic ring_rst_unused;
  logic core_ring_unused;

  dcx_reset_sync u_rst_core (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_early (rst_n_early),
    .rst_n_out   (rst_n_core)
  );

  // ring_clk copy of the core reset for the ring node
  dcx_reset_sync u_rst_core_ring (
    .clk         (ring_clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_early (core_ring_unused),
    .rst_n_out   (core_rst_ring_n)
  );

  dcx_reset_sync u_rst_ring (
    .clk         (ring_clk),
    .rst_n_in    (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_early (ring_rst_unused),
    .rst_n_out   (ring_rst_sync_n)
  );

  assign level_rst = !rst_n_core;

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
  logic        running;
  logic [BANKS-1:0] bist_fail_map;

  dcx_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .core_rst_ring_n (core_rst_ring_n),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_data        (ring_out_data),
    .clk             (clk),
    .rst_n           (rst_n_core),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_refused     (reg_refused),
    .reg_badaddr     (reg_badaddr)
  );

  dcx_head_regs u_regs (
    .clk           (clk),
    .rst           (level_rst),
    .test_en       (test_en),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_refused   (reg_refused),
    .reg_badaddr   (reg_badaddr),
    .slot_live     (slot_live),
    .slot_active   (slot_active),
    .head_running  (running),
    .bist_busy     (hd_bist_busy),
    .bist_fail_map (bist_fail_map),
    .frame_crc     (frame_crc),
    .frame_stats   (frame_stats),
    .h_timing      (h_timing),
    .v_timing      (v_timing),
    .h_sync        (h_sync),
    .v_sync        (v_sync),
    .background    (background),
    .bank_map      (bank_map),
    .bank_count    (bank_count),
    .slot_pos      (slot_pos),
    .slot_size     (slot_size),
    .slot_alpha    (slot_alpha)
  );

  // ==========================================================================
  // Control inputs
  // ==========================================================================

  // The port flops of hd_on and hd_bist_start have no reset, so the pins go
  // straight to D inputs. Both are ignored while the level is in reset.
  logic on_request;
  logic bist_start;

  always_ff @(posedge clk) begin
    on_request <= hd_on;
    bist_start <= hd_bist_start;
  end

  // ==========================================================================
  // Switch sequencer and root gate
  // ==========================================================================

  localparam logic [2:0] LOCAL_RESET_CYCLES = 3'd4;

  logic       target;
  logic [2:0] switch_count;
  logic       switch_start;
  logic [2:0] switch_count_next;
  logic       running_next;
  logic       root_enable;

  assign switch_start      = (switch_count == 3'd0) & (on_request != running);
  assign switch_count_next = switch_start ? LOCAL_RESET_CYCLES : (switch_count - 3'(switch_count != 3'd0));
  assign running_next      = (switch_count == 3'd1) ? target : running;

  always_ff @(posedge clk) begin
    if (level_rst) begin
      target       <= 1'b0;
      switch_count <= 3'd0;
      running      <= 1'b0;
    end else begin
      switch_count <= switch_count_next;
      running      <= running_next;
      if (switch_start) begin
        target <= on_request;
      end
    end
  end

  // Both flops take the level reset from the first synchronizer stage, so
  // they rise with the second stage. The root gate's enable comes straight
  // from its own flop, placed beside the gate, because the gate sees its
  // clock about half a cycle before the flops behind it.
  always_ff @(posedge clk) begin
    head_rst    <= !rst_n_early | (switch_count_next != 3'd0);
    root_enable <= !rst_n_early | (switch_count_next != 3'd0) | running_next;
  end

  dcx_clock_gate u_root_gate (
    .clk     (clk),
    .en      (root_enable),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (core_clk)
  );

  // ==========================================================================
  // BIST
  // ==========================================================================

  logic bist_active;
  logic bist_done_unused;
  logic bist_clk;

  always_ff @(posedge clk) begin
    if (level_rst) begin
      hd_bist_busy <= 1'b0;
      hd_bist_fail <= 1'b0;
    end else begin
      hd_bist_busy <= bist_start | bist_active;
      hd_bist_fail <= !(bist_start | bist_active) & (|bist_fail_map);
    end
  end

  // The engine keeps its result through a switch of the head, so its gate
  // and reset follow the level reset alone.
  dcx_clock_gate u_bist_gate (
    .clk     (clk),
    .en      (bist_start | bist_active | hd_bist_busy),
    .rst     (level_rst),
    .test_en (test_en),
    .gclk    (bist_clk)
  );

  dcx_bist #(
    .MACROS   (BANKS),
    .ADDR_W   (8),
    .DATA_W   (128),
    .TWO_PORT (0)
  ) u_bist (
    .clk        (bist_clk),
    .rst        (level_rst),
    .start      (bist_start),
    .busy       (bist_active),
    .done       (bist_done_unused),
    .fail_map   (bist_fail_map),
    .bist_sel   (bist_sel),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_waddr (bist_waddr),
    .bist_raddr (bist_raddr),
    .bist_wdata (bist_wdata),
    .rdata      (bank_rdata)
  );

  // ==========================================================================
  // Transfer permission
  // ==========================================================================

  // xb_ready flops clear from the first synchronizer stage, so the slots stop
  // taking beats at the edge at which the function logic enters reset.
  assign accept_allowed = rst_n_early & !hd_bist_busy;

endmodule
