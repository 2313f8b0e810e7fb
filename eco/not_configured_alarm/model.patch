diff --git a/model/rcu_model.py b/model/rcu_model.py
index c8924e3..3796315 100644
--- a/model/rcu_model.py
+++ b/model/rcu_model.py
@@ -251,6 +251,10 @@ class RcuModel:
         self.incoming = []
         self.discard = 0
 
+    @property
+    def configured(self):
+        return self.weights_loaded and self.checksums_loaded and self.scales_loaded
+
     # STATE MEMORY
 
     def read_state(self, track, unit):
@@ -315,7 +319,7 @@ class RcuModel:
         report = StepReport()
         self.reports.append(report)
         old = [self.read_state(track, unit) for unit in range(UNITS)]
-        if not (self.weights_loaded and self.checksums_loaded and self.scales_loaded):
+        if not self.configured:
             report.status = ST_NOT_CONFIGURED | (ST_ALARM if self.alarm else 0)
             return report
         h = [pair[0] for pair in old]
@@ -462,10 +466,10 @@ class RcuModel:
             while self.incoming:
                 packet = self.incoming[0]
                 if not packet.decoded:
-                    # The decoder holds the header while the packet waits for its turn, and a bad
-                    # one sets the alarm from then on.
+                    # The decoder holds the header while the packet waits for its turn. A bad one,
+                    # or a step that finds the unit unconfigured, sets the alarm from then on.
                     packet.decoded = True
-                    if packet.bad:
+                    if packet.bad or (packet.is_step and not self.configured):
                         self.alarm = 1
                 if not packet.started:
                     if not self._may_start(packet):
diff --git a/model/test_model.py b/model/test_model.py
index 3ddc886..844d6ca 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -267,15 +267,16 @@ def test_clear_followed_by_bad_header():
     assert trailer_status(model) == rcu.ST_BAD_COMMAND | rcu.ST_ALARM
 
 
-def test_not_configured_step_keeps_alarm():
+def test_not_configured_step_after_bad_command():
     model = rcu.RcuModel()
     send(model, [rcu.header(0x8, 0, 0)])
     send(model, rcu.step_packet(1, [0] * 64))
     assert trailer_status(model) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
     send(model, rcu.configuration(LSTM, 0, alarm_clear=True))
+    assert model.alarm == 0
     send(model, rcu.step_packet(1, [0] * 64))
     send(model, [rcu.header(0x8, 0, 0)])
-    assert model.expected[-3] == rcu.trailer(rcu.ST_NOT_CONFIGURED)
+    assert model.expected[-3] == rcu.trailer(rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM)
     assert model.order_free == {}
 
 
@@ -301,9 +302,53 @@ def test_not_configured_step():
     model = rcu.RcuModel()
     send(model, rcu.state_load(2, words_of([(77, 5)] * 64)))
     send(model, rcu.weight_load(0, 0, 0, [1]))
+    assert model.alarm == 0
     send(model, rcu.step_packet(2, [1] * 64))
-    assert trailer_status(model) == rcu.ST_NOT_CONFIGURED
+    assert trailer_status(model) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
     assert model.expected[-17] == 77 | (77 << 16) | (77 << 32) | (77 << 48)
+    assert model.alarm == 1
+    send(model, rcu.configuration(LSTM, 0, alarm_clear=True))
+    assert model.alarm == 0
+
+
+# ALARM FROM STEPS OF AN UNCONFIGURED UNIT
+
+def test_not_configured_step_header_sets_alarm():
+    model = rcu.RcuModel()
+    model.ready(0)
+    send(model, rcu.state_unload(1))
+    packet = rcu.step_packet(2, [0] * 64)
+    model.beat(packet[0])
+    assert model.alarm == 1 and model.expected == []
+    send(model, packet[1:])
+    model.ready(UNLIMITED)
+    assert model.expected[34] == rcu.header(rcu.OP_STEP, 16, 2)
+    assert trailer_status(model) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
+
+
+def test_resets_in_not_configured_step():
+    model = rcu.RcuModel()
+    packet = rcu.step_packet(3, [0] * 64)
+    send(model, packet[:4])
+    assert model.alarm == 1
+    model.reset(core=False, fab=True)
+    assert model.alarm == 1 and model.expected == []
+    send(model, packet[:4])
+    model.reset(core=True, fab=False)
+    assert model.alarm == 0
+    send(model, packet[4:])
+    assert model.alarm == 0 and model.expected == []
+    send(model, rcu.state_unload(3))
+    assert len(model.expected) == 34
+
+
+def test_steps_that_run_keep_alarm_rules():
+    model = configured(empty_weights(), tolerance=4)
+    send(model, rcu.step_packet(1, [0] * 64))
+    assert trailer_status(model) == rcu.ST_COMMITTED and model.alarm == 0
+    send(model, rcu.checksum_load(0, 0, [1]))
+    send(model, rcu.step_packet(1, [1] * 64))
+    assert trailer_status(model) == (1 << 0) | (1 << 4) | rcu.ST_ALARM and model.alarm == 1
 
 
 def test_partial_loads_wrap():
