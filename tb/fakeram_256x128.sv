// ============================================================================
// fakeram_256x128.sv : line-buffer bank model with a stuck bit
// ============================================================================

package dcx_bank_fault_pkg;

  // Set by the bench. A head of -1 leaves every bank whole.
  int fault_head  = -1;
  int fault_bank  = -1;
  int fault_word  = 0;
  int fault_bit   = 0;
  bit fault_value = 1'b0;

endpackage

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  import dcx_bank_fault_pkg::*;

  reg [127:0] mem [0:255];
  int         head;
  int         bank;

  // Head and bank numbers from the instance path, as in RTL and netlists
  initial begin
    string path;
    path = $sformatf("%m");
    head = -2;
    bank = -2;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_head")
        head = int'(path[i + 6]) - int'("0");
      if (path.substr(i, i + 6) == "g_bank[")
        bank = int'(path[i + 7]) - int'("0");
    end
  end

  function automatic logic [127:0] stored(logic [7:0] addr, logic [127:0] data);
    logic [127:0] word;
    word = data;
    if (head == fault_head && bank == fault_bank && int'(addr) == fault_word)
      word[fault_bit] = fault_value;
    return word;
  endfunction

  // Read before write; an idle cycle leaves the output unknown
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= stored(addr_in, wd_in);
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
