diff --git a/design.json b/design.json
index 46c282a..45bdd22 100644
--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=reset_fab",
       "+test=reset_random +seed=1",
       "+test=reset_random +seed=2",
-      "+test=scan_mode"
+      "+test=scan_mode",
+      "+test=bad_command"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 0369b17..387bc36 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -25,10 +25,15 @@ code   command   action
 0x06   MARK      time the next beat taken to the next output header, print ``FIGURE step_latency``
 0x07   RATE      time the next argument's count of result headers, print ``FIGURE step_cycles``
 0x08   ALARM     check that ``alarm`` equals data[0]
+0x09   ALARM_BY  check that ``alarm`` equals data[0] half a core cycle after the argument's count of
+                 ``core_clk`` edges that follow the fabric edge which took the last beat
 =====  ========  ==================================================================================
 
 Expected words have 72 bits: the kind in [71:64] and the data in [63:0]. Kind 0x01 is the next
 output beat, compared exactly in the order in which beats are taken, and kind 0x00 ends the list.
+Kind 0x02 is a step result's trailer whose status bit 17 is not compared, because a bad header
+arrived after the step's header and before the receiver was known to have the result, and the
+interface leaves the order of the two free there.
 
 Before every RESET the unit is left quiet: an IDLE of at least 40 fabric cycles, plus 700 for every
 step sent since all outputs were last received, so that every beat sent has been taken and every
@@ -63,6 +68,13 @@ case               content
                    header offered during the reset
 ``probe``          bad command, state load and unload, unload of a track never loaded, unconfigured step;
                    valid after both resets
+``bad_command``    the alarm of bad commands: a step header with length bit 59 flipped and then silence,
+                   the same packet cut by a fabric reset, each reset and both in a bad command's payload,
+                   a configuration of the wrong length with alarm clear on an unconfigured and a
+                   configured unit, unconfigured steps at both alarm values, a bad header behind a held
+                   result, an alarm clear followed at once by an all-zero beat, and a bad header while a
+                   step is in flight. ``alarm`` is timed at the port where the decoder takes the header
+                   at once
 ``scan_mode``      played with ``scan_mode`` = 1 and ``scan_en`` = 0: probe traffic, a core reset that clears
                    the loaded flags and a valid bit, a core reset and a fabric reset with an output packet on
                    offer, and both resets with a header offered. The testbench checks at each reset that
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 697e4ac..7a90a12 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -21,6 +21,10 @@ CMD_RESET = 0x05
 CMD_MARK = 0x06
 CMD_RATE = 0x07
 CMD_ALARM = 0x08
+CMD_ALARM_BY = 0x09
+
+KIND_BEAT = 0x01
+KIND_ALARM_FREE = 0x02
 
 TOLERANCE = rcu.tolerance_bound()
 
@@ -36,6 +40,10 @@ TOLERANCE = rcu.tolerance_bound()
 SETTLE_CYCLES = 40
 STEP_SETTLE_CYCLES = 700
 
+# Core cycles from the last beat on pkt_in to alarm at the port, for a bad header that the decoder
+# takes at once.
+ALARM_EDGES = 6
+
 
 class Case:
     def __init__(self, name, seed):
@@ -124,6 +132,15 @@ class Case:
         assert self.model.alarm == expected, f"{self.name}: model alarm is {self.model.alarm}"
         self.command(CMD_ALARM, 0, expected)
 
+    def alarm_by(self, expected, edges=ALARM_EDGES):
+        # Timed from the last beat, so nothing may wait in the input FIFO behind the decoder.
+        self.check_present()
+        model = self.model
+        assert self.stimulus[-1][0] == CMD_BEAT, f"{self.name}: timed alarm check without a beat before it"
+        assert all(packet.decoded for packet in model.incoming), f"{self.name}: a header waits behind another"
+        assert model.alarm == expected, f"{self.name}: model alarm is {model.alarm}"
+        self.command(CMD_ALARM_BY, edges, expected)
+
     def check_present(self):
         assert not self.present_next, "a RESET with a presented beat must be followed by a BEAT"
 
@@ -194,7 +211,8 @@ class Case:
         assert not model.incoming and not model.outgoing, f"{self.name}: unfinished traffic at the end"
         self.command(CMD_END)
         stim = [f"{code:02x}{argument:06x}{data & rcu.MASK64:016x}" for code, argument, data in self.stimulus]
-        expect = [f"01{data:016x}" for data in model.expected] + ["00" + "0" * 16]
+        kinds = [KIND_ALARM_FREE if index in model.order_free else KIND_BEAT for index in range(len(model.expected))]
+        expect = [f"{kind:02x}{data:016x}" for kind, data in zip(kinds, model.expected)] + ["00" + "0" * 16]
         (CASES / f"{self.name}.stim").write_text("\n".join(stim) + "\n")
         (CASES / f"{self.name}.expect").write_text("\n".join(expect) + "\n")
         return len(self.stimulus), len(model.expected)
@@ -391,8 +409,10 @@ def checks():
     for packet in bad_commands:
         case.send(packet)
         case.wait_out()
-        assert status_of(case) == rcu.ST_BAD_COMMAND
-        case.alarm(0)
+        assert status_of(case) == rcu.ST_BAD_COMMAND | rcu.ST_ALARM
+        case.alarm(1)
+        case.send(rcu.configuration(LSTM, TOLERANCE, alarm_clear=True))
+        case.sync_alarm(0)
 
     # a bad command after a failed check leaves the alarm alone
     case.send(rcu.checksum_load(0, 0, [case.model.checksums[0][0] ^ 1]))
@@ -812,8 +832,8 @@ def probe():
     case.send(rcu.state_unload(8))
     case.step(7)
     case.wait_out()
-    case.alarm(0)
-    assert status_of(case) == rcu.ST_NOT_CONFIGURED
+    case.alarm(1)
+    assert status_of(case) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
     return case
 
 
@@ -827,7 +847,7 @@ def scan_mode():
     case.send(rcu.state_unload(8))
     case.step(7)
     case.wait_out()
-    assert status_of(case) == rcu.ST_NOT_CONFIGURED
+    assert status_of(case) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
 
     # core reset clears the loaded flags and the valid bits
     case.load_state(9)
@@ -879,8 +899,128 @@ def scan_mode():
     return case
 
 
+def bad_command():
+    case = Case("bad_command", 1111)
+    case.alarm(0)
+
+    # step header with length bit 59 flipped, then silence and no report
+    case.beat(rcu.header(rcu.OP_STEP, rcu.STEP_BEATS | 0x800, 9))
+    case.alarm_by(1)
+    case.idle(400)
+
+    # the same packet cut by a fabric reset in its payload, then a good packet
+    case.send([0] * 100)
+    case.idle(SETTLE_CYCLES)
+    case.reset(core=False, fab=True)
+    case.alarm(1)
+    case.load_state(3)
+    case.send(rcu.state_unload(3))
+    case.wait_out()
+    case.alarm(1)
+
+    # each reset alone in a bad command's payload, then both
+    # The rest of the cut packet is zero words, which would be bad headers if they reached the decoder.
+    cut = [rcu.header(0xA, 6, 0x11)] + [0] * 6
+    case.idle(SETTLE_CYCLES)
+    case.reset(core=True)
+    case.alarm(0)
+    case.send(cut[:4])
+    case.idle(SETTLE_CYCLES)
+    case.reset(core=False, fab=True)
+    case.alarm(1)
+    case.send(cut[:4])
+    case.idle(SETTLE_CYCLES)
+    case.reset(core=True)
+    case.alarm(0)
+    case.send(cut[4:])
+    case.send(rcu.state_unload(3))
+    case.wait_out()
+    case.alarm(0)
+    case.send(cut[:4])
+    case.idle(SETTLE_CYCLES)
+    case.reset(core=True, fab=True)
+    case.alarm(0)
+    case.send(rcu.state_unload(3))
+    case.wait_out()
+    case.alarm(0)
+
+    # configuration of the wrong length with alarm clear, and steps of an unconfigured unit
+    case.beat(rcu.header(rcu.OP_CONFIG, 1, 0x10000 | (3 << 8) | GRU))
+    case.alarm_by(1)
+    case.beat(0)
+    case.wait_out()
+    assert status_of(case) == rcu.ST_BAD_COMMAND | rcu.ST_ALARM
+    case.alarm(1)
+    case.step(4)
+    case.wait_out()
+    assert status_of(case) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
+    case.alarm(1)
+    case.send(rcu.configuration(LSTM, TOLERANCE, alarm_clear=True))
+    case.sync_alarm(0)
+    case.step(4)
+    case.wait_out()
+    assert status_of(case) == rcu.ST_NOT_CONFIGURED
+    case.alarm(0)
+
+    # on a configured unit the same packet changes neither cell type nor tolerance
+    case.setup(LSTM)
+    case.load_state(1)
+    case.load_state(2)
+    case.wait_out()
+    case.alarm(0)
+    case.send([rcu.header(rcu.OP_CONFIG, 2, 0x10001)] + [0, 0])
+    case.step(1)
+    case.wait_out()
+    assert status_of(case) == rcu.ST_COMMITTED | rcu.ST_ALARM
+    case.alarm(1)
+
+    # bad header behind a held result
+    case.send(rcu.configuration(LSTM, TOLERANCE, alarm_clear=True))
+    case.sync_alarm(0)
+    case.ready(0)
+    case.step(2)
+    case.idle(STEP_SETTLE_CYCLES)
+    case.beat(rcu.header(0xD, 0, 0x16))
+    case.alarm_by(1)
+    case.idle(100)
+    case.ready(UNLIMITED)
+    case.wait_out()
+    beats = case.model.expected[-20:]
+    assert beats[0] == rcu.header(rcu.OP_STEP, rcu.RESULT_BEATS, 2) and beats[18] == rcu.header(rcu.OP_ERROR, 0, 0xD16)
+    assert status_of(case) == rcu.ST_BAD_COMMAND | rcu.ST_ALARM
+    case.alarm(1)
+
+    # alarm clear followed at once by an all-zero beat
+    # The decoder is still busy with the configuration when the zero beat arrives, and takes it in
+    # the cycle after the configuration's turn, one cycle later than from idle.
+    case.send(rcu.configuration(LSTM, TOLERANCE, alarm_clear=True) + [0])
+    case.alarm_by(1, ALARM_EDGES + 1)
+    case.wait_out()
+    assert status_of(case) == rcu.ST_BAD_COMMAND | rcu.ST_ALARM
+    case.alarm(1)
+
+    # bad header while a step is in flight; steps on either side of the window are exact
+    case.send(rcu.configuration(LSTM, TOLERANCE, alarm_clear=True))
+    case.sync_alarm(0)
+    case.step(1)
+    case.wait_out()
+    case.step(2)
+    case.idle(20)
+    case.beat(rcu.header(rcu.OP_STATE_UNLOAD, 1, 2))
+    case.alarm_by(1)
+    case.beat(0)
+    case.step(1)
+    case.wait_out()
+    case.alarm(1)
+    # trailers of the two step 1 results, the step 2 result and the error report between them
+    end = len(case.model.expected)
+    assert [end - back in case.model.order_free for back in (39, 21, 19, 1)] == [False, True, False, False]
+    assert all(committed(report) for report in case.model.reports[-3:])
+    return case
+
+
 SCENARIOS = [workload, gru, loads_between, checks, backpressure, saturation, reset_core, reset_fab, probe,
-             scan_mode]
+             scan_mode, bad_command]
 
 
 def main():
