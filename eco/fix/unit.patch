--- a/tests/unit/results/acq_results_tb.sv
+++ b/tests/unit/results/acq_results_tb.sv
@@ -4,9 +4,9 @@
   import acq_pkg::*;
 
   localparam realtime HALF_PERIOD = 4.8875ns;
-  localparam int MAX_READOUTS = 32;
+  localparam int MAX_READOUTS = 40;
   localparam int MAX_UPDATES = 8192;
-  localparam int MAX_FINALS = 16;
+  localparam int MAX_FINALS = 20;
   localparam int MAX_PLANE_WORDS = MAX_FINALS * LAGS;
   localparam longint READOUT_CYCLES = NRG_START + 2 * (LAGS - 1) + NRG_LATENCY + 8;
   localparam longint WATCHDOG_CYCLES = 200000;
@@ -130,6 +130,7 @@
   longint hold_cycles [MAX_READOUTS];
   longint arrival_cycle [MAX_READOUTS][LAGS];
   longint final_sent_cycle [MAX_FINALS];
+  logic final_sent_clipped [MAX_FINALS];
   int request_count = 0;
   int update_pointer = 0;
   int final_pointer = 0;
@@ -137,6 +138,8 @@
   int finals_created = 0;
   int updates_received = 0;
   int updates_timed = 0;
+  int clipped_updates = 0;
+  int clipped_finals = 0;
   bit finished = 1'b0;
 
   always @(posedge clk_core) begin
@@ -283,12 +286,17 @@
     return n;
   endfunction
 
+  // CLIPPED (bit 32) is left out of the search, so a wrong flag is reported as such and not as lost updates
+  function automatic logic [62:0] without_clipped(logic [63:0] word);
+    return {word[63:33], word[31:0]};
+  endfunction
+
   task automatic take_update(logic [63:0] word);
     int p;
     int ro;
     int lag;
     p = update_pointer;
-    while (p < update_count && updates[p] != word) begin
+    while (p < update_count && without_clipped(updates[p]) != without_clipped(word)) begin
       if (field_clean(int'(update_info[p][19:9]))) begin
         report_error($sformatf("update %0d (%h) of a clean readout lost", p, updates[p]));
       end
@@ -300,6 +308,11 @@
     end
     ro = int'(update_info[p][19:9]);
     lag = int'(update_info[p][8:0]);
+    if (word[32] != updates[p][32]) begin
+      report_error($sformatf("CLIPPED %0d on the update of lag %0d in dwell %0d block %0d, expected %0d", word[32], lag,
+                             word[61:54], word[53:51], updates[p][32]));
+    end
+    clipped_updates += int'(word[32]);
     if (field_clean(ro)) begin
       updates_timed++;
       if (cycle != arrival_cycle[ro][lag] + TOP_LATENCY) begin
@@ -333,14 +346,24 @@
         case (rpt_data[63:62])
           2'b01: take_update(rpt_data);
           2'b10: begin
-            if (final_pointer >= final_count || rpt_data != finals[final_pointer]) begin
+            if (final_pointer >= final_count
+                || without_clipped(rpt_data) != without_clipped(finals[final_pointer])) begin
               report_error($sformatf("final record %h", rpt_data));
             end else begin
               final_sent_cycle[final_pointer] = cycle;
+              final_sent_clipped[final_pointer] = rpt_data[32];
+              if (rpt_data[32] != finals[final_pointer][32]) begin
+                report_error($sformatf("CLIPPED %0d on the final record of dwell %0d, expected %0d", rpt_data[32],
+                                       rpt_data[61:54], finals[final_pointer][32]));
+              end
+              clipped_finals += int'(rpt_data[32]);
             end
             final_pointer++;
           end
           2'b11: begin
+            if (rpt_data[32]) begin
+              report_error($sformatf("plane word %h has bit 32 set", rpt_data));
+            end
             if (plane_pointer >= plane_count || rpt_data != planes[plane_pointer]) begin
               report_error($sformatf("plane word %h, expected %h", rpt_data, planes[plane_pointer]));
             end
@@ -437,7 +460,7 @@
 
     // a long stall keeps the final record through the next dwell's updates and holds the next final readout
     for (int i = 0; i + 1 < readout_count; i++) begin
-      if (field_mode(i) == 2'd1) begin
+      if (field_mode(i) == 2'd1 && field_last(i)) begin
         int f;
         int next_final;
         f = finals_before(i + 1) - 1;
@@ -448,13 +471,15 @@
         if (hold_cycles[next_final] == 0) begin
           report_error("final readout behind an undrained plane was not held");
         end
-        $display("stall: final record %0d sent %0d cycles after readout %0d ended, readout %0d held %0d cycles",
-                 f, final_sent_cycle[f] - done_cycle[i + 1], i + 1, next_final, hold_cycles[next_final]);
+        $display("stall: final %0d (CLIPPED %0d) sent %0d cycles after readout %0d ended, readout %0d held %0d cycles",
+                 f, final_sent_clipped[f], final_sent_cycle[f] - done_cycle[i + 1], i + 1, next_final,
+                 hold_cycles[next_final]);
       end
     end
 
     $display("received %0d of %0d updates (%0d timed), %0d finals, %0d plane words in %0d cycles",
              updates_received, update_count, updates_timed, final_pointer, plane_pointer, cycle);
+    $display("CLIPPED set on %0d updates and %0d finals", clipped_updates, clipped_finals);
     if (errors == 0) begin
       $display("PASS");
     end else begin
--- a/tests/unit/results/golden.py
+++ b/tests/unit/results/golden.py
@@ -55,6 +55,50 @@
     return energies
 
 
+def with_lag(energies, j0, r, k, l1c, l5):
+    # sets the energies that L5 lag k sums: (data, pilot) at its L1C lag and (I, Q) at k
+    j = l1c_lag(j0, r, k)
+    energies[0][j], energies[1][j] = l1c
+    energies[2][k], energies[3][k] = l5
+    return energies
+
+
+def clip_first_block_only(rng, block):
+    # lag 300 clips in block 0 and later blocks add zero to it, so it stays at 2^32 - 1 without clipping again
+    energies = random_energies(rng, 1 << 28)
+    if block == 0:
+        return with_lag(energies, 150, 2, 300, (energies[0][l1c_lag(150, 2, 300)], 0), (1 << 31, 1 << 31))
+    return with_lag(energies, 150, 2, 300, (0, 0), (0, 0))
+
+
+def clip_later_block_only(rng, block):
+    # lag 50 sums to exactly 2^32 - 1 in block 0, which is not a clip. Lag 200 clips in block 1.
+    energies = random_energies(rng, 1 << 28)
+    if block == 0:
+        return with_lag(energies, 20, 7, 50, (0, 0), (1 << 31, (1 << 31) - 1))
+    with_lag(energies, 20, 7, 50, (0, 0), (0, 0))
+    if block == 1:
+        return with_lag(energies, 20, 7, 200, (energies[0][l1c_lag(20, 7, 200)], 0), (1 << 31, 1 << 31))
+    return with_lag(energies, 20, 7, 200, (0, 0), (0, 0))
+
+
+def clip_at_lag(rng, k, l5):
+    energies = random_energies(rng, 1 << 28)
+    energies[2][k], energies[3][k] = l5
+    return energies
+
+
+def clip_without_update(rng, block):
+    # Lags 90 and 100 sum to exactly 2^32 - 1 and fill both places, so the clip at lag 101 moves neither and
+    # sets the flag behind the waiting update of lag 100.
+    energies = random_energies(rng, 1 << 28)
+    if block == 0:
+        with_lag(energies, 330, 3, 90, (0, 0), (1 << 31, (1 << 31) - 1))
+        with_lag(energies, 330, 3, 100, (0, 0), (1 << 31, (1 << 31) - 1))
+        energies[2][101], energies[3][101] = 1 << 31, 1 << 31
+    return energies
+
+
 def peak_example(block):
     # final sums: lag 200 = 14, lag 95 = 9, lag 100 = 5, every other lag at most 6. A tracker that does
     # not restart at each block would end with lag 200's own first-block sum (9) as second peak.
@@ -108,18 +152,36 @@
         modes=[READY_KEEP, READY_KEEP], gaps=[5, 0])
     # its last lag updates the peak in the cycle that the final record is made
     add(7, 1, 509, 8, 3, lambda b: ramp_energies(rng), modes=[READY_HIGH], gaps=[60])
+    # CLIPPED: only the first block clips, then only a later one, then only lag 511 of the last block with the
+    # next dwell's first readout right behind it
+    add(8, 3, 150, 2, 4, lambda b: clip_first_block_only(rng, b), gaps=[40, 0, 0])
+    add(9, 3, 20, 7, 8, lambda b: clip_later_block_only(rng, b), gaps=[40, 0, 0])
+    add(10, 2, 400, 1, 6, lambda b: clip_at_lag(rng, 511, (1 << 30, (1 << 30) * (b + 1))))
+    # two final records held by rpt_ready low across the next dwell's first block, the first one clipped and
+    # followed by a block that does not clip, the second one not clipped and followed by a clip at lag 0
+    add(11, 2, 3, 0, 1, lambda b: clip_at_lag(rng, 100, (1 << 30, 1 << 30)),
+        modes=[READY_HIGH, READY_LOW_FOR_HOLD], holds=[0, 2700], gaps=[0, 0])
+    add(12, 2, 260, 5, 11, lambda b: ramp_energies(rng) if b == 0 else random_energies(rng, 1 << 28),
+        modes=[READY_KEEP, READY_LOW_FOR_HOLD], holds=[0, 2700], gaps=[0, 0])
+    add(13, 2, 499, 9, 0, lambda b: clip_at_lag(rng, 0, (1 << 31, 1 << 31)) if b == 0
+        else with_lag(random_energies(rng, 1 << 28), 499, 9, 0, (0, 0), (0, 0)),
+        modes=[READY_KEEP, READY_KEEP], gaps=[0, 0])
+    # rpt_ready low from before an update until after a clip that gives none, the update still without CLIPPED
+    add(14, 2, 330, 3, 7, lambda b: clip_without_update(rng, b), modes=[READY_LOW_FOR_HOLD, READY_HIGH],
+        holds=[400, 0], gaps=[0, 40])
     # random back-pressure, and a last dwell with no successor
-    add(8, 3, 77, 4, 20, lambda b: ramp_energies(rng) if b == 0 else random_energies(rng, 1 << 29),
+    add(15, 3, 77, 4, 20, lambda b: ramp_energies(rng) if b == 0 else random_energies(rng, 1 << 29),
         modes=[READY_RANDOM, READY_RANDOM, READY_RANDOM], gaps=[0, 9, 0])
     return readouts
 
 
-def peak_record(kind, dwell, block, peak, second):
+def peak_record(kind, dwell, block, peak, second, clipped):
     word = kind << 62
     word |= dwell << 54
     word |= block << 51
     word |= peak[0] << 42
     word |= (second[0] if second else 0) << 33
+    word |= int(clipped) << 32
     word |= peak[1]
     return word
 
@@ -128,12 +190,15 @@
     planes = [[0] * LAGS, [0] * LAGS]
     accumulate = 0
     updates, finals, results, plane_words = [], [], [], []
+    clipped = False
     for index, ro in enumerate(readouts):
         e = ro["energies"]
         plane = planes[accumulate]
         peak = None
         second = None
         ro["saturates"] = False
+        if ro["first"]:
+            clipped = False
         for k in range(LAGS):
             j = l1c_lag(ro["j0"], ro["r"], k)
             total = e[0][j] + e[1][j] + e[2][k] + e[3][k]
@@ -141,6 +206,10 @@
             if value > FULL:
                 value = FULL
                 ro["saturates"] = True
+                first_clip = not clipped
+                clipped = True
+            else:
+                first_clip = False
             plane[k] = value
             changed = False
             if peak is None or value > peak[1]:
@@ -150,12 +219,15 @@
             elif second is None or value > second[1]:
                 second = (k, value)
                 changed = True
+            if first_clip and not changed:
+                ro["clip_without_update"] = True
             if changed:
-                updates.append((peak_record(1, ro["dwell"], ro["block"], peak, second), index, k))
+                updates.append((peak_record(1, ro["dwell"], ro["block"], peak, second, clipped), index, k))
         ro["peak"] = peak
         ro["second"] = second
+        ro["clipped"] = clipped
         if ro["last"]:
-            finals.append((peak_record(2, ro["dwell"], ro["block"], peak, second), index))
+            finals.append((peak_record(2, ro["dwell"], ro["block"], peak, second, clipped), index))
             results.append((peak, second, ro["dwell"]))
             for k in range(LAGS):
                 plane_words.append((3 << 62) | (ro["dwell"] << 54) | (k << 45) | plane[k])
@@ -185,6 +257,28 @@
     return second
 
 
+def check_clipped_scenario(readouts):
+    """Holds the scenario to the CLIPPED cases that the testbench must see."""
+    dwells = {}
+    for ro in readouts:
+        dwells.setdefault(ro["dwell"], []).append(ro["saturates"])
+    assert any(len(b) > 1 and b[0] and not any(b[1:]) for b in dwells.values())
+    assert any(not b[0] and any(b[1:-1]) and not b[-1] for b in dwells.values())
+
+    # a clip in the last block with the next dwell's first readout at once behind it
+    pairs = list(zip(readouts, readouts[1:]))
+    assert any(ro["last"] and ro["saturates"] and nxt["first"] and nxt["gap"] == 0 and ro["mode"] == READY_HIGH
+               for ro, nxt in pairs)
+
+    # held final records of either value, each followed by a first block that sets the flag the other way
+    held = [(ro["clipped"], nxt["clipped"]) for ro, nxt in pairs
+            if ro["last"] and ro["mode"] == READY_LOW_FOR_HOLD and nxt["first"] and not nxt["last"]]
+    assert (True, False) in held and (False, True) in held
+
+    # a first clip that gives no update while rpt_ready is low
+    assert any(ro.get("clip_without_update") and ro["mode"] == READY_LOW_FOR_HOLD for ro in readouts)
+
+
 def write(path, lines):
     path.write_text("".join(line + "\n" for line in lines))
 
@@ -200,6 +294,7 @@
     assert flawed_second(readouts, 3) == (200, 9)
     assert any(ro["saturates"] and ro["first"] for ro in readouts)
     assert any(ro["saturates"] and not ro["first"] for ro in readouts)
+    check_clipped_scenario(readouts)
 
     # a readout whose updates must all arrive, each exactly on time
     clean = []
@@ -238,8 +333,10 @@
         for peak, second, dwell in results])
     write(out / "planes.hex", [f"{w:016x}" for w in plane_words])
     write(out / "counts.hex", [f"{n:08x}" for n in (len(readouts), len(updates), len(finals), len(plane_words))])
-    print(f"golden: {len(readouts)} readouts, {len(updates)} updates, {len(finals)} finals, "
-          f"{len(plane_words)} plane words")
+    clipped_updates = sum((word >> 32) & 1 for word, _, _ in updates)
+    clipped_finals = sum((word >> 32) & 1 for word, _ in finals)
+    print(f"golden: {len(readouts)} readouts, {len(updates)} updates ({clipped_updates} CLIPPED), "
+          f"{len(finals)} finals ({clipped_finals} CLIPPED), {len(plane_words)} plane words")
 
 
 if __name__ == "__main__":
