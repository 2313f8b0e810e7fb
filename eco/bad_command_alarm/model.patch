diff --git a/model/rcu_model.py b/model/rcu_model.py
index f68e1a3..c8924e3 100644
--- a/model/rcu_model.py
+++ b/model/rcu_model.py
@@ -182,6 +182,8 @@ class InputPacket:
         self.payload = []
         self.started = False
         self.consumed = 0
+        self.decoded = False
+        self.alarm_free = False
 
     @property
     def is_step(self):
@@ -193,10 +195,12 @@ class InputPacket:
 
 
 class OutputPacket:
-    def __init__(self, beats, track=None):
+    def __init__(self, beats, track=None, alarm_open=False, alarm_free=False):
         self.beats = beats
         self.track = track
         self.taken = 0
+        self.alarm_open = alarm_open                # a step's status bit 17 that a bad header may set
+        self.alarm_free = alarm_free
 
 
 class StepReport:
@@ -222,6 +226,8 @@ class RcuModel:
         self.checksums = [[0] * MEMORY_WORDS for _ in range(PARTITIONS)]
         self.state = [[0] * MEMORY_WORDS for _ in range(4)]
         self.expected = []
+        self.order_free = {}
+        self.unconfirmed = []
         self.packets_received = 0
         self.grant = None
         self.reports = []
@@ -310,8 +316,7 @@ class RcuModel:
         self.reports.append(report)
         old = [self.read_state(track, unit) for unit in range(UNITS)]
         if not (self.weights_loaded and self.checksums_loaded and self.scales_loaded):
-            # The alarm is always clear here, since only a core reset clears the loaded flags.
-            report.status = ST_NOT_CONFIGURED
+            report.status = ST_NOT_CONFIGURED | (ST_ALARM if self.alarm else 0)
             return report
         h = [pair[0] for pair in old]
         c = [pair[1] for pair in old]
@@ -367,7 +372,7 @@ class RcuModel:
 
     # OUTPUT PACKETS
 
-    def step_result(self, track, status):
+    def step_result(self, track, status, alarm_free=False):
         beats = [header(OP_STEP, RESULT_BEATS, track)]
         for beat in range(RESULT_BEATS):
             word = 0
@@ -376,7 +381,9 @@ class RcuModel:
                 word |= (h & 0xFFFF) << (16 * index)
             beats.append(word)
         beats.append(trailer(status))
-        return OutputPacket(beats, track)
+        # Only a step that runs reads the alarm after its header, and a set bit stays set.
+        alarm_open = not status & (ST_NOT_CONFIGURED | ST_ALARM)
+        return OutputPacket(beats, track, alarm_open, alarm_open and alarm_free)
 
     def unload_result(self, track):
         beats = [header(OP_STATE_UNLOAD, STATE_BEATS, track)]
@@ -389,7 +396,7 @@ class RcuModel:
 
     def error_report(self, bad_header):
         fields = ((bad_header >> 60) << 8) | (bad_header & 0x1F)
-        return OutputPacket([header(OP_ERROR, 0, fields), trailer(ST_BAD_COMMAND)])
+        return OutputPacket([header(OP_ERROR, 0, fields), trailer(ST_BAD_COMMAND | ST_ALARM)])
 
     # DECODER
 
@@ -446,7 +453,7 @@ class RcuModel:
         elif packet.opcode == OP_STEP:
             x = [signed(packet.payload[column // 8] >> (8 * (column % 8)), 8) for column in range(UNITS)]
             report = self.step(packet.track, x)
-            self.outgoing.append(self.step_result(packet.track, report.status))
+            self.outgoing.append(self.step_result(packet.track, report.status, packet.alarm_free))
 
     def _settle(self):
         progress = True
@@ -454,6 +461,12 @@ class RcuModel:
             progress = False
             while self.incoming:
                 packet = self.incoming[0]
+                if not packet.decoded:
+                    # The decoder holds the header while the packet waits for its turn, and a bad
+                    # one sets the alarm from then on.
+                    packet.decoded = True
+                    if packet.bad:
+                        self.alarm = 1
                 if not packet.started:
                     if not self._may_start(packet):
                         break
@@ -476,6 +489,10 @@ class RcuModel:
                 if packet.taken == len(packet.beats):
                     self.outgoing.pop(0)
                     self.packets_received += 1
+                    if packet.alarm_open:
+                        self.unconfirmed.append((self.packets_received, len(self.expected) - 1))
+                        if packet.alarm_free:
+                            self.order_free[len(self.expected) - 1] = ST_ALARM
                 progress = True
 
     # PORT EVENTS
@@ -487,11 +504,24 @@ class RcuModel:
         elif self.incoming and not self.incoming[-1].complete:
             self.incoming[-1].payload.append(data)
         else:
-            self.incoming.append(InputPacket(data))
+            packet = InputPacket(data)
+            if packet.bad:
+                self._free_alarm_bits()
+            self.incoming.append(packet)
         self._settle()
         if self.unconsumed_beats() > FIFO_DEPTH:
             raise StimulusError("the input FIFO would stay full and stall the sender")
 
+    def _free_alarm_bits(self):
+        # A bad header that arrives after a step's header and before the receiver is known to have
+        # its result may or may not show in that result's status bit 17.
+        for packet in self.incoming:
+            packet.alarm_free = packet.alarm_free or packet.is_step
+        for packet in self.outgoing:
+            packet.alarm_free = packet.alarm_free or packet.alarm_open
+        for _, index in self.unconfirmed:
+            self.order_free[index] = ST_ALARM
+
     def unconsumed_beats(self):
         return sum(1 + len(packet.payload) for packet in self.incoming if not packet.started)
 
@@ -502,6 +532,7 @@ class RcuModel:
     def wait_out(self, count):
         if self.packets_received < count:
             raise StimulusError(f"only {self.packets_received} of {count} output packets can arrive")
+        self.unconfirmed = [entry for entry in self.unconfirmed if entry[0] > count]
 
     def pending_input(self):
         """Complete packets that were taken on pkt_in but not executed."""
@@ -516,6 +547,8 @@ class RcuModel:
         cut = self.cut_input()
         if cut is not None and not cut.bad and cut.opcode == OP_STATE_LOAD:
             raise StimulusError("a cut state load leaves its words undefined in this model")
+        # A reset meets a quiet unit, so every result that had been sent is with the receiver.
+        self.unconfirmed = []
         if core and fab:
             self._clear_core()
             self._clear_input()
diff --git a/model/test_model.py b/model/test_model.py
index 991c8a5..3ddc886 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -202,11 +202,99 @@ def test_bad_commands():
     send(model, [rcu.header(0x9, 2, 0x35)] + [rcu.state_unload(1)[0]] * 2)
     send(model, [rcu.header(rcu.OP_STEP, 5, 0x13)] + [0] * 5)
     send(model, rcu.state_unload(1))
+    bad = rcu.ST_BAD_COMMAND | rcu.ST_ALARM
     assert model.expected[:4] == [
-        (0xE << 60) | (0x9 << 8) | 0x15, rcu.trailer(rcu.ST_BAD_COMMAND),
-        (0xE << 60) | (0x7 << 8) | 0x13, rcu.trailer(rcu.ST_BAD_COMMAND)]
+        (0xE << 60) | (0x9 << 8) | 0x15, rcu.trailer(bad),
+        (0xE << 60) | (0x7 << 8) | 0x13, rcu.trailer(bad)]
     assert model.expected[4] == rcu.header(rcu.OP_STATE_UNLOAD, 32, 1)
     assert len(model.expected) == 4 + 34
+    assert model.alarm == 1
+
+
+# ALARM FROM BAD COMMANDS
+
+def test_bad_header_sets_alarm_while_waiting():
+    model = rcu.RcuModel()
+    model.ready(0)
+    send(model, rcu.state_unload(1))
+    model.beat(rcu.header(0x0, 1, 0))
+    assert model.alarm == 1 and len(model.expected) == 0
+    model.beat(0)
+    model.ready(UNLIMITED)
+    assert model.expected[-2:] == [rcu.header(rcu.OP_ERROR), rcu.trailer(rcu.ST_BAD_COMMAND | rcu.ST_ALARM)]
+
+
+def test_bad_header_behind_waiting_packet():
+    model = rcu.RcuModel()
+    model.ready(0)
+    send(model, rcu.state_unload(1))
+    send(model, rcu.state_unload(2))
+    model.beat(rcu.header(0xC, 0, 0))
+    assert model.alarm == 0
+    model.ready(UNLIMITED)
+    assert model.alarm == 1
+
+
+def test_resets_in_bad_payload():
+    model = rcu.RcuModel()
+    send(model, [rcu.header(0xA, 6, 0)] + [0] * 3)
+    assert model.alarm == 1
+    model.reset(core=False, fab=True)
+    assert model.alarm == 1 and model.expected == []
+    send(model, [rcu.header(0xA, 6, 0)] + [0] * 3)
+    model.reset(core=True, fab=False)
+    assert model.alarm == 0
+    send(model, [0] * 3)
+    assert model.alarm == 0 and model.expected == []
+    send(model, rcu.state_unload(0))
+    assert len(model.expected) == 34
+
+
+def test_wrong_length_configuration():
+    model = configured(empty_weights(), tolerance=4)
+    send(model, [rcu.header(rcu.OP_CONFIG, 1, 0x10001)] + [0])
+    assert model.alarm == 1
+    assert (model.cell_type, model.tolerance) == (LSTM, 4)
+    send(model, rcu.configuration(LSTM, 4, alarm_clear=True))
+    assert model.alarm == 0
+
+
+def test_clear_followed_by_bad_header():
+    model = rcu.RcuModel()
+    send(model, [rcu.header(0xF, 0, 0)])
+    send(model, rcu.configuration(LSTM, 0, alarm_clear=True) + [0])
+    assert model.alarm == 1
+    assert trailer_status(model) == rcu.ST_BAD_COMMAND | rcu.ST_ALARM
+
+
+def test_not_configured_step_keeps_alarm():
+    model = rcu.RcuModel()
+    send(model, [rcu.header(0x8, 0, 0)])
+    send(model, rcu.step_packet(1, [0] * 64))
+    assert trailer_status(model) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
+    send(model, rcu.configuration(LSTM, 0, alarm_clear=True))
+    send(model, rcu.step_packet(1, [0] * 64))
+    send(model, [rcu.header(0x8, 0, 0)])
+    assert model.expected[-3] == rcu.trailer(rcu.ST_NOT_CONFIGURED)
+    assert model.order_free == {}
+
+
+def test_alarm_bit_order_free():
+    model = configured(empty_weights(), tolerance=4)
+    send(model, rcu.step_packet(1, [0] * 64))
+    model.wait_out(1)
+    send(model, rcu.step_packet(2, [0] * 64))
+    model.ready(0)
+    send(model, rcu.step_packet(3, [0] * 64))
+    send(model, rcu.step_packet(4, [0] * 64))
+    send(model, [rcu.header(0x9, 0, 0)])
+    model.ready(UNLIMITED)
+    send(model, rcu.step_packet(5, [0] * 64))
+    trailers = [index for index, beat in enumerate(model.expected) if beat >> 60 == rcu.OP_TRAILER]
+    assert len(trailers) == 6
+    assert sorted(model.order_free) == trailers[1:4]
+    assert all(model.expected[index] & rcu.ST_ALARM == 0 for index in trailers[:4])
+    assert model.expected[trailers[5]] == rcu.trailer(rcu.ST_COMMITTED | rcu.ST_ALARM)
 
 
 def test_not_configured_step():
