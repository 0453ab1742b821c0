diff -ruN a/rtl/tpe.sv b/rtl/tpe.sv
--- a/rtl/tpe.sv
+++ b/rtl/tpe.sv
@@ -73,11 +73,17 @@
     .reset_out_n(apb_reset_n)
   );
 
-  // Release the core half of the APB handshake on clk. It follows presetn and not rst_n,
-  // so that a core reset cannot change the snapshot while the APB side copies it.
-  tpe_reset_sync u_handshake_reset (
+  // Reset the core half of the APB handshake on clk. It follows the APB reset and not rst_n,
+  // so that a core reset cannot change the snapshot while the APB side copies it. It asserts
+  // at an edge of clk as well as releasing there, so that the capture of CTRL and the snapshot
+  // copy never see presetn between edges of clk. It takes the APB side's synchronized reset
+  // rather than the port, so that it is held until the APB side has left its reset, however
+  // short the pulse on presetn.
+  tpe_reset_sync #(
+    .ASSERT_SYNC(1'b1)
+  ) u_handshake_reset (
     .clk        (clk),
-    .reset_in_n (presetn),
+    .reset_in_n (apb_reset_n),
     .test_mode  (test_mode),
     .reset_out_n(handshake_reset_n)
   );
@@ -391,6 +397,7 @@
     .pclk               (pclk),
     .preset_n           (apb_reset_n),
     .handshake_reset_n  (handshake_reset_n),
+    .test_mode          (test_mode),
     .test_enable        (gate_test_enable),
     .psel               (apb_psel_gated),
     .penable            (apb_penable),
diff -ruN a/rtl/tpe_apb_regs.sv b/rtl/tpe_apb_regs.sv
--- a/rtl/tpe_apb_regs.sv
+++ b/rtl/tpe_apb_regs.sv
@@ -11,6 +11,7 @@
   input  logic        pclk,
   input  logic        preset_n,
   input  logic        handshake_reset_n,
+  input  logic        test_mode,
   input  logic        test_enable,
 
   // APB3 slave
@@ -57,18 +58,34 @@
     return value ^ run;
   endfunction
 
-  // Clear the counters and the status from a registered copy of the core reset. The core reset
-  // asserts at any time, so a counter cleared by it directly could be left half cleared at one
-  // edge and copied that way by a snapshot at the next.
+  // Clear the counters from a copy of the core reset that a synchronizer takes
+  // on clk. The core reset asserts between edges, so a counter cleared by it directly, or by
+  // one register sampling it, could be left half cleared at one edge and copied that way by a
+  // snapshot at the next. The synchronizer asserts the copy two edges later, and the register
+  // behind it delays the copy as much as the synchronized events below.
+  logic counter_reset_sync_n;
   logic counter_reset_n;
 
+  tpe_reset_sync #(
+    .ASSERT_SYNC(1'b1)
+  ) u_counter_reset (
+    .clk        (clk),
+    .reset_in_n (reset_n),
+    .test_mode  (test_mode),
+    .reset_out_n(counter_reset_sync_n)
+  );
+
   always_ff @(posedge clk) begin
-    counter_reset_n <= reset_n;
+    counter_reset_n <= counter_reset_sync_n;
   end
 
-  // Register the events and the status
+  // Register the events and the status. Both are sampled from logic that the core reset changes
+  // between edges, so each bit then passes a synchronizer before it reaches a counter or the
+  // snapshot.
   logic [COUNTERS-1:0]    event_q;
+  logic [COUNTERS-1:0]    event_seen;
   logic [STATUS_BITS-1:0] status_q;
+  logic [STATUS_BITS-1:0] status_seen;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -79,12 +96,28 @@
     end
   end
 
+  // The units that report the status are cleared by the core reset, so the status needs no clear
+  // of its own, which would hold it at 0 for longer than the counters after release
   always_ff @(posedge clk) begin
-    if (!counter_reset_n) begin
-      status_q <= '0;
-    end else begin
-      status_q <= {status_tracker_used, status_sweep_active};
-    end
+    status_q <= {status_tracker_used, status_sweep_active};
+  end
+
+  for (genvar k = 0; k < COUNTERS; k++) begin : g_event_sync
+    tpe_sync u_sync (
+      .clk    (clk),
+      .clear_n(1'b1),
+      .d      (event_q[k]),
+      .q      (event_seen[k])
+    );
+  end
+
+  for (genvar k = 0; k < STATUS_BITS; k++) begin : g_status_sync
+    tpe_sync u_sync (
+      .clk    (clk),
+      .clear_n(1'b1),
+      .d      (status_q[k]),
+      .q      (status_seen[k])
+    );
   end
 
   // Count the events
@@ -95,7 +128,7 @@
     logic        counter_clk;
     logic [31:0] value;
 
-    assign counter_load = event_q[k] | ~counter_reset_n;
+    assign counter_load = event_seen[k] | ~counter_reset_n;
 
     tpe_clock_gate u_gate (
       .clk        (clk),
@@ -222,7 +255,7 @@
     if (!handshake_reset_n) begin
       snapshot_status <= '0;
     end else begin
-      snapshot_status <= status_q;
+      snapshot_status <= status_seen;
     end
   end
 
@@ -297,21 +330,28 @@
       warm <= '0;
       in_flight <= 1'b0;
       send_toggle <= 1'b0;
-      send_ctrl <= CTRL_RESET;
-      send_snapshot <= 1'b0;
     end else begin
       warm <= {warm[0], 1'b1};
       if (start) begin
         in_flight <= 1'b1;
         send_toggle <= ~ack_seen;
-        send_ctrl <= ctrl_q;
-        send_snapshot <= snapshot_busy;
       end else if (complete) begin
         in_flight <= 1'b0;
       end
     end
   end
 
+  // Hold the sent values through an APB reset. The core may still take them in the two clk
+  // edges before its half of the handshake resets, and it must then find them whole. They load
+  // only when a transfer starts, never because presetn asserted, and a start after release
+  // sends the reset value of CTRL.
+  always_ff @(posedge pclk) begin
+    if (start) begin
+      send_ctrl <= ctrl_q;
+      send_snapshot <= snapshot_busy;
+    end
+  end
+
   // Keep the snapshot busy and ask for it again unless the tag names this transfer. An
   // acknowledge can come without a capture only if clk stops while presetn is asserted.
   assign snapshot_ok = snapshot_taken & ~(snapshot_parity ^ send_toggle);
diff -ruN a/rtl/tpe_reset_sync.sv b/rtl/tpe_reset_sync.sv
--- a/rtl/tpe_reset_sync.sv
+++ b/rtl/tpe_reset_sync.sv
@@ -1,6 +1,9 @@
 // Reset synchronizer
 
-module tpe_reset_sync (
+module tpe_reset_sync #(
+  // 1: assert at the second edge of the own clock as well as release there
+  parameter bit ASSERT_SYNC = 1'b0
+) (
   input  logic clk,
   input  logic reset_in_n,
   input  logic test_mode,
@@ -9,11 +12,12 @@
 
   logic released;
 
-  // Assert at once, release after two edges of the own clock
+  // Assert at once and release after two edges of the own clock; with ASSERT_SYNC, assert after
+  // two edges too, so that the output changes only at edges of the own clock
   tpe_sync u_sync (
     .clk    (clk),
-    .clear_n(reset_in_n),
-    .d      (1'b1),
+    .clear_n(ASSERT_SYNC ? 1'b1 : reset_in_n),
+    .d      (ASSERT_SYNC ? reset_in_n : 1'b1),
     .q      (released)
   );
 
