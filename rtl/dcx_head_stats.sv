// ============================================================================
// dcx_head_stats.sv : frame and underrun counters of the FRAMES register
// ============================================================================

module dcx_head_stats
  import dcx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        frame,
  input  logic [PLANES_PER_HEAD-1:0]  underrun,
  output logic [31:0]                 frame_stats
);

  localparam int S = PLANES_PER_HEAD;

  logic [15:0] frames;
  logic [15:0] underruns;
  logic [2:0]  new_underruns;
  logic [16:0] underrun_sum;

  always_comb begin
    new_underruns = '0;
    for (int slot = 0; slot < S; slot++) begin
      new_underruns = new_underruns + 3'(underrun[slot]);
    end
  end

  assign underrun_sum = {1'b0, underruns} + {14'd0, new_underruns};

  always_ff @(posedge clk) begin
    if (rst) begin
      frames    <= '0;
      underruns <= '0;
    end else begin
      frames    <= frames + 16'(frame);
      underruns <= underrun_sum[16] ? 16'hFFFF : underrun_sum[15:0];
    end
  end

  assign frame_stats = {underruns, frames};

endmodule
