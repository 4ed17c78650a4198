// One recovered lane, from the sample registers to the lane buffer.
module cdr_lane (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       enable,
  input  logic [7:0] samples,            // straight from the partition port
  input  logic       fault_parity,
  input  logic       fault_integral,
  input  logic       restart,
  input  logic       align,
  input  logic       read,
  input  logic       read_stage3,
  output logic       locked,
  output logic       aligned,
  output logic       write,
  output logic       marker,
  output logic       end_of_burst,
  output logic       lock_loss,
  output logic       code_error,
  output logic       disparity_error,
  output logic       upset,
  output logic [7:0] read_data,
  output logic       parity_error
);

  // LANE CLOCK
  // A disabled lane keeps its clock for one more cycle, in which every register loads its reset value.
  logic enable_delayed;
  logic clear;
  logic lane_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delayed <= 1'b0;
    end else begin
      enable_delayed <= enable;
    end
  end

  assign clear = !enable;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (enable || enable_delayed || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // S0 SAMPLES AND DELAYED WINDOWS
  logic [7:0] sample_s0;
  logic [7:0] sample_s1;
  logic [7:0] sample_s2;
  logic [7:0] sample_s3;
  logic       sample_s4;   // only sample 7 is picked from S4

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_s0 <= '0;
      sample_s1 <= '0;
      sample_s2 <= '0;
      sample_s3 <= '0;
      sample_s4 <= 1'b0;
    end else if (clear) begin
      sample_s0 <= '0;
      sample_s1 <= '0;
      sample_s2 <= '0;
      sample_s3 <= '0;
      sample_s4 <= 1'b0;
    end else begin
      sample_s0 <= samples;
      sample_s1 <= sample_s0;
      sample_s2 <= sample_s1;
      sample_s3 <= sample_s2;
      sample_s4 <= sample_s3[7];
    end
  end

  // PHASE LOOP
  logic signed [2:0] pd;
  logic [1:0]        pd_phase;
  logic [1:0]        transitions;
  logic              straddle;
  logic [1:0]        phase;
  logic              phase_upper;
  logic              lock_state;
  logic              acquire_restart;
  logic              filter_upset;
  logic              lock_upset;

  cdr_phase_detector u_phase_detector (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .window      ({sample_s1, sample_s2[7:4]}),
    .phase       (phase),
    .phase_upper (phase_upper),
    .pd          (pd),
    .pd_phase    (pd_phase),
    .transitions (transitions),
    .straddle    (straddle)
  );

  cdr_loop_filter u_loop_filter (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .pd             (pd),
    .pd_phase       (pd_phase),
    .locked         (lock_state),
    .restart        (acquire_restart),
    .fault_integral (fault_integral && !clear),
    .phase          (phase),
    .phase_upper    (phase_upper),
    .upset          (filter_upset)
  );

  cdr_lock_detector u_lock_detector (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .pd          (pd),
    .transitions (transitions),
    .straddle    (straddle),
    .locked      (lock_state),
    .restart     (acquire_restart),
    .upset       (lock_upset)
  );

  // BIT PICK AND ALIGNMENT
  logic [2:0] picked_bits;
  logic [1:0] picked_count;
  logic       aligned_state;
  logic [9:0] symbol;
  logic       symbol_valid;
  logic       symbol_first;
  logic       line_quiet;
  logic       drop_alignment;

  cdr_phase_pick u_phase_pick (
    .clk    (lane_clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .window ({sample_s3, sample_s4}),
    .phase  (phase),
    .bits   (picked_bits),
    .count  (picked_count)
  );

  cdr_comma_align u_comma_align (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .bits         (picked_bits),
    .count        (picked_count),
    .locked       (lock_state),
    .drop         (drop_alignment),
    .aligned      (aligned_state),
    .symbol       (symbol),
    .symbol_valid (symbol_valid),
    .symbol_first (symbol_first),
    .line_quiet   (line_quiet)
  );

  // DECODE
  logic line_quiet_decoded;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_quiet_decoded <= 1'b0;
    end else if (clear) begin
      line_quiet_decoded <= 1'b0;
    end else begin
      line_quiet_decoded <= line_quiet;
    end
  end

  logic       character_valid;
  logic [7:0] character_data;
  logic       character_k;
  logic       character_code_error;
  logic       character_disparity_error;
  logic       character_comma;
  logic       character_delimiter;
  logic       character_idle;

  cdr_decoder_8b10b u_decoder (
    .clk             (lane_clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .scan_en         (scan_en),
    .symbol          (symbol),
    .symbol_valid    (symbol_valid),
    .symbol_first    (symbol_first),
    .valid           (character_valid),
    .data            (character_data),
    .k               (character_k),
    .code_error      (character_code_error),
    .disparity_error (character_disparity_error),
    .comma           (character_comma),
    .delimiter       (character_delimiter),
    .idle            (character_idle)
  );

  // BUFFER
  logic write_event;
  logic marker_event;
  logic code_error_event;
  logic disparity_error_event;
  logic end_of_burst_event;
  logic lock_loss_event;

  cdr_elastic_buffer u_buffer (
    .clk                       (lane_clk),
    .rst_n                     (rst_n),
    .clear                     (clear),
    .scan_en                   (scan_en),
    .character_valid           (character_valid),
    .character_data            (character_data),
    .character_k               (character_k),
    .character_code_error      (character_code_error),
    .character_disparity_error (character_disparity_error),
    .character_comma           (character_comma),
    .character_delimiter       (character_delimiter),
    .character_idle            (character_idle),
    .aligned                   (aligned_state),
    .locked                    (lock_state),
    .line_quiet                (line_quiet_decoded),
    .restart                   (restart),
    .align                     (align),
    .read                      (read),
    .read_stage3               (read_stage3),
    .fault_parity              (fault_parity),
    .drop_alignment            (drop_alignment),
    .write_event               (write_event),
    .marker_event              (marker_event),
    .code_error_event          (code_error_event),
    .disparity_error_event     (disparity_error_event),
    .end_of_burst_event        (end_of_burst_event),
    .lock_loss_event           (lock_loss_event),
    .read_data                 (read_data),
    .read_parity_error         (parity_error)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked          <= 1'b0;
      aligned         <= 1'b0;
      write           <= 1'b0;
      marker          <= 1'b0;
      end_of_burst    <= 1'b0;
      lock_loss       <= 1'b0;
      code_error      <= 1'b0;
      disparity_error <= 1'b0;
      upset           <= 1'b0;
    end else if (clear) begin
      locked          <= 1'b0;
      aligned         <= 1'b0;
      write           <= 1'b0;
      marker          <= 1'b0;
      end_of_burst    <= 1'b0;
      lock_loss       <= 1'b0;
      code_error      <= 1'b0;
      disparity_error <= 1'b0;
      upset           <= 1'b0;
    end else begin
      locked          <= lock_state;
      aligned         <= aligned_state;
      write           <= write_event;
      marker          <= marker_event;
      end_of_burst    <= end_of_burst_event;
      lock_loss       <= lock_loss_event;
      code_error      <= code_error_event;
      disparity_error <= disparity_error_event;
      upset           <= filter_upset || lock_upset;
    end
  end

endmodule
