// ============================================================================
// dcx_blend_layer.sv : one plane of the alpha blender
// ============================================================================

module dcx_blend_layer (
  input  logic        clk,
  input  logic        rst,
  input  logic [29:0] pixel,
  input  logic [8:0]  weight,
  input  logic [29:0] below,
  output logic [29:0] blended
);

  // (c * w + d * (256 - w)) >> 8 equals (d * 256 + (c - d) * w) >> 8
  // exactly, so each colour needs one multiply-add. The difference and the
  // radix-4 recoding of w take the first stage, the multiply-add the second.

  localparam int DIGITS = 5;

  // ==========================================================================
  // Difference and weight digits
  // ==========================================================================

  // Digit i of w is -2 * w[2i+1] + w[2i] + w[2i-1], from -2 to 2, kept as
  // negative, one and two.
  logic signed [10:0] difference [3];
  logic [DIGITS-1:0]  digit_negative;
  logic [DIGITS-1:0]  digit_one;
  logic [DIGITS-1:0]  digit_two;
  logic [29:0]        below_q;
  logic [10:0]        weight_bits;

  assign weight_bits = {1'b0, weight, 1'b0};

  always_ff @(posedge clk) begin
    for (int colour = 0; colour < 3; colour++) begin
      difference[colour] <= {1'b0, pixel[10*colour +: 10]} - {1'b0, below[10*colour +: 10]};
    end
    for (int digit = 0; digit < DIGITS; digit++) begin
      digit_negative[digit] <= weight_bits[2*digit+2] & !(weight_bits[2*digit+1] & weight_bits[2*digit]);
      digit_one[digit]      <= weight_bits[2*digit+1] ^ weight_bits[2*digit];
      digit_two[digit]      <= (weight_bits[2*digit+2] ^ weight_bits[2*digit+1])
                             & (weight_bits[2*digit+1] == weight_bits[2*digit]);
    end
    below_q <= below;
  end

  // ==========================================================================
  // Multiply-add
  // ==========================================================================

  // A negative digit adds the inverted multiple and a 1 in its lowest place,
  // so no row needs its own carry chain before the sum.
  logic signed [11:0] multiple;
  logic signed [11:0] row;
  logic        [20:0] total [3];
  logic        [29:0] sum;

  always_comb begin
    for (int colour = 0; colour < 3; colour++) begin
      total[colour] = {3'd0, below_q[10*colour +: 10], 8'd0};
      for (int digit = 0; digit < DIGITS; digit++) begin
        multiple      = digit_two[digit] ? {difference[colour], 1'b0}
                      : (digit_one[digit] ? {difference[colour][10], difference[colour]} : 12'sd0);
        row           = digit_negative[digit] ? ~multiple : multiple;
        total[colour] = total[colour] + (21'(row) << (2 * digit)) + (21'(digit_negative[digit]) << (2 * digit));
      end
      sum[10*colour +: 10] = total[colour][17:8];
    end
  end

  // Cleared in reset, so a head that is switched off shows black
  always_ff @(posedge clk) begin
    if (rst) begin
      blended <= '0;
    end else begin
      blended <= sum;
    end
  end

endmodule
