`timescale 1ns/1ps

module cdr_top_tb;
  import cdr_pkg::*;
  import cdr_tb_pkg::*;

  localparam int LANE_BITS  = 8 * TOTAL_LANES;
  localparam int DATA_START = 48 + 24 + 1;             // characters before the marker
  localparam logic [31:0] ALL_LANES = 32'((64'd1 << TOTAL_LANES) - 1);

  // FRAME LAYOUT
  // Derived from the frame format, not taken from cdr_top_pkg, which every run compares with it
  localparam int TRAILER_BITS    = 32;                 // bits 63:32 of the last beat
  localparam int BEATS_PER_FRAME = (LANE_BITS + TRAILER_BITS + 63) / 64;
  localparam int FRAME_BITS      = 64 * BEATS_PER_FRAME;
  localparam int TRAILER_LSB     = FRAME_BITS - TRAILER_BITS;
  localparam int RESTART_BIT     = 20;                 // in the trailer, bit 52 of the beat
  localparam int NUMBER_LSB      = 21;                 // bits 63:53 of the beat
  localparam int NUMBER_WIDTH    = 11;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_LANE_ENABLE    = 12'h004;
  localparam logic [11:0] ADDR_FAULT_PARITY   = 12'h008;
  localparam logic [11:0] ADDR_FAULT_INTEGRAL = 12'h00C;
  localparam logic [11:0] ADDR_CONTROL        = 12'h010;
  localparam logic [11:0] ADDR_CONFIG_STATUS  = 12'h014;
  localparam logic [11:0] ADDR_LOCK           = 12'h020;
  localparam logic [11:0] ADDR_ALIGN          = 12'h024;
  localparam logic [11:0] ADDR_COUNTERS       = 12'h400;
  localparam logic [31:0] ID_VALUE            = 32'h43445201;
  localparam int          ALIGN_RUN_BIT       = 31;

  // EXPECTATION MODES
  localparam int EXPECT_ALL    = 0;
  localparam int EXPECT_PREFIX = 1;                    // a restart may cut the burst short
  localparam int EXPECT_NONE   = 2;
  // STALL ENDS OF drain_marker, in cycles after burst B's first data column, two steps each
  localparam int DRAIN_SWEEP_FROM  = -132;
  localparam int DRAIN_SWEEP_STEPS = 96;

  // CLOCKS AND RESETS
  real  core_period = 7.14;
  logic clk_core    = 1'b0;
  logic clk_apb     = 1'b0;
  logic rst_core_n  = 1'b1;
  logic rst_apb_n   = 1'b1;

  // -1 lets clk_core run, otherwise it stops low after this many more pulses
  int core_pulses_left = -1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (clk_core) begin
        clk_core = 1'b0;
      end else if (core_pulses_left != 0) begin
        clk_core = 1'b1;
        if (core_pulses_left > 0) core_pulses_left--;
      end
    end
  end

  always #10 clk_apb = ~clk_apb;

  // DESIGN
  logic [LANE_BITS-1:0]   rx_samples  = '0;
  logic                   up_valid;
  logic [63:0]            up_data;
  logic                   up_last;
  logic                   up_ready    = 1'b1;
  logic                   apb_psel    = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite  = 1'b0;
  logic [11:0]            apb_paddr   = '0;
  logic [31:0]            apb_pwdata  = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_mode   = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;

  cdr_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .rx_samples  (rx_samples),
    .up_valid    (up_valid),
    .up_data     (up_data),
    .up_last     (up_last),
    .up_ready    (up_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (scan_mode),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Loop bounds held in variables keep Verilator from unrolling every call site
  int lane_total   = TOTAL_LANES;
  int kind_total   = COUNT_KINDS;
  int sample_total = SAMPLES_PER_CYCLE;

  // CHECKS AND WATCHDOG
  int     errors      = 0;
  longint cycle       = 0;
  longint max_cycles  = 60000;
  string  test_name   = "workload";

  function automatic void fail(string reason);
    errors++;
    if (errors <= 25) $display("BENCH FAIL cycle %0d: %s", cycle, reason);
  endfunction

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog, %s still running after %0d cycles", test_name, max_cycles));
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(posedge clk_core);
  endtask

  // Both clocks are in phase again every 1,000 core cycles (357 clk_apb cycles), so a case that
  // starts there meets the clock crossing in the same way every time
  localparam int PHASE_SLOT = 1000;

  task automatic wait_phase_slot();
    wait_until((cycle / PHASE_SLOT + 1) * PHASE_SLOT);
  endtask

  // LINE MODEL
  // Positions are in units of 2^-32 bit. Every lane keeps its line in a ring indexed by the bit
  // number, and bits at or after line_end are the idle line at level 0.
  localparam int RING_BITS = 1 << 16;

  bit     line_ring[TOTAL_LANES][RING_BITS];
  longint line_end[TOTAL_LANES];
  longint line_position[TOTAL_LANES];
  longint line_step   = 64'sd1 << 30;
  int     jitter_peak = 16;                            // 1/256 bit
  bit     edges_held  = 1'b0;
  longint held_from[TOTAL_LANES];                      // first bit of the held line
  int     edge_jitter = 0;                             // RMS edge displacement in bursts, 1/1000 bit
  int     edge_shift[TOTAL_LANES][RING_BITS];          // displacement of a bit's leading edge, 2^-32 bit
  longint shift_from[TOTAL_LANES];                     // bits whose leading edge is displaced
  longint shift_to[TOTAL_LANES];

  localparam logic [3:0] HELD_EARLY = 4'b0001;         // held edges, of four, that read the bit before

  initial begin
    for (int lane = 0; lane < TOTAL_LANES; lane++) begin
      line_end[lane]      = 0;
      line_position[lane] = (64'sd1 << 40) + (longint'($urandom_range(63)) << 26);
      shift_from[lane]    = 0;
      shift_to[lane]      = 0;
    end
  end

  function automatic bit line_bit(int lane, longint index);
    if (index >= line_end[lane]) return 1'b0;
    return line_ring[lane][int'(index % RING_BITS)];
  endfunction

  always @(posedge clk_core) begin
    logic [LANE_BITS-1:0] samples;
    longint               position;
    for (int lane = 0; lane < lane_total; lane++) begin
      for (int s = 0; s < sample_total; s++) begin
        position = line_position[lane] + s * line_step;

        // a sample on a held edge reads as the jitter could, in a fixed order
        if (edges_held && position[31:0] == 0 && (position >>> 32) >= held_from[lane])
          position -= longint'(HELD_EARLY[((position >>> 32) - held_from[lane]) % 4]);
        else if (jitter_peak > 0)
          position += (longint'($urandom_range(2 * jitter_peak)) - jitter_peak) <<< 24;
        samples[8 * lane + s] = line_bit(lane, edge_index(lane, position));
      end
      line_position[lane] = line_position[lane] + SAMPLES_PER_CYCLE * line_step;
    end
    rx_samples <= samples;
  end

  // Bit under a sample position, with the edges of the last burst displaced
  function automatic longint edge_index(int lane, longint position);
    longint index    = position >>> 32;
    longint fraction = longint'(position[31:0]);
    if (index >= shift_from[lane] && index < shift_to[lane]
        && fraction < longint'(edge_shift[lane][int'(index % RING_BITS)]))
      return index - 1;
    if (index + 1 >= shift_from[lane] && index + 1 < shift_to[lane]
        && fraction - (64'sd1 <<< 32) >= longint'(edge_shift[lane][int'((index + 1) % RING_BITS)]))
      return index + 1;
    return index;
  endfunction

  // Sum of twelve uniform draws, clipped at 0.3 bit as the reference model does
  function automatic int edge_draw();
    longint sum = 0;
    longint shift;
    if (edge_jitter == 0) return 0;
    repeat (12) sum += longint'($urandom_range(65535));
    shift = (sum - 64'sd393210) * edge_jitter * 65536 / 1000;
    if (shift > 64'sd1288490189) shift = 64'sd1288490189;
    if (shift < -64'sd1288490189) shift = -64'sd1288490189;
    return int'(shift);
  endfunction

  // Bits of a lane that has gone idle start four bits after its next sample
  function automatic void line_start(int lane);
    longint next = line_position[lane] >>> 32;
    if (line_end[lane] <= next) begin
      for (longint i = next - 4; i < next + 4; i++) line_ring[lane][int'(i % RING_BITS)] = 1'b0;
      line_end[lane] = next + 4;
    end
  endfunction

  function automatic void line_push(int lane, bit value);
    line_ring[lane][int'(line_end[lane] % RING_BITS)] = value;
    line_end[lane] = line_end[lane] + 1;
  endfunction

  function automatic bit lines_idle();
    for (int lane = 0; lane < lane_total; lane++)
      if (line_end[lane] + 3 > (line_position[lane] >>> 32)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_lines_idle();
    while (!lines_idle()) @(posedge clk_core);
  endtask

  function automatic void set_offset_ppm(real ppm);
    line_step = longint'(2.0 ** 30 * (1.0 + ppm * 1.0e-6));
  endfunction

  // Phase of an idle lane in 1/16 sample
  function automatic void set_phase(int lane, int sixteenths);
    line_position[lane] = ((line_position[lane] >>> 32) <<< 32) + (longint'(sixteenths % 64) <<< 26);
  endfunction

  // Phase of an idle lane in 1/256 sample
  function automatic void set_fine_phase(int lane, int steps);
    line_position[lane] = ((line_position[lane] >>> 32) <<< 32) + (longint'(steps % 1024) <<< 22);
  endfunction

  function automatic void random_phases();
    for (int lane = 0; lane < lane_total; lane++) set_phase(lane, $urandom_range(63));
  endfunction

  // Bit edges half a sample away from the samples, out of reach of the jitter. A jittered sample
  // at the edge can hold the loop there long enough to declare lock at the wrong phase, so bursts
  // that test something else use this.
  function automatic void clean_phases();
    for (int lane = 0; lane < lane_total; lane++) set_phase(lane, 8);
  endfunction

  // Runs of 6 to 9 equal bits keep the transition count of every lock window under 12. Every lane
  // of the mask gets the same runs.
  function automatic void send_noise(logic [TOTAL_LANES-1:0] lanes, int bits);
    bit level = 1'b1;
    int sent  = 0;
    int run;
    for (int lane = 0; lane < lane_total; lane++) if (lanes[lane]) line_start(lane);
    while (sent < bits) begin
      run = $urandom_range(9, 6);
      for (int lane = 0; lane < lane_total; lane++)
        if (lanes[lane]) repeat (run) line_push(lane, level);
      sent += run;
      level = ~level;
    end
  endfunction

  // Alternating bits, as in the preamble, without a comma to follow
  function automatic void send_clock(int lane, int bits);
    line_start(lane);
    for (int i = 0; i < bits; i++) line_push(lane, i[0]);
  endfunction

  // BURST BUILDER
  typedef struct packed {
    int lane;
    int index;
    int kind;
    int detail;
  } edit_t;

  int         burst_length;
  bit         burst_start_positive;
  int         skew_bits[TOTAL_LANES];
  int         cut_bits[TOTAL_LANES];
  bit         silent[TOTAL_LANES];
  edit_t      edits[$];
  int         flip_comma[TOTAL_LANES];                 // bit of the last K28.5 to flip, -1 for none
  int         flip_delimiter[TOTAL_LANES];
  int         late_edge[TOTAL_LANES];                  // second edge of the preamble late, 1/256 bit
  bit         same_data;                               // every lane carries the same bytes
  bit         near_delimiters;                         // comma run broken by K27.7 with two wrong bits

  // Fixed arrays rather than queues per lane, which Verilator 5.046 mishandles
  localparam int MAX_COLUMNS = 2200;

  bit         symbol_bits[TOTAL_LANES][10 * (DATA_START + MAX_COLUMNS)];
  int         symbol_bit_count[TOTAL_LANES];
  logic [7:0] column_bytes[TOTAL_LANES][MAX_COLUMNS];
  logic [7:0] shared_bytes[MAX_COLUMNS];
  bit         column_care[TOTAL_LANES][MAX_COLUMNS];
  int         column_count[TOTAL_LANES];
  int         burst_code_low[TOTAL_LANES];
  int         burst_code_high[TOTAL_LANES];
  int         burst_disparity_low[TOTAL_LANES];
  int         burst_disparity_high[TOTAL_LANES];
  longint     burst_launch;
  longint     burst_data_start;

  task automatic reset_burst_setup();
    burst_length         = 40;
    burst_start_positive = 1'b0;
    same_data            = 1'b0;
    near_delimiters      = 1'b0;
    edits.delete();
    for (int lane = 0; lane < lane_total; lane++) begin
      skew_bits[lane]      = 0;
      cut_bits[lane]       = -1;
      silent[lane]         = 1'b0;
      flip_comma[lane]     = -1;
      flip_delimiter[lane] = -1;
      late_edge[lane]      = 0;
    end
  endtask

  function automatic void random_skew(int max_cycles);
    for (int lane = 0; lane < lane_total; lane++) skew_bits[lane] = 2 * $urandom_range(max_cycles);
  endfunction

  function automatic void add_edit(int lane, int index, int kind, int detail = 0);
    edit_t edit;
    edit.lane   = lane;
    edit.index  = index;
    edit.kind   = kind;
    edit.detail = detail;
    edits.push_back(edit);
  endfunction

  function automatic int find_edit(int lane, int index, output int detail);
    foreach (edits[i])
      if (edits[i].lane == lane && edits[i].index == index) begin
        detail = edits[i].detail;
        return edits[i].kind;
      end
    detail = 0;
    return CHAR_DATA;
  endfunction

  // Non-neutral 6-bit code with a neutral 4-bit code, so the wrong form breaks the disparity once
  function automatic logic [7:0] disparity_victim();
    int x_choice[13] = '{0, 1, 2, 4, 8, 15, 16, 23, 24, 27, 29, 30, 31};
    int y_choice[4]  = '{1, 2, 5, 6};
    int x = x_choice[$urandom_range(12)];
    int y = y_choice[$urandom_range(3)];
    return 8'(y * 32 + x);
  endfunction

  function automatic void push_column(int lane, logic [7:0] value, bit care);
    column_bytes[lane][column_count[lane]] = value;
    column_care[lane][column_count[lane]]  = care;
    column_count[lane]                     = column_count[lane] + 1;
  endfunction

  task automatic build_lane(int lane);
    logic [9:0] symbols[$];
    bit         rd = burst_start_positive;
    bit         rd_wrong;
    int         index = 0;
    int         kind;
    int         detail;
    logic [7:0] value;
    logic [9:0] code;
    logic [7:0] r6_values[4] = '{8'hBE, 8'hE3, 8'h89, 8'h12};
    int         near;
    bit         noise_level;
    int         noise_run;

    column_count[lane] = 0;
    burst_code_low[lane]       = 0;
    burst_code_high[lane]      = 0;
    burst_disparity_low[lane]  = 0;
    burst_disparity_high[lane] = 0;

    repeat (48) symbols.push_back(encode(8'hB5, 1'b0, rd));
    for (int i = 0; i < 24; i++) begin
      if (near_delimiters && i >= 4 && i % 2 == 0) begin
        // every bit pair of both forms, each right after an exact K28.5
        near = (i - 4) / 2;
        code = (near < 5 ? K27_7_NEG : K27_7_POS) ^ (10'b11 << (2 * (near % 5)));
        rd   = disparity_after_char(rd, code);
      end else begin
        code = encode(8'hBC, 1'b1, rd);
        if (i == 23 && flip_comma[lane] >= 0) code ^= 10'b1000000000 >> flip_comma[lane];
      end
      symbols.push_back(code);
    end
    code = encode(8'hFB, 1'b1, rd);
    if (flip_delimiter[lane] >= 0) begin
      code ^= 10'b1000000000 >> flip_delimiter[lane];
      burst_disparity_high[lane] += 2;
    end
    symbols.push_back(code);

    while (index < burst_length) begin
      kind = find_edit(lane, index, detail);

      // the R6 sequence needs negative disparity and four free columns
      if (kind == CHAR_R6 && (rd || index + 4 > burst_length)) begin
        kind = CHAR_DATA;
        if (index + 1 < burst_length) add_edit(lane, index + 1, CHAR_R6);
      end
      if (kind == CHAR_SEVEN && rd != detail[0]) begin
        kind = CHAR_DATA;
        if (index + 1 < burst_length) add_edit(lane, index + 1, CHAR_SEVEN, detail);
      end

      case (kind)
        CHAR_INVALID: begin
          code = rd ? 10'b0000111011 : 10'b1111000100;
          rd   = disparity_after_char(rd, code);
          symbols.push_back(code);
          push_column(lane, 8'h00, 1'b1);
          burst_code_low[lane]++;
          burst_code_high[lane]++;
          index++;
        end

        CHAR_DISPARITY: begin
          value    = disparity_victim();
          rd_wrong = ~rd;
          code     = encode(value, 1'b0, rd_wrong);
          rd       = disparity_after_char(rd, code);
          symbols.push_back(code);
          push_column(lane, value, 1'b1);
          burst_disparity_low[lane]++;
          burst_disparity_high[lane]++;
          index++;
        end

        CHAR_SEVEN: begin
          value    = disparity_victim();
          value    = {value[7:5], 5'd7};
          rd_wrong = ~rd;
          code     = encode(value, 1'b0, rd_wrong);
          rd       = disparity_after_char(rd, code);
          symbols.push_back(code);
          push_column(lane, value, 1'b1);
          burst_disparity_low[lane]++;
          burst_disparity_high[lane]++;
          index++;
        end

        CHAR_VALUE: begin
          value = 8'(detail);
          symbols.push_back(encode(value, 1'b0, rd));
          push_column(lane, value, 1'b1);
          index++;
        end

        CHAR_K: begin
          value = k_value(detail);
          symbols.push_back(encode(value, 1'b1, rd));
          push_column(lane, value, 1'b1);
          index++;
        end

        CHAR_R6: begin
          for (int i = 0; i < 4; i++) begin
            code = encode(r6_values[i], 1'b0, rd);
            if (i == 2) code[9 - 4] ^= 1'b1;
            symbols.push_back(code);
            push_column(lane, r6_values[i], i != 2);
          end
          burst_code_high[lane]      += 1;
          burst_disparity_high[lane] += 2;
          index += 4;
        end

        CHAR_NOISE: begin
          noise_level = 1'b0;
          noise_run   = 0;
          for (int i = 0; i < NOISE_CHARS; i++) begin
            for (int b = 9; b >= 0; b--) begin
              if (noise_run == 0) begin
                noise_level = ~noise_level;
                noise_run   = $urandom_range(9, 6);
              end
              code[b] = noise_level;
              noise_run--;
            end
            rd = disparity_after_char(rd, code);
            symbols.push_back(code);
            push_column(lane, 8'h00, 1'b0);
          end
          burst_code_high[lane]      += NOISE_CHARS;
          burst_disparity_high[lane] += 2 * NOISE_CHARS;
          index += NOISE_CHARS;
        end

        CHAR_FLIP: begin
          value = 8'($urandom);
          code  = encode(value, 1'b0, rd);
          code[9 - (detail % 10)] ^= 1'b1;
          symbols.push_back(code);
          push_column(lane, value, 1'b0);
          burst_code_high[lane]      += 1;
          burst_disparity_high[lane] += 2;
          index++;
        end

        default: begin
          value = same_data ? shared_bytes[index] : 8'($urandom);
          symbols.push_back(encode(value, 1'b0, rd));
          push_column(lane, value, 1'b1);
          index++;
        end
      endcase
    end

    symbol_bit_count[lane] = 0;
    foreach (symbols[i]) begin
      if (cut_bits[lane] >= 0 && i * 10 >= cut_bits[lane]) break;
      for (int b = 9; b >= 0; b--) begin
        symbol_bits[lane][symbol_bit_count[lane]] = symbols[i][b];
        symbol_bit_count[lane]                    = symbol_bit_count[lane] + 1;
      end
    end
  endtask

  // The builder runs as one process that every run calls, so its code exists once
  event burst_go;
  event burst_done;

  always begin
    int     earliest;
    longint first;
    @(burst_go);
    if (same_data) for (int i = 0; i < burst_length; i++) shared_bytes[i] = 8'($urandom);
    earliest = skew_bits[0];
    for (int lane = 0; lane < lane_total; lane++) begin
      build_lane(lane);
      if (skew_bits[lane] < earliest) earliest = skew_bits[lane];
    end
    @(posedge clk_core);
    for (int lane = 0; lane < lane_total; lane++)
      if (!silent[lane]) begin
        line_start(lane);
        repeat (skew_bits[lane]) line_push(lane, 1'b0);
        first = line_end[lane];
        for (int i = 0; i < symbol_bit_count[lane]; i++) line_push(lane, symbol_bits[lane][i]);

        // the edges inside the burst, as the reference model displaces them
        for (longint i = first + 1; i < line_end[lane]; i++) edge_shift[lane][int'(i % RING_BITS)] = edge_draw();
        edge_shift[lane][int'((first + 1) % RING_BITS)] += late_edge[lane] <<< 24;
        shift_from[lane] = first + 1;
        shift_to[lane]   = line_end[lane];
      end
    burst_launch     = cycle;
    burst_data_start = cycle + 2 + (earliest + 10 * DATA_START) / 2;
    ->burst_done;
  end

  task automatic launch_burst();
    ->burst_go;
    @(burst_done);
  endtask

  function automatic longint column_time(int column);
    return burst_data_start + 5 * column;
  endfunction

  // SCOREBOARD
  // A lane in may_stop is switched off while the frame is in flight. Its mask bit may then read 0,
  // and its byte must be 0x00.
  typedef struct packed {
    logic [LANE_BITS-1:0]   bytes;
    logic [TOTAL_LANES-1:0] care;
    logic [TOTAL_LANES-1:0] mask;
    logic [TOTAL_LANES-1:0] may_stop;
    bit                     restart;
    int                     burst;
    int                     column;
  } frame_t;

  frame_t expected[$];
  bit     burst_truncatable[int];
  int     burst_min_frames[int];
  int     burst_received[int];
  int     burst_count        = 0;
  longint frames_total       = 0;
  int     mismatch_shown     = 0;
  bit     restart_since_read = 1'b0;                   // a ctl_restart that no column read has followed

  function automatic void expect_restart();
    restart_since_read = 1'b1;
  endfunction

  // Columns of the last built burst as the uplink must show them. The first carries the restart
  // flag if a restart came after the last column read.
  function automatic int expect_frames(logic [TOTAL_LANES-1:0] enabled, int columns, bit truncatable,
                                       int min_frames = 0);
    frame_t frame;
    int     burst = burst_count++;
    burst_truncatable[burst] = truncatable;
    burst_min_frames[burst]  = min_frames;
    burst_received[burst]    = 0;
    for (int column = 0; column < columns; column++) begin
      frame.bytes    = '0;
      frame.care     = '1;
      frame.mask     = enabled;
      frame.may_stop = '0;
      frame.restart  = column == 0 && restart_since_read;
      frame.burst    = burst;
      frame.column   = column;
      for (int lane = 0; lane < lane_total; lane++)
        if (enabled[lane]) begin
          frame.bytes[8 * lane +: 8] = column_bytes[lane][column];
          frame.care[lane]           = column_care[lane][column];
        end
      expected.push_back(frame);
    end
    if (columns > 0) restart_since_read = 1'b0;
    return burst;
  endfunction

  function automatic bit lane_differs(frame_t frame, logic [LANE_BITS-1:0] bytes, logic [TOTAL_LANES-1:0] mask,
                                      int lane);
    if (frame.may_stop[lane] && !mask[lane]) return bytes[8 * lane +: 8] != 8'h00;
    return frame.care[lane] && frame.bytes[8 * lane +: 8] != bytes[8 * lane +: 8];
  endfunction

  function automatic bit frame_matches(frame_t frame, logic [LANE_BITS-1:0] bytes, logic [TOTAL_LANES-1:0] mask);
    for (int lane = 0; lane < lane_total; lane++) if (lane_differs(frame, bytes, mask, lane)) return 1'b0;
    return 1'b1;
  endfunction

  // Lanes switched on inside a burst, or losing lock, may show anything in columns read after the change
  function automatic void relax_lane(int burst, int lane, int from_column);
    foreach (expected[i])
      if (expected[i].burst == burst && expected[i].column >= from_column) expected[i].care[lane] = 1'b0;
  endfunction

  // Lanes switched off inside a burst may leave the mask in columns read after the change
  function automatic void allow_stop(int burst, logic [TOTAL_LANES-1:0] lanes, int from_column);
    foreach (expected[i])
      if (expected[i].burst == burst && expected[i].column >= from_column) expected[i].may_stop |= lanes;
  endfunction

  // Once out of the mask, a lane stays out for the rest of its alignment
  function automatic void lanes_stopped(int burst, logic [TOTAL_LANES-1:0] lanes);
    foreach (expected[i])
      if (expected[i].burst == burst)
        for (int lane = 0; lane < lane_total; lane++)
          if (lanes[lane]) begin
            expected[i].bytes[8 * lane +: 8] = 8'h00;
            expected[i].care[lane]           = 1'b1;
            expected[i].mask[lane]           = 1'b0;
            expected[i].may_stop[lane]       = 1'b0;
          end
  endfunction

  // A restart flag meant for a column that was never read moves to the next column read
  function automatic void carry_restart(bit restart);
    if (!restart) return;
    if (expected.size() > 0 && expected[0].column == 0) expected[0].restart = 1'b1;
    else restart_since_read = 1'b1;
  endfunction

  function automatic void drop_burst(int burst);
    bit restart = 1'b0;
    if (burst_received[burst] < burst_min_frames[burst])
      fail($sformatf("burst %0d stopped after %0d frames, at least %0d expected", burst,
                     burst_received[burst], burst_min_frames[burst]));
    while (expected.size() > 0 && expected[0].burst == burst) begin
      restart |= expected[0].restart;
      void'(expected.pop_front());
    end
    carry_restart(restart);
  endfunction

  function automatic void show_mismatch(frame_t frame, logic [LANE_BITS-1:0] bytes, logic [TOTAL_LANES-1:0] mask);
    string lanes = "";
    for (int lane = 0; lane < lane_total; lane++)
      if (lane_differs(frame, bytes, mask, lane)) lanes = {lanes, $sformatf(" %0d", lane)};
    fail($sformatf("frame of burst %0d column %0d differs in lanes%s", frame.burst, frame.column, lanes));
    if (mismatch_shown++ < 4) begin
      $display("  expected %h", frame.bytes);
      $display("  received %h", bytes);
    end
  endfunction

  function automatic void check_trailer(frame_t frame, logic [TRAILER_BITS-1:0] trailer);
    logic [TOTAL_LANES-1:0]  mask   = trailer[TOTAL_LANES-1:0];
    logic [TRAILER_BITS-1:0] unused = trailer;
    string                   where  = $sformatf("frame of burst %0d column %0d", frame.burst, frame.column);
    unused[TOTAL_LANES-1:0]            = '0;
    unused[RESTART_BIT]                = 1'b0;
    unused[NUMBER_LSB +: NUMBER_WIDTH] = '0;
    if (((mask ^ frame.mask) & ~frame.may_stop) != '0)
      fail($sformatf("%s: lane mask 0x%h, expected 0x%h", where, mask, frame.mask));
    if (unused != '0)
      fail($sformatf("%s: trailer bits between the lane mask and the restart flag are 0x%h", where, unused));
    if (trailer[RESTART_BIT] != frame.restart)
      fail($sformatf("%s: restart flag %0b, expected %0b", where, trailer[RESTART_BIT], frame.restart));
    if (trailer[NUMBER_LSB +: NUMBER_WIDTH] != NUMBER_WIDTH'(frame.column))
      fail($sformatf("%s: frame number %0d, expected %0d", where, trailer[NUMBER_LSB +: NUMBER_WIDTH],
                     frame.column % (1 << NUMBER_WIDTH)));
  endfunction

  function automatic void frame_received(logic [FRAME_BITS-1:0] data);
    logic [LANE_BITS-1:0]    bytes   = data[LANE_BITS-1:0];
    logic [TRAILER_BITS-1:0] trailer = data[TRAILER_LSB +: TRAILER_BITS];
    logic [TOTAL_LANES-1:0]  mask    = trailer[TOTAL_LANES-1:0];
    logic [FRAME_BITS-1:0]   spare   = data;
    logic [TOTAL_LANES-1:0]  stopped;
    frames_total++;
    spare[LANE_BITS-1:0]               = '0;
    spare[TRAILER_LSB +: TRAILER_BITS] = '0;
    if (spare != '0) fail("frame bits between the last lane and the trailer are not 0");
    while (1) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected frame %h", data));
        return;
      end
      if (frame_matches(expected[0], bytes, mask)) begin
        check_trailer(expected[0], trailer);
        stopped = expected[0].may_stop & ~mask;
        if (stopped != '0) lanes_stopped(expected[0].burst, stopped);
        burst_received[expected[0].burst]++;
        void'(expected.pop_front());
        return;
      end
      if (!burst_truncatable[expected[0].burst]) begin
        show_mismatch(expected[0], bytes, mask);
        check_trailer(expected[0], trailer);
        void'(expected.pop_front());
        return;
      end
      drop_burst(expected[0].burst);
    end
  endfunction

  function automatic int frames_pending();
    int count = 0;
    foreach (expected[i]) if (!burst_truncatable[expected[i].burst]) count++;
    return count;
  endfunction

  task automatic wait_drained(int limit, string when);
    int waited = 0;
    while (frames_pending() > 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (frames_pending() > 0)
      fail($sformatf("%s: %0d frames missing %0d cycles later", when, frames_pending(), limit));
  endtask

  // Remaining frames of bursts that a restart may cut short
  function automatic void drop_truncated();
    frame_t kept[$];
    int     dropped[int];
    bit     restart = 1'b0;
    foreach (expected[i]) begin
      if (burst_truncatable[expected[i].burst]) begin
        dropped[expected[i].burst] = 1;
        restart |= expected[i].restart;
      end else begin
        kept.push_back(expected[i]);
      end
    end
    foreach (dropped[burst])
      if (burst_received[burst] < burst_min_frames[burst])
        fail($sformatf("burst %0d stopped after %0d frames, at least %0d expected", burst,
                       burst_received[burst], burst_min_frames[burst]));
    expected = kept;
    carry_restart(restart);
  endfunction

  // UPLINK MONITOR
  bit                    monitor_armed = 1'b0;
  int                    beat_index    = 0;
  logic [FRAME_BITS-1:0] frame_data    = '0;
  bit                    stalled       = 1'b0;
  logic [64:0]           stalled_beat  = '0;
  bit                    window_active = 1'b0;
  longint                window_beats  = 0;

  always @(posedge clk_core) begin
    if (monitor_armed) begin
      if (!rst_core_n) begin
        if (up_valid) fail("up_valid high while rst_core_n is asserted");
        beat_index = 0;
        stalled    = 1'b0;
      end else begin
        if (stalled && !up_valid) fail("up_valid dropped before the beat was taken");
        if (stalled && up_valid && {up_last, up_data} != stalled_beat)
          fail("up_data or up_last changed while the beat waited");
        stalled      = up_valid && !up_ready;
        stalled_beat = {up_last, up_data};
        if (up_valid && up_ready) begin
          if (window_active) window_beats++;
          if (up_last != (beat_index == BEATS_PER_FRAME - 1))
            fail($sformatf("up_last is %0b on beat %0d of a frame", up_last, beat_index));
          frame_data[64 * beat_index +: 64] = up_data;
          if (beat_index == BEATS_PER_FRAME - 1) begin
            frame_received(frame_data);
            beat_index = 0;
          end else begin
            beat_index++;
          end
        end
      end
    end
  end

  // UPLINK READY
  int ready_permille = 1000;

  always @(posedge clk_core)
    up_ready <= ready_permille >= 1000 || (ready_permille > 0 && $urandom_range(999) < ready_permille);

  // APB MASTER
  logic [31:0] apb_rdata;
  bit          apb_error;
  int          apb_waits;
  bit          apb_strict = 1'b1;                      // core reads must finish within 12 cycles

  function automatic bit core_register(logic [11:0] address);
    return address[11:2] == ADDR_LOCK[11:2] || address[11:2] == ADDR_ALIGN[11:2] || address >= ADDR_COUNTERS;
  endfunction

  // One process drives every transfer, so its code exists once
  event        apb_go;
  event        apb_done;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  bit          request_at_edge;

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, bit at_edge = 1'b0);
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_at_edge = at_edge;
    ->apb_go;
    @(apb_done);
  endtask

  // Inputs change 1 ns after the clk_apb edge. With at_edge set the transfer starts from the
  // current edge instead of waiting for the next one.
  always begin
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    @(apb_go);
    write   = request_write;
    address = request_address;
    data    = request_data;
    if (!request_at_edge) @(posedge clk_apb);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    apb_waits = 0;
    @(posedge clk_apb);
    while (apb_pready !== 1'b1 && apb_waits < 200) begin
      apb_waits++;
      @(posedge clk_apb);
    end
    if (apb_waits >= 200) fail($sformatf("APB transfer to 0x%03h never ended", address));
    apb_rdata = apb_prdata;
    apb_error = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    if (!write && apb_error && apb_rdata != '0)
      fail($sformatf("read of 0x%03h failed with data 0x%08h instead of 0", address, apb_rdata));
    if (!write && apb_strict && core_register(address) && apb_waits > 12)
      fail($sformatf("core read of 0x%03h took %0d wait cycles", address, apb_waits));
    ->apb_done;
  end

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    apb_transfer(1'b1, address, data);
    if (apb_error) fail($sformatf("write of 0x%08h to 0x%03h answered pslverr", data, address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0);
    if (apb_error) fail($sformatf("read of 0x%03h answered pslverr", address));
    data = apb_rdata;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, string when);
    logic [31:0] data;
    reg_read(address, data);
    if (!apb_error && data != value)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", when, address, data, value));
  endtask

  // CONFIGURATION
  logic [TOTAL_LANES-1:0] lane_enable  = '1;
  logic [TOTAL_LANES-1:0] fault_parity = '0;

  task automatic wait_config(string when);
    logic [31:0] status = 32'h3;
    int          polls  = 0;
    while (status[1:0] != 2'b00 && polls < 60) begin
      apb_transfer(1'b0, ADDR_CONFIG_STATUS, '0);
      status = apb_rdata;
      polls++;
    end
    if (status[1:0] != 2'b00) fail($sformatf("%s: CONFIG_STATUS stays 0x%08h", when, status));
  endtask

  // A lane of each partition, at a different place in each
  function automatic logic [TOTAL_LANES-1:0] one_lane_each();
    logic [TOTAL_LANES-1:0] lanes = '0;
    for (int partition = 0; partition < PARTITIONS; partition++)
      lanes[partition * LANES + (partition + 2) % LANES] = 1'b1;
    return lanes;
  endfunction

  // A change of the enables restarts the alignment
  task automatic set_lane_enable(logic [TOTAL_LANES-1:0] mask);
    reg_write(ADDR_LANE_ENABLE, 32'(mask));
    if (mask != lane_enable) expect_restart();
    lane_enable = mask;
    wait_config("lane enable");
  endtask

  task automatic set_fault_parity(logic [TOTAL_LANES-1:0] mask);
    reg_write(ADDR_FAULT_PARITY, 32'(mask));
    fault_parity = mask;
    wait_config("parity fault");
  endtask

  // COUNTER PREDICTION
  int count_low[TOTAL_LANES][COUNT_KINDS];
  int count_high[TOTAL_LANES][COUNT_KINDS];

  function automatic void expect_clear();
    for (int lane = 0; lane < lane_total; lane++)
      for (int kind = 0; kind < kind_total; kind++) begin
        count_low[lane][kind]  = 0;
        count_high[lane][kind] = 0;
      end
  endfunction

  function automatic void expect_add(logic [TOTAL_LANES-1:0] lanes, int kind, int low, int high);
    for (int lane = 0; lane < lane_total; lane++)
      if (lanes[lane]) begin
        count_low[lane][kind]  += low;
        count_high[lane][kind] += high;
      end
  endfunction

  // Code and disparity errors of the last built burst on the lanes that took it
  function automatic void expect_burst_errors(logic [TOTAL_LANES-1:0] lanes, bit may_stop);
    for (int lane = 0; lane < lane_total; lane++)
      if (lanes[lane] && !silent[lane]) begin
        count_low[lane][COUNT_CODE]       += may_stop ? 0 : burst_code_low[lane];
        count_high[lane][COUNT_CODE]      += burst_code_high[lane];
        count_low[lane][COUNT_DISPARITY]  += may_stop ? 0 : burst_disparity_low[lane];
        count_high[lane][COUNT_DISPARITY] += burst_disparity_high[lane];
      end
  endfunction

  function automatic logic [11:0] counter_address(int lane, int kind);
    return 12'(ADDR_COUNTERS + 32 * lane + 4 * kind);
  endfunction

  task automatic check_counters(logic [TOTAL_LANES-1:0] lanes, string when, logic [COUNT_KINDS-1:0] kinds = '1);
    logic [31:0] value;
    int          low;
    int          high;
    for (int lane = 0; lane < lane_total; lane++)
      if (lanes[lane])
        for (int kind = 0; kind < kind_total; kind++) begin
          if (!kinds[kind]) continue;
          reg_read(counter_address(lane, kind), value);
          low  = count_low[lane][kind] > 65535 ? 65535 : count_low[lane][kind];
          high = count_high[lane][kind] > 65535 ? 65535 : count_high[lane][kind];
          if (value > high || value < low)
            fail($sformatf("%s: counter %0d of lane %0d is %0d, expected %0d to %0d", when, kind, lane,
                           value, low, high));
        end
  endtask

  task automatic check_status(logic [TOTAL_LANES-1:0] locked, logic [TOTAL_LANES-1:0] aligned, bit running,
                              string when);
    logic [31:0] expected_align = '0;
    expected_align[TOTAL_LANES-1:0] = aligned;
    expected_align[ALIGN_RUN_BIT]   = running;
    reg_expect(ADDR_LOCK, 32'(locked), {when, ", LOCK"});
    reg_expect(ADDR_ALIGN, expected_align, {when, ", ALIGN"});
  endtask

  task automatic clear_counters();
    reg_write(ADDR_CONTROL, 32'h2);
    wait_config("counter clear");
    expect_clear();
  endtask

  task automatic fault_integral(logic [TOTAL_LANES-1:0] mask);
    reg_write(ADDR_FAULT_INTEGRAL, 32'(mask));
    expect_add(mask & lane_enable, COUNT_UPSET, 1, 1);
  endtask

  // BURST HELPERS
  // Sends the burst that the setup describes and predicts what the enabled lanes deliver
  task automatic send_burst(int mode = EXPECT_ALL, int min_frames = 0);
    launch_burst();
    if (mode != EXPECT_NONE)
      void'(expect_frames(lane_enable, burst_length, mode == EXPECT_PREFIX, min_frames));
    expect_burst_errors(lane_enable, mode != EXPECT_ALL);
    if (mode == EXPECT_ALL) expect_add(lane_enable & fault_parity, COUNT_PARITY, burst_length, burst_length);
    else if (mode == EXPECT_PREFIX) expect_add(lane_enable & fault_parity, COUNT_PARITY, 0, burst_length);
  endtask

  // Waits for the line to go idle and for the burst's frames
  task automatic finish_burst(string when, int gap = 120);
    wait_lines_idle();
    wait_drained(400 + BEATS_PER_FRAME * frames_pending(), when);
    wait_cycles(gap);
  endtask

  // A core reset clears the restart flag, and the configuration that follows restarts the
  // alignment unless it leaves every lane disabled
  function automatic void expect_core_restart();
    restart_since_read = lane_enable != '0;
  endfunction

  task automatic core_reset_pulse(int cycles);
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    wait_cycles(cycles);
    #(core_period * 0.4);
    rst_core_n = 1'b1;
    expect_clear();
    wait_config("core reset");
    expect_core_restart();
  endtask

  // START AND END OF A RUN
  // Both resets fall after time 0, so that flops behind an idle clock gate also see the edge
  task automatic start_run();
    reset_burst_setup();
    expect_clear();
    #1;
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    repeat (3) @(posedge clk_core);
    monitor_armed = 1'b1;
    repeat (6) @(posedge clk_apb);
    #1;
    rst_apb_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_apb);
    wait_config("start");
    expect_core_restart();
    reg_expect(ADDR_ID, ID_VALUE, "start");
    if (cdr_top_pkg::BEATS_PER_FRAME != BEATS_PER_FRAME)
      fail($sformatf("cdr_top_pkg gives %0d beats per frame, the frame format %0d", cdr_top_pkg::BEATS_PER_FRAME,
                     BEATS_PER_FRAME));

    // Other runs program the enables as software would, and leave the reset value to these two
    if (test_name != "workload" && test_name != "apb") set_lane_enable('1);
  endtask

  task automatic end_run();
    wait_lines_idle();
    wait_drained(2000, "end of run");
    drop_truncated();
    if (expected.size() > 0) fail($sformatf("%0d expected frames never arrived", expected.size()));
    $display("FIGURE cycles %0d", cycle);
    $display("frames %0d, bursts %0d", frames_total, burst_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // CODE TABLE SELF-TEST
  task automatic check_code_tables();
    bit         rd;
    logic [9:0] code;
    logic [39:0] r6;
    logic [7:0] r6_values[4] = '{8'hBE, 8'hE3, 8'h89, 8'h12};

    rd = 1'b0;
    if (encode(8'hBC, 1'b1, rd) != K28_5_NEG || encode(8'hBC, 1'b1, rd) != K28_5_POS)
      fail("encoder: K28.5 differs from cdr_pkg");
    rd = 1'b0;
    if (encode(8'hFB, 1'b1, rd) != K27_7_NEG) fail("encoder: K27.7- differs from cdr_pkg");
    rd = 1'b1;
    if (encode(8'hFB, 1'b1, rd) != K27_7_POS) fail("encoder: K27.7+ differs from cdr_pkg");
    rd = 1'b0;
    if (encode(8'hB5, 1'b0, rd) != 10'b1010101010 || rd) fail("encoder: D21.5 is wrong");
    rd = 1'b0;
    if (encode(8'hBC, 1'b0, rd) != 10'b0011101010) fail("encoder: D28.5 is wrong");

    rd = 1'b0;
    for (int i = 0; i < 4; i++) r6[39 - 10 * i -: 10] = encode(r6_values[i], 1'b0, rd);
    if (r6 != 40'b0111101010_1100010001_1001011101_0100110100) fail("encoder: D30.5 D3.7 D9.4 D18.0 differ");
    r6[39 - 24] ^= 1'b1;
    if (r6[39 - 21 -: 10] != K28_5_NEG) fail("encoder: flipped bit 24 does not form K28.5");

    // every code of both disparities is balanced to within two and runs at most five bits
    for (int k = 0; k < 2; k++)
      for (int value = 0; value < 256; value++)
        for (int start = 0; start < 2; start++) begin
          if (k == 1 && !(value[4:0] == 28 || value == 'hF7 || value == 'hFB || value == 'hFD || value == 'hFE))
            continue;
          rd   = start[0];
          code = encode(8'(value), k[0], rd);
          if (ones(code) < 4 || ones(code) > 6 || longest_run(code) > 5 || rd != disparity_after_char(start[0], code)
              || (start == 0 && ones(code) < 5) || (start == 1 && ones(code) > 5))
            fail($sformatf("encoder: code %b for %s%0d.%0d", code, k ? "K" : "D", value % 32, value / 32));
        end
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint window_start;
    longint window_cycle;

    set_offset_ppm(0.0);
    random_phases();
    reset_burst_setup();
    burst_length = 2100;
    random_skew(8);
    send_burst();

    wait_until(column_time(200));
    window_beats  = 0;
    window_active = 1'b1;
    window_start  = $time;
    window_cycle  = cycle;
    check_status(lane_enable, lane_enable, 1'b1, "workload");
    wait_until(column_time(1200));
    window_active = 1'b0;
    $display("FIGURE uplink_beats_per_kcycle %0.1f", window_beats * 1000.0 / (cycle - window_cycle));
    $display("FIGURE window_start_ns %0d", window_start);
    $display("FIGURE window_end_ns %0d", $time);

    finish_burst("workload");
    check_counters('1, "workload");
  endtask

  // ACQUISITION, LOCK AND TIMEOUT
  // D21.5 for 10 cycles in every 64 at 1.3% fast, which gives no lane lock or an idle line and winds
  // the integrals up, then runs of 10 bits. A burst must follow before the line goes idle.
  task automatic send_sparse(int blocks, int runs, output longint start);
    set_offset_ppm(13000.0);
    clean_phases();
    start = cycle;
    for (int lane = 0; lane < lane_total; lane++) begin
      line_start(lane);
      for (int block = 0; block < blocks; block++) begin
        for (int i = 0; i < 20; i++) line_push(lane, i[0]);
        for (int run = 0; run < 9; run++) repeat (12) line_push(lane, run[0]);
      end
      for (int run = 0; run < runs; run++) repeat (10) line_push(lane, run[0]);
    end
  endtask

  task automatic preamble_lock(longint first_bit, string when);
    longint preamble;
    while ((line_position[0] >>> 32) < first_bit) @(posedge clk_core);
    set_offset_ppm(200.0);
    preamble = cycle;
    wait_until(preamble + 165);
    reg_expect(ADDR_LOCK, 32'(lane_enable), {"165 cycles into the preamble ", when});
    finish_burst(when);
  endtask

  task automatic run_acquire();
    longint start;
    longint first_bit;
    // 64 initial phases in steps of 1/16 sample, each from P = 0 after a core reset
    for (int round = 0; round < 4; round++) begin
      core_reset_pulse(4);
      set_offset_ppm(round % 2 == 0 ? 200.0 : -200.0);
      for (int lane = 0; lane < lane_total; lane++) set_phase(lane, 16 * round + lane);
      reset_burst_setup();
      burst_length = 24;
      send_burst();
      wait_until(burst_launch + 165);
      reg_expect(ADDR_LOCK, 32'(lane_enable), $sformatf("round %0d, 165 cycles into the preamble", round));
      finish_burst($sformatf("acquisition round %0d", round));
    end
    check_counters('1, "acquisition");

    // lane 3 loses lock in the comma run, which discards the burst on every lane
    random_phases();
    reset_burst_setup();
    burst_length = 30;
    cut_bits[3]  = 10 * (48 + 12);
    send_burst(EXPECT_NONE);
    send_noise(TOTAL_LANES'(1) << 3, 600);
    expect_add(TOTAL_LANES'(1) << 3, COUNT_LOCK_LOSS, 1, 1);
    expect_restart();
    finish_burst("lock loss in the comma run", 200);

    // Half of the lanes go quiet in the comma run, the even ones and then the odd ones. Twenty
    // quiet bits return a lane to HUNT, so the lock loss that follows is not reported, and the
    // deskew timer discards the burst.
    for (int half = 0; half < 2; half++) begin
      clean_phases();
      reset_burst_setup();
      burst_length = 30;
      for (int lane = half; lane < lane_total; lane += 2) cut_bits[lane] = 10 * (48 + 12);
      send_burst(EXPECT_NONE);
      expect_restart();
      finish_burst($sformatf("%s lanes quiet in the comma run", half == 0 ? "even" : "odd"), 200);
    end

    // each lane in turn loses lock inside the data, which ends the burst for every lane
    set_offset_ppm(0.0);
    for (int lane = 0; lane < lane_total; lane++) begin
      clean_phases();
      reset_burst_setup();
      burst_length   = 16;
      cut_bits[lane] = 10 * (DATA_START + 8);
      send_burst(EXPECT_PREFIX, 8);
      send_noise(TOTAL_LANES'(1) << lane, 500);
      relax_lane(burst_count - 1, lane, 8);
      expect_restart();
      expect_add(TOTAL_LANES'(1) << lane, COUNT_LOCK_LOSS, 1, 1);
      expect_add(TOTAL_LANES'(1) << lane, COUNT_CODE, 0, 40);
      expect_add(TOTAL_LANES'(1) << lane, COUNT_DISPARITY, 0, 80);
      finish_burst($sformatf("lane %0d loses lock inside the data", lane), 120);
      drop_truncated();
    end
    check_counters('1, "lock losses");

    // Every lane gets the same line and loses lock in the same cycle while it is still in DATA,
    // so every one of them must report it.
    clean_phases();
    reset_burst_setup();
    burst_length = 200;
    same_data    = 1'b1;
    for (int lane = 0; lane < lane_total; lane++) cut_bits[lane] = 10 * (DATA_START + 30);
    send_burst(EXPECT_PREFIX, 20);
    send_noise('1, 1000);
    for (int lane = 0; lane < lane_total; lane++) relax_lane(burst_count - 1, lane, 30);
    expect_restart();
    expect_add('1, COUNT_LOCK_LOSS, 1, 1);
    expect_add('1, COUNT_CODE, 0, 200);
    expect_add('1, COUNT_DISPARITY, 0, 400);
    finish_burst("lock loss on every lane", 200);
    drop_truncated();
    check_counters('1, "lock loss on every lane");

    // Every lane loses lock at once while the columns are still read. A loss comes at the end of
    // a lock window, and each burst starts one cycle later against the windows, so that some loss
    // is decided in the cycle of a column read. That column keeps the old alignment's flag, and the
    // flag goes to the first frame of the next burst.
    for (int step = 0; step < 8; step++) begin
      wait_cycles(step);
      clean_phases();
      reset_burst_setup();
      burst_length = 40;
      same_data    = 1'b1;
      for (int lane = 0; lane < lane_total; lane++) cut_bits[lane] = 10 * (DATA_START + 20);
      send_burst(EXPECT_PREFIX, 10);
      send_noise('1, 400);
      for (int lane = 0; lane < lane_total; lane++) relax_lane(burst_count - 1, lane, 20);
      expect_add('1, COUNT_LOCK_LOSS, 1, 1);
      expect_add('1, COUNT_CODE, 0, 40);
      expect_add('1, COUNT_DISPARITY, 0, 80);
      expect_restart();
      finish_burst($sformatf("lock loss with column reads running, step %0d", step), 200);
      drop_truncated();
    end
    check_counters('1, "lock loss with column reads running");

    // sparse transitions never lock
    send_noise(TOTAL_LANES'((64'd1 << (TOTAL_LANES / 2)) - 1), 2800);
    wait_cycles(1000);
    reg_expect(ADDR_LOCK, 32'h0, "sparse transitions");
    wait_lines_idle();

    // D21.5 for 10 cycles in every 64, with runs of 12 bits between, gives at most one of any two
    // windows in a row 16 transitions, so no lane may lock. Halfway the pattern moves by half a
    // window to meet the other phase.
    set_offset_ppm(0.0);
    clean_phases();
    for (int lane = 0; lane < lane_total; lane++) line_start(lane);
    for (int block = 0; block < 24; block++)
      for (int lane = 0; lane < lane_total; lane++) begin
        for (int i = 0; i < 20; i++) line_push(lane, i[0]);
        for (int run = 0; run < (block == 12 ? 12 : 9); run++) repeat (run == 11 ? 8 : 12) line_push(lane, run[0]);
      end
    wait_cycles(1400);
    reg_expect(ADDR_LOCK, 32'h0, "one good window in two");
    wait_lines_idle();

    // Disabling the lanes clears an integral wound up on a line that never goes idle. D21.5 at
    // 1.3% fast for 600 cycles winds it up, and the lanes are disabled and enabled again in the
    // runs of 10 bits after it, about 30 cycles before the burst.
    set_offset_ppm(13000.0);
    clean_phases();
    start = cycle;
    for (int lane = 0; lane < lane_total; lane++) begin
      send_clock(lane, 1216);
      for (int run = 0; run < 20; run++) repeat (10) line_push(lane, run[0]);
    end
    wait_until(start + 600);
    set_lane_enable('0);
    set_lane_enable('1);
    first_bit = line_end[0];
    reset_burst_setup();
    burst_length = 24;
    send_burst();
    preamble_lock(first_bit, "after the lanes were enabled again");

    // Only the acquisition timeout clears it where no lane is enabled again. The sparse blocks and
    // runs take 1,036 cycles from the first transition, so the timeout comes about 10 cycles
    // before the burst.
    send_sparse(16, 5, start);
    first_bit = line_end[0];
    reset_burst_setup();
    burst_length = 24;
    send_burst();
    preamble_lock(first_bit, "after 1,036 unlocked cycles");
    check_counters('1, "reacquisition");
  endtask

  // COMMA POSITION AND THE DELIMITER
  localparam int FLUSH_FIRST = 0;                      // REALIGN write against the end of the data
  localparam int FLUSH_STEPS = 12;

  task automatic run_align();
    // every bit offset of the comma, one wrong bit in the last K28.5 or in K27.7
    set_offset_ppm(100.0);
    random_phases();
    reset_burst_setup();
    burst_length = 30;
    for (int lane = 0; lane < lane_total; lane++) begin
      skew_bits[lane] = lane;
      if (lane < 10) flip_comma[lane] = lane;
      else flip_delimiter[lane] = lane - 10;
    end
    send_burst();
    finish_burst("comma offsets");

    // last K28.5 in negative form, so bit 5 turns it into D28.5
    set_offset_ppm(-200.0);
    random_phases();
    reset_burst_setup();
    burst_length         = 30;
    burst_start_positive = 1'b1;
    for (int lane = 0; lane < lane_total; lane++) begin
      skew_bits[lane] = 16 + lane;
      if (lane < 4) flip_comma[lane] = 5;
      else if (lane < 10) flip_comma[lane] = (lane + 2) % 10;
      else flip_delimiter[lane] = (lane - 4) % 10;
    end
    send_burst();
    finish_burst("K28.5 turned into D28.5");

    // a K27.7 with two wrong bits after a K28.5 is not a delimiter
    set_offset_ppm(50.0);
    clean_phases();
    reset_burst_setup();
    burst_length    = 30;
    near_delimiters = 1'b1;
    random_skew(8);
    send_burst();
    finish_burst("K27.7 with two wrong bits");

    // REALIGN with columns in the FIFO or in flight. They keep their numbers, and the next
    // alignment counts from 0 with the restart flag on its first frame alone.
    set_offset_ppm(0.0);
    for (int step = 0; step < 4; step++) begin
      clean_phases();
      reset_burst_setup();
      burst_length = 60;
      random_skew(8);
      send_burst(EXPECT_PREFIX, 20);
      wait_until(column_time(5));
      if (step < 2) ready_permille = 0;
      wait_until(column_time(30) + step);
      reg_write(ADDR_CONTROL, 32'h1);
      expect_restart();
      wait_cycles(20);
      ready_permille = 1000;
      finish_burst($sformatf("REALIGN with frames in flight, step %0d", step), 200);
      drop_truncated();
    end

    // REALIGN reaching the lanes while they flush the end of a burst, one cycle later each time.
    // The idle line that follows must not count as a lock loss.
    for (int step = 0; step < FLUSH_STEPS; step++) begin
      wait_phase_slot();
      clean_phases();
      reset_burst_setup();
      burst_length = 30;
      send_burst(EXPECT_PREFIX);
      wait_until(column_time(burst_length) + FLUSH_FIRST + step);
      reg_write(ADDR_CONTROL, 32'h1);
      expect_restart();
      finish_burst($sformatf("REALIGN in the flush, step %0d", step), 200);
      drop_truncated();
      check_counters('1, $sformatf("REALIGN in the flush, step %0d", step), 6'b001000);
    end

    // two REALIGNs with no read between flag one frame
    reg_write(ADDR_CONTROL, 32'h1);
    wait_config("first REALIGN");
    reg_write(ADDR_CONTROL, 32'h1);
    wait_config("second REALIGN");
    clean_phases();
    reset_burst_setup();
    burst_length = 30;
    random_skew(8);
    send_burst();
    finish_burst("after two REALIGNs");
    check_counters('1, "align", 6'b111101);
  endtask

  // BIT ERRORS, CODE AND DISPARITY ERRORS
  task automatic run_errors();
    // single-bit errors in data must not move the symbol boundary
    set_offset_ppm(50.0);
    random_phases();
    reset_burst_setup();
    burst_length = 44;
    random_skew(8);
    for (int lane = 0; lane < lane_total; lane++) begin
      if (lane % 8 == 0) begin
        add_edit(lane, 10, CHAR_R6);
        add_edit(lane, 30, CHAR_FLIP, $urandom_range(9));
      end else begin
        add_edit(lane, 5, CHAR_FLIP, $urandom_range(9));
        add_edit(lane, 17, CHAR_FLIP, $urandom_range(9));
        add_edit(lane, 33, CHAR_FLIP, $urandom_range(9));
      end
    end
    send_burst();
    finish_burst("single-bit errors");
    check_counters('1, "single-bit errors", 6'b000011);
    clear_counters();
    check_counters('1, "after the clear", 6'b000011);

    // exact counts, and every lane keeps going after a damaged character
    random_phases();
    reset_burst_setup();
    burst_length = 30;
    random_skew(8);
    add_edit(0, 5, CHAR_INVALID);
    add_edit(1, 7, CHAR_DISPARITY);
    add_edit(2, 3, CHAR_INVALID);
    add_edit(2, 11, CHAR_INVALID);
    add_edit(2, 19, CHAR_INVALID);
    add_edit(3, 4, CHAR_DISPARITY);
    add_edit(3, 14, CHAR_DISPARITY);
    for (int i = 0; i < 12; i++) add_edit(4, 2 + i, CHAR_K, i < 6 ? i : i == 6 ? 9 : i - 1);
    add_edit(5, 6, CHAR_INVALID);
    add_edit(5, 9, CHAR_DISPARITY);
    add_edit(9, 29, CHAR_INVALID);
    add_edit(10, 29, CHAR_DISPARITY);
    add_edit(12, 1, CHAR_INVALID);
    add_edit(13, 0, CHAR_DISPARITY);
    for (int lane = 0; lane < lane_total; lane++) begin
      add_edit(lane, 20, CHAR_SEVEN, 1);
      add_edit(lane, 24, CHAR_SEVEN, 0);
    end
    send_burst();
    finish_burst("code and disparity errors");
    check_counters('1, "code and disparity errors");

    // Noise as long as a lock window, between characters of D21.5, costs characters but not lock.
    // Beside D21.5 a window is bad only if it holds more than 56 bits of noise, which two windows
    // in a row cannot. The stretches are 100 cycles apart, 4 cycles later each time against the
    // windows, so at least two of the eight put a whole window on noise, with at most 11
    // transitions.
    set_offset_ppm(0.0);
    clean_phases();
    reset_burst_setup();
    burst_length = 20 * 8 + 20;
    random_skew(8);
    for (int lane = 0; lane < lane_total; lane++)
      for (int stretch = 0; stretch < 8; stretch++) begin
        for (int i = 0; i < 4; i++) begin
          add_edit(lane, 20 * stretch + 6 + i, CHAR_VALUE, 8'hB5);
          add_edit(lane, 20 * stretch + 10 + NOISE_CHARS + i, CHAR_VALUE, 8'hB5);
        end
        add_edit(lane, 20 * stretch + 10, CHAR_NOISE);
      end
    send_burst();
    finish_burst("noise of one lock window");
    check_counters('1, "noise of one lock window");
  endtask

  // SKEW
  task automatic run_skew();
    int skew;

    // 0 to 40 cycles of skew in one-cycle steps
    for (int round = 0; round < 4; round++) begin
      set_offset_ppm(round == 1 ? 200.0 : round == 2 ? -200.0 : 0.0);
      random_phases();
      reset_burst_setup();
      burst_length = 30;
      for (int lane = 0; lane < lane_total; lane++) begin
        case (round)
          0:       skew = lane % 16;
          1:       skew = lane == 0 ? 0 : 15 + lane % 16;
          2:       skew = lane == 0 ? 0 : lane <= 10 ? 30 + lane : $urandom_range(40);
          default: skew = 40 - 40 * lane / (TOTAL_LANES - 1);
        endcase
        skew_bits[lane] = 2 * skew;
      end
      send_burst();
      finish_burst($sformatf("skew round %0d", round));
    end

    // a lane without the burst leaves no marker, and the deskew timer discards the burst
    random_phases();
    reset_burst_setup();
    burst_length = 30;
    random_skew(8);
    silent[6] = 1'b1;
    send_burst(EXPECT_NONE);
    expect_restart();
    finish_burst("burst missed by lane 6", 200);
    check_status('0, '0, 1'b0, "after the missed burst");

    random_phases();
    reset_burst_setup();
    burst_length = 30;
    random_skew(40);
    send_burst();
    finish_burst("burst after the missed one");

    // Short bursts that lane 6 misses let the timer expire while the other lanes flush. The flush
    // takes a cycle or two, so the lanes are skewed by 0 to 9 cycles to meet it.
    for (int length = 4; length <= 14; length++) begin
      random_phases();
      reset_burst_setup();
      burst_length = length;
      silent[6]    = 1'b1;
      for (int lane = 0; lane < lane_total; lane++) skew_bits[lane] = 2 * (lane % 10);
      send_burst(EXPECT_NONE);
      expect_restart();
      finish_burst($sformatf("burst of %0d characters missed by lane 6", length), 200);
      check_counters('1, $sformatf("burst of %0d characters missed by lane 6", length), 6'b001000);
    end

    // 60 cycles of skew exceed the timer
    random_phases();
    reset_burst_setup();
    burst_length = 30;
    skew_bits[TOTAL_LANES - 1] = 120;
    send_burst(EXPECT_NONE);
    expect_restart();
    finish_burst("skew of 12 characters", 200);

    random_phases();
    reset_burst_setup();
    burst_length = 30;
    random_skew(40);
    send_burst();
    finish_burst("burst after too much skew");
    check_counters('1, "skew");
  endtask

  // END OF BURST
  task automatic run_burst_end();
    logic [7:0] endings[3] = '{8'hEB, 8'hED, 8'hEE};  // D11.7 D13.7 D14.7

    set_offset_ppm(-100.0);
    random_phases();
    reset_burst_setup();
    burst_length = 40;
    send_burst();
    wait_until(column_time(20));
    check_status(lane_enable, lane_enable, 1'b1, "inside a burst");
    finish_burst("no skew");
    check_status('0, '0, 1'b0, "after a burst");

    // eight characters of skew, leading and trailing lanes mixed
    random_phases();
    reset_burst_setup();
    burst_length = 40;
    for (int lane = 0; lane < lane_total; lane++) begin
      skew_bits[lane] = lane % 2 == 1 ? 80 : 0;
      add_edit(lane, 39, CHAR_VALUE, endings[lane % 3]);
    end
    send_burst();
    finish_burst("eight characters of skew");

    random_phases();
    reset_burst_setup();
    burst_length = 40;
    random_skew(8);
    skew_bits[0] = 80;
    send_burst();
    finish_burst("lane 0 eight characters late");

    // bursts of one, two and three characters
    for (int length = 1; length <= 3; length++) begin
      random_phases();
      reset_burst_setup();
      burst_length = length;
      random_skew(length == 1 ? 40 : 8);
      send_burst();
      finish_burst($sformatf("burst of %0d characters", length));
    end
    check_counters('1, "burst end");
  endtask

  // BACK-PRESSURE AND OVERFLOW
  task automatic run_backpressure();
    int first;
    int four_lengths[4] = '{26, 40, 8, 33};

    // the next burst is written behind the tail of the previous one
    set_offset_ppm(150.0);
    random_phases();
    reset_burst_setup();
    burst_length = 200;
    random_skew(8);
    send_burst();
    first = burst_count - 1;
    while (burst_received[first] < 10) @(posedge clk_core);
    ready_permille = 0;
    wait_lines_idle();
    wait_cycles(100);

    random_phases();
    reset_burst_setup();
    burst_length = 100;
    random_skew(8);
    send_burst();
    wait_until(column_time(50));
    ready_permille = 1000;
    finish_burst("burst gap under back-pressure");
    check_status('0, '0, 1'b0, "after the burst gap");

    // The next burst's markers arrive in the drain, and up_ready returns early enough that the
    // drain ends while that burst is still being written. Every lane is then pending and none has
    // ended, so the burst must go on counting its writes after the advance.
    random_phases();
    reset_burst_setup();
    burst_length = 200;
    random_skew(8);
    send_burst();
    first = burst_count - 1;
    while (burst_received[first] < 10) @(posedge clk_core);
    ready_permille = 0;
    wait_lines_idle();
    wait_cycles(100);

    random_phases();
    reset_burst_setup();
    burst_length = 160;
    random_skew(8);
    send_burst();
    wait_until(column_time(5));
    ready_permille = 1000;
    wait_until(column_time(120));
    check_status(lane_enable, lane_enable, 1'b1, "next burst read after the drain");
    finish_burst("drain ends inside the next burst");
    check_status('0, '0, 1'b0, "after the drain inside the next burst");

    // Bursts stacked in the lane buffers behind a stalled drain. The first fills the FIFO and leaves
    // its tail in the lanes, and the others follow 40 bits apart while up_ready stays low: four of
    // 26, 40, 8 and 33 characters, then eight of one to three, then five of 24 to 30 behind a first
    // burst of 176, whose starts pass column 255, with only lanes 16 to 19 on so that lane 16
    // records the starts. Every burst is aligned on its own marker and numbered from 0, with no
    // restart.
    for (int round = 0; round < 3; round++) begin
      if (round == 2) set_lane_enable(~TOTAL_LANES'(16'hFFFF));
      set_offset_ppm(0.0);
      clean_phases();
      reset_burst_setup();
      burst_length = round == 2 ? 176 : 90;
      send_burst();
      wait_until(column_time(0));
      ready_permille = 0;
      for (int burst = 0; burst < (round == 0 ? 4 : round == 1 ? 8 : 5); burst++) begin
        for (int lane = 0; lane < lane_total; lane++) repeat (40) line_push(lane, 1'b0);
        reset_burst_setup();
        burst_length = round == 0 ? four_lengths[burst] : round == 1 ? 1 + $urandom_range(2) : 24 + $urandom_range(6);
        send_burst();
      end
      wait_lines_idle();
      wait_cycles(50);
      ready_permille = 1000;
      finish_burst($sformatf("%s bursts stacked behind a stalled drain",
                             round == 0 ? "four" : round == 1 ? "eight short" : "five wrapping"));
      check_status('0, '0, 1'b0, "after the stacked bursts");
    end
    set_lane_enable('1);

    // random up_ready with two long low periods
    random_phases();
    reset_burst_setup();
    burst_length = 800;
    random_skew(16);
    send_burst();
    ready_permille = 850;
    wait_until(column_time(60));
    ready_permille = 0;
    wait_until(column_time(220));
    ready_permille = 850;
    wait_until(column_time(450));
    ready_permille = 0;
    wait_until(column_time(570));
    ready_permille = 850;
    wait_lines_idle();
    wait_drained(2000, "random up_ready");
    ready_permille = 1000;
    finish_burst("random up_ready");

    // lane 0 leads by two characters, so it alone reaches the overflow level
    random_phases();
    reset_burst_setup();
    burst_length = 420;
    for (int lane = 1; lane < lane_total; lane++) skew_bits[lane] = 20 + 2 * $urandom_range(6);
    ready_permille = 0;
    send_burst(EXPECT_NONE);
    void'(expect_frames(lane_enable, FIFO_DEPTH / BEATS_PER_FRAME, 1'b0));
    expect_add(lane_enable & TOTAL_LANES'(1), COUNT_OVERFLOW, 1, 1);
    expect_restart();
    wait_lines_idle();
    wait_cycles(200);
    ready_permille = 1000;
    finish_burst("overflow");

    // Every lane gets the same line, half a sample away from the sample edges, so all of them
    // reach the overflow level in the same cycle and each counts one overflow.
    set_offset_ppm(0.0);
    clean_phases();
    reset_burst_setup();
    burst_length   = 420;
    ready_permille = 0;
    send_burst(EXPECT_NONE);
    void'(expect_frames(lane_enable, FIFO_DEPTH / BEATS_PER_FRAME, 1'b0));
    expect_add(lane_enable, COUNT_OVERFLOW, 1, 1);
    expect_restart();
    wait_lines_idle();
    wait_cycles(200);
    ready_permille = 1000;
    finish_burst("overflow on every lane");

    random_phases();
    reset_burst_setup();
    burst_length = 50;
    random_skew(8);
    send_burst();
    finish_burst("burst after the overflow");
    run_drain_marker();
    check_counters('1, "back-pressure");
  endtask

  // APB REGISTERS AND COLLISIONS
  task automatic check_counter_window(int lane, int kind, longint low, longint high, string when);
    logic [31:0] value;
    reg_read(counter_address(lane, kind), value);
    if (value < low || value > high)
      fail($sformatf("%s: counter %0d of lane %0d is %0d, expected %0d to %0d", when, kind, lane, value, low, high));
  endtask

  task automatic run_apb();
    logic [11:0] apb_registers[6] = '{ADDR_ID, ADDR_LANE_ENABLE, ADDR_FAULT_PARITY, ADDR_FAULT_INTEGRAL,
                                      ADDR_CONTROL, ADDR_CONFIG_STATUS};
    logic [31:0] apb_values[6]    = '{ID_VALUE, ALL_LANES, 32'h0, 32'h0, 32'h0, 32'h0};
    logic [11:0] unmapped[7]      = '{12'h018, 12'h01C, 12'h028, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    int          burst;
    longint      frames_before;
    longint      frames_after;
    longint      cleared_start;
    longint      cleared_end;
    longint      parity_start;
    longint      parity_end;
    int          length;

    // register map, no wait states in the APB domain
    foreach (apb_registers[i]) begin
      apb_transfer(1'b0, apb_registers[i], '0);
      if (apb_error || apb_rdata != apb_values[i] || apb_waits != 0)
        fail($sformatf("0x%03h reads 0x%08h, error %0b, %0d waits", apb_registers[i], apb_rdata, apb_error,
                       apb_waits));
    end
    check_status('0, '0, 1'b0, "idle");
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], '0);
      if (!apb_error || apb_waits != 0) fail($sformatf("read of unmapped 0x%03h: error %0b, %0d waits",
                                                       unmapped[i], apb_error, apb_waits));
      apb_transfer(1'b1, unmapped[i], '1);
      if (!apb_error || apb_waits != 0) fail($sformatf("write to unmapped 0x%03h: error %0b, %0d waits",
                                                       unmapped[i], apb_error, apb_waits));
    end
    reg_expect(12'h007, ALL_LANES, "byte address bits 1:0");
    reg_write(ADDR_ID, 32'h12345678);
    reg_expect(ADDR_ID, ID_VALUE, "after a write to ID");
    reg_write(ADDR_LOCK, '1);
    reg_write(counter_address(3, COUNT_CODE), '1);
    reg_expect(ADDR_LOCK, 32'h0, "after a write to LOCK");
    reg_expect(counter_address(3, COUNT_CODE), 32'h0, "after a write to a counter");
    set_fault_parity(16'hA5A5);
    reg_expect(ADDR_FAULT_PARITY, 32'h0000A5A5, "FAULT_PARITY");
    set_fault_parity('0);

    // back-to-back configuration writes wait for the previous transfer
    apb_transfer(1'b1, ADDR_FAULT_INTEGRAL, 32'h1);
    if (apb_waits != 0) fail($sformatf("first configuration write took %0d waits", apb_waits));
    apb_transfer(1'b1, ADDR_FAULT_INTEGRAL, 32'h2);
    if (apb_waits == 0) fail("second configuration write did not wait for the first transfer");
    apb_transfer(1'b0, ADDR_CONFIG_STATUS, '0);
    if (apb_rdata[1] != 1'b1) fail("CONFIG_STATUS does not show the transfer in flight");
    wait_config("two strobes");
    expect_add(16'h0003, COUNT_UPSET, 1, 1);
    check_counters(16'h000F, "two strobes", 6'b100000);

    // transfers arrive in order: clear then strobe, strobe then clear
    reg_write(ADDR_CONTROL, 32'h2);
    reg_write(ADDR_FAULT_INTEGRAL, 32'h4);
    wait_config("clear then strobe");
    expect_clear();
    expect_add(16'h0004, COUNT_UPSET, 1, 1);
    check_counters(16'h000F, "clear then strobe", 6'b100000);
    reg_write(ADDR_FAULT_INTEGRAL, 32'h8);
    reg_write(ADDR_CONTROL, 32'h2);
    wait_config("strobe then clear");
    expect_clear();
    expect_add(16'h0008, COUNT_UPSET, 0, 1);
    check_counters(16'h000F, "strobe then clear", 6'b100000);
    clear_counters();

    // counters read and cleared while they count
    set_fault_parity(16'h0010);
    set_offset_ppm(-150.0);
    random_phases();
    reset_burst_setup();
    length       = 300;
    burst_length = length;
    random_skew(8);
    send_burst();
    burst = burst_count - 1;

    wait_until(column_time(40));
    frames_before = burst_received[burst];
    apb_transfer(1'b0, counter_address(4, COUNT_PARITY), '0);
    frames_after = burst_received[burst];
    if (apb_error || apb_rdata < frames_before || apb_rdata > frames_after + 4)
      fail($sformatf("parity count %0d read while counting, %0d to %0d frames", apb_rdata, frames_before, frames_after));
    frames_before = apb_rdata;
    wait_until(column_time(70));
    apb_transfer(1'b0, counter_address(4, COUNT_PARITY), '0);
    if (apb_error || apb_rdata <= frames_before) fail($sformatf("parity count went from %0d to %0d", frames_before, apb_rdata));

    wait_until(column_time(90));
    cleared_start = burst_received[burst];
    reg_write(ADDR_CONTROL, 32'h2);
    repeat (12) @(posedge clk_apb);
    cleared_end = burst_received[burst];
    expect_clear();
    wait_until(column_time(120));
    frames_before = burst_received[burst];
    apb_transfer(1'b0, counter_address(4, COUNT_PARITY), '0);
    frames_after = burst_received[burst];
    if (apb_error || apb_rdata + cleared_end + 4 < frames_before || apb_rdata + cleared_start > frames_after + 4)
      fail($sformatf("parity count %0d after the clear, frames %0d %0d %0d %0d", apb_rdata, cleared_start,
                     cleared_end, frames_before, frames_after));

    // parity fault of lane 5 switched on while lane 5 writes
    wait_until(column_time(150));
    parity_start = burst_received[burst];
    reg_write(ADDR_FAULT_PARITY, 32'h0030);
    fault_parity = 16'h0030;
    repeat (12) @(posedge clk_apb);
    parity_end = burst_received[burst];

    wait_until(column_time(180));
    apb_transfer(1'b1, ADDR_FAULT_INTEGRAL, 32'h0040);
    apb_transfer(1'b1, ADDR_FAULT_INTEGRAL, 32'h0080);
    if (apb_waits == 0) fail("strobe during traffic did not wait for the previous transfer");
    expect_add(16'h00C0, COUNT_UPSET, 1, 1);
    finish_burst("counters in traffic");
    check_counter_window(4, COUNT_PARITY, length - cleared_end - 4, length - cleared_start + 4, "lane 4 parity");
    check_counter_window(5, COUNT_PARITY, length - parity_end - 12, length - parity_start, "lane 5 parity");
    check_counters(~TOTAL_LANES'('h30), "after the traffic");
    set_fault_parity('0);
    clear_counters();

    // REALIGN inside a burst keeps what was read and drops the rest
    random_phases();
    reset_burst_setup();
    burst_length = 200;
    random_skew(8);
    send_burst(EXPECT_PREFIX);
    burst = burst_count - 1;
    wait_until(column_time(60));
    burst_min_frames[burst] = burst_received[burst];
    reg_write(ADDR_CONTROL, 32'h1);
    expect_restart();
    finish_burst("REALIGN inside a burst", 200);
    drop_truncated();
    reg_write(ADDR_CONTROL, 32'h1);
    wait_config("REALIGN while idle");

    random_phases();
    reset_burst_setup();
    burst_length = 40;
    random_skew(8);
    send_burst();
    finish_burst("after REALIGN");
    check_counters('1, "apb");
  endtask

  // RESETS OF ONE DOMAIN
  task automatic run_resets();
    logic [TOTAL_LANES-1:0] without_five = ~(TOTAL_LANES'(1) << 5);
    int                     cut_reads;
    int                     burst;
    longint                 received;

    set_lane_enable(without_five);
    set_offset_ppm(-50.0);
    random_phases();
    reset_burst_setup();
    burst_length = 200;
    random_skew(8);
    send_burst(EXPECT_PREFIX);
    burst = burst_count - 1;

    // core reset alone in mid-traffic, configuration written while the core is held
    wait_until(column_time(80));
    @(posedge clk_core);
    #(core_period * 0.37);
    rst_core_n = 1'b0;
    repeat (6) @(posedge clk_apb);
    apb_transfer(1'b0, ADDR_LOCK, '0);
    if (!apb_error || apb_waits != 0) fail($sformatf("LOCK read in core reset: error %0b, %0d waits", apb_error,
                                                     apb_waits));
    apb_transfer(1'b0, ADDR_CONFIG_STATUS, '0);
    if (apb_rdata[0] != 1'b1) fail("CONFIG_STATUS does not show the core in reset");
    reg_write(ADDR_FAULT_PARITY, 32'h0100);
    fault_parity = 16'h0100;
    reg_expect(ADDR_FAULT_PARITY, 32'h0100, "written while the core is in reset");
    reg_write(ADDR_FAULT_INTEGRAL, 32'h0200);
    repeat (4) @(posedge clk_apb);
    #1;
    rst_core_n = 1'b1;
    apb_transfer(1'b0, ADDR_LOCK, '0, 1'b1);
    if (!apb_error) fail("core register read right after the core reset did not answer pslverr");
    reg_expect(ADDR_LANE_ENABLE, 32'(without_five), "after the core reset");
    expect_clear();
    wait_config("core reset release");
    expect_core_restart();
    finish_burst("core reset", 200);
    drop_truncated();
    check_counters('1, "after the core reset");

    // the configuration survives the core reset
    random_phases();
    reset_burst_setup();
    burst_length = 60;
    random_skew(8);
    send_burst();
    finish_burst("after the core reset");

    // core reset during a core register read
    fork
      apb_transfer(1'b0, ADDR_ALIGN, '0);
      begin
        repeat (3) @(posedge clk_apb);
        #3;
        rst_core_n = 1'b0;
      end
    join
    if (!apb_error) fail("core register read cut by a core reset did not end with pslverr");
    wait_cycles(10);
    #(core_period * 0.45);
    rst_core_n = 1'b1;
    expect_clear();
    wait_config("second core reset");
    expect_core_restart();
    set_lane_enable('1);
    set_fault_parity('0);

    // APB reset alone, the core holds the default configuration
    random_phases();
    reset_burst_setup();
    burst_length = 200;
    random_skew(8);
    add_edit(2, 20, CHAR_INVALID);
    add_edit(3, 120, CHAR_INVALID);
    send_burst();
    wait_until(column_time(60));
    @(posedge clk_apb);
    #3;
    rst_apb_n = 1'b0;
    wait_until(column_time(130));
    @(posedge clk_apb);
    #1;
    rst_apb_n = 1'b1;
    apb_transfer(1'b0, ADDR_LANE_ENABLE, '0, 1'b1);
    if (apb_error || apb_rdata != ALL_LANES) fail($sformatf("LANE_ENABLE right after the APB reset: 0x%08h",
                                                               apb_rdata));
    reg_expect(ADDR_FAULT_PARITY, 32'h0, "after the APB reset");
    wait_config("APB reset release");
    finish_burst("APB reset");
    check_counters(16'h000C, "counters across the APB reset", 6'b000001);

    // APB reset while the core holds lane 5 disabled
    set_lane_enable(without_five);
    random_phases();
    reset_burst_setup();
    burst_length = 200;
    random_skew(8);
    send_burst(EXPECT_PREFIX);
    burst = burst_count - 1;
    wait_until(column_time(60));
    received = burst_received[burst];
    @(posedge clk_apb);
    #3;
    rst_apb_n = 1'b0;
    wait_until(column_time(100));
    if (burst_received[burst] < received + 30)
      fail($sformatf("frames stopped during the APB reset (%0d, then %0d)", received, burst_received[burst]));
    burst_min_frames[burst] = burst_received[burst];
    relax_lane(burst, 5, burst_received[burst]);
    @(posedge clk_apb);
    #1;
    rst_apb_n = 1'b1;
    apb_transfer(1'b0, ADDR_LANE_ENABLE, '0, 1'b1);
    if (apb_error || apb_rdata != ALL_LANES) fail("LANE_ENABLE does not read its default after the APB reset");
    lane_enable = '1;
    expect_restart();
    wait_config("defaults after the APB reset");
    finish_burst("defaults arrive inside a burst", 200);
    drop_truncated();

    // With clk_core held and given two pulses after the release, the core runs only when scan_mode
    // bypasses its reset synchronizer. It then asks for its configuration, and the transfer waits
    // for an acknowledge that the stopped core cannot give.
    for (int mode = 0; mode < 2; mode++) begin
      logic [31:0] status;
      scan_mode = mode[0];
      @(posedge clk_core);
      core_pulses_left = 0;
      #(core_period * 2);
      rst_core_n = 1'b0;
      repeat (4) @(posedge clk_apb);
      #1;
      rst_core_n       = 1'b1;
      core_pulses_left = 2;
      repeat (8) @(posedge clk_apb);
      reg_read(ADDR_CONFIG_STATUS, status);
      if (status != (mode == 1 ? 32'h3 : 32'h1))
        fail($sformatf("CONFIG_STATUS is 0x%08h after two core clock pulses with scan_mode %0d", status, mode));
      core_pulses_left = -1;
      expect_clear();
      wait_config("core clock running again");
      expect_core_restart();
    end

    // A core reset pulse that falls between two clock edges must clear the core, which the reset
    // synchronizers stretch and scan_mode passes as it is. The pulse moves by one cycle per burst
    // to meet every phase of the column reads.
    set_offset_ppm(0.0);
    for (int step = 0; step < 10; step++) begin
      scan_mode = step >= 5;
      clean_phases();
      reset_burst_setup();
      burst_length = 80;
      send_burst(EXPECT_PREFIX, 30);
      wait_until(column_time(40) + step % 5);
      #(core_period * 0.3);
      rst_core_n = 1'b0;
      #(core_period * 0.4);
      rst_core_n = 1'b1;

      // the monitor samples on clock edges and never sees the pulse
      beat_index = 0;
      stalled    = 1'b0;
      expect_clear();
      wait_config("short core reset pulse");
      expect_core_restart();
      finish_burst("short core reset pulse", 200);
      drop_truncated();
    end
    check_counters('1, "short core reset pulses");

    // A core reset must also clear the trailer's record of the columns in flight. A short pulse
    // meets each cycle of the read spacing in turn, and in the next burst a lane of each partition
    // goes off with a frame in flight, whose mask must still follow the enables. scan_mode passes
    // the pulse straight through, so no clock edge comes between the reset and its release.
    scan_mode = 1'b1;
    for (int step = 0; step < 5; step++) begin
      wait_phase_slot();
      clean_phases();
      reset_burst_setup();
      burst_length = 40;
      send_burst(EXPECT_PREFIX, 10);
      wait_until(column_time(20) + step);
      #(core_period * 0.3);
      rst_core_n = 1'b0;
      #(core_period * 0.4);
      rst_core_n = 1'b1;
      beat_index = 0;
      stalled    = 1'b0;
      expect_clear();
      wait_config("short core reset pulse with columns in flight");
      expect_core_restart();
      finish_burst("short core reset pulse with columns in flight", 200);
      drop_truncated();

      wait_phase_slot();
      clean_phases();
      reset_burst_setup();
      burst_length = 24;
      send_burst(EXPECT_PREFIX);
      burst = burst_count - 1;
      wait_until(column_time(8));
      @(posedge clk_apb);
      burst_min_frames[burst] = burst_received[burst];
      allow_stop(burst, one_lane_each(), burst_received[burst]);
      set_lane_enable(~one_lane_each());
      finish_burst("lanes off after a short core reset pulse", 200);
      drop_truncated();
      set_lane_enable('1);
    end
    check_counters('1, "lanes off after short core reset pulses");
    scan_mode = 1'b0;

    // An APB reset alone, with the core configured and running: accesses whose setup phase comes
    // 0, 1 or 2 clk_apb cycles after the release wait until the APB side sees the core again. Core
    // reads return their value, CONFIG_STATUS shows the core configured, and a strobe written
    // there reaches the core.
    fault_integral(TOTAL_LANES'(1) << 1);
    wait_config("strobe before the APB resets");
    apb_strict = 1'b0;
    for (int delay = 0; delay < 3; delay++)
      for (int access = 0; access < 4; access++) begin
        logic [11:0] address;
        logic [31:0] expected_value;
        @(posedge clk_apb);
        #3;
        rst_apb_n = 1'b0;
        wait_cycles(5 + 11 * access + 3 * delay);
        @(posedge clk_apb);
        #1;
        rst_apb_n = 1'b1;
        repeat (delay) @(posedge clk_apb);
        expected_value = '0;
        case (access)
          0:       address = ADDR_LOCK;
          1:       address = counter_address(1, COUNT_UPSET);
          2:       address = ADDR_CONFIG_STATUS;
          default: address = ADDR_FAULT_INTEGRAL;
        endcase
        if (access == 1) expected_value = 32'(count_low[1][COUNT_UPSET]);
        apb_transfer(access == 3, address, access == 3 ? 32'(TOTAL_LANES'(1) << 1) : '0, 1'b1);
        if (apb_error)
          fail($sformatf("%s 0x%03h %0d clk_apb cycles after an APB reset answered pslverr",
                         access == 3 ? "write to" : "read of", address, delay));
        else if (access == 2 && apb_rdata[0] != 1'b0)
          fail($sformatf("CONFIG_STATUS reads 0x%08h %0d clk_apb cycles after an APB reset", apb_rdata, delay));
        else if (access < 2 && apb_rdata != expected_value)
          fail($sformatf("0x%03h reads 0x%08h %0d clk_apb cycles after an APB reset, expected 0x%08h", address,
                         apb_rdata, delay, expected_value));
        if (access == 3) expect_add(TOTAL_LANES'(1) << 1, COUNT_UPSET, 1, 1);
        wait_config("APB reset with the core running");
      end
    apb_strict = 1'b1;
    check_counters(TOTAL_LANES'('h3), "strobes written right after APB resets", 6'b100000);

    // A core reset asserted late in a core register read, swept over three core cycles around the
    // acknowledge. The read ends with pslverr, or within three clk_apb cycles of the assertion with
    // the value that the core captured before the reset.
    cut_reads = 0;
    for (int step = 0; step < 28; step++) begin
      realtime     asserted;
      realtime     ended;
      logic [31:0] expected_value;
      fault_integral(TOTAL_LANES'(1));
      fault_integral(TOTAL_LANES'(1));
      wait_config("two strobes before a core reset");
      wait_cycles(20);
      expected_value = 32'(count_low[0][COUNT_UPSET]);
      asserted = 0;
      ended    = 0;
      fork
        begin
          apb_transfer(1'b0, counter_address(0, COUNT_UPSET), '0);
          ended = $realtime - 1.0;
        end
        begin
          @(posedge clk_apb);
          #(1.0 + 9 * core_period + step * 3 * core_period / 28.0);
          rst_core_n = 1'b0;
          asserted   = $realtime;
          #100;
          rst_core_n = 1'b1;
        end
      join
      if (!apb_error && apb_rdata != expected_value)
        fail($sformatf("core reset in step %0d: the read ended without pslverr and read %0d instead of %0d", step,
                       apb_rdata, expected_value));
      else if (!apb_error && ended > asserted + 60.0)
        fail($sformatf("core reset: the read ended normally %0.2f ns after the assertion", ended - asserted));
      cut_reads += apb_error;
      expect_clear();
      wait_config("core reset late in a read");
      expect_core_restart();
    end
    $display("- core reset late in a read: %0d of 28 reads ended with pslverr, the others with the value", cut_reads);

    random_phases();
    reset_burst_setup();
    burst_length = 40;
    random_skew(8);
    send_burst();
    finish_burst("after the resets");
    check_counters('1, "resets");
  endtask

  // FAULT INJECTION
  task automatic run_faults();
    fault_integral(16'h000F);
    wait_config("integral fault");
    repeat (2) begin
      fault_integral(16'h00F0);
      wait_config("integral fault");
    end
    check_counters(16'h01FF, "integral faults while idle", 6'b100000);

    set_fault_parity(16'h0505);
    set_offset_ppm(120.0);
    random_phases();
    reset_burst_setup();
    burst_length = 120;
    random_skew(8);
    send_burst();
    wait_until(column_time(30));
    fault_integral('1);
    wait_until(column_time(60));
    fault_integral(16'h8001);
    finish_burst("faults in traffic");
    set_fault_parity('0);
    check_counters('1, "faults in traffic");

    // a disabled lane neither takes the strobe nor reports parity
    set_lane_enable(~(TOTAL_LANES'(1) << 12));
    set_fault_parity(16'h3000);
    fault_integral(16'h1000);
    wait_config("strobe to a disabled lane");
    random_phases();
    reset_burst_setup();
    burst_length = 60;
    random_skew(8);
    send_burst();
    finish_burst("parity fault on a disabled lane");
    set_fault_parity('0);
    set_lane_enable('1);

    random_phases();
    reset_burst_setup();
    burst_length = 40;
    random_skew(8);
    send_burst();
    finish_burst("after the faults");
    check_counters('1, "faults");
  endtask

  // LANE ENABLES
  localparam int ENABLE_STEPS = 10;

  task automatic run_lanes();
    int                     burst;
    logic [TOTAL_LANES-1:0] moving = one_lane_each();

    set_offset_ppm(-120.0);
    random_phases();
    reset_burst_setup();
    burst_length = 40;
    random_skew(8);
    send_burst();
    finish_burst("all lanes");

    // lane 3 off between bursts, its errors are not counted
    set_lane_enable(~(TOTAL_LANES'(1) << 3));
    random_phases();
    reset_burst_setup();
    burst_length = 40;
    random_skew(8);
    add_edit(3, 10, CHAR_INVALID);
    send_burst();
    wait_until(column_time(20));
    check_status(lane_enable, lane_enable, 1'b1, "lane 3 disabled");
    finish_burst("lane 3 disabled");

    // lane 7 off inside a burst
    random_phases();
    reset_burst_setup();
    burst_length = 200;
    random_skew(8);
    send_burst(EXPECT_PREFIX);
    burst = burst_count - 1;
    wait_until(column_time(50));
    burst_min_frames[burst] = burst_received[burst];
    allow_stop(burst, TOTAL_LANES'(1) << 7, burst_received[burst]);
    set_lane_enable(lane_enable & ~(TOTAL_LANES'(1) << 7));
    finish_burst("lane 7 disabled inside a burst", 200);
    drop_truncated();

    // lane 11 on inside a burst
    set_lane_enable(~(TOTAL_LANES'(1) << 11));
    random_phases();
    reset_burst_setup();
    burst_length = 200;
    random_skew(8);
    send_burst(EXPECT_PREFIX);
    burst = burst_count - 1;
    wait_until(column_time(50));
    burst_min_frames[burst] = burst_received[burst];
    relax_lane(burst, 11, burst_received[burst]);
    set_lane_enable('1);
    finish_burst("lane 11 enabled inside a burst", 200);
    drop_truncated();

    // One lane of each partition goes off and on again with frames in flight. The change comes
    // one clk_apb cycle later in each pair of bursts, which puts it at every distance from the
    // last column read.
    set_offset_ppm(0.0);
    for (int step = 0; step < 2 * ENABLE_STEPS; step++) begin
      wait_phase_slot();
      clean_phases();
      reset_burst_setup();
      burst_length = 24;
      send_burst(EXPECT_PREFIX);
      burst = burst_count - 1;
      wait_until(column_time(8));
      repeat (step / 2) @(posedge clk_apb);
      burst_min_frames[burst] = burst_received[burst];
      if (step % 2 == 0) begin
        allow_stop(burst, moving, burst_received[burst]);
        set_lane_enable(~moving);
      end else begin
        for (int lane = 0; lane < lane_total; lane++)
          if (moving[lane]) relax_lane(burst, lane, burst_received[burst]);
        set_lane_enable('1);
      end
      finish_burst($sformatf("lanes %s with frames in flight, step %0d", step % 2 == 0 ? "off" : "on", step / 2),
                   200);
      drop_truncated();
    end

    // one lane, then none
    set_lane_enable(TOTAL_LANES'(1) << 9);
    random_phases();
    reset_burst_setup();
    burst_length = 30;
    random_skew(8);
    send_burst();
    wait_until(column_time(15));
    check_status(lane_enable, lane_enable, 1'b1, "only lane 9");
    finish_burst("only lane 9");

    set_lane_enable('0);
    random_phases();
    reset_burst_setup();
    burst_length = 30;
    send_burst(EXPECT_NONE);
    wait_until(column_time(15));
    check_status('0, '0, 1'b0, "every lane disabled");
    finish_burst("every lane disabled");

    set_lane_enable('1);
    random_phases();
    reset_burst_setup();
    burst_length = 40;
    random_skew(40);
    send_burst();
    finish_burst("lanes enabled again");
    check_counters('1, "lanes");
  endtask

  // LOCK WITH BIT EDGES ON THE SAMPLES
  // Every seed starts from cleared lanes at a cycle count that is a multiple of LOCK_SEED_SLOT,
  // where both clocks are back in the same phase, so a seed gives the same result in any list.
  // $urandom(seed) reseeds every process in Verilator, the jitter of the line model included.
  // The short list holds seeds that lost their burst before the phase detector knew the edge
  // phase, by a false comma in the preamble (10, 12, 26, 30) or in the comma run (4, 20).
  // The straddle vote of the phase detector takes a lane off the edges in all but about 0.1% of
  // the worst starts, too few for any seed list to show that the lock detector counts straddles.
  // The case with held edges after the seeds keeps the loop on the edges to show it.
  localparam int LOCK_SEED_SLOT  = 1000;
  localparam int LOCK_SEEDS_FULL = 200;
  localparam int LOCK_HELD_SHORT = 8;
  localparam int LOCK_HELD_FULL  = 64;

  // Polls LOCK until the given cycle. A lane that has shown lock must keep it, and every lane must
  // show it by the deadline.
  task automatic watch_lock(longint deadline, longint last, string when);
    logic [31:0]            value;
    logic [TOTAL_LANES-1:0] seen    = '0;
    logic [TOTAL_LANES-1:0] dropped = '0;
    logic [TOTAL_LANES-1:0] now_lost;
    bit                     checked = 1'b0;
    while (cycle < last) begin
      reg_read(ADDR_LOCK, value);
      now_lost = seen & ~value[TOTAL_LANES-1:0] & ~dropped;
      if (now_lost != '0) fail($sformatf("%s: lanes 0x%h lost lock inside the burst", when, now_lost));
      dropped |= now_lost;
      seen    |= value[TOTAL_LANES-1:0];
      if (!checked && cycle >= deadline) begin
        checked = 1'b1;
        if (value[TOTAL_LANES-1:0] != lane_enable)
          fail($sformatf("%s: LOCK reads 0x%h 165 cycles after the last preamble started", when, value));
      end
    end
  endtask

  task automatic run_lock_seeds();
    string  list = "short";
    int     seeds[$];
    int     failed[$];
    int     errors_before;
    string  failed_list = "";
    longint enabled;
    int     held_total;
    int     held_skew;
    real    held_offsets[4] = '{-112.0, 0.0, 100.0, 200.0};

    void'($value$plusargs("lock_seeds=%s", list));
    case (list)
      "short": seeds = '{4, 10, 12, 20, 26, 30};
      "full":  for (int seed = 1; seed <= LOCK_SEEDS_FULL; seed++) seeds.push_back(seed);
      default: fail($sformatf("unknown seed list %s", list));
    endcase
    held_total = list == "full" ? LOCK_HELD_FULL : LOCK_HELD_SHORT;
    max_cycles = cycle + longint'(2 * LOCK_SEED_SLOT) * (seeds.size() + 4) + longint'(3 * LOCK_SEED_SLOT) * held_total;

    foreach (seeds[i]) begin
      errors_before = errors;
      wait_until((cycle / LOCK_SEED_SLOT + 1) * LOCK_SEED_SLOT);
      set_lane_enable('0);
      set_lane_enable('1);
      void'($urandom(seeds[i]));
      set_offset_ppm(0.0);
      for (int lane = 0; lane < lane_total; lane++) set_phase(lane, 16 * $urandom_range(3));
      reset_burst_setup();
      burst_length = 20;
      random_skew(8);
      send_burst();
      wait_until(burst_launch + 165);
      reg_expect(ADDR_LOCK, 32'(lane_enable), $sformatf("seed %0d, 165 cycles into the preamble", seeds[i]));
      finish_burst($sformatf("seed %0d", seeds[i]));

      // a lost burst must not spill into the next seed
      if (errors != errors_before) begin
        failed.push_back(seeds[i]);
        failed_list = $sformatf("%s %0d", failed_list, seeds[i]);
        expected.delete();
      end
    end

    // Lanes enabled after the comma run must lock on the data alone
    wait_until((cycle / LOCK_SEED_SLOT + 1) * LOCK_SEED_SLOT);
    set_lane_enable('0);
    void'($urandom(LOCK_SEEDS_FULL + 1));
    random_phases();
    reset_burst_setup();
    burst_length = 200;
    random_skew(8);
    send_burst(EXPECT_NONE);
    wait_until(column_time(0));
    set_lane_enable('1);
    enabled = cycle;
    wait_until(enabled + 400);
    reg_expect(ADDR_LOCK, 32'(lane_enable), "400 cycles after the lanes were enabled inside the data");
    finish_burst("lock on data");

    // On a line 1.3% fast the loop winds its integral up for about 200 cycles with one-sided
    // votes, and no lane may lock before they balance
    wait_until((cycle / LOCK_SEED_SLOT + 1) * LOCK_SEED_SLOT);
    set_lane_enable('0);
    set_lane_enable('1);
    void'($urandom(LOCK_SEEDS_FULL + 2));
    random_phases();
    set_offset_ppm(13000.0);
    for (int lane = 0; lane < lane_total; lane++) send_clock(lane, 1600);
    enabled = cycle;
    wait_until(enabled + 150);
    reg_expect(ADDR_LOCK, 32'h0, "150 cycles into a line 1.3% fast");
    wait_until(enabled + 700);
    reg_expect(ADDR_LOCK, 32'(lane_enable), "700 cycles into a line 1.3% fast");
    wait_lines_idle();
    set_offset_ppm(0.0);

    // Edges on sample 0 put the data samples of a cleared lane (P = 0) on the bit edges. When the
    // sample at one held edge in four reads the bit before and the others read the bit after,
    // every other cycle has a straddle, which votes -2 in the lower half of the sample, and each
    // cycle between has two early votes. These cancel, so the loop stays on the edges and only
    // the straddle count keeps the lanes from locking there. Released to the jitter, every lane
    // must lock.
    wait_until((cycle / LOCK_SEED_SLOT + 1) * LOCK_SEED_SLOT);
    set_lane_enable('0);
    set_lane_enable('1);
    void'($urandom(LOCK_SEEDS_FULL + 3));
    for (int lane = 0; lane < lane_total; lane++) begin
      set_phase(lane, 0);
      line_start(lane);
      held_from[lane] = line_end[lane];
      send_clock(lane, 1200);
    end
    edges_held = 1'b1;
    enabled    = cycle;
    wait_until(enabled + 250);
    reg_expect(ADDR_LOCK, 32'h0, "250 cycles into a line held on the bit edges");
    edges_held = 1'b0;
    wait_until(enabled + 450);
    reg_expect(ADDR_LOCK, 32'(lane_enable), "200 cycles after the bit edges were released");
    wait_lines_idle();

    // The preamble's second edge comes 1/8 bit late, a peak of the jitter. At line phases that put
    // the edges about half a sample before the samples, it throws a lane just enabled (P = 0) across
    // the sample boundary on the far side of the eye, where the votes of alternate cycles cancel and
    // the lane can lock. Lock must hold while the tracking loop then walks half a bit to the eye.
    // The full list adds line phases over the whole bit, +200 ppm without jitter and no late edge.
    for (int held = 0; held < held_total; held++) begin
      wait_until((cycle / LOCK_SEED_SLOT + 1) * LOCK_SEED_SLOT);
      set_lane_enable('0);
      set_lane_enable('1);
      void'($urandom(LOCK_SEEDS_FULL + 10 + held));
      reset_burst_setup();
      jitter_peak = 0;
      if (held < LOCK_HELD_SHORT) begin
        set_offset_ppm(held_offsets[held % 4]);
        edge_jitter = 50;
        for (int lane = 0; lane < lane_total; lane++) begin
          set_phase(lane, $urandom_range(9, 7));
          late_edge[lane] = 32;
        end
      end else begin
        set_offset_ppm(held % 4 == 0 ? 200.0 : -112.0 + 312.0 * real'($urandom_range(1000)) / 1000.0);
        edge_jitter = held % 4 == 0 ? 0 : 50;
        for (int lane = 0; lane < lane_total; lane++) begin
          set_phase(lane, $urandom_range(63));
          late_edge[lane] = held % 2 == 0 ? 32 : 0;
        end
      end
      burst_length = $urandom_range(40, 10);
      random_skew(40);
      held_skew = 0;
      for (int lane = 0; lane < lane_total; lane++) if (skew_bits[lane] > held_skew) held_skew = skew_bits[lane];
      wait_cycles($urandom_range(31));
      send_burst();
      watch_lock(burst_launch + held_skew / 2 + 165, column_time(burst_length - 4),
                 $sformatf("lock held, case %0d", held));
      finish_burst($sformatf("lock held, case %0d", held));
    end
    jitter_peak = 16;
    edge_jitter = 0;
    set_offset_ppm(0.0);

    run_lock_gap();
    run_lock_windows();
    run_lock_offsets();
    check_counters('1, "lock seeds");
    $display("FIGURE lock_seeds %0d", seeds.size());
    $display("FIGURE lock_seeds_failed %0d", failed.size());
    if (failed.size() > 0) $display("failed seeds:%s", failed_list);
  endtask

  // LOCK AFTER A SHORT GAP
  // Two bursts of 20 characters on every lane with the same line phase, 40 idle bits apart, in 32
  // rounds that put the lock windows at every phase against the gap. Lock is lost in the gap, and
  // the windows start again with the second preamble, so no lane may read locked 56 cycles into
  // it: lock needs two windows wholly on the burst.
  task automatic run_lock_gap();
    logic [31:0] value;
    longint      preamble;
    max_cycles = cycle + 64 * 1500;
    for (int round = 0; round < 32; round++) begin
      wait_until((cycle / 1024 + 1) * 1024 + round);
      set_offset_ppm(round % 2 == 0 ? 0.0 : 120.0);
      clean_phases();
      reset_burst_setup();
      burst_length = 20;
      send_burst();
      for (int lane = 0; lane < lane_total; lane++) repeat (40) line_push(lane, 1'b0);
      reset_burst_setup();
      burst_length = 20;
      send_burst();
      preamble = burst_data_start - 2 - 5 * DATA_START;
      wait_until(preamble + 56);
      reg_read(ADDR_LOCK, value);
      if (value[TOTAL_LANES-1:0] != '0)
        fail($sformatf("round %0d: LOCK reads 0x%h 56 cycles into a preamble 40 bits after a burst", round, value));
      wait_until(preamble + 165);
      reg_expect(ADDR_LOCK, 32'(lane_enable), $sformatf("round %0d, 165 cycles into the preamble", round));
      finish_burst($sformatf("lock after a short gap, round %0d", round));
    end
    check_counters('1, "lock after a short gap");
  endtask

  // LOCK WINDOWS OF NOISELESS PREAMBLES
  // Lanes just enabled get a preamble without jitter, every lane the same line, and must lock in
  // the 32-cycle window that the reference model gives. At these lines the late-vote rule decides
  // the window. A lock reaches LOCK about five cycles after the model's lock cycle, and a read takes
  // LOCK about ten cycles after it starts, so the two reads below see the lanes about half a window
  // before and half a window after the lock.
  `include "tests/cases/lock_windows.svh"

  localparam int LOCK_READ_BEFORE = 20;
  localparam int LOCK_READ_AFTER  = 12;

  task automatic run_lock_windows();
    logic [31:0] value;
    max_cycles = cycle + longint'(LOCK_SEED_SLOT) * (2 * LOCK_WINDOW_CASES + 4);
    for (int index = 0; index < LOCK_WINDOW_CASES; index++) begin
      wait_until((cycle / LOCK_SEED_SLOT + 1) * LOCK_SEED_SLOT);
      set_lane_enable('0);
      set_lane_enable('1);
      reset_burst_setup();
      jitter_peak = 0;
      edge_jitter = 0;
      set_offset_ppm(real'(LOCK_WINDOW_PPM[index]));
      wait_cycles(20);
      for (int lane = 0; lane < lane_total; lane++) begin
        set_fine_phase(lane, LOCK_WINDOW_PHASE[index]);
        late_edge[lane] = LOCK_WINDOW_LATE[index];
      end
      burst_length = 10;
      send_burst();
      wait_until(burst_launch + LOCK_WINDOW_CYCLE[index] - LOCK_READ_BEFORE);
      reg_read(ADDR_LOCK, value);
      if (value != '0)
        fail($sformatf("lock window %0d: LOCK reads 0x%h before the model's lock in cycle %0d", index, value,
                       LOCK_WINDOW_CYCLE[index]));
      wait_until(burst_launch + LOCK_WINDOW_CYCLE[index] + LOCK_READ_AFTER);
      reg_expect(ADDR_LOCK, 32'(lane_enable), $sformatf("lock window %0d, after the model's lock in cycle %0d", index,
                                                        LOCK_WINDOW_CYCLE[index]));
      finish_burst($sformatf("lock window %0d", index));
    end
    jitter_peak = 16;
    set_offset_ppm(0.0);
  endtask

  // LOCK AFTER A BURST AT THE OTHER EXTREME OFFSET
  // Burst A at +200 or -200 ppm, an idle gap and burst B at the other offset, every lane the same
  // line without jitter. At these lines a lane that kept A's integral through the gap locked on B
  // early and lost lock again, or locked after 150 cycles. From B's preamble to the end of its
  // data, LOCK must be high 165 cycles after the preamble started and must not fall once high.
  `include "tests/cases/lock_offsets.svh"

  task automatic offset_burst(int length, int first);
    reset_burst_setup();
    burst_length = length;
    for (int lane = 0; lane < lane_total; lane++)
      for (int i = 0; i < length; i++) add_edit(lane, i, CHAR_VALUE, int'(LOCK_OFFSET_DATA[first + i]));
    send_burst();
  endtask

  task automatic run_lock_offsets();
    longint launch;
    max_cycles = cycle + longint'(LOCK_OFFSET_CASES) * 4 * LOCK_SEED_SLOT;
    for (int index = 0; index < LOCK_OFFSET_CASES; index++) begin
      wait_until((cycle / LOCK_SEED_SLOT + 1) * LOCK_SEED_SLOT);
      set_lane_enable('0);
      set_lane_enable('1);
      jitter_peak = 0;
      edge_jitter = 0;
      set_offset_ppm(real'(LOCK_OFFSET_A[index]));
      wait_cycles(20);
      for (int lane = 0; lane < lane_total; lane++) set_fine_phase(lane, LOCK_OFFSET_PHASE[index]);
      offset_burst(LOCK_OFFSET_LENGTH_A[index], LOCK_OFFSET_DATA_START[2 * index]);
      launch = burst_launch;
      for (int lane = 0; lane < lane_total; lane++) repeat (LOCK_OFFSET_GAP[index]) line_push(lane, 1'b0);
      offset_burst(LOCK_OFFSET_LENGTH_B[index], LOCK_OFFSET_DATA_START[2 * index + 1]);
      wait_until(launch + LOCK_OFFSET_CHANGE[index]);
      set_offset_ppm(real'(LOCK_OFFSET_B[index]));
      wait_until(launch + LOCK_OFFSET_PREAMBLE[index]);
      watch_lock(launch + LOCK_OFFSET_PREAMBLE[index] + 165, launch + LOCK_OFFSET_LAST[index],
                 $sformatf("offset case %0d, %0d to %0d ppm", index, LOCK_OFFSET_A[index], LOCK_OFFSET_B[index]));
      finish_burst($sformatf("offset case %0d", index));
    end
    jitter_peak = 16;
    set_offset_ppm(0.0);
  endtask

  // A BURST'S FIRST MARKER AT THE END OF THE READS OF THE BURST BEFORE IT
  // Burst A of 130 characters is held by up_ready from its first data character; burst B follows
  // 40 idle bits later, lane 0 first and the others up to 40 cycles after it. The end of the stall
  // is swept cycle by cycle over 48 cycles, so that in one of them A's last column read is decided
  // in the cycle in which lane 0's marker of B reaches the deskew logic (-109 at 20 lanes). Each
  // stall end is run with a B longer and a B shorter than A. Both bursts must come out whole,
  // each numbered from 0, and B without the restart flag.
  task automatic run_drain_marker();
    int     from  = DRAIN_SWEEP_FROM;
    int     steps = DRAIN_SWEEP_STEPS;
    longint second_data;
    void'($value$plusargs("drain_from=%d", from));
    void'($value$plusargs("drain_steps=%d", steps));
    max_cycles = cycle + longint'(steps) * 3000;
    for (int step = 0; step < steps; step++) begin
      set_offset_ppm(0.0);
      clean_phases();
      reset_burst_setup();
      burst_length = 130;
      send_burst();
      wait_until(column_time(0));
      ready_permille = 0;
      second_data = column_time(burst_length) + 20 + 5 * DATA_START;
      for (int lane = 0; lane < lane_total; lane++) repeat (40) line_push(lane, 1'b0);
      reset_burst_setup();
      burst_length = step % 2 == 0 ? 131 + $urandom_range(29) : 30 + $urandom_range(30);
      if (step % 4 >= 2) for (int lane = 1; lane < lane_total; lane++) skew_bits[lane] = 2 * $urandom_range(40);
      send_burst();
      wait_until(second_data + from + step / 2);
      ready_permille = 1000;
      finish_burst($sformatf("marker at the end of the reads, stall end %0d", from + step / 2));
      check_status('0, '0, 1'b0, "after the marker at the end of the reads");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    check_code_tables();
    start_run();
    case (test_name)
      "workload":     run_workload();
      "acquire":      run_acquire();
      "align":        run_align();
      "errors":       run_errors();
      "skew":         run_skew();
      "burst_end":    run_burst_end();
      "backpressure": run_backpressure();
      "apb":          run_apb();
      "resets":       run_resets();
      "faults":       run_faults();
      "lanes":        run_lanes();
      "lock_seeds":   run_lock_seeds();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
