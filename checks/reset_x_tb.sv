// ============================================================================
// reset_x_tb.sv : four-state reset check of amalfi_dcx
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  // Stimulus
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  pl_valid = '0;
  logic [7:0]  fe_ready = '0;

  // Observed
  wire  [7:0]  pl_ready;
  wire  [29:0] px_data [4];
  wire  [3:0]  px_de;
  wire  [3:0]  px_hsync;
  wire  [3:0]  px_vsync;
  wire         fc_valid;
  wire  [2:0]  fc_plane;
  wire         fc_sof;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [7:0]  scan_out;

  integer      cycle = 0;
  integer      unknown = 0;
  integer      checked = 0;

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  amalfi_dcx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pl0_valid      (pl_valid[0]), .pl0_data (64'h0), .pl0_sof (1'b0), .pl0_eol (1'b0), .pl0_ready (pl_ready[0]),
    .pl1_valid      (pl_valid[1]), .pl1_data (64'h0), .pl1_sof (1'b0), .pl1_eol (1'b0), .pl1_ready (pl_ready[1]),
    .pl2_valid      (pl_valid[2]), .pl2_data (64'h0), .pl2_sof (1'b0), .pl2_eol (1'b0), .pl2_ready (pl_ready[2]),
    .pl3_valid      (pl_valid[3]), .pl3_data (64'h0), .pl3_sof (1'b0), .pl3_eol (1'b0), .pl3_ready (pl_ready[3]),
    .pl4_valid      (pl_valid[4]), .pl4_data (64'h0), .pl4_sof (1'b0), .pl4_eol (1'b0), .pl4_ready (pl_ready[4]),
    .pl5_valid      (pl_valid[5]), .pl5_data (64'h0), .pl5_sof (1'b0), .pl5_eol (1'b0), .pl5_ready (pl_ready[5]),
    .pl6_valid      (pl_valid[6]), .pl6_data (64'h0), .pl6_sof (1'b0), .pl6_eol (1'b0), .pl6_ready (pl_ready[6]),
    .pl7_valid      (pl_valid[7]), .pl7_data (64'h0), .pl7_sof (1'b0), .pl7_eol (1'b0), .pl7_ready (pl_ready[7]),
    .px0_data       (px_data[0]), .px0_de (px_de[0]), .px0_hsync (px_hsync[0]), .px0_vsync (px_vsync[0]),
    .px1_data       (px_data[1]), .px1_de (px_de[1]), .px1_hsync (px_hsync[1]), .px1_vsync (px_vsync[1]),
    .px2_data       (px_data[2]), .px2_de (px_de[2]), .px2_hsync (px_hsync[2]), .px2_vsync (px_vsync[2]),
    .px3_data       (px_data[3]), .px3_de (px_de[3]), .px3_hsync (px_hsync[3]), .px3_vsync (px_vsync[3]),
    .fc_valid       (fc_valid),
    .fc_plane       (fc_plane),
    .fc_sof         (fc_sof),
    .fe_ready       (fe_ready),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Every output bit, flattened
  wire [161:0] outputs = {pl_ready, px_data[0], px_data[1], px_data[2], px_data[3],
                          px_de, px_hsync, px_vsync, fc_valid, fc_plane, fc_sof,
                          ring_out_valid, ring_out_data, scan_out};

  // Check after reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 64 && cycle < 2064) begin
      checked <= checked + 1;
      if (^outputs === 1'bx) begin
        unknown <= unknown + 1;
        if (unknown < 10)
          $display("RESET_X unknown output at cycle %0d: %b", cycle, outputs);
      end
    end
  end

  // Sequence
  initial begin
    repeat (40) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2100) @(posedge clk);
    if (checked == 0 || unknown != 0) begin
      $display("RESET_X FAIL: %0d of %0d cycles with an unknown output", unknown, checked);
      $finish(1);
    end
    $display("RESET_X PASS: %0d cycles checked, no unknown output", checked);
    $finish(0);
  end

endmodule
