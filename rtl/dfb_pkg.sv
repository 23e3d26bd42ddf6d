// ============================================================================
// dfb_pkg.sv : DFB spectrum tag fields and beam count
// ============================================================================
package dfb_pkg;

  // spectrum tag
  localparam int TAGW        = 9;
  localparam int TAG_BEAM    = 6;
  localparam int TAG_RXONLY  = 5;
  localparam int TAG_PAIR    = 4;
  localparam int TAG_SHIFT   = 0;

  // readout length
  localparam int BEAMS = 6;

endpackage
