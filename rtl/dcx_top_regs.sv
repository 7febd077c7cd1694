// ============================================================================
// dcx_top_regs.sv : top register file and write rules
// ============================================================================

module dcx_top_regs
  import dcx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_en,

  input  logic                              reg_valid,
  input  logic                              reg_write,
  input  logic [7:0]                        reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic [31:0]                       reg_rdata,
  output logic                              reg_refused,
  output logic                              reg_badaddr,

  output logic [HEADS-1:0]                  head_on,
  output logic [HEADS-1:0]                  head_bist_start,
  output logic                              top_bist_start,
  output logic [11*PLANES-1:0]              line_width,
  output logic [12*PLANES-1:0]              frame_height,

  output logic                              command,
  output logic [2:0]                        command_plane,
  output logic                              command_assign,
  output logic [1:0]                        command_head,
  output logic [1:0]                        command_slot,

  input  logic [PLANES-1:0]                 owned,
  input  logic [2*PLANES-1:0]               owner_head,
  input  logic [2*PLANES-1:0]               owner_slot,
  input  logic [PLANES-1:0]                 pending,
  input  logic [2*PLANES-1:0]               pending_head,
  input  logic [2*PLANES-1:0]               pending_slot,
  input  logic [HEADS*PLANES_PER_HEAD-1:0]  slot_taken,
  input  logic [HEADS*PLANES_PER_HEAD-1:0]  sl_live,
  input  logic                              drain,

  input  logic [HEADS-1:0]                  head_bist_busy,
  input  logic [HEADS-1:0]                  head_bist_fail,
  input  logic                              top_bist_busy,
  input  logic                              top_bist_done,
  input  logic [PLANES-1:0]                 top_bist_fail,

  input  logic [16*PLANES-1:0]              frames,
  input  logic [16*PLANES-1:0]              dropped
);

  localparam int S = PLANES_PER_HEAD;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_HEAD_CTRL   = 8'h01;
  localparam logic [7:0] ADDR_BIST_CTRL   = 8'h02;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h03;
  localparam logic [7:0] ADDR_STATUS      = 8'h04;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  // Plane registers sit at 0x10 to 0x2F, four words a plane.
  logic       plane_range;
  logic [2:0] plane;
  logic [1:0] field;
  logic       write;

  assign plane_range = (reg_addr[7:6] == 2'b00) & (reg_addr[5] ^ reg_addr[4]);
  assign plane       = {reg_addr[5], reg_addr[3:2]};
  assign field       = reg_addr[1:0];
  assign write       = reg_valid & reg_write;

  // --------------------------------------------------------------------------
  // Slot state per head
  // --------------------------------------------------------------------------

  logic [HEADS-1:0] head_used;

  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      head_used[h] = |(slot_taken[S*h +: S] | sl_live[S*h +: S]);
    end
  end

  // --------------------------------------------------------------------------
  // Write rules
  // --------------------------------------------------------------------------

  logic       head_ctrl_refused;
  logic       bist_ctrl_refused;
  logic       owner_refused;
  logic [1:0] target_head;
  logic [1:0] target_slot;
  logic       target_used;

  assign target_head = reg_wdata[5:4];
  assign target_slot = reg_wdata[1:0];

  always_comb begin
    head_ctrl_refused = 1'b0;
    bist_ctrl_refused = reg_wdata[0] & ((|owned) | (|pending) | top_bist_busy | drain);
    for (int h = 0; h < HEADS; h++) begin
      if (head_on[h] && !reg_wdata[h] && head_used[h]) begin
        head_ctrl_refused = 1'b1;
      end
      if (head_on[h] != reg_wdata[h] && head_bist_busy[h]) begin
        head_ctrl_refused = 1'b1;
      end
      if (reg_wdata[1+h] && (!head_on[h] || head_used[h] || head_bist_busy[h])) begin
        bist_ctrl_refused = 1'b1;
      end
    end
  end

  always_comb begin
    target_used = 1'b0;
    for (int i = 0; i < HEADS * S; i++) begin
      if (target_head == 2'(i / S) && target_slot == 2'(i % S)) begin
        target_used = slot_taken[i] | sl_live[i];
      end
    end
    if (reg_wdata[7]) begin
      owner_refused = ~head_on[target_head]
                    | head_bist_busy[target_head]
                    | (32'(target_slot) >= S)
                    | target_used;
    end else begin
      owner_refused = ~owned[plane];
    end
    owner_refused = owner_refused | pending[plane] | top_bist_busy;
  end

  logic known;
  logic refused;

  always_comb begin
    known   = 1'b1;
    refused = 1'b0;
    if (plane_range) begin
      case (field)
        2'd0:    refused = 1'b0;
        2'd1:    refused = owner_refused;
        2'd2:    refused = 1'b1;
        default: known   = 1'b0;
      endcase
    end else begin
      case (reg_addr)
        ADDR_ID:          refused = 1'b1;
        ADDR_HEAD_CTRL:   refused = head_ctrl_refused;
        ADDR_BIST_CTRL:   refused = bist_ctrl_refused;
        ADDR_BIST_STATUS: refused = 1'b1;
        ADDR_STATUS:      refused = 1'b1;
        default:          known   = 1'b0;
      endcase
    end
  end

  logic write_done;

  assign write_done = write & known & ~refused;

  // --------------------------------------------------------------------------
  // Plane sizes
  // --------------------------------------------------------------------------

  logic [11:0] width  [PLANES];
  logic [11:0] height [PLANES];

  for (genvar p = 0; p < PLANES; p++) begin : g_size
    logic        size_clk;
    logic [11:0] width_q;
    logic [11:0] height_q;

    dcx_clock_gate u_size_gate (
      .clk     (clk),
      .en      (write_done & plane_range & (field == 2'd0) & (plane == 3'(p))),
      .rst     (~rst_n),
      .test_en (test_en),
      .gclk    (size_clk)
    );

    always_ff @(posedge size_clk) begin
      width_q  <= rst_n ? reg_wdata[11:0] : 12'd0;
      height_q <= rst_n ? reg_wdata[27:16] : 12'd0;
    end

    assign width[p]  = width_q;
    assign height[p] = height_q;
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      line_width[11*p +: 11]   = width[p][11:1];
      frame_height[12*p +: 12] = height[p];
    end
  end

  // --------------------------------------------------------------------------
  // Head control, commands and BIST
  // --------------------------------------------------------------------------

  logic control_clk;
  logic top_ran;

  dcx_clock_gate u_control_gate (
    .clk     (clk),
    .en      (reg_valid | command | top_bist_start | (|head_bist_start) | top_bist_done),
    .rst     (~rst_n),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      head_on         <= '0;
      head_bist_start <= '0;
      top_bist_start  <= 1'b0;
      command         <= 1'b0;
      command_plane   <= 3'd0;
      command_assign  <= 1'b0;
      command_head    <= 2'd0;
      command_slot    <= 2'd0;
      top_ran         <= 1'b0;
    end else begin
      head_bist_start <= '0;
      top_bist_start  <= 1'b0;
      command         <= 1'b0;
      if (write_done && !plane_range && reg_addr == ADDR_HEAD_CTRL) begin
        head_on <= reg_wdata[HEADS-1:0];
      end
      if (write_done && !plane_range && reg_addr == ADDR_BIST_CTRL) begin
        head_bist_start <= reg_wdata[HEADS:1];
        top_bist_start  <= reg_wdata[0];
      end
      if (write_done && plane_range && field == 2'd1) begin
        command        <= 1'b1;
        command_plane  <= plane;
        command_assign <= reg_wdata[7];
        command_head   <= target_head;
        command_slot   <= target_slot;
      end
      if (top_bist_start) begin
        top_ran <= 1'b0;
      end else if (top_bist_done) begin
        top_ran <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (plane_range) begin
      case (field)
        2'd0: begin
          read_data[11:0]  = width[plane];
          read_data[27:16] = height[plane];
        end
        2'd1: begin
          read_data[7]     = owned[plane];
          read_data[5:4]   = owner_head[2*plane +: 2];
          read_data[1:0]   = owner_slot[2*plane +: 2];
          read_data[15]    = pending[plane];
          read_data[13:12] = pending_head[2*plane +: 2];
          read_data[9:8]   = pending_slot[2*plane +: 2];
        end
        2'd2: begin
          read_data[15:0]  = frames[16*plane +: 16];
          read_data[31:16] = dropped[16*plane +: 16];
        end
        default: read_data = '0;
      endcase
    end else begin
      case (reg_addr)
        ADDR_ID: begin
          read_data = TOP_ID;
        end
        ADDR_HEAD_CTRL: begin
          read_data[HEADS-1:0] = head_on;
        end
        ADDR_BIST_STATUS: begin
          read_data[0]     = top_bist_busy;
          read_data[1]     = top_ran & ~(|top_bist_fail);
          read_data[2]     = |top_bist_fail;
          read_data[7:4]   = head_bist_busy;
          read_data[11:8]  = head_bist_fail;
          read_data[23:16] = top_bist_fail;
        end
        ADDR_STATUS: begin
          read_data[0]     = drain;
          read_data[15:8]  = owned;
          read_data[23:16] = pending;
        end
        default: read_data = '0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Answer, one cycle after the request
  // --------------------------------------------------------------------------

  logic answer_clk;

  dcx_clock_gate u_answer_gate (
    .clk     (clk),
    .en      (reg_valid),
    .rst     (~rst_n),
    .test_en (test_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n) begin
      reg_rdata   <= '0;
      reg_refused <= 1'b0;
      reg_badaddr <= 1'b0;
    end else begin
      reg_rdata   <= (known & ~reg_write) ? read_data : 32'd0;
      reg_refused <= known & reg_write & refused;
      reg_badaddr <= ~known;
    end
  end

endmodule
