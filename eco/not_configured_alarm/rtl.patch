diff --git a/rtl/rcu_config.sv b/rtl/rcu_config.sv
index 7b982e1..d0f3698 100644
--- a/rtl/rcu_config.sv
+++ b/rtl/rcu_config.sv
@@ -32,6 +32,7 @@ module rcu_config
   // ALARM
   input  logic alarm_set,
   input  logic bad_command,
+  input  logic unconfigured_step,
 
   output logic gru,
   output logic [7:0] tolerance,
@@ -75,12 +76,12 @@ module rcu_config
 
   // ALARM
   // A failed step and an alarm clear never meet, because a configuration packet waits until
-  // no step is in flight. A bad command never meets a clear either, since the decoder holds one
-  // packet at a time.
+  // no step is in flight. A bad command or a step that finds the unit unconfigured never meets a
+  // clear either, since the decoder holds one packet at a time.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       alarm <= 1'b0;
-    end else if (alarm_set || bad_command) begin
+    end else if (alarm_set || bad_command || unconfigured_step) begin
       alarm <= 1'b1;
     end else if (config_write && config_alarm_clear) begin
       alarm <= 1'b0;
diff --git a/rtl/rcu_decoder.sv b/rtl/rcu_decoder.sv
index d65d5df..e0c56b9 100644
--- a/rtl/rcu_decoder.sv
+++ b/rtl/rcu_decoder.sv
@@ -60,7 +60,8 @@ module rcu_decoder
   output logic [STATUS_WIDTH-1:0] job_status,
 
   // ALARM
-  output logic bad_command
+  output logic bad_command,
+  output logic unconfigured_step
 );
 
   localparam logic [1:0] KIND_RESULT = 2'd0;
@@ -273,4 +274,8 @@ module rcu_decoder
   // for its turn. TAKE_STEP never holds a bad header.
   assign bad_command = bad && (state != TAKE_HEADER);
 
+  // A step header taken while the unit is not configured sets it in the same states. A bad step
+  // header sets it anyway, so the term leaves bad alone.
+  assign unconfigured_step = (state != TAKE_HEADER) && (opcode == OP_STEP) && !configured;
+
 endmodule
diff --git a/rtl/rcu_top.sv b/rtl/rcu_top.sv
index f292ec5..e47dbed 100644
--- a/rtl/rcu_top.sv
+++ b/rtl/rcu_top.sv
@@ -122,6 +122,7 @@ module rcu_top
   logic [3:0] decoder_opcode;
   logic [STATUS_WIDTH-1:0] decoder_status;
   logic bad_command;
+  logic unconfigured_step;
 
   rcu_decoder u_decoder (
     .core_clk(core_clk),
@@ -166,7 +167,8 @@ module rcu_top
     .job_field(decoder_field),
     .job_opcode(decoder_opcode),
     .job_status(decoder_status),
-    .bad_command(bad_command)
+    .bad_command(bad_command),
+    .unconfigured_step(unconfigured_step)
   );
 
   // CONFIGURATION
@@ -200,6 +202,7 @@ module rcu_top
     .commit_track(drain_track),
     .alarm_set(alarm_set),
     .bad_command(bad_command),
+    .unconfigured_step(unconfigured_step),
     .gru(gru),
     .tolerance(tolerance),
     .configured(configured),
