// ============================================================================
// dcx_credit.sv : burst sizing and outstanding credits of one plane
// ============================================================================

module dcx_credit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        grant,
  input  logic        delivered,
  input  logic [10:0] line_width,
  input  logic [11:0] height,

  output logic        frame_start,
  output logic        size_ok,
  output logic [10:0] outstanding
);

  // --------------------------------------------------------------------------
  // Position in the frame
  // --------------------------------------------------------------------------

  logic [10:0] line_beats;
  logic [10:0] beats_left;
  logic [11:0] lines_left;

  logic [10:0] line_now;
  logic [10:0] beats_now;
  logic [11:0] lines_now;
  logic        long_burst;
  logic [3:0]  burst;
  logic        line_end;
  logic        frame_end;

  // The first credit of a frame takes its size from the register.
  assign line_now   = frame_start ? line_width : line_beats;
  assign beats_now  = frame_start ? line_width : beats_left;
  assign lines_now  = frame_start ? height : lines_left;
  assign long_burst = |beats_now[10:3];
  assign burst      = long_burst ? 4'd8 : {1'b0, beats_now[2:0]};
  assign line_end   = ~long_burst | (beats_now == 11'd8);
  assign frame_end  = line_end & (lines_now == 12'd1);

  assign size_ok = (|line_width) & (|height);

  // The counters are loaded at every frame's first credit, so only
  // frame_start needs a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b1;
    end else if (grant) begin
      frame_start <= frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      line_beats <= line_now;
      beats_left <= line_end ? line_now : beats_now - 11'd8;
      lines_left <= line_end ? lines_now - 12'd1 : lines_now;
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding beats
  // --------------------------------------------------------------------------

  logic [10:0] kept;

  // The grant comes late from the last compare, so it only selects between
  // two sums formed beforehand.
  assign kept = outstanding - {10'd0, delivered};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= grant ? kept + {7'd0, burst} : kept;
    end
  end

endmodule
