// ============================================================================
// dcx_ram_sp256x128.sv : line-buffer bank with BIST multiplexer
// ============================================================================

module dcx_ram_sp256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_waddr,
  input  logic [7:0]   bist_raddr,
  input  logic [127:0] bist_wdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  // Port select
  assign macro_ce    = bist_sel ? (bist_wen | bist_ren) : ce;
  assign macro_we    = bist_sel ? bist_wen : we;
  assign macro_addr  = bist_sel ? (bist_wen ? bist_waddr : bist_raddr) : addr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
