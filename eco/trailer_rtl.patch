diff --git a/design.json b/design.json
index 2c2aed6..94a7335 100644
--- a/design.json
+++ b/design.json
@@ -2,6 +2,7 @@
   "top": "cdr_top",
   "files": [
     "rtl/cdr_pkg.sv",
+    "rtl/cdr_top_pkg.sv",
     "rtl/tmr_register.sv",
     "rtl/clock_gate.sv",
     "rtl/sync_2ff.sv",
@@ -18,6 +19,7 @@
     "rtl/cdr_lane.sv",
     "rtl/cdr_partition.sv",
     "rtl/cdr_deskew.sv",
+    "rtl/cdr_frame_trailer.sv",
     "rtl/cdr_frame_builder.sv",
     "rtl/cdr_uplink_fifo.sv",
     "rtl/cdr_apb_regs.sv",
diff --git a/rtl/cdr_deskew.sv b/rtl/cdr_deskew.sv
index 63803c3..dc84d96 100644
--- a/rtl/cdr_deskew.sv
+++ b/rtl/cdr_deskew.sv
@@ -1,6 +1,6 @@
 // Lane deskew and column read scheduling.
 module cdr_deskew
-  import cdr_pkg::*;
+  import cdr_pkg::*, cdr_top_pkg::BEATS_PER_FRAME;
 (
   input  logic                   clk,
   input  logic                   rst_n,
@@ -54,6 +54,7 @@ module cdr_deskew
   logic [TOTAL_LANES-1:0]   marked;
   logic [TOTAL_LANES-1:0]   pending;
   logic [TOTAL_LANES-1:0]   ended;
+  logic [TOTAL_LANES-1:0]   following_ended;   // the following burst ended during the drain
   logic [TOTAL_LANES-1:0]   over_level;
 
   // MASKED EVENTS
@@ -231,25 +232,32 @@ module cdr_deskew
 
     assign has_data_next[lane] = advance ? following_count[lane] != 0 : current_count[lane] != 0;
 
+    // Under back-pressure the following burst can be written to its end
+    // before the drain finishes. Its end is kept apart and becomes the lane's
+    // end at the advance, or that burst would run on into the next one.
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
-        marked[lane]  <= 1'b0;
-        pending[lane] <= 1'b0;
-        ended[lane]   <= 1'b0;
+        marked[lane]          <= 1'b0;
+        pending[lane]         <= 1'b0;
+        ended[lane]           <= 1'b0;
+        following_ended[lane] <= 1'b0;
       end else if (clear) begin
-        marked[lane]  <= 1'b0;
-        pending[lane] <= 1'b0;
-        ended[lane]   <= 1'b0;
+        marked[lane]          <= 1'b0;
+        pending[lane]         <= 1'b0;
+        ended[lane]           <= 1'b0;
+        following_ended[lane] <= 1'b0;
       end else if (advance) begin
-        marked[lane]  <= pending[lane] || marker_seen[lane];
-        pending[lane] <= 1'b0;
-        ended[lane]   <= 1'b0;
+        marked[lane]          <= pending[lane] || marker_seen[lane];
+        pending[lane]         <= 1'b0;
+        ended[lane]           <= following_ended[lane] || (pending[lane] && end_seen[lane]);
+        following_ended[lane] <= 1'b0;
       end else if (state == WAIT) begin
         marked[lane] <= marked[lane] || marker_seen[lane];
         ended[lane]  <= ended[lane] || (marked[lane] && end_seen[lane]);
       end else begin
-        pending[lane] <= pending[lane] || (ended[lane] && marker_seen[lane]);
-        ended[lane]   <= ended[lane] || end_seen[lane];
+        pending[lane]         <= pending[lane] || (ended[lane] && marker_seen[lane]);
+        ended[lane]           <= ended[lane] || end_seen[lane];
+        following_ended[lane] <= following_ended[lane] || (pending[lane] && end_seen[lane]);
       end
     end
 
diff --git a/rtl/cdr_frame_builder.sv b/rtl/cdr_frame_builder.sv
index 5abfc74..aed904b 100644
--- a/rtl/cdr_frame_builder.sv
+++ b/rtl/cdr_frame_builder.sv
@@ -1,17 +1,18 @@
 // Splits one column of lane bytes into uplink beats for the FIFO.
 module cdr_frame_builder
-  import cdr_pkg::*;
+  import cdr_pkg::TOTAL_LANES, cdr_top_pkg::*;
 (
   input  logic                       clk,
   input  logic                       rst_n,
   input  logic                       column_valid,
   input  logic [8*TOTAL_LANES-1:0]   column_data,
+  input  logic [TRAILER_BITS-1:0]    column_trailer,
   output logic                       beat_valid,
   output logic [63:0]                beat_data,
   output logic                       beat_last
 );
 
-  localparam int COLUMN_BITS = 64 * BEATS_PER_FRAME;
+  localparam int COLUMN_BITS = FRAME_BITS;
   localparam int BEAT_INDEX_WIDTH = $clog2(BEATS_PER_FRAME + 1);
 
   logic [COLUMN_BITS-1:0]      column_q;
@@ -25,7 +26,8 @@ module cdr_frame_builder
     if (!rst_n) begin
       column_q <= '0;
     end else if (column_valid) begin
-      column_q <= COLUMN_BITS'(column_data);
+      column_q                                <= COLUMN_BITS'(column_data);
+      column_q[COLUMN_BITS-1 -: TRAILER_BITS] <= column_trailer;
     end
   end
 
diff --git a/rtl/cdr_frame_trailer.sv b/rtl/cdr_frame_trailer.sv
new file mode 100644
index 0000000..a51cd99
--- /dev/null
+++ b/rtl/cdr_frame_trailer.sv
@@ -0,0 +1,123 @@
+// Trailer of each frame: lane mask, restart flag and frame number, kept with its column read.
+module cdr_frame_trailer
+  import cdr_pkg::TOTAL_LANES, cdr_top_pkg::*;
+(
+  input  logic                    clk,
+  input  logic                    rst_n,
+  input  logic [TOTAL_LANES-1:0]  lane_enable_previous,   // the top's lane_enable, one cycle late
+  input  logic                    ctl_restart,
+  input  logic                    ctl_align,
+  input  logic                    ctl_read,
+  input  logic                    column_valid,
+  output logic [TRAILER_BITS-1:0] column_trailer
+);
+
+  // A column read is decided in cycle d, and ctl_read is high in d+1. The
+  // lanes load its data at the end of d+5 from the enables that the top held
+  // in d+3, and the column reaches the frame builder in d+7. Reads are at
+  // least BEATS_PER_FRAME cycles apart, so three are in flight at most.
+  localparam int SLOTS      = 3;
+  localparam int SLOT_WIDTH = $clog2(SLOTS);
+
+  typedef struct packed {
+    logic [NUMBER_WIDTH-1:0] number;
+    logic                    restart;
+    logic [TOTAL_LANES-1:0]  mask;
+  } slot_t;
+
+  logic [NUMBER_WIDTH-1:0] number;
+  logic                    restart_pending;
+  logic [2:0]              read_delay;        // ctl_read in d+2, d+3 and d+4
+  logic                    load_check;        // the lanes load this read's data from the enables of d+3
+  slot_t                   slots [SLOTS];
+  logic [SLOT_WIDTH-1:0]   issue_slot;
+  logic [SLOT_WIDTH-1:0]   check_slot;
+  logic [SLOT_WIDTH-1:0]   arrive_slot;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_delay <= '0;
+    end else begin
+      read_delay <= {read_delay[1:0], ctl_read};
+    end
+  end
+
+  assign load_check = read_delay[2];
+
+  // NUMBER AND RESTART FLAG
+  // A read let through in the decision cycle of a restart leaves with
+  // ctl_restart. It belongs to the old alignment and keeps the old flag.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      number <= '0;
+    end else if (ctl_align) begin
+      number <= '0;
+    end else if (ctl_read) begin
+      number <= number + 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      restart_pending <= 1'b0;
+    end else if (ctl_restart) begin
+      restart_pending <= 1'b1;
+    end else if (ctl_read) begin
+      restart_pending <= 1'b0;
+    end
+  end
+
+  // SLOT POINTERS
+  function automatic logic [SLOT_WIDTH-1:0] next_slot(logic [SLOT_WIDTH-1:0] slot);
+    return slot == SLOT_WIDTH'(SLOTS - 1) ? '0 : slot + 1'b1;
+  endfunction
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      issue_slot  <= '0;
+      check_slot  <= '0;
+      arrive_slot <= '0;
+    end else begin
+      if (ctl_read) begin
+        issue_slot <= next_slot(issue_slot);
+      end
+      if (load_check) begin
+        check_slot <= next_slot(check_slot);
+      end
+      if (column_valid) begin
+        arrive_slot <= next_slot(arrive_slot);
+      end
+    end
+  end
+
+  // SLOTS
+  // The mask is taken from the enables of the decision cycle and cleared
+  // for every lane that was disabled before its data was loaded, because
+  // such a lane sends 0x00.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        slots[slot] <= '0;
+      end
+    end else begin
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        if (ctl_read && issue_slot == SLOT_WIDTH'(slot)) begin
+          slots[slot].number  <= number;
+          slots[slot].restart <= restart_pending;
+          slots[slot].mask    <= lane_enable_previous;
+        end else if (load_check && check_slot == SLOT_WIDTH'(slot)) begin
+          slots[slot].mask <= slots[slot].mask & lane_enable_previous;
+        end
+      end
+    end
+  end
+
+  // TRAILER
+  always_comb begin
+    column_trailer                             = '0;
+    column_trailer[TOTAL_LANES-1:0]            = slots[arrive_slot].mask;
+    column_trailer[RESTART_BIT]                = slots[arrive_slot].restart;
+    column_trailer[NUMBER_LSB +: NUMBER_WIDTH] = slots[arrive_slot].number;
+  end
+
+endmodule
diff --git a/rtl/cdr_top.sv b/rtl/cdr_top.sv
index ce619f1..24b9e6d 100644
--- a/rtl/cdr_top.sv
+++ b/rtl/cdr_top.sv
@@ -1,6 +1,6 @@
 // Top of the CDR aggregator: partitions, deskew, uplink and registers.
 module cdr_top
-  import cdr_pkg::*;
+  import cdr_pkg::*, cdr_top_pkg::TRAILER_BITS;
 (
   input  logic                     clk_core,
   input  logic                     rst_core_n,
@@ -436,18 +436,31 @@ module cdr_top
   );
 
   // FRAMES AND UPLINK
-  logic        beat_valid;
-  logic [63:0] beat_data;
-  logic        beat_last;
+  logic [TRAILER_BITS-1:0] column_trailer;
+  logic                    beat_valid;
+  logic [63:0]             beat_data;
+  logic                    beat_last;
+
+  cdr_frame_trailer u_frame_trailer (
+    .clk                  (clk_core),
+    .rst_n                (rst_core_sync_n),
+    .lane_enable_previous (partition_lane_enable),
+    .ctl_restart          (ctl_restart),
+    .ctl_align            (ctl_align),
+    .ctl_read             (ctl_read),
+    .column_valid         (|column_valid),
+    .column_trailer       (column_trailer)
+  );
 
   cdr_frame_builder u_frame_builder (
-    .clk          (clk_core),
-    .rst_n        (rst_core_sync_n),
-    .column_valid (|column_valid),
-    .column_data  (column_data),
-    .beat_valid   (beat_valid),
-    .beat_data    (beat_data),
-    .beat_last    (beat_last)
+    .clk            (clk_core),
+    .rst_n          (rst_core_sync_n),
+    .column_valid   (|column_valid),
+    .column_data    (column_data),
+    .column_trailer (column_trailer),
+    .beat_valid     (beat_valid),
+    .beat_data      (beat_data),
+    .beat_last      (beat_last)
   );
 
   cdr_uplink_fifo u_uplink_fifo (
diff --git a/rtl/cdr_top_pkg.sv b/rtl/cdr_top_pkg.sv
new file mode 100644
index 0000000..1c19feb
--- /dev/null
+++ b/rtl/cdr_top_pkg.sv
@@ -0,0 +1,16 @@
+// Frame layout of the uplink, used by the top alone.
+package cdr_top_pkg;
+
+  import cdr_pkg::TOTAL_LANES;
+
+  // FRAME
+  localparam int TRAILER_BITS    = 32;                   // bits 63:32 of the last beat
+  localparam int BEATS_PER_FRAME = (8 * TOTAL_LANES + TRAILER_BITS + 63) / 64;
+  localparam int FRAME_BITS      = 64 * BEATS_PER_FRAME;
+
+  // TRAILER, bit positions within the trailer word
+  localparam int RESTART_BIT     = 20;                   // beat bit 52
+  localparam int NUMBER_LSB      = 21;                   // beat bits 63:53
+  localparam int NUMBER_WIDTH    = 11;
+
+endpackage
diff --git a/rtl/cdr_uplink_fifo.sv b/rtl/cdr_uplink_fifo.sv
index 5156132..c404ba2 100644
--- a/rtl/cdr_uplink_fifo.sv
+++ b/rtl/cdr_uplink_fifo.sv
@@ -1,6 +1,6 @@
 // Uplink beat FIFO in two 256x32 SRAMs with a flop prefetch queue.
 module cdr_uplink_fifo
-  import cdr_pkg::*;
+  import cdr_pkg::*, cdr_top_pkg::BEATS_PER_FRAME;
 (
   input  logic        clk,
   input  logic        rst_n,
