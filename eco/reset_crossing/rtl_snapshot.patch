diff -ruN a/rtl/tpe.sv b/rtl/tpe.sv
--- a/rtl/tpe.sv
+++ b/rtl/tpe.sv
@@ -191,6 +191,7 @@
   logic [1:0] cfg_threshold;
   logic       status_sweep_active;
   logic [4:0] status_tracker_used;
+  logic       status_tracker_taken;
 
   tpe_lookup u_lookup (
     .clk             (clk),
@@ -335,7 +336,8 @@
     .req_valid      (prefetch_req_valid_unit),
     .req_ready      (prefetch_req_ready_gated),
     .req_data       (prefetch_req_data),
-    .count_prefetch (count_prefetch)
+    .count_prefetch (count_prefetch),
+    .alloc_taken    (status_tracker_taken)
   );
 
   tpe_inflight u_inflight (
@@ -413,6 +415,7 @@
     .cfg_threshold      (cfg_threshold),
     .status_sweep_active(status_sweep_active),
     .status_tracker_used(status_tracker_used),
+    .status_tracker_taken(status_tracker_taken),
     .count_lookup       (count_lookup),
     .count_hit          (count_hit),
     .count_skip         (count_skip),
diff -ruN a/rtl/tpe_apb_regs.sv b/rtl/tpe_apb_regs.sv
--- a/rtl/tpe_apb_regs.sv
+++ b/rtl/tpe_apb_regs.sv
@@ -31,6 +31,7 @@
   output logic [1:0]  cfg_threshold,
   input  logic        status_sweep_active,
   input  logic [4:0]  status_tracker_used,
+  input  logic        status_tracker_taken,
 
   // Counter events in the core domain
   input  logic        count_lookup,
@@ -79,29 +80,39 @@
     counter_reset_n <= counter_reset_sync_n;
   end
 
-  // Register the events and the status. Both are sampled from logic that the core reset changes
-  // between edges, so each bit then passes a synchronizer before it reaches a counter or the
-  // snapshot.
+  // Take every event one register after its handshake or cycle, so that a snapshot copies the
+  // counts of one edge. The units register their events, and the sweep flag is a level of its
+  // cycle, so only the sweep is registered here.
+  localparam int SWEEP = 7;
+
   logic [COUNTERS-1:0]    event_q;
   logic [COUNTERS-1:0]    event_seen;
   logic [STATUS_BITS-1:0] status_q;
   logic [STATUS_BITS-1:0] status_seen;
 
+  assign event_q[SWEEP-1:0] = {count_drop, count_install, count_prefetch, count_stream_update,
+                               count_skip, count_hit, count_lookup};
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      event_q <= '0;
+      event_q[SWEEP] <= 1'b0;
     end else begin
-      event_q <= {count_sweep, count_drop, count_install, count_prefetch,
-                  count_stream_update, count_skip, count_hit, count_lookup};
+      event_q[SWEEP] <= count_sweep;
     end
   end
 
-  // The units that report the status are cleared by the core reset, so the status needs no clear
-  // of its own, which would hold it at 0 for longer than the counters after release
+  // Register the status once more than the events, as the counters stand one register behind
+  // theirs. The sweep flag, the tracker's count of valid entries and the index taken come
+  // registered from their units. A range counts from the cycle its index is taken, a cycle
+  // before its entry is valid, so the count and the index taken add up to the ranges in
+  // flight. The units that report the status are cleared by the core reset, so the status needs
+  // no clear of its own, which would hold it at 0 for longer than the counters after release.
   always_ff @(posedge clk) begin
-    status_q <= {status_tracker_used, status_sweep_active};
+    status_q <= {status_tracker_used + {4'd0, status_tracker_taken}, status_sweep_active};
   end
 
+  // Events and status are sampled from logic that the core reset changes between edges, so each
+  // bit passes a synchronizer before it reaches a counter or the snapshot
   for (genvar k = 0; k < COUNTERS; k++) begin : g_event_sync
     tpe_sync u_sync (
       .clk    (clk),
diff -ruN a/rtl/tpe_invalidate.sv b/rtl/tpe_invalidate.sv
--- a/rtl/tpe_invalidate.sv
+++ b/rtl/tpe_invalidate.sv
@@ -100,7 +100,8 @@
   end
 
   // Drive the handshakes and the status from flops. The completion also rises in the cycle
-  // after the held response is taken, which only the falling response_held shows.
+  // after the held response is taken, which only the falling response_held shows. The sweep
+  // status follows the sweep by one register, as the counter events follow their handshakes.
   logic complete_q;
   logic drain_q;
 
@@ -116,7 +117,7 @@
       req_ready <= state_next == ARMED;
       complete_q <= state_next == COMPLETE;
       drain_q <= state_next == DRAIN;
-      sweep_active <= state_next == SWEEP;
+      sweep_active <= state == SWEEP;
     end
   end
 
diff -ruN a/rtl/tpe_issue_queue.sv b/rtl/tpe_issue_queue.sv
--- a/rtl/tpe_issue_queue.sv
+++ b/rtl/tpe_issue_queue.sv
@@ -32,7 +32,8 @@
   input  logic                          req_ready,
   output logic [95:0]                   req_data,
 
-  output logic                          count_prefetch
+  output logic                          count_prefetch,
+  output logic                          alloc_taken
 );
 
   localparam int DEPTH = 8;
@@ -287,6 +288,9 @@
   // The head leaves the queue when its request register is loaded
   assign dequeue = pending;
 
+  // Report the index taken in the cycle before, which the tracker's count of valid entries lacks
+  assign alloc_taken = pending;
+
   // Load the prefetch request register
   localparam int REQUEST_BITS = PREQ_SIZE_LSB + 2;
 
diff -ruN a/rtl/tpe_stream_table.sv b/rtl/tpe_stream_table.sv
--- a/rtl/tpe_stream_table.sv
+++ b/rtl/tpe_stream_table.sv
@@ -181,7 +181,9 @@
     end
   end
 
-  assign count_stream_update = request_valid;
+  // Count the update at the lookup port register, one register after its handshake like every
+  // other counter event
+  assign count_stream_update = train_valid;
 
   // Register the configuration, which comes from the far side of the block
   logic       prefetch_enable;
