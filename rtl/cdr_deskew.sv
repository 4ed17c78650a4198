// Lane deskew and column read scheduling.
module cdr_deskew
  import cdr_pkg::*, cdr_top_pkg::BEATS_PER_FRAME;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [TOTAL_LANES-1:0] lane_enable,
  input  logic                   restart_request,    // REALIGN or a change of the lane enables, with the new enables

  input  logic [TOTAL_LANES-1:0] lane_write,
  input  logic [TOTAL_LANES-1:0] lane_marker,
  input  logic [TOTAL_LANES-1:0] lane_end_of_burst,
  input  logic [TOTAL_LANES-1:0] lane_lock_loss,

  input  logic                   credit_ok,

  output logic                   ctl_restart,
  output logic                   ctl_align,          // to the lanes: read pointers to the recorded markers
  output logic                   ctl_frame_start,    // to the trailer: the next read is frame 0 of a burst
  output logic                   ctl_read,
  output logic [TOTAL_LANES-1:0] lane_overflow,
  output logic                   running
);

  localparam int COUNT_WIDTH   = $clog2(BUFFER_DEPTH);
  localparam int TIMER_WIDTH   = $clog2(DESKEW_TIMEOUT + 1);
  localparam int SPACING_WIDTH = $clog2(BEATS_PER_FRAME);

  // Lane events still in flight when ctl_restart leaves are stale. The round
  // trip is one top stage out, the partition input and output flops and one
  // top stage back.
  localparam int RESTART_ROUND_TRIP = 4;
  localparam int DEAF_WIDTH         = $clog2(RESTART_ROUND_TRIP + 1);

  // A character written inside a burst lands in column read_column + unread
  // of its lane. Lanes write their buffers contiguously, so once a burst has
  // been read every read pointer stands on the next burst's marker, and that
  // burst starts without ctl_align. The reference lane records the start
  // column of every burst stacked behind the one being read.

  typedef enum logic {
    WAIT = 1'b0,
    RUN  = 1'b1
  } state_t;

  state_t                   state;
  logic [TIMER_WIDTH-1:0]   skew_timer;
  logic                     skew_expired;      // a burst missed its skew window
  logic [SPACING_WIDTH-1:0] read_holdoff;
  logic [DEAF_WIDTH-1:0]    deaf_cycles;
  logic [TOTAL_LANES-1:0]   listening;         // enabled and past the restart round trip
  logic [TOTAL_LANES-1:0]   reference;         // the first enabled lane, one-hot

  // SHARED STATE
  logic [COUNT_WIDTH-1:0]   read_column;       // column of the next read
  logic [BUFFER_DEPTH-1:0]  starts;            // start columns of the bursts behind the one being read
  logic                     start_record;      // reference marker in RUN, one cycle late
  logic                     at_start;
  logic                     at_marker;         // a marker of the open window at read_column
  logic                     window_close;
  logic                     window_bad;        // markers in different columns
  logic                     started;           // burst start in the previous cycle
  logic                     column_ready;      // every enabled lane has a character
  logic                     read_armed;        // RUN, and no clear in this cycle

  // PER-LANE STATE
  logic [COUNT_WIDTH-1:0]   unread        [TOTAL_LANES];
  logic [COUNT_WIDTH-1:0]   marker_column [TOTAL_LANES];
  logic [TOTAL_LANES-1:0]   marked;            // marker written in the open window
  logic [TOTAL_LANES-1:0]   writing;           // inside a burst: marker written, end not yet
  logic [TOTAL_LANES-1:0]   has_data_next;
  logic [TOTAL_LANES-1:0]   marker_here;
  logic [TOTAL_LANES-1:0]   marker_matches;
  logic [TOTAL_LANES-1:0]   over_level;

  // MASKED EVENTS
  logic [TOTAL_LANES-1:0]   write_seen;
  logic [TOTAL_LANES-1:0]   marker_seen;
  logic [TOTAL_LANES-1:0]   end_seen;
  logic                     lock_loss_seen;

  // DECISIONS
  logic                     any_enabled;
  logic                     all_marked;
  logic                     any_marked;
  logic                     any_writing;
  logic                     timer_counting;
  logic                     timer_at_limit;
  logic                     wait_timeout;
  logic                     stalled;
  logic                     drained;
  logic                     advance;           // the next burst starts at read_column
  logic                     restart;
  logic                     clear;
  logic                     align;
  logic                     read;
  logic [COUNT_WIDTH-1:0]   reference_column;

  assign write_seen     = lane_write & listening;
  assign marker_seen    = lane_marker & listening;
  assign end_seen       = lane_end_of_burst & listening;
  assign lock_loss_seen = |(lane_lock_loss & listening);

  assign any_enabled = |lane_enable;
  assign all_marked  = &(marked | ~lane_enable) && any_enabled;
  assign any_marked  = |(marked & lane_enable);
  assign any_writing = |(writing & lane_enable);

  // SKEW TIMER
  // One window at a time, from a burst's first marker until every enabled
  // lane has marked it.
  assign timer_counting = any_marked && !all_marked;
  assign timer_at_limit = skew_timer == TIMER_WIDTH'(DESKEW_TIMEOUT - 1);
  assign wait_timeout   = state == WAIT && timer_counting && timer_at_limit;

  // STATE DECISIONS
  // A restart is decided in one cycle and carried out in the next, while
  // ctl_restart is high, to keep the wide OR off the count registers. A read
  // issued in the decision cycle reaches the lanes with ctl_restart and reads
  // a column that is still in the buffers, so it is let through.
  assign clear   = ctl_restart;
  assign stalled = state == RUN && read_holdoff == 0 && !started && (!column_ready || at_start || at_marker);
  // The marked and writing flags show a marker a cycle late, so a marker in this cycle holds the
  // counts and the start map too: its write and its start column belong to the burst it opens.
  assign drained = stalled && !column_ready && !at_start && !at_marker && !any_writing && !any_marked
                   && !(|marker_seen);
  assign advance = !clear && !restart && stalled && at_start && !any_marked;
  assign restart = !clear && (restart_request || lock_loss_seen || |over_level || wait_timeout
                              || (window_close && window_bad) || (stalled && skew_expired));
  assign align   = !clear && !restart && state == WAIT && all_marked;
  assign read    = read_armed && column_ready && !at_start && !at_marker && read_holdoff == 0 && !started
                   && credit_ok && !restart_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
    end else if (clear) begin
      state <= WAIT;
    end else if (align) begin
      state <= RUN;
    end else if (drained && !restart) begin
      state <= WAIT;
    end
  end

  // The read qualifier is registered from the next state, so the fanout of
  // ctl_restart stays off the read decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_armed <= 1'b0;
    end else begin
      read_armed <= !clear && !restart && (align || (state == RUN && !drained));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_timer   <= '0;
      skew_expired <= 1'b0;
    end else if (clear || align) begin
      skew_timer   <= '0;
      skew_expired <= 1'b0;
    end else if (window_close) begin
      skew_timer <= '0;
    end else if (timer_counting) begin
      if (timer_at_limit) begin
        skew_expired <= 1'b1;
      end else begin
        skew_timer <= skew_timer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_holdoff <= '0;
    end else if (read) begin
      read_holdoff <= SPACING_WIDTH'(BEATS_PER_FRAME - 1);
    end else if (read_holdoff != 0) begin
      read_holdoff <= read_holdoff - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deaf_cycles <= '0;
      listening   <= '0;
    end else if (clear) begin
      deaf_cycles <= DEAF_WIDTH'(RESTART_ROUND_TRIP);
      listening   <= '0;
    end else begin
      if (deaf_cycles != 0) begin
        deaf_cycles <= deaf_cycles - 1'b1;
      end
      listening <= lane_enable & {TOTAL_LANES{deaf_cycles <= 1}};
    end
  end

  // REFERENCE LANE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
    end else begin
      reference <= lane_enable & ~(lane_enable - 1'b1);
    end
  end

  // COLUMN READY
  // The flag is taken from the registered counts, so it lags a write by one
  // cycle and leaves the read out. Column reads are at least two cycles
  // apart, so it never shows a character that is not there in a cycle a
  // read may issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_ready <= 1'b0;
    end else if (clear) begin
      column_ready <= 1'b0;
    end else begin
      column_ready <= &(has_data_next | ~lane_enable) && any_enabled;
    end
  end

  // READ COLUMN AND START MAP
  // The look-ups are registered. They lag a read by one cycle, which the read
  // spacing covers, and a burst start, which the cycle after it skips. A new
  // marker reaches at_marker in the same cycle as column_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_column <= '0;
    end else if (clear || (drained && !restart)) begin
      read_column <= '0;
    end else if (read) begin
      read_column <= read_column + 1'b1;
    end
  end

  always_comb begin
    reference_column = '0;
    for (int lane = 0; lane < TOTAL_LANES; lane++) begin
      reference_column |= marker_column[lane] & {COUNT_WIDTH{reference[lane]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_record <= 1'b0;
    end else begin
      start_record <= !clear && state == RUN && |(marker_seen & reference);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starts <= '0;
    end else if (clear || (drained && !restart)) begin
      starts <= '0;
    end else begin
      for (int column = 0; column < BUFFER_DEPTH; column++) begin
        if (start_record && reference_column == COUNT_WIDTH'(column)) begin
          starts[column] <= 1'b1;
        end else if (advance && read_column == COUNT_WIDTH'(column)) begin
          starts[column] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_start  <= 1'b0;
      at_marker <= 1'b0;
      started   <= 1'b0;
    end else begin
      at_start  <= !clear && starts[read_column];
      at_marker <= !clear && |(marker_here & marked & lane_enable);
      started   <= advance;
    end
  end

  // MARKER WINDOW
  // Reads stop at any marker of the open window, so a lane whose previous
  // burst was shorter or longer is caught here before a read passes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_close <= 1'b0;
      window_bad   <= 1'b0;
    end else begin
      window_close <= !clear && state == RUN && all_marked && !window_close;
      window_bad   <= !(&(marker_matches | ~lane_enable));
    end
  end

  // LANE COUNTS
  for (genvar lane = 0; lane < TOTAL_LANES; lane++) begin : g_lane
    logic                   counts;
    logic [COUNT_WIDTH-1:0] unread_up;
    logic [COUNT_WIDTH-1:0] unread_down;
    logic [COUNT_WIDTH-1:0] unread_kept;
    logic [COUNT_WIDTH-1:0] unread_read;

    assign counts = write_seen[lane] && (writing[lane] || marker_seen[lane]);
    // The sums are formed from the count registers alone. The events and the
    // read only select among them, which keeps the adders off the late
    // decision path.
    assign unread_up   = unread[lane] + 1'b1;
    assign unread_down = unread[lane] - 1'b1;
    assign unread_kept = counts ? unread_up : unread[lane];
    assign unread_read = counts ? unread[lane] : unread_down;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        unread[lane] <= '0;
      end else if (clear || (drained && !restart)) begin
        unread[lane] <= '0;
      end else begin
        unread[lane] <= read && lane_enable[lane] ? unread_read : unread_kept;
      end
    end

    assign has_data_next[lane]  = unread[lane] != 0;
    assign marker_here[lane]    = marker_column[lane] == read_column;
    assign marker_matches[lane] = marker_column[lane] == reference_column;

    // A read in the same cycle leaves the sum unchanged.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        marker_column[lane] <= '0;
      end else if (clear) begin
        marker_column[lane] <= '0;
      end else if (marker_seen[lane]) begin
        marker_column[lane] <= read_column + unread[lane];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        marked[lane]  <= 1'b0;
        writing[lane] <= 1'b0;
      end else if (clear) begin
        marked[lane]  <= 1'b0;
        writing[lane] <= 1'b0;
      end else begin
        marked[lane]  <= (marked[lane] && !align && !window_close) || marker_seen[lane];
        writing[lane] <= marker_seen[lane] || (writing[lane] && !end_seen[lane]);
      end
    end

    // The level is checked on registered counts, a cycle late. The margin
    // below the buffer depth covers that extra write.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        over_level[lane] <= 1'b0;
      end else begin
        over_level[lane] <= !clear && {1'b0, unread[lane]} >= (COUNT_WIDTH + 1)'(OVERFLOW_LEVEL);
      end
    end
  end

  // OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_restart     <= 1'b0;
      ctl_align       <= 1'b0;
      ctl_frame_start <= 1'b0;
      ctl_read        <= 1'b0;
    end else begin
      ctl_restart     <= restart;
      ctl_align       <= align;
      ctl_frame_start <= align || advance;
      ctl_read        <= read;
    end
  end

  // over_level stays high in the clear cycle, so it is counted only once.
  assign lane_overflow = over_level & {TOTAL_LANES{!clear}};
  assign running       = state == RUN;

endmodule
