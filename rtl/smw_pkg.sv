// ============================================================
// smw_pkg.sv : shared sizes of the record writer
// ============================================================

package smw_pkg;

  // Pending segments
  localparam int PENDING_ENTRIES  = 24;
  localparam int TAG_WIDTH        = 5;

  // Scan chains
  localparam int BAND_SCAN_CHAINS = 10;
  localparam int TOP_SCAN_CHAINS  = 34;

  // Ring and time base
  localparam int RING_WORDS       = 256;
  localparam int POS_WIDTH        = 10;
  localparam int BEAT_WIDTH       = 11;

endpackage
