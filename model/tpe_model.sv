// Bacolod-TPE reference model

package tpe_model;

  import tpe_pkg::*;

  localparam longint unsigned PAGE_MASK = (64'd1 << VPAGE_BITS) - 1;
  localparam longint unsigned PPAGE_MASK = (64'd1 << PPAGE_BITS) - 1;

  // Beat outcomes
  localparam int DROP_NONE = 0;
  localparam int DROP_ENTRY = 1;
  localparam int DROP_STATUS = 2;
  localparam int DROP_READ = 3;
  localparam int DROP_OFFSET = 4;
  localparam int DROP_KILLED = 5;

  // Stream classes
  localparam int CLASS_NONE = 0;
  localparam int CLASS_SEQUENTIAL = 1;
  localparam int CLASS_STRIDE = 2;

  // Page table answers
  localparam int MAP_OK = 0;
  localparam int MAP_NO_READ = 1;
  localparam int MAP_ERROR = 2;

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // Set index from VA[21:15], VA[28:22] and PASID[6:0]
  function automatic int set_of(longint unsigned page, int unsigned key);
    return int'(((page >> 3) ^ (page >> 10) ^ longint'(key)) & 64'd127);
  endfunction

  function automatic longint unsigned align(longint unsigned page, int size);
    if (size >= 64) return 0;
    return (page >> size) << size;
  endfunction

  function automatic bit in_range(longint unsigned page, longint unsigned base, int size);
    if (size >= VPAGE_BITS) return 1;
    return (page >> size) == (base >> size);
  endfunction

  // Both ranges are naturally aligned powers of two
  function automatic bit overlap(longint unsigned first, int first_size, longint unsigned second, int second_size);
    int larger;
    larger = first_size > second_size ? first_size : second_size;
    if (larger >= VPAGE_BITS) return 1;
    return (first >> larger) == (second >> larger);
  endfunction

  // Duplicate check of a passed range against one tracked range of the tracker. A tracked range blocks
  // ranges of its key that overlap it up to and including the cycle of its last beat's tag write, so a
  // range checked in that cycle is dropped although the index is free from the next cycle.
  function automatic bit blocks(int unsigned key, longint unsigned base, int size, int unsigned tracked_key,
                                longint unsigned tracked_base, int tracked_size, bit released);
    return !released && key == tracked_key && overlap(base, size, tracked_base, tracked_size);
  endfunction

  // Issue queue places. The queue takes a range only while the queued ranges plus the range under check
  // are fewer than ISSUE_DEPTH. The range under check holds its place even when its check drops it, and the
  // head holds its place until its request register is loaded, so the stream table can wait while only
  // ISSUE_DEPTH - 1 ranges stay queued.
  localparam int ISSUE_DEPTH = 8;

  function automatic bit permitted(logic [6:0] attr, bit write, bit execute, bit privileged);
    return (!write || attr[ATTR_W]) && (!execute || attr[ATTR_X]) && (!privileged || attr[ATTR_PRIV]);
  endfunction

  function automatic logic [6:0] entry_attr(logic [63:0] entry);
    return {entry[ATS_NOSNOOP], entry[ATS_GLOBAL], entry[ATS_PRIV], entry[ATS_X], entry[ATS_U], entry[ATS_W], entry[ATS_R]};
  endfunction

  // Translation size in log2 pages from the S bit and the trailing ones of the address
  function automatic int entry_log2(logic [63:0] entry);
    int ones;
    if (!entry[ATS_SIZE]) return 0;
    ones = 0;
    while (ones < PPAGE_BITS && entry[ATS_ADDR_LSB + ones]) ones++;
    return ones + 1;
  endfunction

  // ATS entry for a translation of 2^size pages whose first PA page is base
  function automatic logic [63:0] make_entry(logic [39:0] base, int size, logic [6:0] attr, logic [63:0] noise);
    logic [63:0] entry;
    logic [39:0] page;
    entry = noise & 64'hFFF0_0000_0000_03C0;
    page = base;
    if (size > 0) begin
      page = base | 40'((64'd1 << (size - 1)) - 1);
      entry[ATS_SIZE] = 1'b1;
    end
    entry[51:12] = page;
    entry[ATS_R] = attr[ATTR_R];
    entry[ATS_W] = attr[ATTR_W];
    entry[ATS_U] = attr[ATTR_U];
    entry[ATS_X] = attr[ATTR_X];
    entry[ATS_PRIV] = attr[ATTR_PRIV];
    entry[ATS_GLOBAL] = attr[ATTR_GLOBAL];
    entry[ATS_NOSNOOP] = attr[ATTR_NOSNOOP];
    return entry;
  endfunction

  // Kill bits of a tracked range for one invalidation
  function automatic logic [7:0] kill_bits(int unsigned entry_key, longint unsigned base, int size,
                                           int unsigned key, bit global_flag, longint unsigned page, int inval_size);
    logic [7:0] bits;
    bits = '0;
    if (!global_flag && entry_key != key) return bits;
    for (int i = 0; i < (1 << size); i++) begin
      if (in_range(base + longint'(i), page, inval_size)) bits[i] = 1'b1;
    end
    return bits;
  endfunction

  typedef struct {
    bit valid;
    int unsigned key;
    longint unsigned base;
    int size;
    logic [39:0] ppage;
    logic [6:0] attr;
  } staged_t;

  typedef struct {
    int drop;
    staged_t entry;
  } beat_result_t;

  // Install of one completion beat against its tracked range and kill mask
  function automatic beat_result_t beat_result(bit tracked, int unsigned key, longint unsigned base, int size,
                                               logic [7:0] kill, logic [127:0] beat);
    beat_result_t result;
    logic [63:0] entry;
    int offset;
    int translation;
    int staged;
    longint unsigned page;
    longint unsigned first;
    logic [39:0] translation_base;
    logic [7:0] block;

    result.drop = DROP_NONE;
    result.entry = '{default: 0};
    entry = beat[127:64];
    offset = int'(beat[CPL_OFFSET_LSB +: 3]);
    if (!tracked) result.drop = DROP_ENTRY;
    else if (beat[CPL_STATUS_LSB +: 2] != 2'b00) result.drop = DROP_STATUS;
    else if (!entry[ATS_R]) result.drop = DROP_READ;
    else if (offset >= (1 << size)) result.drop = DROP_OFFSET;
    else if (kill[offset]) result.drop = DROP_KILLED;
    if (result.drop != DROP_NONE) return result;

    // Clip to the tracked range, then trim around killed pages
    translation = entry_log2(entry);
    staged = translation < 3 ? translation : 3;
    if (size < staged) staged = size;
    page = base + longint'(offset);
    forever begin
      first = align(page, staged);
      block = 8'(((16'd1 << (1 << staged)) - 1) << (first - base));
      if (staged == 0 || (kill & block) == 0) break;
      staged--;
    end

    translation_base = (translation >= PPAGE_BITS) ? 40'd0 : 40'(align(64'(entry[51:12]), translation));
    result.entry.valid = 1'b1;
    result.entry.key = key;
    result.entry.base = first;
    result.entry.size = staged;
    result.entry.ppage = translation_base | 40'(first & ((translation >= 64) ? ~64'd0 : ((64'd1 << translation) - 1)));
    result.entry.attr = entry_attr(entry);
    return result;
  endfunction

  typedef struct {
    int unsigned key;
    bit global_flag;
    longint unsigned page;
    int size;
    longint raised;
    longint accepted;
  } invalidation_t;

  typedef struct {
    int status;
    int size;
    longint unsigned block;
    logic [39:0] ppage;
    logic [6:0] attr;
  } translation_t;

  // Host page table behind the ATS request engine
  class tpe_page_table;
    longint unsigned salt;
    int size_weight[10];
    int error_permille;
    int no_read_permille;
    int size_override[longint unsigned];
    int status_override[longint unsigned];
    logic [6:0] attr_override[longint unsigned];
    invalidation_t history[$];

    function new(longint unsigned seed);
      salt = mix64(seed ^ 64'h5EED);
      foreach (size_weight[i]) size_weight[i] = 0;
      size_weight[0] = 2;
      size_weight[1] = 1;
      size_weight[2] = 1;
      size_weight[3] = 3;
      size_weight[4] = 2;
      size_weight[9] = 2;
      error_permille = 0;
      no_read_permille = 0;
    endfunction

    function longint unsigned region_of(int unsigned key, longint unsigned page);
      return (longint'(key) << 36) | (page >> 9);
    endfunction

    function void set_sizes(int w0, int w1, int w2, int w3, int w4, int w9);
      foreach (size_weight[i]) size_weight[i] = 0;
      size_weight[0] = w0;
      size_weight[1] = w1;
      size_weight[2] = w2;
      size_weight[3] = w3;
      size_weight[4] = w4;
      size_weight[9] = w9;
    endfunction

    function void force_size(int unsigned key, longint unsigned page, int size);
      size_override[region_of(key, page)] = size;
    endfunction

    function void force_status(int unsigned key, longint unsigned page, int status);
      status_override[region_of(key, page)] = status;
    endfunction

    function void force_attr(int unsigned key, longint unsigned page, logic [6:0] attr);
      attr_override[region_of(key, page)] = attr;
    endfunction

    function int block_size(int unsigned key, longint unsigned page);
      longint unsigned region;
      int total;
      int pick;
      region = region_of(key, page);
      if (size_override.exists(region)) return size_override[region];
      total = 0;
      foreach (size_weight[i]) total += size_weight[i];
      pick = int'(mix64(salt ^ mix64(region)) % longint'(total));
      foreach (size_weight[i]) begin
        if (pick < size_weight[i]) return i;
        pick -= size_weight[i];
      end
      return 0;
    endfunction

    function bit covers(invalidation_t inval, int unsigned key, longint unsigned page);
      return (inval.global_flag || inval.key == key) && in_range(page, inval.page, inval.size);
    endfunction

    // Latest invalidation raised over the page, numbered from 1
    function int version_of(int unsigned key, longint unsigned page);
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (covers(history[i], key, page)) return i + 1;
      end
      return 0;
    endfunction

    function translation_t translate(int unsigned key, longint unsigned page, int version);
      translation_t result;
      longint unsigned region;
      longint unsigned hash;
      longint unsigned address;
      region = region_of(key, page);
      result.size = block_size(key, page);
      result.block = align(page, result.size);
      hash = mix64(salt ^ mix64(64'(key) ^ (result.block << 4) ^ 64'(result.size)) ^ (64'(version) * 64'hD6E8FEB86659FD93));
      result.status = MAP_OK;
      if (status_override.exists(region)) result.status = status_override[region];
      else if (int'(hash % 1000) < error_permille) result.status = MAP_ERROR;
      else if (int'((hash >> 10) % 1000) < no_read_permille) result.status = MAP_NO_READ;
      address = mix64(hash) & PPAGE_MASK;
      if (address == 0) address = 64'h1_0000;
      result.ppage = 40'(align(address, result.size) | (page & ((64'd1 << result.size) - 1)));
      result.attr = 7'(hash >> 40);
      result.attr[ATTR_R] = 1'b1;
      if (attr_override.exists(region)) result.attr = attr_override[region];
      if (result.status == MAP_NO_READ) result.attr[ATTR_R] = 1'b0;
      if (result.status == MAP_OK && !result.attr[ATTR_R]) result.status = MAP_NO_READ;
      return result;
    endfunction

    // Largest block around the page that one translation can answer now
    function int answer_size(int unsigned key, longint unsigned page);
      int size;
      longint unsigned first;
      bit whole;
      for (size = block_size(key, page); size > 0; size--) begin
        first = align(page, size);
        whole = 1;
        for (int i = history.size() - 1; i >= 0; i--) begin
          if (!history[i].global_flag && history[i].key != key) continue;
          if (!overlap(first, size, history[i].page, history[i].size)) continue;
          whole = history[i].size >= size;
          break;
        end
        if (whole) return size;
      end
      return 0;
    endfunction

    // Versions a lookup accepted at a given cycle may still see
    function void allowed(int unsigned key, longint unsigned page, longint accepted_at, longint reset_at, ref int versions[$]);
      int chain[$];
      invalidation_t next;
      versions.delete();
      chain.push_back(0);
      foreach (history[i]) begin
        if (covers(history[i], key, page)) chain.push_back(i + 1);
      end
      for (int j = 0; j < chain.size(); j++) begin
        if (j == chain.size() - 1) begin
          versions.push_back(chain[j]);
        end else begin
          next = history[chain[j + 1] - 1];
          if (next.raised > reset_at && (next.accepted < 0 || next.accepted >= accepted_at)) versions.push_back(chain[j]);
        end
      end
    endfunction

    // A hit must be one permitted, readable, not invalidated translation covering its whole staged range
    function bit hit_allowed(int unsigned key, longint unsigned page, longint accepted_at, longint reset_at,
                             logic [39:0] ppage, logic [6:0] attr, int size, output string reason);
      int candidates[$];
      int others[$];
      translation_t answer;
      longint unsigned first;
      bit whole;
      bit found;
      allowed(key, page, accepted_at, reset_at, candidates);
      first = align(page, size);
      reason = "no allowed version of the page matched";
      foreach (candidates[c]) begin
        answer = translate(key, page, candidates[c]);
        if (answer.status != MAP_OK || answer.ppage != ppage || answer.attr != attr) continue;
        if (answer.size < size) begin
          reason = $sformatf("staged range of %0d pages is wider than its translation", 1 << size);
          continue;
        end
        whole = 1;
        for (longint unsigned other = first; other < first + (64'd1 << size); other++) begin
          if (other == page) continue;
          allowed(key, other, accepted_at, reset_at, others);
          found = 0;
          foreach (others[o]) if (others[o] == candidates[c]) found = 1;
          if (!found) whole = 0;
        end
        if (whole) return 1;
        reason = "staged range holds an invalidated page";
      end
      return 0;
    endfunction
  endclass

  // Staged sets, ways, valid bits and round-robin pointers
  class tpe_staging_model;
    staged_t way[SETS][WAYS];
    int pointer[SETS];
    bit uncertain[SETS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int set = 0; set < SETS; set++) begin
        for (int w = 0; w < WAYS; w++) way[set][w] = '{default: 0};
        pointer[set] = 0;
        uncertain[set] = 0;
      end
    endfunction

    // Victim is the lowest invalid way, else the round-robin way
    function int install(staged_t entry);
      int set;
      int victim;
      set = set_of(entry.base, entry.key);
      victim = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!way[set][w].valid) victim = w;
      end
      if (victim < 0) begin
        victim = pointer[set];
        pointer[set] = (pointer[set] + 1) % WAYS;
      end
      way[set][victim] = entry;
      return victim;
    endfunction

    function void sweep(int unsigned key, bit global_flag, longint unsigned page, int size, ref bit touched[SETS]);
      for (int set = 0; set < SETS; set++) begin
        touched[set] = 0;
        for (int w = 0; w < WAYS; w++) begin
          if (way[set][w].valid && (global_flag || way[set][w].key == key) &&
              overlap(way[set][w].base, way[set][w].size, page, size)) begin
            way[set][w].valid = 0;
            touched[set] = 1;
          end
        end
      end
    endfunction

    // Lowest permitted hitting way
    function bit lookup(int unsigned key, longint unsigned page, bit write, bit execute, bit privileged,
                        output staged_t hit, output int set);
      set = set_of(page, key);
      hit = '{default: 0};
      for (int w = 0; w < WAYS; w++) begin
        if (way[set][w].valid && way[set][w].key == key && in_range(page, way[set][w].base, way[set][w].size) &&
            permitted(way[set][w].attr, write, execute, privileged)) begin
          hit = way[set][w];
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  typedef struct {
    bit valid;
    int unsigned key;
    longint unsigned last;
    int kind;
    longint stride;
    int confidence;
    longint pointer;
    longint used;
  } stream_t;

  typedef struct {
    int unsigned key;
    longint unsigned base;
    int size;
    longint created;
    bit taken;
  } range_record_t;

  // Stream training and the ranges that confident streams pass
  class tpe_stream_model;
    stream_t entry[];
    bit prefetch_enable;
    bit stride_enable;
    int distance;
    int threshold;
    longint train_count;
    range_record_t records[$];
    int open_records[string];
    bit unsure[int unsigned];

    function new(int count);
      entry = new[count];
      clear();
      prefetch_enable = 1;
      stride_enable = 1;
      distance = 2;
      threshold = 2;
    endfunction

    function void clear();
      foreach (entry[i]) entry[i] = '{default: 0};
      records.delete();
      open_records.delete();
      unsure.delete();
      train_count = 0;
    endfunction

    function string name_of(int unsigned key, longint unsigned base, int size);
      return $sformatf("%0h/%0h/%0d", key, base, size);
    endfunction

    function void add_record(int unsigned key, longint unsigned base, int size, longint now);
      range_record_t record;
      string name;
      record.key = key;
      record.base = base & PAGE_MASK;
      record.size = size;
      record.created = now;
      record.taken = 0;
      records.push_back(record);
      name = name_of(key, record.base, size);
      if (open_records.exists(name)) open_records[name]++;
      else open_records[name] = 1;
    endfunction

    // Pass every range that the pointer may reach
    function void pass(int index, longint now);
      stream_t s;
      longint last_granule;
      longint limit;
      s = entry[index];
      if (!s.valid || !prefetch_enable || s.confidence < threshold) return;
      if (s.kind == CLASS_SEQUENTIAL) begin
        last_granule = longint'(s.last >> 3);
        if (s.pointer < last_granule + 1) s.pointer = last_granule + 1;
        while (s.pointer <= last_granule + distance) begin
          add_record(s.key, longint'(s.pointer) << 3, 3, now);
          s.pointer++;
        end
      end else if (s.kind == CLASS_STRIDE && stride_enable) begin
        limit = longint'(s.last) + s.stride * distance;
        if (s.stride > 0) begin
          if (s.pointer < longint'(s.last) + s.stride) s.pointer = longint'(s.last) + s.stride;
          while (s.pointer <= limit) begin
            add_record(s.key, s.pointer, 0, now);
            s.pointer += s.stride;
          end
        end else begin
          if (s.pointer > longint'(s.last) + s.stride) s.pointer = longint'(s.last) + s.stride;
          while (s.pointer >= limit) begin
            add_record(s.key, s.pointer, 0, now);
            s.pointer += s.stride;
          end
        end
      end
      entry[index] = s;
    endfunction

    function void refresh(longint now);
      foreach (entry[i]) pass(i, now);
    endfunction

    function void train(int unsigned key, longint unsigned page, longint now);
      int matched[$];
      int index;
      longint delta;
      int kind;
      stream_t s;
      train_count++;
      foreach (entry[i]) begin
        if (entry[i].valid && entry[i].key == key &&
            ((page >> 9) == (entry[i].last >> 9) || (page >> 9) == (entry[i].last >> 9) + 1)) matched.push_back(i);
      end
      if (matched.size() > 1) unsure[key] = 1;

      // Allocate the least recently used stream on a miss
      if (matched.size() == 0) begin
        index = 0;
        foreach (entry[i]) begin
          if (!entry[i].valid) begin
            index = i;
            break;
          end
          if (entry[i].used < entry[index].used) index = i;
        end
        entry[index] = '{default: 0};
        entry[index].valid = 1;
        entry[index].key = key;
        entry[index].last = page;
        entry[index].kind = CLASS_NONE;
        entry[index].used = train_count;
        return;
      end

      index = matched[0];
      s = entry[index];
      s.used = train_count;
      delta = longint'(page) - longint'(s.last);
      if (delta != 0) begin
        if (delta > 0 && ((page >> 3) - (s.last >> 3)) <= 1) kind = CLASS_SEQUENTIAL;
        else kind = CLASS_STRIDE;
        if (kind == s.kind && (kind == CLASS_SEQUENTIAL || delta == s.stride)) begin
          if (s.confidence < 3) s.confidence++;
        end else begin
          s.kind = kind;
          s.stride = delta;
          s.confidence = 1;
          if (kind == CLASS_SEQUENTIAL) s.pointer = longint'(page >> 3) + 1;
          else s.pointer = longint'(page) + delta;
        end
        s.last = page;
      end
      entry[index] = s;
      pass(index, now);
    endfunction

    // Take one open record of a requested range: 1 found, 0 none, 2 not judged
    function int take(int unsigned key, longint unsigned base, int size);
      string name;
      name = name_of(key, base, size);
      if (unsure.exists(key)) return 2;
      if (!open_records.exists(name) || open_records[name] == 0) return 0;
      open_records[name]--;
      foreach (records[i]) begin
        if (!records[i].taken && records[i].key == key && records[i].base == base && records[i].size == size) begin
          records[i].taken = 1;
          break;
        end
      end
      return 1;
    endfunction
  endclass

endpackage
