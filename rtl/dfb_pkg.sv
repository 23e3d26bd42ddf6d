// ============================================================================
// dfb_pkg.sv : DFB sizes and tag fields
// ============================================================================
package dfb_pkg;

  // channels, 32 or 64
  localparam int N     = 64;
  localparam int LOG2N = $clog2(N);

  // spectrum tag
  localparam int TAGW        = 9;
  localparam int TAG_BEAM    = 6;
  localparam int TAG_RXONLY  = 5;
  localparam int TAG_PAIR    = 4;
  localparam int TAG_SHIFT   = 0;

  // readout length
  localparam int BEAMS = 6;

endpackage
