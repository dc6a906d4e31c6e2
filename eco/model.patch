--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -147,6 +147,17 @@
     def apb_reset(self, cycles):
         self.commands.append(("apb_reset", cycles))
 
+    def out_ready(self, level):
+        self.commands.append(("out_ready", level))
+
+    def stall_pulse(self):
+        self.commands.append(("stall_pulse",))
+
+    def stall_sweep(self, trials):
+        # one sample for each trial
+        self.samples.extend(band_limited(self.rng, trials))
+        self.commands.append(("stall_sweep", trials))
+
 
 # CASES
 def workload():
@@ -626,8 +637,63 @@
     return case
 
 
+def output_stall():
+    case = Case("output_stall", 112)
+    case.start_times()
+    case.coefficient_set(0, 0x00B00000, delay_terms(6.3), frequency_terms(600.0))
+    case.coefficient_set(1, 0x00B00100, delay_terms(6.3), frequency_terms(-600.0))
+    case.strobe(0x00B00000)
+    case.idle(48)
+
+    # full-rate stream, then out_ready low with out_valid low
+    case.stream(band_limited(case.rng, 400))
+    case.drain()
+    case.read(txpc.STATUS_ADDRESS)
+    case.out_ready(0)
+    case.idle(200)
+    case.read(txpc.STATUS_ADDRESS)
+    case.out_ready(1)
+
+    # one-cycle stall, a write of 0 keeps the bit and a write of 1 clears it
+    case.write(txpc.STATUS_ADDRESS, 0xFFFFFFFF)
+    case.stream(band_limited(case.rng, 100))
+    case.stall_pulse()
+    case.drain()
+    case.read(txpc.STATUS_ADDRESS)
+    # a coefficient read whose word address is STATUS's must not show the flag
+    case.read(txpc.COEF_FIRST + 0x10)
+    case.write(txpc.STATUS_ADDRESS, 0xFFFFFFEF)
+    case.read(txpc.STATUS_ADDRESS)
+    case.write(txpc.STATUS_ADDRESS, 0x00000010)
+    case.read(txpc.STATUS_ADDRESS)
+
+    # stall edges against the command's capture
+    case.stall_sweep(40)
+    case.drain()
+
+    # APB reset alone with the bit set and the output held
+    case.out_ready(0)
+    case.stream(band_limited(case.rng, 300))
+    case.apb_reset(4)
+    case.read(txpc.STATUS_ADDRESS)
+    case.out_ready(1)
+    case.drain()
+
+    # core reset alone in mid-traffic
+    case.out_ready(0)
+    case.stream(band_limited(case.rng, 300))
+    case.core_reset(24)
+    case.read(txpc.STATUS_ADDRESS)
+    case.out_ready(1)
+    case.strobe(0x00B00100)
+    case.stream(band_limited(case.rng, 200))
+    case.drain()
+    case.read(txpc.STATUS_ADDRESS)
+    return case
+
+
 CASES = [workload, reload, idle_load, core_reset, apb_reset, latency, wrap, stalls, registers, slots,
-         random_traffic]
+         random_traffic, output_stall]
 
 
 # CHECKS
@@ -686,8 +752,8 @@
             lines.append(f"burst_strobe {command[1]:08x}")
         elif kind == "strobe":
             lines.append(f"strobe {command[1]:08x}")
-        elif kind == "drain":
-            lines.append("drain")
+        elif kind in ("drain", "stall_pulse"):
+            lines.append(kind)
         else:
             lines.append(f"{kind} {command[1]}")
     return lines
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -291,9 +291,9 @@
 def test_register_map():
     model = fresh_model()
     assert model.apb_read(txpc.ID_ADDRESS) == (txpc.ID_VALUE, True)
-    assert model.apb_read(txpc.REVISION_ADDRESS) == (0x0101, True)
+    assert model.apb_read(txpc.REVISION_ADDRESS) == (0x0102, True)
     assert model.apb_write(txpc.REVISION_ADDRESS, 0xFFFFFFFF)
-    assert model.apb_read(txpc.REVISION_ADDRESS | 3) == (0x0101, True)
+    assert model.apb_read(txpc.REVISION_ADDRESS | 3) == (0x0102, True)
     assert model.apb_read(0x00C) == (0, False)
     assert model.apb_read(0x4000) == (0, False)
     assert not model.apb_write(0x020, 1)
--- a/model/txpc_model.py
+++ b/model/txpc_model.py
@@ -17,7 +17,7 @@
 
 # REGISTERS
 ID_VALUE = 0x54585043
-REVISION_VALUE = 0x0101  # major 1, minor 1
+REVISION_VALUE = 0x0102  # major 1, minor 2
 ID_ADDRESS = 0x000
 BRIDGE_ADDRESS = 0x004
 REVISION_ADDRESS = 0x008
@@ -421,7 +421,7 @@
 
     for position, command in enumerate(commands):
         kind = command[0]
-        if kind == "samples":
+        if kind in ("samples", "stall_sweep"):
             for _ in range(command[1]):
                 when = max(now, next_sample)
                 while model.core.count - (model.core.window + 1) >= INPUT_CAPACITY:
@@ -440,6 +440,8 @@
             now = when + 1
         elif kind == "idle":
             now += command[1]
+        elif kind in ("out_ready", "stall_pulse"):
+            pass
         elif kind == "drain":
             advance(math.inf)
             drains.append((len(segments) - 1, len(segments[-1]), model.core.count))
