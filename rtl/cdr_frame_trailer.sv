// Trailer of each frame: lane mask, restart flag and frame number, kept with its column read.
module cdr_frame_trailer
  import cdr_pkg::TOTAL_LANES, cdr_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [TOTAL_LANES-1:0]  lane_enable_previous,   // the top's lane_enable, one cycle late
  input  logic                    ctl_restart,
  input  logic                    ctl_align,
  input  logic                    ctl_read,
  input  logic                    column_valid,
  output logic [TRAILER_BITS-1:0] column_trailer
);

  // A column read is decided in cycle d, and ctl_read is high in d+1. The
  // lanes load its data at the end of d+5 from the enables that the top held
  // in d+3, and the column reaches the frame builder in d+7. Reads are at
  // least BEATS_PER_FRAME cycles apart, so three are in flight at most.
  localparam int SLOTS      = 3;
  localparam int SLOT_WIDTH = $clog2(SLOTS);

  logic [NUMBER_WIDTH-1:0] number;
  logic                    restart_pending;
  logic [2:0]              read_delay;        // ctl_read in d+2, d+3 and d+4
  logic                    load_check;        // the lanes load this read's data from the enables of d+3
  logic [NUMBER_WIDTH-1:0] slot_number  [SLOTS];
  logic [SLOTS-1:0]        slot_restart;
  logic [TOTAL_LANES-1:0]  slot_mask    [SLOTS];
  logic [SLOT_WIDTH-1:0]   issue_slot;
  logic [SLOT_WIDTH-1:0]   check_slot;
  logic [SLOT_WIDTH-1:0]   arrive_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[1:0], ctl_read};
    end
  end

  assign load_check = read_delay[2];

  // NUMBER AND RESTART FLAG
  // A read let through in the decision cycle of a restart leaves with
  // ctl_restart. It belongs to the old alignment and keeps the old flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number <= '0;
    end else if (ctl_align) begin
      number <= '0;
    end else if (ctl_read) begin
      number <= number + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else if (ctl_restart) begin
      restart_pending <= 1'b1;
    end else if (ctl_read) begin
      restart_pending <= 1'b0;
    end
  end

  // SLOT POINTERS
  function automatic logic [SLOT_WIDTH-1:0] next_slot(logic [SLOT_WIDTH-1:0] slot);
    return slot == SLOT_WIDTH'(SLOTS - 1) ? '0 : slot + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_slot  <= '0;
      check_slot  <= '0;
      arrive_slot <= '0;
    end else begin
      if (ctl_read) begin
        issue_slot <= next_slot(issue_slot);
      end
      if (load_check) begin
        check_slot <= next_slot(check_slot);
      end
      if (column_valid) begin
        arrive_slot <= next_slot(arrive_slot);
      end
    end
  end

  // SLOTS
  // The mask is taken from the enables of the decision cycle and cleared
  // for every lane that was disabled before its data was loaded, because
  // such a lane sends 0x00.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_number[slot]  <= '0;
        slot_restart[slot] <= 1'b0;
        slot_mask[slot]    <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (ctl_read && issue_slot == SLOT_WIDTH'(slot)) begin
          slot_number[slot]  <= number;
          slot_restart[slot] <= restart_pending;
          slot_mask[slot]    <= lane_enable_previous;
        end else if (load_check && check_slot == SLOT_WIDTH'(slot)) begin
          slot_mask[slot] <= slot_mask[slot] & lane_enable_previous;
        end
      end
    end
  end

  // TRAILER
  always_comb begin
    column_trailer                             = '0;
    column_trailer[TOTAL_LANES-1:0]            = slot_mask[arrive_slot];
    column_trailer[RESTART_BIT]                = slot_restart[arrive_slot];
    column_trailer[NUMBER_LSB +: NUMBER_WIDTH] = slot_number[arrive_slot];
  end

endmodule
