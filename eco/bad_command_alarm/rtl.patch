diff --git a/rtl/rcu_config.sv b/rtl/rcu_config.sv
index ba11372..7b982e1 100644
--- a/rtl/rcu_config.sv
+++ b/rtl/rcu_config.sv
@@ -31,6 +31,7 @@ module rcu_config
 
   // ALARM
   input  logic alarm_set,
+  input  logic bad_command,
 
   output logic gru,
   output logic [7:0] tolerance,
@@ -74,11 +75,12 @@ module rcu_config
 
   // ALARM
   // A failed step and an alarm clear never meet, because a configuration packet waits until
-  // no step is in flight.
+  // no step is in flight. A bad command never meets a clear either, since the decoder holds one
+  // packet at a time.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       alarm <= 1'b0;
-    end else if (alarm_set) begin
+    end else if (alarm_set || bad_command) begin
       alarm <= 1'b1;
     end else if (config_write && config_alarm_clear) begin
       alarm <= 1'b0;
diff --git a/rtl/rcu_decoder.sv b/rtl/rcu_decoder.sv
index 148083f..d65d5df 100644
--- a/rtl/rcu_decoder.sv
+++ b/rtl/rcu_decoder.sv
@@ -57,7 +57,10 @@ module rcu_decoder
   output logic [1:0] job_kind,
   output logic [4:0] job_field,
   output logic [3:0] job_opcode,
-  output logic [STATUS_WIDTH-1:0] job_status
+  output logic [STATUS_WIDTH-1:0] job_status,
+
+  // ALARM
+  output logic bad_command
 );
 
   localparam logic [1:0] KIND_RESULT = 2'd0;
@@ -255,6 +258,7 @@ module rcu_decoder
     if (bad) begin
       job_kind = KIND_ERROR;
       job_status[ST_BAD_COMMAND] = 1'b1;
+      job_status[ST_ALARM] = 1'b1;
     end else if (opcode == OP_STEP) begin
       job_kind = KIND_RESULT;
       job_status[ST_NOT_CONFIGURED] = 1'b1;
@@ -264,4 +268,9 @@ module rcu_decoder
     end
   end
 
+  // ALARM
+  // A bad header sets the alarm from the cycle after the decoder takes it, also while it waits
+  // for its turn. TAKE_STEP never holds a bad header.
+  assign bad_command = bad && (state != TAKE_HEADER);
+
 endmodule
diff --git a/rtl/rcu_top.sv b/rtl/rcu_top.sv
index df7c9c6..f292ec5 100644
--- a/rtl/rcu_top.sv
+++ b/rtl/rcu_top.sv
@@ -121,6 +121,7 @@ module rcu_top
   logic [4:0] decoder_field;
   logic [3:0] decoder_opcode;
   logic [STATUS_WIDTH-1:0] decoder_status;
+  logic bad_command;
 
   rcu_decoder u_decoder (
     .core_clk(core_clk),
@@ -164,7 +165,8 @@ module rcu_top
     .job_kind(decoder_kind),
     .job_field(decoder_field),
     .job_opcode(decoder_opcode),
-    .job_status(decoder_status)
+    .job_status(decoder_status),
+    .bad_command(bad_command)
   );
 
   // CONFIGURATION
@@ -197,6 +199,7 @@ module rcu_top
     .commit_valid_set(commit_valid_set),
     .commit_track(drain_track),
     .alarm_set(alarm_set),
+    .bad_command(bad_command),
     .gru(gru),
     .tolerance(tolerance),
     .configured(configured),
