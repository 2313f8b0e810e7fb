diff --git a/tb/rcu_port_monitor.sv b/tb/rcu_port_monitor.sv
index c633f48..642b609 100644
--- a/tb/rcu_port_monitor.sv
+++ b/tb/rcu_port_monitor.sv
@@ -115,6 +115,8 @@ module rcu_port_monitor (
       fail($sformatf("trailer %h has the aborted bit although no core reset cut its packet", data));
     else if (opcode == 4'h7 && status[16] && status[13:0] != '0)
       fail($sformatf("step result trailer %h is committed with a failed check", data));
+    else if (opcode == 4'h7 && status[13] && !status[17])
+      fail($sformatf("step result trailer %h is not configured without the alarm bit", data));
     else if (opcode == 4'h6 && status != '0)
       fail($sformatf("state unload trailer %h has status bits", data));
     else if (opcode == 4'hE && status != 18'h24000)
diff --git a/tb/rcu_tb.sv b/tb/rcu_tb.sv
index 4bd2113..a73e3c2 100644
--- a/tb/rcu_tb.sv
+++ b/tb/rcu_tb.sv
@@ -22,6 +22,7 @@ module rcu_tb;
   localparam logic [7:0] CMD_RATE = 8'h07;
   localparam logic [7:0] CMD_ALARM = 8'h08;
   localparam logic [7:0] CMD_ALARM_BY = 8'h09;
+  localparam logic [7:0] CMD_ALARM_RISE = 8'h0A;
   localparam logic [7:0] KIND_ALARM_FREE = 8'h02;   // beat with status bit 17 left free
   localparam logic [23:0] NO_LIMIT = 24'hFFFFFF;
 
@@ -466,7 +467,7 @@ module rcu_tb;
     stim_count = -1;
     for (int i = 0; i < STIM_WORDS; i++) begin
       code = stim[i][95:88];
-      if ($isunknown(stim[i]) || code > CMD_ALARM_BY) begin
+      if ($isunknown(stim[i]) || code > CMD_ALARM_RISE) begin
         fail($sformatf("%s line %0d is missing or not a command: %h", path, i + 1, stim[i]));
         end_run();
       end
@@ -524,6 +525,33 @@ module rcu_tb;
                      edges, value));
   endtask
 
+  // The alarm is sampled as for ALARM_BY after each core_clk edge from the first on. It must be low
+  // before edge FIRST and rise at an edge from FIRST to LAST, which is printed.
+  task automatic check_alarm_rise(input int line, input int first, input int last);
+    longint edge_ps;
+    int rise;
+    edge_ps = core_phase_ps + ((last_taken_ps - core_phase_ps) / core_period_ps) * core_period_ps;
+    if (first < 2 || last < first || now_ps() > edge_ps + core_period_ps + core_period_ps / 2) begin
+      fail($sformatf("stim line %0d: the alarm rise cannot be timed from core edge %0d to %0d", line, first, last));
+      return;
+    end
+    rise = 0;
+    for (int count = 1; count <= last && rise == 0; count++) begin
+      delay_until(edge_ps + count * core_period_ps + core_period_ps / 2);
+      if (alarm === 1'b1)
+        rise = count;
+      else if (alarm !== 1'b0)
+        fail($sformatf("stim line %0d: alarm is %b %0d core edges after the last beat", line, alarm, count));
+    end
+    if (rise == 0)
+      fail($sformatf("stim line %0d: alarm is still low %0d core edges after the last beat", line, last));
+    else if (rise < first)
+      fail($sformatf("stim line %0d: alarm rose at core edge %0d after the last beat, before edge %0d", line, rise,
+                     first));
+    else
+      $display("%0.3f ns: stim line %0d: alarm rose at core edge %0d after the last beat", now_ns(), line, rise);
+  endtask
+
   // STIMULUS PLAYER
   task automatic play_case(input int quiet_cycles);
     logic [95:0] word;
@@ -570,6 +598,8 @@ module rcu_tb;
             fail($sformatf("stim line %0d: alarm is %b, expected %b", pc + 1, alarm, word[0]));
         CMD_ALARM_BY:
           check_alarm_by(pc + 1, int'(argument), word[0]);
+        CMD_ALARM_RISE:
+          check_alarm_rise(pc + 1, int'(argument[7:0]), int'(argument[15:8]));
         default:
           fail($sformatf("stim line %0d: unknown command %h", pc + 1, word));
       endcase
