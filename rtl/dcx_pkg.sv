// ============================================================================
// dcx_pkg.sv : Amalfi-DCX sizes and shared constants
// ============================================================================

package dcx_pkg;

  // Sizing
  localparam int PLANES_PER_HEAD = 2;
  localparam int LANES           = (PLANES_PER_HEAD + 1) / 2;
  localparam int HEADS           = 4;
  localparam int PLANES          = 8;
  localparam int BANKS           = 4;

  // Field widths
  localparam int LEVEL_W = 13;
  localparam int WAIT_W  = 12;
  localparam int SIZE_W  = 3;
  localparam int SLOT_W  = 2;
  localparam int COORD_W = 12;

  // Ring
  localparam int RING_DELAY  = 16;
  localparam int HOP_TAKEN   = 15;

  // Register identification
  localparam logic [31:0] TOP_ID  = 32'h4443_5854;
  localparam logic [31:0] HEAD_ID = 32'h4443_5848;

endpackage
