// =============================================================================
// hbu_pkg.sv : parameters and formats of the unit
// =============================================================================

package hbu_pkg;

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------
  // INTERVAL is the number of cycles per triplet, legal from 2 to 4. The
  // force pipeline's latency from in_valid to out_valid follows from it.
  localparam int INTERVAL      = 2;
  localparam int FORCE_LATENCY = (INTERVAL == 2) ? 34 : 36;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int BEADS         = 256;
  localparam int TRIPLETS      = 512;
  localparam int FLIT_BITS     = 128;
  localparam int COORD_BITS    = 21;
  localparam int DISP_BITS     = 16;
  localparam int GRAD_BITS     = 28;
  localparam int FORCE_BITS    = 29;
  localparam int ENERGY_BITS   = 16;
  localparam int ACC_BITS      = 40;
  localparam int TABLE_BITS    = 16;
  localparam int QUEUE_DEPTH   = 8;
  localparam int CREDITS       = 8;
  localparam int CREDIT_WAIT   = 16;

  // ---------------------------------------------------------------------------
  // Flit kinds
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_POSITION      = 2'd0;
  localparam logic [1:0] KIND_CONFIGURATION = 2'd1;
  localparam logic [1:0] KIND_FORCE         = 2'd2;
  localparam logic [1:0] KIND_STATUS        = 2'd3;

  // ---------------------------------------------------------------------------
  // Triplet outcomes
  // ---------------------------------------------------------------------------
  localparam logic [2:0] OUTCOME_COMPUTED      = 3'd0;
  localparam logic [2:0] OUTCOME_SKIPPED       = 3'd1;
  localparam logic [2:0] OUTCOME_OUT_OF_RANGE  = 3'd2;
  localparam logic [2:0] OUTCOME_ZERO_DISTANCE = 3'd3;
  localparam logic [2:0] OUTCOME_BEYOND_CUTOFF = 3'd4;

  // ---------------------------------------------------------------------------
  // Configuration addresses
  // ---------------------------------------------------------------------------
  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0400;
  localparam logic [15:0] ADDRESS_TRIPLET_COUNT = 16'h0401;
  localparam logic [15:0] ADDRESS_BEAD_COUNT    = 16'h0402;
  localparam logic [15:0] ADDRESS_TABLE_SMIN    = 16'h0403;
  localparam logic [15:0] ADDRESS_TABLE_SHIFT   = 16'h0404;

endpackage
