diff --git a/model/engine_model.py b/model/engine_model.py
index 8361664..e88c0e2 100755
--- a/model/engine_model.py
+++ b/model/engine_model.py
@@ -128,6 +128,7 @@ class Engine:
         self.step = [(0, 0)] * self.nc
 
         self.underrun = False
+        self.saturated = False
         self.dropped = 0
         self.framing = 0
         self.counted = 0
@@ -143,6 +144,8 @@ class Engine:
         elif address == ADDR_STATUS:
             if data & 1:
                 self.underrun = False
+            if data & 8:
+                self.saturated = False
         elif address == ADDR_DROPPED:
             self.dropped = 0
         elif address == ADDR_FRAMING:
@@ -164,7 +167,8 @@ class Engine:
             return self.weight_set
         if address == ADDR_STATUS:
             full = len(self.ring) == RING_POINTS
-            return int(self.underrun) | (int(self.primed) << 1) | (int(full) << 2) | (len(self.ring) << 16)
+            return (int(self.underrun) | (int(self.primed) << 1) | (int(full) << 2) | (int(self.saturated) << 3)
+                    | (len(self.ring) << 16))
         if address == ADDR_DROPPED:
             return self.dropped
         if address == ADDR_FRAMING:
@@ -284,7 +288,11 @@ class Engine:
                     part_im += product[1]
                 total_re += round_shift(part_re, 5)
                 total_im += round_shift(part_im, 5)
-            probes.append((sat16(round_shift(total_re, 6)), sat16(round_shift(total_im, 6))))
+            probe = (round_shift(total_re, 6), round_shift(total_im, 6))
+            limited = (sat16(probe[0]), sat16(probe[1]))
+            if limited != probe:
+                self.saturated = True
+            probes.append(limited)
         return probes
 
 
diff --git a/model/test_engine_model.py b/model/test_engine_model.py
index e10ce76..8554801 100644
--- a/model/test_engine_model.py
+++ b/model/test_engine_model.py
@@ -4,6 +4,8 @@ from engine_model import (ADDR_DELAY, ADDR_DROPPED, ADDR_FRAMING, ADDR_ID, ADDR_
                           ADDR_STATUS, ADDR_WEIGHT_SET, Engine, pack_weight, point_beats, round_shift, sat16,
                           weight_address)
 
+SATURATED = 1 << 3
+
 
 def send_point(engine, point, last_at=None):
     beats = point_beats(point, engine.clusters)
@@ -182,3 +184,50 @@ def test_latency_register():
     engine.reset()
     assert engine.read(ADDR_LATENCY) == 28
     assert engine.read(ADDR_LATENCY + 1) == 0
+
+
+def limiting_engine():
+    engine = Engine()
+    for k in range(16):
+        for c in range(engine.nc):
+            engine.write(weight_address(0, k, c), pack_weight((511, 0)))
+    engine.beat(0, True)
+    send_point(engine, flat_point(engine, (32767, 0)))
+    send_point(engine, flat_point(engine, (32767, 0)))
+    return engine
+
+
+def test_saturated_needs_a_limited_part():
+    engine = limiting_engine()
+
+    # -1368 comes to -32768 exactly, 1368 to 32768, one beyond the limit
+    assert engine.sample((-1368, 0))[0] == (-32768, 0)
+    assert not engine.read(ADDR_STATUS) & SATURATED
+    assert engine.sample((1368, 0))[0] == (32767, 0)
+    assert engine.read(ADDR_STATUS) & SATURATED
+
+
+def test_saturated_is_sticky_until_cleared():
+    engine = limiting_engine()
+    engine.sample((0, 2047))
+    engine.sample((10, 10))
+    assert engine.read(ADDR_STATUS) & SATURATED
+
+    # a write of 0 to bit 3 keeps it, and a write of 1 to bit 3 leaves UNDERRUN alone
+    assert engine.read(ADDR_STATUS) & 1
+    engine.write(ADDR_STATUS, 0xFFFF_FFF7)
+    assert engine.read(ADDR_STATUS) & (SATURATED | 1) == SATURATED
+    engine.sample((10, 10))
+    assert engine.read(ADDR_STATUS) & 1
+    engine.write(ADDR_STATUS, SATURATED)
+    assert engine.read(ADDR_STATUS) & (SATURATED | 1) == 1
+    engine.sample((10, 10))
+    assert not engine.read(ADDR_STATUS) & SATURATED
+
+
+def test_saturated_cleared_by_core_reset():
+    engine = limiting_engine()
+    engine.sample((2047, 0))
+    assert engine.read(ADDR_STATUS) & SATURATED
+    engine.reset()
+    assert engine.read(ADDR_STATUS) == 0
