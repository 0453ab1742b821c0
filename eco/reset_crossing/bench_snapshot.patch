--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
       "+test=strides +seed=10",
       "+test=random +seed=11",
       "+test=snapshot_reset +seed=12",
-      "+test=reset_crossing +seed=13"
+      "+test=reset_crossing+snapshot_edge +seed=13"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/tpe_tb.sv
+++ b/tb/tpe_tb.sv
@@ -177,6 +177,12 @@
   // Counts at every core edge, kept for the reset-crossing cases
   tpe_count_history count_history;
   bit keep_history = 1'b0;
+
+  // Counts, sweeps and ranges in flight at every core edge, kept for the snapshot edge cases
+  tpe_status_model status_model;
+  tpe_count_history edge_counts;
+  bit keep_edges = 1'b0;
+  longint edge_sweep_cycles = 0;
   logic [127:0] poison_beat = '0;
 
   // Progress and failure
@@ -578,7 +584,10 @@
       last_victim = staging.install(result.entry);
       last_victim_set = set_of(result.entry.base, result.entry.key);
     end
-    if (tracked && beat.word[CPL_LAST]) allocs[beat.alloc].released = 1;
+    if (tracked && beat.word[CPL_LAST]) begin
+      allocs[beat.alloc].released = 1;
+      status_model.free(beat.alloc, cycle);
+    end
     count_applied++;
   endfunction
 
@@ -635,6 +644,7 @@
     sweep_to = -1000;
     recent_invals.delete();
     recent_ranges.delete();
+    status_model.clear();
     count_lookups = 0;
     count_hits = 0;
     count_skipped = 0;
@@ -715,6 +725,7 @@
     inval_cpl_seen = 0;
     sweep_from = cycle + 1;
     sweep_to = cycle + 256;
+    status_model.sweep(cycle);
     inval_presenting = 0;
   endfunction
 
@@ -884,6 +895,7 @@
     pf_maybe_next = 0;
 
     allocs[alloc_serial] = range;
+    status_model.take(alloc_serial, cycle);
     pf_alloc = alloc_serial;
     pf_pending = 1;
     index_owner[index] = alloc_serial;
@@ -1237,6 +1249,12 @@
       if (keep_history)
         count_history.record(cycle, '{32'(count_lookups), 32'(count_hits), 32'(count_skipped), 32'(count_updates),
                                       32'(count_prefetches), kept_snapshot[5], kept_snapshot[6], 32'(count_sweep_cycles)});
+      if (keep_edges) begin
+        edge_sweep_cycles = status_model.sweep_cycles_at(cycle);
+        edge_counts.record(cycle, '{32'(count_lookups), 32'(count_hits), 32'(count_skipped), 32'(count_updates),
+                                    32'(count_prefetches), 32'(count_installs), 32'(count_drops),
+                                    32'(edge_sweep_cycles)});
+      end
     end
   end
 
@@ -3379,9 +3397,9 @@
       if (is_old && first_old < 0) first_old = offset;
       if (!is_old && first_old >= 0) mixed++;
 
-      // Ten more lookups than the reference holds put its capture edge at least four edges before
-      // the reset, because a stream update reaches the copy six edges after its handshake
-      if (is_clear && updates_at_reset >= reference_updates + 10) early_clear++;
+      // Eight more lookups than the reference holds put its capture edge at least four edges before
+      // the reset, because a stream update reaches the copy four edges after its handshake
+      if (is_clear && updates_at_reset >= reference_updates + 8) early_clear++;
     end
     ats_hold = 0;
     note($sformatf("snapshot_reset: %0d trials, first intact snapshot at offset %0d, %0d mixed or out of order, %0d cleared after the capture",
@@ -3726,6 +3744,271 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Snapshot copies against one edge of the model
+
+  localparam int EDGE_VALUES = 10;
+
+  typedef longint edge_values_t [EDGE_VALUES];
+
+  string edge_value_names[EDGE_VALUES] = '{"LOOKUPS", "HITS", "SKIPPED", "STREAM_UPDATES", "PREFETCHES", "INSTALLS",
+                                          "DROPS", "SWEEP_CYCLES", "SWEEP_ACTIVE", "TRACKER_USED"};
+
+  int unsigned feed_keys[$];
+  longint unsigned feed_pages[$];
+  longint feed_steps[$];
+  int feed_next = 0;
+
+  // Offer a lookup in every cycle while feeding is set, taking the streams in turn. A stream with
+  // step 0 gets random pages.
+  task automatic feed_streams();
+    feed_next = 0;
+    feeding = 1;
+    fork
+      while (feeding) begin
+        if (lookup_queue.size() < 2) begin
+          if (feed_steps[feed_next] == 0) feed_pages[feed_next] = random_page();
+          else feed_pages[feed_next] = (feed_pages[feed_next] + feed_steps[feed_next]) & PAGE_MASK;
+          void'(push_lookup(feed_keys[feed_next], feed_pages[feed_next]));
+          feed_next = (feed_next + 1) % feed_keys.size();
+        end
+        @(posedge clk);
+      end
+    join_none
+  endtask
+
+  // The eight counters, SWEEP_ACTIVE and TRACKER_USED that the model gives for one edge
+  function automatic edge_values_t edge_values(longint edge_number);
+    edge_values_t values;
+    count_word_t counts;
+    counts = edge_counts.counts_at(edge_number);
+    for (int k = 0; k < COUNTERS; k++) values[k] = longint'(counts[k]);
+    values[8] = status_model.sweep_at(edge_number);
+    values[9] = status_model.used_at(edge_number);
+    return values;
+  endfunction
+
+  // Name every value, with a star on each that differs from the copy
+  function automatic string edge_text(edge_values_t values, edge_values_t read_values);
+    string text;
+    text = "";
+    for (int k = 0; k < EDGE_VALUES; k++) begin
+      text = {text, $sformatf(" %s %0d%s", edge_value_names[k], values[k], (values[k] == read_values[k]) ? "" : "*")};
+    end
+    return text;
+  endfunction
+
+  // Request a snapshot, read STATUS and the eight counters, and find an edge from the request
+  // until SNAPSHOT_BUSY reads 0 at which all ten values equal the model's. A copy taken at edge E
+  // holds the values of edge E - 4, so the window opens four edges before the write.
+  task automatic snapshot_at_edge(string label, output longint written, output longint matched,
+                                  output edge_values_t read_values);
+    logic [31:0] status;
+    logic [31:0] value;
+    edge_values_t model_values;
+    longint first;
+    longint last;
+    longint best;
+    longint updates_from;
+    int polls;
+    int score;
+    int best_score;
+    int match_count;
+    string text;
+
+    // Keep every edge from the request on
+    status_model.forget_before(cycle);
+    edge_counts.clear();
+    keep_edges = 1;
+    apb_write(REG_SNAPSHOT, 32'h1);
+    written = cycle;
+    first = written - 4;
+    updates_from = count_updates;
+    polls = 0;
+    do begin
+      apb_read(REG_STATUS, status);
+      polls++;
+      if (polls > 50) fail($sformatf("%s: the snapshot stays busy", label));
+    end while (status[0]);
+    last = cycle;
+    keep_edges = 0;
+    if (count_updates - updates_from < last - written - 1)
+      fail($sformatf("%s: %0d lookups accepted in the %0d cycles of the copy, the case needs one in every cycle", label,
+                     count_updates - updates_from, last - written));
+    if (count_either != 0) fail($sformatf("%s: the model cannot tell %0d beats as installs or drops", label, count_either));
+    if (!edge_counts.at_edge.exists(first)) fail($sformatf("%s: edge %0d of the window was not recorded", label, first));
+
+    // Read the copy
+    for (int k = 0; k < COUNTERS; k++) begin
+      apb_read(12'(REG_LOOKUPS + 4 * k), value);
+      read_values[k] = longint'(value);
+    end
+    if (status[31:7] != '0) fail($sformatf("%s: STATUS %08h sets bits above TRACKER_USED", label, status));
+    read_values[8] = status[1];
+    read_values[9] = status[6:2];
+
+    // Compare with every edge of the window
+    matched = -1;
+    match_count = 0;
+    best = first;
+    best_score = -1;
+    for (longint e = first; e <= last; e++) begin
+      model_values = edge_values(e);
+      score = 0;
+      for (int k = 0; k < EDGE_VALUES; k++) begin
+        if (model_values[k] == read_values[k]) score++;
+      end
+      if (score == EDGE_VALUES) begin
+        if (matched < 0) matched = e;
+        match_count++;
+      end
+      if (score > best_score) begin
+        best_score = score;
+        best = e;
+      end
+    end
+
+    // Report the nearest edges, with each value that differs marked
+    if (matched < 0) begin
+      text = $sformatf("%s: the copy matches no edge from %0d to %0d (snapshot written at edge %0d). Read:%s", label,
+                       first, last, written, edge_text(read_values, read_values));
+      for (longint e = best - 1; e <= best + 1; e++) begin
+        if (e >= first && e <= last) text = {text, $sformatf(". Model at edge %0d:%s", e, edge_text(edge_values(e), read_values))};
+      end
+      for (int k = 0; k < EDGE_VALUES; k++) begin
+        if (edge_values(best)[k] == read_values[k]) continue;
+        for (longint e = first; e <= last; e++) begin
+          if (edge_values(e)[k] == read_values[k]) begin
+            text = {text, $sformatf(". %s %0d is the model's at edge %0d", edge_value_names[k], read_values[k], e)};
+            break;
+          end
+        end
+      end
+      fail(text);
+    end
+    note($sformatf("%s: copy of edge %0d (%0d edges after the write, %0d edges match):%s", label, matched,
+                   matched - written, match_count, edge_text(read_values, read_values)));
+  endtask
+
+  // Copies under a lookup in every cycle and a sweep, with no range passed: 20 to 120 cycles into
+  // the sweep, then at each side of its first and its last cycle
+  task automatic snapshot_sweep_case();
+    longint written;
+    longint matched;
+    longint accepted;
+    longint previous;
+    edge_values_t read_values;
+    int offsets[6] = '{36, 52, 68, 84, 100, 116};
+    int sweep_sides[4] = '{0, 1, 256, 257};
+    int write_pclk;
+    int delay;
+    int missed;
+    bit aimed;
+    string label;
+
+    note("snapshot_edge: CTRL 26, a lookup of key 100001 in every cycle, copies during the sweep of an invalidation");
+    set_ctrl(32'h26);
+    feed_keys = '{21'h10_0001};
+    feed_pages = '{0};
+    feed_steps = '{0};
+    feed_streams();
+    wait_cycles(200);
+    foreach (offsets[i]) begin
+
+      // Invalidate page 0 of the key, then write SNAPSHOT 20 to 120 cycles after the handshake
+      push_inval(21'h10_0001, 1'b0, 0, 0);
+      while (!inval_active) @(posedge clk);
+      accepted = inval_accept_cycle;
+      label = $sformatf("snapshot_edge: sweep copy %0d, invalidation at edge %0d", i + 1, accepted);
+      while (cycle < accepted + offsets[i] - 24) @(posedge clk);
+      snapshot_at_edge(label, written, matched, read_values);
+      if (written < accepted + 20 || written > accepted + 120)
+        fail($sformatf("%s: SNAPSHOT written %0d cycles after the invalidation, outside 20 to 120", label, written - accepted));
+      if (read_values[8] != 1) fail($sformatf("%s: the copy of edge %0d was not taken during the sweep", label, matched));
+      note($sformatf("%s: SNAPSHOT written %0d cycles after the invalidation, copy of sweep cycle %0d", label,
+                     written - accepted, matched - accepted));
+      wait_inval_done();
+      wait_cycles(40);
+    end
+
+    // Aim copies at the edges on both sides of the first and the last sweep cycle. Each round starts
+    // at a pclk edge, writes SNAPSHOT at a fixed pclk edge and raises the invalidation some clk
+    // cycles later, corrected by how far the copy before missed. The request waits for the next
+    // round of the CTRL handshake, so every round starts at the same phase of it.
+    foreach (sweep_sides[i]) begin
+      write_pclk = (sweep_sides[i] < SWEEP_LENGTH) ? 0 : 27;
+      delay = (sweep_sides[i] < SWEEP_LENGTH) ? 30 : 12;
+      aimed = 0;
+      for (int round = 0; round < 12 && !aimed; round++) begin
+        previous = inval_accept_cycle;
+        do @(posedge pclk); while (pcycle % 12 != 0);
+        fork
+          begin
+            wait_cycles(delay);
+            push_inval(21'h10_0001, 1'b0, 0, 0);
+          end
+          begin
+            repeat (write_pclk) @(posedge pclk);
+            snapshot_at_edge($sformatf("snapshot_edge: copy aimed at invalidation edge + %0d, round %0d", sweep_sides[i],
+                                       round + 1), written, matched, read_values);
+          end
+        join
+        if (inval_accept_cycle == previous) fail("snapshot_edge: the invalidation of the round was not accepted");
+        missed = int'(matched - inval_accept_cycle) - sweep_sides[i];
+        aimed = missed == 0;
+        delay += missed;
+        if (delay < 0) delay = 0;
+        wait_inval_done();
+        wait_cycles(40);
+      end
+      if (!aimed) fail($sformatf("snapshot_edge: no copy came from the edge %0d after an invalidation", sweep_sides[i]));
+    end
+    feeding = 0;
+    check_counters("snapshot_edge, after the sweeps");
+  endtask
+
+  // Copies under sequential streams with a lookup in every cycle, every range answered 5 to 60
+  // cycles after its request
+  task automatic snapshot_tracker_case();
+    longint written;
+    longint matched;
+    edge_values_t read_values;
+    int used_seen[int];
+    int used_most;
+    int copies;
+
+    note("snapshot_edge: CTRL 0F, six sequential streams, a lookup in every cycle, copies at random times");
+    set_ctrl(32'h0F);
+    ats_delay_min = 5;
+    ats_delay_max = 60;
+    pages.error_permille = 30;
+    feed_keys = '{21'h10_0A01, 21'h10_0A02, 21'h10_0A03, 21'h10_0A04, 21'h10_0A05, 21'h10_0A06};
+    feed_steps = '{1, 1, 2, 2, 4, 8};
+    feed_pages.delete();
+    foreach (feed_keys[i]) feed_pages.push_back(region_page());
+    feed_streams();
+    wait_cycles(100);
+    copies = 30;
+    used_most = 0;
+    for (int i = 0; i < copies; i++) begin
+
+      // Slow the streams down for the second half, so that fewer ranges are in flight
+      if (i == copies / 2) feed_steps = '{1, 1, 1, 1, 1, 2};
+      wait_cycles($urandom_range(300));
+      snapshot_at_edge($sformatf("snapshot_edge: tracker copy %0d", i + 1), written, matched, read_values);
+      used_seen[int'(read_values[9])] = 1;
+      if (read_values[9] > used_most) used_most = int'(read_values[9]);
+    end
+    feeding = 0;
+    note($sformatf("snapshot_edge: %0d copies, %0d different TRACKER_USED values, at most %0d", copies, used_seen.num(),
+                   used_most));
+    if (used_seen.num() < 4) fail("snapshot_edge: the copies saw fewer than four different TRACKER_USED values");
+    check_counters("snapshot_edge, after the streams");
+    pages.error_permille = 0;
+    ats_delay_min = 4;
+    ats_delay_max = 12;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Everything at once
 
   task automatic test_random();
@@ -3781,12 +4064,15 @@
     pages = new(longint'(seed));
     staging = new();
     count_history = new();
+    status_model = new();
+    edge_counts = new();
     streams = new(32);
     foreach (index_owner[i]) index_owner[i] = -1;
     key_pool = '{21'h10_0011, 21'h10_0122, 21'h1A_BC03, 21'h00_0011, 21'h1F_FF7E, 21'h10_0400};
     foreach (actors[i]) new_actor(i);
     limit_us = (test_name == "snapshot_reset") ? 150.0 : 80.0;
-    if (test_name inside {"reset_crossing", "ctrl_reset", "copy_reset"}) limit_us = 600.0;
+    if (test_name inside {"reset_crossing", "ctrl_reset", "copy_reset", "reset_crossing+snapshot_edge"})
+      limit_us = 600.0;
     fork
       begin
         #(limit_us * 1000.0);
@@ -3832,6 +4118,18 @@
       end
       "ctrl_reset": test_ctrl_reset();
       "copy_reset": test_copy_reset();
+      "snapshot_edge": begin
+        snapshot_sweep_case();
+        snapshot_tracker_case();
+      end
+      "reset_crossing+snapshot_edge": begin
+        test_ctrl_reset();
+        test_copy_reset();
+        snapshot_sweep_case();
+        snapshot_tracker_case();
+      end
+      "snapshot_sweep": snapshot_sweep_case();
+      "snapshot_tracker": snapshot_tracker_case();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/model/tpe_model.sv
+++ b/model/tpe_model.sv
@@ -612,11 +612,10 @@
   // Counter and snapshot timing, in clk edges
   localparam int COUNTERS = 8;
 
-  // A core copy at edge e holds the events of each counter whose handshake came at edge
-  // e - COPY_LAG[k] or before. The events pass a register in their unit, one in the counter
-  // block and a two-stage synchronizer before the counter, and the copy reads the counter of the
-  // edge before. Stream updates come one edge later, from the stream table's request register.
-  localparam int COPY_LAG [COUNTERS] = '{5, 5, 5, 6, 5, 5, 5, 5};
+  // A core copy at edge e holds the events of every counter whose handshake or cycle came at edge
+  // e - COPY_LAG or before. An event counts three edges after its handshake, and the copy reads
+  // the counters of the edge before.
+  localparam int COPY_LAG = 4;
 
   // Counting the first clk edge after rst_n is asserted as edge 1, a copy at edges 1 to
   // COPY_KEPT_EDGES holds the counts and status from before the reset, and a later one holds 0.
@@ -652,13 +651,7 @@
 
     // What a core copy at a given edge holds
     function count_word_t copy_at(longint copy_edge);
-      count_word_t counts;
-      count_word_t lagged;
-      for (int k = 0; k < COUNTERS; k++) begin
-        lagged = counts_at(copy_edge - COPY_LAG[k]);
-        counts[k] = lagged[k];
-      end
-      return counts;
+      return counts_at(copy_edge - COPY_LAG);
     endfunction
 
     // The first copy edge in a window whose counts match, or -1
@@ -670,4 +663,77 @@
     endfunction
   endclass
 
+  // STATUS[6:1] and SWEEP_CYCLES of each cycle, numbered by the clk edge that ends it. A range is in
+  // flight from the cycle its index is taken, two cycles before its request is first offered, up to
+  // and including the cycle of the tag write of its beat with last = 1. A sweep holds the tag
+  // macros in the SWEEP_LENGTH cycles after the handshake of its invalidation.
+  localparam int SWEEP_LENGTH = 256;
+
+  class tpe_status_model;
+    longint taken[int];
+    longint freed[int];
+    longint sweep_first[$];
+
+    function void clear();
+      taken.delete();
+      freed.delete();
+      sweep_first.delete();
+    endfunction
+
+    function void take(int range, longint offered);
+      taken[range] = offered - 2;
+    endfunction
+
+    function void free(int range, longint tag_write);
+      freed[range] = tag_write;
+    endfunction
+
+    function void sweep(longint accepted);
+      sweep_first.push_back(accepted + 1);
+    endfunction
+
+    // Drop the ranges freed before an edge that is no longer asked about
+    function void forget_before(longint edge_number);
+      int done[$];
+      foreach (freed[range]) begin
+        if (freed[range] < edge_number) done.push_back(range);
+      end
+      foreach (done[i]) begin
+        taken.delete(done[i]);
+        freed.delete(done[i]);
+      end
+    endfunction
+
+    // TRACKER_USED of the cycle that ends at an edge
+    function int used_at(longint edge_number);
+      int used;
+      used = 0;
+      foreach (taken[range]) begin
+        if (taken[range] > edge_number) continue;
+        if (freed.exists(range) && freed[range] < edge_number) continue;
+        used++;
+      end
+      return used;
+    endfunction
+
+    // SWEEP_ACTIVE of the cycle that ends at an edge
+    function bit sweep_at(longint edge_number);
+      foreach (sweep_first[i]) begin
+        if (edge_number >= sweep_first[i] && edge_number < sweep_first[i] + SWEEP_LENGTH) return 1;
+      end
+      return 0;
+    endfunction
+
+    // Sweep cycles that end at an edge or before it
+    function longint sweep_cycles_at(longint edge_number);
+      longint cycles;
+      cycles = 0;
+      foreach (sweep_first[i]) begin
+        if (edge_number >= sweep_first[i] + SWEEP_LENGTH) cycles += SWEEP_LENGTH;
+        else if (edge_number >= sweep_first[i]) cycles += edge_number - sweep_first[i] + 1;
+      end
+      return cycles;
+    endfunction
+  endclass
+
 endpackage
