Release 1.2: the testbench checks SHARPNESS
--- a/tb/lmm_top_tb.sv
+++ b/tb/lmm_top_tb.sv
@@ -243,6 +243,11 @@
   longint ready_low_longest = 0;
   int results_checked = 0;
 
+  // SHARPNESS statistics over the whole run
+  int sharpness_nonzero_checked = 0;
+  int sharpness_zero_checked = 0;
+  int sharpness_masked = 0;
+
   // APB state
   bit apb_lock = 1'b0;
   real apb_last_edge = -1.0;
@@ -304,6 +309,8 @@
              jobs_refused);
     $display("[%0.1f ns] %s: seed %0d, %0d results checked against the model", $realtime, test_name,
              seed, results_checked);
+    $display("[%0.1f ns] %s: SHARPNESS checked nonzero in %0d results, zero in %0d, masked in %0d",
+             $realtime, test_name, sharpness_nonzero_checked, sharpness_zero_checked, sharpness_masked);
     $display("[%0.1f ns] %s: result_ready low in %0d of %0d cycles (%0.1f%%), longest low run %0d cycles",
              $realtime, test_name, ready_low_cycles, clk_cycles,
              clk_cycles > 0 ? 100.0 * ready_low_cycles / clk_cycles : 0.0, ready_low_longest);
@@ -466,6 +473,7 @@
     int cost;
     int sub_x;
     int sub_y;
+    int sharpness;
     logic [6:0] flags;
     if ($isunknown(word)) begin
       fail($sformatf("result %h has unknown bits", word));
@@ -476,14 +484,19 @@
     cost = word[44:32];
     sub_x = $signed(word[31:24]);
     sub_y = $signed(word[23:16]);
+    sharpness = word[15:8];
     flags = word[6:0];
-    if (word[15:7] != 0)
-      fail($sformatf("result %h has reserved bits set", word));
+    if (word[7] != 0)
+      fail($sformatf("result %h has reserved bit 7 set", word));
     if (flags[5] || flags[4]) begin
-      if (word[55:16] != 0 || flags[3:0] != 0)
+      if (word[55:8] != 0 || flags[3:0] != 0)
         fail($sformatf("unsearched result %h has search fields", word));
       return;
     end
+    if (flags[0] && flags[1] && sharpness != 0)
+      fail($sformatf("result %h on both search edges has SHARPNESS %0d, not 0", word, sharpness));
+    if (!(flags[0] && flags[1]) && sharpness == 0)
+      fail($sformatf("result %h off a search edge has SHARPNESS 0", word));
     if (dx >= engines || dy >= SEARCH_ROWS || cost > 6144)
       fail($sformatf("result %h is out of range", word));
     if (flags[0] != (dx == 0 || dx == engines - 1) || flags[1] != (dy == 0 || dy == SEARCH_ROWS - 1))
@@ -510,6 +523,12 @@
     expected = expected_word.pop_front();
     mask = expected_mask.pop_front();
     results_checked++;
+    if (mask[15:8] != 8'hFF)
+      sharpness_masked++;
+    else if (word[15:8] === expected[15:8] && expected[15:8] != 0)
+      sharpness_nonzero_checked++;
+    else if (word[15:8] === expected[15:8])
+      sharpness_zero_checked++;
     if (((word ^ expected) & mask) !== 64'd0)
       fail($sformatf("result %h, expected %h under mask %h (tag %h)", word, expected, mask, expected[63:56]));
     else
@@ -568,6 +587,15 @@
       $readmemh({directory, "/result.hex"}, result_memory, 0, result_count - 1);
       $readmemh({directory, "/mask.hex"}, mask_memory, 0, result_count - 1);
     end
+
+    // Check that each mask compares bit 7, and SHARPNESS wherever it compares COST
+    for (int index = 0; index < result_count; index++) begin
+      logic [63:0] mask;
+      mask = mask_memory[index];
+      if (mask[7] !== 1'b1 || mask[15:8] !== {8{&mask[44:32]}})
+        fail($sformatf("segment %s: mask %h of result %0d must compare bit 7, and SHARPNESS with COST",
+                       name, mask, index));
+    end
     strip_next = 0;
     patch_next = 0;
     result_next = 0;
@@ -967,12 +995,37 @@
   endtask
 
   // Origins, edges, out-of-range jobs, ties, plateaus and fits, then the
-  // winners of the up_neighbours segment
+  // winners of the up_neighbours segment and the branches of SHARPNESS
   task automatic test_search();
     start_bench("search");
     ready_mode = READY_HIGH;
     run_segment("search", 60000);
     run_segment("up_neighbours", 20000);
+    run_sharpness();
+  endtask
+
+  // Every branch of SHARPNESS, with result_ready high and then with random
+  // backpressure and stream gaps
+  task automatic run_sharpness();
+    int checked;
+    checked = sharpness_nonzero_checked;
+    ready_mode = READY_HIGH;
+    run_segment("sharpness", 60000);
+    ready_mode = READY_RANDOM;
+    ready_percent = 30;
+    patch_source.gap_percent = 20;
+    strip_source.gap_percent = 20;
+    run_segment("sharpness", 200000);
+    ready_mode = READY_HIGH;
+    patch_source.gap_percent = 0;
+    strip_source.gap_percent = 0;
+    note($sformatf("sharpness segment run twice, SHARPNESS checked nonzero in %0d results",
+                   sharpness_nonzero_checked - checked));
+  endtask
+
+  task automatic test_sharpness();
+    start_bench("sharpness");
+    run_sharpness();
   endtask
 
   // Early and late tlast on both streams
@@ -1914,6 +1967,7 @@
       "beat_landings": test_beat_landings();
       "up_neighbours": test_up_neighbours();
       "search": test_search();
+      "sharpness": test_sharpness();
       "frames": test_frames();
       "sequencing": test_sequencing();
       "core_reset": test_core_reset();
