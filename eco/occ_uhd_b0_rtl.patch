diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv	2026-12-23 00:34:20.611972492 +0000
+++ b/rtl/ahb_regs.sv	2026-12-23 00:34:20.863407787 +0000
@@ -44,6 +44,8 @@
   localparam logic [9:0] CYCLES_INDEX     = 10'd8;
   localparam logic [9:0] DEGRADED_INDEX   = 10'd9;
   localparam logic [9:0] DROPPED_INDEX    = 10'd10;
+  localparam logic [9:0] OCCLUDED_INDEX   = 10'd11;
+  localparam logic [9:0] UNRELIABLE_INDEX = 10'd12;
 
   localparam cfg_t CONFIG_RESET = '{
     en:         1'b0,
@@ -340,6 +342,10 @@
   logic [23:0] degraded_next;
   logic [23:0] dropped_q;
   logic [23:0] dropped_next;
+  logic [23:0] occluded_q;
+  logic [23:0] occluded_next;
+  logic [23:0] unreliable_q;
+  logic [23:0] unreliable_next;
   logic        frame_end;
 
   assign frame_end = status_take && status_held.done;
@@ -354,6 +360,8 @@
   assign cycles_next = frame_end ? status_held.cycles : cycles_q;
   assign degraded_next = frame_end ? status_held.degraded : degraded_q;
   assign dropped_next = frame_end ? status_held.dropped : dropped_q;
+  assign occluded_next = frame_end ? status_held.occluded : occluded_q;
+  assign unreliable_next = frame_end ? status_held.unreliable : unreliable_q;
   assign config_pending = config_due || config_write || no_config_sync || config_busy;
 
   always_ff @(posedge hclk or negedge hresetn) begin
@@ -364,6 +372,8 @@
       cycles_q <= '0;
       degraded_q <= '0;
       dropped_q <= '0;
+      occluded_q <= '0;
+      unreliable_q <= '0;
       irq <= 1'b0;
     end else begin
       busy_q <= busy_next;
@@ -372,6 +382,8 @@
       cycles_q <= cycles_next;
       degraded_q <= degraded_next;
       dropped_q <= dropped_next;
+      occluded_q <= occluded_next;
+      unreliable_q <= unreliable_next;
       irq <= done_next && irq_enable_next;
     end
   end
@@ -394,6 +406,8 @@
       CYCLES_INDEX:     read_word = {8'd0, cycles_next};
       DEGRADED_INDEX:   read_word = {8'd0, degraded_next};
       DROPPED_INDEX:    read_word = {8'd0, dropped_next};
+      OCCLUDED_INDEX:   read_word = {8'd0, occluded_next};
+      UNRELIABLE_INDEX: read_word = {8'd0, unreliable_next};
       default:          read_word = '0;
     endcase
   end
diff -ruN a/rtl/frame_ctrl.sv b/rtl/frame_ctrl.sv
--- a/rtl/frame_ctrl.sv	2026-12-23 00:34:20.611026467 +0000
+++ b/rtl/frame_ctrl.sv	2026-12-23 00:34:20.859479364 +0000
@@ -25,6 +25,8 @@
   input  logic [$clog2(LANES+1)-1:0]   degraded_inc,
   input  logic [$clog2(LANES+1)-1:0]   fwd_dropped_inc,
   input  logic [$clog2(LANES+1)-1:0]   bwd_dropped_inc,
+  input  logic [23:0]                  occluded_count,  // pixels counted at occ_data
+  input  logic [23:0]                  unreliable_count,
   output status_t                      status,
   output logic                         status_send,
   output logic                         fwd_busy,
@@ -221,6 +223,8 @@
         status.cycles <= cycles;
         status.degraded <= degraded_next;
         status.dropped <= dropped_next;
+        status.occluded <= occluded_count;
+        status.unreliable <= unreliable_count;
       end
     end
   end
diff -ruN a/rtl/occ_count.sv b/rtl/occ_count.sv
--- a/rtl/occ_count.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/occ_count.sv	2026-12-23 00:34:20.882570985 +0000
@@ -0,0 +1,46 @@
+// Pixel counts of a frame pair, by class, on the beats accepted at occ_data (stepping B0).
+module occ_count
+  import occ_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        frame_start,
+  input  logic        occ_valid,
+  input  logic        occ_ready,
+  input  logic [31:0] occ_data,
+  output logic [23:0] occluded,      // pixels of class 1 or 2
+  output logic [23:0] unreliable     // pixels of class 3, degraded ones included
+);
+
+  // A beat holds four pixels, each byte with its class in bits [1:0].
+  logic       accepted;
+  logic [2:0] beat_occluded;
+  logic [2:0] beat_unreliable;
+
+  assign accepted = occ_valid && occ_ready;
+
+  always_comb begin
+    beat_occluded = '0;
+    beat_unreliable = '0;
+    for (int p = 0; p < 4; p++) begin
+      beat_occluded = beat_occluded + 3'(occ_data[8 * p + 1] ^ occ_data[8 * p]);
+      beat_unreliable = beat_unreliable + 3'(occ_data[8 * p + 1] & occ_data[8 * p]);
+    end
+  end
+
+  // The counts start from zero with each frame pair. Its first beat leaves well after
+  // frame_start, and its last one before the end, so 24 bits hold a UHD frame's pixels.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      occluded <= '0;
+      unreliable <= '0;
+    end else if (frame_start) begin
+      occluded <= '0;
+      unreliable <= '0;
+    end else if (accepted) begin
+      occluded <= occluded + 24'(beat_occluded);
+      unreliable <= unreliable + 24'(beat_unreliable);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/occ_pkg.sv b/rtl/occ_pkg.sv
--- a/rtl/occ_pkg.sv	2026-12-23 00:34:20.611394159 +0000
+++ b/rtl/occ_pkg.sv	2026-12-23 00:34:20.858581010 +0000
@@ -30,7 +30,11 @@
   } cfg_t;
 
   // STATUS
+  // Stepping B0 adds the frame pair's pixel counts above the existing fields, so that every
+  // existing field keeps its bit positions.
   typedef struct packed {
+    logic [23:0] unreliable;
+    logic [23:0] occluded;
     logic        busy;
     logic        done;
     logic [23:0] cycles;
diff -ruN a/rtl/occ_top.sv b/rtl/occ_top.sv
--- a/rtl/occ_top.sv	2026-12-23 00:34:20.611347589 +0000
+++ b/rtl/occ_top.sv	2026-12-23 00:34:20.860902370 +0000
@@ -85,6 +85,8 @@
   logic       status_send;
   cfg_t       act;
   logic       frame_start;
+  logic [23:0] occluded_count;
+  logic [23:0] unreliable_count;
   logic [1:0] clear_done;
   logic [8:0] fwd_wr_done;
   logic [8:0] bwd_wr_done;
@@ -150,6 +152,8 @@
     .degraded_inc    (degraded_inc),
     .fwd_dropped_inc (fwd_dropped_inc),
     .bwd_dropped_inc (bwd_dropped_inc),
+    .occluded_count  (occluded_count),
+    .unreliable_count(unreliable_count),
     .status          (status),
     .status_send     (status_send),
     .fwd_busy        (fwd_busy),
@@ -562,4 +566,17 @@
     .rows_done    (chk_done)
   );
 
+  // PIXEL COUNTS
+  // Classes of the pixels accepted at occ_data, counted for the frame pair's status.
+  occ_count u_occ_count (
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .frame_start  (frame_start),
+    .occ_valid    (occ_valid),
+    .occ_ready    (occ_ready),
+    .occ_data     (occ_data),
+    .occluded     (occluded_count),
+    .unreliable   (unreliable_count)
+  );
+
 endmodule
