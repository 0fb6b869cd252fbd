`timescale 1ns/1ps

module embedding_cache_tb;
  import pooling_arith_pkg::*;
  import embedding_bench_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         lookup_valid = 1'b0;
  wire          lookup_ready;
  logic [3:0]   lookup_table = 4'd0;
  logic [27:0]  lookup_row = 28'd0;
  logic [14:0]  lookup_bag = 15'd0;
  logic         lookup_last = 1'b0;
  wire          pool_valid;
  logic         pool_ready = 1'b0;
  wire [255:0]  pool_data;
  wire [14:0]   pool_bag;
  wire [1:0]    pool_beat;
  wire          miss_valid;
  logic         miss_ready = 1'b0;
  wire [3:0]    miss_table;
  wire [27:0]   miss_row;
  logic         fill_valid = 1'b0;
  wire          fill_ready;
  logic [127:0] fill_data = 128'd0;
  logic         fill_codebook = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = 16'd0;
  logic [31:0]  cfg_wdata = 32'd0;
  wire          cfg_ack;
  wire [31:0]   cfg_rdata;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = 9'd0;
  wire [8:0]    scan_out;

  embedding_cache dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_table  (lookup_table),
    .lookup_row    (lookup_row),
    .lookup_bag    (lookup_bag),
    .lookup_last   (lookup_last),
    .pool_valid    (pool_valid),
    .pool_ready    (pool_ready),
    .pool_data     (pool_data),
    .pool_bag      (pool_bag),
    .pool_beat     (pool_beat),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_table    (miss_table),
    .miss_row      (miss_row),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .fill_codebook (fill_codebook),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 0.909;
  real   cfg_period_ns = 5.0;
  int    max_errors = 1;
  int    cycle_limit = 50000;
  int    errors = 0;
  int    cycle = 0;
  int    port_cycle = 0;
  logic [63:0] random_state = 64'd1;

  function automatic int unsigned draw(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return limit == 0 ? 0 : int'(random_state[47:16] % limit);
  endfunction

  function automatic int between(input int low, input int high);
    return low + int'(draw(high - low + 1));
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %s", message);
      $finish;
    end
  endfunction

  // CLOCKS
  initial begin
    int high_ps;
    int low_ps;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    if ($value$plusargs("max_errors=%d", max_errors)) begin end
    if ($value$plusargs("cycle_limit=%d", cycle_limit)) begin end
    random_state = mix64(64'(seed) ^ 64'hC0FF_EE00_1234_5678);
    if (random_state == 64'd0)
      random_state = 64'd1;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk = 1'b0;
    forever begin
      #(low_ps / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // The register clock is a few picoseconds off 5 ns and starts at an odd phase, so its edges
  // walk through every phase of clk during a run.
  initial begin
    real offset_ns;
    cfg_clk = 1'b0;
    #0.001;
    cfg_period_ns = 5.0 + ((seed * 7) % 23 - 11) / 1000.0;
    if (cfg_period_ns == 5.0)
      cfg_period_ns = 5.003;
    offset_ns = 1.2345 + (seed % 5) * 0.3141;
    #(offset_ns);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0) cfg_clk = 1'b0;
      #(cfg_period_ns / 2.0);
    end
  end

  // MODEL TYPES
  typedef struct packed {
    logic [3:0]  table_id;
    logic [27:0] row;
    logic [14:0] bag;
    logic        last;
    logic        probe;
    logic [31:0] not_before;
  } lookup_item_t;

  typedef struct packed {
    logic [31:0]   serial;
    logic [31:0]   key;
    logic [14:0]   bag;
    logic          last;
    logic          probe;
    logic          resident;
    logic          slot;
    logic [127:0]  codes;
    logic [1023:0] centroids;
    logic [15:0]   alternative_valid;
    logic [1023:0] alternatives;
    logic [31:0]   accepted;
  } record_t;

  typedef struct packed {
    logic [31:0]  serial;
    logic [31:0]  key;
    logic [1:0]   miss_class;
    logic [15:0]  epoch;
    logic         matched;
    logic [127:0] codes;
  } candidate_t;

  typedef struct packed {
    logic [31:0] key;
    logic [15:0] epoch;
    logic        requested;
  } entry_t;

  typedef struct packed {
    logic [31:0]  key;
    logic [15:0]  epoch;
    logic [127:0] codes;
    logic [31:0]  due;
  } request_t;

  typedef struct packed {
    logic        slot;
    logic [3:0]  subvector;
    logic [7:0]  code;
    logic [63:0] data;
    logic [31:0] sent;
  } write_t;

  // MODEL STATE
  lookup_item_t lookup_queue[$];
  record_t      inflight[$];
  record_t      current_bag[$];
  candidate_t   candidates[$];
  entry_t       entries[$];
  request_t     noc_requests[$];
  write_t       codebook_queue[$];
  write_t       codebook_recent[$];
  logic [63:0]  codebook [0:1][0:15][0:255];
  bit           codebook_known [0:1][0:15][0:255];
  int           version [logic [31:0]];
  bit           claimed [logic [31:0]];
  bit           cached [logic [31:0]];
  int           last_fill [logic [31:0]];
  int           bag_first_beat [int];
  int           bag_last_beat [int];
  int           accepted_edge [int];
  int           set_claims [0:255];
  bit           set_uncertain [0:255];
  bit           slot_valid [0:1];
  logic [3:0]   slot_table [0:1];
  logic [7:0]   code_mask = 8'hFF;
  int           epoch = 0;
  int           serial = 0;
  int           beat_expected = 0;
  int           next_bag = 0;
  bit           model_active = 1'b0;
  bit           stray_flag_expected = 1'b0;

  // MODEL COUNTS
  int model_lookups = 0;
  int model_nonresident = 0;
  int model_resident = 0;
  int model_requests = 0;
  int hit_certain = 0;
  int merge_certain = 0;
  int rows_pooled = 0;
  int bags_pooled = 0;
  int lookup_history [0:15];

  // TRAFFIC KNOBS
  bit         lookups_enabled = 1'b1;
  int         lookup_gap_per_256 = 0;
  int         pool_ready_per_256 = 256;
  int         miss_ready_per_256 = 256;
  bit         fill_hold = 1'b0;
  int         fill_gap_per_256 = 0;
  int         fill_latency_min = 8;
  int         fill_latency_max = 24;
  int         fill_not_before = 0;
  int         codebook_not_before = 0;
  int         stray_pending = 0;
  int         fill_kind_driven = FILL_NONE;
  int         last_row_fill_edge = 0;
  int         last_codebook_edge = 0;

  // RESET TRACKING
  int  reset_events = 0;
  int  release_cycle = 0;
  real last_rise_time = 0.0;
  int  claimed_fills[$];
  int  core_low_edges = 0;
  int  core_release_edges = 1000000;
  bit  core_reset_acted = 1'b0;
  bit  first_reset_done = 1'b0;
  bit  seen_lookup_ready = 1'b1;
  bit  seen_fill_ready = 1'b1;
  int  replay_from = 0;
  real core_reset_acted_time = 0.0;
  bit  core_in_reset = 1'b1;
  int  port_low_edges = 0;
  int  port_release_edges = 1000000;
  bit  port_reset_acted = 1'b0;
  bit  sweep_check = 1'b0;

  // FIGURES
  int window_first_sequence = -1;
  int window_last_sequence = -1;
  int window_start_edge = 0;
  int window_end_edge = 0;
  int window_rows = 0;
  int probe_latency_max = -1;
  int probe_count = 0;

  // FILL WINDOW STATE
  typedef struct packed {
    logic [31:0]   serial;
    logic [31:0]   key;
    logic [14:0]   bag;
    logic [31:0]   offered;
    logic [31:0]   accepted;
    logic          slot;
    logic [127:0]  codes;
    logic [1023:0] centroids;
    logic          exact;      // no codebook write changed its words while in flight
    logic          placed;
    logic [31:0]   fill_edge;
    logic [1:0]    kind;
    logic [2:0]    beats;
  } rmw_lookup_t;

  typedef struct packed {
    logic [31:0] claimed;
    logic [31:0] key;
  } rmw_fill_t;

  localparam int RMW_FIRST = -1;
  localparam int RMW_LAST = 4;
  localparam int RMW_SAME_SET = 0;
  localparam int RMW_FILLED_ROW = 1;
  localparam int RMW_OTHER_SET = 2;

  rmw_lookup_t rmw_lookups[$];
  rmw_fill_t   rmw_fills[$];
  bit          rmw_returned [int];
  int          rmw_cover [0:2][0:RMW_LAST-RMW_FIRST];
  int          rmw_unchecked = 0;
  int          rmw_open_rows = 0;
  int          offered_edge = -1;

  // SAMPLED OUTPUTS OF THE LAST EDGE
  logic         held_pool_valid = 1'b0;
  logic         held_pool_ready = 1'b0;
  logic [255:0] held_pool_data = 256'd0;
  logic [14:0]  held_pool_bag = 15'd0;
  logic [1:0]   held_pool_beat = 2'd0;
  logic         held_miss_valid = 1'b0;
  logic         held_miss_ready = 1'b0;
  logic [31:0]  held_miss_key = 32'd0;
  logic         held_rst_n = 1'b0;

  initial begin
    for (int t = 0; t < 2; t++)
      for (int s = 0; s < SUBVECTORS; s++)
        for (int c = 0; c < 256; c++) begin
          codebook[t][s][c] = 64'd0;
          codebook_known[t][s][c] = 1'b0;
        end
    for (int set = 0; set < SETS; set++) begin
      set_claims[set] = 0;
      set_uncertain[set] = 1'b0;
    end
    for (int i = 0; i < 16; i++)
      lookup_history[i] = 0;
    slot_valid[0] = 1'b0;
    slot_valid[1] = 1'b0;
    slot_table[0] = 4'd0;
    slot_table[1] = 4'd0;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= RMW_LAST - RMW_FIRST; offset++)
        rmw_cover[kind][offset] = 0;
  end

  // MODEL: LOOKUPS
  function automatic string key_text(input logic [31:0] key);
    return $sformatf("{table %0d, row 0x%07h}", key[31:28], key[27:0]);
  endfunction

  function automatic int version_of(input logic [31:0] key);
    return version.exists(key) ? version[key] : 0;
  endfunction

  function automatic bit live_entry(input logic [31:0] key);
    foreach (entries[i])
      if (entries[i].key == key && int'(entries[i].epoch) == epoch)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void advance_epoch();
    epoch++;
    claimed.delete();
    cached.delete();
    last_fill.delete();
    for (int set = 0; set < SETS; set++) begin
      set_claims[set] = 0;
      set_uncertain[set] = 1'b0;
    end
  endfunction

  function automatic void restart_model();
    inflight.delete();
    current_bag.delete();
    candidates.delete();
    entries.delete();
    noc_requests.delete();
    beat_expected = 0;
    slot_valid[0] = 1'b0;
    slot_valid[1] = 1'b0;
    slot_table[0] = 4'd0;
    slot_table[1] = 4'd0;
    advance_epoch();
    model_lookups = 0;
    model_nonresident = 0;
    model_resident = 0;
    model_requests = 0;
    hit_certain = 0;
    merge_certain = 0;
    stray_flag_expected = 1'b0;
    for (int i = 0; i < 16; i++)
      lookup_history[i] = 0;
    rmw_clear();
  endfunction

  function automatic void accept_lookup(input lookup_item_t item);
    record_t    record;
    candidate_t candidate;
    logic [31:0] key;
    logic [7:0] code;
    int         set;
    int         slot;
    key = row_key(item.table_id, item.row);
    record = '0;
    record.serial = 32'(serial);
    record.key = key;
    record.bag = item.bag;
    record.last = item.last;
    record.probe = item.probe;
    record.accepted = 32'(cycle);
    accepted_edge[serial] = cycle;
    serial++;
    model_lookups++;
    slot = -1;
    if (slot_valid[0] && slot_table[0] == item.table_id)
      slot = 0;
    else if (slot_valid[1] && slot_table[1] == item.table_id)
      slot = 1;
    if (slot < 0) begin
      model_nonresident++;
      inflight.push_back(record);
      return;
    end
    model_resident++;
    record.resident = 1'b1;
    record.slot = slot[0];
    record.codes = row_codes(key, version_of(key), code_mask);
    for (int s = 0; s < SUBVECTORS; s++) begin
      code = code_of(record.codes, s);
      if (!codebook_known[slot][s][code])
        fail($sformatf("bench: lookup %s reads codebook slot %0d subvector %0d code %0d, which was never written", key_text(key), slot, s, code));
      record.centroids[64*s +: 64] = codebook[slot][s][code];
    end
    inflight.push_back(record);

    // Miss prediction: a set is certain while at most four keys were brought into it since the
    // last sweep, because no fill can then evict one.
    candidate = '0;
    candidate.serial = record.serial;
    candidate.key = key;
    candidate.epoch = 16'(epoch);
    candidate.codes = record.codes;
    set = int'(key[7:0]);
    if (!set_uncertain[set]) begin
      if (claimed.exists(key)) begin
        candidate.miss_class = 2'(NO_MISS);
        if (live_entry(key))
          merge_certain++;
        else if (!(last_fill.exists(key) && cycle - last_fill[key] < 64))
          hit_certain++;
      end else begin
        entry_t entry;
        candidate.miss_class = 2'(MUST_MISS);
        claimed[key] = 1'b1;
        set_claims[set]++;
        if (set_claims[set] > WAYS)
          set_uncertain[set] = 1'b1;
        entry.key = key;
        entry.epoch = 16'(epoch);
        entry.requested = 1'b0;
        entries.push_back(entry);
      end
    end else if (live_entry(key)) begin
      candidate.miss_class = 2'(NO_MISS);
      merge_certain++;
    end else begin
      candidate.miss_class = 2'(MAY_MISS);
    end
    candidates.push_back(candidate);
  endfunction

  // MODEL: MISS REQUESTS
  function automatic void accept_miss(input logic [31:0] key);
    request_t request;
    int found;
    // The request belongs to the oldest lookup of the row that may still miss. Lookups predicted
    // to hit or merge never match, but they make a request with no other taker an error.
    found = -1;
    foreach (candidates[i])
      if (found < 0 && !candidates[i].matched && candidates[i].key == key && int'(candidates[i].miss_class) != NO_MISS)
        found = i;
    if (found < 0) begin
      foreach (candidates[i])
        if (found < 0 && candidates[i].key == key)
          found = i;
      if (found >= 0)
        fail($sformatf("miss request for %s, but lookup %0d of that row must hit or join a live entry", key_text(key),
                       candidates[found].serial));
      else
        fail($sformatf("miss request for %s, but no accepted lookup of that row is waiting to miss", key_text(key)));
      return;
    end
    foreach (entries[i])
      if (entries[i].key == key && entries[i].requested && entries[i].epoch == candidates[found].epoch) begin
        fail($sformatf("second miss request for %s while its entry is live and not stale", key_text(key)));
        return;
      end
    if (int'(candidates[found].miss_class) == MUST_MISS) begin
      int entry_index;
      entry_index = -1;
      foreach (entries[i])
        if (entry_index < 0 && entries[i].key == key && !entries[i].requested && entries[i].epoch == candidates[found].epoch)
          entry_index = i;
      if (entry_index < 0)
        fail($sformatf("bench: no model entry for the miss of %s", key_text(key)));
      else
        entries[entry_index].requested = 1'b1;
    end else begin
      entry_t entry;
      entry.key = key;
      entry.epoch = candidates[found].epoch;
      entry.requested = 1'b1;
      entries.push_back(entry);
    end
    candidates[found].matched = 1'b1;
    request.key = key;
    request.epoch = candidates[found].epoch;
    request.codes = candidates[found].codes;
    request.due = 32'(cycle + between(fill_latency_min, fill_latency_max));
    noc_requests.push_back(request);
    model_requests++;
  endfunction

  // MODEL: FILL PORT
  function automatic void accept_row_fill();
    request_t request;
    int entry_index;
    if (noc_requests.size() == 0) begin
      fail("bench: row fill transferred with no request waiting");
      return;
    end
    request = noc_requests.pop_front();
    entry_index = -1;
    foreach (entries[i])
      if (entry_index < 0 && entries[i].key == request.key && entries[i].requested && entries[i].epoch == request.epoch)
        entry_index = i;
    if (entry_index >= 0)
      entries.delete(entry_index);
    if (int'(request.epoch) == epoch) begin
      cached[request.key] = 1'b1;
      last_fill[request.key] = cycle;
    end
    last_row_fill_edge = cycle;
  endfunction

  // A lookup whose code can reach its bank at or after the write's bank cycle (F+3) must read the
  // new word. Its grant is at edge 4 at the earliest, so that is every lookup accepted from F-1 on.
  // Older lookups still in flight may read either word.
  function automatic void accept_codebook_write(input write_t write);
    int s;
    s = int'(write.subvector);
    write.sent = 32'(cycle);
    codebook_recent.push_back(write);
    if (codebook_recent.size() > 16)
      void'(codebook_recent.pop_front());
    last_codebook_edge = cycle;
    foreach (inflight[i]) begin
      if (inflight[i].resident && inflight[i].slot == write.slot && code_of(inflight[i].codes, s) == write.code) begin
        if (int'(inflight[i].accepted) >= cycle - 1) begin
          inflight[i].centroids[64*s +: 64] = write.data;
          inflight[i].alternative_valid[s] = 1'b0;
        end else if (inflight[i].centroids[64*s +: 64] != write.data) begin
          if (inflight[i].alternative_valid[s] && inflight[i].alternatives[64*s +: 64] != write.data)
            fail("bench: two codebook writes to one entry while a lookup of it is in flight");
          inflight[i].alternative_valid[s] = 1'b1;
          inflight[i].alternatives[64*s +: 64] = write.data;
        end
      end
    end
    rmw_codebook_write(write);
    codebook[write.slot][s][write.code] = write.data;
    codebook_known[write.slot][s][write.code] = 1'b1;
  endfunction

  // SCOREBOARD
  function automatic logic [63:0] pool_subvector(input int subvector, input logic [31:0] choice);
    logic [31:0] sum;
    logic [63:0] result;
    logic [15:0] element;
    int alternative_number;
    for (int d = 0; d < 4; d++) begin
      sum = 32'd0;
      alternative_number = 0;
      foreach (current_bag[i]) begin
        if (!current_bag[i].resident)
          continue;
        element = current_bag[i].centroids[64*subvector + 16*d +: 16];
        if (current_bag[i].alternative_valid[subvector]) begin
          if (choice[alternative_number])
            element = current_bag[i].alternatives[64*subvector + 16*d +: 16];
          alternative_number++;
        end
        sum = fp32_add(sum, widen_bf16(element));
      end
      result[16*d +: 16] = fp32_to_bf16(sum);
    end
    return result;
  endfunction

  function automatic void check_beat(input logic [255:0] data, input logic [14:0] bag, input logic [1:0] beat);
    int subvector;
    int alternatives;
    bit matched;
    logic [63:0] expected;
    if (beat_expected == 0) begin
      int last_index;
      last_index = -1;
      foreach (inflight[i])
        if (last_index < 0 && inflight[i].last)
          last_index = i;
      if (last_index < 0) begin
        fail($sformatf("pooled beat %0d of bag %0d, but no bag has been closed by a last lookup", beat, bag));
        return;
      end
      current_bag.delete();
      for (int i = 0; i <= last_index; i++)
        current_bag.push_back(inflight.pop_front());
      while (candidates.size() > 0 && candidates[0].serial <= current_bag[last_index].serial) begin
        if (int'(candidates[0].miss_class) == MUST_MISS && !candidates[0].matched)
          fail($sformatf("lookup %0d of %s was pooled without the miss request it needed", candidates[0].serial,
                         key_text(candidates[0].key)));
        void'(candidates.pop_front());
      end
      bag_first_beat[int'(current_bag[last_index].serial)] = cycle;
      if (current_bag.size() == 1 && current_bag[0].probe) begin
        int latency;
        latency = cycle - int'(current_bag[0].accepted) - 4;
        probe_count++;
        if (latency > probe_latency_max)
          probe_latency_max = latency;
        $display("probe %0d: lookup at edge %0d, beat 0 at edge %0d, hit latency %0d cycles", probe_count,
                 current_bag[0].accepted, cycle, latency);
        if (latency != 8)
          fail($sformatf("one-row hit with an idle pipeline: beat 0 %0d edges after the lookup, where 12 are specified", latency + 4));
      end
    end
    if (int'(beat) != beat_expected)
      fail($sformatf("pooled beat number %0d where beat %0d of bag %0d was due", beat, beat_expected, current_bag[$].bag));
    if (bag != current_bag[$].bag)
      fail($sformatf("pooled bag number %0d where bag %0d (lookup %0d) was due", bag, current_bag[$].bag, current_bag[$].serial));
    for (int v = 0; v < 4; v++) begin
      subvector = 4 * int'(beat) + v;
      alternatives = 0;
      foreach (current_bag[i])
        if (current_bag[i].resident && current_bag[i].alternative_valid[subvector])
          alternatives++;
      if (alternatives > 6)
        fail("bench: too many rows of one bag read a codebook entry under write");
      matched = 1'b0;
      for (int choice = 0; choice < (1 << alternatives) && !matched; choice++)
        if (pool_subvector(subvector, 32'(choice)) == data[64*v +: 64])
          matched = 1'b1;
      if (!matched) begin
        string rows_text;
        string choices;
        expected = pool_subvector(subvector, 32'd0);
        rows_text = "";
        foreach (current_bag[i])
          if (current_bag[i].resident)
            rows_text = {rows_text, " ", key_text(current_bag[i].key)};
          else
            rows_text = {rows_text, " skip"};
        choices = "";
        if (alternatives > 0)
          choices = " or a choice of old and new codebook words";
        fail($sformatf("bag %0d beat %0d dimensions %0d..%0d: expected %016h%s, seen %016h; rows:%s", bag, beat,
                       4 * subvector, 4 * subvector + 3, expected, choices, data[64*v +: 64], rows_text));
      end
    end
    if (beat == 2'd3) begin
      int last_sequence;
      last_sequence = int'(current_bag[$].serial);
      bag_last_beat[last_sequence] = cycle;
      bags_pooled++;
      foreach (current_bag[i])
        if (current_bag[i].resident)
          rows_pooled++;
      if (window_first_sequence >= 0 && last_sequence >= window_first_sequence && last_sequence <= window_last_sequence) begin
        window_rows += current_bag.size();
        if (last_sequence == window_last_sequence)
          window_end_edge = cycle;
      end
      current_bag.delete();
    end
    beat_expected = (beat_expected + 1) % 4;
  endfunction

  // FILL WINDOW ASSERTION
  // A claimed row fill transferred at edge F reads its set's tag word at F+3, writes it at F+4 and
  // releases its entry at F+5, and lookup transfers at F+2 and F+3 are refused. A lookup
  // transferred at edge E reads the tag word at E+1, so lookups first offered from F-1 to F+4
  // reach the tag RAM from F to F+5, around the fill's read and write. Each such lookup that is a
  // bag of one resident row must return exactly one bag of four beats with its own row's
  // centroids, and no second bag of its number.
  function automatic string rmw_offset_text(input int offset);
    return offset < 0 ? $sformatf("F-%0d", -offset) : $sformatf("F+%0d", offset);
  endfunction

  function automatic logic [255:0] rmw_expected_beat(input rmw_lookup_t lookup, input int beat);
    logic [255:0] value;
    int s;
    for (int v = 0; v < 4; v++) begin
      s = 4 * beat + v;
      for (int d = 0; d < 4; d++)
        value[64*v + 16*d +: 16] = fp32_to_bf16(fp32_add(32'd0, widen_bf16(lookup.centroids[64*s + 16*d +: 16])));
    end
    return value;
  endfunction

  function automatic void rmw_clear();
    rmw_lookups.delete();
    rmw_fills.delete();
    rmw_open_rows = 0;
    offered_edge = -1;
  endfunction

  function automatic void rmw_place(inout rmw_lookup_t lookup, input rmw_fill_t fill);
    lookup.placed = 1'b1;
    lookup.fill_edge = fill.claimed;
    if (fill.key == lookup.key)
      lookup.kind = 2'(RMW_FILLED_ROW);
    else if (fill.key[7:0] == lookup.key[7:0])
      lookup.kind = 2'(RMW_SAME_SET);
    else
      lookup.kind = 2'(RMW_OTHER_SET);
  endfunction

  function automatic void rmw_fill_claimed(input logic [31:0] key);
    rmw_fill_t fill;
    fill.claimed = 32'(cycle);
    fill.key = key;
    rmw_fills.push_back(fill);
    while (rmw_fills.size() > 0 && int'(rmw_fills[0].claimed) < cycle - 16)
      void'(rmw_fills.pop_front());
    foreach (rmw_lookups[i])
      if (!rmw_lookups[i].placed && int'(rmw_lookups[i].offered) == cycle + RMW_FIRST)
        rmw_place(rmw_lookups[i], fill);
  endfunction

  // Called after the model has taken the lookup. A lookup that no fill has placed is kept only
  // while a fill at the next edge could still place it.
  function automatic void rmw_lookup_accepted(input lookup_item_t item, input int offered);
    rmw_lookup_t lookup;
    rmw_lookup_t kept[$];
    record_t record;
    bit one_row;
    int offset;
    one_row = rmw_open_rows == 0 && item.last;
    rmw_open_rows = item.last ? 0 : rmw_open_rows + 1;
    foreach (rmw_lookups[i])
      if (rmw_lookups[i].placed || int'(rmw_lookups[i].offered) >= cycle + RMW_FIRST)
        kept.push_back(rmw_lookups[i]);
    rmw_lookups = kept;
    if (!one_row || offered < 0 || inflight.size() == 0)
      return;
    record = inflight[$];
    if (!record.resident)
      return;
    lookup = '0;
    lookup.serial = record.serial;
    lookup.key = record.key;
    lookup.bag = item.bag;
    lookup.offered = 32'(offered);
    lookup.accepted = 32'(cycle);
    lookup.slot = record.slot;
    lookup.codes = record.codes;
    lookup.centroids = record.centroids;
    lookup.exact = 1'b1;
    foreach (rmw_fills[i]) begin
      offset = offered - int'(rmw_fills[i].claimed);
      if (!lookup.placed && offset >= RMW_FIRST && offset <= RMW_LAST)
        rmw_place(lookup, rmw_fills[i]);
    end
    if (lookup.placed || offered >= cycle + RMW_FIRST + 1)
      rmw_lookups.push_back(lookup);
  endfunction

  function automatic void rmw_codebook_write(input write_t write);
    int s;
    s = int'(write.subvector);
    foreach (rmw_lookups[i])
      if (rmw_lookups[i].slot == write.slot && code_of(rmw_lookups[i].codes, s) == write.code) begin
        if (int'(rmw_lookups[i].accepted) >= cycle - 1)
          rmw_lookups[i].centroids[64*s +: 64] = write.data;
        else if (rmw_lookups[i].centroids[64*s +: 64] != write.data)
          rmw_lookups[i].exact = 1'b0;
      end
  endfunction

  function automatic void rmw_beat_seen(input logic [255:0] data, input logic [14:0] bag, input logic [1:0] beat);
    rmw_lookup_t lookup;
    logic [255:0] expected;
    int found;
    int offset;
    found = -1;
    foreach (rmw_lookups[i])
      if (found < 0 && rmw_lookups[i].placed && rmw_lookups[i].bag == bag)
        found = i;
    if (found < 0) begin
      if (beat == 2'd0 && rmw_returned.exists(int'(bag)))
        fail($sformatf("R9 assertion: bag %0d of a lookup in a fill window returned a second time", bag));
      return;
    end
    lookup = rmw_lookups[found];
    offset = int'(lookup.offered) - int'(lookup.fill_edge);
    if (int'(beat) != int'(lookup.beats))
      fail($sformatf("R9 assertion: bag %0d of %s offered at %s returned beat %0d where beat %0d was due", bag,
                     key_text(lookup.key), rmw_offset_text(offset), beat, lookup.beats));
    expected = rmw_expected_beat(lookup, int'(beat));
    if (lookup.exact && data !== expected)
      fail($sformatf("R9 assertion: lookup %0d of %s offered at %s of the fill at edge %0d, beat %0d: expected %064h, seen %064h",
                     lookup.serial, key_text(lookup.key), rmw_offset_text(offset), lookup.fill_edge, beat, expected, data));
    lookup.beats++;
    if (lookup.beats == 3'd4) begin
      rmw_returned[int'(bag)] = 1'b1;
      if (lookup.exact)
        rmw_cover[lookup.kind][offset - RMW_FIRST]++;
      else
        rmw_unchecked++;
      rmw_lookups.delete(found);
    end else begin
      rmw_lookups[found] = lookup;
    end
  endfunction

  function automatic int rmw_pending();
    int count;
    count = 0;
    foreach (rmw_lookups[i])
      if (rmw_lookups[i].placed)
        count++;
    return count;
  endfunction

  // Prints the cover of the window. With required set, every edge of the window must have seen
  // a hit of another row of the fill's set checked.
  function automatic void rmw_report(input bit required);
    string names [0:2];
    string line;
    names[RMW_SAME_SET] = "same-set hits ";
    names[RMW_FILLED_ROW] = "filled row    ";
    names[RMW_OTHER_SET] = "other-set hits";
    $display("R9 cover: one-row lookups returned once and checked, by the edge first offered (F-1 F+0 F+1 F+2 F+3 F+4)");
    for (int kind = 0; kind < 3; kind++) begin
      line = {"R9 cover: ", names[kind]};
      for (int offset = 0; offset <= RMW_LAST - RMW_FIRST; offset++)
        line = {line, $sformatf(" %3d", rmw_cover[kind][offset])};
      $display("%s", line);
    end
    $display("R9 cover: %0d returned but left unchecked behind a codebook write", rmw_unchecked);
    if (required)
      for (int offset = 0; offset <= RMW_LAST - RMW_FIRST; offset++)
        if (rmw_cover[RMW_SAME_SET][offset] == 0)
          fail($sformatf("R9 cover: no hit of another row of the fill's set offered at %s was checked",
                         rmw_offset_text(offset + RMW_FIRST)));
  endfunction

  // CLOCK DOMAIN: CHECKS, MODEL AND DRIVERS
  always @(posedge clk) begin : core_side
    bit reset_state_judged;
    bit ready_low_judged;
    bit lookup_transfer;
    bit fill_transfer;
    bit miss_transfer;
    bit pool_transfer;
    cycle++;
    last_rise_time = $realtime;
    lookup_history[cycle % 16] = model_lookups;

    // RESET TRACKING
    if (!rst_n) begin
      core_low_edges++;
      core_release_edges = 0;
      if (core_low_edges == 1) begin
        reset_events++;
        claimed_fills.delete();
        model_active = 1'b0;
        restart_model();
        lookup_queue.delete();
        replay_from = cycle - 8;
      end
      if (core_low_edges == 4) begin
        core_reset_acted = 1'b1;
        core_in_reset = 1'b1;
        core_reset_acted_time = $realtime;
      end
    end else begin
      if (core_low_edges > 0) begin
        core_release_edges = 0;
        release_cycle = cycle;
        restart_model();
        for (int i = codebook_recent.size() - 1; i >= 0; i--)
          if (int'(codebook_recent[i].sent) >= replay_from)
            codebook_queue.push_front(codebook_recent[i]);
        codebook_recent.delete();
        seen_lookup_ready = 1'b0;
        seen_fill_ready = 1'b0;
        model_active = 1'b1;
      end
      core_low_edges = 0;
      if (core_release_edges < 1000000)
        core_release_edges++;
      if (core_release_edges > 3)
        core_in_reset = 1'b0;
    end
    reset_state_judged = (!rst_n && core_low_edges >= 4) || (core_reset_acted && rst_n && core_release_edges <= 3);
    ready_low_judged = (!rst_n && core_low_edges >= 4) || (core_reset_acted && rst_n && core_release_edges <= SWEEP_CYCLES);
    if (core_reset_acted)
      first_reset_done = 1'b1;

    // FILL WRITER GAPS
    // Every row fill that claims a miss request closes the lookup port for the transfers at F+2
    // and F+3 and the fill port for those at F+1 to F+4.
    while (claimed_fills.size() > 0 && cycle > claimed_fills[0] + 4)
      void'(claimed_fills.pop_front());
    if (rst_n && core_low_edges == 0)
      foreach (claimed_fills[i]) begin
        if ((cycle == claimed_fills[i] + 2 || cycle == claimed_fills[i] + 3) && lookup_ready !== 1'b0)
          fail($sformatf("lookup_ready %b at edge F+%0d of the row fill claimed at edge %0d", lookup_ready,
                         cycle - claimed_fills[i], claimed_fills[i]));
        if (cycle > claimed_fills[i] && fill_ready !== 1'b0)
          fail($sformatf("fill_ready %b at edge F+%0d of the row fill claimed at edge %0d", fill_ready,
                         cycle - claimed_fills[i], claimed_fills[i]));
      end

    // OUTPUTS IN AND AFTER RESET
    if (first_reset_done) begin
      if ($isunknown({lookup_ready, fill_ready, pool_valid, miss_valid}))
        fail($sformatf("control output unknown: lookup_ready %b fill_ready %b pool_valid %b miss_valid %b",
                       lookup_ready, fill_ready, pool_valid, miss_valid));
      // Payloads are judged only while the model runs, because unchecked traffic may read
      // codebook words that were never written, and those are unknown.
      if (model_active && pool_valid === 1'b1 && $isunknown({pool_data, pool_bag, pool_beat}))
        fail("pool payload unknown while pool_valid is high");
      if (model_active && miss_valid === 1'b1 && $isunknown({miss_table, miss_row}))
        fail("miss payload unknown while miss_valid is high");
    end
    if (reset_state_judged && (pool_valid !== 1'b0 || miss_valid !== 1'b0))
      fail($sformatf("pool_valid %b, miss_valid %b during rst_n", pool_valid, miss_valid));
    if (ready_low_judged && (lookup_ready !== 1'b0 || fill_ready !== 1'b0))
      fail($sformatf("lookup_ready %b, fill_ready %b during rst_n or the tag sweep (%0d cycles after release)",
                     lookup_ready, fill_ready, rst_n ? core_release_edges : 0));
    if (sweep_check && (lookup_ready !== 1'b0 || fill_ready !== 1'b0))
      fail($sformatf("lookup_ready %b, fill_ready %b during the invalidate sweep", lookup_ready, fill_ready));
    if (rst_n) begin
      if (lookup_ready === 1'b1)
        seen_lookup_ready = 1'b1;
      if (fill_ready === 1'b1)
        seen_fill_ready = 1'b1;
      if (core_release_edges == SWEEP_CYCLES + 24 && !seen_lookup_ready)
        fail("lookup_ready still low 280 cycles after rst_n was released");
      if (core_release_edges == SWEEP_CYCLES + 24 && !seen_fill_ready)
        fail("fill_ready still low 280 cycles after rst_n was released");
    end

    // HELD OUTPUTS
    if (held_rst_n && rst_n && held_pool_valid === 1'b1 && held_pool_ready !== 1'b1)
      if (pool_valid !== 1'b1 || pool_data !== held_pool_data || pool_bag !== held_pool_bag || pool_beat !== held_pool_beat)
        fail($sformatf("pool output changed before its transfer (valid %b, bag %0d beat %0d, was bag %0d beat %0d)",
                       pool_valid, pool_bag, pool_beat, held_pool_bag, held_pool_beat));
    if (held_rst_n && rst_n && held_miss_valid === 1'b1 && held_miss_ready !== 1'b1)
      if (miss_valid !== 1'b1 || {miss_table, miss_row} !== held_miss_key)
        fail($sformatf("miss request changed before its transfer (valid %b, now %s, was %s)", miss_valid,
                       key_text({miss_table, miss_row}), key_text(held_miss_key)));

    // TRANSFERS
    lookup_transfer = lookup_valid === 1'b1 && lookup_ready === 1'b1;
    fill_transfer = fill_valid === 1'b1 && fill_ready === 1'b1;
    miss_transfer = miss_valid === 1'b1 && miss_ready === 1'b1;
    pool_transfer = pool_valid === 1'b1 && pool_ready === 1'b1;
    if (fill_transfer) begin
      case (fill_kind_driven)
        FILL_ROW:
          if (model_active) begin
            if (rst_n && noc_requests.size() > 0) begin
              claimed_fills.push_back(cycle);
              rmw_fill_claimed(noc_requests[0].key);
            end
            accept_row_fill();
          end
        FILL_CODEBOOK:
          if (codebook_queue.size() > 0)
            accept_codebook_write(codebook_queue.pop_front());
        FILL_STRAY: begin
          stray_pending--;
          if (model_active)
            stray_flag_expected = 1'b1;
        end
        default:
          fail("bench: fill transferred with nothing presented");
      endcase
    end
    if (lookup_valid === 1'b1 && offered_edge < 0)
      offered_edge = cycle;
    if (lookup_transfer && lookup_queue.size() > 0) begin
      lookup_item_t item;
      item = lookup_queue.pop_front();
      if (model_active) begin
        accept_lookup(item);
        rmw_lookup_accepted(item, offered_edge);
      end
    end
    if (lookup_transfer)
      offered_edge = -1;
    if (miss_transfer && model_active)
      accept_miss({miss_table, miss_row});
    if (pool_transfer && model_active) begin
      rmw_beat_seen(pool_data, pool_bag, pool_beat);
      check_beat(pool_data, pool_bag, pool_beat);
    end
    if (window_first_sequence >= 0 && lookup_transfer && serial - 1 == window_first_sequence)
      window_start_edge = cycle;

    held_pool_valid = pool_valid;
    held_pool_ready = pool_ready;
    held_pool_data = pool_data;
    held_pool_bag = pool_bag;
    held_pool_beat = pool_beat;
    held_miss_valid = miss_valid;
    held_miss_ready = miss_ready;
    held_miss_key = {miss_table, miss_row};
    held_rst_n = rst_n;

    // LOOKUP DRIVER
    if (lookups_enabled && lookup_queue.size() > 0 && int'(lookup_queue[0].not_before) <= cycle
        && int'(draw(256)) >= lookup_gap_per_256) begin
      lookup_valid <= 1'b1;
      lookup_table <= lookup_queue[0].table_id;
      lookup_row <= lookup_queue[0].row;
      lookup_bag <= lookup_queue[0].bag;
      lookup_last <= lookup_queue[0].last;
    end else begin
      lookup_valid <= 1'b0;
      lookup_table <= 4'(draw(16));
      lookup_row <= 28'(draw(1 << 28));
      lookup_bag <= 15'(draw(1 << 15));
      lookup_last <= 1'(draw(2));
    end

    // NETWORK RESPONDER
    miss_ready <= int'(draw(256)) < miss_ready_per_256;
    pool_ready <= int'(draw(256)) < pool_ready_per_256;
    begin
      bit row_ready;
      bit codebook_ready;
      bit stray_ready;
      int kind;
      row_ready = rst_n && !fill_hold && cycle >= fill_not_before && noc_requests.size() > 0 && int'(noc_requests[0].due) <= cycle;
      codebook_ready = rst_n && cycle >= codebook_not_before && codebook_queue.size() > 0;
      stray_ready = rst_n && stray_pending > 0 && noc_requests.size() == 0 && entries.size() == 0 && miss_valid !== 1'b1;
      kind = FILL_NONE;
      if (int'(draw(256)) >= fill_gap_per_256) begin
        if (row_ready && codebook_ready)
          kind = draw(2) == 0 ? FILL_ROW : FILL_CODEBOOK;
        else if (row_ready)
          kind = FILL_ROW;
        else if (codebook_ready)
          kind = FILL_CODEBOOK;
        else if (stray_ready)
          kind = FILL_STRAY;
      end
      fill_kind_driven = kind;
      case (kind)
        FILL_ROW: begin
          fill_valid <= 1'b1;
          fill_codebook <= 1'b0;
          fill_data <= noc_requests[0].codes;
        end
        FILL_CODEBOOK: begin
          fill_valid <= 1'b1;
          fill_codebook <= 1'b1;
          fill_data <= {51'(mix64(64'(cycle))), codebook_queue[0].subvector, codebook_queue[0].slot, codebook_queue[0].code,
                        codebook_queue[0].data};
        end
        FILL_STRAY: begin
          fill_valid <= 1'b1;
          fill_codebook <= 1'b0;
          fill_data <= {mix64(64'(cycle) ^ 64'h51), mix64(64'(cycle) ^ 64'h52)};
        end
        default: begin
          fill_valid <= 1'b0;
          fill_codebook <= 1'(draw(2));
          fill_data <= {mix64(64'(cycle)), mix64(~64'(cycle))};
        end
      endcase
    end

    if (cycle >= cycle_limit)
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
  end

  // REGISTER CLOCK DOMAIN: HANDSHAKE CHECKS
  logic       held_ack = 1'b0;
  logic [31:0] held_rdata = 32'd0;
  bit         port_first_reset_done = 1'b0;
  real        request_raised_time = 0.0;

  always @(posedge cfg_clk) begin : port_side
    bit judged;
    port_cycle++;
    if (!cfg_rst_n) begin
      port_low_edges++;
      port_release_edges = 0;
      if (port_low_edges == 1)
        reset_events++;
      if (port_low_edges == 4) begin
        port_reset_acted = 1'b1;
        port_first_reset_done = 1'b1;
      end
    end else begin
      port_low_edges = 0;
      if (port_release_edges < 1000000)
        port_release_edges++;
    end
    judged = (!cfg_rst_n && port_low_edges >= 4) || (port_reset_acted && cfg_rst_n && port_release_edges <= 3);
    if (port_first_reset_done && $isunknown(cfg_ack))
      fail("cfg_ack unknown");
    if (judged && cfg_ack !== 1'b0)
      fail("cfg_ack high during cfg_rst_n");
    if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
      fail("cfg_rdata unknown while cfg_ack is high");
    if (cfg_rst_n && !judged && port_first_reset_done) begin
      if (cfg_ack === 1'b1 && held_ack === 1'b1 && cfg_rdata !== held_rdata)
        fail($sformatf("cfg_rdata changed from %08h to %08h while cfg_ack was high", held_rdata, cfg_rdata));
      if (cfg_ack === 1'b1 && held_ack !== 1'b1 && cfg_req !== 1'b1)
        fail("cfg_ack rose with no request");
      if (cfg_ack !== 1'b1 && held_ack === 1'b1 && cfg_req === 1'b1)
        fail("cfg_ack fell while cfg_req was still high");
      if (cfg_ack === 1'b1 && held_ack !== 1'b1 && core_in_reset && !rst_n && request_raised_time > core_reset_acted_time)
        fail("a request raised while the core was in reset was acknowledged before rst_n was released");
    end
    held_ack = cfg_ack;
    held_rdata = cfg_rdata;
  end

  // REGISTER PORT REQUESTER
  bit cfg_busy = 1'b0;
  bit port_reserved = 1'b0;

  // The requester drives its outputs 50 ps after the cfg_clk edge, as a register would, so that
  // no bench process samples them in the same time step as they change.
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed, input real late_ns = -1.0);
    int waited;
    int events;
    bit quiet;
    completed = 1'b0;
    read_data = 32'd0;
    while (cfg_busy)
      @(posedge cfg_clk);
    cfg_busy = 1'b1;
    @(posedge cfg_clk);
    while (cfg_rst_n !== 1'b1)
      @(posedge cfg_clk);
    #0.05;
    cfg_req = 1'b1;
    cfg_write = write;
    request_raised_time = $realtime;
    if (late_ns > 0.05) begin
      cfg_addr = address ^ 16'h000C;
      cfg_wdata = ~data;
      #(late_ns - 0.05);
    end
    cfg_addr = address;
    cfg_wdata = data;
    events = reset_events;
    quiet = rst_n === 1'b1 && !core_in_reset;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        #0.05;
        cfg_req = 1'b0;
        cfg_busy = 1'b0;
        return;
      end
      if (cfg_ack === 1'b1)
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("register access (write %0d) to 0x%04h: no cfg_ack after 400 cfg_clk cycles", write, address));
        cfg_busy = 1'b0;
        return;
      end
    end
    if (quiet && events == reset_events && rst_n === 1'b1 && waited > 9)
      fail($sformatf("register access to 0x%04h acknowledged %0d cfg_clk cycles after its request was sampled, over 8",
                     address, waited - 1));
    read_data = cfg_rdata;
    completed = 1'b1;
    #0.05;
    cfg_req = 1'b0;
    cfg_write = 1'(draw(2));
    cfg_addr = 16'(draw(1 << 16));
    cfg_wdata = 32'(mix64(64'(port_cycle)));
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1 || cfg_ack !== 1'b1)
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("register access to 0x%04h: cfg_ack stayed high after cfg_req fell", address));
        break;
      end
    end
    cfg_busy = 1'b0;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data, input real late_ns = -1.0);
    logic [31:0] ignored;
    bit completed;
    cfg_access(1'b1, address, data, ignored, completed, late_ns);
    if (!completed)
      fail($sformatf("register write of 0x%04h did not complete", address));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data, input real late_ns = -1.0);
    bit completed;
    cfg_access(1'b0, address, 32'(mix64(64'(address))), data, completed, late_ns);
    if (!completed)
      fail($sformatf("register read of 0x%04h did not complete", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (0x%04h) reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while (lookup_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("lookup_ready still low after %0d cycles", limit));
        return;
      end
    end
  endtask

  function automatic bit drained();
    return lookup_queue.size() == 0 && inflight.size() == 0 && current_bag.size() == 0 && noc_requests.size() == 0
           && codebook_queue.size() == 0 && entries.size() == 0 && stray_pending == 0 && miss_valid !== 1'b1
           && pool_valid !== 1'b1 && lookup_valid !== 1'b1 && fill_valid !== 1'b1;
  endfunction

  task automatic drain(input int limit = 20000);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d lookups queued, %0d in flight, %0d fills owed, %0d entries, %0d codebook writes",
                       limit, lookup_queue.size(), inflight.size(), noc_requests.size(), entries.size(), codebook_queue.size()));
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_idle_pipeline();
    while (!(lookup_queue.size() == 0 && inflight.size() == 0 && current_bag.size() == 0 && pool_valid !== 1'b1))
      @(negedge clk);
    wait_cycles(12);
  endtask

  // STIMULUS HELPERS
  function automatic logic [27:0] plain_row(input int set, input int tag);
    return {20'(tag) & 20'h3_FFFF, 8'(set)};
  endfunction

  function automatic logic [27:0] pattern_row(input int mode, input int partition, input int set, input int tag);
    return {PATTERN_MARK, 2'(mode), 2'(partition), 14'(tag), 8'(set)};
  endfunction

  function automatic logic [127:0] codes_now(input logic [3:0] table_id, input logic [27:0] row);
    return row_codes(row_key(table_id, row), version_of(row_key(table_id, row)), code_mask);
  endfunction

  function automatic int new_bag();
    next_bag = (next_bag + 1) % (1 << 15);
    return next_bag;
  endfunction

  function automatic void push_lookup(input logic [3:0] table_id, input logic [27:0] row, input int bag, input bit last,
                                      input bit probe = 1'b0, input int not_before = 0);
    lookup_item_t item;
    item.table_id = table_id;
    item.row = row;
    item.bag = 15'(bag);
    item.last = last;
    item.probe = probe;
    item.not_before = 32'(not_before);
    lookup_queue.push_back(item);
  endfunction

  function automatic int push_bag(input logic [31:0] keys[$], input int not_before = 0);
    int bag;
    bag = new_bag();
    foreach (keys[i])
      push_lookup(keys[i][31:28], keys[i][27:0], i == keys.size() - 1 ? bag : int'(draw(1 << 15)), i == keys.size() - 1, 1'b0,
                  not_before);
    return serial + lookup_queue.size() - 1;
  endfunction

  function automatic void push_write(input int slot, input int subvector, input int code, input logic [63:0] data);
    write_t write;
    write.slot = slot[0];
    write.subvector = 4'(subvector);
    write.code = 8'(code);
    write.data = data;
    write.sent = 32'd0;
    codebook_queue.push_back(write);
  endfunction

  task automatic load_codebook(input int slot, input int generation, input int special_per_1024);
    for (int s = 0; s < SUBVECTORS; s++)
      for (int c = 0; c < 256; c++)
        if ((8'(c) & ~code_mask) == 8'd0)
          push_write(slot, s, c, centroid_value(slot, s, c, generation, special_per_1024));
    drain();
  endtask

  task automatic configure_slot(input int slot, input bit valid, input logic [3:0] table_id);
    logic [31:0] value;
    value = {valid, 27'd0, table_id};
    register_write(slot == 0 ? ADDR_SLOT0 : ADDR_SLOT1, value);
    slot_valid[slot] = valid;
    slot_table[slot] = table_id;
    expect_register(slot == 0 ? ADDR_SLOT0 : ADDR_SLOT1, 32'hFFFF_FFFF, value, $sformatf("SLOT%0d", slot));
  endtask

  task automatic quiet_lookups();
    lookups_enabled = 1'b0;
    wait_cycles(16);
  endtask

  task automatic check_counters(input string when);
    logic [31:0] lookups;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] merges;
    logic [31:0] nonresident;
    logic [31:0] status;
    int resident_kept;
    drain();
    register_read(ADDR_LOOKUP_COUNT, lookups);
    register_read(ADDR_HIT_COUNT, hits);
    register_read(ADDR_MISS_COUNT, misses);
    register_read(ADDR_MERGE_COUNT, merges);
    register_read(ADDR_NONRESIDENT_COUNT, nonresident);
    register_read(ADDR_STATUS, status);
    if (int'(lookups) != model_lookups)
      fail($sformatf("%s: LOOKUP_COUNT %0d, expected %0d", when, lookups, model_lookups));
    if (int'(nonresident) != model_nonresident)
      fail($sformatf("%s: NONRESIDENT_COUNT %0d, expected %0d", when, nonresident, model_nonresident));
    if (int'(misses) != model_requests)
      fail($sformatf("%s: MISS_COUNT %0d, expected %0d miss requests", when, misses, model_requests));
    resident_kept = model_resident - model_requests;
    if (int'(hits) + int'(merges) != resident_kept)
      fail($sformatf("%s: HIT_COUNT %0d + MERGE_COUNT %0d, expected %0d", when, hits, merges, resident_kept));
    if (int'(hits) < hit_certain || int'(merges) < merge_certain)
      fail($sformatf("%s: HIT_COUNT %0d and MERGE_COUNT %0d, expected at least %0d hits and %0d merges", when, hits, merges,
                     hit_certain, merge_certain));
    if (status[0] !== stray_flag_expected)
      fail($sformatf("%s: STATUS.stray_fill %b, expected %b", when, status[0], stray_flag_expected));
    if (status[31:1] !== 31'd0)
      fail($sformatf("%s: STATUS reads %08h with no sweep running", when, status));
    $display("%s: %0d lookups, %0d hits, %0d misses, %0d merges, %0d non-resident", when, lookups, hits, misses, merges,
             nonresident);
  endtask

  task automatic read_replays(output int replays);
    logic [31:0] value;
    register_read(ADDR_REPLAY_COUNT, value);
    replays = int'(value);
  endtask

  // With twice set, a second write lands 150 cycles into the sweep, which must still end on time.
  task automatic invalidate_all(input bit twice = 1'b0);
    logic [31:0] value;
    int started;
    int acknowledged;
    int polls;
    quiet_lookups();
    port_reserved = 1'b1;
    advance_epoch();
    started = cycle;
    register_write(ADDR_CONTROL, 32'h0000_0001);
    acknowledged = cycle;
    sweep_check = 1'b1;
    wait_cycles(2);
    sweep_check = 1'b0;
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL right after the invalidate write");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFE, 32'h2, "STATUS during the invalidate sweep");
    if (twice) begin
      while (cycle < acknowledged + 150)
        @(negedge clk);
      advance_epoch();
      register_write(ADDR_CONTROL, 32'h0000_0001);
    end
    polls = 0;
    do begin
      register_read(ADDR_CONTROL, value);
      polls++;
      if (polls > 40) begin
        fail("CONTROL.invalidate still reads 1 after 40 reads");
        break;
      end
      if (value[31:1] !== 31'd0)
        fail($sformatf("CONTROL reads %08h", value));
    end while (value[0] !== 1'b0);
    if (cycle - started < SWEEP_CYCLES)
      fail($sformatf("the invalidate sweep ended %0d cycles after the write began, under %0d", cycle - started, SWEEP_CYCLES));
    $display("invalidate (written twice %0d): CONTROL read 0 again %0d cycles after the write was acknowledged", twice,
             cycle - acknowledged);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFE, 32'h0, "STATUS once CONTROL reads 0 after an invalidate");
    if (twice && cycle > acknowledged + SWEEP_CYCLES + 124)
      fail($sformatf("a second invalidate write during the sweep kept CONTROL at 1 until %0d cycles after the first",
                     cycle - acknowledged));
    port_reserved = 1'b0;
    lookups_enabled = 1'b1;
  endtask

  task automatic bring_up(input logic [7:0] mask);
    int core_cycles;
    int port_cycles;
    code_mask = mask;
    core_cycles = between(CORE_RESET_CYCLES, 12);
    port_cycles = between(PORT_RESET_CYCLES, 6);
    fork
      begin
        #(core_cycles * period_ns + 0.3);
        away_from_edges();
        rst_n = 1'b1;
      end
      begin
        #(port_cycles * cfg_period_ns + 0.7);
        away_from_edges();
        cfg_rst_n = 1'b1;
      end
    join
    wait_ready(SWEEP_CYCLES + 64);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
  endtask

  task automatic check_reset_values();
    expect_register(ADDR_SLOT0, 32'hFFFF_FFFF, 32'd0, "SLOT0 after reset");
    expect_register(ADDR_SLOT1, 32'hFFFF_FFFF, 32'd0, "SLOT1 after reset");
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL after reset");
    expect_register(ADDR_LOOKUP_COUNT, 32'hFFFF_FFFF, 32'd0, "LOOKUP_COUNT after reset");
    expect_register(ADDR_HIT_COUNT, 32'hFFFF_FFFF, 32'd0, "HIT_COUNT after reset");
    expect_register(ADDR_MISS_COUNT, 32'hFFFF_FFFF, 32'd0, "MISS_COUNT after reset");
    expect_register(ADDR_MERGE_COUNT, 32'hFFFF_FFFF, 32'd0, "MERGE_COUNT after reset");
    expect_register(ADDR_REPLAY_COUNT, 32'hFFFF_FFFF, 32'd0, "REPLAY_COUNT after reset");
    expect_register(ADDR_NONRESIDENT_COUNT, 32'hFFFF_FFFF, 32'd0, "NONRESIDENT_COUNT after reset");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFD, 32'd0, "STATUS after reset");
  endtask

  // Resets change at least 30 ps away from every clock edge, so that no bench process samples
  // them in the time step where they change.
  real last_clk_edge = 0.0;
  real last_cfg_edge = 0.0;

  always @(clk)
    last_clk_edge = $realtime;

  always @(cfg_clk)
    last_cfg_edge = $realtime;

  task automatic away_from_edges();
    real since_clk;
    real since_cfg;
    for (int step = 0; step < 400; step++) begin
      since_clk = $realtime - last_clk_edge;
      since_cfg = $realtime - last_cfg_edge;
      if (since_clk > 0.03 && since_clk < period_ns / 2.0 - 0.03 && since_cfg > 0.03 && since_cfg < cfg_period_ns / 2.0 - 0.03)
        return;
      #0.01;
    end
  endtask

  // Asynchronous assertion, held for the given number of periods of its own clock.
  task automatic pulse_core_reset(input int cycles);
    away_from_edges();
    rst_n = 1'b0;
    #(cycles * period_ns);
    away_from_edges();
    rst_n = 1'b1;
  endtask

  task automatic pulse_port_reset(input int cycles);
    away_from_edges();
    cfg_rst_n = 1'b0;
    #(cycles * cfg_period_ns);
    away_from_edges();
    cfg_rst_n = 1'b1;
  endtask

  // ARITHMETIC SELF-TEST
  logic [31:0] vector_words [0:255];

  task automatic check_arithmetic_model();
    int count;
    logic [31:0] result;
    for (int i = 0; i < 256; i++)
      vector_words[i] = 32'd0;
    $readmemh("tests/cases/fp32_add.hex", vector_words);
    count = int'(vector_words[0]);
    if (count == 0)
      fail("bench: tests/cases/fp32_add.hex holds no vectors");
    for (int i = 0; i < count; i++) begin
      result = fp32_add(vector_words[1 + 3*i], vector_words[2 + 3*i]);
      if (result !== vector_words[3 + 3*i])
        fail($sformatf("bench: model FP32 sum %08h + %08h gives %08h, the vector says %08h", vector_words[1 + 3*i],
                       vector_words[2 + 3*i], result, vector_words[3 + 3*i]));
      result = fp32_add(vector_words[2 + 3*i], vector_words[1 + 3*i]);
      if (result !== vector_words[3 + 3*i])
        fail($sformatf("bench: model FP32 sum %08h + %08h gives %08h, the vector says %08h", vector_words[2 + 3*i],
                       vector_words[1 + 3*i], result, vector_words[3 + 3*i]));
    end
    for (int i = 0; i < 256; i++)
      vector_words[i] = 32'd0;
    $readmemh("tests/cases/bf16_round.hex", vector_words);
    count = int'(vector_words[0]);
    if (count == 0)
      fail("bench: tests/cases/bf16_round.hex holds no vectors");
    for (int i = 0; i < count; i++)
      if ({16'd0, fp32_to_bf16(vector_words[1 + 2*i])} !== vector_words[2 + 2*i])
        fail($sformatf("bench: model BF16 rounding of %08h gives %04h, the vector says %04h", vector_words[1 + 2*i],
                       fp32_to_bf16(vector_words[1 + 2*i]), vector_words[2 + 2*i][15:0]));
  endtask

  `include "embedding_cache_tests.svh"
  `include "embedding_cache_model_cases.svh"

  // MAIN
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.001;
    check_arithmetic_model();
    case (test_name)
      "workload": run_workload();
      "review_cache": run_review_cache();
      "review_ports": run_review_ports();
      "resets": run_resets();
      "random": run_random();
      "model_cases": run_model_cases();
      "fill_window": run_fill_window();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    rmw_report(test_name == "fill_window");
    if (errors == 0) begin
      $display("bench: %0d cycles, %0d bags and %0d rows pooled", cycle, bags_pooled, rows_pooled);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
