diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -78,12 +78,15 @@
                      with long output stalls, and the projector contention field that drops
                      hits; per-row cycles against the slot; then a projector budget between
                      the rows' conflict counts, a small checker budget and zero budgets
-``case``             the four cases in ``tests/cases``: the bench model against the files, and
-                     the block against the files
+``case``             the five cases in ``tests/cases`` with the metal revision's expected outputs
+                     (``NAME.a1.expected.hex``): the bench model against the files, and the block
+                     against the files. ``double_fail`` must have pixels of both lanes that the
+                     revision's class rule moves from class 1 and from class 2 to class 3
 ``workload``         one 1920 x 1080 frame pair on the reset configuration, every stream free,
                      ended by ``irq``; prints ``FIGURE frame_cycles`` (first field beat taken to
                      last class beat taken), checks every row against the 11,428-cycle slot and
-                     the frame pair against 1.6M cycles
+                     the frame pair against 1.6M cycles; some pixels must change class under the
+                     revision's class rule
 ===================  ===========================================================================
 
 Every run also checks, on every cycle after the first reset:
@@ -98,6 +101,9 @@
 - ``FRAMES``, ``DEGRADED`` and ``DROPPED`` after every frame pair, and ``CYCLES`` within two
   cycles of the count from the readies rising to the last class beat
 - no frame pair starts once ``CTRL.EN`` is cleared
+- the pixels whose class the revision's rule changes against the old rule are counted and printed
+  (``class rule:``). A beat that differs from the model only in such pixels, each with its old
+  class, does not end the run early. It is counted, and the run fails at its end.
 
 A watchdog ends a run that passes its cycle limit or in which no beat moves
 for 300,000 cycles while beats are pending.
diff -ruN a/tb/occ_ref_pkg.sv b/tb/occ_ref_pkg.sv
--- a/tb/occ_ref_pkg.sv
+++ b/tb/occ_ref_pkg.sv
@@ -109,6 +109,8 @@
 
     // result bytes and figures
     byte unsigned result[];
+    byte unsigned old_result[];  // under the class rule of the other revisions
+    bit rule_moved[];
     bit degraded_budget[];
     int degraded;
     int dropped;
@@ -126,6 +128,8 @@
     int row_chk_conflicts[];
     int merge_revisits[2];
     int merge_gaps[2];
+    int rule_changed;
+    int rule_moves[2][2];  // from class 1 and 2, by lane
     bit computed;
 
     function new(string frame_name, int block_columns, int block_rows);
@@ -352,7 +356,7 @@
 
     function void classify_pixel(int x, int y, int fwd_error, int bwd_error, bit degrade);
       bit okf, okb, cov, unc;
-      int hf, hb, by, bx, cls, error;
+      int hf, hb, by, bx, cls, old_cls, error;
       by = y >> 3;
       bx = x >> 3;
       hf = hits[0][by * bw + bx];
@@ -363,21 +367,40 @@
       unc = !okb && hf < hit_min;
       if (okf && okb)
         cls = 0;
-      else if (cov && !unc)
+      else if (!okf && okb && hb < hit_min)
         cls = 1;
-      else if (unc && !cov)
+      else if (okf && !okb && hf < hit_min)
         cls = 2;
       else
         cls = 3;
+
+      // class under the rule of the other revisions
+      if (okf && okb)
+        old_cls = 0;
+      else if (cov && !unc)
+        old_cls = 1;
+      else if (unc && !cov)
+        old_cls = 2;
+      else
+        old_cls = 3;
+
       error = fwd_error > bwd_error ? fwd_error : bwd_error;
       if (error > 63 || fwd_error < 0 || bwd_error < 0)
         error = 63;
       if (degrade || marked[0][by] || marked[1][by]) begin
         cls = 3;
+        old_cls = 3;
         error = 63;
         degraded++;
       end
+      if (cls != old_cls) begin
+        rule_changed++;
+        if (old_cls inside {1, 2})
+          rule_moves[old_cls - 1][x & 1]++;
+      end
       result[y * width + x] = 8'((error << 2) | cls);
+      old_result[y * width + x] = 8'((error << 2) | old_cls);
+      rule_moved[y * width + x] = cls != old_cls;
       degraded_budget[y * width + x] = degrade;
       class_count[cls]++;
     endfunction
@@ -389,6 +412,8 @@
       bit clash_fwd, clash_bwd, over;
       int used, fwd_error, bwd_error;
       result = new[width * height];
+      old_result = new[width * height];
+      rule_moved = new[width * height];
       degraded_budget = new[width * height];
       row_chk_conflicts = new[bh];
       for (int row = 0; row < bh; row++) begin
@@ -447,8 +472,11 @@
       chk_conflicts_over = 0;
       outside_targets = 0;
       max_row_conflicts = 0;
+      rule_changed = 0;
       foreach (class_count[i])
         class_count[i] = 0;
+      foreach (rule_moves[i, j])
+        rule_moves[i][j] = 0;
       project(0);
       project(1);
       check();
@@ -471,8 +499,10 @@
       text = {text, $sformatf("conflicts chk %0d (%0d over) prj %0d/%0d, degraded %0d, dropped %0d, ",
                               chk_conflicts, chk_conflicts_over, prj_conflicts[0], prj_conflicts[1], degraded,
                               dropped)};
-      text = {text, $sformatf("marked rows %0d, merge A,B,A %0d/%0d A,-,-,A %0d/%0d", marked_rows,
+      text = {text, $sformatf("marked rows %0d, merge A,B,A %0d/%0d A,-,-,A %0d/%0d, ", marked_rows,
                               merge_revisits[0], merge_revisits[1], merge_gaps[0], merge_gaps[1])};
+      text = {text, $sformatf("class rule changes %0d (from 1 %0d/%0d, from 2 %0d/%0d by lane)", rule_changed,
+                              rule_moves[0][0], rule_moves[0][1], rule_moves[1][0], rule_moves[1][1])};
       return text;
     endfunction
 
diff -ruN a/tb/occ_tb.sv b/tb/occ_tb.sv
--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -108,6 +108,11 @@
   longint cycle = 0;
   bit finishing = 0;
 
+  // pixels whose class the revision's rule changes, and beats that show the old rule
+  int rule_changed_pixels = 0;
+  int rule_beats = 0;
+  int rule_pixels = 0;
+
   function automatic void fail(string message);
     errors++;
     if (errors <= 25)
@@ -118,6 +123,11 @@
     finishing = 1;
     $display("test %s seed %0d: %0d frame pairs and %0d class beats checked", test_name, seed, frames_ended,
              out_accepted);
+    $display("class rule: %0d pixels changed against the old rule, %0d of them seen with the old class",
+             rule_changed_pixels, rule_pixels);
+    if (rule_beats > 0)
+      fail($sformatf("%0d class beats differ from the model in %0d pixels, each with its old rule's class",
+                     rule_beats, rule_pixels));
     if (errors == 0) begin
       $display("test %s seed %0d: all checks passed at clk cycle %0d", test_name, seed, cycle);
       $display("BENCH PASS");
@@ -256,8 +266,31 @@
 
   function automatic void report_mismatch(occ_frame frame, int beat, logic [31:0] got);
     bit [31:0] want;
-    int x, y, pixel;
+    bit rule_only;
+    int x, y, pixel, old_rule;
     want = frame.output_beat(beat);
+
+    // A beat that differs only in pixels given their class under the old rule is counted, and the run
+    // fails at its end rather than here, so that the count covers every such pixel of the run.
+    rule_only = 1;
+    old_rule = 0;
+    for (int i = 0; i < 4; i++) begin
+      pixel = 4 * beat + i;
+      if (want[8 * i +: 8] === got[8 * i +: 8])
+        continue;
+      if (frame.rule_moved[pixel] && got[8 * i +: 8] === frame.old_result[pixel])
+        old_rule++;
+      else
+        rule_only = 0;
+    end
+    if (rule_only) begin
+      rule_beats++;
+      rule_pixels += old_rule;
+      if (rule_beats <= 6)
+        $display("%s beat %0d: expected %08h got %08h, the old rule's class", frame.name, beat, want, got);
+      return;
+    end
+
     mismatches++;
     fail($sformatf("%s beat %0d of %0d: expected %08h got %08h", frame.name, beat, frame.output_beats(),
                    want, got));
@@ -666,6 +699,7 @@
 
   function automatic void queue_frame(occ_frame frame);
     prepare(frame);
+    rule_changed_pixels += frame.rule_changed;
     expected.push_back(frame);
     for (int i = 0; i < frame.field_beats(); i++) begin
       field_queue[0].push_back(frame.field_beat(0, i));
@@ -1676,8 +1710,7 @@
   logic [32:0] case_fields[CASE_FIELD_WORDS];
   logic [32:0] case_output[CASE_OUTPUT_WORDS];
 
-  task automatic run_case(string name);
-    occ_frame frame;
+  task automatic run_case(string name, output occ_frame frame);
     string base;
     int handle;
     int beats;
@@ -1713,7 +1746,7 @@
       return;
     end
     $readmemh({base, ".fields.hex"}, case_fields);
-    $readmemh({base, ".expected.hex"}, case_output);
+    $readmemh({base, ".a1.expected.hex"}, case_output);
     for (int i = 0; i < 2 * beats; i++)
       complete &= !case_fields[i][32];
     for (int i = 0; i < frame.output_beats(); i++)
@@ -1757,9 +1790,17 @@
 
   task automatic test_case();
     string names[4] = '{"object", "extreme", "adversarial", "projector"};
+    occ_frame frame;
     poll_enable = 1;
     foreach (names[i])
-      run_case(names[i]);
+      run_case(names[i], frame);
+
+    // the metal revision's own case
+    run_case("double_fail", frame);
+    if (frame != null)
+      foreach (frame.rule_moves[from, lane])
+        if (frame.rule_moves[from][lane] == 0)
+          fail($sformatf("case double_fail: no pixel of lane %0d moves from class %0d to 3", lane, from + 1));
   endtask
 
   // WORKLOAD
@@ -1777,6 +1818,8 @@
     frame.add_object(120, -20, 150, 70, 200, 110);
     frame.add_object(40, 30, 100, 90, 130, 120);
     prepare(frame);
+    if (frame.rule_changed == 0)
+      fail("the workload has no pixel whose class the revision's rule changes");
 
     // reset values of every configuration register but CTRL
     queue_frame(frame);
