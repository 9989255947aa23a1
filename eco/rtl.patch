diff --git a/rtl/l1d_load_pipe.sv b/rtl/l1d_load_pipe.sv
index 79ee36c..528b1a3 100644
--- a/rtl/l1d_load_pipe.sv
+++ b/rtl/l1d_load_pipe.sv
@@ -93,6 +93,7 @@ module l1d_load_pipe
   output logic [2:0]          rsp_id,
   output logic [63:0]         rsp_rdata,
   output logic                rsp_error,
+  output logic                rsp_repeat_error,
 
   // parity events
   output logic                pipe_event_valid,
@@ -423,6 +424,11 @@ module l1d_load_pipe
   assign charge_log = is_load & charged_twice & ~hit & ~|tag_error & ~failed_replay;
   assign data_log = is_load & data_event | charge_log;
 
+  // A load that ends with a repeated parity error logs a repeated event in
+  // this cycle, so the decision is taken where the events leave l3, ahead of
+  // the queue that may drop them.
+  assign rsp_repeat_error = tag_log & tag_log_kind[2] | data_log & data_log_kind[2];
+
   always_comb begin
     if (charge_log) begin
       data_log_kind = fill_charged_data[entry_fill] ? KIND_REPEAT_DATA : KIND_REPEAT_TAG;
diff --git a/rtl/l1d_recovery.sv b/rtl/l1d_recovery.sv
index 6835de2..e114118 100644
--- a/rtl/l1d_recovery.sv
+++ b/rtl/l1d_recovery.sv
@@ -14,6 +14,7 @@ module l1d_recovery #(
   output logic [31:0] cmd_rdata,
 
   // error events
+  input  logic        pipe_repeat_error,
   input  logic        pipe_event_valid,
   input  logic [2:0]  pipe_event_kind,
   input  logic [6:0]  pipe_event_set,
@@ -127,6 +128,8 @@ module l1d_recovery #(
   logic                      clear_counters;
   logic                      clear_log;
   logic                      start_invalidate;
+  logic                      clear_repeat;
+  logic                      repeat_seen;
   logic [31:0]               read_value;
 
   function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] candidates);
@@ -185,6 +188,7 @@ module l1d_recovery #(
   assign clear_counters = write_control && cmd_wdata[1];
   assign clear_log = write_control && cmd_wdata[2];
   assign start_invalidate = write_control && cmd_wdata[0];
+  assign clear_repeat = write_control && cmd_wdata[3];
 
   // log clears, then events
   // a clear in the same cycle as an event goes first, and the event is
@@ -329,6 +333,17 @@ module l1d_recovery #(
     end
   end
 
+  // hard-fault flag
+  // set by the load's own response, ahead of the event queue, so an event
+  // that the queue or the log drops still sets it
+  always_ff @(posedge clk or negedge rst_n_sync) begin
+    if (!rst_n_sync) begin
+      repeat_seen <= 1'b0;
+    end else begin
+      repeat_seen <= pipe_repeat_error || (repeat_seen && !clear_repeat);
+    end
+  end
+
   // invalidate-all
   always_ff @(posedge clk or negedge rst_n_sync) begin
     if (!rst_n_sync) begin
@@ -356,7 +371,7 @@ module l1d_recovery #(
     end else begin
       case (cmd_addr)
         ADDR_ID: read_value = 32'h4C31_4430;
-        ADDR_STATUS: read_value = {15'd0, invalidate_request, 8'd0, valid_entries, 1'b0, log_overflow, mbist_fail, mbist_done};
+        ADDR_STATUS: read_value = {15'd0, invalidate_request, 8'd0, valid_entries, repeat_seen, log_overflow, mbist_fail, mbist_done};
         ADDR_INJECT: read_value = {22'd0, inject_tag_bit, 2'b00, inject_data_lane, inject_sticky, inject_tag_arm, inject_data_arm};
         ADDR_COUNT_TAG: read_value = {16'd0, count_tag};
         ADDR_COUNT_DATA: read_value = {16'd0, count_data};
diff --git a/rtl/vologda_l1d.sv b/rtl/vologda_l1d.sv
index ba0ac36..b02364f 100644
--- a/rtl/vologda_l1d.sv
+++ b/rtl/vologda_l1d.sv
@@ -232,6 +232,7 @@ module vologda_l1d #(
   logic [31:0]         cmd_wdata;
   logic                cmd_done;
   logic [31:0]         cmd_rdata;
+  logic                pipe_repeat_error;
   logic                pipe_event_valid;
   logic [2:0]          pipe_event_kind;
   logic [6:0]          pipe_event_set;
@@ -725,6 +726,7 @@ module vologda_l1d #(
     .rsp_id                (core_rsp_id),
     .rsp_rdata             (core_rsp_rdata),
     .rsp_error             (core_rsp_error),
+    .rsp_repeat_error      (pipe_repeat_error),
     .pipe_event_valid      (pipe_event_valid),
     .pipe_event_kind       (pipe_event_kind),
     .pipe_event_set        (pipe_event_set),
@@ -976,6 +978,7 @@ module vologda_l1d #(
     .cmd_wdata             (cmd_wdata),
     .cmd_done              (cmd_done),
     .cmd_rdata             (cmd_rdata),
+    .pipe_repeat_error     (pipe_repeat_error),
     .pipe_event_valid      (pipe_event_valid),
     .pipe_event_kind       (pipe_event_kind),
     .pipe_event_set        (pipe_event_set),
