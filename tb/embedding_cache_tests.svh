  // SHARED STEPS
  function automatic void shuffle(ref logic [31:0] keys[$]);
    logic [31:0] swap;
    int other;
    for (int i = keys.size() - 1; i > 0; i--) begin
      other = int'(draw(i + 1));
      swap = keys[i];
      keys[i] = keys[other];
      keys[other] = swap;
    end
  endfunction

  function automatic logic [31:0] pick(ref logic [31:0] keys[$]);
    return keys[draw(keys.size())];
  endfunction

  function automatic void push_keys(input logic [31:0] first, input logic [31:0] second = 32'd0, input logic [31:0] third = 32'd0);
    logic [31:0] keys[$];
    keys.push_back(first);
    if (second != 32'd0)
      keys.push_back(second);
    if (third != 32'd0)
      keys.push_back(third);
    void'(push_bag(keys));
  endfunction

  task automatic push_bags_of(ref logic [31:0] keys[$], input int size);
    logic [31:0] bag_keys[$];
    foreach (keys[i]) begin
      bag_keys.push_back(keys[i]);
      if (bag_keys.size() == size || i == keys.size() - 1) begin
        void'(push_bag(bag_keys));
        bag_keys.delete();
      end
    end
  endtask

  // lookup_ready must stay low while a lookup is offered.
  task automatic expect_stall(input int cycles, input string why);
    push_lookup(4'd15, 28'h000_0099, new_bag(), 1'b1);
    repeat (cycles) begin
      @(negedge clk);
      if (lookup_ready !== 1'b0)
        fail($sformatf("lookup_ready high with %s", why));
    end
  endtask

  task automatic wait_requests(input int target, input int limit);
    int waited;
    waited = 0;
    while (model_requests < target) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d miss requests seen, %0d expected", model_requests, target));
        return;
      end
    end
  endtask

  task automatic restore_after_core_reset(input logic [3:0] table0, input logic [3:0] table1);
    wait_ready(SWEEP_CYCLES + 64);
    while (codebook_queue.size() > 0)
      @(negedge clk);
    quiet_lookups();
    configure_slot(0, 1'b1, table0);
    configure_slot(1, 1'b1, table1);
    lookups_enabled = 1'b1;
  endtask

  // WORKLOAD
  // Every row used is first brought into the cache by misses. The sustained run then pools bags
  // of 8 to 32 uniformly random cached rows with pool_ready held high, and one-row probe bags
  // with no bank conflict, issued to an idle pipeline, give the hit latency.
  task automatic run_workload();
    logic [31:0] rows[$];
    logic [31:0] probes[$];
    logic [31:0] warm[$];
    logic [31:0] bag_keys[$];
    int measured;
    int cycles;
    int rate;
    bring_up(8'hFF);
    check_reset_values();
    configure_slot(0, 1'b1, 4'd1);
    load_codebook(0, 1, 0);

    // WARM-UP
    for (int i = 0; i < 512; i++)
      rows.push_back(row_key(4'd1, plain_row(i % 256, 16'h0123 + i / 256)));
    for (int k = 0; k < 8; k++) begin
      probes.push_back(row_key(4'd1, pattern_row(0, 0, 32 * k + 5, 100 + k)));
      if (!spread_row(codes_now(4'd1, probes[k][27:0])))
        fail("bench: a probe row has a bank conflict");
    end
    warm = rows;
    foreach (probes[k])
      warm.push_back(probes[k]);
    shuffle(warm);
    fill_latency_min = 20;
    fill_latency_max = 60;
    push_bags_of(warm, 16);
    drain(40000);

    // SUSTAINED RATE
    foreach (probes[k])
      rows.push_back(probes[k]);
    window_first_sequence = serial;
    measured = 0;
    while (measured < 2400) begin
      bag_keys.delete();
      repeat (between(8, 32))
        bag_keys.push_back(pick(rows));
      window_last_sequence = push_bag(bag_keys);
      measured += bag_keys.size();
    end
    drain(40000);
    cycles = window_end_edge - window_start_edge;
    if (window_rows != measured || cycles <= 0)
      fail($sformatf("bench: rate window holds %0d of %0d rows over %0d cycles", window_rows, measured, cycles));
    rate = cycles > 0 ? window_rows * 1000 / cycles : 0;
    $display("sustained run: %0d rows in %0d cycles (edges %0d to %0d)", window_rows, cycles, window_start_edge, window_end_edge);

    // HIT LATENCY
    foreach (probes[k]) begin
      wait_idle_pipeline();
      push_lookup(4'd1, probes[k][27:0], new_bag(), 1'b1, 1'b1);
    end
    drain();
    if (probe_count != probes.size())
      fail($sformatf("bench: %0d of %0d probes measured", probe_count, probes.size()));
    check_counters("workload");
    $display("FIGURE rows_per_kcycle %0d", rate);
    $display("FIGURE hit_latency_cycles %0d", probe_latency_max);
  endtask

  // REVIEW CASES ON THE CACHE
  task automatic run_review_cache();
    bring_up(8'h3F);
    configure_slot(0, 1'b1, 4'd3);
    configure_slot(1, 1'b1, 4'd9);
    load_codebook(0, 1, 0);
    load_codebook(1, 1, 0);
    fill_latency_min = 24;
    fill_latency_max = 40;
    case_miss_before_hits();
    case_equal_tags();
    case_invalidate_outstanding();
    case_hits_around_fill();
    case_partition_backpressure();
    case_bag_arithmetic();
    check_counters("review_cache");
  endtask

  // R1: a miss closing one bag, then hits of the next bags back to back.
  task automatic case_miss_before_hits();
    logic [31:0] hits[$];
    logic [31:0] miss;
    logic [31:0] bag_keys[$];
    for (int i = 0; i < 8; i++)
      hits.push_back(row_key(4'd3, plain_row(1 + i, 16'h0200)));
    void'(push_bag(hits));
    drain();
    for (int trial = 0; trial < 4; trial++) begin
      miss = row_key(4'd3, plain_row(10 + trial, 16'h0300));
      bag_keys.delete();
      if (trial % 2 == 1)
        bag_keys.push_back(hits[trial]);
      bag_keys.push_back(miss);
      void'(push_bag(bag_keys));
      bag_keys.delete();
      bag_keys.push_back(hits[(trial + 1) % 8]);
      bag_keys.push_back(hits[(trial + 2) % 8]);
      bag_keys.push_back(hits[(trial + 3) % 8]);
      void'(push_bag(bag_keys));
      bag_keys.delete();
      bag_keys.push_back(hits[(trial + 4) % 8]);
      void'(push_bag(bag_keys));
      drain();
    end
    $display("R1 done: miss then hits across bag boundaries");
  endtask

  // R4: equal tags in different sets, and one row number in two tables, all in flight together.
  task automatic case_equal_tags();
    logic [31:0] keys[$];
    keys.push_back(row_key(4'd3, 28'h000_0101));
    keys.push_back(row_key(4'd3, 28'h000_0102));
    keys.push_back(row_key(4'd3, 28'h000_0103));
    keys.push_back(row_key(4'd9, 28'h000_0103));
    void'(push_bag(keys));
    void'(push_bag(keys));
    drain();
    void'(push_bag(keys));
    drain();
    $display("R4 done: equal tags and equal rows of two tables missed separately");
  endtask

  // R8: invalidate-all with 16 misses outstanding, then the rows change and are looked up again.
  task automatic case_invalidate_outstanding();
    logic [31:0] keys[$];
    logic [31:0] one[$];
    int target;
    for (int i = 0; i < MERGE_ENTRIES; i++)
      keys.push_back(row_key(4'd3, plain_row(64 + i, 16'h0400)));
    target = model_requests + MERGE_ENTRIES;
    fill_hold = 1'b1;
    foreach (keys[i]) begin
      one.delete();
      one.push_back(keys[i]);
      void'(push_bag(one));
    end
    wait_requests(target, 2000);
    expect_stall(32, "16 merge entries in use");
    invalidate_all();
    foreach (keys[i])
      version[keys[i]] = version_of(keys[i]) + 1;
    foreach (keys[i]) begin
      one.delete();
      one.push_back(keys[i]);
      void'(push_bag(one));
    end
    wait_cycles(60);
    fill_hold = 1'b0;
    drain();
    push_bags_of(keys, 4);
    drain();
    $display("R8 done: lookups after the invalidate received the new rows");
  endtask

  // R9: one-row hits accepted in the cycles around a fill, in the fill's set and in another set.
  task automatic case_hits_around_fill();
    logic [31:0] hits[$];
    logic [31:0] one[$];
    int miss_last;
    int hit_last;
    int release_edge;
    int hit_edge;
    int first_beat;
    int bound;
    int latency;
    for (int trial = 0; trial < 12; trial++)
      hits.push_back(row_key(4'd3, pattern_row(0, 0, trial % 2 == 0 ? 100 + trial : 150 + trial, 16 + trial)));
    push_bags_of(hits, 1);
    drain();
    fill_latency_min = 0;
    fill_latency_max = 0;
    for (int trial = 0; trial < 12; trial++) begin
      int offset;
      offset = trial - 3;
      wait_idle_pipeline();
      fill_hold = 1'b1;
      one.delete();
      one.push_back(row_key(4'd3, plain_row(100 + trial, 16'h0500)));
      miss_last = push_bag(one);
      wait_requests(model_requests + 1, 500);
      wait_cycles(6);
      release_edge = cycle + 4;
      fill_not_before = release_edge;
      fill_hold = 1'b0;
      hit_last = serial + lookup_queue.size();
      push_lookup(hits[trial][31:28], hits[trial][27:0], new_bag(), 1'b1, 1'b0, release_edge + offset);
      drain();
      hit_edge = accepted_edge[hit_last];
      first_beat = bag_first_beat[hit_last];
      bound = hit_edge + 12;
      if (bag_last_beat[miss_last] + 1 > bound)
        bound = bag_last_beat[miss_last] + 1;
      latency = first_beat - ((hit_edge > bag_last_beat[miss_last] - 11) ? hit_edge : bag_last_beat[miss_last] - 11) - 4;
      $display("R9 trial %0d: fill at edge %0d, hit accepted %0d cycles after it, beat 0 at edge %0d (bound %0d), latency %0d",
               trial, last_row_fill_edge, hit_edge - last_row_fill_edge, first_beat, bound, latency);
      if (first_beat > bound)
        fail($sformatf("R9: hit accepted %0d cycles from a fill left at edge %0d, after the bound %0d", hit_edge - last_row_fill_edge,
                       first_beat, bound));
      if (latency > 9)
        fail($sformatf("R9: hit latency %0d cycles next to a fill", latency));
    end
    fill_latency_min = 24;
    fill_latency_max = 40;
  endtask

  // A miss at the queue head with hits queued behind it, on rows whose codes collide on banks, so
  // that one partition runs out of credits while the queue drains.
  task automatic case_partition_backpressure();
    logic [31:0] crowded[$];
    logic [31:0] bag_keys[$];
    for (int i = 0; i < 14; i++)
      crowded.push_back(row_key(4'd3, pattern_row(i % 4 == 0 ? 3 : 1, i % 4, 180 + i, 32 + i)));
    void'(push_bag(crowded));
    drain();
    for (int round = 0; round < 4; round++) begin
      fill_latency_min = 40;
      fill_latency_max = 40;
      pool_ready_per_256 = round % 2 == 0 ? 256 : 96;
      bag_keys.delete();
      bag_keys.push_back(row_key(4'd3, plain_row(200 + round, 16'h0600)));
      for (int i = 0; i < 6; i++)
        bag_keys.push_back(crowded[(i + round) % 14]);
      void'(push_bag(bag_keys));
      bag_keys.delete();
      for (int i = 6; i < 10; i++)
        bag_keys.push_back(crowded[(i + round) % 14]);
      void'(push_bag(bag_keys));
      bag_keys.delete();
      for (int i = 10; i < 14; i++)
        bag_keys.push_back(crowded[(i + round) % 14]);
      void'(push_bag(bag_keys));
      drain();
    end
    fill_latency_min = 24;
    fill_latency_max = 40;
    pool_ready_per_256 = 256;
    $display("partition backpressure done");
  endtask

  // Three rows of slot 1 carry the centroids of tests/cases/bag_arithmetic.hex and are pooled in
  // several orders. The lines are rotated through the 64 dimensions, so that every case passes
  // through every pooling adder of every partition.
  task automatic case_bag_arithmetic();
    logic [31:0] rows [0:2];
    logic [127:0] codes [0:2];
    logic [63:0] value;
    logic [31:0] candidate;
    logic [127:0] candidate_codes;
    bit distinct;
    int found;
    for (int i = 0; i < 256; i++)
      vector_words[i] = 32'd0;
    $readmemh("tests/cases/bag_arithmetic.hex", vector_words);
    if (vector_words[0] != 32'd64)
      fail("bench: tests/cases/bag_arithmetic.hex does not hold 64 lines");

    // ROWS WITH DISTINCT CODES
    found = 0;
    for (int tag = 0; tag < 400 && found < 3; tag++) begin
      candidate = row_key(4'd9, plain_row(220 + found, 16'h0700 + tag));
      candidate_codes = codes_now(4'd9, candidate[27:0]);
      distinct = 1'b1;
      for (int r = 0; r < found; r++)
        for (int s = 0; s < SUBVECTORS; s++)
          if (code_of(codes[r], s) == code_of(candidate_codes, s))
            distinct = 1'b0;
      if (distinct) begin
        rows[found] = candidate;
        codes[found] = candidate_codes;
        found++;
      end
    end
    if (found < 3)
      fail("bench: no three rows with distinct codes for the arithmetic case");

    for (int rotation = 0; rotation < 64; rotation++) begin
      for (int r = 0; r < 3; r++)
        for (int s = 0; s < SUBVECTORS; s++) begin
          for (int d = 0; d < 4; d++)
            value[16*d +: 16] = vector_words[1 + 3 * ((4 * s + d + rotation) % 64) + r][15:0];
          push_write(1, s, code_of(codes[r], s), value);
        end
      drain();
      push_keys(rows[0], rows[1]);
      push_keys(rows[0], rows[1], rows[2]);
      push_keys(rows[2], rows[1], rows[0]);
      if (rotation % 16 == 0) begin
        push_keys(rows[1], rows[0]);
        push_keys(rows[0], rows[0], rows[1]);
        push_keys(rows[1]);
        push_keys(rows[0], row_key(4'd7, 28'h000_0001), rows[1]);
        push_keys(row_key(4'd7, 28'h000_0002), row_key(4'd12, 28'h000_0003));
      end
    end
    drain();
    $display("bag arithmetic done");
  endtask

  // R9 FILL WINDOW
  // Each trial holds the fill of one miss and offers a burst of one-row lookups whose first starts
  // at edge F-1 to F+4 of that fill, in turn a cached row of the fill's set, the filled row and a
  // cached row of another set. The set keeps a free way, so the fill evicts nothing.
  task automatic run_fill_window();
    logic [31:0] same_set;
    logic [31:0] other_set;
    logic [31:0] filled;
    logic [31:0] burst[$];
    logic [31:0] one[$];
    int set;
    int start;
    int release_edge;
    bring_up(8'h3F);
    configure_slot(0, 1'b1, 4'd5);
    load_codebook(0, 1, 0);
    for (int trial = 0; trial < 18; trial++) begin
      set = 40 + 9 * trial;
      same_set = row_key(4'd5, plain_row(set, 16'h0A00 + trial));
      other_set = row_key(4'd5, plain_row(set ^ 8'h80, 16'h0B00 + trial));
      filled = row_key(4'd5, plain_row(set, 16'h0C00 + trial));
      burst.delete();
      burst.push_back(same_set);
      burst.push_back(other_set);
      push_bags_of(burst, 1);
      drain();

      // HELD FILL
      start = trial % 6 + RMW_FIRST;
      burst.delete();
      case (trial / 6)
        0: burst = '{same_set, filled, other_set, same_set};
        1: burst = '{filled, same_set, other_set, filled};
        default: burst = '{other_set, same_set, filled, other_set};
      endcase
      wait_idle_pipeline();
      fill_latency_min = 0;
      fill_latency_max = 0;
      fill_hold = 1'b1;
      one.delete();
      one.push_back(filled);
      void'(push_bag(one));
      wait_requests(model_requests + 1, 500);
      wait_cycles(6);

      // BURST
      // The fill is driven after edge release_edge and transferred at the next edge, F. A lookup
      // queued with not_before N is first offered at edge N+1, so the burst starts at F+start.
      release_edge = cycle + 4;
      fill_not_before = release_edge;
      fill_hold = 1'b0;
      foreach (burst[k])
        push_lookup(burst[k][31:28], burst[k][27:0], new_bag(), 1'b1, 1'b0, release_edge + start);
      rmw_wait(400);
      drain();
      if (last_row_fill_edge != release_edge + 1)
        fail($sformatf("bench: the fill of trial %0d was transferred at edge %0d, not %0d", trial, last_row_fill_edge,
                       release_edge + 1));
    end
    fill_latency_min = 8;
    fill_latency_max = 24;
    check_counters("fill_window");
  endtask

  // Every lookup placed in a fill window must have returned within the limit.
  task automatic rmw_wait(input int limit);
    int waited;
    int offset;
    waited = 0;
    while (lookup_queue.size() > 0 || rmw_pending() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        foreach (rmw_lookups[i])
          if (rmw_lookups[i].placed) begin
            offset = int'(rmw_lookups[i].offered) - int'(rmw_lookups[i].fill_edge);
            fail($sformatf("R9 assertion: lookup %0d of %s offered at %s of the fill at edge %0d returned %0d of 4 beats in %0d cycles",
                           rmw_lookups[i].serial, key_text(rmw_lookups[i].key), rmw_offset_text(offset),
                           rmw_lookups[i].fill_edge, rmw_lookups[i].beats, limit));
          end
        if (lookup_queue.size() > 0)
          fail($sformatf("bench: %0d lookups still queued after %0d cycles", lookup_queue.size(), limit));
        return;
      end
    end
  endtask

  // REVIEW CASES ON THE PORTS
  task automatic run_review_ports();
    bring_up(8'h3F);
    check_reset_values();
    configure_slot(0, 1'b1, 4'd4);
    load_codebook(0, 1, 0);
    fill_latency_min = 10;
    fill_latency_max = 30;
    case_replay_count();
    case_late_register_port();
    case_codebook_race();
    case_reset_outstanding();
    check_counters("review_ports");
  endtask

  // R5: rows alone in the pipeline, so every replay is predicted from their codes.
  task automatic case_replay_count();
    logic [31:0] rows[$];
    logic [31:0] one[$];
    int expected;
    int seen;
    rows.push_back(row_key(4'd4, pattern_row(0, 0, 1, 1)));
    for (int p = 0; p < PARTITIONS; p++)
      rows.push_back(row_key(4'd4, pattern_row(1, p, 2 + p, 2)));
    rows.push_back(row_key(4'd4, pattern_row(2, 0, 6, 3)));
    rows.push_back(row_key(4'd4, pattern_row(3, 0, 7, 4)));
    rows.push_back(row_key(4'd4, pattern_row(3, 0, 8, 5)));
    for (int i = 0; i < 4; i++)
      rows.push_back(row_key(4'd4, plain_row(9 + i, 16'h0040)));
    push_bags_of(rows, 1);
    drain();
    read_replays(expected);
    foreach (rows[i]) begin
      wait_idle_pipeline();
      one.delete();
      one.push_back(rows[i]);
      void'(push_bag(one));
      drain();
      expected += isolated_replays(codes_now(rows[i][31:28], rows[i][27:0]));
      read_replays(seen);
      if (seen != expected)
        fail($sformatf("R5: REPLAY_COUNT %0d after row %s alone, expected %0d (codes %032h)", seen, key_text(rows[i]), expected,
                       codes_now(rows[i][31:28], rows[i][27:0])));
    end
    $display("R5 done: REPLAY_COUNT %0d as predicted", expected);
  endtask

  // Register writes whose address and data arrive up to 2.5 ns after the edge that raises cfg_req.
  task automatic case_late_register_port();
    logic [15:0] unmapped[$] = '{16'h0040, 16'h0014, 16'h0018, 16'h001C, 16'h0038, 16'hFFFC, 16'h1004, 16'h8020, 16'h0005,
                                 16'h0022};
    logic [31:0] value;
    logic [15:0] target;
    real late;
    quiet_lookups();
    for (int i = 0; i < 16; i++) begin
      late = 0.1 + 0.16 * i;
      value = {1'(draw(2)), 27'(mix64(64'(i))), 4'(draw(16))};
      case (i % 4)
        0: target = ADDR_SLOT0;
        1: target = ADDR_SLOT1;
        2: target = 16'h0040;
        default: target = ADDR_SLOT1;
      endcase
      register_write(target, value, late);
      if (target == ADDR_SLOT0) begin
        slot_valid[0] = value[31];
        slot_table[0] = value[3:0];
      end else if (target == ADDR_SLOT1) begin
        slot_valid[1] = value[31];
        slot_table[1] = value[3:0];
      end
      expect_register(ADDR_SLOT0, 32'hFFFF_FFFF, {slot_valid[0], 27'd0, slot_table[0]}, "SLOT0 after a late write");
      expect_register(ADDR_SLOT1, 32'hFFFF_FFFF, {slot_valid[1], 27'd0, slot_table[1]}, "SLOT1 after a late write");
      register_read(ADDR_ID, value, late);
      if (value !== ID_VALUE)
        fail($sformatf("ID read with a late address gives %08h", value));
    end

    // REGISTER MAP
    // Unmapped addresses include aliases of mapped ones in the upper address bits and addresses
    // that are not a multiple of 4. Read-only registers ignore writes.
    register_write(16'h1004, 32'h8000_0007);
    register_write(16'h0005, 32'h8000_0007);
    register_write(ADDR_ID, 32'h0);
    register_write(ADDR_LOOKUP_COUNT, 32'h1234_5678);
    register_write(ADDR_REPLAY_COUNT, 32'h1234_5678);
    expect_register(ADDR_SLOT0, 32'hFFFF_FFFF, {slot_valid[0], 27'd0, slot_table[0]}, "SLOT0 after writes to its aliases");
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_register(ADDR_LOOKUP_COUNT, 32'hFFFF_FFFF, 32'(model_lookups), "LOOKUP_COUNT after a write");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'hFFFF_FFFF, 32'd0, $sformatf("unmapped 0x%04h", unmapped[i]));
    configure_slot(0, 1'b1, 4'd4);
    configure_slot(1, 1'b0, 4'd0);
    lookups_enabled = 1'b1;
    $display("late register port done");
  endtask

  // Codebook writes against one-row lookups of the written entry and of another word of its bank.
  task automatic case_codebook_race();
    logic [31:0] rows[$];
    logic [127:0] codes;
    int subvector;
    int code;
    int neighbour;
    int release_edge;
    int last;
    for (int trial = 0; trial < 8; trial++)
      rows.push_back(row_key(4'd4, pattern_row(0, 0, 230 + trial, 48 + trial)));
    push_bags_of(rows, 1);
    drain();
    for (int trial = 0; trial < 8; trial++) begin
      int offset;
      offset = trial - 4;
      codes = codes_now(4'd4, rows[trial][27:0]);
      subvector = (5 * trial) % SUBVECTORS;
      code = int'(code_of(codes, subvector));
      neighbour = (subvector & 12) | ((subvector + 1) & 3);
      wait_idle_pipeline();
      release_edge = cycle + 4;
      codebook_not_before = release_edge;
      push_write(0, neighbour, (code & 15) | ((code & 16) ^ 16), centroid_value(0, neighbour, code ^ 16, 300 + trial, 0));
      push_write(0, subvector, code, centroid_value(0, subvector, code, 200 + trial, 0));
      last = serial + lookup_queue.size();
      push_lookup(4'd4, rows[trial][27:0], new_bag(), 1'b1, 1'b0, release_edge + offset);
      drain();
      $display("codebook race trial %0d: write of subvector %0d code %0d at edge %0d, lookup at edge %0d", trial, subvector,
               code, last_codebook_edge, accepted_edge[last]);
    end
    $display("codebook race done");
  endtask

  // R6: rst_n with 16 misses outstanding. The link is reset with it, so a fill that arrives
  // afterwards is a stray.
  task automatic case_reset_outstanding();
    logic [31:0] keys[$];
    logic [31:0] one[$];
    logic [31:0] value;
    int target;
    for (int i = 0; i < MERGE_ENTRIES; i++)
      keys.push_back(row_key(4'd4, plain_row(100 + i, 16'h0800)));
    target = model_requests + MERGE_ENTRIES;
    fill_hold = 1'b1;
    push_bags_of(keys, 1);
    wait_requests(target, 2000);
    expect_stall(32, "16 merge entries in use");
    #(draw(900) / 1000.0);
    pulse_core_reset(CORE_RESET_CYCLES);
    fill_hold = 1'b0;
    stray_pending = 1;
    one.delete();
    one.push_back(row_key(4'd15, 28'h000_0042));
    void'(push_bag(one));
    register_read(ADDR_STATUS, value);
    if (value !== 32'h2)
      fail($sformatf("R6: STATUS reads %08h in the tag sweep after rst_n, expected sweep_busy alone", value));
    wait_ready(SWEEP_CYCLES + 64);
    drain();
    expect_register(ADDR_STATUS, 32'h1, 32'h1, "STATUS.stray_fill after a fill with no miss outstanding");
    configure_slot(0, 1'b1, 4'd4);
    push_bags_of(keys, 4);
    drain();
    register_write(ADDR_STATUS, 32'h0000_0001);
    stray_flag_expected = 1'b0;
    expect_register(ADDR_STATUS, 32'h1, 32'h0, "STATUS.stray_fill after writing 1");
    $display("R6 done: no fill owed after rst_n, stray fill dropped and flagged");
  endtask

  // RESETS
  bit traffic_on = 1'b0;
  logic [31:0] traffic_keys[$];

  task automatic background_traffic();
    logic [31:0] bag_keys[$];
    while (traffic_on) begin
      if (lookups_enabled && lookup_queue.size() < 8 && rst_n) begin
        bag_keys.delete();
        repeat (between(1, 6))
          bag_keys.push_back(pick(traffic_keys));
        void'(push_bag(bag_keys));
      end
      wait_cycles(1);
    end
  endtask

  task automatic apply_reset(input int kind);
    case (kind)
      0: pulse_core_reset(CORE_RESET_CYCLES);
      1: pulse_port_reset(PORT_RESET_CYCLES);
      default:
        fork
          pulse_core_reset(CORE_RESET_CYCLES);
          pulse_port_reset(PORT_RESET_CYCLES);
        join
    endcase
  endtask

  // An access on each port in the first cycle after the reset ends.
  task automatic first_access_after(input int kind);
    logic [31:0] one[$];
    logic [31:0] value;
    if (kind != 1) begin
      one.push_back(row_key(4'd15, 28'(draw(1 << 20))));
      void'(push_bag(one));
    end
    register_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("first register read after reset %0d gives ID %08h", kind, value));
    if (kind != 1)
      restore_after_core_reset(4'd2, 4'd5);
    else
      expect_register(ADDR_SLOT0, 32'hFFFF_FFFF, {slot_valid[0], 27'd0, slot_table[0]}, "SLOT0 after cfg_rst_n alone");
  endtask

  task automatic reset_in_traffic(input int kind);
    wait_cycles(between(40, 120));
    #(draw(1000) / 1000.0 * period_ns);
    apply_reset(kind);
    first_access_after(kind);
    $display("reset %0d in traffic done at cycle %0d", kind, cycle);
  endtask

  // A reset asserted in cfg_clk cycle 'offset' of a register write or read.
  task automatic reset_during_transfer(input int kind, input int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] count_before;
    bit write;
    bit completed;
    write = offset % 2 == 0;
    quiet_lookups();
    register_read(ADDR_LOOKUP_COUNT, count_before);
    old_value = {slot_valid[1], 27'd0, slot_table[1]};
    new_value = {1'b1, 27'd0, slot_table[1] == 4'd5 ? 4'd6 : 4'd5};
    fork
      cfg_access(write, write ? ADDR_SLOT1 : ADDR_LOOKUP_COUNT, new_value, value, completed);
      begin
        repeat (offset + 1)
          @(posedge cfg_clk);
        #(draw(4500) / 1000.0);
        apply_reset(kind);
        if (kind != 1)
          one_lookup_after_reset();
      end
    join
    if (kind == 0 && !completed)
      fail($sformatf("register access (write %0d) interrupted by rst_n alone in cycle %0d did not complete", write, offset));
    if (!write && completed && value !== count_before && value !== 32'd0)
      fail($sformatf("LOOKUP_COUNT read across reset %0d in cycle %0d gives %0d, expected %0d or 0", kind, offset, value, count_before));
    register_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("first register read after reset %0d in cycle %0d gives ID %08h", kind, offset, value));
    register_read(ADDR_SLOT1, value);
    if (write) begin
      if (kind == 1 && value !== old_value && value !== new_value)
        fail($sformatf("SLOT1 after cfg_rst_n in cycle %0d of a write reads %08h, expected %08h or %08h", offset, value, old_value, new_value));
      if (kind != 1 && value !== 32'd0 && value !== new_value)
        fail($sformatf("SLOT1 after reset %0d in cycle %0d of a write reads %08h, expected 0 or %08h", kind, offset, value, new_value));
    end else if (kind == 1 && value !== old_value) begin
      fail($sformatf("SLOT1 after cfg_rst_n alone reads %08h, expected %08h", value, old_value));
    end
    slot_valid[1] = value[31];
    slot_table[1] = value[3:0];
    if (kind != 1) begin
      restore_after_core_reset(4'd2, 4'd5);
    end else begin
      configure_slot(1, 1'b1, 4'd5);
      lookups_enabled = 1'b1;
    end
  endtask

  task automatic one_lookup_after_reset();
    logic [31:0] one[$];
    one.push_back(row_key(4'd15, 28'h000_0077));
    void'(push_bag(one));
  endtask

  // A request raised while rst_n holds the core in reset waits for the release.
  task automatic request_during_core_reset();
    logic [31:0] value;
    quiet_lookups();
    fork
      pulse_core_reset(40);
      begin
        repeat (2)
          @(posedge cfg_clk);
        register_read(ADDR_ID, value);
        if (value !== ID_VALUE)
          fail($sformatf("register read raised during rst_n gives %08h", value));
        if (rst_n !== 1'b1)
          fail("register read raised during rst_n completed before the release");
      end
    join
    restore_after_core_reset(4'd2, 4'd5);
  endtask

  bit scrambling = 1'b0;

  // A random start state is made by unchecked lookups, stray fills, codebook writes and register
  // writes, and then both resets are asserted together at their minimum length.
  task automatic scramble_then_reset();
    logic [31:0] bag_keys[$];
    logic [31:0] ignored;
    bit completed;
    model_active = 1'b0;
    for (int b = 0; b < 16; b++) begin
      bag_keys.delete();
      repeat (between(1, 5))
        bag_keys.push_back(row_key(4'(draw(16)), 28'(draw(1 << 28))));
      void'(push_bag(bag_keys));
    end
    for (int i = 0; i < 48; i++)
      push_write(int'(draw(2)), int'(draw(SUBVECTORS)), int'(draw(256)), mix64(64'(i) ^ 64'(seed) << 32));
    stray_pending = 4;
    miss_ready_per_256 = 128;
    pool_ready_per_256 = 128;
    scrambling = 1'b1;
    fork
      for (int i = 0; i < 6 && scrambling; i++)
        cfg_access(1'b1, 16'(4 * draw(14)), 32'(mix64(64'(i))), ignored, completed);
      begin
        wait_cycles(between(150, 300));
        #(draw(1000) / 1000.0 * period_ns);
        scrambling = 1'b0;
        stray_pending = 0;
        apply_reset(2);
      end
    join
    first_access_after(2);
    $display("both resets from a random state done at cycle %0d", cycle);
  endtask

  task automatic run_resets();
    bring_up(8'h0F);
    check_reset_values();
    configure_slot(0, 1'b1, 4'd2);
    configure_slot(1, 1'b1, 4'd5);
    load_codebook(0, 1, 4);
    load_codebook(1, 1, 4);
    scramble_then_reset();
    for (int i = 0; i < 24; i++)
      traffic_keys.push_back(row_key(i % 3 == 0 ? 4'd5 : (i % 7 == 0 ? 4'd11 : 4'd2), plain_row(16 * (i % 6), 16'h0900 + i)));
    pool_ready_per_256 = 200;
    miss_ready_per_256 = 200;
    fill_latency_min = 6;
    fill_latency_max = 30;
    traffic_on = 1'b1;
    fork
      background_traffic();
      begin
        for (int kind = 0; kind < 3; kind++)
          reset_in_traffic(kind);
        for (int kind = 0; kind < 3; kind++)
          for (int offset = 0; offset < 8; offset++)
            reset_during_transfer(kind, offset);
        request_during_core_reset();
        wait_cycles(600);
        traffic_on = 1'b0;
      end
    join
    drain();
    check_counters("resets");
  endtask

  // RANDOM MIXED TRAFFIC
  bit poll_on = 1'b0;
  bit slots_changing = 1'b0;

  task automatic poll_registers();
    logic [31:0] value;
    logic [31:0] last_hits;
    int low;
    int high;
    last_hits = 32'd0;
    while (poll_on) begin
      if (port_reserved) begin
        @(posedge cfg_clk);
        continue;
      end
      case (draw(4))
        0: begin
          register_read(ADDR_ID, value);
          if (value !== ID_VALUE)
            fail($sformatf("ID reads %08h during traffic", value));
        end
        1: begin
          low = lookup_history[(cycle + 12) % 16];
          register_read(ADDR_LOOKUP_COUNT, value);
          high = model_lookups;
          if (int'(value) < low || int'(value) > high)
            fail($sformatf("LOOKUP_COUNT reads %0d during traffic, outside %0d..%0d", value, low, high));
        end
        2: begin
          register_read(ADDR_HIT_COUNT, value);
          if (value < last_hits)
            fail($sformatf("HIT_COUNT fell from %0d to %0d", last_hits, value));
          last_hits = value;
        end
        default: begin
          if (!slots_changing) begin
            register_read(ADDR_SLOT0, value);
            if (!slots_changing && value !== {slot_valid[0], 27'd0, slot_table[0]})
              fail($sformatf("SLOT0 reads %08h during traffic", value));
          end
        end
      endcase
      repeat (between(1, 20))
        @(posedge cfg_clk);
    end
  endtask

  task automatic run_random();
    logic [31:0] keys[$];
    logic [31:0] bag_keys[$];
    int sets[$];
    logic [27:0] row;
    bring_up(8'h3F);
    configure_slot(0, 1'b1, 4'd3);
    configure_slot(1, 1'b1, 4'd5);
    load_codebook(0, seed, 8);
    load_codebook(1, seed, 8);

    // KEYS
    for (int i = 0; i < 20; i++)
      sets.push_back(int'(draw(SETS)));
    foreach (sets[i])
      for (int k = 0; k < 7; k++)
        keys.push_back(row_key(draw(3) == 0 ? 4'd5 : (draw(4) == 0 ? 4'd6 : 4'd3), plain_row(sets[i], int'(draw(1 << 18)))));
    for (int i = 0; i < 6; i++) begin
      row = plain_row(int'(draw(SETS)), int'(draw(1 << 18)));
      keys.push_back(row_key(4'd3, row));
      keys.push_back(row_key(4'd3, {row[27:8], row[7:0] ^ 8'h01}));
      keys.push_back(row_key(4'd5, row));
    end
    for (int i = 0; i < 4; i++)
      keys.push_back(row_key(draw(2) == 0 ? 4'd7 : 4'd12, plain_row(int'(draw(SETS)), i)));

    poll_on = 1'b1;
    fork
      poll_registers();
      begin
        for (int segment = 0; segment < 6; segment++) begin
          pool_ready_per_256 = 64 + 48 * int'(draw(5));
          miss_ready_per_256 = 64 + 48 * int'(draw(5));
          lookup_gap_per_256 = 32 * int'(draw(4));
          fill_gap_per_256 = 32 * int'(draw(4));
          fill_latency_min = between(2, 20);
          fill_latency_max = fill_latency_min + between(0, 60);
          for (int b = 0; b < 24; b++) begin
            bag_keys.delete();
            repeat (between(1, 12))
              bag_keys.push_back(pick(keys));
            void'(push_bag(bag_keys));
            if (draw(3) == 0) begin
              int slot;
              int s;
              int c;
              slot = int'(draw(2));
              s = int'(draw(SUBVECTORS));
              c = int'(draw(64));
              push_write(slot, s, c, codebook[slot][s][c]);
              push_write(slot, s, 64 + int'(draw(192)), mix64(64'(cycle)));
            end
          end
          while (lookup_queue.size() > 0)
            @(negedge clk);
          case (segment % 5)
            0: begin
              drain();
              invalidate_all(segment > 0);
              for (int i = 0; i < 12; i++) begin
                logic [31:0] key;
                key = pick(keys);
                version[key] = version_of(key) + 1;
              end
            end
            1: begin
              slots_changing = 1'b1;
              quiet_lookups();
              configure_slot(1, 1'b1, slot_table[1] == 4'd5 ? 4'd6 : 4'd5);
              slots_changing = 1'b0;
              lookups_enabled = 1'b1;
            end
            2: begin
              drain();
              stray_pending = 1;
              drain();
              expect_register(ADDR_STATUS, 32'h1, 32'h1, "STATUS.stray_fill after a stray fill");
              register_write(ADDR_STATUS, 32'h1);
              stray_flag_expected = 1'b0;
            end
            3: begin
              drain();
              for (int i = 0; i < 24; i++) begin
                int slot;
                int s;
                int c;
                slot = int'(draw(2));
                s = int'(draw(SUBVECTORS));
                c = int'(draw(64));
                push_write(slot, s, c, centroid_value(slot, s, c, 1000 + seed + segment * 100 + i, 16));
              end
              drain();
            end
            default: begin
              slots_changing = 1'b1;
              quiet_lookups();
              configure_slot(1, 1'b1, slot_table[0]);
              slots_changing = 1'b0;
              lookups_enabled = 1'b1;
              for (int b = 0; b < 8; b++) begin
                bag_keys.delete();
                repeat (between(1, 6))
                  bag_keys.push_back(pick(keys));
                void'(push_bag(bag_keys));
              end
              while (lookup_queue.size() > 0)
                @(negedge clk);
              slots_changing = 1'b1;
              quiet_lookups();
              configure_slot(1, 1'b1, 4'd5);
              slots_changing = 1'b0;
              lookups_enabled = 1'b1;
            end
          endcase
        end
        poll_on = 1'b0;
      end
    join
    lookup_gap_per_256 = 0;
    fill_gap_per_256 = 0;
    check_counters("random");
  endtask
