// ============================================================================
// dcx_output_crc.sv : CRC-32 of every frame's active pixels
// ============================================================================

module dcx_output_crc (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic [29:0] px_data,
  input  logic        px_de,
  input  logic        px_boundary,
  output logic [31:0] crc
);

  // Reflected CRC-32 (polynomial 0xEDB88320), pixel bit 0 first
  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  function automatic logic [31:0] advance(input logic [31:0] state, input logic [29:0] data);
    logic [31:0] value;
    value = state;
    for (int position = 0; position < 30; position++) begin
      value = {1'b0, value[31:1]} ^ ((value[0] ^ data[position]) ? POLYNOMIAL : 32'd0);
    end
    return value;
  endfunction

  // ==========================================================================
  // Pixel term
  // ==========================================================================

  // The update is linear, so the pixel's share is formed a stage early and
  // the loop through the running value keeps only the state's share.
  logic [31:0] pixel_term;
  logic        pixel_valid;
  logic        frame_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
      frame_end   <= 1'b0;
    end else begin
      pixel_valid <= px_de;
      frame_end   <= px_boundary;
    end
  end

  always_ff @(posedge clk) begin
    pixel_term <= advance(32'd0, px_data);
  end

  // ==========================================================================
  // Running value and result
  // ==========================================================================

  // The boundary follows the frame's last active pixel and precedes the next
  // frame's first, so the result is taken and the value restarted there.
  logic [31:0] running;
  logic        result_clk;

  always_ff @(posedge clk) begin
    if (rst | frame_end) begin
      running <= '1;
    end else if (pixel_valid) begin
      running <= advance(running, 30'd0) ^ pixel_term;
    end
  end

  dcx_clock_gate u_result_gate (
    .clk     (clk),
    .en      (frame_end),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      crc <= '0;
    end else begin
      crc <= ~running;
    end
  end

endmodule
