diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 387bc36..b3e8d86 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -9,25 +9,28 @@ both read with ``$readmemh`` (one hex word a line, no comments).
 Stimulus words have 96 bits: the command in [95:88], an unsigned argument in [87:64] and the data in
 [63:0].
 
-=====  ========  ==================================================================================
-code   command   action
-=====  ========  ==================================================================================
-0x00   END       wait for every expected beat, check that no extra beat arrives, finish
-0x01   BEAT      send the data on ``pkt_in``, valid held until the beat is taken
-0x02   IDLE      hold ``pkt_in_valid`` low for the argument in ``fab_clk`` cycles
-0x03   WAIT_OUT  wait until the argument's count of output packets (trailers, from the case start)
-                 has arrived
-0x04   READY     take at most the argument's count of further output beats, then hold
-                 ``pkt_out_ready`` low (0xFFFFFF is no limit, the default)
-0x05   RESET     pulse ``core_rst_n`` (data[0]), ``fab_rst_n`` (data[1]) or both for the argument in
-                 ``fab_clk`` cycles (0 is the minimum length). With data[2] the next beat is offered
-                 while the reset is low. After a fabric reset the next beat is a header
-0x06   MARK      time the next beat taken to the next output header, print ``FIGURE step_latency``
-0x07   RATE      time the next argument's count of result headers, print ``FIGURE step_cycles``
-0x08   ALARM     check that ``alarm`` equals data[0]
-0x09   ALARM_BY  check that ``alarm`` equals data[0] half a core cycle after the argument's count of
-                 ``core_clk`` edges that follow the fabric edge which took the last beat
-=====  ========  ==================================================================================
+=====  ==========  ================================================================================
+code   command     action
+=====  ==========  ================================================================================
+0x00   END         wait for every expected beat, check that no extra beat arrives, finish
+0x01   BEAT        send the data on ``pkt_in``, valid held until the beat is taken
+0x02   IDLE        hold ``pkt_in_valid`` low for the argument in ``fab_clk`` cycles
+0x03   WAIT_OUT    wait until the argument's count of output packets (trailers, from the case start)
+                   has arrived
+0x04   READY       take at most the argument's count of further output beats, then hold
+                   ``pkt_out_ready`` low (0xFFFFFF is no limit, the default)
+0x05   RESET       pulse ``core_rst_n`` (data[0]), ``fab_rst_n`` (data[1]) or both for the argument in
+                   ``fab_clk`` cycles (0 is the minimum length). With data[2] the next beat is offered
+                   while the reset is low. After a fabric reset the next beat is a header
+0x06   MARK        time the next beat taken to the next output header, print ``FIGURE step_latency``
+0x07   RATE        time the next argument's count of result headers, print ``FIGURE step_cycles``
+0x08   ALARM       check that ``alarm`` equals data[0]
+0x09   ALARM_BY    check that ``alarm`` equals data[0] half a core cycle after the argument's count of
+                   ``core_clk`` edges that follow the fabric edge which took the last beat
+0x0A   ALARM_RISE  sample ``alarm`` as ALARM_BY does after each ``core_clk`` edge from the first on,
+                   check that it is low before edge argument[7:0] and rises at an edge from
+                   argument[7:0] to argument[15:8], and print that edge
+=====  ==========  ================================================================================
 
 Expected words have 72 bits: the kind in [71:64] and the data in [63:0]. Kind 0x01 is the next
 output beat, compared exactly in the order in which beats are taken, and kind 0x00 ends the list.
@@ -71,10 +74,12 @@ case               content
 ``bad_command``    the alarm of bad commands: a step header with length bit 59 flipped and then silence,
                    the same packet cut by a fabric reset, each reset and both in a bad command's payload,
                    a configuration of the wrong length with alarm clear on an unconfigured and a
-                   configured unit, unconfigured steps at both alarm values, a bad header behind a held
-                   result, an alarm clear followed at once by an all-zero beat, and a bad header while a
-                   step is in flight. ``alarm`` is timed at the port where the decoder takes the header
-                   at once
+                   configured unit, unconfigured steps that find the alarm set and clear, a passing and
+                   a failing step on a configured unit, a bad header behind a held result, an alarm clear
+                   followed at once by an all-zero beat, and a bad header while a step is in flight. Then
+                   the alarm of steps of an unconfigured unit after a core reset: a step behind an unload
+                   whose result is held, and a step cut in its payload by a fabric reset and by a core
+                   reset. ``alarm`` is timed at the port where the decoder takes the header at once
 ``scan_mode``      played with ``scan_mode`` = 1 and ``scan_en`` = 0: probe traffic, a core reset that clears
                    the loaded flags and a valid bit, a core reset and a fabric reset with an output packet on
                    offer, and both resets with a header offered. The testbench checks at each reset that
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 7a90a12..594ef0e 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -22,6 +22,7 @@ CMD_MARK = 0x06
 CMD_RATE = 0x07
 CMD_ALARM = 0x08
 CMD_ALARM_BY = 0x09
+CMD_ALARM_RISE = 0x0A
 
 KIND_BEAT = 0x01
 KIND_ALARM_FREE = 0x02
@@ -40,9 +41,10 @@ TOLERANCE = rcu.tolerance_bound()
 SETTLE_CYCLES = 40
 STEP_SETTLE_CYCLES = 700
 
-# Core cycles from the last beat on pkt_in to alarm at the port, for a bad header that the decoder
-# takes at once.
+# Core cycles from the last beat on pkt_in to alarm at the port, for a header that the decoder
+# takes at once. The alarm rises at one of the last two, depending on the phase of the clocks.
 ALARM_EDGES = 6
+ALARM_FIRST_EDGE = 5
 
 
 class Case:
@@ -55,6 +57,7 @@ class Case:
         self.synced = True
         self.steps_at_sync = 0
         self.present_next = False
+        self.alarm_before_beat = 0
 
     # STIMULUS COMMANDS
 
@@ -63,6 +66,7 @@ class Case:
 
     def beat(self, data):
         self.command(CMD_BEAT, 0, data)
+        self.alarm_before_beat = self.model.alarm
         self.model.beat(data)
         self.idle_cycles = 0
         self.synced = False
@@ -141,6 +145,15 @@ class Case:
         assert model.alarm == expected, f"{self.name}: model alarm is {model.alarm}"
         self.command(CMD_ALARM_BY, edges, expected)
 
+    def alarm_rise(self, first=ALARM_FIRST_EDGE, last=ALARM_EDGES):
+        # The last beat must raise the alarm, timed as for alarm_by.
+        self.check_present()
+        model = self.model
+        assert self.stimulus[-1][0] == CMD_BEAT, f"{self.name}: timed alarm rise without a beat before it"
+        assert all(packet.decoded for packet in model.incoming), f"{self.name}: a header waits behind another"
+        assert self.alarm_before_beat == 0 and model.alarm == 1, f"{self.name}: the last beat does not raise the alarm"
+        self.command(CMD_ALARM_RISE, first | (last << 8), 1)
+
     def check_present(self):
         assert not self.present_next, "a RESET with a presented beat must be followed by a BEAT"
 
@@ -265,7 +278,7 @@ def gru():
     case = Case("gru", 202)
     case.step(4)
     case.wait_out()
-    assert status_of(case) == rcu.ST_NOT_CONFIGURED
+    assert status_of(case) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
 
     case.setup(GRU, depth=3 * rcu.COLUMNS)
     for track in (0, 1, 2):
@@ -279,7 +292,7 @@ def gru():
     case.send(rcu.state_unload(0))
     case.send(rcu.state_unload(1))
     case.wait_out()
-    case.alarm(0)
+    case.alarm(1)
 
     reports = case.model.reports[1:]
     assert all(committed(report) for report in reports)
@@ -679,7 +692,7 @@ def reset_core():
     case.send(rcu.state_unload(1))
     case.step(1)
     case.wait_out()
-    assert status_of(case) == rcu.ST_NOT_CONFIGURED
+    assert status_of(case) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
     assert case.model.expected[-18:-1] == [rcu.header(rcu.OP_STEP, 16, 1)] + [0] * 16
 
     # cut output result, and a second result that is lost
@@ -862,7 +875,7 @@ def scan_mode():
     case.send(rcu.state_unload(9))
     case.step(9)
     case.wait_out()
-    assert status_of(case) == rcu.ST_NOT_CONFIGURED
+    assert status_of(case) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
 
     # core reset with an output packet on offer
     case.load_state(9)
@@ -894,8 +907,8 @@ def scan_mode():
     case.send(rcu.state_unload(11))
     case.step(11)
     case.wait_out()
-    case.alarm(0)
-    assert status_of(case) == rcu.ST_NOT_CONFIGURED
+    case.alarm(1)
+    assert status_of(case) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
     return case
 
 
@@ -959,15 +972,32 @@ def bad_command():
     case.sync_alarm(0)
     case.step(4)
     case.wait_out()
-    assert status_of(case) == rcu.ST_NOT_CONFIGURED
-    case.alarm(0)
+    assert status_of(case) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
+    assert not case.last_report().committed
+    case.alarm(1)
+    case.send(rcu.configuration(LSTM, TOLERANCE, alarm_clear=True))
+    case.sync_alarm(0)
 
-    # on a configured unit the same packet changes neither cell type nor tolerance
+    # steps that run: a pass leaves the alarm clear and a failed check sets it
     case.setup(LSTM)
     case.load_state(1)
     case.load_state(2)
     case.wait_out()
     case.alarm(0)
+    case.step(1)
+    case.wait_out()
+    assert status_of(case) == rcu.ST_COMMITTED
+    case.alarm(0)
+    case.send(rcu.checksum_load(0, 0, [case.model.checksums[0][0] ^ 1]))
+    case.step(2, [1] * 64)
+    case.wait_out()
+    assert status_of(case) == (1 << 0) | (1 << 4) | rcu.ST_ALARM
+    case.alarm(1)
+    case.fix_checksums(0, 0, 1)
+    case.send(rcu.configuration(LSTM, TOLERANCE, alarm_clear=True))
+    case.sync_alarm(0)
+
+    # on a configured unit the same packet changes neither cell type nor tolerance
     case.send([rcu.header(rcu.OP_CONFIG, 2, 0x10001)] + [0, 0])
     case.step(1)
     case.wait_out()
@@ -1016,6 +1046,54 @@ def bad_command():
     end = len(case.model.expected)
     assert [end - back in case.model.order_free for back in (39, 21, 19, 1)] == [False, True, False, False]
     assert all(committed(report) for report in case.model.reports[-3:])
+
+    # step of an unconfigured unit behind a held unload
+    # The step waits in the decoder for the unload's result to leave, and its header alone raises
+    # the alarm while the output is stalled.
+    case.idle(SETTLE_CYCLES)
+    case.reset(core=True)
+    case.alarm(0)
+    case.ready(0)
+    case.send(rcu.state_unload(6))
+    case.idle(20)
+    held = rcu.step_packet(7, case.random_x())
+    case.beat(held[0])
+    case.alarm_rise()
+    case.idle(20)
+    case.ready(UNLIMITED)
+    case.send(held[1:])
+    case.wait_out()
+    beats = case.model.expected[-52:]
+    assert beats[0] == rcu.header(rcu.OP_STATE_UNLOAD, 32, 6) and beats[34] == rcu.header(rcu.OP_STEP, 16, 7)
+    assert status_of(case) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
+    case.alarm(1)
+
+    # the same step cut in its payload by a fabric reset, then by a core reset
+    # The fabric reset leaves the alarm set and no result. The core reset clears it, and the rest of
+    # the cut packet is discarded.
+    case.send(rcu.configuration(LSTM, TOLERANCE, alarm_clear=True))
+    case.sync_alarm(0)
+    sent = len(case.model.expected)
+    cut = rcu.step_packet(8, case.random_x())
+    case.beat(cut[0])
+    case.alarm_rise()
+    case.send(cut[1:5])
+    case.idle(SETTLE_CYCLES)
+    case.reset(core=False, fab=True)
+    case.alarm(1)
+    case.send(rcu.state_unload(8))
+    case.wait_out()
+    case.alarm(1)
+    assert len(case.model.expected) == sent + 34
+    case.send(cut[:5])
+    case.idle(SETTLE_CYCLES)
+    case.reset(core=True)
+    case.alarm(0)
+    case.send(cut[5:])
+    case.send(rcu.state_unload(8))
+    case.wait_out()
+    case.alarm(0)
+    assert len(case.model.expected) == sent + 2 * 34
     return case
 
 
