diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,6 +15,12 @@
 ``G = min(E, U)`` that its row's budget grants, and counts the groups by
 ``E`` and the groups inside which a budget runs out (``0 < U < E``).
 
+Stepping B0 of the part adds the read-only registers OCCLUDED (0x2C) and
+UNRELIABLE (0x30). The model counts each frame pair's result bytes of class 1
+or 2 and of class 3, and the bench compares both registers with these counts
+after every frame pair, and with the last frame pair's counts while the next
+one runs.
+
 Field vectors come from a random generator of the bench's own, so a run sees
 the same stimulus in every simulator and at every seed of the simulator.
 
@@ -32,14 +38,14 @@
 and the macros' models, builds in ``/var/cache/crenel-occ/tb`` and prints the
 verdict and wall time of each run. ``DESIGN_JSON`` and ``TB_BUILD`` override
 the design file and the build folder. The level runs the patched copy of the
-script with its own design file (``make uhd-bench``), and ``BENCH_ROOT``
-then names the repository root. The simulator is started by the runner that ``tools/`` provides
-(``SIM_RUNNER`` overrides it). A run passes when its last line is
-``BENCH PASS``.
+script with its own design file (``make uhd-bench``, ``make b0-bench`` for
+stepping B0), and ``BENCH_ROOT`` then names the repository root. The
+simulator is started by the runner that ``tools/`` provides (``SIM_RUNNER``
+overrides it). A run passes when its last line is ``BENCH PASS``.
 
 Useful plusargs besides ``+test`` and ``+seed``: ``+trace_bus`` prints every
 register transfer and every frame pair start, and ``+max_cycles=N`` moves the
-watchdog (1.2M clk cycles, 4.0M for ``contention``, 4.5M for ``workload`` and
+watchdog (1.2M clk cycles, 7.0M for ``contention``, 4.5M for ``workload`` and
 2.0M for ``frame_1080p``).
 
 Runs
@@ -65,7 +71,10 @@
                      ``hsel``, ``htrans`` or ``hready``, ``CFG_PENDING``, ``CTRL.EN`` with the
                      core in reset, a configuration written during a frame pair (used from the
                      next one), frame end taken by ``irq`` on an idle bus, ``IRQ``
-                     write-one-to-clear and ``IRQ_EN``
+                     write-one-to-clear and ``IRQ_EN``. OCCLUDED and UNRELIABLE: reset value 0,
+                     offsets from 0x34 up unused, reads around a frame end with ``FRAMES``
+                     read before and after each (the counts must change with it), and writes
+                     of every size and byte lane that leave both as they are
 ``core_reset``       ``rst_n`` in mid-frame, in field intake, with ``occ_ready`` held, during a
                      configuration transfer, while idle and with ``test_mode`` set; beats are
                      offered from the first cycle after reset, the readies must stay low for
@@ -75,12 +84,16 @@
                      pulses with ``test_mode`` set that fall and rise between two ``clk``
                      edges, at and around the checker's row starts; each is followed by a
                      whole frame pair on a different field, and the readies must rise at
-                     exactly the reset latency
-``fabric_reset``     ``hresetn`` in mid-traffic with ``CTRL.EN`` set (the frame pair finishes,
-                     none follows), a write and a read in the first cycle after it, the reset
-                     values used by the core, ``hresetn`` at four phases of a configuration
-                     transfer, ``rst_n`` during a status transfer, ``hresetn`` during a status
-                     transfer
+                     exactly the reset latency. The first three resets read OCCLUDED and
+                     UNRELIABLE during the reset and from the first ``hclk`` cycle after it,
+                     and get the last frame pair's counts
+``fabric_reset``     ``hresetn`` in mid-traffic, first with OCCLUDED and UNRELIABLE read from
+                     its first cycle (0 until the frame pair's own counts arrive), then with
+                     ``CTRL.EN`` set (the frame pair finishes, none follows), a write and a read
+                     in the first cycle after it, the reset values used by the core,
+                     ``hresetn`` at four phases of a configuration transfer with the counts
+                     read first, ``rst_n`` during a status transfer, ``hresetn`` during a status
+                     transfer; after the last two the counts must match ``FRAMES``
 ``hold``             fields with vertical vectors of +31.5 and -32 px row to row, ``occ_ready``
                      held low for 6,000 cycles after a row starts and at the last rows while
                      the next frame pair is offered; each field stream paused for 20,000
@@ -99,23 +112,29 @@
                      rows' extra cycles, a small checker budget and zero budgets at 256 x 128.
                      Over these the model must find groups of one, two and three extra
                      rounds in the checker and the projectors, and budgets that run out inside
-                     groups of two and three. Last, a 3840 x 2160 frame pair with zero budgets
-                     whose ``DEGRADED`` and ``DROPPED`` exceed 22 bits
+                     groups of two and three. Then a 3840 x 2160 frame pair with zero budgets
+                     whose ``DEGRADED`` and ``DROPPED`` exceed 22 bits. Last, a pan of one
+                     pixel at 1024 x 80 and 3840 x 2160 with ``THR_FWD`` 0, ``THR_BWD`` 1023
+                     and ``HIT_MIN`` 255, which covers every pixel but the last column, so
+                     that OCCLUDED sets each of its bits 16 to 22 in one of the two
 ``case``             the six cases in ``tests/cases`` with this level's expected outputs
                      (``NAME.uhd.expected.hex``, whose first line holds the level's
                      ``DEGRADED`` and ``DROPPED``): the bench model against the files, and the
                      block against the files. ``double_fail`` must have pixels of every lane
                      that the revision's class rule moves from class 1 and from class 2 to
                      class 3. ``uhd_rows`` is 3840 x 96 and must spend the checker budget
-                     inside groups of two and three extra rounds and drop hits
+                     inside groups of two and three extra rounds and drop hits. The counts
+                     of stepping B0 (``NAME.b0.expected.hex``) must equal those of the
+                     expected classes
 ``workload``         one 3840 x 2160 frame pair on the reset configuration, every stream free,
                      ended by ``irq``; prints ``FIGURE frame_cycles`` (first field beat taken to
                      last class beat taken), checks every row against the 11,636-cycle slot and
                      the frame pair against 3.2M cycles; some pixels must change class under
-                     the revision's class rule
+                     the revision's class rule, and both counts must be nonzero
 ``frame_1080p``      the base's 1920 x 1080 workload on the reset configuration but for
                      ``FRAME_SIZE``; prints ``FIGURE frame_cycles_1080p`` and checks every row
-                     against the slot and the frame pair against the base's 1.6M cycles
+                     against the slot and the frame pair against the base's 1.6M cycles, with
+                     nonzero counts as for ``workload``
 ===================  ===========================================================================
 
 Every run also checks, on every cycle after the first reset:
@@ -130,6 +149,11 @@
 - ``FRAMES``, ``DEGRADED`` and ``DROPPED`` after every frame pair, and ``CYCLES`` within two
   cycles of the count from the readies rising to the last class beat
 - no frame pair starts once ``CTRL.EN`` is cleared
+- OCCLUDED and UNRELIABLE after every frame pair (printed as ``pixel counts:``), and between
+  frame ends, where each poll reads them between two reads of ``FRAMES`` and checks them only
+  if both give the same. The workloads, which do not poll, read them as the frame pair starts
+  and half way through it. The reads checked and those that were wrong are printed at the end
+  (``pixel count registers:``).
 - the pixels whose class the revision's rule changes against the old rule are counted and printed
   (``class rule:``). A beat that differs from the model only in such pixels, each with its old
   class, does not end the run early. It is counted, and the run fails at its end.
@@ -184,6 +208,9 @@
 - The 11-cycle latency of the checker path, which the ports do not show; the
   RTL checks it with an assertion.
 - A write of 1 to ``IRQ.DONE`` in the cycle of a frame end.
+- That OCCLUDED and UNRELIABLE change in the very ``hclk`` cycle in which ``FRAMES`` does. Each
+  count read lies between two reads of ``FRAMES``, so a count that follows ``FRAMES`` by one
+  cycle passes.
 - The order of field bank requesters and of hit-map port A, except through
   the results.
 - ``LANES`` other than 4. The bench stops with an error if ``occ_pkg``
diff -ruN a/tb/occ_ref_pkg.sv b/tb/occ_ref_pkg.sv
--- a/tb/occ_ref_pkg.sv
+++ b/tb/occ_ref_pkg.sv
@@ -17,6 +17,8 @@
   localparam logic [11:0] REG_CYCLES = 12'h020;
   localparam logic [11:0] REG_DEGRADED = 12'h024;
   localparam logic [11:0] REG_DROPPED = 12'h028;
+  localparam logic [11:0] REG_OCCLUDED = 12'h02C;
+  localparam logic [11:0] REG_UNRELIABLE = 12'h030;
 
   // RESET VALUES
   localparam logic [31:0] RESET_FRAME_SIZE = 32'h010E_01E0;
@@ -131,6 +133,8 @@
     bit degraded_budget[];
     int degraded;
     int dropped;
+    int occluded;                          // pixels of class 1 or 2
+    int unreliable;                        // pixels of class 3, degraded ones among them
 
     // extra rounds and grants of each pixel group, index (y * width + x) / LANES
     byte unsigned group_extra[2][];
@@ -631,9 +635,20 @@
         saturated_blocks += (hits[0][i] == 255) + (hits[1][i] == 255);
       for (int i = 0; i < bh; i++)
         marked_rows += marked[0][i] + marked[1][i];
+      count_pixels();
       computed = 1;
     endfunction
 
+    // OCCLUDED and UNRELIABLE from the result bytes, as the block counts its output beats
+    function void count_pixels();
+      occluded = 0;
+      unreliable = 0;
+      foreach (result[i]) begin
+        occluded += result[i][1:0] inside {2'd1, 2'd2};
+        unreliable += result[i][1:0] == 2'd3;
+      end
+    endfunction
+
     function string summary();
       string text;
       text = $sformatf("%s %0dx%0d thr %0d/%0d hit_min %0d budget %0d/%0d: ", name, width, height, thr_fwd,
@@ -646,6 +661,7 @@
                               lane_counts(chk_cut), lane_counts(prj_cut[0]), lane_counts(prj_cut[1]), chk_short,
                               prj_short[0], prj_short[1])};
       text = {text, $sformatf("degraded %0d, dropped %0d, marked rows %0d, ", degraded, dropped, marked_rows)};
+      text = {text, $sformatf("occluded %0d, unreliable %0d, ", occluded, unreliable)};
       text = {text, $sformatf("merge A,B,A %0d/%0d (%0d/%0d with an extra round) A,-,-,A %0d/%0d (%0d/%0d), ",
                               merge_revisits[0], merge_revisits[1], merge_revisits_rounds[0],
                               merge_revisits_rounds[1], merge_gaps[0], merge_gaps[1], merge_gaps_rounds[0],
diff -ruN a/tb/occ_tb.sv b/tb/occ_tb.sv
--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -22,7 +22,7 @@
     if (!$value$plusargs("max_cycles=%d", max_cycles))
       case (test_name)
         "workload": max_cycles = 64'd4_500_000;
-        "contention": max_cycles = 64'd4_000_000;
+        "contention": max_cycles = 64'd7_000_000;
         "frame_1080p": max_cycles = 64'd2_000_000;
         default: max_cycles = 64'd1_200_000;
       endcase
@@ -118,6 +118,11 @@
   int rule_beats = 0;
   int rule_pixels = 0;
 
+  // reads of OCCLUDED and UNRELIABLE checked, those that were wrong, and those of 0 against a count
+  int count_reads = 0;
+  int count_wrong = 0;
+  int count_zero = 0;
+
   function automatic void fail(string message);
     errors++;
     if (errors <= 25)
@@ -133,6 +138,8 @@
     if (rule_beats > 0)
       fail($sformatf("%0d class beats differ from the model in %0d pixels, each with its old rule's class",
                      rule_beats, rule_pixels));
+    $display("pixel count registers: %0d reads checked, %0d wrong, %0d of them 0 against a nonzero count",
+             count_reads, count_wrong, count_zero);
     if (errors == 0) begin
       $display("test %s seed %0d: all checks passed at clk cycle %0d", test_name, seed, cycle);
       $display("BENCH PASS");
@@ -549,6 +556,42 @@
       fail($sformatf("%s: register %03h read %08h, expected %08h", what, addr, got, want));
   endtask
 
+  // PIXEL COUNTS
+  // OCCLUDED and UNRELIABLE as the fabric side must hold them: the counts of the frame pair whose end
+  // transfer arrived last since hresetn, or 0.
+  int held_occluded = 0;
+  int held_unreliable = 0;
+
+  function automatic void check_count(string name, bit [31:0] got, int want, string when);
+    count_reads++;
+    if (got !== 32'(want)) begin
+      count_wrong++;
+      if (got === 32'd0 && want != 0)
+        count_zero++;
+      fail($sformatf("%s: %s read %0d, expected %0d", when, name, got, want));
+    end
+  endfunction
+
+  function automatic void check_counts(bit [31:0] occluded, bit [31:0] unreliable, string when);
+    check_count("OCCLUDED", occluded, held_occluded, when);
+    check_count("UNRELIABLE", unreliable, held_unreliable, when);
+  endfunction
+
+  // The end transfer of the last frame pair at the output has arrived, and its counts with it. The
+  // reads are checked only where they are known to come after it.
+  function automatic void take_counts(bit [31:0] frames, bit [31:0] occluded, bit [31:0] unreliable, string when,
+                                      bit reads_after = 1);
+    if (last_ended == null)
+      return;
+    held_occluded = last_ended.occluded;
+    held_unreliable = last_ended.unreliable;
+    if (!reads_after)
+      return;
+    $display("pixel counts: frame pair %0d (%s) occluded %0d unreliable %0d", frames, last_ended.name, occluded,
+             unreliable);
+    check_counts(occluded, unreliable, when);
+  endfunction
+
   // STATUS POLLER
   // Reads the frame count in the background and checks each frame pair's
   // figures as soon as its end transfer has arrived.
@@ -574,8 +617,11 @@
                      last_ended.name, cycles, span));
   endfunction
 
+  // The counts are checked only when FRAMES reads the same before and after them, since an end
+  // transfer between the two reads may or may not have reached them.
   initial begin : status_poller
     ahb_op_t ops[$];
+    bit steady;
     forever begin
       @(posedge hclk);
       if (poll_enable && !fabric_reset_active && hresetn === 1'b1) begin
@@ -584,18 +630,40 @@
         ops.push_back(op_read(REG_CYCLES));
         ops.push_back(op_read(REG_DEGRADED));
         ops.push_back(op_read(REG_DROPPED));
+        ops.push_back(op_read(REG_OCCLUDED));
+        ops.push_back(op_read(REG_UNRELIABLE));
+        ops.push_back(op_read(REG_FRAMES));
         ahb_run(ops);
+        steady = ops[6].rdata == ops[0].rdata;
         if (ops[0].rdata != 32'(frames_seen)) begin
           if (ops[0].rdata != 32'(frames_seen + 1))
             fail($sformatf("FRAMES went from %0d to %0d between two polls", frames_seen, ops[0].rdata));
           check_figures(ops[1].rdata, ops[2].rdata, ops[3].rdata, "status poll");
+          take_counts(ops[0].rdata, ops[4].rdata, ops[5].rdata, "status poll", steady);
           frames_seen = ops[0].rdata;
+        end else if (steady) begin
+          check_counts(ops[4].rdata, ops[5].rdata, "status poll between frame ends");
         end
         repeat (4) @(posedge hclk);
       end
     end
   end
 
+  // Stops the poller and waits until every posted transfer has finished.
+  task automatic quiet_bus();
+    poll_enable = 0;
+    @(posedge hclk);
+    wait_bus(bus.next_id);
+  endtask
+
+  task automatic expect_counts(string when);
+    ahb_op_t ops[$];
+    ops.push_back(op_read(REG_OCCLUDED));
+    ops.push_back(op_read(REG_UNRELIABLE));
+    ahb_run(ops);
+    check_counts(ops[0].rdata, ops[1].rdata, when);
+  endtask
+
   // Waits until the fabric side has counted every ended frame pair.
   task automatic wait_frames_counted(string when);
     bit [31:0] count;
@@ -621,10 +689,13 @@
     ops.push_back(op_read(REG_CYCLES));
     ops.push_back(op_read(REG_DEGRADED));
     ops.push_back(op_read(REG_DROPPED));
+    ops.push_back(op_read(REG_OCCLUDED));
+    ops.push_back(op_read(REG_UNRELIABLE));
     ahb_run(ops);
     if (ops[0].rdata != 32'(frames_since_hreset))
       fail($sformatf("%s: FRAMES %0d, expected %0d", when, ops[0].rdata, frames_since_hreset));
     check_figures(ops[1].rdata, ops[2].rdata, ops[3].rdata, when);
+    take_counts(ops[0].rdata, ops[4].rdata, ops[5].rdata, when);
   endtask
 
   // RESETS
@@ -639,6 +710,8 @@
     frames_seen = 0;
     frames_since_hreset = 0;
     ctrl_value = 0;
+    held_occluded = 0;
+    held_unreliable = 0;
   endtask
 
   task automatic fabric_reset_release(ref ahb_op_t ops[$], input int cycles_low);
@@ -654,6 +727,8 @@
       all.push_back(ops[i]);
     frames_seen = 0;
     frames_since_hreset = 0;
+    held_occluded = 0;
+    held_unreliable = 0;
     ahb_run(all);
     fabric_reset_active = 0;
     foreach (ops[i])
@@ -963,12 +1038,12 @@
     return {7'd0, 9'(bh), 7'd0, 9'(bw)};
   endfunction
 
-  task automatic expect_all(bit [31:0] values[11], string when);
+  task automatic expect_all(bit [31:0] values[13], string when);
     ahb_op_t ops[$];
-    for (int i = 0; i < 11; i++)
+    for (int i = 0; i < 13; i++)
       ops.push_back(op_read(12'(4 * i)));
     ahb_run(ops);
-    for (int i = 0; i < 11; i++)
+    for (int i = 0; i < 13; i++)
       if (i != 5 && ops[i].rdata !== values[i])
         fail($sformatf("%s: register %03h read %08h, expected %08h", when, 4 * i, ops[i].rdata, values[i]));
   endtask
@@ -984,8 +1059,114 @@
       fail($sformatf("%s: irq not %b after %0d hclk cycles", when, level, limit_cycles));
   endtask
 
+  // FRAMES is read before and after every read of OCCLUDED and UNRELIABLE, back to back, until the end
+  // transfer of the given frame pair has arrived. A count read after a FRAMES read that shows the end
+  // must be the new one, and one read before a FRAMES read that does not show it must be the old one.
+  // The transfers go out in chunks, each posted while the one before is still on the bus.
+  localparam int WATCH_CHUNKS = 400;
+
+  function automatic void watch_chunk(ref ahb_op_t ops[$]);
+    ops.delete();
+    for (int i = 0; i < 16; i++) begin
+      ops.push_back(op_read(REG_FRAMES));
+      ops.push_back(op_read(REG_OCCLUDED));
+      ops.push_back(op_read(REG_FRAMES));
+      ops.push_back(op_read(REG_UNRELIABLE));
+    end
+  endfunction
+
+  task automatic watch_frame_end(occ_frame frame);
+    ahb_op_t current[$];
+    ahb_op_t following[$];
+    bit [11:0] address[$];
+    bit [31:0] data[$];
+    bit [31:0] old_frames;
+    int done_current, done_following, chunks, want, old_value, new_value, moved;
+    bit ended, after_end, before_end;
+    string name;
+    watch_chunk(current);
+    done_current = bus.post_all(current);
+    ended = 0;
+    chunks = 0;
+    while (!ended && chunks < WATCH_CHUNKS) begin
+      watch_chunk(following);
+      done_following = bus.post_all(following);
+      wait_bus(done_current);
+      bus.collect(current);
+      foreach (current[i]) begin
+        address.push_back(current[i].addr);
+        data.push_back(current[i].rdata);
+      end
+      ended = data[data.size() - 2] != data[0];
+      current = following;
+      done_current = done_following;
+      chunks++;
+    end
+    wait_bus(done_current);
+    bus.collect(current);
+    foreach (current[i]) begin
+      address.push_back(current[i].addr);
+      data.push_back(current[i].rdata);
+    end
+    if (!ended) begin
+      fail($sformatf("%s: FRAMES still %0d after %0d reads", frame.name, data[0], data.size()));
+      return;
+    end
+
+    old_frames = data[0];
+    moved = -1;
+    for (int i = 0; i < data.size(); i += 2) begin
+      if (data[i] != old_frames && data[i] != old_frames + 1)
+        fail($sformatf("%s: FRAMES read %0d while the frame pair after %0d ended", frame.name, data[i],
+                       old_frames));
+      if (moved < 0 && data[i] == old_frames + 1)
+        moved = i;
+    end
+    $display("frame end watch: FRAMES moved between reads %0d and %0d of %0d, the %s read between", moved - 2, moved,
+             data.size(), address[moved - 1] == REG_OCCLUDED ? "OCCLUDED" : "UNRELIABLE");
+    for (int i = 1; i < data.size() - 1; i += 2) begin
+      name = address[i] == REG_OCCLUDED ? "OCCLUDED" : "UNRELIABLE";
+      old_value = address[i] == REG_OCCLUDED ? held_occluded : held_unreliable;
+      new_value = address[i] == REG_OCCLUDED ? frame.occluded : frame.unreliable;
+      after_end = data[i - 1] == old_frames + 1;
+      before_end = data[i + 1] == old_frames;
+      if (after_end)
+        want = new_value;
+      else if (before_end)
+        want = old_value;
+      else
+        want = data[i] == new_value ? new_value : old_value;
+      check_count(name, data[i], want, $sformatf("%s, read %0d of the frame end watch", frame.name, i));
+    end
+    held_occluded = frame.occluded;
+    held_unreliable = frame.unreliable;
+  endtask
+
+  // Writes to the read-only counts, of every size and lane, must leave them as they are.
+  task automatic write_counts();
+    ahb_op_t ops[$];
+    bit [11:0] lanes[7] = '{0, 1, 2, 3, 0, 2, 0};
+    bit [2:0] sizes[7] = '{0, 0, 0, 0, 1, 1, 2};
+    foreach (lanes[i]) begin
+      ops.delete();
+      ops.push_back(op_write(REG_OCCLUDED + lanes[i], 32'hFFFF_FFFF, sizes[i]));
+      ops.push_back(op_write(REG_UNRELIABLE + lanes[i], 32'hFFFF_FFFF, sizes[i]));
+      ops.push_back(op_read(REG_OCCLUDED));
+      ops.push_back(op_read(REG_UNRELIABLE));
+      ops.push_back(op_write(REG_OCCLUDED + lanes[i], 32'h0000_0000, sizes[i]));
+      ops.push_back(op_write(REG_UNRELIABLE + lanes[i], 32'h0000_0000, sizes[i]));
+      ops.push_back(op_read(REG_OCCLUDED));
+      ops.push_back(op_read(REG_UNRELIABLE));
+      ahb_run(ops);
+      check_counts(ops[2].rdata, ops[3].rdata, $sformatf("after writes of ones at byte %0d, size %0d", lanes[i],
+                                                           sizes[i]));
+      check_counts(ops[6].rdata, ops[7].rdata, $sformatf("after writes of zeros at byte %0d, size %0d", lanes[i],
+                                                           sizes[i]));
+    end
+  endtask
+
   task automatic test_registers();
-    bit [31:0] values[11];
+    bit [31:0] values[13];
     bit [31:0] value;
     bit [31:0] status;
     bit seen;
@@ -994,14 +1175,14 @@
     occ_frame frame;
     occ_frame next;
     occ_random random;
-    bit [11:0] unused[6] = '{12'h02C, 12'h030, 12'h0FC, 12'h100, 12'h7FC, 12'hFFC};
+    bit [11:0] unused[6] = '{12'h034, 12'h038, 12'h0FC, 12'h100, 12'h7FC, 12'hFFC};
     int bw_values[12] = '{0, 7, 9, 13, 55, 240, 241, 255, 256, 479, 480, 511};
     int bh_values[10] = '{0, 7, 8, 9, 135, 255, 256, 270, 271, 511};
     random = new(seed);
     poll_enable = 0;
 
     // reset values
-    values = '{0, RESET_FRAME_SIZE, RESET_THRESH, RESET_HIT_MIN, RESET_BUDGET, 0, 0, 0, 0, 0, 0};
+    values = '{0, RESET_FRAME_SIZE, RESET_THRESH, RESET_HIT_MIN, RESET_BUDGET, 0, 0, 0, 0, 0, 0, 0, 0};
     expect_all(values, "reset value");
     reg_read(REG_STATUS, status);
     if (status[31:2] != 0 || status[0] != 0)
@@ -1058,12 +1239,12 @@
     checks.push_back(check_entry(REG_THRESH, 32'h0003_0004, 32'h0003_0004, 3'd5));
 
     // unused addresses and read-only registers
-    values = '{0, 32'h0008_00E0, 32'h0003_0004, 32'h42, 32'h0034_AB78, 0, 0, 0, 0, 0, 0};
+    values = '{0, 32'h0008_00E0, 32'h0003_0004, 32'h42, 32'h0034_AB78, 0, 0, 0, 0, 0, 0, 0, 0};
     foreach (unused[i]) begin
       expect_reg(unused[i], 0, "unused address");
       checks.push_back(check_entry(unused[i], 32'hFFFF_FFFF, 0));
     end
-    for (int i = 6; i < 11; i++)
+    for (int i = 6; i < 13; i++)
       checks.push_back(check_entry(12'(4 * i), 32'hFFFF_FFFF, 0));
     foreach (checks[i])
       write_then_read(checks[i].addr, checks[i].data, checks[i].want, checks[i].size);
@@ -1142,6 +1323,26 @@
     wait_frames_counted(frame.name);
     run_one(next, 0);
 
+    // counts around a frame end, then writes of every size to them
+    quiet_bus();
+    frame = new_frame("counts at a frame end", 16, 8);
+    frame.fill_object(-6, 2, 56, -10, 9, 2, 13, 5);
+    frame.set_config(6, 6, 8, 2400, 2400);
+    prepare(frame);
+    self_check(frame.occluded > 0 && frame.unreliable > 0 && frame.occluded != held_occluded
+               && frame.unreliable != held_unreliable,
+               "the frame pair at the frame end check must change both counts to nonzero values");
+    program_config(frame);
+    queue_frame(frame);
+    reg_write(REG_CTRL, 32'h1);
+    wait_started();
+    reg_write(REG_CTRL, 32'h0);
+    watch_frame_end(frame);
+    wait_output_drained(frame.name);
+    wait_frames_counted(frame.name);
+    check_status_now(frame.name);
+    write_counts();
+
     // frame end on an idle bus, taken by interrupt
     poll_enable = 0;
     bus_noise = 0;
@@ -1214,6 +1415,27 @@
     rst_n = 1'b1;
   endtask
 
+  // With the core in reset the counts must read as they were before it, and so they must in the first
+  // hclk cycles after rst_n rises, the register named first read in the very first.
+  task automatic release_core_reading_counts(bit occluded_first, string when);
+    ahb_op_t ops[$];
+    bit polling;
+    polling = poll_enable;
+    quiet_bus();
+    self_check((occluded_first ? held_occluded : held_unreliable) > 0,
+               {"no count held in the register read first after the core reset ", when});
+    expect_counts({"in core reset ", when});
+    ops.push_back(op_read(occluded_first ? REG_OCCLUDED : REG_UNRELIABLE));
+    ops.push_back(op_read(occluded_first ? REG_UNRELIABLE : REG_OCCLUDED));
+    release_core();
+    ahb_run(ops);
+    if (occluded_first)
+      check_counts(ops[0].rdata, ops[1].rdata, {"first hclk cycles after core reset ", when});
+    else
+      check_counts(ops[1].rdata, ops[0].rdata, {"first hclk cycles after core reset ", when});
+    poll_enable = polling;
+  endtask
+
   task automatic wait_started();
     longint base0, base1;
     base0 = field_accepted[0];
@@ -1298,12 +1520,13 @@
     again.fill_object(-10, 4, 60, -12, 5, 2, 11, 6);
     again.set_config(12, 9, 4, 2000, 1800);
     prepare(again);
+    run_one(frame.copy("before core reset"));
     program_config(frame);
     queue_frame(frame);
     reg_write(REG_CTRL, 32'h1);
     reset_core_when(frame.output_beats() * 2 / 5, 6, "in mid-frame");
     queue_frame(again);
-    release_core();
+    release_core_reading_counts(1, "in mid-frame");
     wait_started();
     reg_write(REG_CTRL, 32'h0);
     wait_output_drained(again.name);
@@ -1321,7 +1544,7 @@
       @(posedge clk);
     reset_core_when(0, 4, "in field intake");
     queue_frame(again);
-    release_core();
+    release_core_reading_counts(0, "in field intake");
     wait_started();
     reg_write(REG_CTRL, 32'h0);
     wait_output_drained(again.name);
@@ -1340,7 +1563,7 @@
     reset_core_when(frame.output_beats() / 3 + 1, 3, "with occ_ready low");
     out_hold_left = 0;
     queue_frame(again);
-    release_core();
+    release_core_reading_counts(0, "with occ_ready low");
     wait_started();
     reg_write(REG_CTRL, 32'h0);
     wait_output_drained(again.name);
@@ -1449,7 +1672,7 @@
     occ_frame next;
     occ_random random;
     ahb_op_t ops[$];
-    bit [31:0] values[11];
+    bit [31:0] values[13];
     bit [31:0] count;
     int counted;
     random = new(seed);
@@ -1460,6 +1683,28 @@
     frame.set_config(20, 12, 3, 1000, 900);
     run_one(frame);
 
+    // mid-traffic on the same configuration, with the counts read from its first cycle, which must
+    // be 0 until the frame pair's own arrive at its end; the configuration is then written again
+    frame = new_frame("counts across fabric reset", 16, 8);
+    frame.fill_object(-8, 2, 60, -12, 8, 3, 12, 6);
+    frame.set_config(20, 12, 3, 1000, 900);
+    prepare(frame);
+    self_check(held_occluded > 0 && held_unreliable > 0 && frame.occluded > 0 && frame.unreliable > 0,
+               "the counts before and across hresetn in mid-traffic must not be zero");
+    queue_frame(frame);
+    reg_write(REG_CTRL, 32'h1);
+    while (expect_beat < frame.output_beats() / 2 && expected.size() > 0)
+      @(posedge clk);
+    fabric_reset_assert();
+    ops.push_back(op_read(REG_OCCLUDED));
+    ops.push_back(op_read(REG_UNRELIABLE));
+    fabric_reset_release(ops, 2);
+    check_counts(ops[0].rdata, ops[1].rdata, "first hclk cycles after hresetn in mid-traffic");
+    wait_output_drained(frame.name);
+    wait_frames_counted(frame.name);
+    program_config(frame);
+    ops.delete();
+
     // mid-traffic with CTRL.EN still set, reads in its first cycles and no
     // write after it, so only the reset values can stop the next frame pair
     frame = new_frame("across fabric reset", 16, 8);
@@ -1477,7 +1722,7 @@
     if (ops[0].rdata !== 0 || ops[1].rdata !== RESET_THRESH)
       fail($sformatf("reads in the first cycles after hresetn: CTRL %08h THRESH %08h", ops[0].rdata,
                      ops[1].rdata));
-    values = '{0, RESET_FRAME_SIZE, RESET_THRESH, RESET_HIT_MIN, RESET_BUDGET, 0, 0, 0, 0, 0, 0};
+    values = '{0, RESET_FRAME_SIZE, RESET_THRESH, RESET_HIT_MIN, RESET_BUDGET, 0, 0, 0, 0, 0, 0, 0, 0};
     expect_all(values, "after fabric reset");
     wait_output_drained(frame.name);
     wait_frames_counted(frame.name);
@@ -1522,7 +1767,13 @@
       repeat (delay) @(posedge hclk);
       fabric_reset_assert();
       ops.delete();
+      ops.push_back(op_read(delay % 2 == 0 ? REG_OCCLUDED : REG_UNRELIABLE));
+      ops.push_back(op_read(delay % 2 == 0 ? REG_UNRELIABLE : REG_OCCLUDED));
       fabric_reset_release(ops, 2);
+      if (delay % 2 == 0)
+        check_counts(ops[0].rdata, ops[1].rdata, "first hclk cycles after hresetn in a configuration transfer");
+      else
+        check_counts(ops[1].rdata, ops[0].rdata, "first hclk cycles after hresetn in a configuration transfer");
       frame = new_frame($sformatf("defaults after hresetn in a transfer, delay %0d", delay), 8, 8);
       frame.fill_extreme(random);
       frame.set_config(8, 8, 1, RESET_CHK_BUDGET, RESET_PRJ_BUDGET);
@@ -1557,6 +1808,11 @@
     if (count != 32'(counted) && count != 32'(counted - 1))
       fail($sformatf("FRAMES %0d after a core reset in a status transfer, expected %0d or %0d", count,
                      counted - 1, counted));
+    if (count == 32'(counted)) begin
+      held_occluded = frame.occluded;
+      held_unreliable = frame.unreliable;
+    end
+    expect_counts($sformatf("after a core reset in a status transfer, FRAMES %0d", count));
     frames_since_hreset = count;
     frames_seen = count;
     poll_enable = 1;
@@ -1580,6 +1836,11 @@
     reg_read(REG_FRAMES, count);
     if (count > 1)
       fail($sformatf("FRAMES %0d after hresetn in a status transfer", count));
+    if (count == 1) begin
+      held_occluded = frame.occluded;
+      held_unreliable = frame.unreliable;
+    end
+    expect_counts($sformatf("after hresetn in a status transfer, FRAMES %0d", count));
     frames_since_hreset = count;
     frames_seen = count;
     poll_enable = 1;
@@ -1702,6 +1963,8 @@
     occ_random random;
     int counts[$];
     int chk_groups[LANES], prj_groups[LANES], chk_cut[LANES], prj_cut[LANES];
+    int pan_sizes[2][2] = '{'{128, 10}, '{MAX_BW, MAX_BH}};
+    bit [6:0] covered_bits = 0;
     bit every_row;
     longint limit;
     random = new(seed);
@@ -1798,6 +2061,25 @@
     self_check(frame.degraded >= 1 << 22 && frame.dropped >= 1 << 22,
                "the full frame must degrade and drop more than 22 bits hold");
     run_one(frame);
+
+    // A pan of one pixel in both fields fails every forward round trip at THR_FWD 0 and passes every
+    // backward one, so all pixels but the last column are covered. The two sizes take OCCLUDED
+    // through bit 16 and through bits 17 to 22.
+    foreach (pan_sizes[i]) begin
+      frame = new_frame($sformatf("covered %0dx%0d", 8 * pan_sizes[i][0], 8 * pan_sizes[i][1]), pan_sizes[i][0],
+                        pan_sizes[i][1]);
+      for (int by = 0; by < frame.bh; by++)
+        for (int bx = 0; bx < frame.bw; bx++) begin
+          frame.set_block(0, by, bx, 2, 0);
+          frame.set_block(1, by, bx, 2, 0);
+        end
+      frame.set_config(0, 1023, 255, RESET_CHK_BUDGET, RESET_PRJ_BUDGET);
+      prepare(frame);
+      covered_bits |= 7'(frame.occluded >> 16);
+      run_one(frame);
+    end
+    self_check(covered_bits == 7'h7F, $sformatf("the covered fields must set bits 16 to 22 of OCCLUDED, set %07b",
+                                                  covered_bits));
   endtask
 
   // CASES FROM THE PYTHON MODEL
@@ -1806,6 +2088,7 @@
   logic [32:0] case_config[16];
   logic [32:0] case_fields[CASE_FIELD_WORDS];
   logic [32:0] case_output[CASE_OUTPUT_WORDS];
+  logic [32:0] case_counts[3];
 
   task automatic run_case(string name, output occ_frame frame);
     string base;
@@ -1830,6 +2113,8 @@
       case_fields[i] = {1'b1, 32'd0};
     foreach (case_output[i])
       case_output[i] = {1'b1, 32'd0};
+    foreach (case_counts[i])
+      case_counts[i] = {1'b1, 32'd0};
     $readmemh({base, ".cfg"}, case_config);
     complete = 1;
     for (int i = 0; i < 9; i++)
@@ -1901,6 +2186,23 @@
           case_output[i][31:0];
     frame.degraded = file_degraded;
     frame.dropped = file_dropped;
+
+    // stepping B0's counts from the file against those of the expected classes
+    handle = $fopen({base, ".b0.expected.hex"}, "r");
+    if (handle == 0) begin
+      fail({"case file missing: ", base, ".b0.expected.hex"});
+      return;
+    end
+    $fclose(handle);
+    $readmemh({base, ".b0.expected.hex"}, case_counts);
+    if (case_counts[0][32] || case_counts[1][32] || !case_counts[2][32]) begin
+      fail({"case counts are not two words in ", base, ".b0.expected.hex"});
+      return;
+    end
+    frame.count_pixels();
+    if (case_counts[0][31:0] != 32'(frame.occluded) || case_counts[1][31:0] != 32'(frame.unreliable))
+      fail($sformatf("case %s: file has occluded %0d unreliable %0d, the expected classes give %0d and %0d", name,
+                     case_counts[0][31:0], case_counts[1][31:0], frame.occluded, frame.unreliable));
     run_one(frame);
   endtask
 
@@ -1935,6 +2237,9 @@
     prepare(frame);
     if (frame.rule_changed == 0)
       fail({frame.name, " has no pixel whose class the revision's rule changes"});
+    if (frame.occluded == 0 || frame.unreliable == 0)
+      fail($sformatf("%s has %0d occluded and %0d unreliable pixels, both must be counted", frame.name,
+                     frame.occluded, frame.unreliable));
     if (write_size) begin
       reg_write(REG_FRAME_SIZE, frame.frame_size_word());
       wait_config_done(frame.name);
@@ -1943,6 +2248,10 @@
     reg_write(REG_CTRL, 32'h3);
     wait_started();
     reg_write(REG_CTRL, 32'h2);
+    expect_counts({frame.name, " as it starts"});
+    while (expect_beat < frame.output_beats() / 2 && expected.size() > 0)
+      @(posedge hclk);
+    expect_counts({frame.name, " half way"});
     wait_irq(1, 2_000_000, {frame.name, " frame end"});
     if (expected.size() != 0)
       fail({"irq before the last class beat of ", frame.name});
