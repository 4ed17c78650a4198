// Second-order loop filter with triplicated phase and integral.
module cdr_loop_filter
  import cdr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic signed [2:0] pd,
  input  logic [1:0]        pd_phase,       // the integer phase that pd was taken at
  input  logic              locked,
  input  logic              restart,        // acquisition timeout or idle line, clears the integral
  input  logic              fault_integral,
  output logic [1:0]        phase,          // voted integer phase
  output logic              phase_upper,    // voted phase in the upper half of its sample
  output logic              upset
);

  localparam int SUM_WIDTH = INTEGRAL_WIDTH + 1;

  localparam logic signed [INTEGRAL_WIDTH-1:0] INTEGRAL_MAX = {1'b0, {(INTEGRAL_WIDTH - 1){1'b1}}};
  localparam logic signed [INTEGRAL_WIDTH-1:0] INTEGRAL_MIN = {1'b1, {(INTEGRAL_WIDTH - 1){1'b0}}};

  logic [PHASE_WIDTH-1:0]           phase_q;
  logic [PHASE_WIDTH-1:0]           phase_d;
  logic signed [INTEGRAL_WIDTH-1:0] integral_q;
  logic signed [INTEGRAL_WIDTH-1:0] integral_d;

  // STALE VOTE
  // A vote reaches the phase a cycle after its samples were picked. Where the phase has crossed
  // into the next sample since, a vote that points back to the sample it was taken at is
  // dropped. Applied late, such votes hold the loop across the sample boundary on the far side
  // of the eye, where every vote points away from it.
  logic [1:0]        phase_integer;
  logic              points_back;
  logic signed [2:0] vote;

  assign phase_integer = phase_q[PHASE_WIDTH-1 -: 2];
  assign points_back   = (pd_phase == phase_integer + 2'd1 && pd > 3'sd0)
                      || (pd_phase == phase_integer - 2'd1 && pd < 3'sd0);
  assign vote          = points_back ? 3'sd0 : pd;

  // GAINS
  logic signed [SUM_WIDTH-1:0]   integral_step;
  logic signed [PHASE_WIDTH-1:0] phase_step;

  assign integral_step = locked ? SUM_WIDTH'(vote) <<< KI_TRACK : SUM_WIDTH'(vote) <<< KI_ACQUIRE;
  assign phase_step    = locked ? PHASE_WIDTH'(vote) <<< KP_TRACK : PHASE_WIDTH'(vote) <<< KP_ACQUIRE;

  // INTEGRAL UPDATE
  logic signed [SUM_WIDTH-1:0]      integral_sum;
  logic signed [INTEGRAL_WIDTH-1:0] integral_saturated;

  assign integral_sum = SUM_WIDTH'(integral_q) + integral_step;

  always_comb begin
    if (integral_sum[SUM_WIDTH-1] == integral_sum[SUM_WIDTH-2]) begin
      integral_saturated = integral_sum[INTEGRAL_WIDTH-1:0];
    end else if (integral_sum[SUM_WIDTH-1]) begin
      integral_saturated = INTEGRAL_MIN;
    end else begin
      integral_saturated = INTEGRAL_MAX;
    end
  end

  assign integral_d = (clear || restart) ? '0 : integral_saturated;

  // PHASE UPDATE
  logic signed [PHASE_WIDTH-1:0] integral_term;

  assign integral_term = PHASE_WIDTH'(integral_q >>> INTEGRAL_SHIFT);
  assign phase_d       = clear ? '0 : phase_q + phase_step + integral_term;

  // VOTED STATE
  logic phase_upset;
  logic integral_upset;

  tmr_register #(
    .WIDTH       (PHASE_WIDTH),
    .RESET_VALUE ('0)
  ) u_phase (
    .clk          (clk),
    .rst_n        (rst_n),
    .d            (phase_d),
    .invert_copy0 (1'b0),
    .q            (phase_q),
    .upset        (phase_upset)
  );

  tmr_register #(
    .WIDTH       (INTEGRAL_WIDTH),
    .RESET_VALUE ('0)
  ) u_integral (
    .clk          (clk),
    .rst_n        (rst_n),
    .d            (integral_d),
    .invert_copy0 (fault_integral),
    .q            (integral_q),
    .upset        (integral_upset)
  );

  assign phase       = phase_integer;
  assign phase_upper = phase_q[PHASE_WIDTH-3];
  assign upset       = phase_upset || integral_upset;

endmodule
