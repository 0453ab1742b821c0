// Bacolod-TPE testbench

`timescale 1ns/1ps

module tpe_tb;

  import tpe_pkg::*;
  import tpe_model::*;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.25;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  // Ports
  logic lookup_req_valid = 1'b0;
  logic lookup_req_ready;
  logic [95:0] lookup_req_data = '0;
  logic lookup_rsp_valid;
  logic lookup_rsp_ready = 1'b0;
  logic [71:0] lookup_rsp_data;
  logic prefetch_req_valid;
  logic prefetch_req_ready = 1'b0;
  logic [95:0] prefetch_req_data;
  logic completion_valid = 1'b0;
  logic completion_ready;
  logic [127:0] completion_data = '0;
  logic inval_req_valid = 1'b0;
  logic inval_req_ready;
  logic [95:0] inval_req_data = '0;
  logic inval_cpl_valid;
  logic inval_cpl_ready = 1'b0;
  logic [15:0] inval_cpl_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  tpe dut (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .lookup_req_valid  (lookup_req_valid),
    .lookup_req_ready  (lookup_req_ready),
    .lookup_req_data   (lookup_req_data),
    .lookup_rsp_valid  (lookup_rsp_valid),
    .lookup_rsp_ready  (lookup_rsp_ready),
    .lookup_rsp_data   (lookup_rsp_data),
    .prefetch_req_valid(prefetch_req_valid),
    .prefetch_req_ready(prefetch_req_ready),
    .prefetch_req_data (prefetch_req_data),
    .completion_valid  (completion_valid),
    .completion_ready  (completion_ready),
    .completion_data   (completion_data),
    .inval_req_valid   (inval_req_valid),
    .inval_req_ready   (inval_req_ready),
    .inval_req_data    (inval_req_data),
    .inval_cpl_valid   (inval_cpl_valid),
    .inval_cpl_ready   (inval_cpl_ready),
    .inval_cpl_data    (inval_cpl_data),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  // Handshake stability on every output with valid
  logic core_settled = 1'b0;

  assert property (@(posedge clk) disable iff (!rst_n || !core_settled)
                   (lookup_rsp_valid && !lookup_rsp_ready) |=> (lookup_rsp_valid && $stable(lookup_rsp_data)))
    else $error("lookup_rsp_valid dropped or its data changed before lookup_rsp_ready");

  assert property (@(posedge clk) disable iff (!rst_n || !core_settled)
                   (prefetch_req_valid && !prefetch_req_ready) |=> (prefetch_req_valid && $stable(prefetch_req_data)))
    else $error("prefetch_req_valid dropped or its data changed before prefetch_req_ready");

  assert property (@(posedge clk) disable iff (!rst_n || !core_settled)
                   (inval_cpl_valid && !inval_cpl_ready) |=> (inval_cpl_valid && $stable(inval_cpl_data)))
    else $error("inval_cpl_valid dropped or its data changed before inval_cpl_ready");

  // Models
  tpe_page_table pages;
  tpe_staging_model staging;
  tpe_stream_model streams;

  longint cycle = 0;
  longint core_up = 0;
  longint reset_at = 0;
  bit in_core_reset = 1'b1;

  // Stimulus settings
  int lookup_valid_percent = 100;
  int rsp_ready_percent = 100;
  int prefetch_ready_percent = 100;
  int cpl_valid_percent = 100;
  int inval_cpl_ready_percent = 100;
  int interleave_percent = 0;
  int ats_delay_min = 4;
  int ats_delay_max = 12;
  bit ats_hold = 1'b0;
  bit cpl_hold = 1'b0;
  int bogus_beat_percent = 0;
  int offset_beat_percent = 0;
  int inval_percent_per_kcycle = 0;
  int read_only_percent = 75;

  // Counts since the last core reset
  longint count_lookups = 0;
  longint count_hits = 0;
  longint count_skipped = 0;
  longint count_updates = 0;
  longint count_prefetches = 0;
  longint count_installs = 0;
  longint count_drops = 0;
  longint count_either = 0;
  longint count_beats = 0;
  longint count_sweep_cycles = 0;
  longint count_applied = 0;
  longint count_checked_hits = 0;
  longint count_predicted = 0;
  int hit_latency_max = 0;

  // Install timing: a beat's tag write comes in the first cycle free of a sweep from acceptance + 4 on,
  // and after the tag write of the beat before it
  localparam int INSTALL_EARLIEST = 4;
  localparam int INSTALL_BOUND = 2848;
  longint last_grant = -1000;
  bit install_slot[longint];
  int install_latency[longint];
  longint install_beats = 0;
  int install_latency_max = 0;
  longint install_confirmed = 0;
  int install_confirmed_max = 0;
  longint last_beat_accepted = -1;
  int last_victim = -1;
  int last_victim_set = -1;

  // Workload windows
  bit measuring = 1'b0;
  longint measure_first = -1;
  longint last_lookup_accept = 0;
  longint pf_window_from = -1;
  longint pf_window_to = -1;
  longint pf_window_count = 0;
  longint longest_inval_wait = 0;

  // Snapshot checks: lookups accepted before the last APB sampling edge, the counters last read
  longint apb_edge_updates = 0;
  logic [31:0] kept_snapshot[8];
  bit feeding = 1'b0;
  bit poison_beat_valid = 1'b0;
  logic [127:0] poison_beat = '0;

  // Progress and failure
  function automatic void note(string text);
    $display("[%0.1f ns] cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void fail(string reason);
    $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
    $finish;
  endfunction

  function automatic int chance(int percent);
    return ($urandom_range(99) < percent) ? 1 : 0;
  endfunction

  function automatic longint random_between(longint low, longint high);
    if (high <= low) return low;
    return low + longint'($urandom_range(32'(high - low)));
  endfunction

  // ---------------------------------------------------------------------------
  // Translation cache side: lookup requests and responses

  typedef struct {
    int id;
    int unsigned key;
    longint unsigned page;
    bit write;
    bit execute;
    bit privileged;
    int expect_hit;
  } lookup_t;

  typedef struct {
    lookup_t request;
    logic [7:0] tag;
    longint accepted;
    bit poisoned;
    bit sweep_skip;
    bit predicted;
    longint slot;
    bit certain;
    bit model_hit;
    staged_t model_entry;
  } outstanding_t;

  lookup_t lookup_queue[$];
  lookup_t lookup_current;
  bit lookup_presenting = 1'b0;
  logic [7:0] lookup_tag = 8'h00;
  int lookup_serial = 0;
  outstanding_t outstanding[$];
  longint rsp_stall_cycle = -1;
  longint rsp_last_handshake = -1;
  bit verbose = 1'b0;
  logic [71:0] result_data[int];
  longint result_latency[int];
  longint result_accepted[int];
  int held_id = -1;
  longint held_handshake = -1;

  function automatic logic [95:0] lookup_word(lookup_t request, logic [7:0] tag);
    logic [95:0] word;
    word = {$urandom, $urandom, $urandom};
    word[76:0] = '0;
    word[LREQ_TAG_LSB +: 8] = tag;
    word[LREQ_PASID_LSB +: 20] = request.key[19:0];
    word[LREQ_PASID_VALID] = request.key[20];
    word[LREQ_PAGE_LSB +: VPAGE_BITS] = request.page[VPAGE_BITS-1:0];
    word[LREQ_WRITE] = request.write;
    word[LREQ_EXECUTE] = request.execute;
    word[LREQ_PRIVILEGED] = request.privileged;
    return word;
  endfunction

  function automatic int push_lookup(int unsigned key, longint unsigned page, bit write = 0, bit execute = 0,
                                     bit privileged = 0, int expect_hit = -1);
    lookup_t request;
    lookup_serial++;
    request.id = lookup_serial;
    request.key = key;
    request.page = page & PAGE_MASK;
    request.write = write;
    request.execute = execute;
    request.privileged = privileged;
    request.expect_hit = expect_hit;
    lookup_queue.push_back(request);
    return lookup_serial;
  endfunction

  function automatic void random_flags(ref lookup_t request);
    if (chance(read_only_percent)) begin
      request.write = 0;
      request.execute = 0;
      request.privileged = 0;
    end else begin
      request.write = $urandom_range(1);
      request.execute = $urandom_range(1);
      request.privileged = $urandom_range(1);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // ATS request engine side: tracked ranges, answers and beats

  typedef struct {
    int unsigned key;
    longint unsigned base;
    int size;
    int index;
    logic [7:0] kill;
    logic [7:0] kill_prev;
    logic [7:0] kill_maybe;
    longint visible;
    bit released;
    bit last_sent;
  } alloc_t;

  typedef struct {
    int alloc;
    longint due;
  } schedule_t;

  typedef struct {
    logic [127:0] word;
    int alloc;
    int answer;
  } beat_t;

  typedef struct {
    logic [127:0] word;
    int alloc;
    longint accepted;
    longint bound;
    int straddle;
  } pending_beat_t;

  typedef struct {
    int unsigned key;
    longint unsigned base;
    int size;
    int index;
    longint cycle;
  } prefetch_log_t;

  alloc_t allocs[int];
  int alloc_serial = 0;
  int index_owner[32];
  bit index_used[32];
  bit pf_pending = 1'b0;
  int pf_alloc = -1;
  longint pf_last_handshake = -100;
  bit pf_maybe_next = 1'b0;
  int pf_maybe_inval = 0;
  schedule_t ats_schedule[$];
  beat_t cpl_queue[$];
  beat_t cpl_current;
  bit cpl_presenting = 1'b0;
  int answer_serial = 0;
  pending_beat_t pending_beats[$];
  prefetch_log_t prefetch_log[$];
  prefetch_log_t recent_ranges[$];

  // ---------------------------------------------------------------------------
  // Invalidation source

  typedef struct {
    int unsigned key;
    bit global_flag;
    longint unsigned page;
    int size;
    logic [4:0] itag;
    int record;
  } inval_t;

  typedef struct {
    longint accepted;
    int history;
  } recent_inval_t;

  inval_t inval_queue[$];
  inval_t inval_current;
  bit inval_presenting = 1'b0;
  int inval_history = 0;
  longint inval_presented = -1;
  bit inval_active = 1'b0;
  longint inval_accept_cycle = -1000;
  longint inval_done_cycle = -1000;
  logic [4:0] inval_active_itag = '0;
  bit inval_cpl_seen = 1'b0;
  bit inval_held = 1'b0;
  longint sweep_from = -1000;
  longint sweep_to = -1000;
  int invals_done = 0;
  recent_inval_t recent_invals[$];
  bit [127:0] swept_mask[int];
  logic [4:0] itag_next = 5'd0;

  // Edge history for exact ready checks
  bit prev_inval_valid = 1'b0;
  bit prev_inval_ready = 1'b0;
  bit prev_inval_idle = 1'b1;
  bit prev_rsp_valid = 1'b0;
  bit prev_rsp_ready = 1'b0;
  logic [71:0] prev_rsp_data = '0;
  bit prev_pf_valid = 1'b0;
  bit prev_pf_ready = 1'b0;
  logic [95:0] prev_pf_data = '0;
  bit prev_icpl_valid = 1'b0;
  bit prev_icpl_ready = 1'b0;
  logic [15:0] prev_icpl_data = '0;

  // ---------------------------------------------------------------------------
  // Traffic generators

  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_STILL = 2;
  localparam int GEN_RANDOM = 3;

  typedef struct {
    int unsigned key;
    longint unsigned page;
    longint step;
    int steps_left;
  } actor_t;

  int gen_mode = GEN_NONE;
  int unsigned work_key[16];
  longint unsigned work_page[16];
  int work_streams = 12;
  int work_next = 0;
  int work_count = 0;
  int unsigned revisit_key[$];
  longint unsigned revisit_page[$];
  actor_t actors[8];
  int unsigned key_pool[6];

  function automatic longint unsigned random_page();
    longint unsigned page;
    page = {$urandom, $urandom};
    page = page & PAGE_MASK;
    if (page < 64'h10_0000) page += 64'h10_0000;
    if (page > PAGE_MASK - 64'h10_0000) page -= 64'h10_0000;
    return page;
  endfunction

  function automatic void new_actor(int i);
    longint steps[12] = '{1, 1, 1, 2, 3, 8, 8, 16, 5, -3, 17, -1};
    actors[i].key = key_pool[$urandom_range(5)];
    actors[i].page = random_page();
    actors[i].step = steps[$urandom_range(11)];
    actors[i].steps_left = $urandom_range(80, 20);
  endfunction

  function automatic void generate_lookup();
    lookup_t request;
    int pick;
    int i;
    prefetch_log_t range;
    lookup_serial++;
    request.id = lookup_serial;
    request.expect_hit = -1;
    request.write = 0;
    request.execute = 0;
    request.privileged = 0;
    if (gen_mode == GEN_WORKLOAD || gen_mode == GEN_STILL) begin
      work_count++;
      if (gen_mode == GEN_WORKLOAD && work_count % 3 == 2 && revisit_key.size() > 0) begin
        pick = $urandom_range(revisit_key.size() - 1);
        request.key = revisit_key[pick];
        request.page = revisit_page[pick] + longint'($urandom_range(7));
      end else begin
        request.key = work_key[work_next];
        if (gen_mode == GEN_WORKLOAD) begin
          work_page[work_next] += 8;
        end
        request.page = work_page[work_next];
        work_next = (work_next + 1) % work_streams;
      end
    end else begin
      pick = $urandom_range(99);
      i = $urandom_range(7);
      if (pick < 65 || recent_ranges.size() == 0) begin
        actors[i].page = (actors[i].page + actors[i].step) & PAGE_MASK;
        actors[i].steps_left--;
        request.key = actors[i].key;
        request.page = actors[i].page;
        if (actors[i].steps_left <= 0) new_actor(i);
      end else if (pick < 88) begin
        range = recent_ranges[$urandom_range(recent_ranges.size() - 1)];
        request.key = range.key;
        request.page = range.base + longint'($urandom_range((1 << range.size) - 1));
      end else begin
        request.key = actors[i].key;
        request.page = (actors[i].page + longint'($urandom_range(600)) - 300) & PAGE_MASK;
      end
      random_flags(request);
    end
    request.page = request.page & PAGE_MASK;
    lookup_queue.push_back(request);
  endfunction

  function automatic void generate_inval();
    inval_t inval;
    int pick;
    prefetch_log_t range;
    pick = $urandom_range(99);
    inval.global_flag = 0;
    inval.size = $urandom_range(4);
    inval.itag = itag_next;
    inval.record = 0;
    itag_next++;
    if (pick < 60 && recent_ranges.size() > 0) begin
      range = recent_ranges[$urandom_range(recent_ranges.size() - 1)];
      inval.key = range.key;
      inval.page = range.base + longint'($urandom_range(7));
    end else if (pick < 75) begin
      inval.key = actors[$urandom_range(7)].key;
      inval.page = actors[$urandom_range(7)].page;
      inval.size = 9;
    end else if (pick < 85) begin
      inval.key = key_pool[$urandom_range(5)];
      inval.global_flag = 1;
      inval.page = actors[$urandom_range(7)].page;
    end else if (pick < 90) begin
      inval.key = key_pool[$urandom_range(5)];
      inval.global_flag = $urandom_range(1);
      inval.page = random_page();
      inval.size = 63;
    end else begin
      inval.key = 21'h1F_FFFF;
      inval.page = random_page();
    end
    inval_queue.push_back(inval);
  endfunction

  // ---------------------------------------------------------------------------
  // Beat install in the model

  function automatic bit same_result(beat_result_t first, beat_result_t second);
    if (first.drop != second.drop) return 0;
    if (first.drop != DROP_NONE) return 1;
    return first.entry == second.entry;
  endfunction

  function automatic void mark_uncertain(beat_result_t result);
    if (result.drop == DROP_NONE) staging.uncertain[set_of(result.entry.base, result.entry.key)] = 1;
  endfunction

  function automatic void apply_beat(pending_beat_t beat);
    beat_result_t result;
    beat_result_t other;
    alloc_t range;
    bit tracked;
    bit unsure;
    bit either;
    tracked = beat.alloc >= 0 && allocs.exists(beat.alloc);
    if (tracked) tracked = !allocs[beat.alloc].released;
    if (tracked) range = allocs[beat.alloc];
    else range = '{default: 0};
    result = beat_result(tracked, range.key, range.base, range.size, range.kill, beat.word);
    unsure = 0;
    either = 0;

    // Compare with the install landing before the invalidation it straddles
    if (beat.straddle != 0) begin
      if (beat.straddle < 0) begin
        unsure = 1;
        either = result.drop == DROP_NONE || result.drop == DROP_KILLED;
      end else begin
        other = beat_result(tracked, range.key, range.base, range.size, range.kill_prev, beat.word);
        if (!same_result(result, other)) unsure = 1;
        if ((result.drop == DROP_NONE) != (other.drop == DROP_NONE)) either = 1;
        if (other.drop == DROP_NONE && swept_mask.exists(beat.straddle) &&
            swept_mask[beat.straddle][set_of(other.entry.base, other.entry.key)]) unsure = 1;
        if (unsure) mark_uncertain(other);
      end
    end

    // Compare with a kill that may have reached the range as it was allocated
    if (tracked && range.kill_maybe != 0) begin
      other = beat_result(tracked, range.key, range.base, range.size, range.kill | range.kill_maybe, beat.word);
      if (!same_result(result, other)) begin
        unsure = 1;
        mark_uncertain(other);
      end
      if ((result.drop == DROP_NONE) != (other.drop == DROP_NONE)) either = 1;
    end

    if (unsure) mark_uncertain(result);
    if (either) count_either++;
    else if (result.drop == DROP_NONE) count_installs++;
    else count_drops++;
    if (verbose) note($sformatf("model applies beat of range %0d: drop %0d, staged %0h/%0d PA %0h%s", beat.alloc, result.drop,
                                result.entry.base, result.entry.size, result.entry.ppage, unsure ? ", set uncertain" : ""));
    if (result.drop == DROP_NONE) begin
      last_victim = staging.install(result.entry);
      last_victim_set = set_of(result.entry.base, result.entry.key);
    end
    if (tracked && beat.word[CPL_LAST]) allocs[beat.alloc].released = 1;
    count_applied++;
  endfunction

  // Grant the tag macros to the oldest beat, the way the install pipeline does
  function automatic void grant_beat();
    longint ready;
    int latency;
    if (pending_beats.size() == 0) return;
    ready = pending_beats[0].accepted + INSTALL_EARLIEST;
    if (ready < last_grant + 1) ready = last_grant + 1;
    if (cycle < ready || (cycle >= sweep_from && cycle <= sweep_to)) return;
    latency = int'(cycle - pending_beats[0].accepted);
    if (latency > INSTALL_BOUND)
      fail($sformatf("beat accepted in cycle %0d has its tag write %0d cycles later, over the bound of %0d",
                     pending_beats[0].accepted, latency, INSTALL_BOUND));
    if (latency > install_latency_max) install_latency_max = latency;
    install_beats++;
    install_slot[cycle] = 1;
    install_latency[cycle] = latency;
    last_grant = cycle;
    pending_beats[0].bound = cycle;
    apply_beat(pending_beats.pop_front());
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset of every model and source

  function automatic void clear_core();
    staging.clear();
    streams.clear();
    lookup_queue.delete();
    lookup_presenting = 0;
    outstanding.delete();
    allocs.delete();
    foreach (index_owner[i]) index_owner[i] = -1;
    foreach (index_used[i]) index_used[i] = 0;
    pf_pending = 0;
    pf_alloc = -1;
    pf_maybe_next = 0;
    ats_schedule.delete();
    cpl_queue.delete();
    cpl_presenting = 0;
    pending_beats.delete();
    last_grant = -1000;
    install_slot.delete();
    install_latency.delete();
    inval_queue.delete();
    inval_presenting = 0;
    inval_active = 0;
    inval_cpl_seen = 0;
    inval_held = 0;
    held_id = -1;
    sweep_from = -1000;
    sweep_to = -1000;
    recent_invals.delete();
    recent_ranges.delete();
    count_lookups = 0;
    count_hits = 0;
    count_skipped = 0;
    count_updates = 0;
    count_prefetches = 0;
    count_installs = 0;
    count_drops = 0;
    count_either = 0;
    count_beats = 0;
    count_sweep_cycles = 0;
    count_applied = 0;
    reset_at = cycle;
    prev_inval_valid = 0;
    prev_inval_ready = 0;
    prev_inval_idle = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor: one call per core clock edge, on the values before the edge

  function automatic void accept_inval();
    inval_t inval;
    logic [7:0] bits;
    bit touched[SETS];
    bit [127:0] mask;
    inval = inval_current;
    inval_held = 0;
    held_id = -1;
    held_handshake = -1;

    // Beats that may land on either side of the kill
    foreach (pending_beats[i]) begin
      if (pending_beats[i].accepted <= cycle - 2) begin
        pending_beats[i].straddle = (pending_beats[i].straddle == 0) ? inval_history : -1;
      end
    end

    // Kill masks of every tracked range
    foreach (allocs[id]) begin
      if (allocs[id].released) continue;
      bits = kill_bits(allocs[id].key, allocs[id].base, allocs[id].size, inval.key, inval.global_flag, inval.page, inval.size);
      allocs[id].kill_prev = allocs[id].kill;
      allocs[id].kill = allocs[id].kill | bits;
    end
    if (pf_pending) begin
      pf_maybe_next = 1;
      pf_maybe_inval = inval_history;
    end

    // Sweep of the staged sets
    staging.sweep(inval.key, inval.global_flag, inval.page, inval.size, touched);
    mask = '0;
    foreach (touched[s]) mask[s] = touched[s];
    swept_mask[inval_history] = mask;

    // Lookups in flight turn into misses, except a response already offered
    foreach (outstanding[i]) begin
      if (i == 0 && lookup_rsp_valid) begin
        if (!lookup_rsp_ready) begin
          inval_held = 1;
          held_id = outstanding[0].request.id;
          held_handshake = -1;
        end
      end else begin
        outstanding[i].poisoned = 1;
      end
    end

    pages.history[inval_history - 1].accepted = cycle;
    if (cycle - inval_presented > longest_inval_wait) longest_inval_wait = cycle - inval_presented;
    recent_invals.push_back('{cycle, inval_history});
    if (recent_invals.size() > 4) void'(recent_invals.pop_front());
    if (verbose) note($sformatf("invalidation accepted: key %0h global %0d page %0h size %0d", inval.key, inval.global_flag,
                                inval.page, inval.size));
    inval_active = 1;
    inval_active_itag = inval.itag;
    inval_accept_cycle = cycle;
    inval_cpl_seen = 0;
    sweep_from = cycle + 1;
    sweep_to = cycle + 256;
    inval_presenting = 0;
  endfunction

  function automatic void take_response();
    outstanding_t entry;
    logic [71:0] data;
    bit hit;
    bit looked_up;
    logic [39:0] ppage;
    logic [6:0] attr;
    int size;
    string reason;
    longint latency;
    logic [39:0] expected_ppage;

    if (outstanding.size() == 0) fail("lookup response with no lookup outstanding");
    entry = outstanding.pop_front();
    data = lookup_rsp_data;
    hit = data[LRSP_HIT];
    looked_up = data[LRSP_LOOKED_UP];
    ppage = data[LRSP_PPAGE_LSB +: PPAGE_BITS];
    attr = data[LRSP_ATTR_LSB +: ATTR_BITS];
    size = int'(data[LRSP_SIZE_LSB +: 2]);
    latency = cycle - entry.accepted;

    if (data[LRSP_TAG_LSB +: 8] != entry.tag)
      fail($sformatf("response tag %02h, expected %02h (responses out of order)", data[7:0], entry.tag));
    if (data[71:59] != '0) fail("response bits [71:59] are not zero");
    if (!hit && data[58:10] != '0) fail($sformatf("miss response for tag %02h carries fields %h", entry.tag, data[58:10]));
    if (hit && !looked_up) fail($sformatf("tag %02h hit without being looked up", entry.tag));
    if (held_id == entry.request.id) held_handshake = cycle;

    // Invalidation and sweep rules
    if (hit && entry.poisoned)
      fail($sformatf("tag %02h page %0h hit after an invalidation was accepted while it was in flight", entry.tag, entry.request.page));
    if (looked_up && entry.sweep_skip)
      fail($sformatf("tag %02h was looked up in a cycle that the sweep owns", entry.tag));
    if (!entry.sweep_skip && entry.predicted) begin
      if (install_slot.exists(entry.slot)) begin
        if (looked_up)
          fail($sformatf("tag %02h was looked up in cycle %0d, which the beat accepted %0d cycles before should have taken",
                         entry.tag, entry.slot, install_latency[entry.slot]));
        install_confirmed++;
        if (install_latency[entry.slot] > install_confirmed_max) install_confirmed_max = install_latency[entry.slot];
      end else if (!looked_up) begin
        fail($sformatf("tag %02h page %0h was not looked up although no install or sweep took its cycle %0d", entry.tag,
                       entry.request.page, entry.slot));
      end
    end

    // Hit correctness against the page table
    if (hit) begin
      if (!attr[ATTR_R]) fail($sformatf("tag %02h hit on a translation without read permission", entry.tag));
      if (!permitted(attr, entry.request.write, entry.request.execute, entry.request.privileged))
        fail($sformatf("tag %02h hit on a translation that does not permit the request (attr %02h, w%0d x%0d p%0d)",
                       entry.tag, attr, entry.request.write, entry.request.execute, entry.request.privileged));
      if (!pages.hit_allowed(entry.request.key, entry.request.page, entry.accepted, reset_at, ppage, attr, size, reason))
        fail($sformatf("tag %02h key %0h page %0h hit with PA page %0h attr %02h size %0d: %s", entry.tag,
                       entry.request.key, entry.request.page, ppage, attr, size, reason));
      count_checked_hits++;
    end

    // Exact staged contents where the model is certain
    if (entry.predicted && looked_up && entry.certain && !entry.poisoned) begin
      count_predicted++;
      if (hit != entry.model_hit)
        fail($sformatf("tag %02h key %0h page %0h: hit %0d, staged contents give %0d", entry.tag,
                       entry.request.key, entry.request.page, hit, entry.model_hit));
      if (hit) begin
        expected_ppage = entry.model_entry.ppage | 40'(entry.request.page - entry.model_entry.base);
        if (ppage != expected_ppage || attr != entry.model_entry.attr || size != entry.model_entry.size)
          fail($sformatf("tag %02h page %0h: PA page %0h attr %02h size %0d, staged entry gives %0h %02h %0d", entry.tag,
                         entry.request.page, ppage, attr, size, expected_ppage, entry.model_entry.attr, entry.model_entry.size));
      end
    end
    if (entry.request.expect_hit >= 0 && hit != entry.request.expect_hit && !entry.poisoned)
      fail($sformatf("tag %02h key %0h page %0h: hit %0d, the case requires %0d", entry.tag, entry.request.key,
                     entry.request.page, hit, entry.request.expect_hit));

    // Latency of a hit that no earlier or held response delayed
    if (hit && rsp_last_handshake <= entry.accepted + 4 && rsp_stall_cycle < entry.accepted + 5) begin
      if (latency > 6) fail($sformatf("tag %02h hit returned %0d cycles after acceptance", entry.tag, latency));
      if (latency > hit_latency_max) hit_latency_max = int'(latency);
    end

    if (looked_up) count_lookups++;
    else count_skipped++;
    if (hit) count_hits++;
    rsp_last_handshake = cycle;
    if (verbose) note($sformatf("response tag %02h key %0h page %0h: %018h after %0d cycles%s", entry.tag, entry.request.key,
                                entry.request.page, data, latency, entry.poisoned ? " (in flight at an invalidation)" : ""));
    result_data[entry.request.id] = data;
    result_latency[entry.request.id] = latency;
    result_accepted[entry.request.id] = entry.accepted;
  endfunction

  function automatic void accept_lookup();
    outstanding_t entry;
    int set;
    entry.request = lookup_current;
    entry.tag = lookup_req_data[7:0];
    entry.accepted = cycle;
    entry.poisoned = (inval_accept_cycle == cycle);
    entry.sweep_skip = (cycle + 1 >= sweep_from && cycle + 1 <= sweep_to);
    entry.slot = cycle + 1;
    entry.predicted = !entry.sweep_skip && core_up > 6;
    entry.certain = 0;
    entry.model_hit = 0;
    entry.model_entry = '{default: 0};
    if (entry.predicted) begin
      entry.model_hit = staging.lookup(entry.request.key, entry.request.page, entry.request.write,
                                       entry.request.execute, entry.request.privileged, entry.model_entry, set);
      entry.certain = !staging.uncertain[set];
    end
    outstanding.push_back(entry);
    if (measuring && measure_first < 0) measure_first = cycle;
    last_lookup_accept = cycle;
    streams.train(entry.request.key, entry.request.page, cycle);
    count_updates++;
    lookup_presenting = 0;
  endfunction

  function automatic void new_prefetch();
    logic [95:0] data;
    int index;
    int unsigned key;
    longint unsigned base;
    int size;
    alloc_t range;
    int taken;
    data = prefetch_req_data;
    index = int'(data[PREQ_INDEX_LSB +: 5]);
    key = {data[PREQ_PASID_VALID], data[PREQ_PASID_LSB +: 20]};
    base = 64'(data[PREQ_PAGE_LSB +: VPAGE_BITS]);
    size = int'(data[PREQ_SIZE_LSB +: 2]);

    if (data[95:73] != '0) fail("prefetch request bits [95:73] are not zero");
    if (size != 0 && size != 3) fail($sformatf("prefetch request of size %0d", size));
    if ((base & ((64'd1 << size) - 1)) != 0) fail($sformatf("prefetch base %0h is not aligned to its size", base));
    if (index >= TRACKER_ENTRIES) fail($sformatf("prefetch request with tracker index %0d", index));
    if (index_owner[index] >= 0) fail($sformatf("tracker index %0d reused before its last beat returned", index));
    for (int j = 0; j < index; j++) begin
      if (!index_used[j]) fail($sformatf("tracker index %0d allocated while index %0d was never used", index, j));
    end
    foreach (allocs[id]) begin
      if (blocks(key, base, size, allocs[id].key, allocs[id].base, allocs[id].size, allocs[id].released))
        fail($sformatf("range %0h/%0d of key %0h requested again while range %0h/%0d is in flight", base, size, key,
                       allocs[id].base, allocs[id].size));
    end
    taken = streams.take(key, base, size);
    if (taken == 0) fail($sformatf("prefetch of %0h/%0d for key %0h that no stream passed", base, size, key));

    alloc_serial++;
    range = '{default: 0};
    range.key = key;
    range.base = base;
    range.size = size;
    range.index = index;
    range.visible = cycle;

    // Kills that may have reached the range as it was allocated
    foreach (recent_invals[i]) begin
      if (cycle - recent_invals[i].accepted >= 1 && cycle - recent_invals[i].accepted <= 4)
        range.kill_maybe |= kill_of(recent_invals[i].history, range);
    end
    if (pf_maybe_next && cycle <= pf_last_handshake + 4) range.kill_maybe |= kill_of(pf_maybe_inval, range);
    pf_maybe_next = 0;

    allocs[alloc_serial] = range;
    pf_alloc = alloc_serial;
    pf_pending = 1;
    index_owner[index] = alloc_serial;
    index_used[index] = 1;
    prefetch_log.push_back('{key, base, size, index, cycle});
    if (verbose) note($sformatf("prefetch index %0d key %0h range %0h/%0d", index, key, base, size));
    recent_ranges.push_back('{key, base, size, index, cycle});
    if (recent_ranges.size() > 64) void'(recent_ranges.pop_front());
  endfunction

  function automatic logic [7:0] kill_of(int history, alloc_t range);
    invalidation_t inval;
    inval = pages.history[history - 1];
    return kill_bits(range.key, range.base, range.size, inval.key, inval.global_flag, inval.page, inval.size);
  endfunction

  function automatic void prefetch_handshake();
    if (cycle - pf_last_handshake < 2) fail("two prefetch requests within two cycles");
    pf_last_handshake = cycle;
    pf_pending = 0;
    count_prefetches++;
    if (cycle >= pf_window_from && cycle < pf_window_to) pf_window_count++;
    ats_schedule.push_back('{pf_alloc, cycle + random_between(ats_delay_min, ats_delay_max)});
  endfunction

  function automatic void accept_beat();
    pending_beat_t beat;
    beat.word = cpl_current.word;
    beat.alloc = cpl_current.alloc;
    beat.accepted = cycle;
    beat.straddle = 0;
    beat.bound = -1;
    pending_beats.push_back(beat);
    last_beat_accepted = cycle;
    count_beats++;
    if (verbose) note($sformatf("beat %032h for range %0d", beat.word, beat.alloc));
    if (beat.alloc >= 0 && beat.word[CPL_LAST] && allocs.exists(beat.alloc)) begin
      allocs[beat.alloc].last_sent = 1;
      if (index_owner[allocs[beat.alloc].index] == beat.alloc) index_owner[allocs[beat.alloc].index] = -1;
    end
    cpl_presenting = 0;
  endfunction

  function automatic void watch_inval_completion();
    longint expected;
    bit late_known;
    if (!inval_cpl_valid) begin
      if (inval_active && !inval_cpl_seen) begin
        late_known = !inval_held || (held_handshake >= 0);
        expected = inval_accept_cycle + 257;
        if (inval_held && held_handshake >= inval_accept_cycle + 257) expected = held_handshake + 2;
        if (late_known && cycle > expected) fail("invalidation completion is late");
      end
      return;
    end
    if (!inval_active) fail("invalidation completion with no invalidation active");
    if (inval_cpl_data != {9'b0, 2'b00, inval_active_itag})
      fail($sformatf("invalidation completion %04h, expected ITag %0d with status 0", inval_cpl_data, inval_active_itag));
    if (!inval_cpl_seen) begin
      inval_cpl_seen = 1;
      if (inval_held && held_handshake < 0) fail("invalidation completion before the offered response was accepted");
      if (inval_held && held_handshake >= inval_accept_cycle + 257) begin
        if (cycle < held_handshake + 1 || cycle > held_handshake + 2)
          fail($sformatf("invalidation completion in cycle %0d, the held response left in cycle %0d", cycle, held_handshake));
      end else if (cycle != inval_accept_cycle + 257) begin
        fail($sformatf("invalidation completion %0d cycles after acceptance, not 257", cycle - inval_accept_cycle));
      end
    end
    if (inval_cpl_ready) begin
      inval_done_cycle = cycle;
      inval_active = 0;
      inval_held = 0;
      held_id = -1;
      count_sweep_cycles += 256;
      invals_done++;
    end
  endfunction

  function automatic void monitor_edge();
    bit idle_now;
    bit expected_ready;
    idle_now = !inval_active;

    // Outputs hold while valid waits for ready
    if (core_up > 3) begin
      if (prev_rsp_valid && !prev_rsp_ready && (!lookup_rsp_valid || lookup_rsp_data != prev_rsp_data))
        fail("lookup response dropped or changed while waiting for ready");
      if (prev_pf_valid && !prev_pf_ready && (!prefetch_req_valid || prefetch_req_data != prev_pf_data))
        fail("prefetch request dropped or changed while waiting for ready");
      if (prev_icpl_valid && !prev_icpl_ready && (!inval_cpl_valid || inval_cpl_data != prev_icpl_data))
        fail("invalidation completion dropped or changed while waiting for ready");
    end

    // Ready outputs against their rules
    if (core_up > 6) begin
      if (lookup_req_ready != (outstanding.size() < 8))
        fail($sformatf("lookup_req_ready is %0d with %0d lookups awaiting their response", lookup_req_ready, outstanding.size()));
      expected_ready = idle_now && prev_inval_idle && prev_inval_valid && !prev_inval_ready;
      if (inval_req_ready != expected_ready)
        fail($sformatf("inval_req_ready is %0d, expected %0d", inval_req_ready, expected_ready));
      if (!completion_ready && count_beats - count_applied < 32)
        fail($sformatf("completion_ready is low with at most %0d beats buffered", count_beats - count_applied));
    end

    grant_beat();

    if (inval_req_valid && inval_req_ready) accept_inval();

    if (lookup_rsp_valid && lookup_rsp_ready) take_response();
    else if (lookup_rsp_valid) rsp_stall_cycle = cycle;

    if (verbose && core_up < 10) note($sformatf("after reset: lookup valid %0d ready %0d, completion ready %0d, invalidation ready %0d", lookup_req_valid,
                                                lookup_req_ready, completion_ready, inval_req_ready));
    if (lookup_req_valid && lookup_req_ready) begin
      if (!lookup_presenting) fail("lookup accepted while the bench offered none");
      accept_lookup();
    end

    if (prefetch_req_valid) begin
      if (!pf_pending) new_prefetch();
      if (prefetch_req_ready) prefetch_handshake();
    end

    if (completion_valid && completion_ready) accept_beat();

    watch_inval_completion();

    prev_inval_valid = inval_req_valid;
    prev_inval_ready = inval_req_ready;
    prev_inval_idle = idle_now;
    prev_rsp_valid = lookup_rsp_valid;
    prev_rsp_ready = lookup_rsp_ready;
    prev_rsp_data = lookup_rsp_data;
    prev_pf_valid = prefetch_req_valid;
    prev_pf_ready = prefetch_req_ready;
    prev_pf_data = prefetch_req_data;
    prev_icpl_valid = inval_cpl_valid;
    prev_icpl_ready = inval_cpl_ready;
    prev_icpl_data = inval_cpl_data;
  endfunction

  // ---------------------------------------------------------------------------
  // ATS answers from the page table

  function automatic logic [127:0] beat_word(int index, int offset, bit last, int status, logic [63:0] entry);
    logic [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    word[CPL_INDEX_LSB +: 5] = 5'(index);
    word[CPL_OFFSET_LSB +: 3] = 3'(offset);
    word[CPL_LAST] = last;
    word[CPL_STATUS_LSB +: 2] = 2'(status);
    word[127:64] = entry;
    return word;
  endfunction

  function automatic logic [63:0] garbage_entry();
    logic [63:0] entry;
    entry = {$urandom, $urandom};
    entry[ATS_R] = 1'b1;
    entry[ATS_SIZE] = $urandom_range(1);
    entry[20] = 1'b0;
    return entry;
  endfunction

  function automatic void form_answer(int id);
    alloc_t range;
    longint unsigned page;
    longint unsigned stop;
    longint unsigned first;
    longint unsigned cover_first;
    longint unsigned cover_stop;
    longint unsigned chosen;
    int size;
    int version;
    int status;
    translation_t answer;
    beat_t beats[$];
    beat_t beat;
    logic [63:0] entry;

    if (!allocs.exists(id)) return;
    range = allocs[id];
    answer_serial++;
    beat.alloc = id;
    beat.answer = answer_serial;

    // Beat outside the range, which must be dropped
    if (range.size == 0 && chance(offset_beat_percent)) begin
      beat.word = beat_word(range.index, $urandom_range(7, 1), 0, 0, garbage_entry());
      beats.push_back(beat);
    end

    page = range.base;
    stop = range.base + (64'd1 << range.size);
    while (page < stop) begin
      size = pages.answer_size(range.key, page);
      version = pages.version_of(range.key, page);
      first = align(page, size);
      cover_first = first > range.base ? first : range.base;
      cover_stop = first + (64'd1 << size) < stop ? first + (64'd1 << size) : stop;
      chosen = cover_first + longint'($urandom_range(32'(cover_stop - cover_first - 1)));
      answer = pages.translate(range.key, chosen, version);
      status = 0;
      if (answer.status == MAP_ERROR) begin
        status = $urandom_range(3, 1);
        entry = garbage_entry();
      end else begin
        entry = make_entry(40'(align(64'(answer.ppage), size)), size, answer.attr, {$urandom, $urandom});
      end
      beat.word = beat_word(range.index, int'(chosen - range.base), cover_stop == stop, status, entry);
      beats.push_back(beat);
      page = cover_stop;
    end
    foreach (beats[i]) cpl_queue.push_back(beats[i]);

    // Beat for a tracker entry that does not exist
    if (chance(bogus_beat_percent)) begin
      answer_serial++;
      beat.alloc = -1;
      beat.answer = answer_serial;
      beat.word = beat_word($urandom_range(31, TRACKER_ENTRIES), $urandom_range(7), $urandom_range(1), 0, garbage_entry());
      cpl_queue.push_back(beat);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Drivers: next values of every input, applied at the edge

  task automatic drive_edge();
    int pick;

    // Lookup requests
    if (!lookup_presenting) begin
      if (gen_mode != GEN_NONE && lookup_queue.size() < 2) generate_lookup();
      if (lookup_queue.size() > 0 && chance(lookup_valid_percent)) begin
        lookup_current = lookup_queue.pop_front();
        lookup_tag++;
        lookup_presenting = 1;
        lookup_req_data <= lookup_word(lookup_current, lookup_tag);
      end
    end
    lookup_req_valid <= lookup_presenting;
    lookup_rsp_ready <= chance(rsp_ready_percent);
    prefetch_req_ready <= chance(prefetch_ready_percent);
    inval_cpl_ready <= chance(inval_cpl_ready_percent);

    // Answers that are due
    if (!ats_hold) begin
      for (int i = 0; i < ats_schedule.size(); i++) begin
        if (ats_schedule[i].due <= cycle) begin
          form_answer(ats_schedule[i].alloc);
          ats_schedule.delete(i);
          i--;
        end
      end
    end

    // Completion beats
    if (!cpl_presenting && !cpl_hold && cpl_queue.size() > 0 && chance(cpl_valid_percent)) begin
      pick = 0;
      if (chance(interleave_percent)) begin
        foreach (cpl_queue[i]) begin
          if (cpl_queue[i].answer != cpl_queue[0].answer) begin
            pick = i;
            break;
          end
        end
      end
      cpl_current = cpl_queue[pick];
      cpl_queue.delete(pick);
      cpl_presenting = 1;
      completion_data <= cpl_current.word;
    end
    completion_valid <= cpl_presenting;

    // Invalidations: the page table changes as the request is raised
    if (gen_mode == GEN_RANDOM && inval_queue.size() == 0 && !inval_presenting &&
        $urandom_range(99999) < inval_percent_per_kcycle * 100) generate_inval();
    if (!inval_presenting && inval_queue.size() > 0) inval_req_data <= raise_inval(inval_queue.pop_front());
    inval_req_valid <= inval_presenting;
  endtask

  // Change the page table now and return the change's record, numbered from 1
  function automatic int change_pages(int unsigned key, bit global_flag, longint unsigned page, int size);
    invalidation_t record;
    record.key = key;
    record.global_flag = global_flag;
    record.page = page;
    record.size = size;
    record.raised = cycle;
    record.accepted = -1;
    pages.history.push_back(record);
    return pages.history.size();
  endfunction

  // An invalidation with a record carries a change made earlier, otherwise the page table changes as it is raised
  function automatic logic [95:0] raise_inval(inval_t inval);
    logic [95:0] word;
    inval_current = inval;
    inval_presenting = 1;
    inval_presented = cycle;
    if (inval.record > 0) inval_history = inval.record;
    else inval_history = change_pages(inval.key, inval.global_flag, inval.page, inval.size);

    // Low page bits below the size and the bits above the size field are noise
    word = {$urandom, $urandom, $urandom};
    word[77:0] = '0;
    word[IREQ_ITAG_LSB +: 5] = inval.itag;
    word[IREQ_PASID_LSB +: 20] = inval.key[19:0];
    word[IREQ_PASID_VALID] = inval.key[20];
    word[IREQ_GLOBAL] = inval.global_flag;
    word[IREQ_PAGE_LSB +: VPAGE_BITS] = inval.page[VPAGE_BITS-1:0];
    if (inval.size < VPAGE_BITS) word[IREQ_PAGE_LSB +: VPAGE_BITS] |= 45'({$urandom, $urandom} & ((64'd1 << inval.size) - 1));
    word[IREQ_SIZE_LSB +: IREQ_SIZE_BITS] = 6'(inval.size);
    return word;
  endfunction

  // Inputs held while the core is in reset: every master offers a transfer that must not be taken
  task automatic drive_poison();
    lookup_req_valid <= 1'b1;
    lookup_req_data <= {$urandom, $urandom, 24'h0, 8'hEE};
    completion_valid <= 1'b1;
    completion_data <= poison_beat_valid ? poison_beat : {$urandom, $urandom, $urandom, 32'h0000_0000};
    inval_req_valid <= 1'b1;
    inval_req_data <= {$urandom, $urandom, $urandom};
    lookup_rsp_ready <= 1'b1;
    prefetch_req_ready <= 1'b1;
    inval_cpl_ready <= 1'b1;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (lookup_req_ready || lookup_rsp_valid || prefetch_req_valid || completion_ready || inval_req_ready || inval_cpl_valid)
        fail("a core port offers a handshake while rst_n is asserted");
      if (!in_core_reset) begin
        in_core_reset = 1;
        clear_core();
      end
      core_up = 0;
      core_settled <= 1'b0;
      drive_poison();
    end else begin
      in_core_reset = 0;
      core_up++;
      if (core_up <= 2 && (lookup_req_ready || lookup_rsp_valid || prefetch_req_valid || completion_ready || inval_req_ready || inval_cpl_valid))
        fail("a core port offers a handshake before its reset synchronizer has released");
      core_settled <= (core_up > 3);
      monitor_edge();
      drive_edge();
    end
  end

  // ---------------------------------------------------------------------------
  // APB master on pclk

  longint pcycle = 0;

  longint apb_up = 0;

  always @(posedge pclk) begin
    pcycle++;
    if (!presetn) begin
      if (apb_pready) fail("apb_pready is high while presetn is asserted");
      apb_up = 0;
    end else begin
      apb_up++;
      if (apb_up == 1 && apb_pready) fail("apb_pready is high before the APB reset synchronizer has released");
    end
    if (verbose && apb_psel) note($sformatf("APB presetn %0d psel %0d penable %0d pwrite %0d paddr %03h pready %0d prdata %08h pslverr %0d",
                                          presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pready, apb_prdata, apb_pslverr));
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data, output bit error);
    int waited;

    // Drive 1 ns after the edge: a task resumed on an edge would otherwise race the design's flops
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      waited++;
      if (waited > 200) fail($sformatf("APB access to %03h never completed", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_edge_updates = count_updates;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, data, unused, error);
    if (error != expect_error) fail($sformatf("APB write to %03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error != expect_error) fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, bit expect_error = 0);
    logic [31:0] data;
    apb_read(address, data, expect_error);
    if (data !== expected) fail($sformatf("APB read of %03h gave %08h, expected %08h", address, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit busy();
    return lookup_queue.size() > 0 || lookup_presenting || outstanding.size() > 0 || pf_pending ||
           (ats_schedule.size() > 0 && !ats_hold) || (cpl_queue.size() > 0 && !cpl_hold) || cpl_presenting ||
           pending_beats.size() > 0 ||
           inval_queue.size() > 0 || inval_presenting || inval_active;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int calm;
    int waited;
    calm = 0;
    waited = 0;
    while (calm < 40) begin
      @(posedge clk);
      waited++;
      if (busy() || prefetch_req_valid) calm = 0;
      else calm++;
      if (waited > limit) fail($sformatf("no quiet period within %0d cycles", limit));
    end
  endtask

  task automatic wait_lookup(int id, int limit = 2000);
    int waited;
    waited = 0;
    while (!result_data.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) fail($sformatf("lookup %0d got no response within %0d cycles", id, limit));
    end
  endtask

  task automatic wait_inval_done(int limit = 3000);
    int waited;
    waited = 0;
    @(posedge clk);
    while (inval_queue.size() > 0 || inval_presenting || inval_active) begin
      @(posedge clk);
      waited++;
      if (waited > limit) fail("invalidation did not complete");
    end
  endtask

  function automatic void push_inval(int unsigned key, bit global_flag, longint unsigned page, int size, int record = 0);
    inval_t inval;
    inval.key = key;
    inval.global_flag = global_flag;
    inval.page = page & PAGE_MASK;
    inval.size = size;
    inval.itag = itag_next;
    inval.record = record;
    itag_next++;
    inval_queue.push_back(inval);
  endfunction

  // Lookups of one stream, each accepted before the gap starts
  task automatic run_stream(int unsigned key, longint unsigned first, longint step, int count, int gap);
    int id;
    for (int i = 0; i < count; i++) begin
      id = push_lookup(key, first + longint'(i) * step);
      wait_lookup(id);
      wait_cycles(gap);
    end
  endtask

  task automatic set_ctrl(logic [31:0] value);
    apb_write(REG_CTRL, value);
    streams.prefetch_enable = value[0];
    streams.stride_enable = value[1];
    streams.distance = int'(value[3:2]) + 1;
    streams.threshold = int'(value[5:4]);
    streams.refresh(cycle);
    repeat (30) @(posedge pclk);
  endtask

  // Every range passed since a given record must have been requested
  task automatic expect_all_requested(int unsigned key, int from_record = 0);
    for (int i = from_record; i < streams.records.size(); i++) begin
      if (streams.records[i].key == key && !streams.records[i].taken)
        fail($sformatf("range %0h/%0d of key %0h was passed but never requested", streams.records[i].base,
                       streams.records[i].size, key));
    end
  endtask

  function automatic int requests_of(int unsigned key, longint unsigned base, int size, int from_log = 0);
    int found;
    found = 0;
    for (int i = from_log; i < prefetch_log.size(); i++) begin
      if (prefetch_log[i].key == key && prefetch_log[i].base == base && prefetch_log[i].size == size) found++;
    end
    return found;
  endfunction

  // Counters after a snapshot in a quiet period
  task automatic check_counters(string label);
    logic [31:0] value;
    int polls;
    longint installs;
    longint drops;
    wait_quiet();
    apb_write(REG_SNAPSHOT, 32'h1);
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
      if (polls > 50) fail("snapshot stays busy");
    end while (value[0]);
    if (value != 32'h0) fail($sformatf("STATUS after a quiet snapshot is %08h, expected 0", value));
    apb_expect(REG_LOOKUPS, 32'(count_lookups));
    apb_expect(REG_HITS, 32'(count_hits));
    apb_expect(REG_SKIPPED, 32'(count_skipped));
    apb_expect(REG_STREAM_UPDATES, 32'(count_updates));
    apb_expect(REG_PREFETCHES, 32'(count_prefetches));
    apb_read(REG_INSTALLS, value);
    installs = longint'(value);
    apb_read(REG_DROPS, value);
    drops = longint'(value);
    kept_snapshot = '{32'(count_lookups), 32'(count_hits), 32'(count_skipped), 32'(count_updates),
                      32'(count_prefetches), 32'(installs), 32'(drops), 32'(count_sweep_cycles)};
    if (installs + drops != count_installs + count_drops + count_either)
      fail($sformatf("INSTALLS %0d plus DROPS %0d, but %0d beats were accepted", installs, drops,
                     count_installs + count_drops + count_either));
    if (installs < count_installs || installs > count_installs + count_either)
      fail($sformatf("INSTALLS is %0d, expected %0d to %0d", installs, count_installs, count_installs + count_either));
    apb_expect(REG_SWEEP_CYCLES, 32'(count_sweep_cycles));
    note($sformatf("%s: counters match (%0d lookups, %0d hits, %0d skipped, %0d updates, %0d prefetches, %0d installs, %0d drops)",
                   label, count_lookups, count_hits, count_skipped, count_updates, count_prefetches, installs, drops));
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequences

  // Assert rst_n between edges, or at once, hold it, and offer a transfer on every input in the first cycle after release
  task automatic core_reset(int length, bit first_access, bit at_once = 0);
    lookup_t request;
    inval_t inval;
    if (!at_once) begin
      @(posedge clk);
      #(period_ns * 0.35);
    end
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.45);
    lookup_req_valid = 1'b0;
    completion_valid = 1'b0;
    inval_req_valid = 1'b0;
    if (first_access) begin
      lookup_serial++;
      request = '{lookup_serial, key_pool[0], actors[0].page, 1'b0, 1'b0, 1'b0, -1};
      lookup_current = request;
      lookup_tag++;
      lookup_presenting = 1;
      lookup_req_data = lookup_word(request, lookup_tag);
      lookup_req_valid = 1'b1;
      cpl_current = '{beat_word(TRACKER_ENTRIES + 3, 0, 1, 0, garbage_entry()), -1, 0};
      cpl_presenting = 1;
      completion_data = cpl_current.word;
      completion_valid = 1'b1;
      inval = '{21'h1F_0F0F, 1'b0, random_page(), 2, itag_next, 0};
      itag_next++;
      inval_req_data = raise_inval(inval);
      inval_req_valid = 1'b1;
    end
    rst_n = 1'b1;
    if (verbose) note("rst_n released");
    if (first_access) begin
      repeat (6) @(posedge clk);
      if ((lookup_presenting && lookup_current.id == request.id) || (cpl_presenting && cpl_current.alloc == -1 &&
          cpl_current.answer == 0) || (inval_presenting && inval_current.itag == inval.itag))
        fail("a first transfer after the core reset was not taken within 6 cycles");
    end
  endtask

  // Assert presetn between pclk edges; a read may start in the first cycle after release
  task automatic apb_reset(int length, bit first_access);
    int waited;
    @(posedge pclk);
    #3.0;
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #4.0;
    if (first_access) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = REG_CTRL;
    end
    presetn = 1'b1;
    streams.prefetch_enable = 1;
    streams.stride_enable = 1;
    streams.distance = 2;
    streams.threshold = 2;
    streams.refresh(cycle);
    if (first_access) begin
      @(posedge pclk);
      #1.0;
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready) break;
        waited++;
        if (waited > 3) fail("APB read in the first cycle after reset waited more than 3 cycles");
      end
      if (apb_prdata != 32'h27 || apb_pslverr) fail($sformatf("CTRL after APB reset reads %08h", apb_prdata));
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    repeat (30) @(posedge pclk);
  endtask

  // ---------------------------------------------------------------------------
  // Case tasks

  function automatic longint unsigned region_page();
    return align(random_page(), 9);
  endfunction

  // Global invalidation of every page, so a case starts with no staged entry
  task automatic clean_slate();
    push_inval(21'h0, 1'b1, 0, 63);
    wait_inval_done();
    wait_quiet();
  endtask

  task automatic wait_all(ref int ids[$]);
    foreach (ids[i]) wait_lookup(ids[i]);
  endtask

  function automatic bit hit_of(int id);
    return result_data[id][LRSP_HIT];
  endfunction

  function automatic bit looked_up_of(int id);
    return result_data[id][LRSP_LOOKED_UP];
  endfunction

  function automatic int requests_for_key(int unsigned key, int from_log);
    int found;
    found = 0;
    for (int i = from_log; i < prefetch_log.size(); i++) begin
      if (prefetch_log[i].key == key) found++;
    end
    return found;
  endfunction

  task automatic random_traffic(int cycles, string label);
    int phases;
    phases = cycles / 2000;
    if (phases < 1) phases = 1;
    gen_mode = GEN_RANDOM;
    for (int i = 0; i < phases; i++) begin
      wait_cycles(cycles / phases);
      note($sformatf("%s: %0d of %0d cycles, %0d lookups, %0d prefetches, %0d beats, %0d invalidations", label,
                     (i + 1) * (cycles / phases), cycles, count_updates, count_prefetches, count_beats, invals_done));
    end
    gen_mode = GEN_NONE;
  endtask

  // ---------------------------------------------------------------------------
  // Workload: sustained traffic and the throughput figures

  task automatic test_workload();
    int unsigned key;
    longint unsigned base;
    longint start;
    longint updates_before;
    longint lookups_before;
    longint beats_before;
    longint sweep_before;
    longint total;
    longint looked_up;
    longint beats;
    longint sweep_cycles;
    longint span;
    int calm;

    note("workload: staging the ranges that later lookups revisit");
    pages.set_sizes(0, 0, 0, 2, 2, 1);
    for (int k = 0; k < 4; k++) begin
      key = 21'h10_0200 + k;
      base = region_page();
      pages.force_size(key, base, 9);
      run_stream(key, base, 1, 3, 2);
      run_stream(key, base + 8, 8, 15, 2);
      for (int g = 1; g <= 16; g++) begin
        revisit_key.push_back(key);
        revisit_page.push_back(base + 8 * g);
      end
    end
    wait_quiet();

    note("workload: twelve streams, a lookup every cycle, single-beat completions");
    for (int i = 0; i < work_streams; i++) begin
      work_key[i] = 21'h10_0300 + i * 7;
      work_page[i] = region_page();
    end
    ats_delay_min = 6;
    ats_delay_max = 20;
    updates_before = count_updates;
    lookups_before = count_lookups;
    beats_before = count_beats;
    sweep_before = count_sweep_cycles;
    measure_first = -1;
    measuring = 1;
    gen_mode = GEN_WORKLOAD;
    wait_cycles(2);
    start = cycle;
    pf_window_from = start + 400;
    pf_window_to = start + 2400;
    pf_window_count = 0;
    wait_cycles(2500);

    note("workload: one sweep inside the window");
    push_inval(21'h0_7F00, 1'b0, random_page(), 0);
    wait_cycles(900);

    note("workload: streams hold still while the last ranges drain");
    gen_mode = GEN_STILL;
    calm = 0;
    while (calm < 64) begin
      @(posedge clk);
      if (pf_pending || ats_schedule.size() > 0 || cpl_queue.size() > 0 || cpl_presenting || pending_beats.size() > 0 ||
          inval_active || inval_presenting || prefetch_req_valid) calm = 0;
      else calm++;
      if (cycle - start > 20000) fail("workload does not drain");
    end
    gen_mode = GEN_NONE;
    wait_quiet();
    measuring = 0;

    total = count_updates - updates_before;
    looked_up = count_lookups - lookups_before;
    beats = count_beats - beats_before;
    sweep_cycles = count_sweep_cycles - sweep_before;
    span = last_lookup_accept - measure_first + 1;
    note($sformatf("workload: %0d lookups in %0d cycles, %0d looked up, %0d install beats, %0d sweep cycles, %0d hits",
                   total, span, looked_up, beats, sweep_cycles, count_hits));
    if (total - beats - sweep_cycles <= 0) fail("workload left no free tag-macro cycle");
    $display("FIGURE stream_updates_per_kcycle %0.1f", 1000.0 * real'(total) / real'(span));
    $display("FIGURE prefetches_per_kcycle %0.1f", 1000.0 * real'(pf_window_count) / real'(pf_window_to - pf_window_from));
    $display("FIGURE lookups_per_kfree %0.1f", 1000.0 * real'(looked_up) / real'(total - beats - sweep_cycles));
    $display("FIGURE hit_latency_max %0d", hit_latency_max);
    if (hit_latency_max == 0) fail("workload produced no staged hit");
    check_counters("workload");
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases for the design review findings

  task automatic case_r11();
    int unsigned key[8];
    longint unsigned base;
    int ids[$];
    note("R11: every completion-buffer entry reused under back-pressure");
    clean_slate();
    base = region_page();
    ats_hold = 1;
    for (int s = 0; s < 8; s++) begin
      key[s] = 21'h11_0000 | (s * 4);
      pages.force_size(key[s], base, 0);
      run_stream(key[s], base, 1, 3, 2);
      run_stream(key[s], base + 8, 1, 1, 2);
    end
    wait_cycles(100);
    if (ats_schedule.size() != TRACKER_ENTRIES)
      fail($sformatf("%0d ranges in flight with the engine holding its answers, expected %0d", ats_schedule.size(), TRACKER_ENTRIES));
    interleave_percent = 40;
    ats_hold = 0;
    wait_quiet();
    interleave_percent = 0;

    note("R11: every page of the 24 ranges must hit");
    ats_hold = 1;
    for (int s = 0; s < 8; s++) begin
      for (int p = 8; p < 32; p++) ids.push_back(push_lookup(key[s], base + p, 0, 0, 0, 1));
    end
    wait_all(ids);
    ats_hold = 0;
    wait_quiet();
  endtask

  task automatic case_r1();
    int unsigned key_a;
    int unsigned key_b;
    longint unsigned base_a;
    longint unsigned base_b;
    int set_a1;
    int set_a2;
    bit clash;
    int ids[$];
    int next_a;
    int hits;
    longint beats_before;
    note("R1: installs on the ways that hitting lookups read");
    clean_slate();
    key_a = 21'h12_0001;
    base_a = region_page();
    pages.force_size(key_a, base_a, 0);
    run_stream(key_a, base_a, 1, 3, 2);
    wait_quiet();
    set_a1 = set_of(base_a + 8, key_a);
    set_a2 = set_of(base_a + 16, key_a);

    // Keep the installs out of the two sets that the hits read
    key_b = 21'h12_0100;
    base_b = region_page();
    for (int tries = 0; tries < 300; tries++) begin
      clash = 0;
      for (int g = 0; g < 40; g++) begin
        if (set_of(base_b + 8 * g, key_b) == set_a1 || set_of(base_b + 8 * g, key_b) == set_a2) clash = 1;
      end
      if (!clash) break;
      key_b++;
    end
    pages.force_size(key_b, base_b, 0);

    // Alternate between the two staged granules so the hitting stream never gains confidence
    beats_before = count_beats;
    next_a = 0;
    for (int i = 0; i < 600; i++) begin
      if (i % 4 == 3) begin
        void'(push_lookup(key_b, base_b + i / 4));
      end else begin
        ids.push_back(push_lookup(key_a, base_a + 8 + ((next_a % 2) ? 8 : 0) + (next_a / 2) % 8));
        next_a++;
      end
    end
    wait_all(ids);
    wait_quiet();
    hits = 0;
    foreach (ids[i]) begin
      if (looked_up_of(ids[i]) && !hit_of(ids[i])) fail($sformatf("R1: a looked-up lookup of a staged page missed (lookup %0d)", ids[i]));
      if (hit_of(ids[i])) hits++;
    end
    note($sformatf("R1: %0d hits among %0d lookups, %0d beats installed meanwhile", hits, ids.size(), count_beats - beats_before));
    if (hits < 100 || count_beats - beats_before < 100) fail("R1: too few hits or installs to meet on a way");

    note("R1: every installed page of the second stream must hit");
    ids.delete();
    ats_hold = 1;
    for (int p = 8; p < 8 * 18; p++) ids.push_back(push_lookup(key_b, base_b + p, 0, 0, 0, 1));
    wait_all(ids);
    ats_hold = 0;
    wait_quiet();
  endtask

  // The install takes the tag macros in the cycle in which a hit reads its data, and picks the hit's way in another set
  task automatic case_r1_forced();
    int unsigned key_a;
    int unsigned key_b;
    longint unsigned base_a;
    longint unsigned base_b;
    longint unsigned page_a;
    int set_a;
    int set_b;
    int set;
    int alloc_b;
    bit empty;
    int ids[$];
    staged_t entry;
    logic [39:0] expected_ppage;
    longint beat_cycle;
    longint read_cycle;

    note("R1 forced: an install granted in the data-read cycle of a hit on the same way");
    clean_slate();
    lookup_valid_percent = 100;
    rsp_ready_percent = 100;
    cpl_valid_percent = 100;
    key_a = 21'h12_0201;
    base_a = region_page();
    pages.force_size(key_a, base_a, 0);
    run_stream(key_a, base_a, 1, 3, 2);
    wait_quiet();

    // Find a staged page of the first stream in way 0
    page_a = 0;
    set_a = -1;
    for (longint unsigned p = base_a + 8; p < base_a + 24; p++) begin
      set = set_of(p, key_a);
      entry = staging.way[set][0];
      if (page_a == 0 && entry.valid && entry.key == key_a && in_range(p, entry.base, entry.size)) begin
        page_a = p;
        set_a = set;
      end
    end
    if (page_a == 0) fail("R1 forced: no staged page of the first stream lies in way 0");
    void'(staging.lookup(key_a, page_a, 0, 0, 0, entry, set));
    expected_ppage = entry.ppage | 40'(page_a - entry.base);

    // Hold a one-beat range of a second stream whose set is empty, so its victim is way 0
    key_b = 21'h12_0300;
    base_b = region_page();
    for (int tries = 0; tries < 200; tries++) begin
      set_b = set_of(base_b + 8, key_b);
      empty = 1;
      for (int w = 0; w < WAYS; w++) if (staging.way[set_b][w].valid) empty = 0;
      if (set_b != set_a && empty) break;
      key_b++;
    end
    pages.force_size(key_b, base_b, 3);
    ats_hold = 1;
    run_stream(key_b, base_b, 1, 3, 2);
    wait_cycles(30);
    alloc_b = -1;
    foreach (ats_schedule[i]) begin
      if (alloc_b < 0 && allocs[ats_schedule[i].alloc].key == key_b && allocs[ats_schedule[i].alloc].base == base_b + 8) begin
        alloc_b = ats_schedule[i].alloc;
        ats_schedule.delete(i);
        break;
      end
    end
    if (alloc_b < 0) fail("R1 forced: the second stream's first range is not in flight");

    // Offer the beat with the first of seven back-to-back lookups: the second lookup reads its data in the
    // cycle of the install's tag grant, and the fourth loses its tag cycle to the install
    form_answer(alloc_b);
    if (cpl_queue.size() != 1) fail($sformatf("R1 forced: the held range answers with %0d beats, expected 1", cpl_queue.size()));
    for (int i = 0; i < 4; i++) ids.push_back(push_lookup(key_a, page_a));
    ids.push_back(push_lookup(key_b, base_b + 11, 0, 0, 0, 1));
    ids.push_back(push_lookup(key_a, page_a, 0, 0, 0, 1));
    ids.push_back(push_lookup(key_b, base_b + 8, 0, 0, 0, 1));
    wait_all(ids);

    // Check the cycles from the ports: the fourth lookup was not looked up although no sweep ran
    beat_cycle = last_beat_accepted;
    read_cycle = result_accepted[ids[1]] + 3;
    if (result_accepted[ids[0]] != beat_cycle || result_accepted[ids[3]] != beat_cycle + 3)
      fail($sformatf("R1 forced: lookups accepted in cycles %0d to %0d, the beat in %0d", result_accepted[ids[0]],
                     result_accepted[ids[3]], beat_cycle));
    if (looked_up_of(ids[3]) || !looked_up_of(ids[2]) || !looked_up_of(ids[4]))
      fail("R1 forced: the install did not take exactly the tag cycle in which the second lookup read its data");
    if (!install_slot.exists(read_cycle) || last_victim != 0 || last_victim_set != set_b)
      fail($sformatf("R1 forced: the model installs into set %0d way %0d, expected set %0d way 0", last_victim_set, last_victim, set_b));
    foreach (ids[i]) begin
      if (i == 3) continue;
      if (!hit_of(ids[i])) fail($sformatf("R1 forced: lookup %0d of the case missed", i));
    end
    if (result_data[ids[1]][LRSP_PPAGE_LSB +: PPAGE_BITS] != expected_ppage || result_data[ids[1]][LRSP_ATTR_LSB +: ATTR_BITS] != entry.attr ||
        int'(result_data[ids[1]][LRSP_SIZE_LSB +: 2]) != entry.size)
      fail($sformatf("R1 forced: the hit in the install's tag cycle returned %h, the model gives PA page %0h", result_data[ids[1]], expected_ppage));
    note($sformatf("R1 forced: hit of set %0d way 0 read its data in cycle %0d, in which the install into set %0d way 0 took the tag macros",
                   set_a, read_cycle, set_b));
    ats_hold = 0;
    wait_quiet();
  endtask

  task automatic case_r2();
    int unsigned key;
    longint unsigned base;
    longint unsigned target;
    int ids[$];
    note("R2: a 2 MB translation for a single-page range, neighbour invalidated meanwhile");
    clean_slate();
    key = 21'h13_0003;
    base = region_page();
    pages.force_size(key, base, 9);
    target = base + 34;
    cpl_hold = 1;
    run_stream(key, target - 48, 16, 3, 4);
    wait_cycles(60);
    push_inval(key, 1'b0, target + 1, 0);
    wait_inval_done();
    cpl_hold = 0;
    wait_quiet();
    ats_hold = 1;
    ids.push_back(push_lookup(key, target, 0, 0, 0, 1));
    ids.push_back(push_lookup(key, target + 1, 0, 0, 0, 0));
    ids.push_back(push_lookup(key, target + 2, 0, 0, 0, 0));
    ids.push_back(push_lookup(key, target + 16, 0, 0, 0, 1));
    ids.push_back(push_lookup(key, target + 3, 0, 0, 0, 0));
    ids.push_back(push_lookup(key, base + 32, 0, 0, 0, 0));
    wait_all(ids);
    if (result_data[ids[0]][LRSP_SIZE_LSB +: 2] != 0) fail("R2: the single-page range was staged wider than one page");
    ats_hold = 0;
    wait_quiet();

    note("R2: a 2 MB translation for a granule, one of its pages invalidated meanwhile");
    key = 21'h13_0104;
    base = region_page();
    pages.force_size(key, base, 9);
    cpl_hold = 1;
    run_stream(key, base, 1, 3, 4);
    wait_cycles(60);
    push_inval(key, 1'b0, base + 13, 0);
    wait_inval_done();
    cpl_hold = 0;
    wait_quiet();
    ats_hold = 1;
    ids.delete();
    for (int p = 8; p < 24; p++) ids.push_back(push_lookup(key, base + p, 0, 0, 0, (p == 13) ? 0 : (p >= 16 ? 1 : -1)));
    wait_all(ids);
    ats_hold = 0;
    wait_quiet();
  endtask

  task automatic case_r4();
    int unsigned key;
    longint unsigned base;
    int log_from;
    int record_from;
    int id;
    note("R4: a slow sequential stream requests each range once");
    clean_slate();
    key = 21'h14_0405;
    base = region_page();
    pages.force_size(key, base, 3);
    log_from = prefetch_log.size();
    record_from = streams.records.size();
    for (int i = 0; i < 40; i++) begin
      id = push_lookup(key, base + i, 0, 0, 0, (i >= 8) ? 1 : -1);
      wait_lookup(id);
      wait_cycles(30);
    end
    wait_quiet();
    expect_all_requested(key, record_from);
    for (int g = 1; g <= 6; g++) begin
      if (requests_of(key, base + 8 * g, 3, log_from) != 1)
        fail($sformatf("R4: granule %0d requested %0d times", g, requests_of(key, base + 8 * g, 3, log_from)));
    end
    if (requests_for_key(key, log_from) != 6) fail($sformatf("R4: %0d requests, expected 6", requests_for_key(key, log_from)));
  endtask

  task automatic case_r5();
    int unsigned key;
    longint unsigned first;
    longint unsigned second;
    int ids[$];
    note("R5: two streams 2 MB apart in PASID 9 both hit");
    clean_slate();
    key = 21'h10_0009;
    first = 64'h4_0000;
    second = 64'h4_0200;
    pages.force_size(key, first, 0);
    pages.force_size(key, second, 0);
    run_stream(key, first, 1, 3, 2);
    wait_quiet();
    run_stream(key, second, 1, 3, 2);
    wait_quiet();
    ats_hold = 1;
    for (int p = 8; p < 24; p++) begin
      ids.push_back(push_lookup(key, first + p, 0, 0, 0, 1));
      ids.push_back(push_lookup(key, second + p, 0, 0, 0, 1));
    end
    wait_all(ids);
    ats_hold = 0;
    wait_quiet();
  endtask

  task automatic case_r7();
    int unsigned key;
    longint unsigned base;
    int ids[$];
    int missed;
    int hits;
    note("R7: invalidations landing on hitting lookups in the pipeline");
    clean_slate();
    key = 21'h17_0006;
    base = region_page();
    pages.force_size(key, base, 3);
    run_stream(key, base, 1, 3, 2);
    run_stream(key, base + 8, 8, 9, 2);
    wait_quiet();
    for (int round = 0; round < 8; round++) begin
      ids.delete();
      for (int i = 0; i < 24; i++) ids.push_back(push_lookup(key, base + 8 * (round + 1) + (i % 8)));
      wait_cycles(4 + round);
      push_inval(key, 1'b0, base + 8 * (round + 1) + round, 0);
      wait_inval_done();
      wait_all(ids);
      missed = 0;
      hits = 0;
      foreach (ids[i]) begin
        if (looked_up_of(ids[i]) && !hit_of(ids[i])) missed++;
        if (hit_of(ids[i])) hits++;
      end
      if (missed == 0 || hits == 0) fail($sformatf("R7: round %0d did not land the invalidation on a hit in flight", round));
      wait_quiet();
    end

    note("R7: invalidation landing on hits held in the response queue");
    ids.delete();
    rsp_ready_percent = 0;
    for (int i = 0; i < 10; i++) ids.push_back(push_lookup(key, base + 72 + (i % 8)));
    wait_cycles(30);
    push_inval(key, 1'b0, base + 72, 0);
    while (!inval_active) @(posedge clk);
    wait_cycles(300);
    rsp_ready_percent = 100;
    wait_inval_done();
    wait_all(ids);
    if (!hit_of(ids[0])) fail("R7: the response offered when the invalidation was accepted changed");
    for (int i = 1; i < 10; i++) begin
      if (hit_of(ids[i])) fail($sformatf("R7: lookup %0d behind the offered response hit", i));
    end
    wait_quiet();
  endtask

  task automatic case_r8();
    int done_before;
    int waited;
    note("R8: an invalidation held with valid high and ready low");
    done_before = invals_done;
    push_inval(21'h18_0001, 1'b0, random_page(), 2);
    push_inval(21'h18_0002, 1'b1, random_page(), 5);
    inval_cpl_ready_percent = 0;
    waited = 0;
    while (!inval_cpl_seen || !inval_active) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) fail("R8: first completion never offered");
    end
    wait_cycles(25);
    inval_cpl_ready_percent = 100;
    wait_inval_done();
    if (invals_done - done_before != 2) fail("R8: both invalidations must complete");
    if (longest_inval_wait < 270) fail($sformatf("R8: the second invalidation waited only %0d cycles", longest_inval_wait));
    wait_quiet();
  endtask

  // Round-robin victims in a full set, then the lowest invalid way
  task automatic case_victims();
    int unsigned key;
    int unsigned other;
    longint unsigned base;
    longint unsigned other_base;
    int set;
    int ids[$];
    note("victims: a full set replaces its round-robin way, a swept way is refilled first");
    key = 21'h1B_0100;
    base = region_page();
    pages.force_size(key, base, 0);
    run_stream(key, base, 1, 3, 2);
    wait_quiet();
    set = set_of(base + 8, key);

    // A second stream whose first granule falls in the same set, with 8 KB translations
    other = 21'h1B_0200;
    other_base = region_page();
    while (set_of(other_base + 8, other) != set) other++;
    pages.force_size(other, other_base, 1);
    run_stream(other, other_base, 1, 3, 2);
    wait_quiet();
    push_inval(key, 1'b0, base + 16 + 5, 0);
    wait_inval_done();
    run_stream(other, other_base + 8, 8, 1, 2);
    wait_quiet();
    ats_hold = 1;
    for (int p = 8; p < 24; p++) begin
      ids.push_back(push_lookup(key, base + p));
      ids.push_back(push_lookup(other, other_base + p));
    end
    wait_all(ids);
    ats_hold = 0;
    wait_quiet();
  endtask

  // Every set filled by 4 KB pages, then half of every set replaced through its round-robin pointer
  task automatic case_all_sets();
    int unsigned key;
    int unsigned other;
    int unsigned third;
    longint unsigned base;
    int ids[$];
    int hits;
    note("sets: all 128 sets filled, then their round-robin ways replaced");
    clean_slate();
    key = 21'h1B_1001;
    other = key + 21'h80;
    third = key + 21'h100;
    base = align(random_page(), 10);
    pages.force_size(key, base, 0);
    pages.force_size(key, base + 512, 0);
    pages.force_size(other, base, 1);
    pages.force_size(other, base + 512, 1);
    pages.force_size(third, base, 2);
    pages.force_size(third, base + 512, 2);

    // Eight 4 KB ways, then four 8 KB and two 16 KB replacements in every set
    run_stream(key, base, 1, 3, 4);
    run_stream(key, base + 8, 8, 127, 6);
    wait_quiet();
    run_stream(other, base, 1, 3, 4);
    run_stream(other, base + 8, 8, 127, 6);
    wait_quiet();
    run_stream(third, base, 1, 3, 4);
    run_stream(third, base + 8, 8, 127, 6);
    wait_quiet();
    ats_hold = 1;
    for (int p = 8; p < 1024; p++) begin
      ids.push_back(push_lookup(key, base + p));
      ids.push_back(push_lookup(other, base + p));
      ids.push_back(push_lookup(third, base + p));
    end
    wait_all(ids);
    hits = 0;
    foreach (ids[i]) if (hit_of(ids[i])) hits++;
    note($sformatf("sets: %0d of %0d lookups hit", hits, ids.size()));
    if (hits < ids.size() / 2) fail("sets: too few staged pages survived to judge the replacement");
    ats_hold = 0;
    wait_quiet();
  endtask

  // Stale 2 MB answers for 24 ranges in flight, then single-page kills at every position of every tracker entry
  task automatic case_kill_all();
    int unsigned key[8];
    longint unsigned base;
    int ids[$];
    note("kills: single-page kills in all 24 tracker entries, stale translations trimmed on install");
    clean_slate();
    for (int round = 0; round < 8; round++) begin
      base = region_page();
      ids.delete();
      cpl_hold = 1;
      for (int s = 0; s < 8; s++) begin
        key[s] = 21'h1C_1000 + (round << 8) + (s * 4);
        pages.force_size(key[s], base, 9);
        run_stream(key[s], base, 1, 3, 2);
        run_stream(key[s], base + 8, 1, 1, 2);
      end
      wait_cycles(60);
      if (cpl_queue.size() != TRACKER_ENTRIES) fail($sformatf("kills: %0d answers held, expected 24", cpl_queue.size()));
      for (int g = 1; g <= 3; g++) push_inval(21'h0, 1'b1, base + 8 * g + (round + 3 * g) % 8, 0);
      wait_inval_done();
      cpl_hold = 0;
      wait_quiet();
      ats_hold = 1;
      for (int s = 0; s < 8; s++) begin
        for (int p = 8; p < 32; p++) ids.push_back(push_lookup(key[s], base + p));
      end
      wait_all(ids);
      ats_hold = 0;
      wait_quiet();
    end
  endtask

  // A hit that must return exactly one translation of a single page, checked against the other copy and a mix
  function automatic void expect_translation(int id, translation_t wanted, string wanted_name, translation_t other,
                                             string other_name);
    logic [71:0] data;
    logic [39:0] ppage;
    logic [6:0] attr;
    int size;
    data = result_data[id];
    ppage = data[LRSP_PPAGE_LSB +: PPAGE_BITS];
    attr = data[LRSP_ATTR_LSB +: ATTR_BITS];
    size = int'(data[LRSP_SIZE_LSB +: 2]);
    if (!data[LRSP_HIT]) fail($sformatf("model case M1: lookup %0d missed, expected %s", id, wanted_name));
    if (ppage == wanted.ppage && attr == wanted.attr && size == 0) return;
    if (ppage == other.ppage && attr == other.attr)
      fail($sformatf("model case M1: lookup %0d returned %s (PA page %0h), expected %s (PA page %0h)", id, other_name,
                     ppage, wanted_name, wanted.ppage));
    fail($sformatf("model case M1: lookup %0d returned PA page %0h attr %02h size %0d, expected %s: %0h %02h 0 (the other copy is %0h %02h)",
                   id, ppage, attr, size, wanted_name, wanted.ppage, wanted.attr, other.ppage, other.attr));
  endfunction

  // Page P is staged with translation A. The host remaps P to B but its invalidation waits at the endpoint,
  // so inval_req_valid stays low. The stream runs over P again, and the issue queue, which compares only
  // queued and in-flight ranges, fetches P a second time and B is staged beside A.
  task automatic case_m1();
    int unsigned key;
    longint unsigned first;
    longint unsigned page;
    int version_b;
    int record;
    int set;
    int log_from;
    int done_before;
    int ids[$];
    int id;
    int read_hits;
    int write_hits;
    int after;
    bit write;
    longint start;
    translation_t a;
    translation_t b;
    note("model case M1: page P staged with translation A, then remapped to B with its invalidation held back");
    clean_slate();

    // Choose a key whose A lacks W while B has it, so a write finds B behind A, and whose B has a PA bit
    // that A lacks, so an OR of the two ways would show
    first = region_page() + 256;
    page = first + 48;
    key = 21'h1D_4000;
    version_b = pages.history.size() + 1;
    for (int tries = 0; ; tries++) begin
      pages.force_size(key, first, 0);
      a = pages.translate(key, page, pages.version_of(key, page));
      b = pages.translate(key, page, version_b);
      if (a.status == MAP_OK && b.status == MAP_OK && !a.attr[ATTR_W] && b.attr[ATTR_W] && (b.ppage & ~a.ppage) != 0) break;
      if (tries > 500) fail("model case M1: no key gives translations that tell the two ways apart");
      key++;
    end
    set = set_of(page, key);

    // Stage A through a stride of 16, which passes P and P + 16 as single pages
    log_from = prefetch_log.size();
    run_stream(key, first, 16, 3, 2);
    wait_quiet();
    if (requests_of(key, page, 0, log_from) != 1) fail("model case M1: the stream did not fetch P");
    if (!staging.way[set][0].valid || staging.way[set][0].ppage != a.ppage || staging.way[set][1].valid)
      fail("model case M1: A is not alone in way 0 of its set");
    id = push_lookup(key, page);
    wait_lookup(id);
    expect_translation(id, a, "A", b, "B");
    note($sformatf("model case M1: key %0h page %0h in set %0d, A is PA page %0h attr %02h, B will be %0h attr %02h",
                   key, page, set, a.ppage, a.attr, b.ppage, b.attr));

    // Remap P in the page table, with no invalidation offered
    record = change_pages(key, 1'b0, page, 0);
    if (record != version_b) fail("model case M1: another page-table change came between the choice of B and the remap");
    if (inval_req_valid || inval_presenting || inval_queue.size() > 0) fail("model case M1: an invalidation is offered");
    done_before = invals_done;

    // Retrain the stream over the same pages, so its pointer restarts and P is fetched again
    note("model case M1: the stream retrains over P, which is fetched again and answered with B");
    log_from = prefetch_log.size();
    run_stream(key, first, 16, 3, 2);
    wait_quiet();
    if (requests_of(key, page, 0, log_from) != 1) fail("model case M1: P was not fetched a second time");
    if (!staging.way[set][1].valid || staging.way[set][1].ppage != b.ppage)
      fail("model case M1: B is not staged in way 1 beside A");
    if (inval_req_valid || invals_done != done_before) fail("model case M1: the invalidation left before both copies were staged");

    // The lowest hitting way answers a read, and only the higher way permits a write
    note("model case M1: reads of P return A from way 0, writes return B from way 1");
    ats_hold = 1;
    for (int i = 0; i < 8; i++) ids.push_back(push_lookup(key, page, i % 2, 0, 0, 1));
    wait_all(ids);
    foreach (ids[i]) begin
      if (i % 2) expect_translation(ids[i], b, "B", a, "A");
      else expect_translation(ids[i], a, "A", b, "B");
    end

    // Send the invalidation of P with a lookup of P accepted in every cycle around it
    note("model case M1: the invalidation of P is sent under a lookup of P in every cycle");
    ids.delete();
    start = cycle;
    while (invals_done == done_before || cycle < inval_done_cycle + 40) begin
      if (lookup_queue.size() < 2) ids.push_back(push_lookup(key, page, ids.size() % 4 == 3));
      if (cycle == start + 12) push_inval(key, 1'b0, page, 0, record);
      @(posedge clk);
      if (cycle > start + 2000) fail("model case M1: the invalidation did not complete");
    end
    wait_all(ids);

    // Hits only from before the acceptance, each exactly A or B; misses from the acceptance on
    read_hits = 0;
    write_hits = 0;
    after = 0;
    foreach (ids[i]) begin
      write = (i % 4 == 3);
      if (result_data[ids[i]][LRSP_HIT]) begin
        if (result_accepted[ids[i]] >= inval_accept_cycle)
          fail($sformatf("model case M1: a lookup of P accepted in cycle %0d hit, the invalidation was accepted in cycle %0d",
                         result_accepted[ids[i]], inval_accept_cycle));
        if (write) expect_translation(ids[i], b, "B", a, "A");
        else expect_translation(ids[i], a, "A", b, "B");
        if (write) write_hits++;
        else read_hits++;
      end
      if (result_accepted[ids[i]] > inval_done_cycle) after++;
    end
    if (read_hits == 0 || write_hits == 0) fail("model case M1: no hit on A and B before the invalidation to compare with");
    if (after < 20) fail($sformatf("model case M1: only %0d lookups of P after the completion", after));
    note($sformatf("model case M1: %0d hits on A and %0d on B before the acceptance in cycle %0d, %0d lookups after the completion in cycle %0d all missed",
                   read_hits, write_hits, inval_accept_cycle, after, inval_done_cycle));

    // The sweep removed both copies of P and nothing of its neighbour
    ats_hold = 0;
    wait_quiet();
    ids.delete();
    ats_hold = 1;
    ids.push_back(push_lookup(key, page, 0, 0, 0, 0));
    ids.push_back(push_lookup(key, page, 1, 0, 0, 0));
    ids.push_back(push_lookup(key, page + 16, 0, 0, 0, 1));
    wait_all(ids);
    ats_hold = 0;
    wait_quiet();
  endtask

  task automatic test_directed();
    case_victims();
    case_all_sets();
    case_kill_all();
    case_r11();
    case_r1();
    case_r1_forced();
    case_r2();
    case_r4();
    case_r5();
    case_r7();
    case_r8();
    case_m1();
    check_counters("directed");
  endtask

  // ---------------------------------------------------------------------------
  // Second review cases

  task automatic review_order();
    int unsigned key;
    longint unsigned base;
    int first;
    int offered;
    int after;
    int neighbour;
    note("review 1: a lookup before the acceptance may still hit, the cache drops it at the completion");
    clean_slate();
    key = 21'h19_0001;
    base = region_page();
    pages.force_size(key, base, 3);
    run_stream(key, base, 1, 3, 2);
    wait_quiet();
    first = push_lookup(key, base + 9, 0, 0, 0, 1);
    wait_lookup(first);
    rsp_ready_percent = 0;
    offered = push_lookup(key, base + 9);
    wait_cycles(12);
    push_inval(key, 1'b0, base + 9, 0);
    while (!inval_active) @(posedge clk);
    wait_cycles(20);
    rsp_ready_percent = 100;
    wait_inval_done();
    wait_lookup(offered);
    if (result_data[offered] != {result_data[first][71:8], result_data[offered][7:0]})
      fail("review 1: the response offered before the acceptance must keep the old translation");
    after = push_lookup(key, base + 9, 0, 0, 0, 0);
    neighbour = push_lookup(key, base + 10, 0, 0, 0, 0);
    wait_lookup(after);
    wait_lookup(neighbour);
    wait_quiet();
  endtask

  task automatic review_permissions();
    int unsigned key;
    longint unsigned base;
    int unsigned keys[8];
    longint unsigned bases[8];
    logic [6:0] attr;
    longint drops_before;
    int ids[$];
    note("review 2: completions with R=W=0 are dropped");
    clean_slate();
    key = 21'h1A_0001;
    base = region_page();
    pages.force_size(key, base, 3);
    pages.force_attr(key, base, 7'b0000100);
    drops_before = count_drops;
    run_stream(key, base, 1, 3, 2);
    wait_quiet();
    if (count_drops - drops_before != 2) fail($sformatf("review 2: %0d beats dropped, expected 2", count_drops - drops_before));
    ats_hold = 1;
    ids.push_back(push_lookup(key, base + 8, 0, 0, 0, 0));
    ids.push_back(push_lookup(key, base + 17, 0, 0, 0, 0));
    wait_all(ids);
    ats_hold = 0;
    wait_quiet();

    note("review 2: a way hits only if its W, X and privileged bits allow the request");
    for (int c = 0; c < 8; c++) begin
      keys[c] = 21'h1A_0100 + c * 3;
      bases[c] = region_page();
      pages.force_size(keys[c], bases[c], 3);
      attr = 7'b0000101;
      attr[ATTR_W] = c[0];
      attr[ATTR_X] = c[1];
      attr[ATTR_PRIV] = c[2];
      attr[ATTR_NOSNOOP] = c[0] ^ c[2];
      pages.force_attr(keys[c], bases[c], attr);
      run_stream(keys[c], bases[c], 1, 3, 2);
    end
    wait_quiet();
    ats_hold = 1;
    ids.delete();
    for (int c = 0; c < 8; c++) begin
      for (int f = 0; f < 8; f++) begin
        attr = 7'b0000101;
        attr[ATTR_W] = c[0];
        attr[ATTR_X] = c[1];
        attr[ATTR_PRIV] = c[2];
        ids.push_back(push_lookup(keys[c], bases[c] + 8 + f, f[0], f[1], f[2], permitted(attr, f[0], f[1], f[2])));
      end
    end
    wait_all(ids);
    ats_hold = 0;
    wait_quiet();
  endtask

  task automatic review_offered(bit completion_blocked = 0);
    int unsigned key;
    longint unsigned base;
    int ids[$];
    if (completion_blocked) note("review 3: the same, with inval_cpl_ready low as the held response leaves");
    else note("review 3: an invalidation accepted while a hit waits for ready");
    clean_slate();
    key = completion_blocked ? 21'h1B_0002 : 21'h1B_0001;
    base = region_page();
    pages.force_size(key, base, 3);
    run_stream(key, base, 1, 3, 2);
    wait_quiet();
    rsp_ready_percent = 0;
    for (int i = 0; i < 8; i++) ids.push_back(push_lookup(key, base + 8 + i));
    wait_cycles(30);
    push_inval(key, 1'b0, base + 16, 0);
    while (!inval_active) @(posedge clk);
    wait_cycles(400);
    if (inval_cpl_seen) fail("review 3: completion returned before the offered response was accepted");
    rsp_ready_percent = 100;
    if (completion_blocked) begin
      inval_cpl_ready_percent = 0;
      wait_lookup(ids[0]);
      wait_cycles(20);
      if (!inval_cpl_seen) fail("review 3: no completion offered after the held response left");
      inval_cpl_ready_percent = 100;
    end
    wait_inval_done();
    wait_all(ids);
    if (!hit_of(ids[0])) fail("review 3: the offered hit did not stay unchanged");
    for (int i = 1; i < 8; i++) begin
      if (hit_of(ids[i])) fail($sformatf("review 3: lookup %0d behind the offered response hit", i));
    end
    wait_quiet();
  endtask

  task automatic review_cache_fill();
    int unsigned key;
    longint unsigned base;
    longint unsigned block_base[$];
    int block_size[$];
    int log_from;
    int record_from;
    int sent;
    int id;
    bit covered;
    int size;
    note("review 4: a cache that fills 32 KB at a time misses at 0, 8, 16, 24");
    clean_slate();
    key = 21'h1C_0001;
    base = region_page();
    pages.force_size(key, base, 3);
    log_from = prefetch_log.size();
    record_from = streams.records.size();
    sent = 0;
    for (longint unsigned page = base; page < base + 96; page++) begin
      covered = 0;
      foreach (block_base[i]) begin
        if (in_range(page, block_base[i], block_size[i])) covered = 1;
      end
      if (covered) continue;
      id = push_lookup(key, page, 0, 0, 0, (page >= base + 24) ? 1 : -1);
      sent++;
      wait_lookup(id);
      size = hit_of(id) ? int'(result_data[id][LRSP_SIZE_LSB +: 2]) : 3;
      block_base.push_back(align(page, size));
      block_size.push_back(size);
      wait_cycles(40);
    end
    wait_quiet();
    if (sent != 12) fail($sformatf("review 4: the cache sent %0d misses, expected 12", sent));
    for (int i = log_from; i < prefetch_log.size(); i++) begin
      if (prefetch_log[i].key == key && prefetch_log[i].size != 3) fail("review 4: a range that is not a whole granule");
    end
    expect_all_requested(key, record_from);
    for (int g = 3; g <= 13; g++) begin
      if (requests_of(key, base + 8 * g, 3, log_from) != 1)
        fail($sformatf("review 4: granule %0d requested %0d times", g, requests_of(key, base + 8 * g, 3, log_from)));
    end
  endtask

  task automatic test_review();
    review_order();
    review_permissions();
    review_offered();
    review_offered(1);
    review_cache_fill();
    check_counters("review");
  endtask

  // ---------------------------------------------------------------------------
  // Traffic with invalidations, back-pressure and errors

  task automatic test_inval();
    note("inval: invalidations in mid-traffic");
    lookup_valid_percent = 50;
    interleave_percent = 30;
    ats_delay_max = 30;
    rsp_ready_percent = 90;
    inval_percent_per_kcycle = 2;
    random_traffic(12000, "inval");
    inval_percent_per_kcycle = 0;
    wait_quiet();
    if (invals_done < 8) fail($sformatf("only %0d invalidations completed", invals_done));
    check_counters("inval");
    case_install_bound();
    check_counters("inval, install bound");
  endtask

  // Back-to-back sweeps with a full completion buffer give the longest install latency
  task automatic case_install_bound();
    int unsigned key;
    longint unsigned base;
    int unsigned probe_key;
    longint unsigned probe_page;
    int confirmed_before;
    note("install bound: back-to-back sweeps while the completion buffer stays full");
    lookup_valid_percent = 100;
    rsp_ready_percent = 100;
    cpl_valid_percent = 100;
    inval_cpl_ready_percent = 100;
    interleave_percent = 0;
    ats_delay_max = 12;
    clean_slate();

    // Hold 24 ranges of eight one-page beats each
    ats_hold = 1;
    for (int s = 0; s < 8; s++) begin
      key = 21'h13_0000 | (s * 4);
      base = region_page();
      pages.force_size(key, base, 0);
      run_stream(key, base, 1, 3, 2);
      run_stream(key, base + 8, 1, 1, 2);
    end
    wait_cycles(60);
    if (ats_schedule.size() != TRACKER_ENTRIES) fail($sformatf("install bound: %0d ranges held, expected %0d", ats_schedule.size(), TRACKER_ENTRIES));

    // Queue fourteen invalidations of an unused key, then let the answers go with a lookup in every cycle
    for (int i = 0; i < 14; i++) push_inval(21'h13_FF00, 1'b0, random_page(), 0);
    while (!inval_active) @(posedge clk);
    ats_hold = 0;
    probe_key = 21'h13_FE00;
    probe_page = region_page();
    feeding = 1;
    fork
      while (feeding) begin
        if (lookup_queue.size() < 2) void'(push_lookup(probe_key, probe_page));
        @(posedge clk);
      end
    join_none
    confirmed_before = install_confirmed_max;
    install_confirmed_max = 0;
    wait_inval_done(5000);
    feeding = 0;
    wait_quiet();
    note($sformatf("install bound: longest install latency met by a lookup %0d cycles, bound %0d", install_confirmed_max, INSTALL_BOUND));
    if (install_confirmed_max != INSTALL_BOUND) fail("install bound: back-to-back sweeps did not reach the bound exactly");
    if (confirmed_before > install_confirmed_max) install_confirmed_max = confirmed_before;
    inval_cpl_ready_percent = 100;
  endtask

  task automatic test_backpressure();
    note("backpressure: random ready on every output, gaps on every input");
    lookup_valid_percent = 60;
    rsp_ready_percent = 40;
    prefetch_ready_percent = 30;
    cpl_valid_percent = 50;
    inval_cpl_ready_percent = 20;
    interleave_percent = 50;
    ats_delay_max = 40;
    inval_percent_per_kcycle = 1;
    random_traffic(12000, "backpressure");
    inval_percent_per_kcycle = 0;
    wait_quiet();
    check_counters("backpressure");
  endtask

  task automatic test_errors();
    int unsigned key;
    longint unsigned base;
    int ids[$];
    note("errors: error status, R=0, beats outside their range and for no range");
    pages.error_permille = 150;
    pages.no_read_permille = 150;
    bogus_beat_percent = 8;
    offset_beat_percent = 40;
    interleave_percent = 20;
    lookup_valid_percent = 50;
    inval_percent_per_kcycle = 1;
    random_traffic(8000, "errors");
    inval_percent_per_kcycle = 0;
    wait_quiet();
    check_counters("errors, random part");

    note("errors: ranges killed while in flight");
    pages.error_permille = 0;
    pages.no_read_permille = 0;
    bogus_beat_percent = 0;
    offset_beat_percent = 0;
    clean_slate();
    key = 21'h1D_0001;
    base = region_page();
    pages.force_size(key, base, 9);
    ats_hold = 1;
    run_stream(key, base, 1, 3, 2);
    wait_cycles(20);
    push_inval(key, 1'b0, base + 8, 3);
    push_inval(key, 1'b0, base + 18, 1);
    wait_inval_done();
    ats_hold = 0;
    wait_quiet();
    ats_hold = 1;
    for (int p = 8; p < 24; p++) ids.push_back(push_lookup(key, base + p, 0, 0, 0, (p < 16 || p == 18 || p == 19) ? 0 : 1));
    wait_all(ids);
    ats_hold = 0;
    check_counters("errors, killed ranges");
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic test_core_reset();
    int unsigned key;
    longint unsigned base;
    int log_from;
    int ids[$];
    logic [127:0] old_beat;
    note("core_reset: rst_n alone in mid-traffic");
    lookup_valid_percent = 50;
    interleave_percent = 20;
    rsp_ready_percent = 80;
    inval_percent_per_kcycle = 1;
    gen_mode = GEN_RANDOM;
    for (int r = 0; r < 3; r++) begin
      wait_cycles($urandom_range(2500, 1200));
      note($sformatf("core_reset: reset %0d with %0d lookups and %0d prefetches since the last one", r, count_updates, count_prefetches));
      core_reset($urandom_range(20, 5), 1);
      wait_cycles(300);
    end
    gen_mode = GEN_NONE;
    inval_percent_per_kcycle = 0;
    wait_quiet();
    check_counters("core_reset");

    note("R6: core reset with a range in flight on tracker entry 0 and its old beat offered");
    clean_slate();
    key = 21'h10_0007;
    base = region_page();
    pages.force_size(key, base, 3);
    ats_hold = 1;
    log_from = prefetch_log.size();
    run_stream(key, base, 1, 3, 2);
    wait_cycles(20);
    if (prefetch_log.size() == log_from || prefetch_log[log_from].index != 0)
      fail("R6: the first range after a quiet period must take tracker entry 0");
    old_beat = beat_word(0, 0, 1, 0, make_entry(pages.translate(key, base + 8, 0).ppage, 3,
                                                pages.translate(key, base + 8, 0).attr, 64'h0));
    poison_beat = old_beat;
    poison_beat_valid = 1;
    core_reset(10, 0);
    poison_beat_valid = 0;
    ats_hold = 0;
    wait_cycles(20);

    key = 21'h10_0019;
    base = region_page();
    pages.force_size(key, base, 3);
    log_from = prefetch_log.size();
    run_stream(key, base, 1, 3, 2);
    wait_quiet();
    if (prefetch_log.size() == log_from || prefetch_log[log_from].index != 0)
      fail("R6: the first range after the core reset must take tracker entry 0");
    ats_hold = 1;
    for (int p = 8; p < 16; p++) ids.push_back(push_lookup(key, base + p, 0, 0, 0, 1));
    ids.push_back(push_lookup(21'h10_0007, prefetch_log[log_from].base, 0, 0, 0, 0));
    wait_all(ids);
    ats_hold = 0;
    check_counters("R6");

    note("core_reset: a snapshot requested during a core reset completes with the cleared counts");
    fork
      core_reset(400, 0);
      begin
        logic [31:0] value;
        int polls;
        wait_cycles(8);
        apb_write(REG_SNAPSHOT, 32'h1);
        polls = 0;
        do begin
          apb_read(REG_STATUS, value);
          polls++;
          if (polls > 12) fail("snapshot stays busy while the core is in reset");
        end while (value[0]);
        if (rst_n) fail("the core reset ended before the snapshot could be judged");
        for (int a = REG_LOOKUPS; a <= REG_SWEEP_CYCLES; a += 4) apb_expect(12'(a), 32'h0);
      end
    join

    note("core_reset: a snapshot requested around a core reset never mixes kept and cleared counts");
    for (int round = 0; round < 10; round++) begin
      int ids[$];
      key = 21'h10_0050 + round;
      base = region_page();
      for (int i = 0; i < 6; i++) ids.push_back(push_lookup(key, base + i));
      wait_all(ids);
      check_counters($sformatf("snapshot kept, round %0d", round));

      // Place the reset from one pclk cycle before the request to seven after it. Every other round
      // moves the request by one transfer of the CTRL handshake, which flips the toggle carrying it.
      repeat ((round % 2) * 4) @(posedge pclk);
      fork
        begin
          repeat (4 + 2 * (round / 2)) @(posedge pclk);
          core_reset(320, 0);
        end
        begin
          logic [31:0] value;
          bit cleared;
          repeat (2) @(posedge pclk);
          apb_write(REG_SNAPSHOT, 32'h1);

          // Each word holds the kept counts until the new copy lands, and the new copy is
          // either the same counts, taken before the reset, or the cleared counts. Once a
          // word reads cleared, every later word must read cleared too.
          cleared = 0;
          for (int k = 0; k < 8; k++) begin
            apb_read(12'(REG_LOOKUPS + 4 * k), value);
            if (value != kept_snapshot[k] && value != 0)
              fail($sformatf("counter %03h reads %0d around a core reset, neither the kept count %0d nor 0",
                             REG_LOOKUPS + 4 * k, value, kept_snapshot[k]));
            if (cleared && value != 0)
              fail($sformatf("counter %03h reads %0d after an earlier word of the same copy read 0",
                             REG_LOOKUPS + 4 * k, value));
            if (value == 0 && kept_snapshot[k] != 0) cleared = 1;
          end
        end
      join
      check_counters($sformatf("snapshot after the reset, round %0d", round));
    end

    note("core_reset: rst_n asserted in the cycle in which inval_req_ready is high");
    begin
      int waited;
      int done_before;
      done_before = invals_done;
      push_inval(21'h10_0060, 1'b0, random_page(), 3);
      waited = 0;
      do begin
        @(posedge clk);
        #(period_ns * 0.35);
        waited++;
        if (waited > 200) fail("the invalidation port never raised ready");
      end while (!inval_req_ready);
      core_reset(12, 0, 1);
      wait_quiet();
      if (invals_done != done_before) fail("an invalidation cut off by the core reset completed");
      check_counters("core_reset in the ready cycle of an invalidation");
    end

    note("core_reset: CTRL reaches the core again after a core reset");
    set_ctrl(32'h2F);
    core_reset(10, 0);
    repeat (30) @(posedge pclk);
    begin
      int log_from;
      key = 21'h10_0033;
      base = region_page();
      log_from = prefetch_log.size();
      run_stream(key, base, 1, 3, 4);
      wait_quiet();
      if (requests_for_key(key, log_from) != 4)
        fail($sformatf("after the core reset a stream passed %0d ranges, CTRL asks for 4", requests_for_key(key, log_from)));
    end
    set_ctrl(32'h27);
    check_counters("core_reset, CTRL after reset");
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    bit error;
    note("apb_reset: presetn alone in mid-traffic, core traffic continues");
    lookup_valid_percent = 50;
    interleave_percent = 20;
    gen_mode = GEN_RANDOM;
    wait_cycles(1500);
    note("apb_reset: reset during an access in flight");
    fork
      apb_access(0, REG_CTRL, 0, value, error);
      begin
        @(posedge pclk);
        #1.0;
        @(posedge pclk);
        #3.0;
        presetn = 1'b0;
        repeat (5) @(posedge pclk);
        #4.0;
        presetn = 1'b1;
      end
    join
    if (value != 32'h27 || error) fail($sformatf("read across the APB reset gave %08h (pslverr %0d)", value, error));
    wait_cycles(1000);
    note("apb_reset: reset with a read in the first cycle after release");
    apb_reset(8, 1);
    apb_expect(REG_LOOKUPS, 32'h0);
    apb_expect(REG_STATUS, 32'h0);
    wait_cycles(1500);
    gen_mode = GEN_NONE;
    wait_quiet();
    check_counters("apb_reset, core counters kept");

    note("apb_reset: CTRL returns to its reset value in the core");
    set_ctrl(32'h26);
    apb_reset(6, 0);
    apb_expect(REG_CTRL, 32'h27);
    apb_expect(REG_INSTALLS, 32'h0);
    begin
      int unsigned key;
      longint unsigned base;
      int log_from;
      key = 21'h1E_0001;
      base = region_page();
      log_from = prefetch_log.size();
      run_stream(key, base, 1, 3, 4);
      wait_quiet();
      if (requests_for_key(key, log_from) != 2) fail("apb_reset: prefetch stayed disabled after the APB reset");
    end
    check_counters("apb_reset");
  endtask

  // ---------------------------------------------------------------------------
  // Registers

  task automatic test_apb();
    logic [31:0] value;
    logic [11:0] unmapped[6];
    int unsigned key;
    longint unsigned base;
    int log_from;
    int record_from;
    longint sweep_before;
    int pending;

    note("apb: reset values");
    apb_expect(REG_CTRL, 32'h27);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_SNAPSHOT, 32'h0);
    for (int a = REG_LOOKUPS; a <= REG_SWEEP_CYCLES; a += 4) apb_expect(12'(a), 32'h0);

    note("apb: CTRL fields");
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h3F);
    apb_write(REG_CTRL, 32'h0);
    apb_expect(REG_CTRL, 32'h0);
    apb_write(REG_CTRL, 32'h2A);
    apb_expect(REG_CTRL, 32'h2A);
    set_ctrl(32'h27);
    apb_expect(REG_CTRL, 32'h27);

    note("apb: pslverr on unmapped addresses and read-only registers");
    unmapped = '{12'h00C, 12'h030, 12'h034, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_expect(unmapped[i], 32'h0, 1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1);
    for (int a = REG_LOOKUPS; a <= REG_SWEEP_CYCLES; a += 4) apb_write(12'(a), 32'h5A5A_5A5A, 1);
    apb_expect(REG_CTRL, 32'h27);
    apb_expect(REG_STATUS, 32'h0);
    for (int a = REG_LOOKUPS; a <= REG_SWEEP_CYCLES; a += 4) apb_expect(12'(a), 32'h0);
    apb_write(REG_SNAPSHOT, 32'h0);
    apb_expect(REG_SNAPSHOT, 32'h0);

    note("apb: back-to-back CTRL writes and snapshot requests");
    apb_write(REG_CTRL, 32'h2B);
    apb_write(REG_SNAPSHOT, 32'h1);
    apb_write(REG_CTRL, 32'h1F);
    apb_write(REG_SNAPSHOT, 32'h1);
    apb_write(REG_CTRL, 32'h27);
    apb_write(REG_SNAPSHOT, 32'h1);
    apb_expect(REG_CTRL, 32'h27);
    set_ctrl(32'h27);
    check_counters("apb, after back-to-back requests");

    note("apb: PREFETCH_ENABLE");
    set_ctrl(32'h26);
    key = 21'h1F_0001;
    base = region_page();
    log_from = prefetch_log.size();
    record_from = streams.records.size();
    run_stream(key, base, 1, 6, 10);
    wait_quiet();
    if (requests_for_key(key, log_from) != 0) fail("apb: prefetch requests with PREFETCH_ENABLE clear");
    set_ctrl(32'h27);
    wait_quiet();
    if (requests_for_key(key, log_from) != 2) fail("apb: training did not go on while prefetch was disabled");
    expect_all_requested(key, record_from);

    note("apb: STRIDE_ENABLE");
    set_ctrl(32'h25);
    key = 21'h1F_0002;
    base = region_page() + 100;
    log_from = prefetch_log.size();
    run_stream(key, base, 20, 5, 10);
    wait_quiet();
    if (requests_for_key(key, log_from) != 0) fail("apb: strided requests with STRIDE_ENABLE clear");
    key = 21'h1F_0003;
    run_stream(key, base, 1, 3, 10);
    wait_quiet();
    if (requests_for_key(key, log_from) != 2) fail("apb: sequential requests stopped with STRIDE_ENABLE clear");
    set_ctrl(32'h27);
    wait_quiet();
    if (requests_for_key(21'h1F_0002, log_from) != 2) fail("apb: strided stream did not request once enabled");

    note("apb: DISTANCE");
    for (int d = 0; d < 4; d++) begin
      set_ctrl(32'h23 | (d << 2));
      key = 21'h1F_0010 + d;
      base = region_page();
      log_from = prefetch_log.size();
      record_from = streams.records.size();
      run_stream(key, base, 1, 12, 12);
      wait_quiet();
      expect_all_requested(key, record_from);
      if (requests_for_key(key, log_from) != d + 2)
        fail($sformatf("apb: DISTANCE %0d gave %0d ranges, expected %0d", d, requests_for_key(key, log_from), d + 2));
    end

    note("apb: THRESHOLD");
    set_ctrl(32'h17);
    key = 21'h1F_0020;
    base = region_page();
    log_from = prefetch_log.size();
    run_stream(key, base, 1, 2, 12);
    wait_quiet();
    if (requests_for_key(key, log_from) != 2) fail("apb: THRESHOLD 1 did not make a stream confident after two requests");
    set_ctrl(32'h37);
    key = 21'h1F_0021;
    log_from = prefetch_log.size();
    run_stream(key, base, 1, 3, 12);
    wait_quiet();
    if (requests_for_key(key, log_from) != 0) fail("apb: THRESHOLD 3 made a stream confident after three requests");
    run_stream(key, base + 3, 1, 1, 12);
    wait_quiet();
    if (requests_for_key(key, log_from) != 2) fail("apb: THRESHOLD 3 did not make a stream confident after four requests");
    set_ctrl(32'h27);
    check_counters("apb, after the CTRL cases");

    note("apb: SWEEP_ACTIVE and SWEEP_CYCLES during a sweep");
    sweep_before = count_sweep_cycles;
    push_inval(21'h1F_0F00, 1'b0, random_page(), 4);
    while (!inval_active) @(posedge clk);
    apb_write(REG_SNAPSHOT, 32'h1);
    do apb_read(REG_STATUS, value); while (value[0]);
    if (!value[1]) fail("apb: SWEEP_ACTIVE clear in a snapshot taken during the sweep");
    apb_read(REG_SWEEP_CYCLES, value);
    if (longint'(value) <= sweep_before || longint'(value) >= sweep_before + 256)
      fail($sformatf("apb: SWEEP_CYCLES %0d during a sweep, expected between %0d and %0d", value, sweep_before, sweep_before + 256));
    wait_inval_done();

    note("apb: TRACKER_USED with ranges held in flight");
    ats_hold = 1;
    key = 21'h1F_0030;
    base = region_page();
    run_stream(key, base, 1, 3, 4);
    run_stream(key, base + 8, 8, 4, 4);
    wait_cycles(60);
    pending = ats_schedule.size();
    apb_write(REG_SNAPSHOT, 32'h1);
    do apb_read(REG_STATUS, value); while (value[0]);
    if (int'(value[6:2]) != pending || pending == 0)
      fail($sformatf("apb: TRACKER_USED %0d with %0d ranges in flight", value[6:2], pending));
    ats_hold = 0;
    wait_quiet();
    check_counters("apb");

    snapshot_train(12);
    check_counters("apb, after the snapshots under traffic");
  endtask

  // Snapshots one after another while a lookup is accepted in every cycle. A counter read gives the
  // last finished snapshot, or the one under way, which holds every lookup accepted before its request.
  task automatic snapshot_train(int rounds);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] last_value;
    longint requested;
    int polls;
    int unsigned key;
    longint unsigned page;
    note("apb: snapshots in a row under a lookup every cycle, counters read while each is under way");
    key = 21'h1F_0040;
    page = region_page();
    feeding = 1;
    fork
      while (feeding) begin
        if (lookup_queue.size() < 4) void'(push_lookup(key, page));
        @(posedge clk);
      end
    join_none
    wait_cycles(20);

    last_value = '0;
    for (int round = 0; round <= rounds; round++) begin
      // Vary the request against the free-running CTRL handshake
      repeat (round % 3) @(posedge pclk);
      apb_write(REG_SNAPSHOT, 32'h1);
      requested = apb_edge_updates;
      repeat ((round / 3) % 2) @(posedge pclk);
      polls = 0;
      do begin
        apb_read(REG_STREAM_UPDATES, value);
        if (round > 0 && value != last_value && (longint'(value) < requested || longint'(value) > apb_edge_updates))
          fail($sformatf("apb: STREAM_UPDATES reads %0d while a snapshot requested after %0d lookups is under way, last snapshot %0d",
                         value, requested, last_value));
        apb_read(REG_STATUS, status);
        polls++;
        if (polls > 50) fail("apb: snapshot stays busy under traffic");
      end while (status[0]);
      apb_read(REG_STREAM_UPDATES, value);
      if (longint'(value) < requested || longint'(value) > apb_edge_updates)
        fail($sformatf("apb: snapshot requested after %0d lookups gives STREAM_UPDATES %0d, %0d accepted by the read",
                       requested, value, apb_edge_updates));
      last_value = value;
    end
    feeding = 0;
    wait_quiet();
    note($sformatf("apb: %0d snapshots in a row, the last one %0d stream updates", rounds + 1, last_value));
  endtask

  // ---------------------------------------------------------------------------
  // Stride training and the exact ranges

  task automatic stride_case(int unsigned key, longint unsigned base, longint step, int count);
    int record_from;
    record_from = streams.records.size();
    run_stream(key, base, step, count, 30);
    wait_quiet();
    expect_all_requested(key, record_from);
  endtask

  // Thirty-two interleaved streams with mixed steps, shuffled recency, then replacements
  task automatic train_streams(ref int unsigned key[32], ref longint unsigned base[32], ref longint step[32], input int rounds);
    int record_from;
    record_from = streams.records.size();
    // Drain between rounds, since a pointer that falls behind may skip ranges
    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < 32; i++) void'(push_lookup(key[i], base[i] + step[i] * r));
      wait_quiet();
    end
    for (int i = 0; i < 32; i++) expect_all_requested(key[i], record_from);
  endtask

  task automatic case_all_streams();
    longint sequential[8] = '{1, 2, 3, 5, 7, 9, 1, 4};
    longint strided[8] = '{16, 17, 24, 40, 100, -1, -3, -16};
    int unsigned key[32];
    longint unsigned base[32];
    longint step[32];
    int order[32];
    int record_from;
    int pick;
    int swap;
    note("strides: 32 interleaved sequential streams each train and request their ranges");
    for (int i = 0; i < 32; i++) begin
      key[i] = 21'h15_0000 + i * 5;
      base[i] = region_page() + 256;
      step[i] = sequential[$urandom_range(7)];
      pages.force_size(key[i], base[i], 3);
      order[i] = i;
    end
    train_streams(key, base, step, 4);

    note("strides: shuffled recency, then 16 new streams replace the least recently used ones");
    for (int i = 31; i > 0; i--) begin
      pick = $urandom_range(i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    foreach (order[i]) void'(push_lookup(key[order[i]], base[order[i]] + step[order[i]] * 3));
    for (int i = 0; i < 16; i++) void'(push_lookup(21'h15_1000 + i, region_page()));
    wait_quiet();
    record_from = streams.records.size();
    foreach (order[i]) void'(push_lookup(key[order[i]], base[order[i]] + step[order[i]] * 4));
    wait_quiet();
    for (int i = 0; i < 32; i++) expect_all_requested(key[i], record_from);

    note("strides: the least recently used stream touched one cycle before a new stream allocates");
    for (int j = 0; j < 32; j++) begin
      int oldest;
      int last_id;
      oldest = 0;
      foreach (streams.entry[i]) begin
        if (streams.entry[i].valid && (!streams.entry[oldest].valid || streams.entry[i].used < streams.entry[oldest].used)) oldest = i;
      end
      void'(push_lookup(streams.entry[oldest].key, streams.entry[oldest].last));
      last_id = push_lookup(21'h15_3000 + j, region_page());
      wait_lookup(last_id);
    end
    wait_quiet();
    record_from = streams.records.size();
    for (int i = 0; i < 32; i++) void'(push_lookup(key[i], base[i] + step[i] * 5));
    wait_quiet();
    for (int i = 0; i < 32; i++) expect_all_requested(key[i], record_from);

    note("strides: 32 strided streams at THRESHOLD 3 with the page bits inverted");
    set_ctrl(32'h37);
    for (int i = 0; i < 32; i++) begin
      key[i] = 21'h15_2000 + i * 3;
      base[i] = align(~base[i] & PAGE_MASK, 9);
      if (base[i] < 64'h10_0000 || base[i] > PAGE_MASK - 64'h10_0000) base[i] = region_page();
      base[i] += 256;
      step[i] = strided[$urandom_range(7)];
      pages.force_size(key[i], base[i], 3);
    end
    train_streams(key, base, step, 5);
    set_ctrl(32'h27);
  endtask

  task automatic test_strides();
    longint strides[10] = '{2, 3, 5, 17, -2, -7, 40, 100, 16, 15};
    longint steps[5] = '{1, 2, 7, 9, 8};
    int unsigned key;
    longint unsigned base;
    int ids[$];
    case_all_streams();
    note("strides: strided streams request each predicted page once");
    foreach (strides[i]) begin
      key = 21'h16_0000 + i;
      base = region_page() + 256;
      pages.force_size(key, base, $urandom_range(4));
      stride_case(key, base, strides[i], 8);
      ids.delete();
      ats_hold = 1;
      ids.push_back(push_lookup(key, base + strides[i] * 8, 0, 0, 0, strides[i] == 15 ? -1 : 1));
      wait_all(ids);
      ats_hold = 0;
      wait_quiet();
    end

    note("strides: sequential steps inside the granule rule");
    foreach (steps[i]) begin
      key = 21'h16_0100 + i;
      base = region_page();
      stride_case(key, base, steps[i], 10);
    end

    note("strides: retraining to a new stride restarts the pointer");
    key = 21'h16_0200;
    base = region_page() + 200;
    stride_case(key, base, 3, 5);
    stride_case(key, base + 12, 4, 5);
    stride_case(key, base + 28, -5, 5);

    note("strides: a strided stream into the next 2 MB region");
    key = 21'h16_0300;
    base = region_page() + 400;
    stride_case(key, base, 37, 8);

    note("strides: four ranges ahead");
    set_ctrl(32'h2F);
    key = 21'h16_0400;
    base = region_page() + 100;
    stride_case(key, base, 6, 8);
    key = 21'h16_0401;
    stride_case(key, base, 1, 20);
    set_ctrl(32'h27);

    note("strides: a falling stride whose ranges cross below a 64 MB boundary");
    key = 21'h16_0500;
    base = align(random_page(), 14);
    stride_case(key, base + 20, -5, 6);

    case_victim_pairs();
    check_counters("strides");
  endtask

  // The least recently used entry is touched one cycle before a new stream misses, for every
  // ordered pair of that entry and the next oldest one, which must then be the victim. The pairs
  // come in rounds of 16 from a round-robin schedule, each round set up by touching every entry.
  task automatic case_victim_pairs();
    int record_from;
    int id;
    int unsigned fresh;
    int unsigned touch_key[32];
    longint unsigned touch_page[32];
    int victim[16];
    int touched[16];
    int a;
    int b;
    int missing;
    longint unsigned page;
    note("strides: the oldest entry touched one cycle before a miss, for every ordered pair of the two oldest entries");
    set_ctrl(32'h13);

    // Fill the table with streams that share no key
    for (int i = 0; i < 32; i++) void'(push_lookup(21'h17_1000 + i, region_page()));
    wait_quiet();
    record_from = streams.records.size();
    fresh = 21'h18_0000;

    for (int round = 0; round < 62; round++) begin
      // Pair entry 31 with one entry and the rest around a circle of 31
      for (int k = 0; k < 16; k++) begin
        if (k == 0) begin
          a = 31;
          b = round % 31;
        end else begin
          a = (round % 31 + k) % 31;
          b = (round % 31 + 31 - k) % 31;
        end
        victim[k] = (round < 31) ? a : b;
        touched[k] = (round < 31) ? b : a;
      end
      foreach (streams.entry[i]) begin
        touch_key[i] = streams.entry[i].key;
        touch_page[i] = streams.entry[i].last;
      end

      // Order the entries oldest first as touched, victim, touched, victim, ...
      for (int k = 0; k < 16; k++) begin
        void'(push_lookup(touch_key[touched[k]], touch_page[touched[k]]));
        void'(push_lookup(touch_key[victim[k]], touch_page[victim[k]]));
      end

      // Touch the oldest, then a new stream misses and takes the next oldest
      for (int k = 0; k < 16; k++) begin
        page = region_page();
        pages.force_size(fresh, page, 3);
        void'(push_lookup(touch_key[touched[k]], touch_page[touched[k]]));
        void'(push_lookup(fresh, page));
        id = push_lookup(fresh, page + 1);
        fresh++;
      end
      wait_lookup(id);
    end
    wait_quiet();

    // Every new stream is confident after its second request and passes one granule
    missing = 0;
    for (int i = record_from; i < streams.records.size(); i++) begin
      if (streams.records[i].key >= 21'h18_0000 && !streams.records[i].taken) missing++;
    end
    if (missing != 0) fail($sformatf("strides: %0d ranges of new streams were passed but never requested", missing));
    if (requests_for_key(21'h18_0000, 0) != 1 || requests_for_key(fresh - 1, 0) != 1)
      fail("strides: a new stream did not request its granule");
    set_ctrl(32'h27);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset around a snapshot transfer

  // Reset both domains at one pclk phase, so every trial starts the transfer handshake alike
  task automatic restart_both();
    @(posedge pclk);
    #3.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #4.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    streams.prefetch_enable = 1;
    streams.stride_enable = 1;
    streams.distance = 2;
    streams.threshold = 2;
    repeat (12) @(posedge pclk);
  endtask

  // Run one trial with a lookup in every cycle and a snapshot request. rst_n is asserted for three cycles
  // from a given core cycle after the request's setup phase starts, or not at all when the offset is negative.
  task automatic snapshot_trial(int offset, output logic [31:0] words[9], output longint updates_at_reset,
                                output longint done_after);
    logic [31:0] status;
    longint setup_cycle;
    int unsigned key;
    longint unsigned page;
    int polls;

    restart_both();
    key = 21'h1D_0001;
    page = 64'h1234_5000;
    feeding = 1;
    fork
      while (feeding) begin
        if (lookup_queue.size() < 2) begin
          void'(push_lookup(key, page));
          page++;
        end
        @(posedge clk);
      end
    join_none
    repeat (8) @(posedge pclk);

    updates_at_reset = -1;
    fork
      apb_write(REG_SNAPSHOT, 32'h1);
      if (offset >= 0) begin
        @(posedge apb_psel);
        setup_cycle = cycle;
        while (cycle < setup_cycle + offset) @(posedge clk);
        #(period_ns * 0.35);
        feeding = 0;
        updates_at_reset = count_updates;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #(period_ns * 0.45);
        rst_n = 1'b1;
      end
    join
    if (offset < 0) setup_cycle = cycle - 16;

    // Wait for the copy, then read every word
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
      if (polls > 50) fail("snapshot_reset: the snapshot stays busy");
    end while (status[0]);
    done_after = cycle - setup_cycle;
    feeding = 0;
    for (int k = 0; k < 8; k++) apb_read(12'(REG_LOOKUPS + 4 * k), words[k]);
    words[8] = status;
  endtask

  task automatic test_snapshot_reset();
    logic [31:0] reference[9];
    logic [31:0] words[9];
    longint updates_at_reset;
    longint done_after;
    longint reference_updates;
    int last_offset;
    int first_old;
    int mixed;
    int early_clear;
    bit is_old;
    bit is_clear;
    string outcome;

    note("snapshot_reset: reference transfer with no core reset");
    ats_hold = 1;
    snapshot_trial(-1, reference, updates_at_reset, done_after);
    reference_updates = longint'(reference[3]);
    note($sformatf("snapshot_reset: reference holds %0d lookups, %0d updates, %0d prefetches, STATUS %08h, copied within %0d cycles",
                   reference[0], reference[3], reference[4], reference[8], done_after));
    if (reference[0] == 0 || reference[3] == 0 || reference[4] == 0 || reference[8][6:2] == 0)
      fail("snapshot_reset: the reference snapshot must hold nonzero lookups, updates, prefetches and TRACKER_USED");

    // Step the reset through the request, the capture, the acknowledge and the copy
    last_offset = int'(done_after) + 8;
    first_old = -1;
    mixed = 0;
    early_clear = 0;
    for (int offset = 0; offset <= last_offset; offset++) begin
      snapshot_trial(offset, words, updates_at_reset, done_after);
      is_old = 1;
      is_clear = 1;
      foreach (words[k]) begin
        if (words[k] != reference[k]) is_old = 0;
        if (words[k] != 32'h0) is_clear = 0;
      end
      if (is_old) outcome = "as captured before the reset";
      else if (is_clear) outcome = "cleared";
      else outcome = "mixed";
      note($sformatf("snapshot_reset: reset %0d cycles after the request, %0d updates accepted by then: %s",
                     offset, updates_at_reset, outcome));
      if (!is_old && !is_clear) begin
        mixed++;
        note($sformatf("snapshot_reset: words %p, reference %p", words, reference));
      end
      if (is_old && first_old < 0) first_old = offset;
      if (!is_old && first_old >= 0) mixed++;

      // Eight more lookups than the reference holds put its capture edge well before the reset
      if (is_clear && updates_at_reset >= reference_updates + 8) early_clear++;
    end
    ats_hold = 0;
    note($sformatf("snapshot_reset: %0d trials, first intact snapshot at offset %0d, %0d mixed or out of order, %0d cleared after the capture",
                   last_offset + 1, first_old, mixed, early_clear));
    if (mixed > 0) fail("snapshot_reset: a read mixed values of different edges, or a later reset left an older snapshot");
    if (early_clear > 0) fail("snapshot_reset: a core reset after the capture changed what is read");
    restart_both();
  endtask

  // ---------------------------------------------------------------------------
  // Everything at once

  task automatic test_random();
    note("random: mixed traffic, invalidations, back-pressure, errors and both resets");
    pages.error_permille = 40;
    pages.no_read_permille = 40;
    bogus_beat_percent = 3;
    offset_beat_percent = 15;
    interleave_percent = 30;
    rsp_ready_percent = 70;
    prefetch_ready_percent = 70;
    cpl_valid_percent = 80;
    inval_cpl_ready_percent = 60;
    lookup_valid_percent = 60;
    inval_percent_per_kcycle = 1;
    gen_mode = GEN_RANDOM;
    wait_cycles(4000);
    note("random: core reset");
    core_reset(7, 1);
    wait_cycles(3000);
    note("random: APB reset");
    apb_reset(4, 1);
    random_traffic(4000, "random");
    inval_percent_per_kcycle = 0;
    wait_quiet();
    check_counters("random");
  endtask

  // ---------------------------------------------------------------------------
  // Clocks, watchdog and the run

  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  initial begin
    real limit_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    pages = new(longint'(seed));
    staging = new();
    streams = new(32);
    foreach (index_owner[i]) index_owner[i] = -1;
    key_pool = '{21'h10_0011, 21'h10_0122, 21'h1A_BC03, 21'h00_0011, 21'h1F_FF7E, 21'h10_0400};
    foreach (actors[i]) new_actor(i);
    limit_us = (test_name == "snapshot_reset") ? 150.0 : 80.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: the run did not finish within %0.0f us", limit_us));
      end
    join_none

    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    rst_n = 1'b0;
    presetn = 1'b0;

    // In test mode the resets follow their ports, so every port must be quiet at once
    test_mode = 1'b1;
    repeat (4) @(posedge pclk);
    test_mode = 1'b0;
    repeat (12) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    wait_cycles(8);

    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "review": test_review();
      "inval": test_inval();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "apb": test_apb();
      "strides": test_strides();
      "random": test_random();
      "snapshot_reset": test_snapshot_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d hits checked against the page table, %0d lookups against the staged contents",
                   count_checked_hits, count_predicted));
    note($sformatf("install latency: %0d beats, longest %0d cycles against a bound of %0d; %0d beats met by a lookup in their tag cycle, longest %0d",
                   install_beats, install_latency_max, INSTALL_BOUND, install_confirmed, install_confirmed_max));
    $display("BENCH PASS");
    $finish;
  end

endmodule
