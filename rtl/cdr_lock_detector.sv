// Lock detector with triplicated state, and the acquisition timeout.
module cdr_lock_detector
  import cdr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic signed [2:0] pd,
  input  logic [1:0]        transitions,
  input  logic              straddle,
  output logic              locked,
  output logic              restart,      // timeout or idle line, clears the integral
  output logic              upset
);

  // Widths hold LOCK_WINDOW = 32, two transitions per cycle, LOSS_QUIET_CYCLES = 16,
  // ACQUIRE_TIMEOUT = 1024 and one straddle over LOCK_MAX_STRADDLES = 1.
  localparam int WINDOW_BITS   = 5;
  localparam int EDGE_BITS     = 7;
  localparam int BALANCE_BITS  = 8;
  localparam int QUIET_BITS    = 5;
  localparam int ACQUIRE_BITS  = 10;
  localparam int STRADDLE_BITS = 2;

  logic [WINDOW_BITS-1:0]         window_count;
  logic [WINDOW_BITS-1:0]         window_count_next;
  logic [EDGE_BITS-1:0]           edge_count;
  logic [EDGE_BITS-1:0]           edge_count_next;
  logic signed [BALANCE_BITS-1:0] balance;
  logic signed [BALANCE_BITS-1:0] balance_next;
  logic [QUIET_BITS-1:0]          quiet;
  logic [QUIET_BITS-1:0]          quiet_next;
  logic [ACQUIRE_BITS-1:0]        acquire_count;
  logic [ACQUIRE_BITS-1:0]        acquire_count_next;
  logic                           locked_next;
  logic                           previous_good;
  logic                           previous_good_next;
  logic                           previous_bad;
  logic                           previous_bad_next;
  logic [STRADDLE_BITS-1:0]       straddle_count;
  logic [STRADDLE_BITS-1:0]       straddle_count_next;

  // WINDOW TOTALS
  logic                           window_end;
  logic [EDGE_BITS-1:0]           edges_total;
  logic signed [BALANCE_BITS-1:0] balance_total;
  logic [STRADDLE_BITS-1:0]       straddles_total;
  logic                           line_idle;
  logic                           window_good;
  logic                           window_bad;

  // A line quiet for LOSS_QUIET_CYCLES starts the window and the good-window streak again, in
  // every cycle until its next transition. The windows that follow lie wholly on the new burst,
  // so no window of idle line or of the burst before it counts towards lock.
  assign line_idle     = quiet_next == QUIET_BITS'(LOSS_QUIET_CYCLES);
  assign window_end    = window_count == WINDOW_BITS'(LOCK_WINDOW - 1) && !line_idle;
  assign edges_total   = edge_count + EDGE_BITS'(transitions);
  assign balance_total = balance + BALANCE_BITS'(pd);

  always_comb begin
    if (straddle && straddle_count <= STRADDLE_BITS'(LOCK_MAX_STRADDLES)) begin
      straddles_total = straddle_count + 1'b1;
    end else begin
      straddles_total = straddle_count;
    end
  end

  // Transitions and balance alone accept a window with the data samples on the bit edges, where
  // half of the boundaries count as transitions and the votes cancel. Straddles rule it out.
  assign window_good = (straddles_total <= STRADDLE_BITS'(LOCK_MAX_STRADDLES))
                    && (edges_total >= EDGE_BITS'(LOCK_MIN_EDGES))
                    && (balance_total <= BALANCE_BITS'(LOCK_MAX_IMBALANCE))
                    && (balance_total >= -BALANCE_BITS'(LOCK_MAX_IMBALANCE));
  assign window_bad  = (edges_total < EDGE_BITS'(LOSS_MIN_EDGES))
                    || (balance_total > BALANCE_BITS'(LOSS_MAX_IMBALANCE))
                    || (balance_total < -BALANCE_BITS'(LOSS_MAX_IMBALANCE));

  // QUIET COUNT
  always_comb begin
    if (clear || transitions != 2'd0) begin
      quiet_next = '0;
    end else if (quiet == QUIET_BITS'(LOSS_QUIET_CYCLES)) begin
      quiet_next = quiet;
    end else begin
      quiet_next = quiet + 1'b1;
    end
  end

  // LOCK STATE
  // The acquire count stays at 0 while locked. An idle line also clears the integral and the
  // acquire count, in every cycle until its next transition. The offset may change from one burst
  // to the next, and an integral kept from a burst at the other extreme starts the acquisition so
  // far off that the loop slips before it pulls in, with balanced windows at a turn of the slip.
  assign restart = acquire_count == ACQUIRE_BITS'(ACQUIRE_TIMEOUT - 1) || line_idle;

  always_comb begin
    window_count_next   = window_end || line_idle ? '0 : window_count + 1'b1;
    edge_count_next     = window_end || line_idle ? '0 : edges_total;
    balance_next        = window_end || line_idle ? '0 : balance_total;
    straddle_count_next = window_end || line_idle ? '0 : straddles_total;
    locked_next         = locked;
    previous_good_next  = previous_good;
    previous_bad_next   = previous_bad;
    acquire_count_next  = '0;

    if (!locked) begin
      acquire_count_next = restart ? '0 : acquire_count + 1'b1;
      if (window_end) begin
        previous_good_next = window_good;
        if (window_good && previous_good) begin
          locked_next = 1'b1;
        end
      end
      if (line_idle) begin
        previous_good_next = 1'b0;
      end
    end else begin
      if (window_end) begin
        previous_bad_next = window_bad;
        if (window_bad && previous_bad) begin
          locked_next = 1'b0;
        end
      end
      if (line_idle) begin
        locked_next = 1'b0;
      end
    end

    if (locked_next != locked) begin
      previous_good_next = 1'b0;
      previous_bad_next  = 1'b0;
      acquire_count_next = '0;
    end

    if (clear) begin
      window_count_next   = '0;
      edge_count_next     = '0;
      balance_next        = '0;
      straddle_count_next = '0;
      acquire_count_next  = '0;
      locked_next         = 1'b0;
      previous_good_next  = 1'b0;
      previous_bad_next   = 1'b0;
    end
  end

  // VOTED STATE
  logic [8:0] field_upset;

  tmr_register #(.WIDTH(WINDOW_BITS)) u_window_count (
    .clk          (clk),
    .rst_n        (rst_n),
    .d            (window_count_next),
    .invert_copy0 (1'b0),
    .q            (window_count),
    .upset        (field_upset[0])
  );

  tmr_register #(.WIDTH(EDGE_BITS)) u_edge_count (
    .clk          (clk),
    .rst_n        (rst_n),
    .d            (edge_count_next),
    .invert_copy0 (1'b0),
    .q            (edge_count),
    .upset        (field_upset[1])
  );

  tmr_register #(.WIDTH(BALANCE_BITS)) u_balance (
    .clk          (clk),
    .rst_n        (rst_n),
    .d            (balance_next),
    .invert_copy0 (1'b0),
    .q            (balance),
    .upset        (field_upset[2])
  );

  tmr_register #(.WIDTH(QUIET_BITS)) u_quiet (
    .clk          (clk),
    .rst_n        (rst_n),
    .d            (quiet_next),
    .invert_copy0 (1'b0),
    .q            (quiet),
    .upset        (field_upset[3])
  );

  tmr_register #(.WIDTH(ACQUIRE_BITS)) u_acquire_count (
    .clk          (clk),
    .rst_n        (rst_n),
    .d            (acquire_count_next),
    .invert_copy0 (1'b0),
    .q            (acquire_count),
    .upset        (field_upset[4])
  );

  tmr_register #(.WIDTH(1)) u_locked (
    .clk          (clk),
    .rst_n        (rst_n),
    .d            (locked_next),
    .invert_copy0 (1'b0),
    .q            (locked),
    .upset        (field_upset[5])
  );

  tmr_register #(.WIDTH(1)) u_previous_good (
    .clk          (clk),
    .rst_n        (rst_n),
    .d            (previous_good_next),
    .invert_copy0 (1'b0),
    .q            (previous_good),
    .upset        (field_upset[6])
  );

  tmr_register #(.WIDTH(1)) u_previous_bad (
    .clk          (clk),
    .rst_n        (rst_n),
    .d            (previous_bad_next),
    .invert_copy0 (1'b0),
    .q            (previous_bad),
    .upset        (field_upset[7])
  );

  tmr_register #(.WIDTH(STRADDLE_BITS)) u_straddle_count (
    .clk          (clk),
    .rst_n        (rst_n),
    .d            (straddle_count_next),
    .invert_copy0 (1'b0),
    .q            (straddle_count),
    .upset        (field_upset[8])
  );

  assign upset = |field_upset;

endmodule
