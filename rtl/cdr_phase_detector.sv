// Transition-gated early/late phase detector at the voted sample phase.
module cdr_phase_detector (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic [15:4]       window,       // S1 window, the oldest four samples are not needed
  input  logic [1:0]        phase,        // voted integer phase
  input  logic              phase_upper,  // voted phase in the upper half of its sample
  output logic signed [2:0] pd,
  output logic [1:0]        pd_phase,     // the integer phase that pd was taken at
  output logic [1:0]        transitions,
  output logic              straddle      // a whole bit between the data samples
);

  // SAMPLES AROUND TWO BIT BOUNDARIES
  logic [1:0] data_before;
  logic [1:0] edge_sample;
  logic [1:0] data_after;
  logic [1:0] early;
  logic [1:0] late;
  logic [1:0] straddled;

  for (genvar k = 0; k < 2; k++) begin : g_boundary
    logic [3:0] before_choices;
    logic [3:0] edge_choices;
    logic [3:0] after_choices;

    assign before_choices = window[4 + 4 * k +: 4];
    assign edge_choices   = window[6 + 4 * k +: 4];
    assign after_choices  = window[8 + 4 * k +: 4];

    assign data_before[k] = before_choices[phase];
    assign edge_sample[k] = edge_choices[phase];
    assign data_after[k]  = after_choices[phase];

    assign early[k] = (data_before[k] != data_after[k]) && (edge_sample[k] == data_before[k]);
    assign late[k]  = (data_before[k] != data_after[k]) && (edge_sample[k] == data_after[k]);

    assign straddled[k] = (data_before[k] == data_after[k]) && (edge_sample[k] != data_before[k]);
  end

  // VOTE SUM
  // A straddle, equal data samples around a different edge sample, puts a whole bit between the
  // data samples and shows only with them on the bit edges, where early and late votes cancel.
  // A cycle with a straddle votes 2 towards the nearer neighbouring sample and drops its early or
  // late vote, which just off the edges would otherwise balance the straddles and hold the loop.
  logic signed [2:0] pd_next;
  logic [1:0]        transitions_next;

  always_comb begin
    pd_next          = 3'sd0;
    transitions_next = 2'd0;
    for (int k = 0; k < 2; k++) begin
      if (early[k]) begin
        pd_next          = pd_next + 3'sd1;
        transitions_next = transitions_next + 2'd1;
      end
      if (late[k]) begin
        pd_next          = pd_next - 3'sd1;
        transitions_next = transitions_next + 2'd1;
      end
    end
    if (straddled != 2'b00) begin
      pd_next = phase_upper ? 3'sd2 : -3'sd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd          <= 3'sd0;
      pd_phase    <= 2'd0;
      transitions <= 2'd0;
      straddle    <= 1'b0;
    end else if (clear) begin
      pd          <= 3'sd0;
      pd_phase    <= 2'd0;
      transitions <= 2'd0;
      straddle    <= 1'b0;
    end else begin
      pd          <= pd_next;
      pd_phase    <= phase;
      transitions <= transitions_next;
      straddle    <= |straddled;
    end
  end

endmodule
