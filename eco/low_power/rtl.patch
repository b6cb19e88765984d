diff -ruN a/rtl/bbf.v b/rtl/bbf.v
--- a/rtl/bbf.v	2026-12-24 09:07:29.538568189 +0000
+++ b/rtl/bbf.v	2026-12-24 09:07:49.187731809 +0000
@@ -77,6 +77,7 @@
   bbf_frontend u_frontend (
     .core_clk     (core_clk),
     .core_reset_n (core_reset_n),
+    .gate_test    (gate_test),
     .bm_trigger   (bm_trigger),
     .bm_arrival   (bm_arrival),
     .bm_compress  (bm_compress),
diff -ruN a/rtl/bbf_frontend.v b/rtl/bbf_frontend.v
--- a/rtl/bbf_frontend.v	2026-12-24 09:07:29.539903874 +0000
+++ b/rtl/bbf_frontend.v	2026-12-24 09:14:26.569429899 +0000
@@ -1,6 +1,7 @@
 module bbf_frontend (
   input                   core_clk,
   input                   core_reset_n,
+  input                   gate_test,
 
   input                   bm_trigger,
   input      [17:0]       bm_arrival,
@@ -17,8 +18,8 @@
   output reg [17:0]       arrival,
   output reg [17:0]       compress,
   output reg [15:0]       field_valid,
-  output reg [16*18-1:0]  field_i,
-  output reg [16*18-1:0]  field_q
+  output     [16*18-1:0]  field_i,
+  output     [16*18-1:0]  field_q
 );
 
   function [17:0] saturate;
@@ -149,16 +150,35 @@
       field_valid <= field_valid | (16'd1 << word_cavity);
   end
 
-  // each entry decoded with a constant index
-  integer cavity;
-
-  always @(posedge core_clk) begin
-    for (cavity = 0; cavity < 16; cavity = cavity + 1) begin
-      if (word_valid & (word_cavity == cavity)) begin
-        field_i[cavity*18 +: 18] <= saturate(error_i);
-        field_q[cavity*18 +: 18] <= saturate(error_q);
+  // Each cavity's entry is clocked only at the edge that loads it, through a clock
+  // gate of its own that test_mode and scan_en open (specification, Release 3.1).
+  genvar cavity;
+
+  generate
+    for (cavity = 0; cavity < 16; cavity = cavity + 1) begin : field_entries
+      wire       entry_load = word_valid & (word_cavity == 4'(cavity));
+      wire       entry_clk;
+      reg [17:0] entry_i;
+      reg [17:0] entry_q;
+
+      bbf_clock_gate entry_gate (
+        .clk         (core_clk),
+        .enable      (entry_load),
+        .test_enable (gate_test),
+        .gated_clk   (entry_clk)
+      );
+
+      // the load condition stays, so that an open gate in test mode loads nothing
+      always @(posedge entry_clk) begin
+        if (entry_load) begin
+          entry_i <= saturate(error_i);
+          entry_q <= saturate(error_q);
+        end
       end
+
+      assign field_i[cavity*18 +: 18] = entry_i;
+      assign field_q[cavity*18 +: 18] = entry_q;
     end
-  end
+  endgenerate
 
 endmodule
diff -ruN a/rtl/bbf_lane.v b/rtl/bbf_lane.v
--- a/rtl/bbf_lane.v	2026-12-24 09:07:29.540266674 +0000
+++ b/rtl/bbf_lane.v	2026-12-24 09:17:06.927266367 +0000
@@ -190,33 +190,95 @@
   always @(posedge lane_clk)
     memory_q <= memory_rdata;
 
-  // register files
-  reg [17:0] file_a [0:A_ENTRIES-1];
-  reg [17:0] file_b [0:B_ENTRIES-1];
-  reg [17:0] error_i;
-  reg [17:0] error_q;
-  reg [17:0] mantissa;
-  reg [3:0]  exponent;
-  reg [17:0] addend;
-  reg [17:0] detuning;
-  integer    entry;
-
-  always @(posedge lane_clk) begin
-    if (advance) begin
-      for (entry = 0; entry < A_ENTRIES; entry = entry + 1) begin
-        if (do_load && !word_load_file && word_load_index == entry[3:0])
-          file_a[entry] <= memory_q;
-        else if (do_writeback && !word_writeback_file && word_writeback_index == entry[3:0])
-          file_a[entry] <= result;
+  // register files and operand registers
+  // Each entry, the field error pair, the reciprocal and the detuning are clocked
+  // only at the edges that load them, each through a clock gate of its own on the
+  // lane clock (specification, Release 3.1). Each keeps its load condition, so that
+  // a gate that test_mode or scan_en opens loads nothing. Where a load and a
+  // write-back name the same entry, the load is taken.
+  wire [17:0] file_a [0:A_ENTRIES-1];
+  wire [17:0] file_b [0:B_ENTRIES-1];
+  reg  [17:0] error_i;
+  reg  [17:0] error_q;
+  reg  [17:0] mantissa;
+  reg  [3:0]  exponent;
+  reg  [17:0] addend;
+  reg  [17:0] detuning;
+  genvar      entry;
+
+  generate
+    for (entry = 0; entry < A_ENTRIES; entry = entry + 1) begin : file_a_entries
+      wire       load_hit = do_load && !word_load_file && word_load_index == 4'(entry);
+      wire       writeback_hit = do_writeback && !word_writeback_file && word_writeback_index == 4'(entry);
+      wire       entry_load = advance && (load_hit || writeback_hit);
+      wire       entry_clk;
+      reg [17:0] value;
+
+      bbf_clock_gate entry_gate (
+        .clk         (lane_clk),
+        .enable      (entry_load),
+        .test_enable (gate_test),
+        .gated_clk   (entry_clk)
+      );
+
+      always @(posedge entry_clk) begin
+        if (entry_load)
+          value <= load_hit ? memory_q : result;
       end
-      for (entry = 0; entry < B_ENTRIES; entry = entry + 1) begin
-        if (do_load && word_load_file && word_load_index == entry[3:0])
-          file_b[entry] <= memory_q;
-        else if (do_writeback && word_writeback_file && word_writeback_index == entry[3:0])
-          file_b[entry] <= result;
+
+      assign file_a[entry] = value;
+    end
+
+    for (entry = 0; entry < B_ENTRIES; entry = entry + 1) begin : file_b_entries
+      wire       load_hit = do_load && word_load_file && word_load_index == 4'(entry);
+      wire       writeback_hit = do_writeback && word_writeback_file && word_writeback_index == 4'(entry);
+      wire       entry_load = advance && (load_hit || writeback_hit);
+      wire       entry_clk;
+      reg [17:0] value;
+
+      bbf_clock_gate entry_gate (
+        .clk         (lane_clk),
+        .enable      (entry_load),
+        .test_enable (gate_test),
+        .gated_clk   (entry_clk)
+      );
+
+      always @(posedge entry_clk) begin
+        if (entry_load)
+          value <= load_hit ? memory_q : result;
       end
+
+      assign file_b[entry] = value;
     end
-  end
+  endgenerate
+
+  wire error_enable = advance && do_field;
+  wire capture_enable = advance && do_capture;
+  wire detuning_enable = advance && do_detuning;
+  wire error_clk;
+  wire capture_clk;
+  wire detuning_clk;
+
+  bbf_clock_gate error_gate (
+    .clk         (lane_clk),
+    .enable      (error_enable),
+    .test_enable (gate_test),
+    .gated_clk   (error_clk)
+  );
+
+  bbf_clock_gate capture_gate (
+    .clk         (lane_clk),
+    .enable      (capture_enable),
+    .test_enable (gate_test),
+    .gated_clk   (capture_clk)
+  );
+
+  bbf_clock_gate detuning_gate (
+    .clk         (lane_clk),
+    .enable      (detuning_enable),
+    .test_enable (gate_test),
+    .gated_clk   (detuning_clk)
+  );
 
   // register file b read ports
   function [17:0] file_b_entry(input [3:0] index);
@@ -259,17 +321,26 @@
     end
   end
 
-  always @(posedge lane_clk) begin
-    if (advance && do_field) begin
+  always @(posedge error_clk) begin
+    if (error_enable) begin
       error_i <= slot_i;
       error_q <= slot_q;
     end
-    if (advance && do_capture) begin
+  end
+
+  always @(posedge capture_clk) begin
+    if (capture_enable) begin
       mantissa <= recip_mantissa;
       exponent <= recip_exponent;
     end
-    if (advance && do_detuning)
+  end
+
+  always @(posedge detuning_clk) begin
+    if (detuning_enable)
       detuning <= result;
+  end
+
+  always @(posedge lane_clk) begin
     if (advance)
       addend <= word_addend_enable ? addend_entry : 18'd0;
   end
