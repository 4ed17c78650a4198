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
  output logic                   ctl_align,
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

  typedef enum logic [1:0] {
    WAIT  = 2'd0,
    RUN   = 2'd1,
    DRAIN = 2'd2
  } state_t;

  state_t                   state;
  logic [TIMER_WIDTH-1:0]   skew_timer;
  logic                     skew_expired;      // the next burst missed its skew window
  logic [SPACING_WIDTH-1:0] read_holdoff;
  logic [DEAF_WIDTH-1:0]    deaf_cycles;
  logic [TOTAL_LANES-1:0]   listening;         // enabled and past the restart round trip

  // PER-LANE STATE
  logic [COUNT_WIDTH-1:0]   current_count   [TOTAL_LANES];
  logic [COUNT_WIDTH-1:0]   following_count [TOTAL_LANES];
  logic [TOTAL_LANES-1:0]   has_data_next;
  logic                     column_ready;      // every enabled lane has a character
  logic                     read_armed;        // RUN or DRAIN, and no clear in this cycle
  logic [TOTAL_LANES-1:0]   marked;
  logic [TOTAL_LANES-1:0]   pending;
  logic [TOTAL_LANES-1:0]   ended;
  logic [TOTAL_LANES-1:0]   following_ended;   // the following burst ended during the drain
  logic [TOTAL_LANES-1:0]   over_level;

  // MASKED EVENTS
  logic [TOTAL_LANES-1:0]   write_seen;
  logic [TOTAL_LANES-1:0]   marker_seen;
  logic [TOTAL_LANES-1:0]   end_seen;
  logic                     lock_loss_seen;

  // DECISIONS
  logic                     any_enabled;
  logic                     all_marked;
  logic                     all_pending;
  logic                     all_ended;
  logic                     any_marked;
  logic                     any_pending;
  logic                     timer_counting;
  logic                     timer_at_limit;
  logic                     wait_timeout;
  logic                     drain_done;
  logic                     advance;
  logic                     restart;
  logic                     clear;
  logic                     align;
  logic                     read;

  assign write_seen     = lane_write & listening;
  assign marker_seen    = lane_marker & listening;
  assign end_seen       = lane_end_of_burst & listening;
  assign lock_loss_seen = |(lane_lock_loss & listening);

  assign any_enabled   = |lane_enable;
  assign all_marked    = &(marked | ~lane_enable) && any_enabled;
  assign all_pending   = &(pending | ~lane_enable) && any_enabled;
  assign all_ended     = &(ended | ~lane_enable);
  assign any_marked    = |(marked & lane_enable);
  assign any_pending   = |(pending & lane_enable);

  // SKEW TIMER
  // One timer serves both bursts. In WAIT it runs from the first marker, in
  // RUN and DRAIN from the first marker of the following burst.
  assign timer_counting = state == WAIT ? any_marked && !all_marked : any_pending && !all_pending;
  assign timer_at_limit = skew_timer == TIMER_WIDTH'(DESKEW_TIMEOUT - 1);
  assign wait_timeout   = state == WAIT && timer_counting && timer_at_limit;

  // STATE DECISIONS
  // A restart is decided in one cycle and carried out in the next, while
  // ctl_restart is high, to keep the wide OR off the count registers. A read
  // issued in the decision cycle reaches the lanes with ctl_restart and reads
  // a column that is still in the buffers, so it is let through.
  assign clear      = ctl_restart;
  assign drain_done = state == DRAIN && !column_ready && read_holdoff == 0;
  assign restart    = !clear && (restart_request || lock_loss_seen || |over_level || wait_timeout || (drain_done && skew_expired));
  assign advance    = drain_done && !skew_expired;
  assign align      = !clear && !restart && ((state == WAIT && all_marked) || (advance && all_pending));
  assign read       = read_armed && column_ready && read_holdoff == 0 && credit_ok && !restart_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
    end else if (clear) begin
      state <= WAIT;
    end else if (align) begin
      state <= RUN;
    end else if (advance) begin
      state <= WAIT;
    end else if (state == RUN && all_ended) begin
      state <= DRAIN;
    end
  end

  // The read qualifier is registered from the next state, so the fanout of
  // ctl_restart stays off the read decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_armed <= 1'b0;
    end else begin
      read_armed <= !clear && !restart && (align || (state != WAIT && !advance));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_timer   <= '0;
      skew_expired <= 1'b0;
    end else if (clear || align) begin
      skew_timer   <= '0;
      skew_expired <= 1'b0;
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

  // COLUMN READY
  // The flag is taken from the registered counts, so it lags a write by one
  // cycle and leaves the read out. Column reads are at least two cycles
  // apart, so it never shows a character that is not there in a cycle a
  // read may issue. A read never meets align, which needs WAIT or a
  // finished drain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_ready <= 1'b0;
    end else if (clear) begin
      column_ready <= 1'b0;
    end else begin
      column_ready <= &(has_data_next | ~lane_enable) && any_enabled;
    end
  end

  // LANE COUNTS
  for (genvar lane = 0; lane < TOTAL_LANES; lane++) begin : g_lane
    logic counts_current;
    logic counts_following;
    logic [COUNT_WIDTH-1:0] following_next;
    logic [COUNT_WIDTH-1:0] current_up;
    logic [COUNT_WIDTH-1:0] current_down;
    logic [COUNT_WIDTH-1:0] current_kept;
    logic [COUNT_WIDTH-1:0] current_read;

    // A write before the lane has a marker is not counted.
    assign counts_current   = write_seen[lane] && (state == WAIT ? marked[lane] || marker_seen[lane] : !ended[lane]);
    assign counts_following = write_seen[lane] && state != WAIT && ended[lane] && (pending[lane] || marker_seen[lane]);
    // The sums are formed from the count registers alone. The events and the
    // read only select among them, which keeps the adders off the late
    // decision path.
    assign current_up     = current_count[lane] + 1'b1;
    assign current_down   = current_count[lane] - 1'b1;
    assign current_kept   = counts_current ? current_up : current_count[lane];
    assign current_read   = counts_current ? current_count[lane] : current_down;
    assign following_next = counts_following ? following_count[lane] + 1'b1 : following_count[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        current_count[lane]   <= '0;
        following_count[lane] <= '0;
      end else if (clear) begin
        current_count[lane]   <= '0;
        following_count[lane] <= '0;
      end else if (advance) begin
        current_count[lane]   <= following_next;
        following_count[lane] <= '0;
      end else begin
        current_count[lane]   <= read && lane_enable[lane] ? current_read : current_kept;
        following_count[lane] <= following_next;
      end
    end

    assign has_data_next[lane] = advance ? following_count[lane] != 0 : current_count[lane] != 0;

    // Under back-pressure the following burst can be written to its end
    // before the drain finishes. Its end is kept apart and becomes the lane's
    // end at the advance, or that burst would run on into the next one.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        marked[lane]          <= 1'b0;
        pending[lane]         <= 1'b0;
        ended[lane]           <= 1'b0;
        following_ended[lane] <= 1'b0;
      end else if (clear) begin
        marked[lane]          <= 1'b0;
        pending[lane]         <= 1'b0;
        ended[lane]           <= 1'b0;
        following_ended[lane] <= 1'b0;
      end else if (advance) begin
        marked[lane]          <= pending[lane] || marker_seen[lane];
        pending[lane]         <= 1'b0;
        ended[lane]           <= following_ended[lane] || (pending[lane] && end_seen[lane]);
        following_ended[lane] <= 1'b0;
      end else if (state == WAIT) begin
        marked[lane] <= marked[lane] || marker_seen[lane];
        ended[lane]  <= ended[lane] || (marked[lane] && end_seen[lane]);
      end else begin
        pending[lane]         <= pending[lane] || (ended[lane] && marker_seen[lane]);
        ended[lane]           <= ended[lane] || end_seen[lane];
        following_ended[lane] <= following_ended[lane] || (pending[lane] && end_seen[lane]);
      end
    end

    // The level is checked on registered counts, a cycle late. The margin
    // below the buffer depth covers that extra write.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        over_level[lane] <= 1'b0;
      end else begin
        over_level[lane] <= !clear && {1'b0, current_count[lane]} + {1'b0, following_count[lane]} >= (COUNT_WIDTH + 1)'(OVERFLOW_LEVEL);
      end
    end
  end

  // OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_restart <= 1'b0;
      ctl_align   <= 1'b0;
      ctl_read    <= 1'b0;
    end else begin
      ctl_restart <= restart;
      ctl_align   <= align;
      ctl_read    <= read;
    end
  end

  // over_level stays high in the clear cycle, so it is counted only once.
  assign lane_overflow = over_level & {TOTAL_LANES{!clear}};
  assign running       = state != WAIT;

endmodule
