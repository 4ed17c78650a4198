// Top of the CDR aggregator: partitions, deskew, uplink and registers.
module cdr_top
  import cdr_pkg::*, cdr_top_pkg::TRAILER_BITS;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     clk_apb,
  input  logic                     rst_apb_n,

  input  logic [8*TOTAL_LANES-1:0] rx_samples,

  output logic                     up_valid,
  output logic [63:0]              up_data,
  output logic                     up_last,
  input  logic                     up_ready,

  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  input  logic                     scan_en,
  input  logic                     scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,        // top chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int GROUP_WIDTH = $clog2(PARTITIONS);
  localparam int LOCAL_WIDTH = $clog2(LANES);

  // RESETS
  logic rst_core_sync_n;
  logic rst_apb_sync_n;

  reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  reset_sync u_reset_apb (
    .clk        (clk_apb),
    .rst_n      (rst_apb_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_apb_sync_n)
  );

  // APB DOMAIN
  logic                   config_request;
  logic                   config_acknowledge;
  logic [TOTAL_LANES-1:0] config_lane_enable;
  logic [TOTAL_LANES-1:0] config_fault_parity;
  logic [TOTAL_LANES-1:0] config_fault_integral;
  logic                   config_realign;
  logic                   config_clear_counters;
  logic                   read_request;
  logic                   read_acknowledge;
  logic [8:0]             read_word;
  logic [31:0]            read_data;
  logic                   core_alive;
  logic                   core_wants_config;

  cdr_apb_regs u_apb_regs (
    .clk                   (clk_apb),
    .rst_n                 (rst_apb_sync_n),
    .scan_en               (scan_en),
    .psel                  (apb_psel),
    .penable               (apb_penable),
    .pwrite                (apb_pwrite),
    .paddr                 (apb_paddr),
    .pwdata                (apb_pwdata),
    .prdata                (apb_prdata),
    .pready                (apb_pready),
    .pslverr               (apb_pslverr),
    .config_request        (config_request),
    .config_acknowledge    (config_acknowledge),
    .config_lane_enable    (config_lane_enable),
    .config_fault_parity   (config_fault_parity),
    .config_fault_integral (config_fault_integral),
    .config_realign        (config_realign),
    .config_clear_counters (config_clear_counters),
    .read_request          (read_request),
    .read_acknowledge      (read_acknowledge),
    .read_word             (read_word),
    .read_data             (read_data),
    .core_alive            (core_alive),
    .core_wants_config     (core_wants_config)
  );

  // CORE SIDE OF THE HANDSHAKES
  logic config_request_sync;
  logic read_request_sync;

  sync_2ff #(.WIDTH(2)) u_sync_apb (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     ({config_request, read_request}),
    .q     ({config_request_sync, read_request_sync})
  );

  // Configuration
  // The configuration bus is held by the APB side from the request until
  // the acknowledge is seen there, so it is sampled here without a synchronizer.
  logic                   config_apply;
  logic [TOTAL_LANES-1:0] lane_enable;
  logic [TOTAL_LANES-1:0] fault_parity;
  logic [TOTAL_LANES-1:0] fault_integral;
  logic                   clear_counters;
  logic                   restart_request;

  assign config_apply = config_request_sync && !config_acknowledge;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      config_acknowledge <= 1'b0;
      core_alive         <= 1'b0;
      core_wants_config  <= 1'b1;
    end else begin
      config_acknowledge <= config_request_sync;
      core_alive         <= 1'b1;
      if (config_apply) begin
        core_wants_config <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      lane_enable     <= '0;
      fault_parity    <= '0;
      fault_integral  <= '0;
      clear_counters  <= 1'b0;
      restart_request <= 1'b0;
    end else begin
      if (config_apply) begin
        lane_enable  <= config_lane_enable;
        fault_parity <= config_fault_parity;
      end
      fault_integral  <= config_apply ? config_fault_integral : '0;
      clear_counters  <= config_apply && config_clear_counters;
      restart_request <= config_apply && (config_realign || config_lane_enable != lane_enable);
    end
  end

  // Register read
  typedef enum logic [1:0] {
    TARGET_LOCK    = 2'd0,
    TARGET_ALIGN   = 2'd1,
    TARGET_COUNTER = 2'd2
  } read_target_t;

  logic                   read_start;
  logic                   read_busy;
  logic [2:0]             read_step;
  read_target_t           read_target;
  logic [GROUP_WIDTH-1:0] read_group;
  logic [LOCAL_WIDTH-1:0] read_lane;
  logic [2:0]             read_kind;
  logic [15:0]            read_count;
  logic [4:0]             word_lane;

  assign read_start = read_request_sync && !read_busy;
  assign word_lane  = read_word[7:3];

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      read_busy        <= 1'b0;
      read_step        <= '0;
      read_acknowledge <= 1'b0;
    end else begin
      read_step <= {read_step[1:0], read_start};
      if (!read_request_sync) begin
        read_busy        <= 1'b0;
        read_acknowledge <= 1'b0;
      end else begin
        if (read_start) begin
          read_busy <= 1'b1;
        end
        if (read_step[2]) begin
          read_acknowledge <= 1'b1;
        end
      end
    end
  end

  // The word is decoded once when the read starts and held until it ends.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      read_target <= TARGET_LOCK;
      read_group  <= '0;
      read_lane   <= '0;
      read_kind   <= '0;
    end else if (read_start) begin
      read_target <= read_target_t'(read_word[8] ? TARGET_COUNTER : read_word[0] ? TARGET_ALIGN : TARGET_LOCK);
      read_group  <= GROUP_WIDTH'(word_lane / 5'(LANES));
      read_lane   <= LOCAL_WIDTH'(word_lane % 5'(LANES));
      read_kind   <= read_word[2:0];
    end
  end

  // PARTITIONS AND BOUNDARY REGISTERS
  logic [TOTAL_LANES-1:0]   lane_locked;
  logic [TOTAL_LANES-1:0]   lane_aligned;
  logic [TOTAL_LANES-1:0]   lane_write;
  logic [TOTAL_LANES-1:0]   lane_marker;
  logic [TOTAL_LANES-1:0]   lane_end_of_burst;
  logic [TOTAL_LANES-1:0]   lane_lock_loss;
  logic [TOTAL_LANES-1:0]   lane_code_error;
  logic [TOTAL_LANES-1:0]   lane_disparity_error;
  logic [TOTAL_LANES-1:0]   lane_upset;
  logic [TOTAL_LANES-1:0]   lane_parity_error;
  logic [TOTAL_LANES-1:0]   lane_overflow;
  logic [8*TOTAL_LANES-1:0] column_data;
  logic [PARTITIONS-1:0]    column_valid;

  logic ctl_restart;
  logic ctl_align;
  logic ctl_frame_start;
  logic ctl_read;
  logic deskew_running;

  // Controls toward each partition, and its outputs
  logic [PARTITIONS-1:0][LANES-1:0]   partition_lane_enable;
  logic [PARTITIONS-1:0][LANES-1:0]   partition_fault_parity;
  logic [PARTITIONS-1:0][LANES-1:0]   partition_fault_integral;
  // The strobes are alike in every partition and kept apart so that each
  // copy sits beside its own partition.
  (* keep *) logic [PARTITIONS-1:0]    partition_restart;
  (* keep *) logic [PARTITIONS-1:0]    partition_align;
  (* keep *) logic [PARTITIONS-1:0]    partition_read;
  logic [PARTITIONS-1:0][LANES-1:0]   partition_locked;
  logic [PARTITIONS-1:0][LANES-1:0]   partition_aligned;
  logic [PARTITIONS-1:0][LANES-1:0]   partition_write;
  logic [PARTITIONS-1:0][LANES-1:0]   partition_marker;
  logic [PARTITIONS-1:0][LANES-1:0]   partition_end_of_burst;
  logic [PARTITIONS-1:0][LANES-1:0]   partition_lock_loss;
  logic [PARTITIONS-1:0][LANES-1:0]   partition_code_error;
  logic [PARTITIONS-1:0][LANES-1:0]   partition_disparity_error;
  logic [PARTITIONS-1:0][LANES-1:0]   partition_upset;
  logic [PARTITIONS-1:0][LANES-1:0]   partition_parity_error;
  logic [PARTITIONS-1:0][8*LANES-1:0] partition_read_data;
  logic [PARTITIONS-1:0]              partition_read_valid;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_boundary
    localparam int FIRST = p * LANES;

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        partition_lane_enable[p]    <= '0;
        partition_fault_parity[p]   <= '0;
        partition_fault_integral[p] <= '0;
        partition_restart[p]        <= 1'b0;
        partition_align[p]          <= 1'b0;
        partition_read[p]           <= 1'b0;
      end else begin
        partition_lane_enable[p]    <= lane_enable[FIRST +: LANES];
        partition_fault_parity[p]   <= fault_parity[FIRST +: LANES];
        partition_fault_integral[p] <= fault_integral[FIRST +: LANES];
        partition_restart[p]        <= ctl_restart;
        partition_align[p]          <= ctl_align;
        partition_read[p]           <= ctl_read;
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        lane_locked[FIRST +: LANES]          <= '0;
        lane_aligned[FIRST +: LANES]         <= '0;
        lane_write[FIRST +: LANES]           <= '0;
        lane_marker[FIRST +: LANES]          <= '0;
        lane_end_of_burst[FIRST +: LANES]    <= '0;
        lane_lock_loss[FIRST +: LANES]       <= '0;
        lane_code_error[FIRST +: LANES]      <= '0;
        lane_disparity_error[FIRST +: LANES] <= '0;
        lane_upset[FIRST +: LANES]           <= '0;
        lane_parity_error[FIRST +: LANES]    <= '0;
        column_data[8*FIRST +: 8*LANES]      <= '0;
        column_valid[p]                      <= 1'b0;
      end else begin
        lane_locked[FIRST +: LANES]          <= partition_locked[p];
        lane_aligned[FIRST +: LANES]         <= partition_aligned[p];
        lane_write[FIRST +: LANES]           <= partition_write[p];
        lane_marker[FIRST +: LANES]          <= partition_marker[p];
        lane_end_of_burst[FIRST +: LANES]    <= partition_end_of_burst[p];
        lane_lock_loss[FIRST +: LANES]       <= partition_lock_loss[p];
        lane_code_error[FIRST +: LANES]      <= partition_code_error[p];
        lane_disparity_error[FIRST +: LANES] <= partition_disparity_error[p];
        lane_upset[FIRST +: LANES]           <= partition_upset[p];
        lane_parity_error[FIRST +: LANES]    <= partition_parity_error[p];
        column_data[8*FIRST +: 8*LANES]      <= partition_read_data[p];
        column_valid[p]                      <= partition_read_valid[p];
      end
    end
  end

  cdr_partition u_partition0 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .rx_samples           (rx_samples[0 * 8 * LANES +: 8 * LANES]),
    .cfg_lane_enable      (partition_lane_enable[0]),
    .cfg_fault_parity     (partition_fault_parity[0]),
    .cfg_fault_integral   (partition_fault_integral[0]),
    .ctl_restart          (partition_restart[0]),
    .ctl_align            (partition_align[0]),
    .ctl_read             (partition_read[0]),
    .lane_locked          (partition_locked[0]),
    .lane_aligned         (partition_aligned[0]),
    .lane_write           (partition_write[0]),
    .lane_marker          (partition_marker[0]),
    .lane_end_of_burst    (partition_end_of_burst[0]),
    .lane_lock_loss       (partition_lock_loss[0]),
    .lane_code_error      (partition_code_error[0]),
    .lane_disparity_error (partition_disparity_error[0]),
    .lane_upset           (partition_upset[0]),
    .lane_parity_error    (partition_parity_error[0]),
    .lane_read_data       (partition_read_data[0]),
    .lane_read_valid      (partition_read_valid[0]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[0 * LANES +: LANES]),
    .scan_out             (scan_out[0 * LANES +: LANES])
  );

  cdr_partition u_partition1 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .rx_samples           (rx_samples[1 * 8 * LANES +: 8 * LANES]),
    .cfg_lane_enable      (partition_lane_enable[1]),
    .cfg_fault_parity     (partition_fault_parity[1]),
    .cfg_fault_integral   (partition_fault_integral[1]),
    .ctl_restart          (partition_restart[1]),
    .ctl_align            (partition_align[1]),
    .ctl_read             (partition_read[1]),
    .lane_locked          (partition_locked[1]),
    .lane_aligned         (partition_aligned[1]),
    .lane_write           (partition_write[1]),
    .lane_marker          (partition_marker[1]),
    .lane_end_of_burst    (partition_end_of_burst[1]),
    .lane_lock_loss       (partition_lock_loss[1]),
    .lane_code_error      (partition_code_error[1]),
    .lane_disparity_error (partition_disparity_error[1]),
    .lane_upset           (partition_upset[1]),
    .lane_parity_error    (partition_parity_error[1]),
    .lane_read_data       (partition_read_data[1]),
    .lane_read_valid      (partition_read_valid[1]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[1 * LANES +: LANES]),
    .scan_out             (scan_out[1 * LANES +: LANES])
  );

  cdr_partition u_partition2 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .rx_samples           (rx_samples[2 * 8 * LANES +: 8 * LANES]),
    .cfg_lane_enable      (partition_lane_enable[2]),
    .cfg_fault_parity     (partition_fault_parity[2]),
    .cfg_fault_integral   (partition_fault_integral[2]),
    .ctl_restart          (partition_restart[2]),
    .ctl_align            (partition_align[2]),
    .ctl_read             (partition_read[2]),
    .lane_locked          (partition_locked[2]),
    .lane_aligned         (partition_aligned[2]),
    .lane_write           (partition_write[2]),
    .lane_marker          (partition_marker[2]),
    .lane_end_of_burst    (partition_end_of_burst[2]),
    .lane_lock_loss       (partition_lock_loss[2]),
    .lane_code_error      (partition_code_error[2]),
    .lane_disparity_error (partition_disparity_error[2]),
    .lane_upset           (partition_upset[2]),
    .lane_parity_error    (partition_parity_error[2]),
    .lane_read_data       (partition_read_data[2]),
    .lane_read_valid      (partition_read_valid[2]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[2 * LANES +: LANES]),
    .scan_out             (scan_out[2 * LANES +: LANES])
  );

  cdr_partition u_partition3 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .rx_samples           (rx_samples[3 * 8 * LANES +: 8 * LANES]),
    .cfg_lane_enable      (partition_lane_enable[3]),
    .cfg_fault_parity     (partition_fault_parity[3]),
    .cfg_fault_integral   (partition_fault_integral[3]),
    .ctl_restart          (partition_restart[3]),
    .ctl_align            (partition_align[3]),
    .ctl_read             (partition_read[3]),
    .lane_locked          (partition_locked[3]),
    .lane_aligned         (partition_aligned[3]),
    .lane_write           (partition_write[3]),
    .lane_marker          (partition_marker[3]),
    .lane_end_of_burst    (partition_end_of_burst[3]),
    .lane_lock_loss       (partition_lock_loss[3]),
    .lane_code_error      (partition_code_error[3]),
    .lane_disparity_error (partition_disparity_error[3]),
    .lane_upset           (partition_upset[3]),
    .lane_parity_error    (partition_parity_error[3]),
    .lane_read_data       (partition_read_data[3]),
    .lane_read_valid      (partition_read_valid[3]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[3 * LANES +: LANES]),
    .scan_out             (scan_out[3 * LANES +: LANES])
  );

  // Chains 0 to TOTAL_LANES-1 run through the partitions. The top's core
  // chains and the APB chain after them are stitched by the flow.
  assign scan_out[SCAN_CHAINS-1:TOTAL_LANES] = '0;

  // DESKEW
  logic credit_ok;

  cdr_deskew u_deskew (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .lane_enable       (lane_enable),
    .restart_request   (restart_request),
    .lane_write        (lane_write),
    .lane_marker       (lane_marker),
    .lane_end_of_burst (lane_end_of_burst),
    .lane_lock_loss    (lane_lock_loss),
    .credit_ok         (credit_ok),
    .ctl_restart       (ctl_restart),
    .ctl_align         (ctl_align),
    .ctl_frame_start   (ctl_frame_start),
    .ctl_read          (ctl_read),
    .lane_overflow     (lane_overflow),
    .running           (deskew_running)
  );

  // FRAMES AND UPLINK
  logic [TRAILER_BITS-1:0] column_trailer;
  logic                    beat_valid;
  logic [63:0]             beat_data;
  logic                    beat_last;

  cdr_frame_trailer u_frame_trailer (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .lane_enable_previous (partition_lane_enable),
    .ctl_restart          (ctl_restart),
    .ctl_align            (ctl_frame_start),
    .ctl_read             (ctl_read),
    .column_valid         (|column_valid),
    .column_trailer       (column_trailer)
  );

  cdr_frame_builder u_frame_builder (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .column_valid   (|column_valid),
    .column_data    (column_data),
    .column_trailer (column_trailer),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last)
  );

  cdr_uplink_fifo u_uplink_fifo (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .write_valid (beat_valid),
    .write_data  (beat_data),
    .write_last  (beat_last),
    .reserve     (ctl_read),
    .credit_ok   (credit_ok),
    .up_valid    (up_valid),
    .up_data     (up_data),
    .up_last     (up_last),
    .up_ready    (up_ready)
  );

  // ERROR COUNTERS
  cdr_error_counters u_error_counters (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .clear           (clear_counters),
    .code_error      (lane_code_error),
    .disparity_error (lane_disparity_error),
    .parity_error    (lane_parity_error),
    .lock_loss       (lane_lock_loss),
    .overflow        (lane_overflow),
    .upset           (lane_upset),
    .read_group      (read_group),
    .read_lane       (read_lane),
    .read_kind       (read_kind),
    .read_count      (read_count)
  );

  // READ HOLDING REGISTER
  // Loaded once per read, in the cycle before the acknowledge rises, and held
  // until the next read starts, which waits for the APB side to drop its
  // request. That is what lets the APB side take it without a synchronizer.
  // It has no reset: a core reset that clears the acknowledge while the APB
  // side still sees it through its synchronizer leaves the value in place.
  always_ff @(posedge clk_core) begin
    if (read_step[2]) begin
      case (read_target)
        TARGET_COUNTER: read_data <= {16'd0, read_count};
        TARGET_ALIGN:   read_data <= {deskew_running, (31 - TOTAL_LANES)'(0), lane_aligned};
        default:        read_data <= 32'(lane_locked);
      endcase
    end
  end

endmodule
