// ============================================================================
// dcx_head_regs.sv : head configuration and status registers
// ============================================================================

module dcx_head_regs
  import dcx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_en,

  // Register bus
  input  logic                                  reg_valid,
  input  logic                                  reg_write,
  input  logic [7:0]                            reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic [31:0]                           reg_rdata,
  output logic                                  reg_refused,
  output logic                                  reg_badaddr,

  // Status sources
  input  logic [PLANES_PER_HEAD-1:0]            slot_live,
  input  logic [PLANES_PER_HEAD-1:0]            slot_active,
  input  logic                                  head_running,
  input  logic                                  bist_busy,
  input  logic [BANKS-1:0]                      bist_fail_map,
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
  output logic [8*PLANES_PER_HEAD-1:0]          slot_alpha
);

  localparam int S = PLANES_PER_HEAD;

  // ==========================================================================
  // Addresses and reset values
  // ==========================================================================

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_H_TIMING   = 8'h01;
  localparam logic [7:0] ADDR_V_TIMING   = 8'h02;
  localparam logic [7:0] ADDR_H_SYNC     = 8'h03;
  localparam logic [7:0] ADDR_V_SYNC     = 8'h04;
  localparam logic [7:0] ADDR_BANK_MAP   = 8'h05;
  localparam logic [7:0] ADDR_STATUS     = 8'h06;
  localparam logic [7:0] ADDR_BG_COLOR   = 8'h07;
  localparam logic [5:0] GROUP_POS       = 6'h02;
  localparam logic [5:0] GROUP_SIZE      = 6'h03;
  localparam logic [5:0] GROUP_ALPHA     = 6'h04;
  localparam logic [7:0] ADDR_CRC        = 8'h14;
  localparam logic [7:0] ADDR_FRAMES     = 8'h15;
  localparam logic [7:0] ADDR_BIST_FAIL  = 8'h16;

  localparam logic [2*COORD_W-1:0] RESET_H_TIMING = {12'd24, 12'd16};
  localparam logic [2*COORD_W-1:0] RESET_V_TIMING = {12'd6, 12'd4};

  function automatic logic [3*BANKS-1:0] reset_map();
    logic [3*BANKS-1:0] map;
    for (int bank = 0; bank < BANKS; bank++) begin
      map[3*bank +: 3] = {1'b1, SLOT_W'(bank % S)};
    end
    return map;
  endfunction

  localparam logic [3*BANKS-1:0] RESET_MAP = reset_map();

  // Banks of one slot in a map, as a bank mask
  function automatic logic [BANKS-1:0] slot_banks(input logic [3*BANKS-1:0] map, input logic [SLOT_W-1:0] slot);
    logic [BANKS-1:0] mask;
    for (int bank = 0; bank < BANKS; bank++) begin
      mask[bank] = map[3*bank+2] & (map[3*bank +: 2] == slot);
    end
    return mask;
  endfunction

  function automatic logic [SIZE_W*S-1:0] count_banks(input logic [3*BANKS-1:0] map);
    logic [SIZE_W*S-1:0] counts;
    logic [BANKS-1:0]    mask;
    for (int slot = 0; slot < S; slot++) begin
      mask                          = slot_banks(map, SLOT_W'(slot));
      counts[SIZE_W*slot +: SIZE_W] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        counts[SIZE_W*slot +: SIZE_W] = counts[SIZE_W*slot +: SIZE_W] + SIZE_W'(mask[bank]);
      end
    end
    return counts;
  endfunction

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic                   slot_group;
  logic [1:0]             slot_index;
  logic                   slot_exists;
  logic                   read_only;
  logic                   writable;
  logic                   known;
  logic [S-1:0]           map_conflict;
  logic                   refuse;
  logic                   write_ok;
  logic                   wdata_unused;

  assign slot_index  = reg_addr[1:0];
  assign slot_group  = (reg_addr[7:2] == GROUP_POS) | (reg_addr[7:2] == GROUP_SIZE) | (reg_addr[7:2] == GROUP_ALPHA);
  assign slot_exists = slot_group & (32'(slot_index) < S);

  assign read_only = (reg_addr == ADDR_ID) | (reg_addr == ADDR_STATUS) | (reg_addr == ADDR_CRC)
                   | (reg_addr == ADDR_FRAMES) | (reg_addr == ADDR_BIST_FAIL);
  assign writable  = (reg_addr >= ADDR_H_TIMING) & (reg_addr <= ADDR_BANK_MAP) | (reg_addr == ADDR_BG_COLOR)
                   | slot_exists;
  assign known     = read_only | writable;

  // A map write may not move banks into or out of a live slot
  always_comb begin
    for (int slot = 0; slot < S; slot++) begin
      map_conflict[slot] = slot_live[slot]
                         & (slot_banks(bank_map, SLOT_W'(slot)) != slot_banks(reg_wdata[3*BANKS-1:0], SLOT_W'(slot)));
    end
  end

  assign refuse   = reg_write & (read_only | (reg_addr == ADDR_BANK_MAP) & (|map_conflict));
  assign write_ok = reg_valid & reg_write & writable & !refuse;

  // No head register has a field in bits 31:30
  assign wdata_unused = ^reg_wdata[31:30];

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // Each register sits behind its own gate, which opens only for its write
  // and during reset, so the flops need no hold multiplexer.
  logic write_h_timing;
  logic write_v_timing;
  logic write_h_sync;
  logic write_v_sync;
  logic write_bank_map;
  logic write_background;
  logic clk_h_timing;
  logic clk_v_timing;
  logic clk_h_sync;
  logic clk_v_sync;
  logic clk_bank_map;
  logic clk_background;

  assign write_h_timing   = write_ok & (reg_addr == ADDR_H_TIMING);
  assign write_v_timing   = write_ok & (reg_addr == ADDR_V_TIMING);
  assign write_h_sync     = write_ok & (reg_addr == ADDR_H_SYNC);
  assign write_v_sync     = write_ok & (reg_addr == ADDR_V_SYNC);
  assign write_bank_map   = write_ok & (reg_addr == ADDR_BANK_MAP);
  assign write_background = write_ok & (reg_addr == ADDR_BG_COLOR);

  dcx_clock_gate u_gate_h_timing (
    .clk     (clk),
    .en      (write_h_timing),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (clk_h_timing)
  );

  dcx_clock_gate u_gate_v_timing (
    .clk     (clk),
    .en      (write_v_timing),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (clk_v_timing)
  );

  dcx_clock_gate u_gate_h_sync (
    .clk     (clk),
    .en      (write_h_sync),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (clk_h_sync)
  );

  dcx_clock_gate u_gate_v_sync (
    .clk     (clk),
    .en      (write_v_sync),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (clk_v_sync)
  );

  dcx_clock_gate u_gate_bank_map (
    .clk     (clk),
    .en      (write_bank_map),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (clk_bank_map)
  );

  dcx_clock_gate u_gate_background (
    .clk     (clk),
    .en      (write_background),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (clk_background)
  );

  always_ff @(posedge clk_h_timing) begin
    if (rst) begin
      h_timing <= RESET_H_TIMING;
    end else begin
      h_timing <= {reg_wdata[27:16], reg_wdata[11:0]};
    end
  end

  always_ff @(posedge clk_v_timing) begin
    if (rst) begin
      v_timing <= RESET_V_TIMING;
    end else begin
      v_timing <= {reg_wdata[27:16], reg_wdata[11:0]};
    end
  end

  always_ff @(posedge clk_h_sync) begin
    if (rst) begin
      h_sync <= '0;
    end else begin
      h_sync <= {reg_wdata[27:16], reg_wdata[11:0]};
    end
  end

  always_ff @(posedge clk_v_sync) begin
    if (rst) begin
      v_sync <= '0;
    end else begin
      v_sync <= {reg_wdata[27:16], reg_wdata[11:0]};
    end
  end

  // The bank counts drive fl_size and load with the map
  always_ff @(posedge clk_bank_map) begin
    if (rst) begin
      bank_map   <= RESET_MAP;
      bank_count <= count_banks(RESET_MAP);
    end else begin
      bank_map   <= reg_wdata[3*BANKS-1:0];
      bank_count <= count_banks(reg_wdata[3*BANKS-1:0]);
    end
  end

  always_ff @(posedge clk_background) begin
    if (rst) begin
      background <= '0;
    end else begin
      background <= reg_wdata[29:0];
    end
  end

  // Slot registers
  for (genvar slot = 0; slot < S; slot++) begin : g_slot
    logic write_pos;
    logic write_size;
    logic write_alpha;
    logic clk_pos;
    logic clk_size;
    logic clk_alpha;

    assign write_pos   = write_ok & (reg_addr == {GROUP_POS, 2'(slot)});
    assign write_size  = write_ok & (reg_addr == {GROUP_SIZE, 2'(slot)});
    assign write_alpha = write_ok & (reg_addr == {GROUP_ALPHA, 2'(slot)});

    dcx_clock_gate u_gate_pos (
      .clk     (clk),
      .en      (write_pos),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (clk_pos)
    );

    dcx_clock_gate u_gate_size (
      .clk     (clk),
      .en      (write_size),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (clk_size)
    );

    dcx_clock_gate u_gate_alpha (
      .clk     (clk),
      .en      (write_alpha),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (clk_alpha)
    );

    logic [2*COORD_W-1:0] pos;
    logic [2*COORD_W-1:0] size;
    logic [7:0]           alpha;

    always_ff @(posedge clk_pos) begin
      if (rst) begin
        pos <= '0;
      end else begin
        pos <= {reg_wdata[27:16], reg_wdata[11:0]};
      end
    end

    always_ff @(posedge clk_size) begin
      if (rst) begin
        size <= '0;
      end else begin
        size <= {reg_wdata[27:16], reg_wdata[11:0]};
      end
    end

    always_ff @(posedge clk_alpha) begin
      if (rst) begin
        alpha <= 8'hFF;
      end else begin
        alpha <= reg_wdata[7:0];
      end
    end

    assign slot_pos[2*COORD_W*slot +: 2*COORD_W]  = pos;
    assign slot_size[2*COORD_W*slot +: 2*COORD_W] = size;
    assign slot_alpha[8*slot +: 8]                = alpha;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0]          read_value;
  logic [3:0]           live_field;
  logic [3:0]           active_field;
  logic [2*COORD_W-1:0] slot_field;

  assign live_field   = 4'(slot_live);
  assign active_field = 4'(slot_active);

  always_comb begin
    case (reg_addr[7:2])
      GROUP_POS:  slot_field = slot_pos[2*COORD_W*(32'(slot_index) % S) +: 2*COORD_W];
      GROUP_SIZE: slot_field = slot_size[2*COORD_W*(32'(slot_index) % S) +: 2*COORD_W];
      default:    slot_field = {16'd0, slot_alpha[8*(32'(slot_index) % S) +: 8]};
    endcase
  end

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID:        read_value = HEAD_ID;
      ADDR_H_TIMING:  read_value = {4'd0, h_timing[23:12], 4'd0, h_timing[11:0]};
      ADDR_V_TIMING:  read_value = {4'd0, v_timing[23:12], 4'd0, v_timing[11:0]};
      ADDR_H_SYNC:    read_value = {4'd0, h_sync[23:12], 4'd0, h_sync[11:0]};
      ADDR_V_SYNC:    read_value = {4'd0, v_sync[23:12], 4'd0, v_sync[11:0]};
      ADDR_BANK_MAP:  read_value = 32'(bank_map);
      ADDR_STATUS:    read_value = {22'd0, bist_busy, head_running, active_field, live_field};
      ADDR_BG_COLOR:  read_value = {2'd0, background};
      ADDR_CRC:       read_value = frame_crc;
      ADDR_FRAMES:    read_value = frame_stats;
      ADDR_BIST_FAIL: read_value = 32'(bist_fail_map);
      default: begin
        if (slot_exists) begin
          read_value = {4'd0, slot_field[23:12], 4'd0, slot_field[11:0]};
        end
      end
    endcase
  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  logic clk_answer;

  dcx_clock_gate u_gate_answer (
    .clk     (clk),
    .en      (reg_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (clk_answer)
  );

  always_ff @(posedge clk_answer) begin
    if (rst) begin
      reg_rdata   <= '0;
      reg_refused <= 1'b0;
      reg_badaddr <= 1'b0;
    end else begin
      reg_rdata   <= read_value;
      reg_refused <= refuse;
      reg_badaddr <= !known;
    end
  end

endmodule
