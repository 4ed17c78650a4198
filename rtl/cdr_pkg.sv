// Shared sizes and loop constants of the CDR aggregator.
package cdr_pkg;

  // SIZES
  localparam int LANES           = 5;                    // lanes per partition, 3 to 5
  localparam int PARTITIONS      = 4;
  localparam int TOTAL_LANES     = PARTITIONS * LANES;
  localparam int BEATS_PER_FRAME = (TOTAL_LANES + 7) / 8;
  localparam int TOP_CORE_CHAINS = 3 * PARTITIONS;       // top chains on clk_core, three per counter group
  localparam int SCAN_CHAINS     = TOTAL_LANES + TOP_CORE_CHAINS + 1;

  // SAMPLES
  localparam int SAMPLES_PER_CYCLE = 8;
  localparam int SAMPLES_PER_BIT   = 4;

  // LOOP FILTER
  localparam int PHASE_WIDTH    = 14;                    // 2 integer bits (sample index) and 12 fraction bits
  localparam int INTEGRAL_WIDTH = 14;                    // signed
  localparam int INTEGRAL_SHIFT = 4;                     // integral adds integral >>> 4 to the phase each cycle
  localparam int KP_ACQUIRE     = 8;
  localparam int KP_TRACK       = 6;
  localparam int KI_ACQUIRE     = 4;
  localparam int KI_TRACK       = 2;

  // LOCK DETECTOR
  localparam int LOCK_WINDOW         = 32;               // cycles
  localparam int LOCK_MIN_EDGES      = 16;               // transitions in a good window
  localparam int LOCK_MAX_IMBALANCE  = 24;               // |early - late| in a good window
  localparam int LOCK_MAX_STRADDLES  = 1;                // cycles with a straddle in a good window
  localparam int LOSS_MIN_EDGES      = 12;
  localparam int LOSS_MAX_IMBALANCE  = 48;
  localparam int LOSS_QUIET_CYCLES   = 16;               // 32 bits without a transition
  localparam int ACQUIRE_TIMEOUT     = 1024;             // cycles in acquisition before a restart

  // BURST AND BUFFER
  localparam int EOB_QUIET_BITS      = 20;
  localparam int WRITE_DELAY_CHARS   = 3;
  localparam int BUFFER_DEPTH        = 256;
  localparam int OVERFLOW_LEVEL      = 248;
  localparam int DESKEW_TIMEOUT      = 48;               // cycles from the first marker
  localparam int FIFO_DEPTH          = 256;

  // 8B/10B CODES, bit a in bit 9
  localparam logic [9:0] K28_5_NEG = 10'b0011111010;
  localparam logic [9:0] K28_5_POS = 10'b1100000101;
  localparam logic [9:0] K27_7_NEG = 10'b1101101000;
  localparam logic [9:0] K27_7_POS = 10'b0010010111;

endpackage
