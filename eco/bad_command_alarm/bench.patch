diff --git a/tb/rcu_port_monitor.sv b/tb/rcu_port_monitor.sv
index f71408c..c633f48 100644
--- a/tb/rcu_port_monitor.sv
+++ b/tb/rcu_port_monitor.sv
@@ -117,8 +117,8 @@ module rcu_port_monitor (
       fail($sformatf("step result trailer %h is committed with a failed check", data));
     else if (opcode == 4'h6 && status != '0)
       fail($sformatf("state unload trailer %h has status bits", data));
-    else if (opcode == 4'hE && status != 18'h04000)
-      fail($sformatf("error report trailer %h has other status than the bad-command bit", data));
+    else if (opcode == 4'hE && status != 18'h24000)
+      fail($sformatf("error report trailer %h has other status than the bad-command and alarm bits", data));
   endfunction
 
   // FABRIC EDGE CHECKS
diff --git a/tb/rcu_tb.sv b/tb/rcu_tb.sv
index 99effaa..4bd2113 100644
--- a/tb/rcu_tb.sv
+++ b/tb/rcu_tb.sv
@@ -21,6 +21,8 @@ module rcu_tb;
   localparam logic [7:0] CMD_MARK = 8'h06;
   localparam logic [7:0] CMD_RATE = 8'h07;
   localparam logic [7:0] CMD_ALARM = 8'h08;
+  localparam logic [7:0] CMD_ALARM_BY = 8'h09;
+  localparam logic [7:0] KIND_ALARM_FREE = 8'h02;   // beat with status bit 17 left free
   localparam logic [23:0] NO_LIMIT = 24'hFFFFFF;
 
   localparam int CORE = 1;
@@ -303,10 +305,16 @@ module rcu_tb;
   endtask
 
   function automatic void check_output(longint index, logic [63:0] data);
-    if (index >= expect_count)
+    logic [63:0] mask;
+    if (index >= expect_count) begin
       fail($sformatf("output beat %0d is beyond the %0d expected beats: seen %h", index, expect_count,
                      data));
-    else if (data !== expected[index][63:0])
+      return;
+    end
+    mask = '1;
+    if (expected[index][71:64] == KIND_ALARM_FREE)
+      mask[17] = 1'b0;
+    if ((data & mask) !== (expected[index][63:0] & mask))
       fail($sformatf("output beat %0d: expected %h, seen %h", index, expected[index][63:0], data));
   endfunction
 
@@ -458,7 +466,7 @@ module rcu_tb;
     stim_count = -1;
     for (int i = 0; i < STIM_WORDS; i++) begin
       code = stim[i][95:88];
-      if ($isunknown(stim[i]) || code > CMD_ALARM) begin
+      if ($isunknown(stim[i]) || code > CMD_ALARM_BY) begin
         fail($sformatf("%s line %0d is missing or not a command: %h", path, i + 1, stim[i]));
         end_run();
       end
@@ -485,7 +493,7 @@ module rcu_tb;
     $readmemh(path, expected);
     expect_count = -1;
     for (int i = 0; i < EXPECT_WORDS; i++) begin
-      if ($isunknown(expected[i]) || expected[i][71:64] > 8'h01) begin
+      if ($isunknown(expected[i]) || expected[i][71:64] > KIND_ALARM_FREE) begin
         fail($sformatf("%s line %0d is missing or not an expected beat: %h", path, i + 1, expected[i]));
         end_run();
       end
@@ -500,6 +508,22 @@ module rcu_tb;
     end
   endtask
 
+  // The alarm is sampled half a core period after the given count of core_clk edges that follow
+  // the fabric edge which took the last beat.
+  task automatic check_alarm_by(input int line, input int edges, input logic value);
+    longint when_ps;
+    when_ps = core_phase_ps + ((last_taken_ps - core_phase_ps) / core_period_ps + edges) * core_period_ps
+              + core_period_ps / 2;
+    if (edges < 1 || now_ps() > when_ps) begin
+      fail($sformatf("stim line %0d: alarm cannot be sampled %0d core edges after the last beat", line, edges));
+      return;
+    end
+    delay_until(when_ps);
+    if (alarm !== value)
+      fail($sformatf("stim line %0d: alarm is %b %0d core edges after the last beat, expected %b", line, alarm,
+                     edges, value));
+  endtask
+
   // STIMULUS PLAYER
   task automatic play_case(input int quiet_cycles);
     logic [95:0] word;
@@ -544,6 +568,8 @@ module rcu_tb;
         CMD_ALARM:
           if (alarm !== word[0])
             fail($sformatf("stim line %0d: alarm is %b, expected %b", pc + 1, alarm, word[0]));
+        CMD_ALARM_BY:
+          check_alarm_by(pc + 1, int'(argument), word[0]);
         default:
           fail($sformatf("stim line %0d: unknown command %h", pc + 1, word));
       endcase
