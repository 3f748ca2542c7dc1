--- a/tb/acq_engine_tb.sv
+++ b/tb/acq_engine_tb.sv
@@ -604,6 +604,9 @@
   // exactly 2 * (k2 - k1) cycles apart. The absolute nine-cycle latency from the partitions' output registers is
   // asserted inside the RTL, since the bench cannot see those registers.
   // Final record: equals the last update of the dwell's last block.
+  // CLIPPED: a clipped sum is written as 2^32 - 1 and later blocks cannot lower it, so a dwell whose plane stays
+  // below that value never clipped, and its updates and final record must carry 0. No run comes near full scale.
+  // A plane that reaches it is left to the model's words, because only the block sums decide the flag.
   // Plane: 512 words in lag order after the final record; running the peak rule over them gives the final record
   // and the last block's updates.
   // Throughput: with BLOCK = 1, block b is read out in pass b + 1 from a fixed cycle of that pass, so the lag-0
@@ -627,6 +630,8 @@
   int planes_checked = 0;
   int finals_received = 0;
   logic [63:0] last_final = 64'd0;
+  bit clipped_seen [0:255];
+  logic [63:0] clipped_update [0:255];
   longint last_second_value = 0;
 
   function automatic void report_reset();
@@ -641,6 +646,9 @@
     for (int i = 0; i < 8; i++) begin
       block_start_valid[i] = 1'b0;
     end
+    for (int i = 0; i < 256; i++) begin
+      clipped_seen[i] = 1'b0;
+    end
   endfunction
 
   function automatic void check_update(input logic [63:0] word);
@@ -648,8 +656,9 @@
     int lag;
     logic [63:0] previous;
     tag = word[61:51];
-    if (word[32]) begin
-      fail($sformatf("peak-update record %016h has bit 32 set", word));
+    if (word[32] && !clipped_seen[word[61:54]]) begin
+      clipped_seen[word[61:54]] = 1'b1;
+      clipped_update[word[61:54]] = word;
     end
     if (!block_open || tag != block_tag) begin
       if (int'(tag[10:3]) != final_dwell_expected) begin
@@ -713,9 +722,6 @@
     dwell = int'(word[61:54]);
     last_block = int'(word[53:51]);
     finals_received++;
-    if (word[32]) begin
-      fail($sformatf("final record %016h has bit 32 set", word));
-    end
     if (dwell != final_dwell_expected) begin
       fail($sformatf("final record of dwell %0d, expected dwell %0d", dwell, final_dwell_expected));
     end
@@ -801,6 +807,19 @@
     final_word = finals_waiting.pop_front();
     strict = finals_strict.pop_front();
     last_second_value = second;
+
+    // CLIPPED of the dwell's records
+    if (peak < longint'(32'hFFFF_FFFF)) begin
+      if (final_word[32]) begin
+        fail($sformatf("final record %016h of dwell %0d has CLIPPED set, but no sum of its plane is 2^32 - 1",
+                       final_word, plane_dwell));
+      end
+      if (clipped_seen[plane_dwell]) begin
+        fail($sformatf("update %016h of dwell %0d has CLIPPED set, but no sum of its plane is 2^32 - 1",
+                       clipped_update[plane_dwell], plane_dwell));
+      end
+    end
+    clipped_seen[plane_dwell] = 1'b0;
     if (int'(final_word[50:42]) != peak_lag || int'(final_word[41:33]) != second_lag ||
         longint'(final_word[31:0]) != peak) begin
       fail($sformatf("final record %016h of dwell %0d disagrees with its plane: peak %0d at lag %0d, second at lag %0d",
