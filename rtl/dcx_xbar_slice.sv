// ============================================================================
// dcx_xbar_slice.sv : crossbar lanes from the plane buses to one head
// ============================================================================

module dcx_xbar_slice
  import dcx_pkg::*;
#(
  parameter int HEAD = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_en,
  input  logic                          head_on,

  input  logic [PLANES-1:0]             route_valid,
  input  logic [2*PLANES-1:0]           route_head,
  input  logic [2*PLANES-1:0]           route_slot,

  input  logic [2*PLANES-1:0]           stock,
  input  logic [64*PLANES-1:0]          bus_data,
  output logic [PLANES-1:0]             pop,

  input  logic [PLANES_PER_HEAD-1:0]    xb_ready,
  output logic [LANES-1:0]              xb_valid,
  output logic [2*LANES-1:0]            xb_slot,
  output logic [64*LANES-1:0]           xb_data
);

  localparam int S = PLANES_PER_HEAD;

  logic slice_clk;

  dcx_clock_gate u_slice_gate (
    .clk     (clk),
    .en      (head_on),
    .rst     (~rst_n),
    .test_en (test_en),
    .gclk    (slice_clk)
  );

  // --------------------------------------------------------------------------
  // Slot map and stock view
  // --------------------------------------------------------------------------

  logic [PLANES-1:0] slot_plane [S];
  logic [S-1:0]      mapped;
  logic [1:0]        view [S];

  always_ff @(posedge slice_clk) begin
    for (int s = 0; s < S; s++) begin
      if (!rst_n) begin
        slot_plane[s] <= '0;
        mapped[s]     <= 1'b0;
        view[s]       <= 2'd0;
      end else begin
        mapped[s] <= 1'b0;
        view[s]   <= 2'd0;
        for (int p = 0; p < PLANES; p++) begin
          slot_plane[s][p] <= route_valid[p] & (route_head[2*p +: 2] == 2'(HEAD)) & (route_slot[2*p +: 2] == 2'(s));
          if (slot_plane[s][p]) begin
            mapped[s] <= 1'b1;
            view[s]   <= stock[2*p +: 2];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  // The stock view is two cycles old, and picks of the last two cycles have
  // not reached it yet, so a slot needs more stock than it has in flight.
  logic [LANES-1:0] pick_valid;
  logic [1:0]       pick_slot [LANES];
  logic [S-1:0]     flight_new;
  logic [S-1:0]     flight_old;
  logic [S-1:0]     candidate;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      flight_new[s] = 1'b0;
      flight_old[s] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (pick_valid[l] && pick_slot[l] == 2'(s)) begin
          flight_new[s] = 1'b1;
        end
        if (xb_valid[l] && xb_slot[2*l +: 2] == 2'(s)) begin
          flight_old[s] = 1'b1;
        end
      end
      case (view[s])
        2'd3:    candidate[s] = 1'b1;
        2'd2:    candidate[s] = ~(flight_new[s] & flight_old[s]);
        2'd1:    candidate[s] = ~(flight_new[s] | flight_old[s]);
        default: candidate[s] = 1'b0;
      endcase
      candidate[s] = candidate[s] & mapped[s] & xb_ready[s];
    end
  end

  // --------------------------------------------------------------------------
  // Lane picks
  // --------------------------------------------------------------------------

  // Lane 0 takes the first candidate at or after the pointer and lane 1 the
  // last one, so the two never pick the same slot.
  logic [1:0] pointer;
  logic       first_found;
  logic [1:0] first;
  logic [1:0] last;
  int         index;

  always_comb begin
    first_found = 1'b0;
    first       = 2'd0;
    last        = 2'd0;
    for (int k = S - 1; k >= 0; k--) begin
      index = int'(pointer) + k;
      if (index >= S) begin
        index = index - S;
      end
      if (candidate[index]) begin
        first_found = 1'b1;
        first       = 2'(index);
      end
    end
    for (int k = 0; k < S; k++) begin
      index = int'(pointer) + k;
      if (index >= S) begin
        index = index - S;
      end
      if (candidate[index]) begin
        last = 2'(index);
      end
    end
  end

  logic [LANES-1:0] lane_found;
  logic [1:0]       lane_slot [LANES];
  logic [PLANES-1:0] pick_plane [LANES];

  always_comb begin
    lane_found[0] = first_found;
    lane_slot[0]  = first;
    if (LANES > 1) begin
      lane_found[LANES-1] = first_found & (last != first);
      lane_slot[LANES-1]  = last;
    end
  end

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (first_found) begin
      pointer <= (first == 2'(S - 1)) ? 2'd0 : first + 2'd1;
    end
  end

  always_ff @(posedge slice_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        pick_valid[l] <= 1'b0;
        pick_slot[l]  <= 2'd0;
        pick_plane[l] <= '0;
      end else begin
        pick_valid[l] <= lane_found[l];
        pick_slot[l]  <= lane_found[l] ? lane_slot[l] : 2'd0;
        pick_plane[l] <= '0;
        for (int s = 0; s < S; s++) begin
          if (lane_found[l] && lane_slot[l] == 2'(s)) begin
            pick_plane[l] <= slot_plane[s];
          end
        end
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int l = 0; l < LANES; l++) begin
      pop = pop | pick_plane[l];
    end
  end

  // --------------------------------------------------------------------------
  // Lane registers at the head edge
  // --------------------------------------------------------------------------

  always_ff @(posedge slice_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        xb_valid[l]         <= 1'b0;
        xb_slot[2*l +: 2]   <= 2'd0;
      end else begin
        xb_valid[l]         <= pick_valid[l];
        xb_slot[2*l +: 2]   <= pick_slot[l];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        lane_clk;
    logic [63:0] beat;
    logic [63:0] lane_q;

    dcx_clock_gate u_lane_gate (
      .clk     (clk),
      .en      (pick_valid[l]),
      .rst     (~rst_n),
      .test_en (test_en),
      .gclk    (lane_clk)
    );

    always_comb begin
      beat = '0;
      for (int p = 0; p < PLANES; p++) begin
        if (pick_plane[l][p]) begin
          beat = beat | bus_data[64*p +: 64];
        end
      end
    end

    always_ff @(posedge lane_clk) begin
      lane_q <= beat;
    end

    assign xb_data[64*l +: 64] = lane_q;
  end

endmodule
