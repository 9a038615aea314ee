--- a/model/engine_model.py
+++ b/model/engine_model.py
@@ -20,6 +20,7 @@
 ADDR_STATUS = 0x0003
 ADDR_DROPPED = 0x0004
 ADDR_FRAMING = 0x0005
+ADDR_LATENCY = 0x0006
 ADDR_DELAY = 0x0100
 ADDR_WEIGHT = 0x1000
 
@@ -168,6 +169,8 @@
             return self.dropped
         if address == ADDR_FRAMING:
             return self.framing
+        if address == ADDR_LATENCY:
+            return LATENCY & 0xFF
         if ADDR_DELAY <= address < ADDR_DELAY + self.nc:
             return self.delays[address - ADDR_DELAY]
         return 0
--- a/model/test_engine_model.py
+++ b/model/test_engine_model.py
@@ -1,7 +1,8 @@
 import pytest
 
-from engine_model import (ADDR_DELAY, ADDR_FRAMING, ADDR_INTERVAL, ADDR_STATUS, ADDR_WEIGHT_SET,
-                          Engine, pack_weight, point_beats, round_shift, sat16, weight_address)
+from engine_model import (ADDR_DELAY, ADDR_DROPPED, ADDR_FRAMING, ADDR_ID, ADDR_INTERVAL, ADDR_LATENCY,
+                          ADDR_STATUS, ADDR_WEIGHT_SET, Engine, pack_weight, point_beats, round_shift, sat16,
+                          weight_address)
 
 
 def send_point(engine, point, last_at=None):
@@ -162,3 +163,22 @@
     send_point(engine, [(4096, 0)] + [(0, 0)] * 11)
     seen = [engine.sample((64 * (n + 1), 0))[0][0] for n in range(4)]
     assert seen == [0] * delay + [n + 1 for n in range(4 - delay)]
+
+
+def test_latency_register():
+    engine = Engine()
+    engine.write(ADDR_INTERVAL, 4)
+    engine.write(ADDR_WEIGHT_SET, 9)
+    engine.write(ADDR_DELAY + 2, 300)
+    others = [ADDR_ID, ADDR_INTERVAL, ADDR_WEIGHT_SET, ADDR_STATUS, ADDR_DROPPED, ADDR_FRAMING, ADDR_DELAY + 2]
+    before = [engine.read(address) for address in others]
+    assert engine.read(ADDR_LATENCY) == 28
+
+    # read-only, and the same after a core reset
+    engine.write(ADDR_LATENCY, 0xFFFF_FFFF)
+    engine.write(ADDR_LATENCY, 0)
+    assert engine.read(ADDR_LATENCY) == 28
+    assert [engine.read(address) for address in others] == before
+    engine.reset()
+    assert engine.read(ADDR_LATENCY) == 28
+    assert engine.read(ADDR_LATENCY + 1) == 0
