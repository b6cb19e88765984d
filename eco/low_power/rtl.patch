diff --git a/rtl/bbf.v b/rtl/bbf.v
--- a/rtl/bbf.v
+++ b/rtl/bbf.v
@@ -77,6 +77,7 @@ module bbf #(
   bbf_frontend u_frontend (
     .core_clk     (core_clk),
     .core_reset_n (core_reset_n),
+    .gate_test    (gate_test),
     .bm_trigger   (bm_trigger),
     .bm_arrival   (bm_arrival),
     .bm_compress  (bm_compress),
diff --git a/rtl/bbf_frontend.v b/rtl/bbf_frontend.v
--- a/rtl/bbf_frontend.v
+++ b/rtl/bbf_frontend.v
@@ -1,6 +1,7 @@
 module bbf_frontend (
   input                   core_clk,
   input                   core_reset_n,
+  input                   gate_test,
 
   input                   bm_trigger,
   input      [17:0]       bm_arrival,
@@ -17,8 +18,8 @@ module bbf_frontend (
   output reg [17:0]       arrival,
   output reg [17:0]       compress,
   output reg [15:0]       field_valid,
-  output reg [16*18-1:0]  field_i,
-  output reg [16*18-1:0]  field_q
+  output     [16*18-1:0]  field_i,
+  output     [16*18-1:0]  field_q
 );
 
   function [17:0] saturate;
@@ -149,16 +150,35 @@ module bbf_frontend (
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
diff --git a/rtl/bbf_history.v b/rtl/bbf_history.v
--- a/rtl/bbf_history.v
+++ b/rtl/bbf_history.v
@@ -8,6 +8,8 @@ module bbf_history (
   input      [13:0] pass_bunch,
   input             history_on,
   input             pass_done,
+  input      [13:0] done_bunch,
+  input             done_history,
 
   input             send,
   input      [3:0]  send_cavity,
@@ -56,35 +58,52 @@ module bbf_history (
     end
   end
 
+  // est_valid drops as a reset is asserted. Its copy est_write enables the history
+  // memories, so a reset clears it at a clock edge, never between edges.
+  reg est_write;
+
+  always @(posedge clk) begin
+    if (!rst_n || trigger)
+      est_write <= 1'b0;
+    else
+      est_write <= (stall ? pending : send) && !stall_next;
+  end
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       newest_valid <= 1'b0;
       newest_bunch <= 14'd0;
-    end else if (pass_done && history_on) begin
+    end else if (pass_done && done_history) begin
       newest_valid <= 1'b1;
-      newest_bunch <= pass_bunch;
+      newest_bunch <= done_bunch;
     end
   end
 
   // host reads wait for a cycle without a history write
+  // read_pending enables the history memories, so a reset clears it at a clock
+  // edge, never between edges.
   reg       read_pending;
   reg       read_select;
   reg [7:0] read_word;
   reg       read_issued;
 
-  wire write_now = est_valid && history_on;
+  wire write_now = est_write && history_on;
   wire read_now = read_pending && !write_now;
 
+  always @(posedge clk) begin
+    if (!rst_n)
+      read_pending <= 1'b0;
+    else if (hist_req)
+      read_pending <= 1'b1;
+    else if (read_now)
+      read_pending <= 1'b0;
+  end
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      read_pending <= 1'b0;
       read_issued <= 1'b0;
       hist_ack <= 1'b0;
     end else begin
-      if (hist_req)
-        read_pending <= 1'b1;
-      else if (read_now)
-        read_pending <= 1'b0;
       read_issued <= read_now;
       hist_ack <= read_issued;
     end
diff --git a/rtl/bbf_lane.v b/rtl/bbf_lane.v
--- a/rtl/bbf_lane.v
+++ b/rtl/bbf_lane.v
@@ -66,16 +66,19 @@ module bbf_lane #(
   localparam B_ENTRIES = 13;
 
   // local copies of the sequencer's stall, run and flush, one set beside each
-  // lane: keep stops synthesis merging the lanes' equal copies into one flop
+  // lane: keep stops synthesis merging the lanes' equal copies into one flop.
+  // They enable the lane memory, so a reset acts on them at a clock edge, never
+  // between edges. A reset flushes the lane as a trigger does, which opens the
+  // lane clock to clear the control stages.
   (* keep *) reg stall;
   (* keep *) reg run;
   (* keep *) reg flush;
 
-  always @(posedge core_clk or negedge rst_n) begin
+  always @(posedge core_clk) begin
     if (!rst_n) begin
       stall <= 1'b0;
       run <= 1'b0;
-      flush <= 1'b0;
+      flush <= 1'b1;
     end else begin
       stall <= stall_next;
       run <= run_next;
@@ -109,11 +112,10 @@ module bbf_lane #(
   integer           stage;
   integer           data_index;
 
-  always @(posedge lane_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      for (stage = 0; stage <= LANE; stage = stage + 1)
-        action_stage[stage] <= {ACTIONS{1'b0}};
-    end else if (flush) begin
+  // The action bits enable the lane memory, so a reset clears them at a clock
+  // edge, never between edges.
+  always @(posedge lane_clk) begin
+    if (!rst_n || flush) begin
       for (stage = 0; stage <= LANE; stage = stage + 1)
         action_stage[stage] <= {ACTIONS{1'b0}};
     end else if (advance) begin
@@ -190,33 +192,95 @@ module bbf_lane #(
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
@@ -259,17 +323,26 @@ module bbf_lane #(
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
diff --git a/rtl/bbf_observer.v b/rtl/bbf_observer.v
--- a/rtl/bbf_observer.v
+++ b/rtl/bbf_observer.v
@@ -45,6 +45,8 @@ module bbf_observer #(
   wire        stall_next;
   wire        busy_next;
   wire        pass_done;
+  wire [13:0] done_bunch;
+  wire        done_history;
   wire [13:0] pass_bunch;
   wire        history_on;
   wire        read_enable;
@@ -88,6 +90,8 @@ module bbf_observer #(
     .busy             (pass_busy),
     .bank             (bank),
     .pass_done        (pass_done),
+    .done_bunch       (done_bunch),
+    .done_history     (done_history),
     .overrun_event    (overrun_event),
     .next_bunch       (next_bunch),
     .pass_bunch       (pass_bunch),
@@ -120,21 +124,29 @@ module bbf_observer #(
     .tail_slot        (tail_slot)
   );
 
-  // central copies of stall and run for the reciprocal and the history
+  // central copies of stall and run for the reciprocal, the history and the
+  // host's lane-memory access. run enables the lane memories' port A, so a reset
+  // clears it at a clock edge, never between edges.
   reg stall;
   reg run;
 
   always @(posedge core_clk or negedge core_reset_n) begin
-    if (!core_reset_n) begin
+    if (!core_reset_n)
       stall <= 1'b0;
-      run <= 1'b0;
-    end else begin
+    else
       stall <= stall_next;
+  end
+
+  always @(posedge core_clk) begin
+    if (!core_reset_n)
+      run <= 1'b0;
+    else
       run <= busy_next;
-    end
   end
 
   // host access to the lane memories, served while no pass runs
+  // host_pending enables, writes and addresses the lane memories, so a reset
+  // clears it at a clock edge, never between edges.
   reg        host_pending;
   reg        host_write;
   reg [2:0]  host_index;
@@ -143,14 +155,19 @@ module bbf_observer #(
   reg        host_wait;
   reg        host_capture;
 
+  always @(posedge core_clk) begin
+    if (!core_reset_n)
+      host_pending <= 1'b0;
+    else
+      host_pending <= lane_req;
+  end
+
   always @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
-      host_pending <= 1'b0;
       host_wait <= 1'b0;
       host_capture <= 1'b0;
       lane_ack <= 1'b0;
     end else begin
-      host_pending <= lane_req;
       host_wait <= host_pending;
       host_capture <= host_wait;
       lane_ack <= host_capture;
@@ -227,7 +244,7 @@ module bbf_observer #(
         .estimate_cavity   (estimate_cavity[lane*4 +: 4]),
         .estimate_detuning (estimate_detuning[lane*18 +: 18]),
         .estimate_beamload (estimate_beamload[lane*18 +: 18]),
-        .host_enable       (host_pending && !pass_busy && host_index == 3'(lane)),
+        .host_enable       (host_pending && !run && host_index == 3'(lane)),
         .host_active       (host_pending || host_wait),
         .host_write        (host_write),
         .host_word         (host_word),
@@ -274,8 +291,6 @@ module bbf_observer #(
 
   // reciprocal
   wire recip_clk;
-  wire recip_valid;
-  wire recip_bad;
 
   bbf_clock_gate recip_gate (
     .clk         (core_clk),
@@ -284,24 +299,30 @@ module bbf_observer #(
     .gated_clk   (recip_clk)
   );
 
+  /* verilator lint_off PINCONNECTEMPTY */
   bbf_recip recip (
     .clk          (recip_clk),
     .rst_n        (core_reset_n),
     .enable       (!stall),
     .in_valid     (any_request),
     .in_variance  (variance),
-    .out_valid    (recip_valid),
+    .out_valid    (),
     .out_mantissa (recip_mantissa),
     .out_exponent (recip_exponent),
-    .out_bad      (recip_bad)
+    .out_bad      ()
   );
+  /* verilator lint_on PINCONNECTEMPTY */
+
+  // A request is counted where the reciprocal takes it: a variance below 2, in a
+  // cycle in which the pass runs and advances. Requests of a pass that stalls or
+  // is abandoned are thus counted once, at the edge that made them.
+  wire request_bad = variance[17] || (variance[16:1] == 16'd0);
 
-  // out_valid holds through frozen cycles, so count only where the unit advances
   always @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n)
       recip_bad_event <= 1'b0;
     else
-      recip_bad_event <= recip_valid && recip_bad && run && !stall;
+      recip_bad_event <= any_request && request_bad && run && !stall;
   end
 
   // history and estimate link
@@ -314,6 +335,8 @@ module bbf_observer #(
     .pass_bunch    (pass_bunch),
     .history_on    (history_on),
     .pass_done     (pass_done),
+    .done_bunch    (done_bunch),
+    .done_history  (done_history),
     .send          (send),
     .send_cavity   (send_cavity),
     .send_detuning (send_detuning),
diff --git a/rtl/bbf_sequencer.v b/rtl/bbf_sequencer.v
--- a/rtl/bbf_sequencer.v
+++ b/rtl/bbf_sequencer.v
@@ -14,6 +14,8 @@ module bbf_sequencer #(
   output reg        busy,
   output reg        bank,
   output reg        pass_done,
+  output reg [13:0] done_bunch,
+  output reg        done_history,
   output reg        overrun_event,
   output reg [13:0] next_bunch,
   output reg [13:0] pass_bunch,
@@ -123,6 +125,8 @@ module bbf_sequencer #(
 
   assign busy_next = trigger ? observer_active : busy && !finish;
 
+  // pass_done comes with the bunch number and history flag of the pass that
+  // finished, which a start at the same edge has already replaced.
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy <= 1'b0;
@@ -130,24 +134,25 @@ module bbf_sequencer #(
       slot <= 3'd0;
       bank <= 1'b0;
       pass_done <= 1'b0;
+      done_bunch <= 14'd0;
+      done_history <= 1'b0;
       overrun_event <= 1'b0;
       next_bunch <= 14'd0;
-      pass_bunch <= 14'd0;
-      history_on <= 1'b0;
     end else begin
       busy <= busy_next;
       pass_done <= finish;
       overrun_event <= trigger && busy && !finish;
 
-      if (finish)
+      if (finish) begin
         bank <= !bank;
+        done_bunch <= pass_bunch;
+        done_history <= history_on;
+      end
 
       if (start) begin
         step <= 6'd0;
         slot <= 3'd0;
         next_bunch <= next_bunch + 14'd1;
-        pass_bunch <= next_bunch;
-        history_on <= !freeze_active;
       end else if (advance) begin
         if (!in_drain && step == 6'd35) begin
           step <= 6'd0;
@@ -159,6 +164,18 @@ module bbf_sequencer #(
     end
   end
 
+  // The history memories' write enable and address come from these, so a
+  // reset clears them at a clock edge, never between edges.
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      pass_bunch <= 14'd0;
+      history_on <= 1'b0;
+    end else if (start) begin
+      pass_bunch <= next_bunch;
+      history_on <= !freeze_active;
+    end
+  end
+
   // control word
   // Action bits clear at every trigger and while idle, so a flushed lane
   // chain only ever fills with empty words.
