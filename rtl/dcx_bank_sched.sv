// ============================================================================
// dcx_bank_sched.sv : line-buffer banks and their access scheduler
// ============================================================================

module dcx_bank_sched
  import dcx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_en,

  // Bank map and the banks of each slot in bank order
  input  logic [3*BANKS-1:0]                    bank_map,
  output logic [SLOT_W*BANKS*PLANES_PER_HEAD-1:0] bank_order,

  // Reads, one per slot
  input  logic [PLANES_PER_HEAD-1:0]            read_request,
  input  logic [SLOT_W*PLANES_PER_HEAD-1:0]     read_bank,
  input  logic [8*PLANES_PER_HEAD-1:0]          read_addr,

  // Writes, one per bank
  input  logic [BANKS-1:0]                      write_request,
  input  logic [8*BANKS-1:0]                    write_addr,
  input  logic [128*BANKS-1:0]                  write_data,
  output logic [BANKS-1:0]                      write_grant,

  output logic [128*BANKS-1:0]                  bank_rdata,

  // BIST port
  input  logic                                  bist_sel,
  input  logic                                  bist_wen,
  input  logic                                  bist_ren,
  input  logic [7:0]                            bist_waddr,
  input  logic [7:0]                            bist_raddr,
  input  logic [127:0]                          bist_wdata
);

  localparam int S = PLANES_PER_HEAD;

  // ==========================================================================
  // Bank order
  // ==========================================================================

  // Entry k of a slot is its k-th given bank counted from bank 0. The slot's
  // pointers hold entry numbers, so a map change never leaves a pointer on a
  // bank that is no longer the slot's.
  logic [SLOT_W*BANKS*S-1:0] order_next;

  // Entries are written at constant places only. Yosys turns a write at a
  // computed index into a shift by a negative amount, which Verilator does
  // not simulate the same way.
  always_comb begin
    order_next = '0;
    for (int slot = 0; slot < S; slot++) begin
      logic [SLOT_W-1:0] entry;
      entry = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_map[3*bank+2] & (bank_map[3*bank +: 2] == SLOT_W'(slot))) begin
          for (int place = 0; place < BANKS; place++) begin
            if (entry == SLOT_W'(place)) begin
              order_next[SLOT_W*(BANKS*slot + place) +: SLOT_W] = SLOT_W'(bank);
            end
          end
          entry = entry + SLOT_W'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_order <= '0;
    end else begin
      bank_order <= order_next;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic         read_hit;
    logic [7:0]   read_address;
    logic         access;
    logic         write;
    logic [7:0]   address;
    logic [127:0] wdata;
    logic         wdata_clk;
    logic         ram_clk;

    // A bank belongs to one slot, so at most one read can hit it
    always_comb begin
      read_hit     = 1'b0;
      read_address = '0;
      for (int slot = 0; slot < S; slot++) begin
        if (read_request[slot] & (read_bank[SLOT_W*slot +: SLOT_W] == SLOT_W'(bank))) begin
          read_hit     = 1'b1;
          read_address = read_addr[8*slot +: 8];
        end
      end
    end

    // Reads first, a write that loses waits in the packer
    assign write_grant[bank] = write_request[bank] & !read_hit;

    always_ff @(posedge clk) begin
      if (rst) begin
        access <= 1'b0;
        write  <= 1'b0;
      end else begin
        access <= read_hit | write_grant[bank];
        write  <= write_grant[bank];
      end
    end

    always_ff @(posedge clk) begin
      address <= read_hit ? read_address : write_addr[8*bank +: 8];
    end

    dcx_clock_gate u_wdata_gate (
      .clk     (clk),
      .en      (write_grant[bank]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata <= write_data[128*bank +: 128];
    end

    // The macro sees an edge only when it is accessed
    dcx_clock_gate u_ram_gate (
      .clk     (clk),
      .en      (access | bist_sel),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (ram_clk)
    );

    dcx_ram_sp256x128 u_ram (
      .clk        (ram_clk),
      .ce         (access),
      .we         (write),
      .addr       (address),
      .wdata      (wdata),
      .rdata      (bank_rdata[128*bank +: 128]),
      .bist_sel   (bist_sel),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_waddr (bist_waddr),
      .bist_raddr (bist_raddr),
      .bist_wdata (bist_wdata)
    );
  end

endmodule
