// ============================================================================
// dcx_owner.sv : plane owner table and handover sequencer
// ============================================================================

module dcx_owner
  import dcx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_en,

  input  logic                              command,
  input  logic [2:0]                        command_plane,
  input  logic                              command_assign,
  input  logic [1:0]                        command_head,
  input  logic [1:0]                        command_slot,

  input  logic [HEADS*PLANES_PER_HEAD-1:0]  sl_live,
  input  logic [PLANES-1:0]                 quiet,
  input  logic [PLANES-1:0]                 empty,

  output logic [PLANES-1:0]                 owned,
  output logic [2*PLANES-1:0]               owner_head,
  output logic [2*PLANES-1:0]               owner_slot,
  output logic [PLANES-1:0]                 pending,
  output logic [2*PLANES-1:0]               pending_head,
  output logic [2*PLANES-1:0]               pending_slot,
  output logic [PLANES-1:0]                 stop,
  output logic [2*PLANES-1:0]               source_head,
  output logic [2*PLANES-1:0]               source_slot,
  output logic [HEADS*PLANES_PER_HEAD-1:0]  sl_active,
  output logic [HEADS*PLANES_PER_HEAD-1:0]  slot_taken,
  output logic                              active,
  output logic                              drain
);

  localparam int S     = PLANES_PER_HEAD;
  localparam int SLOTS = HEADS * S;

  logic owner_clk;
  logic settle;

  dcx_clock_gate u_owner_gate (
    .clk     (clk),
    .en      (command | (|pending) | settle | drain),
    .rst     (~rst_n),
    .test_en (test_en),
    .gclk    (owner_clk)
  );

  // --------------------------------------------------------------------------
  // Reset drain window
  // --------------------------------------------------------------------------

  logic [10:0] drain_count;

  always_ff @(posedge owner_clk) begin
    if (!rst_n) begin
      drain       <= 1'b1;
      drain_count <= '0;
    end else if (drain) begin
      drain_count <= drain_count + 11'd1;
      if (&drain_count) begin
        drain <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // A pending entry with pending_assign low is a release. The old slot is let
  // go once the last frame is credited and every beat has left the ingress
  // buffer, and the new slot is taken once its head shows it live.
  logic [PLANES-1:0]   pending_assign;
  logic [PLANES-1:0]   owned_next;
  logic [PLANES-1:0]   pending_next;
  logic [PLANES-1:0]   assign_next;
  logic [1:0]          owner_head_next   [PLANES];
  logic [1:0]          owner_slot_next   [PLANES];
  logic [1:0]          pending_head_next [PLANES];
  logic [1:0]          pending_slot_next [PLANES];
  logic                target_live;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      owned_next[p]        = owned[p];
      pending_next[p]      = pending[p];
      assign_next[p]       = pending_assign[p];
      owner_head_next[p]   = owner_head[2*p +: 2];
      owner_slot_next[p]   = owner_slot[2*p +: 2];
      pending_head_next[p] = pending_head[2*p +: 2];
      pending_slot_next[p] = pending_slot[2*p +: 2];

      target_live = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (pending_head[2*p +: 2] == 2'(i / S) && pending_slot[2*p +: 2] == 2'(i % S)) begin
          target_live = sl_live[i];
        end
      end

      if (command && command_plane == 3'(p)) begin
        pending_next[p]      = 1'b1;
        assign_next[p]       = command_assign;
        pending_head_next[p] = command_assign ? command_head : 2'd0;
        pending_slot_next[p] = command_assign ? command_slot : 2'd0;
      end else if (owned[p] && pending[p] && quiet[p] && empty[p]) begin
        owned_next[p]      = 1'b0;
        owner_head_next[p] = 2'd0;
        owner_slot_next[p] = 2'd0;
        pending_next[p]    = pending_assign[p];
      end else if (!owned[p] && pending[p] && target_live) begin
        owned_next[p]        = 1'b1;
        owner_head_next[p]   = pending_head[2*p +: 2];
        owner_slot_next[p]   = pending_slot[2*p +: 2];
        pending_next[p]      = 1'b0;
        assign_next[p]       = 1'b0;
        pending_head_next[p] = 2'd0;
        pending_slot_next[p] = 2'd0;
      end
    end
  end

  always_ff @(posedge owner_clk) begin
    if (!rst_n) begin
      owned          <= '0;
      pending        <= '0;
      pending_assign <= '0;
      owner_head     <= '0;
      owner_slot     <= '0;
      pending_head   <= '0;
      pending_slot   <= '0;
    end else begin
      owned          <= owned_next;
      pending        <= pending_next;
      pending_assign <= assign_next;
      for (int p = 0; p < PLANES; p++) begin
        owner_head[2*p +: 2]   <= owner_head_next[p];
        owner_slot[2*p +: 2]   <= owner_slot_next[p];
        pending_head[2*p +: 2] <= pending_head_next[p];
        pending_slot[2*p +: 2] <= pending_slot_next[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot requests
  // --------------------------------------------------------------------------

  // The new slot of a move is only reserved here until the old head has all
  // the beats, then requested. sl_active follows the table one cycle later, so
  // the gate stays open for one cycle after the last request is settled.
  logic [SLOTS-1:0] request;

  always_comb begin
    slot_taken = '0;
    request    = '0;
    for (int p = 0; p < PLANES; p++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (owned[p] && owner_head[2*p +: 2] == 2'(i / S) && owner_slot[2*p +: 2] == 2'(i % S)) begin
          slot_taken[i] = 1'b1;
          request[i]    = 1'b1;
        end
        if (pending[p] && pending_assign[p] && pending_head[2*p +: 2] == 2'(i / S) && pending_slot[2*p +: 2] == 2'(i % S)) begin
          slot_taken[i] = 1'b1;
          request[i]    = request[i] | ~owned[p];
        end
      end
    end
  end

  always_ff @(posedge owner_clk) begin
    if (!rst_n) begin
      sl_active <= '0;
      settle    <= 1'b0;
    end else begin
      sl_active <= request;
      settle    <= |pending;
    end
  end

  // --------------------------------------------------------------------------
  // Views for the other units
  // --------------------------------------------------------------------------

  // The arbiter reads the next owner's slot while the plane waits for it, so
  // its capture register holds that slot when the first credit is possible.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      source_head[2*p +: 2] = owned[p] ? owner_head[2*p +: 2] : pending_head[2*p +: 2];
      source_slot[2*p +: 2] = owned[p] ? owner_slot[2*p +: 2] : pending_slot[2*p +: 2];
    end
  end

  assign stop      = owned & pending;
  assign active    = |(owned | pending);

endmodule
