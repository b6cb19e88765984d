diff --git a/rtl/bbf.v b/rtl/bbf.v
index e6c9e6e..0cf5bb7 100644
--- a/rtl/bbf.v
+++ b/rtl/bbf.v
@@ -153,6 +153,8 @@ module bbf #(
   wire [31:0]       hist_rdata;
   wire              outer_active;
   wire              observer_active;
+  wire              hold_amplitude;
+  wire              hold_phase;
   wire              freeze_active;
   wire [17:0]       ref_arrival;
   wire [17:0]       ref_compress;
@@ -203,6 +205,8 @@ module bbf #(
     .hist_rdata       (hist_rdata),
     .outer_active     (outer_active),
     .observer_active  (observer_active),
+    .hold_amplitude   (hold_amplitude),
+    .hold_phase       (hold_phase),
     .freeze_active    (freeze_active),
     .ref_arrival      (ref_arrival),
     .ref_compress     (ref_compress),
@@ -229,6 +233,8 @@ module bbf #(
     .gate_test        (gate_test),
     .trigger          (trigger),
     .outer_active     (outer_active),
+    .hold_amplitude   (hold_amplitude),
+    .hold_phase       (hold_phase),
     .arrival          (arrival),
     .compress         (compress),
     .ref_arrival      (ref_arrival),
diff --git a/rtl/bbf_outer.v b/rtl/bbf_outer.v
index 66fde62..4df5dc8 100644
--- a/rtl/bbf_outer.v
+++ b/rtl/bbf_outer.v
@@ -4,6 +4,8 @@ module bbf_outer (
   input         gate_test,
   input         trigger,
   input         outer_active,
+  input         hold_amplitude,
+  input         hold_phase,
   input  [17:0] arrival,
   input  [17:0] compress,
   input  [17:0] ref_arrival,
@@ -194,7 +196,7 @@ module bbf_outer (
   );
   // verilator lint_on PINCONNECTEMPTY
 
-  // integrators, clamped at edge 10
+  // integrators, clamped at edge 10; a held axis keeps its integrator and setpoint
   always @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       integrator_amplitude <= 48'd0;
@@ -203,8 +205,10 @@ module bbf_outer (
       integrator_amplitude <= 48'd0;
       integrator_phase <= 48'd0;
     end else if (step == 4'd9) begin
-      integrator_amplitude <= clamp(accumulator_amplitude, ilimit_amplitude);
-      integrator_phase <= clamp(accumulator_phase, ilimit_phase);
+      if (!hold_amplitude)
+        integrator_amplitude <= clamp(accumulator_amplitude, ilimit_amplitude);
+      if (!hold_phase)
+        integrator_phase <= clamp(accumulator_phase, ilimit_phase);
     end
   end
 
@@ -217,8 +221,10 @@ module bbf_outer (
       setpoint_amplitude <= 18'd0;
       setpoint_phase <= 18'd0;
     end else if (step == 4'd12) begin
-      setpoint_amplitude <= limit_output(window_amplitude, limit_amplitude);
-      setpoint_phase <= limit_output(window_phase, limit_phase);
+      if (!hold_amplitude)
+        setpoint_amplitude <= limit_output(window_amplitude, limit_amplitude);
+      if (!hold_phase)
+        setpoint_phase <= limit_output(window_phase, limit_phase);
     end
   end
 
diff --git a/rtl/bbf_regs.v b/rtl/bbf_regs.v
index 9211961..3e0df19 100644
--- a/rtl/bbf_regs.v
+++ b/rtl/bbf_regs.v
@@ -36,6 +36,8 @@ module bbf_regs (
 
   output                 outer_active,
   output                 observer_active,
+  output                 hold_amplitude,
+  output                 hold_phase,
   output reg             freeze_active,
   output     [17:0]      ref_arrival,
   output     [17:0]      ref_compress,
@@ -107,8 +109,8 @@ module bbf_regs (
   wire control_write = execute & command_write & control_space;
 
   // configuration and status
-  reg [1:0]  enable_request;
-  reg [1:0]  enable_active;
+  reg [3:0]  enable_request;
+  reg [3:0]  enable_active;
   reg        commit_pending;
   reg        reset_seen;
   reg        overrun_seen;
@@ -117,8 +119,8 @@ module bbf_regs (
 
   always @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
-      enable_request <= 2'd0;
-      enable_active  <= 2'd0;
+      enable_request <= 4'd0;
+      enable_active  <= 4'd0;
       commit_pending <= 1'b0;
       reset_seen     <= 1'b1;
       overrun_seen   <= 1'b0;
@@ -132,7 +134,7 @@ module bbf_regs (
       end
 
       if (control_write & (control_index == 3'd0))
-        enable_request <= command_wdata[1:0];
+        enable_request <= command_wdata[3:0];
 
       if (control_write & (control_index == 3'd1))
         commit_pending <= 1'b1;
@@ -159,6 +161,8 @@ module bbf_regs (
 
   assign outer_active    = enable_active[0];
   assign observer_active = enable_active[1];
+  assign hold_amplitude  = enable_active[2];
+  assign hold_phase      = enable_active[3];
 
   // staged registers
   wire staged_write = execute & command_write & (outer_space | ref_space) & ~commit_pending;
@@ -243,7 +247,7 @@ module bbf_regs (
     register_data = 32'd0;
     if (control_space) begin
       case (control_index)
-        3'd0:    register_data = {22'd0, enable_active, 6'd0, enable_request};
+        3'd0:    register_data = {20'd0, enable_active, 4'd0, enable_request};
         3'd1:    register_data = {31'd0, commit_pending};
         3'd2:    register_data = {28'd0, bank, pass_busy, overrun_seen, reset_seen};
         3'd3:    register_data = {16'd0, recip_count};
