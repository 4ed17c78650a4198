diff --git a/tb/cdr_tb_pkg.sv b/tb/cdr_tb_pkg.sv
index fbd691c..f3d6153 100644
--- a/tb/cdr_tb_pkg.sv
+++ b/tb/cdr_tb_pkg.sv
@@ -9,6 +9,8 @@ package cdr_tb_pkg;
   localparam int CHAR_FLIP      = 5;                   // one random bit flipped
   localparam int CHAR_VALUE     = 6;                   // data character of a given value
   localparam int CHAR_SEVEN     = 7;                   // D7.y in the wrong form, detail is the disparity it needs
+  localparam int CHAR_NOISE     = 8;                   // NOISE_CHARS characters of runs of 6 to 9 equal bits
+  localparam int NOISE_CHARS    = 8;
 
   // COUNTER KINDS
   localparam int COUNT_CODE      = 0;
diff --git a/tb/cdr_top_tb.sv b/tb/cdr_top_tb.sv
index ba6174a..31da4ff 100644
--- a/tb/cdr_top_tb.sv
+++ b/tb/cdr_top_tb.sv
@@ -4,11 +4,20 @@ module cdr_top_tb;
   import cdr_pkg::*;
   import cdr_tb_pkg::*;
 
-  localparam int FRAME_BITS = 64 * BEATS_PER_FRAME;
   localparam int LANE_BITS  = 8 * TOTAL_LANES;
   localparam int DATA_START = 48 + 24 + 1;             // characters before the marker
   localparam logic [31:0] ALL_LANES = 32'((64'd1 << TOTAL_LANES) - 1);
 
+  // FRAME LAYOUT
+  // Derived from the frame format, not taken from cdr_top_pkg, which every run compares with it
+  localparam int TRAILER_BITS    = 32;                 // bits 63:32 of the last beat
+  localparam int BEATS_PER_FRAME = (LANE_BITS + TRAILER_BITS + 63) / 64;
+  localparam int FRAME_BITS      = 64 * BEATS_PER_FRAME;
+  localparam int TRAILER_LSB     = FRAME_BITS - TRAILER_BITS;
+  localparam int RESTART_BIT     = 20;                 // in the trailer, bit 52 of the beat
+  localparam int NUMBER_LSB      = 21;                 // bits 63:53 of the beat
+  localparam int NUMBER_WIDTH    = 11;
+
   // REGISTER MAP
   localparam logic [11:0] ADDR_ID             = 12'h000;
   localparam logic [11:0] ADDR_LANE_ENABLE    = 12'h004;
@@ -125,6 +134,14 @@ module cdr_top_tb;
     while (cycle < target) @(posedge clk_core);
   endtask
 
+  // Both clocks are in phase again every 1,000 core cycles (357 clk_apb cycles), so a case that
+  // starts there meets the clock crossing in the same way every time
+  localparam int PHASE_SLOT = 1000;
+
+  task automatic wait_phase_slot();
+    wait_until((cycle / PHASE_SLOT + 1) * PHASE_SLOT);
+  endtask
+
   // LINE MODEL
   // Positions are in units of 2^-32 bit. Every lane keeps its line in a ring indexed by the bit
   // number, and bits at or after line_end are the idle line at level 0.
@@ -257,7 +274,7 @@ module cdr_top_tb;
   bit         near_delimiters;                         // comma run broken by K27.7 with two wrong bits
 
   // Fixed arrays rather than queues per lane, which Verilator 5.046 mishandles
-  localparam int MAX_COLUMNS = 2048;
+  localparam int MAX_COLUMNS = 2200;
 
   bit         symbol_bits[TOTAL_LANES][10 * (DATA_START + MAX_COLUMNS)];
   int         symbol_bit_count[TOTAL_LANES];
@@ -336,6 +353,8 @@ module cdr_top_tb;
     logic [9:0] code;
     logic [7:0] r6_values[4] = '{8'hBE, 8'hE3, 8'h89, 8'h12};
     int         near;
+    bit         noise_level;
+    int         noise_run;
 
     column_count[lane] = 0;
     burst_code_low[lane]       = 0;
@@ -438,6 +457,27 @@ module cdr_top_tb;
           index += 4;
         end
 
+        CHAR_NOISE: begin
+          noise_level = 1'b0;
+          noise_run   = 0;
+          for (int i = 0; i < NOISE_CHARS; i++) begin
+            for (int b = 9; b >= 0; b--) begin
+              if (noise_run == 0) begin
+                noise_level = ~noise_level;
+                noise_run   = $urandom_range(9, 6);
+              end
+              code[b] = noise_level;
+              noise_run--;
+            end
+            rd = disparity_after_char(rd, code);
+            symbols.push_back(code);
+            push_column(lane, 8'h00, 1'b0);
+          end
+          burst_code_high[lane]      += NOISE_CHARS;
+          burst_disparity_high[lane] += 2 * NOISE_CHARS;
+          index += NOISE_CHARS;
+        end
+
         CHAR_FLIP: begin
           value = 8'($urandom);
           code  = encode(value, 1'b0, rd);
@@ -503,9 +543,14 @@ module cdr_top_tb;
   endfunction
 
   // SCOREBOARD
+  // A lane in may_stop is switched off while the frame is in flight. Its mask bit may then read 0,
+  // and its byte must be 0x00.
   typedef struct packed {
     logic [LANE_BITS-1:0]   bytes;
     logic [TOTAL_LANES-1:0] care;
+    logic [TOTAL_LANES-1:0] mask;
+    logic [TOTAL_LANES-1:0] may_stop;
+    bit                     restart;
     int                     burst;
     int                     column;
   } frame_t;
@@ -514,11 +559,17 @@ module cdr_top_tb;
   bit     burst_truncatable[int];
   int     burst_min_frames[int];
   int     burst_received[int];
-  int     burst_count    = 0;
-  longint frames_total   = 0;
-  int     mismatch_shown = 0;
+  int     burst_count        = 0;
+  longint frames_total       = 0;
+  int     mismatch_shown     = 0;
+  bit     restart_since_read = 1'b0;                   // a ctl_restart that no column read has followed
 
-  // Columns of the last built burst as the uplink must show them
+  function automatic void expect_restart();
+    restart_since_read = 1'b1;
+  endfunction
+
+  // Columns of the last built burst as the uplink must show them. The first carries the restart
+  // flag if a restart came after the last column read.
   function automatic int expect_frames(logic [TOTAL_LANES-1:0] enabled, int columns, bit truncatable,
                                        int min_frames = 0);
     frame_t frame;
@@ -527,10 +578,13 @@ module cdr_top_tb;
     burst_min_frames[burst]  = min_frames;
     burst_received[burst]    = 0;
     for (int column = 0; column < columns; column++) begin
-      frame.bytes  = '0;
-      frame.care   = '1;
-      frame.burst  = burst;
-      frame.column = column;
+      frame.bytes    = '0;
+      frame.care     = '1;
+      frame.mask     = enabled;
+      frame.may_stop = '0;
+      frame.restart  = column == 0 && restart_since_read;
+      frame.burst    = burst;
+      frame.column   = column;
       for (int lane = 0; lane < lane_total; lane++)
         if (enabled[lane]) begin
           frame.bytes[8 * lane +: 8] = column_bytes[lane][column];
@@ -538,33 +592,69 @@ module cdr_top_tb;
         end
       expected.push_back(frame);
     end
+    if (columns > 0) restart_since_read = 1'b0;
     return burst;
   endfunction
 
-  function automatic bit frame_matches(frame_t frame, logic [LANE_BITS-1:0] bytes);
-    for (int lane = 0; lane < lane_total; lane++)
-      if (frame.care[lane] && frame.bytes[8 * lane +: 8] != bytes[8 * lane +: 8]) return 1'b0;
+  function automatic bit lane_differs(frame_t frame, logic [LANE_BITS-1:0] bytes, logic [TOTAL_LANES-1:0] mask,
+                                      int lane);
+    if (frame.may_stop[lane] && !mask[lane]) return bytes[8 * lane +: 8] != 8'h00;
+    return frame.care[lane] && frame.bytes[8 * lane +: 8] != bytes[8 * lane +: 8];
+  endfunction
+
+  function automatic bit frame_matches(frame_t frame, logic [LANE_BITS-1:0] bytes, logic [TOTAL_LANES-1:0] mask);
+    for (int lane = 0; lane < lane_total; lane++) if (lane_differs(frame, bytes, mask, lane)) return 1'b0;
     return 1'b1;
   endfunction
 
-  // Lanes switched on or off inside a burst may show anything in columns read after the change
+  // Lanes switched on inside a burst, or losing lock, may show anything in columns read after the change
   function automatic void relax_lane(int burst, int lane, int from_column);
     foreach (expected[i])
       if (expected[i].burst == burst && expected[i].column >= from_column) expected[i].care[lane] = 1'b0;
   endfunction
 
+  // Lanes switched off inside a burst may leave the mask in columns read after the change
+  function automatic void allow_stop(int burst, logic [TOTAL_LANES-1:0] lanes, int from_column);
+    foreach (expected[i])
+      if (expected[i].burst == burst && expected[i].column >= from_column) expected[i].may_stop |= lanes;
+  endfunction
+
+  // Once out of the mask, a lane stays out for the rest of its alignment
+  function automatic void lanes_stopped(int burst, logic [TOTAL_LANES-1:0] lanes);
+    foreach (expected[i])
+      if (expected[i].burst == burst)
+        for (int lane = 0; lane < lane_total; lane++)
+          if (lanes[lane]) begin
+            expected[i].bytes[8 * lane +: 8] = 8'h00;
+            expected[i].care[lane]           = 1'b1;
+            expected[i].mask[lane]           = 1'b0;
+            expected[i].may_stop[lane]       = 1'b0;
+          end
+  endfunction
+
+  // A restart flag meant for a column that was never read moves to the next column read
+  function automatic void carry_restart(bit restart);
+    if (!restart) return;
+    if (expected.size() > 0 && expected[0].column == 0) expected[0].restart = 1'b1;
+    else restart_since_read = 1'b1;
+  endfunction
+
   function automatic void drop_burst(int burst);
+    bit restart = 1'b0;
     if (burst_received[burst] < burst_min_frames[burst])
       fail($sformatf("burst %0d stopped after %0d frames, at least %0d expected", burst,
                      burst_received[burst], burst_min_frames[burst]));
-    while (expected.size() > 0 && expected[0].burst == burst) void'(expected.pop_front());
+    while (expected.size() > 0 && expected[0].burst == burst) begin
+      restart |= expected[0].restart;
+      void'(expected.pop_front());
+    end
+    carry_restart(restart);
   endfunction
 
-  function automatic void show_mismatch(frame_t frame, logic [LANE_BITS-1:0] bytes);
+  function automatic void show_mismatch(frame_t frame, logic [LANE_BITS-1:0] bytes, logic [TOTAL_LANES-1:0] mask);
     string lanes = "";
     for (int lane = 0; lane < lane_total; lane++)
-      if (frame.care[lane] && frame.bytes[8 * lane +: 8] != bytes[8 * lane +: 8])
-        lanes = {lanes, $sformatf(" %0d", lane)};
+      if (lane_differs(frame, bytes, mask, lane)) lanes = {lanes, $sformatf(" %0d", lane)};
     fail($sformatf("frame of burst %0d column %0d differs in lanes%s", frame.burst, frame.column, lanes));
     if (mismatch_shown++ < 4) begin
       $display("  expected %h", frame.bytes);
@@ -572,23 +662,50 @@ module cdr_top_tb;
     end
   endfunction
 
+  function automatic void check_trailer(frame_t frame, logic [TRAILER_BITS-1:0] trailer);
+    logic [TOTAL_LANES-1:0]  mask   = trailer[TOTAL_LANES-1:0];
+    logic [TRAILER_BITS-1:0] unused = trailer;
+    string                   where  = $sformatf("frame of burst %0d column %0d", frame.burst, frame.column);
+    unused[TOTAL_LANES-1:0]            = '0;
+    unused[RESTART_BIT]                = 1'b0;
+    unused[NUMBER_LSB +: NUMBER_WIDTH] = '0;
+    if (((mask ^ frame.mask) & ~frame.may_stop) != '0)
+      fail($sformatf("%s: lane mask 0x%h, expected 0x%h", where, mask, frame.mask));
+    if (unused != '0)
+      fail($sformatf("%s: trailer bits between the lane mask and the restart flag are 0x%h", where, unused));
+    if (trailer[RESTART_BIT] != frame.restart)
+      fail($sformatf("%s: restart flag %0b, expected %0b", where, trailer[RESTART_BIT], frame.restart));
+    if (trailer[NUMBER_LSB +: NUMBER_WIDTH] != NUMBER_WIDTH'(frame.column))
+      fail($sformatf("%s: frame number %0d, expected %0d", where, trailer[NUMBER_LSB +: NUMBER_WIDTH],
+                     frame.column % (1 << NUMBER_WIDTH)));
+  endfunction
+
   function automatic void frame_received(logic [FRAME_BITS-1:0] data);
-    logic [LANE_BITS-1:0] bytes = data[LANE_BITS-1:0];
+    logic [LANE_BITS-1:0]    bytes   = data[LANE_BITS-1:0];
+    logic [TRAILER_BITS-1:0] trailer = data[TRAILER_LSB +: TRAILER_BITS];
+    logic [TOTAL_LANES-1:0]  mask    = trailer[TOTAL_LANES-1:0];
+    logic [FRAME_BITS-1:0]   spare   = data;
+    logic [TOTAL_LANES-1:0]  stopped;
     frames_total++;
-    if (FRAME_BITS > LANE_BITS && (data >> LANE_BITS) != '0)
-      fail("frame bytes above the last lane are not 0");
+    spare[LANE_BITS-1:0]               = '0;
+    spare[TRAILER_LSB +: TRAILER_BITS] = '0;
+    if (spare != '0) fail("frame bits between the last lane and the trailer are not 0");
     while (1) begin
       if (expected.size() == 0) begin
-        fail($sformatf("unexpected frame %h", bytes));
+        fail($sformatf("unexpected frame %h", data));
         return;
       end
-      if (frame_matches(expected[0], bytes)) begin
+      if (frame_matches(expected[0], bytes, mask)) begin
+        check_trailer(expected[0], trailer);
+        stopped = expected[0].may_stop & ~mask;
+        if (stopped != '0) lanes_stopped(expected[0].burst, stopped);
         burst_received[expected[0].burst]++;
         void'(expected.pop_front());
         return;
       end
       if (!burst_truncatable[expected[0].burst]) begin
-        show_mismatch(expected[0], bytes);
+        show_mismatch(expected[0], bytes, mask);
+        check_trailer(expected[0], trailer);
         void'(expected.pop_front());
         return;
       end
@@ -616,15 +733,21 @@ module cdr_top_tb;
   function automatic void drop_truncated();
     frame_t kept[$];
     int     dropped[int];
+    bit     restart = 1'b0;
     foreach (expected[i]) begin
-      if (burst_truncatable[expected[i].burst]) dropped[expected[i].burst] = 1;
-      else kept.push_back(expected[i]);
+      if (burst_truncatable[expected[i].burst]) begin
+        dropped[expected[i].burst] = 1;
+        restart |= expected[i].restart;
+      end else begin
+        kept.push_back(expected[i]);
+      end
     end
     foreach (dropped[burst])
       if (burst_received[burst] < burst_min_frames[burst])
         fail($sformatf("burst %0d stopped after %0d frames, at least %0d expected", burst,
                        burst_received[burst], burst_min_frames[burst]));
     expected = kept;
+    carry_restart(restart);
   endfunction
 
   // UPLINK MONITOR
@@ -770,8 +893,18 @@ module cdr_top_tb;
     if (status[1:0] != 2'b00) fail($sformatf("%s: CONFIG_STATUS stays 0x%08h", when, status));
   endtask
 
+  // A lane of each partition, at a different place in each
+  function automatic logic [TOTAL_LANES-1:0] one_lane_each();
+    logic [TOTAL_LANES-1:0] lanes = '0;
+    for (int partition = 0; partition < PARTITIONS; partition++)
+      lanes[partition * LANES + (partition + 2) % LANES] = 1'b1;
+    return lanes;
+  endfunction
+
+  // A change of the enables restarts the alignment
   task automatic set_lane_enable(logic [TOTAL_LANES-1:0] mask);
     reg_write(ADDR_LANE_ENABLE, 32'(mask));
+    if (mask != lane_enable) expect_restart();
     lane_enable = mask;
     wait_config("lane enable");
   endtask
@@ -872,6 +1005,12 @@ module cdr_top_tb;
     wait_cycles(gap);
   endtask
 
+  // A core reset clears the restart flag, and the configuration that follows restarts the
+  // alignment unless it leaves every lane disabled
+  function automatic void expect_core_restart();
+    restart_since_read = lane_enable != '0;
+  endfunction
+
   task automatic core_reset_pulse(int cycles);
     @(posedge clk_core);
     #(core_period * 0.3);
@@ -881,6 +1020,7 @@ module cdr_top_tb;
     rst_core_n = 1'b1;
     expect_clear();
     wait_config("core reset");
+    expect_core_restart();
   endtask
 
   // START AND END OF A RUN
@@ -899,7 +1039,11 @@ module cdr_top_tb;
     rst_core_n = 1'b1;
     repeat (4) @(posedge clk_apb);
     wait_config("start");
+    expect_core_restart();
     reg_expect(ADDR_ID, ID_VALUE, "start");
+    if (cdr_top_pkg::BEATS_PER_FRAME != BEATS_PER_FRAME)
+      fail($sformatf("cdr_top_pkg gives %0d beats per frame, the frame format %0d", cdr_top_pkg::BEATS_PER_FRAME,
+                     BEATS_PER_FRAME));
 
     // Other runs program the enables as software would, and leave the reset value to these two
     if (test_name != "workload" && test_name != "apb") set_lane_enable('1);
@@ -964,7 +1108,7 @@ module cdr_top_tb;
     set_offset_ppm(0.0);
     random_phases();
     reset_burst_setup();
-    burst_length = 1300;
+    burst_length = 2100;
     random_skew(8);
     send_burst();
 
@@ -1025,8 +1169,22 @@ module cdr_top_tb;
     send_burst(EXPECT_NONE);
     send_noise(TOTAL_LANES'(1) << 3, 600);
     expect_add(TOTAL_LANES'(1) << 3, COUNT_LOCK_LOSS, 1, 1);
+    expect_restart();
     finish_burst("lock loss in the comma run", 200);
 
+    // Half of the lanes go quiet in the comma run, the even ones and then the odd ones. Twenty
+    // quiet bits return a lane to HUNT, so the lock loss that follows is not reported, and the
+    // deskew timer discards the burst.
+    for (int half = 0; half < 2; half++) begin
+      clean_phases();
+      reset_burst_setup();
+      burst_length = 30;
+      for (int lane = half; lane < lane_total; lane += 2) cut_bits[lane] = 10 * (48 + 12);
+      send_burst(EXPECT_NONE);
+      expect_restart();
+      finish_burst($sformatf("%s lanes quiet in the comma run", half == 0 ? "even" : "odd"), 200);
+    end
+
     // each lane in turn loses lock inside the data, which ends the burst for every lane
     set_offset_ppm(0.0);
     for (int lane = 0; lane < lane_total; lane++) begin
@@ -1037,6 +1195,7 @@ module cdr_top_tb;
       send_burst(EXPECT_PREFIX, 8);
       send_noise(TOTAL_LANES'(1) << lane, 500);
       relax_lane(burst_count - 1, lane, 8);
+      expect_restart();
       expect_add(TOTAL_LANES'(1) << lane, COUNT_LOCK_LOSS, 1, 1);
       expect_add(TOTAL_LANES'(1) << lane, COUNT_CODE, 0, 40);
       expect_add(TOTAL_LANES'(1) << lane, COUNT_DISPARITY, 0, 80);
@@ -1055,6 +1214,7 @@ module cdr_top_tb;
     send_burst(EXPECT_PREFIX, 20);
     send_noise('1, 1000);
     for (int lane = 0; lane < lane_total; lane++) relax_lane(burst_count - 1, lane, 30);
+    expect_restart();
     expect_add('1, COUNT_LOCK_LOSS, 1, 1);
     expect_add('1, COUNT_CODE, 0, 200);
     expect_add('1, COUNT_DISPARITY, 0, 400);
@@ -1062,6 +1222,29 @@ module cdr_top_tb;
     drop_truncated();
     check_counters('1, "lock loss on every lane");
 
+    // Every lane loses lock at once while the columns are still read. A loss comes at the end of
+    // a lock window, and each burst starts one cycle later against the windows, so that some loss
+    // is decided in the cycle of a column read. That column keeps the old alignment's flag, and the
+    // flag goes to the first frame of the next burst.
+    for (int step = 0; step < 8; step++) begin
+      wait_cycles(step);
+      clean_phases();
+      reset_burst_setup();
+      burst_length = 40;
+      same_data    = 1'b1;
+      for (int lane = 0; lane < lane_total; lane++) cut_bits[lane] = 10 * (DATA_START + 20);
+      send_burst(EXPECT_PREFIX, 10);
+      send_noise('1, 400);
+      for (int lane = 0; lane < lane_total; lane++) relax_lane(burst_count - 1, lane, 20);
+      expect_add('1, COUNT_LOCK_LOSS, 1, 1);
+      expect_add('1, COUNT_CODE, 0, 40);
+      expect_add('1, COUNT_DISPARITY, 0, 80);
+      expect_restart();
+      finish_burst($sformatf("lock loss with column reads running, step %0d", step), 200);
+      drop_truncated();
+    end
+    check_counters('1, "lock loss with column reads running");
+
     // sparse transitions never lock
     send_noise(TOTAL_LANES'((64'd1 << (TOTAL_LANES / 2)) - 1), 2800);
     wait_cycles(1000);
@@ -1136,6 +1319,38 @@ module cdr_top_tb;
     random_skew(8);
     send_burst();
     finish_burst("K27.7 with two wrong bits");
+
+    // REALIGN with columns in the FIFO or in flight. They keep their numbers, and the next
+    // alignment counts from 0 with the restart flag on its first frame alone.
+    set_offset_ppm(0.0);
+    for (int step = 0; step < 4; step++) begin
+      clean_phases();
+      reset_burst_setup();
+      burst_length = 60;
+      random_skew(8);
+      send_burst(EXPECT_PREFIX, 20);
+      wait_until(column_time(5));
+      if (step < 2) ready_permille = 0;
+      wait_until(column_time(30) + step);
+      reg_write(ADDR_CONTROL, 32'h1);
+      expect_restart();
+      wait_cycles(20);
+      ready_permille = 1000;
+      finish_burst($sformatf("REALIGN with frames in flight, step %0d", step), 200);
+      drop_truncated();
+    end
+
+    // two REALIGNs with no read between flag one frame
+    reg_write(ADDR_CONTROL, 32'h1);
+    wait_config("first REALIGN");
+    reg_write(ADDR_CONTROL, 32'h1);
+    wait_config("second REALIGN");
+    clean_phases();
+    reset_burst_setup();
+    burst_length = 30;
+    random_skew(8);
+    send_burst();
+    finish_burst("after two REALIGNs");
     check_counters('1, "align", 6'b111101);
   endtask
 
@@ -1189,6 +1404,28 @@ module cdr_top_tb;
     send_burst();
     finish_burst("code and disparity errors");
     check_counters('1, "code and disparity errors");
+
+    // Noise as long as a lock window, between characters of D21.5, costs characters but not lock.
+    // Beside D21.5 a window is bad only if it holds more than 56 bits of noise, which two windows
+    // in a row cannot. The stretches are 100 cycles apart, 4 cycles later each time against the
+    // windows, so at least two of the eight put a whole window on noise, with at most 11
+    // transitions.
+    set_offset_ppm(0.0);
+    clean_phases();
+    reset_burst_setup();
+    burst_length = 20 * 8 + 20;
+    random_skew(8);
+    for (int lane = 0; lane < lane_total; lane++)
+      for (int stretch = 0; stretch < 8; stretch++) begin
+        for (int i = 0; i < 4; i++) begin
+          add_edit(lane, 20 * stretch + 6 + i, CHAR_VALUE, 8'hB5);
+          add_edit(lane, 20 * stretch + 10 + NOISE_CHARS + i, CHAR_VALUE, 8'hB5);
+        end
+        add_edit(lane, 20 * stretch + 10, CHAR_NOISE);
+      end
+    send_burst();
+    finish_burst("noise of one lock window");
+    check_counters('1, "noise of one lock window");
   endtask
 
   // SKEW
@@ -1221,6 +1458,7 @@ module cdr_top_tb;
     random_skew(8);
     silent[6] = 1'b1;
     send_burst(EXPECT_NONE);
+    expect_restart();
     finish_burst("burst missed by lane 6", 200);
     check_status('0, '0, 1'b0, "after the missed burst");
 
@@ -1237,6 +1475,7 @@ module cdr_top_tb;
     burst_length = 30;
     skew_bits[TOTAL_LANES - 1] = 120;
     send_burst(EXPECT_NONE);
+    expect_restart();
     finish_burst("skew of 12 characters", 200);
 
     random_phases();
@@ -1318,6 +1557,33 @@ module cdr_top_tb;
     wait_until(column_time(50));
     ready_permille = 1000;
     finish_burst("burst gap under back-pressure");
+    check_status('0, '0, 1'b0, "after the burst gap");
+
+    // The next burst's markers arrive in the drain, and up_ready returns early enough that the
+    // drain ends while that burst is still being written. Every lane is then pending and none has
+    // ended, so the burst must go on counting its writes after the advance.
+    random_phases();
+    reset_burst_setup();
+    burst_length = 200;
+    random_skew(8);
+    send_burst();
+    first = burst_count - 1;
+    while (burst_received[first] < 10) @(posedge clk_core);
+    ready_permille = 0;
+    wait_lines_idle();
+    wait_cycles(100);
+
+    random_phases();
+    reset_burst_setup();
+    burst_length = 160;
+    random_skew(8);
+    send_burst();
+    wait_until(column_time(5));
+    ready_permille = 1000;
+    wait_until(column_time(120));
+    check_status(lane_enable, lane_enable, 1'b1, "next burst read after the drain");
+    finish_burst("drain ends inside the next burst");
+    check_status('0, '0, 1'b0, "after the drain inside the next burst");
 
     // random up_ready with two long low periods
     random_phases();
@@ -1348,6 +1614,7 @@ module cdr_top_tb;
     send_burst(EXPECT_NONE);
     void'(expect_frames(lane_enable, FIFO_DEPTH / BEATS_PER_FRAME, 1'b0));
     expect_add(lane_enable & TOTAL_LANES'(1), COUNT_OVERFLOW, 1, 1);
+    expect_restart();
     wait_lines_idle();
     wait_cycles(200);
     ready_permille = 1000;
@@ -1363,6 +1630,7 @@ module cdr_top_tb;
     send_burst(EXPECT_NONE);
     void'(expect_frames(lane_enable, FIFO_DEPTH / BEATS_PER_FRAME, 1'b0));
     expect_add(lane_enable, COUNT_OVERFLOW, 1, 1);
+    expect_restart();
     wait_lines_idle();
     wait_cycles(200);
     ready_permille = 1000;
@@ -1518,6 +1786,7 @@ module cdr_top_tb;
     wait_until(column_time(60));
     burst_min_frames[burst] = burst_received[burst];
     reg_write(ADDR_CONTROL, 32'h1);
+    expect_restart();
     finish_burst("REALIGN inside a burst", 200);
     drop_truncated();
     reg_write(ADDR_CONTROL, 32'h1);
@@ -1570,6 +1839,7 @@ module cdr_top_tb;
     reg_expect(ADDR_LANE_ENABLE, 32'(without_five), "after the core reset");
     expect_clear();
     wait_config("core reset release");
+    expect_core_restart();
     finish_burst("core reset", 200);
     drop_truncated();
     check_counters('1, "after the core reset");
@@ -1597,6 +1867,7 @@ module cdr_top_tb;
     rst_core_n = 1'b1;
     expect_clear();
     wait_config("second core reset");
+    expect_core_restart();
     set_lane_enable('1);
     set_fault_parity('0);
 
@@ -1648,6 +1919,7 @@ module cdr_top_tb;
     apb_transfer(1'b0, ADDR_LANE_ENABLE, '0, 1'b1);
     if (apb_error || apb_rdata != ALL_LANES) fail("LANE_ENABLE does not read its default after the APB reset");
     lane_enable = '1;
+    expect_restart();
     wait_config("defaults after the APB reset");
     finish_burst("defaults arrive inside a burst", 200);
     drop_truncated();
@@ -1673,6 +1945,7 @@ module cdr_top_tb;
       core_pulses_left = -1;
       expect_clear();
       wait_config("core clock running again");
+      expect_core_restart();
     end
 
     // A core reset pulse that falls between two clock edges must clear the core, which the reset
@@ -1696,10 +1969,52 @@ module cdr_top_tb;
       stalled    = 1'b0;
       expect_clear();
       wait_config("short core reset pulse");
+      expect_core_restart();
       finish_burst("short core reset pulse", 200);
       drop_truncated();
     end
     check_counters('1, "short core reset pulses");
+
+    // A core reset must also clear the trailer's record of the columns in flight. A short pulse
+    // meets each cycle of the read spacing in turn, and in the next burst a lane of each partition
+    // goes off with a frame in flight, whose mask must still follow the enables. scan_mode passes
+    // the pulse straight through, so no clock edge comes between the reset and its release.
+    scan_mode = 1'b1;
+    for (int step = 0; step < 5; step++) begin
+      wait_phase_slot();
+      clean_phases();
+      reset_burst_setup();
+      burst_length = 40;
+      send_burst(EXPECT_PREFIX, 10);
+      wait_until(column_time(20) + step);
+      #(core_period * 0.3);
+      rst_core_n = 1'b0;
+      #(core_period * 0.4);
+      rst_core_n = 1'b1;
+      beat_index = 0;
+      stalled    = 1'b0;
+      expect_clear();
+      wait_config("short core reset pulse with columns in flight");
+      expect_core_restart();
+      finish_burst("short core reset pulse with columns in flight", 200);
+      drop_truncated();
+
+      wait_phase_slot();
+      clean_phases();
+      reset_burst_setup();
+      burst_length = 24;
+      send_burst(EXPECT_PREFIX);
+      burst = burst_count - 1;
+      wait_until(column_time(8));
+      @(posedge clk_apb);
+      burst_min_frames[burst] = burst_received[burst];
+      allow_stop(burst, one_lane_each(), burst_received[burst]);
+      set_lane_enable(~one_lane_each());
+      finish_burst("lanes off after a short core reset pulse", 200);
+      drop_truncated();
+      set_lane_enable('1);
+    end
+    check_counters('1, "lanes off after short core reset pulses");
     scan_mode = 1'b0;
 
     random_phases();
@@ -1760,8 +2075,11 @@ module cdr_top_tb;
   endtask
 
   // LANE ENABLES
+  localparam int ENABLE_STEPS = 10;
+
   task automatic run_lanes();
-    int burst;
+    int                     burst;
+    logic [TOTAL_LANES-1:0] moving = one_lane_each();
 
     set_offset_ppm(-120.0);
     random_phases();
@@ -1792,7 +2110,7 @@ module cdr_top_tb;
     burst = burst_count - 1;
     wait_until(column_time(50));
     burst_min_frames[burst] = burst_received[burst];
-    relax_lane(burst, 7, burst_received[burst]);
+    allow_stop(burst, TOTAL_LANES'(1) << 7, burst_received[burst]);
     set_lane_enable(lane_enable & ~(TOTAL_LANES'(1) << 7));
     finish_burst("lane 7 disabled inside a burst", 200);
     drop_truncated();
@@ -1812,6 +2130,33 @@ module cdr_top_tb;
     finish_burst("lane 11 enabled inside a burst", 200);
     drop_truncated();
 
+    // One lane of each partition goes off and on again with frames in flight. The change comes
+    // one clk_apb cycle later in each pair of bursts, which puts it at every distance from the
+    // last column read.
+    set_offset_ppm(0.0);
+    for (int step = 0; step < 2 * ENABLE_STEPS; step++) begin
+      wait_phase_slot();
+      clean_phases();
+      reset_burst_setup();
+      burst_length = 24;
+      send_burst(EXPECT_PREFIX);
+      burst = burst_count - 1;
+      wait_until(column_time(8));
+      repeat (step / 2) @(posedge clk_apb);
+      burst_min_frames[burst] = burst_received[burst];
+      if (step % 2 == 0) begin
+        allow_stop(burst, moving, burst_received[burst]);
+        set_lane_enable(~moving);
+      end else begin
+        for (int lane = 0; lane < lane_total; lane++)
+          if (moving[lane]) relax_lane(burst, lane, burst_received[burst]);
+        set_lane_enable('1);
+      end
+      finish_burst($sformatf("lanes %s with frames in flight, step %0d", step % 2 == 0 ? "off" : "on", step / 2),
+                   200);
+      drop_truncated();
+    end
+
     // one lane, then none
     set_lane_enable(TOTAL_LANES'(1) << 9);
     random_phases();
