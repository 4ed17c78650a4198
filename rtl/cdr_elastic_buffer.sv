// Burst control, write delay line and lane buffer with its read port.
module cdr_elastic_buffer
  import cdr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       scan_en,
  input  logic       character_valid,
  input  logic [7:0] character_data,
  input  logic       character_k,
  input  logic       character_code_error,
  input  logic       character_disparity_error,
  input  logic       character_comma,
  input  logic       character_delimiter,
  input  logic       character_idle,
  input  logic       aligned,
  input  logic       locked,
  input  logic       line_quiet,            // delayed to arrive with the decoded character
  input  logic       restart,
  input  logic       align,
  input  logic       read,
  input  logic       read_stage3,           // read data leaves the capture register
  input  logic       fault_parity,
  output logic       drop_alignment,
  output logic       write_event,
  output logic       marker_event,
  output logic       code_error_event,
  output logic       disparity_error_event,
  output logic       end_of_burst_event,
  output logic       lock_loss_event,
  output logic [7:0] read_data,
  output logic       read_parity_error
);

  typedef enum logic [2:0] {
    HUNT,
    COMMA,
    MARKER,
    DATA,
    FLUSH
  } burst_state_t;

  typedef struct packed {
    logic [7:0] data;
    logic       k;
    logic       code_error;
    logic       disparity_error;
    logic       idle;
    logic       marker;
  } delayed_character_t;

  burst_state_t state;
  burst_state_t state_next;
  logic [1:0]   since_comma;        // characters since the last K28.5, saturating at 2
  logic [1:0]   since_comma_next;

  // DELAY LINE
  delayed_character_t incoming;
  delayed_character_t newest;
  delayed_character_t middle;
  delayed_character_t oldest;
  logic               newest_valid;
  logic               middle_valid;
  logic               oldest_valid;

  always_comb begin
    incoming.data            = character_data;
    incoming.k               = character_k;
    incoming.code_error      = character_code_error;
    incoming.disparity_error = character_disparity_error;
    incoming.idle            = character_idle;
    incoming.marker          = state == MARKER;
  end

  // CONTROL
  // The flush ignores lock and restarts. The lock detector drops lock after 32 quiet bits, which
  // can come before the last flushed write, and a lane sent back to COMMA from the flush would
  // take that idle line for a lock loss.
  logic in_burst;
  logic lock_lost;
  logic accept;
  logic shift;
  logic flush_done;
  logic write_now;
  logic discard;

  assign in_burst   = (state == COMMA) || (state == MARKER) || (state == DATA);
  assign lock_lost  = in_burst && !locked;
  assign accept     = character_valid && ((state == MARKER) || (state == DATA));
  assign shift      = accept || (state == FLUSH);
  assign flush_done = (state == FLUSH)
                   && !(oldest_valid && !oldest.idle)
                   && !(middle_valid && !middle.idle)
                   && !(newest_valid && !newest.idle);
  assign discard    = lock_lost || (in_burst && !aligned) || (restart && in_burst);
  assign write_now  = shift && oldest_valid && !discard && ((state != FLUSH) || !oldest.idle);

  assign drop_alignment = flush_done || (line_quiet && ((state == COMMA) || (state == MARKER)));

  // BURST STATE
  always_comb begin
    state_next       = state;
    since_comma_next = since_comma;

    case (state)
      HUNT: begin
        if (aligned) begin
          state_next       = COMMA;
          since_comma_next = 2'd2;
        end
      end
      COMMA: begin
        if (character_valid) begin
          if (character_comma) begin
            since_comma_next = 2'd0;
          end else if (character_delimiter && since_comma != 2'd2) begin
            state_next = MARKER;
          end else if (since_comma != 2'd2) begin
            since_comma_next = since_comma + 2'd1;
          end
        end
        if (line_quiet) begin
          state_next = HUNT;
        end
      end
      MARKER: begin
        if (character_valid) begin
          state_next = DATA;
        end
        if (line_quiet) begin
          state_next = HUNT;
        end
      end
      DATA: begin
        if (line_quiet) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (flush_done) begin
          state_next = HUNT;
        end
      end
      default: begin
        state_next = HUNT;
      end
    endcase

    if (lock_lost || (in_burst && !aligned)) begin
      state_next = HUNT;
    end else if (restart && in_burst) begin
      state_next       = COMMA;
      since_comma_next = 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= HUNT;
      since_comma <= 2'd0;
    end else if (clear) begin
      state       <= HUNT;
      since_comma <= 2'd0;
    end else begin
      state       <= state_next;
      since_comma <= since_comma_next;
    end
  end

  // DELAY LINE REGISTERS
  // The characters move only when one arrives or the line is flushed, so they sit on their own gated clock.
  logic delay_clk;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (shift || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
      middle <= '0;
      oldest <= '0;
    end else if (clear) begin
      newest <= '0;
      middle <= '0;
      oldest <= '0;
    end else begin
      newest <= incoming;
      middle <= newest;
      oldest <= middle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
      middle_valid <= 1'b0;
      oldest_valid <= 1'b0;
    end else if (clear || discard || flush_done) begin
      newest_valid <= 1'b0;
      middle_valid <= 1'b0;
      oldest_valid <= 1'b0;
    end else if (shift) begin
      newest_valid <= accept;
      middle_valid <= newest_valid;
      oldest_valid <= middle_valid;
    end
  end

  // WRITE PORT
  logic [7:0]  write_pointer;
  logic [7:0]  marker_address;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic        parity;

  assign parity = ^{oldest.k, oldest.data} ^ fault_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      marker_address <= '0;
      write_enable   <= 1'b0;
      write_address  <= '0;
      write_data     <= '0;
    end else if (clear) begin
      write_pointer  <= '0;
      marker_address <= '0;
      write_enable   <= 1'b0;
      write_address  <= '0;
      write_data     <= '0;
    end else begin
      write_enable <= write_now;
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
        write_address <= write_pointer;
        write_data    <= {6'd0, parity, oldest.k, oldest.data};
        if (oldest.marker) begin
          marker_address <= write_pointer;
        end
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_event           <= 1'b0;
      marker_event          <= 1'b0;
      code_error_event      <= 1'b0;
      disparity_error_event <= 1'b0;
      end_of_burst_event    <= 1'b0;
      lock_loss_event       <= 1'b0;
    end else if (clear) begin
      write_event           <= 1'b0;
      marker_event          <= 1'b0;
      code_error_event      <= 1'b0;
      disparity_error_event <= 1'b0;
      end_of_burst_event    <= 1'b0;
      lock_loss_event       <= 1'b0;
    end else begin
      write_event           <= write_now;
      marker_event          <= write_now && oldest.marker;
      code_error_event      <= write_now && oldest.code_error;
      disparity_error_event <= write_now && oldest.disparity_error;
      end_of_burst_event    <= flush_done;
      lock_loss_event       <= lock_lost;
    end
  end

  // READ PORT
  logic [7:0]  read_pointer;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] sram_read_data;            // bits 15:10 are written as 0
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (clear) begin
      read_pointer <= '0;
    end else if (align) begin
      read_pointer <= marker_address;
    end else if (read) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  sram_2p_256x16 u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read),
    .read_address  (read_pointer),
    .read_data     (sram_read_data)
  );

  // The capture register takes the SRAM output with no enable or clear in front of it,
  // because the 5.14 ns access leaves no room for a mux level.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= sram_read_data[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data         <= '0;
      read_parity_error <= 1'b0;
    end else if (clear) begin
      read_data         <= '0;
      read_parity_error <= 1'b0;
    end else begin
      read_data         <= read_stage3 ? capture[7:0] : 8'h00;
      read_parity_error <= read_stage3 && (^capture[9:0]);
    end
  end

endmodule
