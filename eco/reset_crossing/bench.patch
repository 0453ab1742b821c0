--- a/design.json
+++ b/design.json
@@ -53,8 +53,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload +seed=1",
-      "+test=directed +seed=2",
-      "+test=review +seed=3",
+      "+test=directed+review +seed=2",
       "+test=inval +seed=4",
       "+test=backpressure +seed=5",
       "+test=errors +seed=6",
@@ -63,7 +62,8 @@
       "+test=apb +seed=9",
       "+test=strides +seed=10",
       "+test=random +seed=11",
-      "+test=snapshot_reset +seed=12"
+      "+test=snapshot_reset +seed=12",
+      "+test=reset_crossing +seed=13"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/tpe_tb.sv
+++ b/tb/tpe_tb.sv
@@ -173,6 +173,10 @@
   logic [31:0] kept_snapshot[8];
   bit feeding = 1'b0;
   bit poison_beat_valid = 1'b0;
+
+  // Counts at every core edge, kept for the reset-crossing cases
+  tpe_count_history count_history;
+  bit keep_history = 1'b0;
   logic [127:0] poison_beat = '0;
 
   // Progress and failure
@@ -1230,6 +1234,9 @@
       core_settled <= (core_up > 3);
       monitor_edge();
       drive_edge();
+      if (keep_history)
+        count_history.record(cycle, '{32'(count_lookups), 32'(count_hits), 32'(count_skipped), 32'(count_updates),
+                                      32'(count_prefetches), kept_snapshot[5], kept_snapshot[6], 32'(count_sweep_cycles)});
     end
   end
 
@@ -3372,8 +3379,9 @@
       if (is_old && first_old < 0) first_old = offset;
       if (!is_old && first_old >= 0) mixed++;
 
-      // Eight more lookups than the reference holds put its capture edge well before the reset
-      if (is_clear && updates_at_reset >= reference_updates + 8) early_clear++;
+      // Ten more lookups than the reference holds put its capture edge at least four edges before
+      // the reset, because a stream update reaches the copy six edges after its handshake
+      if (is_clear && updates_at_reset >= reference_updates + 10) early_clear++;
     end
     ats_hold = 0;
     note($sformatf("snapshot_reset: %0d trials, first intact snapshot at offset %0d, %0d mixed or out of order, %0d cleared after the capture",
@@ -3384,6 +3392,340 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Each reset around the CTRL capture and around the core's copy of the counters
+
+  localparam logic [31:0] CTRL_INVERTED = 32'h18;
+  localparam int PREAMBLE_PCLK = 240;
+
+  longint trial_cycle = 0;
+  longint trial_pcycle = 0;
+  int unsigned probe_key = 21'h0A_0000;
+
+  function automatic string reset_name(int kind);
+    return (kind == 1) ? "rst_n" : "presetn";
+  endfunction
+
+  // Return at a phase of the clk cycle that follows the edge the bench counts as the given cycle
+  task automatic wait_edge(longint number, real phase);
+    if (cycle >= number) fail($sformatf("trial edge %0d has passed already", number));
+    do begin
+      @(posedge clk);
+      #(period_ns * phase);
+    end while (cycle < number);
+  endtask
+
+  function automatic void expect_ctrl(logic [31:0] value);
+    streams.prefetch_enable = value[0];
+    streams.stride_enable = value[1];
+    streams.distance = int'(value[3:2]) + 1;
+    streams.threshold = int'(value[5:4]);
+    streams.refresh(cycle);
+  endfunction
+
+  // Train a new stream of three pages and count the ranges it passes: 2 with CTRL at its reset
+  // value, 0 with CTRL_INVERTED. An unjudged probe is not held to the stream model.
+  task automatic ctrl_probe(bit judged, output int ranges);
+    longint unsigned base;
+    int log_from;
+    probe_key++;
+    if (!judged) streams.unsure[probe_key] = 1;
+    base = region_page();
+    log_from = prefetch_log.size();
+    run_stream(probe_key, base, 1, 3, 4);
+    wait_quiet();
+    ranges = requests_for_key(probe_key, log_from);
+  endtask
+
+  // Write CTRL_INVERTED and assert one reset (1 rst_n, 2 presetn) at a phase after a given edge
+  task automatic ctrl_trial(int kind, longint at, real phase, output int during, output int after,
+                            output bit write_waited);
+    realtime asserted_at;
+    realtime written_at;
+    logic [31:0] expected;
+
+    restart_both();
+    trial_cycle = cycle;
+    during = -1;
+    repeat (4) @(posedge pclk);
+    fork
+      begin
+        apb_write(REG_CTRL, CTRL_INVERTED);
+        written_at = $realtime - 1.0;
+      end
+      begin
+        wait_edge(trial_cycle + at, phase);
+        asserted_at = $realtime;
+        if (kind == 1) begin
+          rst_n = 1'b0;
+          repeat (12) @(posedge clk);
+          #(period_ns * 0.45);
+          rst_n = 1'b1;
+        end else begin
+          presetn = 1'b0;
+          ctrl_probe(0, during);
+          @(posedge pclk);
+          #4.0;
+          presetn = 1'b1;
+        end
+      end
+    join
+    write_waited = written_at > asserted_at;
+
+    // After release the core must use CTRL again, or its reset value after presetn
+    if (kind == 2 && !write_waited) expected = 32'h27;
+    else expected = CTRL_INVERTED;
+    repeat (CTRL_PCLK_CYCLES) @(posedge pclk);
+    expect_ctrl(expected);
+    ctrl_probe(1, after);
+    if (after != ((expected == 32'h27) ? 2 : 0))
+      fail($sformatf("ctrl_reset: %0d pclk cycles after %s released the core behaves as CTRL %02h, expected %02h",
+                     CTRL_PCLK_CYCLES, reset_name(kind), (after == 2) ? 8'h27 : CTRL_INVERTED[7:0],
+                     expected[7:0]));
+    expect_ctrl(32'h27);
+  endtask
+
+  task automatic test_ctrl_reset();
+    int during;
+    int after;
+    bit waited;
+    int turn;
+    int first_new;
+    int last_old;
+    real phases[2] = '{0.35, 0.85};
+    string outcome;
+
+    // Find where presetn stops the capture, with presetn after the write
+    note("ctrl_reset: presetn at every clk edge after a CTRL write that inverts every bit");
+    first_new = -1;
+    last_old = -1;
+    turn = -1;
+    for (int at = 36; at <= 200 && (turn < 0 || at <= turn + 14); at++) begin
+      ctrl_trial(2, at, 0.35, during, after, waited);
+      if (during != 0 && during != 2)
+        fail($sformatf("ctrl_reset: presetn after edge %0d left the core with neither CTRL value (%0d ranges)", at, during));
+      if (waited && during != 2)
+        fail($sformatf("ctrl_reset: presetn after edge %0d came before the write, yet the core took it", at));
+      if (!waited && during == 2) last_old = at;
+      if (!waited && during == 0 && first_new < 0) first_new = at;
+      if (turn < 0 && first_new >= 0) turn = first_new;
+      if (verbose) note($sformatf("ctrl_reset: presetn after edge %0d: %s", at, (during == 0) ? "new" : "old"));
+    end
+    if (turn < 0) fail("ctrl_reset: the core never took the new CTRL before presetn");
+    else if (last_old > first_new) fail($sformatf("ctrl_reset: the core kept the old CTRL with presetn after edge %0d, later than its first new one at %0d",
+                                                  last_old, first_new));
+    else if (turn - 10 < 36) fail("ctrl_reset: the capture comes too early for the sweep before it");
+    note($sformatf("ctrl_reset: presetn after edge %0d or later leaves the new CTRL, before it the old one; reset value after every release",
+                   turn));
+
+    // Both resets at every edge from 10 before to 14 after that, at two phases of the cycle
+    for (int kind = 1; kind <= 2; kind++) begin
+      foreach (phases[p]) begin
+        if (kind == 2 && p == 0) continue;
+        for (int at = turn - 10; at <= turn + 14; at++) begin
+          ctrl_trial(kind, at, phases[p], during, after, waited);
+          if (kind == 2) begin
+            if (waited ? during != 2 : (at < turn) != (during == 2))
+              fail($sformatf("ctrl_reset: presetn %0.2f cycles after edge %0d left %s CTRL, at phase 0.35 the turn is edge %0d",
+                             phases[p], at, (during == 2) ? "the old" : (during == 0) ? "the new" : "a mixed", turn));
+          end
+        end
+        note($sformatf("ctrl_reset: %s at phase %0.2f after edges %0d to %0d: whole CTRL values, the right one after release",
+                       reset_name(kind), phases[p], turn - 10, turn + 14));
+      end
+    end
+  endtask
+
+  // Offer a lookup of a new key and page in every cycle while feeding is set
+  task automatic feed_lookups();
+    feeding = 1;
+    fork
+      while (feeding) begin
+        if (lookup_queue.size() < 2) void'(push_lookup(21'h0C_0000 + $urandom_range(65535), random_page()));
+        @(posedge clk);
+      end
+    join_none
+  endtask
+
+  // Make every counter nonzero, then hold ranges in flight for TRACKER_USED
+  task automatic counter_preamble();
+    int ids[$];
+    int unsigned key;
+    longint unsigned base;
+    key = 21'h0B_0001;
+    base = region_page();
+    pages.force_size(key, base, 3);
+    bogus_beat_percent = 100;
+    run_stream(key, base, 1, 3, 2);
+    wait_quiet();
+    bogus_beat_percent = 0;
+    for (int p = 8; p < 12; p++) ids.push_back(push_lookup(key, base + p, 0, 0, 0, 1));
+    wait_all(ids);
+    push_inval(21'h0B_0002, 1'b0, random_page(), 2);
+    while (!inval_active) @(posedge clk);
+    void'(push_lookup(21'h0B_0003, random_page()));
+    wait_inval_done();
+    check_counters("copy_reset preamble");
+    foreach (kept_snapshot[k]) begin
+      if (kept_snapshot[k] == 0) fail($sformatf("copy_reset: counter %03h is 0 after the preamble", REG_LOOKUPS + 4 * k));
+    end
+    ats_hold = 1;
+    run_stream(21'h0B_0004, region_page(), 1, 3, 2);
+    wait_quiet();
+  endtask
+
+  // Request a snapshot under a lookup in every cycle and assert one reset (0 none, 1 rst_n,
+  // 2 presetn) at a phase after a given edge. Returns the words read once the copy is done.
+  task automatic copy_trial(int kind, longint at, real phase, output logic [31:0] words[9], output int pending,
+                            output bit write_waited);
+    realtime asserted_at;
+    realtime written_at;
+    logic [31:0] status;
+    int polls;
+
+    restart_both();
+    trial_cycle = cycle;
+    trial_pcycle = pcycle;
+    count_history.clear();
+    keep_history = 1;
+    ats_hold = 0;
+    counter_preamble();
+    pending = ats_schedule.size();
+    if (pcycle >= trial_pcycle + PREAMBLE_PCLK) fail("copy_reset: the preamble overran its window");
+    while (pcycle < trial_pcycle + PREAMBLE_PCLK) @(posedge pclk);
+    feed_lookups();
+    repeat (4) @(posedge pclk);
+
+    asserted_at = 1.0e12;
+    fork
+      begin
+        apb_write(REG_SNAPSHOT, 32'h1);
+        written_at = $realtime - 1.0;
+      end
+      if (kind != 0) begin
+        wait_edge(trial_cycle + at, phase);
+        asserted_at = $realtime;
+        if (kind == 1) begin
+          rst_n = 1'b0;
+          repeat (24) @(posedge clk);
+          #(period_ns * 0.45);
+          rst_n = 1'b1;
+        end else begin
+          presetn = 1'b0;
+          repeat (4) @(posedge pclk);
+          #4.0;
+          presetn = 1'b1;
+        end
+      end
+    join
+    write_waited = written_at > asserted_at;
+
+    // The APB copy is cleared by presetn, so a snapshot written before it reads 0 until the next
+    if (kind == 2 && !write_waited) begin
+      apb_expect(REG_STATUS, 32'h0);
+      for (int a = REG_LOOKUPS; a <= REG_SWEEP_CYCLES; a += 4) apb_expect(12'(a), 32'h0);
+      apb_write(REG_SNAPSHOT, 32'h1);
+    end
+
+    polls = 0;
+    do begin
+      apb_read(REG_STATUS, status);
+      polls++;
+      if (polls > 50) fail("copy_reset: the snapshot stays busy");
+    end while (status[0]);
+    for (int k = 0; k < 8; k++) apb_read(12'(REG_LOOKUPS + 4 * k), words[k]);
+    words[8] = status;
+    feeding = 0;
+    keep_history = 0;
+    ats_hold = 0;
+  endtask
+
+  function automatic count_word_t counts_of(logic [31:0] words[9]);
+    count_word_t counts;
+    for (int k = 0; k < COUNTERS; k++) counts[k] = words[k];
+    return counts;
+  endfunction
+
+  function automatic bit counters_zero(logic [31:0] words[9]);
+    for (int k = 0; k < COUNTERS; k++) if (words[k] != 0) return 0;
+    return 1;
+  endfunction
+
+  task automatic test_copy_reset();
+    logic [31:0] words[9];
+    int pending;
+    bit waited;
+    longint copy_edge;
+    longint found;
+    longint copy_offset;
+    int cleared;
+    string outcome;
+    real phases[2] = '{0.35, 0.85};
+
+    // Locate the copy edge from the counts of a snapshot with no reset
+    note("copy_reset: snapshot under a lookup in every cycle, no reset");
+    copy_trial(0, 0, 0.0, words, pending, waited);
+    copy_edge = count_history.copy_edge_of(counts_of(words), trial_cycle, cycle);
+    if (copy_edge < 0) begin
+      for (int k = 0; k < COUNTERS; k++) begin
+        for (longint e = trial_cycle; e <= cycle; e++) begin
+          if (count_history.counts_at(e)[k] == words[k]) begin
+            note($sformatf("copy_reset: counter %0d reads %0d, the count of edge %0d", k, words[k], e - trial_cycle));
+            break;
+          end
+        end
+      end
+      fail($sformatf("copy_reset: the snapshot %p matches the counts of no edge", words));
+    end
+    if (words[8] != 32'(pending << 2))
+      fail($sformatf("copy_reset: STATUS %08h with %0d ranges in flight", words[8], pending));
+    for (int k = 0; k < 8; k++) begin
+      if (words[k] == 0) fail($sformatf("copy_reset: counter %03h is 0 in the reference snapshot", REG_LOOKUPS + 4 * k));
+    end
+    copy_offset = copy_edge - trial_cycle;
+    note($sformatf("copy_reset: the core copies at edge %0d of the trial: %0d lookups, %0d hits, %0d skipped, %0d updates, %0d prefetches, %0d installs, %0d drops, %0d sweep cycles, STATUS %08h",
+                   copy_offset, words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7], words[8]));
+
+    // Assert each reset so that the copy falls on edge n after it, n from -8 to 12
+    for (int kind = 1; kind <= 2; kind++) begin
+      foreach (phases[p]) begin
+        cleared = 0;
+        for (int n = -8; n <= 12; n++) begin
+          if (p == 1 && (n < COPY_KEPT_EDGES - 2 || n > COPY_KEPT_EDGES + 2)) continue;
+          copy_trial(kind, copy_offset - n, phases[p], words, pending, waited);
+          copy_edge = trial_cycle + copy_offset;
+          found = count_history.copy_edge_of(counts_of(words), trial_cycle, cycle);
+          if (counters_zero(words)) outcome = "cleared";
+          else if (found == copy_edge) outcome = "kept";
+          else if (found >= 0) outcome = $sformatf("kept from edge %0d", found - trial_cycle);
+          else outcome = "mixed";
+          if (verbose || kind == 1 && outcome != "kept" && outcome != "cleared")
+            note($sformatf("copy_reset: %s asserted at phase %0.2f, copy at edge %0d after it: %s, words %p",
+                           reset_name(kind), phases[p], n, outcome, words));
+          if (kind == 1) begin
+            if (n <= COPY_KEPT_EDGES) begin
+              if (outcome != "kept" || words[8] != 32'(pending << 2))
+                fail($sformatf("copy_reset: a copy at edge %0d after rst_n must hold the kept counts and STATUS %08h; it is %s with STATUS %08h",
+                               n, pending << 2, outcome, words[8]));
+            end else if (outcome != "cleared" || words[8] != 0) begin
+              fail($sformatf("copy_reset: a copy at edge %0d after rst_n must read 0 in every word; it is %s with STATUS %08h",
+                             n, outcome, words[8]));
+            end
+            if (outcome == "cleared") cleared++;
+          end else begin
+            // A snapshot after presetn copies the counts of exactly one edge, which presetn does not clear
+            if (found < 0 || words[8] != 32'(pending << 2))
+              fail($sformatf("copy_reset: the first snapshot after presetn %0d edges before the copy is %s with STATUS %08h",
+                             n, outcome, words[8]));
+          end
+        end
+        note($sformatf("copy_reset: %s at phase %0.2f, copy at edges %0d to %0d after it: every copy whole, %0d cleared",
+                       reset_name(kind), phases[p], (p == 0) ? -8 : COPY_KEPT_EDGES - 2,
+                       (p == 0) ? 12 : COPY_KEPT_EDGES + 2, cleared));
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Everything at once
 
   task automatic test_random();
@@ -3438,11 +3780,13 @@
     void'($urandom(seed));
     pages = new(longint'(seed));
     staging = new();
+    count_history = new();
     streams = new(32);
     foreach (index_owner[i]) index_owner[i] = -1;
     key_pool = '{21'h10_0011, 21'h10_0122, 21'h1A_BC03, 21'h00_0011, 21'h1F_FF7E, 21'h10_0400};
     foreach (actors[i]) new_actor(i);
     limit_us = (test_name == "snapshot_reset") ? 150.0 : 80.0;
+    if (test_name inside {"reset_crossing", "ctrl_reset", "copy_reset"}) limit_us = 600.0;
     fork
       begin
         #(limit_us * 1000.0);
@@ -3468,6 +3812,10 @@
     case (test_name)
       "workload": test_workload();
       "directed": test_directed();
+      "directed+review": begin
+        test_directed();
+        test_review();
+      end
       "review": test_review();
       "inval": test_inval();
       "backpressure": test_backpressure();
@@ -3478,6 +3826,12 @@
       "strides": test_strides();
       "random": test_random();
       "snapshot_reset": test_snapshot_reset();
+      "reset_crossing": begin
+        test_ctrl_reset();
+        test_copy_reset();
+      end
+      "ctrl_reset": test_ctrl_reset();
+      "copy_reset": test_copy_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/model/tpe_model.sv
+++ b/model/tpe_model.sv
@@ -609,4 +609,65 @@
     endfunction
   endclass
 
+  // Counter and snapshot timing, in clk edges
+  localparam int COUNTERS = 8;
+
+  // A core copy at edge e holds the events of each counter whose handshake came at edge
+  // e - COPY_LAG[k] or before. The events pass a register in their unit, one in the counter
+  // block and a two-stage synchronizer before the counter, and the copy reads the counter of the
+  // edge before. Stream updates come one edge later, from the stream table's request register.
+  localparam int COPY_LAG [COUNTERS] = '{5, 5, 5, 6, 5, 5, 5, 5};
+
+  // Counting the first clk edge after rst_n is asserted as edge 1, a copy at edges 1 to
+  // COPY_KEPT_EDGES holds the counts and status from before the reset, and a later one holds 0.
+  // Inside the setup window of an edge, edge COPY_KEPT_EDGES + 1 may hold either.
+  localparam int COPY_KEPT_EDGES = 4;
+
+  // The core uses CTRL within this many pclk cycles of a write or of the end of either reset
+  localparam int CTRL_PCLK_CYCLES = 10;
+
+  typedef logic [31:0] count_word_t [COUNTERS];
+
+  // Counts at every core edge, as the handshakes at the ports give them
+  class tpe_count_history;
+    count_word_t at_edge[longint];
+
+    function void clear();
+      at_edge.delete();
+    endfunction
+
+    function void record(longint edge_number, count_word_t counts);
+      at_edge[edge_number] = counts;
+    endfunction
+
+    // Counts of the latest recorded edge at or before the given one, all 0 before the first
+    function count_word_t counts_at(longint edge_number);
+      count_word_t counts;
+      longint found;
+      counts = '{default: 32'h0};
+      found = edge_number;
+      if (at_edge.exists(found) || at_edge.prev(found)) counts = at_edge[found];
+      return counts;
+    endfunction
+
+    // What a core copy at a given edge holds
+    function count_word_t copy_at(longint copy_edge);
+      count_word_t counts;
+      count_word_t lagged;
+      for (int k = 0; k < COUNTERS; k++) begin
+        lagged = counts_at(copy_edge - COPY_LAG[k]);
+        counts[k] = lagged[k];
+      end
+      return counts;
+    endfunction
+
+    // The first copy edge in a window whose counts match, or -1
+    function longint copy_edge_of(count_word_t counts, longint first, longint last);
+      for (longint e = first; e <= last; e++) begin
+        if (copy_at(e) == counts) return e;
+      end
+      return -1;
+    endfunction
+  endclass
+
 endpackage
