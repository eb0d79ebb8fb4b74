--- a/rtl/classifier.sv
+++ b/rtl/classifier.sv
@@ -245,6 +245,7 @@
   logic [LANES-1:0] bwd_ok;
   logic [LANES-1:0] covered;
   logic [LANES-1:0] uncovered;
+  logic [LANES-1:0] both_failed;
   logic [LANES-1:0] degraded;
   logic [5:0]       fwd_clip [LANES];
   logic [5:0]       bwd_clip [LANES];
@@ -264,6 +265,7 @@
       bwd_ok[l] = !bwd_fail[l] && (bwd_error[l] <= act.thr_bwd);
       covered[l] = !fwd_ok[l] && (bwd_count < act.hit_min);
       uncovered[l] = !bwd_ok[l] && (fwd_count < act.hit_min);
+      both_failed[l] = !fwd_ok[l] && !bwd_ok[l];
       degraded[l] = fwd_degraded[l] || bwd_degraded[l] || marked;
       if (fwd_fail[l] || (fwd_error[l] > 10'd63)) begin
         fwd_clip[l] = 6'd63;
@@ -306,7 +308,7 @@
 
   always_ff @(posedge clk) begin
     for (int l = 0; l < LANES; l++) begin
-      pix_data[l] <= {pixel_error[l], pixel_class[l]};
+      pix_data[l] <= {pixel_error[l], pixel_class[l] | {2{both_failed[l]}}};
     end
     pix_row_last <= c6_row_last && c6_valid;
   end
