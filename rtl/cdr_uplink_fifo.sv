// Uplink beat FIFO in two 256x32 SRAMs with a flop prefetch queue.
module cdr_uplink_fifo
  import cdr_pkg::*, cdr_top_pkg::BEATS_PER_FRAME;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_last,

  input  logic        reserve,         // a column read was issued
  output logic        credit_ok,       // room for one more frame

  output logic        up_valid,
  output logic [63:0] up_data,
  output logic        up_last,
  input  logic        up_ready
);

  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH) + 1;
  localparam int ADDRESS_WIDTH = $clog2(FIFO_DEPTH);
  localparam int QUEUE_DEPTH   = 4;
  localparam int QUEUE_WIDTH   = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_WIDTH  = $clog2(FIFO_DEPTH + 1);

  // MEMORY POINTERS
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     memory_empty;
  logic                     memory_full;
  logic                     memory_read;
  logic [FIFO_DEPTH-1:0]    last_flags;

  // READ PIPELINE
  logic                     read_issued;
  logic                     read_issued_last;
  logic [63:0]              memory_data;
  logic [63:0]              capture_data;
  logic                     capture_valid;
  logic                     capture_last;

  // PREFETCH QUEUE
  logic [64:0]              queue [QUEUE_DEPTH];
  logic [QUEUE_WIDTH-1:0]   queue_write_pointer;
  logic [QUEUE_WIDTH-1:0]   queue_read_pointer;
  logic [COUNT_WIDTH-1:0]   queue_count;        // beats waiting in the queue
  logic [COUNT_WIDTH+1:0]   prefetch_count;     // beats read from memory and not yet dequeued
  logic [COUNT_WIDTH-1:0]   queue_count_kept;
  logic [COUNT_WIDTH-1:0]   queue_count_taken;
  logic                     output_free;
  logic                     dequeue;
  logic                     pop;
  logic                     pop_q;

  // CREDIT
  logic [CREDIT_WIDTH-1:0]  credit;
  logic [CREDIT_WIDTH-1:0]  credit_next;

  assign memory_empty = write_pointer == read_pointer;
  assign memory_full  = write_pointer == {~read_pointer[POINTER_WIDTH-1], read_pointer[ADDRESS_WIDTH-1:0]};
  assign memory_read  = !memory_empty && prefetch_count < (COUNT_WIDTH + 2)'(QUEUE_DEPTH);

  // WRITE SIDE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_flags <= '0;
    end else if (write_valid) begin
      last_flags[write_pointer[ADDRESS_WIDTH-1:0]] <= write_last;
    end
  end

  // SRAMS
  sram_2p_256x32 u_sram_low (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_pointer[ADDRESS_WIDTH-1:0]),
    .write_data    (write_data[31:0]),
    .read_enable   (memory_read),
    .read_address  (read_pointer[ADDRESS_WIDTH-1:0]),
    .read_data     (memory_data[31:0])
  );

  sram_2p_256x32 u_sram_high (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_pointer[ADDRESS_WIDTH-1:0]),
    .write_data    (write_data[63:32]),
    .read_enable   (memory_read),
    .read_address  (read_pointer[ADDRESS_WIDTH-1:0]),
    .read_data     (memory_data[63:32])
  );

  // READ SIDE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer     <= '0;
      read_issued      <= 1'b0;
      read_issued_last <= 1'b0;
      capture_valid    <= 1'b0;
      capture_last     <= 1'b0;
    end else begin
      if (memory_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_issued      <= memory_read;
      read_issued_last <= last_flags[read_pointer[ADDRESS_WIDTH-1:0]];
      capture_valid    <= read_issued;
      capture_last     <= read_issued_last;
    end
  end

  // Plain register beside the SRAM pins. No enable or mux, so the whole
  // cycle after the SRAM clock-to-output is left for the wire.
  always_ff @(posedge clk) begin
    capture_data <= memory_data;
  end

  // PREFETCH QUEUE
  assign output_free = !up_valid || up_ready;
  assign dequeue     = queue_count != 0 && output_free;
  assign pop         = up_valid && up_ready;

  // The entries are reset because the output register loads them while empty,
  // and up_data and up_last must be known whenever up_valid is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue[entry] <= '0;
      end
    end else if (capture_valid) begin
      queue[queue_write_pointer] <= {capture_last, capture_data};
    end
  end

  // The prefetch count is taken from registers only, so up_ready stays off
  // the SRAM read enable.
  assign prefetch_count = (COUNT_WIDTH + 2)'(queue_count) + (COUNT_WIDTH + 2)'(read_issued) + (COUNT_WIDTH + 2)'(capture_valid);

  // The count is formed for both outcomes, and up_ready only selects one.
  assign queue_count_kept  = queue_count + COUNT_WIDTH'(capture_valid);
  assign queue_count_taken = queue_count - COUNT_WIDTH'(!capture_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
    end else begin
      if (capture_valid) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (dequeue) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
      queue_count <= dequeue ? queue_count_taken : queue_count_kept;
    end
  end

  // OUTPUT REGISTER
  // The data is loaded whenever the register is free, valid or not, so
  // up_ready reaches the 65 data flops through a single gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
    end else if (output_free) begin
      up_valid <= queue_count != 0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_data <= '0;
      up_last <= 1'b0;
    end else if (output_free) begin
      {up_last, up_data} <= queue[queue_read_pointer];
    end
  end

  // CREDIT
  // The pop is registered before it returns credit, to keep up_ready off the
  // credit adder. Credit comes back one cycle late, which is safe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop;
    end
  end

  assign credit_next = credit + CREDIT_WIDTH'(pop_q) - (reserve ? CREDIT_WIDTH'(BEATS_PER_FRAME) : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit    <= CREDIT_WIDTH'(FIFO_DEPTH);
      credit_ok <= 1'b1;
    end else begin
      credit    <= credit_next;
      credit_ok <= credit_next >= CREDIT_WIDTH'(BEATS_PER_FRAME);
    end
  end

  // ASSERTIONS
  /* verilator lint_off SYNCASYNCNET */
  fifo_never_written_full : assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && memory_full));

  credit_never_overdrawn : assert property (@(posedge clk) disable iff (!rst_n) !(reserve && credit < CREDIT_WIDTH'(BEATS_PER_FRAME)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
