// ============================================================================
// fakeram_256x128.v : behavioural line-buffer macro for checks outside sign-off
// ============================================================================

// Same pins as the kit's view. A write replaces the word; the kit's own model
// ORs it into the old contents. Read data is unknown after a cycle without
// ce_in, as in the kit's model, so a four-state run sees any use of it.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
