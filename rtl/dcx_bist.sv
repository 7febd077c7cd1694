// ============================================================================
// dcx_bist.sv : March C- engine for a group of macros
// ============================================================================

module dcx_bist #(
  parameter int MACROS   = 4,
  parameter int ADDR_W   = 8,
  parameter int DATA_W   = 128,
  // The engine never overlaps a read with a write, because a write to one
  // address in the cycle that reads the next hides coupling faults between
  // neighbouring words. Both macro kinds are therefore tested the same way.
  /* verilator lint_off UNUSEDPARAM */
  parameter int TWO_PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,
  output logic                     busy,
  output logic                     done,
  output logic [MACROS-1:0]        fail_map,
  output logic                     bist_sel,
  output logic                     bist_wen,
  output logic                     bist_ren,
  output logic [ADDR_W-1:0]        bist_waddr,
  output logic [ADDR_W-1:0]        bist_raddr,
  output logic [DATA_W-1:0]        bist_wdata,
  input  logic [MACROS*DATA_W-1:0] rdata
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int GROUP_W = 16;
  localparam int GROUPS  = DATA_W / GROUP_W;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] DRAIN_CYCLES = 2'd2;

  // ==========================================================================
  // March sequencer
  // ==========================================================================

  logic              running;
  logic [2:0]        element;
  logic              second_op;
  logic [ADDR_W-1:0] address;
  logic [1:0]        drain_count;

  logic              element_down;
  logic              element_pair;
  logic              read_one;
  logic              write_one;
  logic              op_read;
  logic              op_write;
  logic              last_op;
  logic              last_address;
  logic              turn;
  logic [ADDR_W-1:0] address_step;

  // Element decode
  //   0 up(w0)  1 up(r0,w1)  2 up(r1,w0)  3 down(r0,w1)  4 down(r1,w0)  5 up(r0)
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign element_pair = (element != 3'd0) & (element != LAST_ELEMENT);
  assign read_one     = (element == 3'd2) | (element == 3'd4);
  assign write_one    = (element == 3'd1) | (element == 3'd3);

  assign op_read  = running & (element != 3'd0) & !second_op;
  assign op_write = running & ((element == 3'd0) | second_op);

  assign last_op      = !element_pair | second_op;
  assign last_address = element_down ? (address == '0) : (&address);
  assign turn         = (element == 3'd2) | (element == 3'd4);
  assign address_step = element_down ? (address - 1'b1) : (address + 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      running     <= 1'b0;
      done        <= 1'b0;
      element     <= 3'd0;
      second_op   <= 1'b0;
      address     <= '0;
      drain_count <= 2'd0;
    end else begin
      done <= 1'b0;

      if (!busy) begin
        if (start) begin
          busy      <= 1'b1;
          running   <= 1'b1;
          element   <= 3'd0;
          second_op <= 1'b0;
          address   <= '0;
        end
      end else if (running) begin
        if (!last_op) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          if (!last_address) begin
            address <= address_step;
          end else if (element == LAST_ELEMENT) begin
            running     <= 1'b0;
            drain_count <= DRAIN_CYCLES;
          end else begin
            element <= element + 3'd1;
            if (!turn) begin
              address <= address_step;
            end
          end
        end
      end else begin
        // Wait for the last read to pass the compare pipeline
        if (drain_count == 2'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end else begin
          drain_count <= drain_count - 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Macro port registers
  // ==========================================================================

  logic write_value;
  logic issue_expect;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      write_value  <= 1'b0;
      issue_expect <= 1'b0;
    end else begin
      bist_wen     <= op_write;
      bist_ren     <= op_read;
      write_value  <= write_one;
      issue_expect <= read_one;
    end
  end

  always_ff @(posedge clk) begin
    bist_waddr <= address;
    bist_raddr <= address;
  end

  assign bist_sel   = busy;
  assign bist_wdata = {DATA_W{write_value}};

  // ==========================================================================
  // Read compare
  // ==========================================================================

  // Read data arrives late from the macros, so the first stage only folds it
  // into 16-bit group flags and the macro result is formed a cycle later.
  logic                     check_valid;
  logic                     check_one;
  logic [MACROS*GROUPS-1:0] group_fail;
  logic [MACROS-1:0]        macro_fail;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_one   <= 1'b0;
    end else begin
      check_valid <= bist_ren;
      check_one   <= issue_expect;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_fail <= '0;
    end else begin
      for (int group = 0; group < MACROS * GROUPS; group++) begin
        group_fail[group] <= check_valid & (|(rdata[group*GROUP_W +: GROUP_W] ^ {GROUP_W{check_one}}));
      end
    end
  end

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_fail[macro] = |group_fail[macro*GROUPS +: GROUPS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_map <= '0;
    end else if (start & !busy) begin
      fail_map <= '0;
    end else begin
      fail_map <= fail_map | macro_fail;
    end
  end

endmodule
