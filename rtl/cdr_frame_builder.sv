// Splits one column of lane bytes into uplink beats for the FIFO.
module cdr_frame_builder
  import cdr_pkg::TOTAL_LANES, cdr_top_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       column_valid,
  input  logic [8*TOTAL_LANES-1:0]   column_data,
  input  logic [TRAILER_BITS-1:0]    column_trailer,
  output logic                       beat_valid,
  output logic [63:0]                beat_data,
  output logic                       beat_last
);

  localparam int COLUMN_BITS = FRAME_BITS;
  localparam int BEAT_INDEX_WIDTH = $clog2(BEATS_PER_FRAME + 1);

  logic [COLUMN_BITS-1:0]      column_q;
  logic [BEAT_INDEX_WIDTH-1:0] beats_left;   // beats of column_q still to send
  logic [BEAT_INDEX_WIDTH-1:0] beat_index;

  // COLUMN CAPTURE
  // Column reads are at least BEATS_PER_FRAME cycles apart, so a new column
  // lands exactly when the last beat of the previous one leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= '0;
    end else if (column_valid) begin
      column_q                                <= COLUMN_BITS'(column_data);
      column_q[COLUMN_BITS-1 -: TRAILER_BITS] <= column_trailer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= '0;
    end else if (column_valid) begin
      beats_left <= BEAT_INDEX_WIDTH'(BEATS_PER_FRAME);
    end else if (beats_left != 0) begin
      beats_left <= beats_left - 1'b1;
    end
  end

  // BEAT SELECT
  assign beat_index = BEAT_INDEX_WIDTH'(BEATS_PER_FRAME) - beats_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data  <= '0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= beats_left != 0;
      beat_last  <= beats_left == 1;
      if (beats_left != 0) begin
        beat_data <= column_q[64*beat_index +: 64];
      end
    end
  end

endmodule
