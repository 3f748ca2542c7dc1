diff --git a/model/acq_model/engine.py b/model/acq_model/engine.py
index 7751799..e72a75d 100644
--- a/model/acq_model/engine.py
+++ b/model/acq_model/engine.py
@@ -44,10 +44,10 @@ def partition_address(index, register):
     return PARTITION_BASE + 0x20 * index + 4 * register
 
 
-def peak_word(kind, dwell, block, peak_lag, second_lag, value):
-    """Peak-update (01) or final (10) report word."""
+def peak_word(kind, dwell, block, peak_lag, second_lag, value, clipped=False):
+    """Peak-update (01) or final (10) report word, CLIPPED in bit 32."""
     return ((kind << 62) | ((dwell & 0xFF) << 54) | ((block & 7) << 51) | ((peak_lag & 0x1FF) << 42)
-            | ((second_lag & 0x1FF) << 33) | (value & 0xFFFFFFFF))
+            | ((second_lag & 0x1FF) << 33) | (int(clipped) << 32) | (value & 0xFFFFFFFF))
 
 
 def plane_word(dwell, lag, value):
@@ -62,7 +62,8 @@ def decode_word(word):
     if kind == TYPE_PLANE:
         fields["lag"] = (word >> 45) & 0x1FF
     else:
-        fields.update(block=(word >> 51) & 7, peak_lag=(word >> 42) & 0x1FF, second_lag=(word >> 33) & 0x1FF)
+        fields.update(block=(word >> 51) & 7, peak_lag=(word >> 42) & 0x1FF, second_lag=(word >> 33) & 0x1FF,
+                      clipped=(word >> 32) & 1)
     return fields
 
 
@@ -203,7 +204,7 @@ class Engine:
         dwell.plane = plane
         dwell.final = tracker
         self.report.append(peak_word(TYPE_FINAL, dwell.sequence, len(blocks) - 1, tracker.peak[0],
-                                     tracker.second[0], tracker.peak[1]))
+                                     tracker.second[0], tracker.peak[1], dwell.saturated))
         self.report.extend(plane_word(dwell.sequence, lag, int(plane[lag])) for lag in range(LAGS))
         if dwell.saturated:
             self.status |= SATURATED
@@ -224,7 +225,7 @@ class Engine:
             plane[lag] = total
             if tracker.update(lag, total):
                 self.report.append(peak_word(TYPE_PEAK, dwell.sequence, block_index, tracker.peak[0],
-                                             tracker.second[0], tracker.peak[1]))
+                                             tracker.second[0], tracker.peak[1], dwell.saturated))
         return tracker
 
     def read(self, address):
diff --git a/model/test_model.py b/model/test_model.py
index d2b2ce0..29b47e4 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -280,7 +280,10 @@ def report_words_and_mapping():
     """Report word fields round trip, and the combiner maps L5 lags with wrap-around."""
     word = engine.peak_word(engine.TYPE_FINAL, 200, 6, 511, 3, 0xDEADBEEF)
     fields = engine.decode_word(word)
-    assert fields == {"type": 2, "dwell": 200, "value": 0xDEADBEEF, "block": 6, "peak_lag": 511, "second_lag": 3}
+    assert fields == {"type": 2, "dwell": 200, "value": 0xDEADBEEF, "block": 6, "peak_lag": 511, "second_lag": 3,
+                      "clipped": 0}
+    assert engine.decode_word(engine.peak_word(engine.TYPE_PEAK, 1, 0, 2, 3, 4, True))["clipped"] == 1
+    assert (engine.plane_word(7, 300, (1 << 32) - 1) >> 32) & 1 == 0
     assert engine.decode_word(engine.plane_word(7, 300, 5))["lag"] == 300
     assert engine.l1c_lag(511, 510, 9) == 50 and engine.l1c_lag(0, 0, 9) == 0 and engine.l1c_lag(1, 0, 9) == 1
 
@@ -297,6 +300,37 @@ def surface_saturation():
     assert dwell.saturated and (plane == (1 << 32) - 1).all()
     # lag 0 takes the peak, lag 1 the second (equal sums never displace the peak)
     assert [engine.decode_word(word)["second_lag"] for word in model.report] == [0, 1]
+    assert all(engine.decode_word(word)["clipped"] for word in model.report)
+
+
+@check
+def clipped_flag():
+    """CLIPPED joins the update of the clipped sum, holds through later blocks and clears with a new dwell."""
+    model = engine.Engine(np.zeros(SNAPSHOT_RAW, dtype=np.int64))
+    ramp = np.arange(512, dtype=np.int64)
+    clipping = ramp.copy()
+    clipping[300] = (1 << 32) - 1
+    energies = [ramp, ramp, clipping, ramp]
+    for unit, values in zip(model.channels, energies):
+        unit.energies = lambda shift, values=values: values
+    plane = np.zeros(512, dtype=np.int64)
+    dwell = engine.Dwell(0, 2, 1, 0, 0, 0, [[0] * 8] * 4, [0] * 640)
+    model.readout(dwell, plane, 0, True)
+    words = [engine.decode_word(word) for word in model.report]
+    flags = [word["clipped"] for word in words if max(word["peak_lag"], word["second_lag"]) < 300]
+    assert len(flags) == 300 and not any(flags)
+    assert all(word["clipped"] for word in words[300:]) and words[300]["peak_lag"] == 300
+    # a later block that adds nothing keeps the flag
+    for values in energies:
+        values[:] = 0
+    model.report = []
+    model.readout(dwell, plane, 1, False)
+    assert model.report and all(engine.decode_word(word)["clipped"] for word in model.report)
+    # the next dwell starts clear
+    plane[:] = 0
+    model.report = []
+    model.readout(engine.Dwell(1, 1, 1, 0, 0, 0, [[0] * 8] * 4, [0] * 640), plane, 0, True)
+    assert model.report and not any(engine.decode_word(word)["clipped"] for word in model.report)
 
 
 @check
