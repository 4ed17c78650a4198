// Frame layout of the uplink, used by the top alone.
package cdr_top_pkg;

  import cdr_pkg::TOTAL_LANES;

  // FRAME
  localparam int TRAILER_BITS    = 32;                   // bits 63:32 of the last beat
  localparam int BEATS_PER_FRAME = (8 * TOTAL_LANES + TRAILER_BITS + 63) / 64;
  localparam int FRAME_BITS      = 64 * BEATS_PER_FRAME;

  // TRAILER, bit positions within the trailer word
  localparam int RESTART_BIT     = 20;                   // beat bit 52
  localparam int NUMBER_LSB      = 21;                   // beat bits 63:53
  localparam int NUMBER_WIDTH    = 11;

endpackage
