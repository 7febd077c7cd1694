// ============================================================================
// dcx_ingress.sv : plane ingress buffer with drop filter
// ============================================================================

module dcx_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_early,
  input  logic        test_en,

  input  logic        pl_valid,
  input  logic [63:0] pl_data,
  input  logic        pl_sof,
  output logic        pl_ready,

  input  logic        accept,
  input  logic        drain,
  input  logic        bist_busy,

  input  logic        pop,
  output logic [63:0] bus_data,
  output logic [1:0]  stock,
  output logic        empty,
  output logic [15:0] dropped,

  input  logic        bist_sel,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_waddr,
  input  logic [5:0]  bist_raddr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  // --------------------------------------------------------------------------
  // Link register
  // --------------------------------------------------------------------------

  // Beats are registered at the pins and filtered and written one cycle
  // later, so the plane inputs reach nothing but these flops.
  logic        link_valid;
  logic        link_sof;
  logic [63:0] link_data;
  logic        link_clk;

  dcx_clock_gate u_link_gate (
    .clk     (clk),
    .en      (pl_valid & pl_ready),
    .rst     (~rst_n),
    .test_en (test_en),
    .gclk    (link_clk)
  );

  always_ff @(posedge clk) begin
    link_valid <= pl_valid & pl_ready;
  end

  always_ff @(posedge link_clk) begin
    link_sof  <= pl_sof;
    link_data <= pl_data;
  end

  // --------------------------------------------------------------------------
  // Drop filter
  // --------------------------------------------------------------------------

  // The owner and drain state is delayed along with the beat, so each beat
  // is judged by the state of the cycle in which the pins took it.
  logic accept_q;
  logic drain_q;
  logic link_accept;
  logic link_drain;
  logic wait_sof;
  logic drop;
  logic write;
  logic drop_beat;

  assign drop      = link_drain | ~link_accept | (wait_sof & ~link_sof);
  assign write     = link_valid & ~drop;
  assign drop_beat = link_valid & drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q    <= 1'b0;
      drain_q     <= 1'b1;
      link_accept <= 1'b0;
      link_drain  <= 1'b1;
      wait_sof    <= 1'b1;
    end else begin
      accept_q    <= accept;
      drain_q     <= drain;
      link_accept <= accept_q;
      link_drain  <= drain_q;
      if (!link_accept) begin
        wait_sof <= 1'b1;
      end else if (write) begin
        wait_sof <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  logic [6:0] count;

  // Three beats can still land after the flop is computed, one of them from
  // the link register, so stop at 61.
  always_ff @(posedge clk) begin
    pl_ready <= rst_n_early & ~bist_busy & (count <= 7'd61);
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic buffer_clk;
  logic drop_clk;

  dcx_clock_gate u_buffer_gate (
    .clk     (clk),
    .en      (link_accept | ~empty | bist_busy),
    .rst     (~rst_n),
    .test_en (test_en),
    .gclk    (buffer_clk)
  );

  dcx_clock_gate u_drop_gate (
    .clk     (clk),
    .en      (drop_beat),
    .rst     (~rst_n),
    .test_en (test_en),
    .gclk    (drop_clk)
  );

  // --------------------------------------------------------------------------
  // Buffer pointers
  // --------------------------------------------------------------------------

  // The output queue has two places. The first is the plane bus register,
  // which always holds the oldest beat, so a pop needs no read in its own
  // cycle. The second holds a beat read from the macro, on the macro output
  // in the cycle after the read (landing) and in the spare register after it.
  logic [5:0] write_addr;
  logic [5:0] read_addr;
  logic       held;
  logic       waiting;
  logic       landing;
  logic       advance;
  logic       read;

  // read comes late from the slices, so it only selects between
  // precomputed counts.
  logic [6:0] count_up;
  logic [6:0] count_down;

  assign count_up   = count + 7'd1;
  assign count_down = count - 7'd1;
  assign advance    = waiting & (pop | ~held);
  assign read       = (count != 7'd0) & (~waiting | ~held | pop);

  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr  <= '0;
      count      <= '0;
      held       <= 1'b0;
      waiting    <= 1'b0;
      landing    <= 1'b0;
    end else begin
      if (write) begin
        write_addr <= write_addr + 6'd1;
      end
      if (read) begin
        read_addr <= read_addr + 6'd1;
      end
      case ({write, read})
        2'b10:   count <= count_up;
        2'b01:   count <= count_down;
        default: count <= count;
      endcase
      held    <= advance | (held & ~pop);
      waiting <= read | (waiting & ~advance);
      landing <= read;
    end
  end

  // --------------------------------------------------------------------------
  // Macro and spare register
  // --------------------------------------------------------------------------

  logic [63:0] spare_data;
  logic        spare_clk;

  dcx_ram_tp64x64 u_ram (
    .clk        (buffer_clk),
    .wen        (write),
    .waddr      (write_addr),
    .wdata      (link_data),
    .ren        (read),
    .raddr      (read_addr),
    .rdata      (rdata),
    .bist_sel   (bist_sel),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_waddr (bist_waddr),
    .bist_raddr (bist_raddr),
    .bist_wdata (bist_wdata)
  );

  // The macro's Liberty does not promise that its output holds between
  // reads, so the read data is taken only in the landing cycle.
  dcx_clock_gate u_spare_gate (
    .clk     (clk),
    .en      (landing),
    .rst     (~rst_n),
    .test_en (test_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= rdata;
  end

  // --------------------------------------------------------------------------
  // Plane bus register
  // --------------------------------------------------------------------------

  always_ff @(posedge buffer_clk) begin
    if (advance) begin
      bus_data <= landing ? rdata : spare_data;
    end
  end

  // --------------------------------------------------------------------------
  // Stock seen by the slices
  // --------------------------------------------------------------------------

  logic [6:0] total;

  assign total = count + {6'd0, held} + {6'd0, waiting};
  assign stock = (total >= 7'd3) ? 2'd3 : total[1:0];
  assign empty = (total == 7'd0);

  // --------------------------------------------------------------------------
  // Dropped beats
  // --------------------------------------------------------------------------

  always_ff @(posedge drop_clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= dropped + {15'd0, ~&dropped};
    end
  end

endmodule
