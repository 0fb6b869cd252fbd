  // MODEL CASES
  int sync_edges = -1;        // clk edges from the cfg_clk edge that samples cfg_req to the access
  int arbiter_phase[$];       // per reset: residue of (lookup edge - release edge) where lane 1 beats lane 0

  function automatic int counter_index(input logic [15:0] address);
    return (int'(address) - int'(ADDR_LOOKUP_COUNT)) / 4;
  endfunction

  task automatic read_counters(output int values[6]);
    logic [31:0] value;
    for (int i = 0; i < 6; i++) begin
      register_read(ADDR_LOOKUP_COUNT + 16'(4 * i), value);
      values[i] = int'(value);
    end
  endtask

  function automatic int clk_edge_at(input real when);
    return cycle + int'($floor((when - last_rise_time) / period_ns));
  endfunction

  task automatic expect_deltas(input int earlier[6], input int later[6], input int hits, input int misses, input int merges,
                               input string what);
    int seen_hits;
    int seen_misses;
    int seen_merges;
    seen_hits = later[counter_index(ADDR_HIT_COUNT)] - earlier[counter_index(ADDR_HIT_COUNT)];
    seen_misses = later[counter_index(ADDR_MISS_COUNT)] - earlier[counter_index(ADDR_MISS_COUNT)];
    seen_merges = later[counter_index(ADDR_MERGE_COUNT)] - earlier[counter_index(ADDR_MERGE_COUNT)];
    if (hits >= 0 && seen_hits != hits)
      fail($sformatf("%s: HIT_COUNT rose by %0d, expected %0d", what, seen_hits, hits));
    if (misses >= 0 && seen_misses != misses)
      fail($sformatf("%s: MISS_COUNT rose by %0d, expected %0d", what, seen_misses, misses));
    if (merges >= 0 && seen_merges != merges)
      fail($sformatf("%s: MERGE_COUNT rose by %0d, expected %0d", what, seen_merges, merges));
  endtask

  task automatic lookup_one(input logic [31:0] key, input int not_before = 0);
    push_lookup(key[31:28], key[27:0], new_bag(), 1'b1, 1'b0, not_before);
  endtask

  // CALIBRATION OF THE REGISTER PORT
  // A CONTROL write into an idle core shows its access edge I by lookup_ready, which is low from
  // I+2. Later writes are placed against fills and sweeps from that distance.
  task automatic calibrate_register_port();
    int sampled;
    int access;
    wait_idle_pipeline();
    drain();
    advance_epoch();
    sampled = -1;
    access = -1;
    fork
      register_write(ADDR_CONTROL, 32'h1);
      begin
        wait (cfg_req === 1'b1);
        sampled = clk_edge_at($realtime - 0.05 + cfg_period_ns);
        while (access < 0) begin
          @(posedge clk);
          #0.01;
          if (lookup_ready === 1'b0)
            access = cycle - 1;
        end
      end
    join
    wait_sweep_end();
    sync_edges = access - sampled;
    $display("register port: CONTROL write sampled before edge %0d, performed at edge %0d", sampled, access);
    if (sync_edges < 1 || sync_edges > 6)
      fail($sformatf("bench: a register write took %0d clk edges from its cfg_clk sample to its access", sync_edges));
  endtask

  task automatic wait_sweep_end();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      register_read(ADDR_CONTROL, value);
      polls++;
      if (polls > 60) begin
        fail("CONTROL.invalidate still reads 1 after 60 reads");
        return;
      end
    end while (value[0] !== 1'b0);
    wait_ready(SWEEP_CYCLES + 64);
  endtask

  // TAG PIPELINE: LOOKUPS OF THE FILLED ROW AT F AND F+1
  // Each lookup of the filled row accepted at F or F+1 joins the entry, so MISS_COUNT counts the
  // first miss alone and a later lookup hits.
  task automatic case_fill_neighbours();
    int earlier[6];
    int later[6];
    int release_edge;
    int first;
    int fill_edge;
    logic [31:0] row;
    for (int trial = 0; trial < 4; trial++) begin
      row = row_key(4'd6, plain_row(40 + trial, 16'h0A00 + trial));
      wait_idle_pipeline();
      drain();
      read_counters(earlier);
      fill_latency_min = 0;
      fill_latency_max = 0;
      fill_hold = 1'b1;
      lookup_one(row);
      wait_requests(model_requests + 1, 500);
      wait_cycles(6);
      release_edge = cycle + 4;
      fill_not_before = release_edge;
      fill_hold = 1'b0;
      first = serial + lookup_queue.size();
      if (trial % 2 == 0) begin
        lookup_one(row, release_edge + 1);
      end else begin
        lookup_one(row, release_edge);
        lookup_one(row, release_edge + 1);
      end
      drain();
      fill_edge = last_row_fill_edge;
      if (trial % 2 == 0) begin
        if (accepted_edge[first] != fill_edge + 1)
          fail($sformatf("bench: lookup meant for F+1 accepted at F + %0d", accepted_edge[first] - fill_edge));
      end else if (accepted_edge[first] != fill_edge || accepted_edge[first + 1] != fill_edge + 1) begin
        fail($sformatf("bench: lookups meant for F and F+1 accepted at F + %0d and F + %0d", accepted_edge[first] - fill_edge,
                       accepted_edge[first + 1] - fill_edge));
      end
      read_counters(later);
      expect_deltas(earlier, later, 0, 1, trial % 2 == 0 ? 1 : 2, $sformatf("lookups of the filled row around F (trial %0d)", trial));
      lookup_one(row);
      drain();
      read_counters(earlier);
      expect_deltas(later, earlier, 1, 0, 0, $sformatf("lookup of the filled row after the fill (trial %0d)", trial));
    end
    fill_not_before = 0;
    fill_latency_min = 12;
    fill_latency_max = 20;
    $display("fill neighbours done: lookups at F and F+1 joined the entry, later ones hit");
  endtask

  // MESSAGE MODEL: A HIT NEVER OVERTAKES AN OLDER MISS
  task automatic case_hit_behind_miss();
    logic [31:0] hits[$];
    logic [31:0] keys[$];
    for (int i = 0; i < 6; i++)
      hits.push_back(row_key(4'd6, plain_row(60 + i, 16'h0A10)));
    push_bags_of(hits, 6);
    drain();
    for (int trial = 0; trial < 3; trial++) begin
      keys.delete();
      keys.push_back(row_key(4'd6, plain_row(70 + trial, 16'h0A20)));
      void'(push_bag(keys));
      keys.delete();
      for (int i = 0; i <= trial; i++)
        keys.push_back(hits[(i + trial) % 6]);
      void'(push_bag(keys));
      keys.delete();
      keys.push_back(hits[trial]);
      keys.push_back(row_key(4'd6, plain_row(80 + trial, 16'h0A30)));
      keys.push_back(hits[trial + 1]);
      void'(push_bag(keys));
      keys.delete();
      keys.push_back(hits[trial + 2]);
      void'(push_bag(keys));
      drain();
    end
    $display("hit behind miss done");
  endtask

  // LOOKUP ADMISSION WITH ONE MERGE ENTRY LEFT
  // Misses spaced out so that lookup_ready is judged from an idle slice. With 15 entries in use
  // one more lookup fits, so the sixteenth must be accepted while no fill returns.
  task automatic case_spaced_misses();
    int target;
    wait_idle_pipeline();
    drain();
    target = model_requests + MERGE_ENTRIES;
    fill_hold = 1'b1;
    for (int i = 0; i < MERGE_ENTRIES; i++)
      lookup_one(row_key(4'd6, plain_row(90 + i, 16'h0A40)), cycle + 2 + 10 * i);
    wait_requests(target, 16 * 10 + 200);
    expect_stall(24, "16 merge entries in use");
    fill_hold = 1'b0;
    drain();
    $display("spaced misses done: the sixteenth miss was accepted with fills held");
  endtask

  // PIPELINE MODEL: INVALIDATE-ALL AROUND A FILL
  // The CONTROL write is performed at edge I and the fill of an outstanding miss is transferred
  // at F, with I - F from -2 to 5. After the sweep both rows of the set must miss again and
  // return the contents that memory held after the invalidate. The rows are in set 0, which the
  // sweep clears first, so a fill written after the sweep passed would stay cached.
  task automatic case_invalidate_around_fill();
    logic [31:0] row;
    logic [31:0] neighbour;
    int planned;
    int offset;
    if (sync_edges < 0)
      return;
    for (int trial = 0; trial < 8; trial++) begin
      offset = trial - 2;
      row = row_key(4'd6, plain_row(0, 16'h0B00 + trial));
      neighbour = row_key(4'd6, plain_row(0, 16'h0B80 + trial));
      lookup_one(neighbour);
      drain();
      wait_idle_pipeline();
      fill_latency_min = 0;
      fill_latency_max = 0;
      fill_hold = 1'b1;
      lookup_one(row);
      wait_requests(model_requests + 1, 500);
      wait_cycles(4);
      version[row] = version_of(row) + 1;
      version[neighbour] = version_of(neighbour) + 1;
      quiet_lookups();
      advance_epoch();
      planned = -1;
      fork
        register_write(ADDR_CONTROL, 32'h1);
        begin
          wait (cfg_req === 1'b1);
          planned = clk_edge_at($realtime - 0.05 + cfg_period_ns) + sync_edges;
          fill_not_before = planned - offset - 1;
          if (fill_not_before <= cycle)
            fail($sformatf("bench: fill for I-F = %0d planned in the past", offset));
          fill_hold = 1'b0;
        end
      join
      wait_sweep_end();
      $display("invalidate around fill, trial %0d: access planned at edge %0d, fill at edge %0d (I-F = %0d)", trial, planned,
               last_row_fill_edge, planned - last_row_fill_edge);
      lookups_enabled = 1'b1;
      lookup_one(row);
      lookup_one(neighbour);
      drain();
    end
    fill_not_before = 0;
    fill_latency_min = 12;
    fill_latency_max = 20;
    $display("invalidate around fill done");
  endtask

  // ROTATING PRIORITY
  // Two rows back to back. In the first, lanes a and a+1 of partition 0 share bank B. In the
  // second, lane a+1 wants B again and lane a another bank. If lane a wins the first conflict the
  // second row meets none, else lane a's retry meets lane a+1's second code. So the pair replays
  // twice exactly when lane a+1 is first of the two in the cycle of the first grant. Every other
  // lane and partition has a bank of its own.
  function automatic bit arbiter_row_fits(input logic [127:0] codes, input int lane, input bit second, input logic [3:0] bank);
    logic [3:0] banks [0:3];
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int v = 0; v < 4; v++)
        banks[v] = codes[8*(4*p+v) +: 4];
      for (int v = 0; v < 4; v++)
        for (int w = v + 1; w < 4; w++)
          if (banks[v] == banks[w] && !(p == 0 && !second && v == lane && w == lane + 1))
            return 1'b0;
      if (p == 0 && !second && banks[lane] != banks[lane + 1])
        return 1'b0;
      if (p == 0 && second && banks[lane + 1] != bank)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] find_arbiter_row(input int lane, input bit second, input logic [3:0] bank, input int set);
    logic [31:0] key;
    for (int tag = 0; tag < 20000; tag++) begin
      key = row_key(4'd6, plain_row(set, 16'h1000 + tag));
      if (arbiter_row_fits(codes_now(key[31:28], key[27:0]), lane, second, bank))
        return key;
    end
    fail("bench: no row with the wanted bank pattern");
    return key;
  endfunction

  logic [31:0] arbiter_rows [0:1][0:1];

  task automatic case_arbiter_phase();
    int earlier;
    int later;
    int first;
    int delta;
    int double_at [0:1];
    int base;
    logic [127:0] shared_codes;
    if (arbiter_rows[0][0] == 32'd0)
      for (int pair = 0; pair < 2; pair++) begin
        arbiter_rows[pair][0] = find_arbiter_row(pair, 1'b0, 4'd0, 180 + 2 * pair);
        shared_codes = codes_now(4'd6, arbiter_rows[pair][0][27:0]);
        arbiter_rows[pair][1] = find_arbiter_row(pair, 1'b1, shared_codes[8*pair +: 4], 181 + 2 * pair);
      end
    for (int pair = 0; pair < 2; pair++) begin
      lookup_one(arbiter_rows[pair][0]);
      lookup_one(arbiter_rows[pair][1]);
    end
    drain();
    for (int pair = 0; pair < 2; pair++) begin
      double_at[pair] = -1;
      for (int residue = 0; residue < 4; residue++) begin
        wait_idle_pipeline();
        drain();
        read_replays(earlier);
        wait_idle_pipeline();
        base = cycle + 4;
        while ((base + 1 - release_cycle) % 4 != residue)
          base++;
        first = serial + lookup_queue.size();
        push_lookup(4'd6, arbiter_rows[pair][0][27:0], int'(draw(1 << 15)), 1'b0, 1'b0, base);
        push_lookup(4'd6, arbiter_rows[pair][1][27:0], new_bag(), 1'b1, 1'b0, base);
        drain();
        read_replays(later);
        delta = later - earlier;
        if (accepted_edge[first + 1] != accepted_edge[first] + 1)
          fail("bench: the two rows of the priority case were not accepted back to back");
        if (delta == 2) begin
          if (double_at[pair] >= 0)
            fail($sformatf("lanes %0d and %0d: two replays a partition at two residues", pair, pair + 1));
          double_at[pair] = (accepted_edge[first] - release_cycle) % 4;
        end else if (delta != 1) begin
          fail($sformatf("lanes %0d and %0d: REPLAY_COUNT rose by %0d, expected 1 or 2", pair, pair + 1, delta));
        end
      end
      if (double_at[pair] < 0)
        fail($sformatf("lanes %0d and %0d: lane %0d never won the first conflict over four successive cycles", pair, pair + 1,
                       pair + 1));
    end
    $display("priority phase: lane 1 beats lane 0 at residue %0d, lane 2 beats lane 1 at residue %0d", double_at[0], double_at[1]);
    if ((double_at[0] + 1) % 4 != double_at[1])
      fail($sformatf("the first lane does not advance by one a cycle (lane 1 first at residue %0d, lane 2 at %0d)", double_at[0],
                     double_at[1]));
    arbiter_phase.push_back(double_at[0]);
    if (arbiter_phase.size() > 1 && arbiter_phase[$] != arbiter_phase[0])
      fail($sformatf("priority phase after this reset is %0d, after the first it was %0d: lane 0 is not first after reset",
                     arbiter_phase[$], arbiter_phase[0]));
  endtask

  // MESSAGE MODEL: LINK RESET WITH THE CORE
  // rst_n with misses outstanding, and a STATUS read raised while the core is in reset, which is
  // performed in the first cycle after it and must see the sweep. A fill after the reset is a
  // stray: dropped and flagged.
  task automatic case_reset_link();
    logic [31:0] keys[$];
    logic [31:0] value;
    int target;
    for (int i = 0; i < 3; i++)
      keys.push_back(row_key(4'd6, plain_row(230 + i, 16'h0C00)));
    wait_idle_pipeline();
    drain();
    target = model_requests + 3;
    fill_hold = 1'b1;
    push_bags_of(keys, 1);
    wait_requests(target, 500);
    quiet_lookups();

    // Release two edges off the last release's phase, so the priority phase would move if the
    // arbiter kept counting through reset.
    while ((cycle - release_cycle) % 4 != 0)
      @(negedge clk);
    fork
      begin
        away_from_edges();
        rst_n = 1'b0;
        #(40 * period_ns);
        while ((cycle - release_cycle) % 4 != 1)
          @(negedge clk);
        #0.1;
        rst_n = 1'b1;
      end
      begin
        repeat (2)
          @(posedge cfg_clk);
        register_read(ADDR_STATUS, value);
        if (value !== 32'h2)
          fail($sformatf("STATUS read raised during rst_n reads %08h, expected sweep_busy alone", value));
      end
    join
    fill_hold = 1'b0;
    stray_pending = 1;
    wait_ready(SWEEP_CYCLES + 64);
    drain();
    expect_register(ADDR_STATUS, 32'h1, 32'h1, "STATUS.stray_fill after a fill owed before rst_n");
    register_write(ADDR_STATUS, 32'h1);
    stray_flag_expected = 1'b0;
    configure_slot(0, 1'b1, 4'd6);
    lookups_enabled = 1'b1;
    push_bags_of(keys, 3);
    drain();
    $display("reset link done: the owed fill was dropped and flagged, the rows missed again");
  endtask

  // VICTIM CHOICE
  // Five rows of one set after a sweep. The first four fill ways 0 to 3, because the lowest
  // invalid way is taken. From then on exactly one of the five is out of the cache: looking it
  // up evicts another, which is found by probing the rest until one misses. The observed ways
  // are then matched against the specified LFSR (x^16+x^14+x^13+x^11+1 from 0xACE1, stepping
  // every cycle). The shift direction, the order of the two bits and the edge at which they are
  // read are left open, so each is tried with any offset from the rst_n release within a window,
  // and at least one must explain every eviction.
  localparam int VICTIM_ROWS = 5;
  localparam int VICTIMS = 16;

  function automatic logic [15:0] lfsr_step(input logic [15:0] state, input int form);
    case (form)
      0: return {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      1: return state[0] ? (state >> 1) ^ 16'hB400 : state >> 1;
      2: return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      default: return state[15] ? (state << 1) ^ 16'h6801 : state << 1;
    endcase
  endfunction

  task automatic case_victim_sequence();
    logic [31:0] rows [0:VICTIM_ROWS-1];
    int way_of [0:VICTIM_ROWS-1];
    int order[$];
    int fill_at[$];
    int victim[$];
    int newest;
    int found;
    int requests;
    int previous_fill;
    int reference;
    int explained;
    logic [15:0] state;
    logic [15:0] states [0:3][$];
    int last_step;
    bit consistent;
    int way;
    reference = release_cycle;
    for (int r = 0; r < VICTIM_ROWS; r++)
      rows[r] = row_key(4'd6, plain_row(17, 16'h0D00 + r));
    for (int r = 0; r < 4; r++) begin
      requests = model_requests;
      lookup_one(rows[r]);
      drain();
      if (model_requests != requests + 1)
        fail("victim case: a row of the empty set did not miss");
      way_of[r] = r;
    end
    requests = model_requests;
    lookup_one(rows[4]);
    drain();
    if (model_requests != requests + 1)
      fail("victim case: the fifth row of the set did not miss");
    newest = 4;
    previous_fill = last_row_fill_edge;
    for (int i = 0; i < VICTIMS; i++) begin
      order.delete();
      for (int r = 0; r < VICTIM_ROWS; r++)
        if (r != newest)
          order.push_back(r);
      for (int k = order.size() - 1; k > 0; k--) begin
        int other;
        int swap;
        other = int'(draw(k + 1));
        swap = order[k];
        order[k] = order[other];
        order[other] = swap;
      end
      found = -1;
      foreach (order[k]) begin
        if (found >= 0)
          break;
        requests = model_requests;
        fill_latency_min = between(0, 12);
        fill_latency_max = fill_latency_min;
        lookup_one(rows[order[k]]);
        drain();
        if (model_requests == requests + 1)
          found = order[k];
        else if (model_requests != requests)
          fail("victim case: one lookup sent two miss requests");
      end
      if (found < 0) begin
        fail("victim case: a fill into a full set evicted none of its four rows");
        return;
      end
      fill_at.push_back(previous_fill - reference);
      victim.push_back(way_of[found]);
      way_of[newest] = way_of[found];
      newest = found;
      previous_fill = last_row_fill_edge;
    end

    last_step = fill_at[$] + 64;
    for (int form = 0; form < 4; form++) begin
      state = 16'hACE1;
      for (int n = 0; n <= last_step; n++) begin
        states[form].push_back(state);
        state = lfsr_step(state, form);
      end
    end
    explained = 0;
    for (int form = 0; form < 4; form++)
      for (int swapped = 0; swapped < 2; swapped++)
        for (int offset = -16; offset <= 48; offset++) begin
          consistent = 1'b1;
          foreach (fill_at[i]) begin
            if (!consistent)
              break;
            if (fill_at[i] + offset < 0) begin
              consistent = 1'b0;
              break;
            end
            state = states[form][fill_at[i] + offset];
            way = swapped ? int'({state[0], state[1]}) : int'(state[1:0]);
            if (way != victim[i])
              consistent = 1'b0;
          end
          if (consistent) begin
            explained++;
            $display("victim case: %0d evictions match LFSR form %0d, bits %s, read %0d edges after the release", fill_at.size(),
                     form, swapped ? "swapped" : "in order", offset);
          end
        end
    if (explained == 0) begin
      string text;
      text = "";
      foreach (fill_at[i])
        text = {text, $sformatf(" %0d:%0d", fill_at[i], victim[i])};
      fail($sformatf("victim case: no LFSR phase explains the evicted ways (edge after release:way)%s", text));
    end
    fill_latency_min = 12;
    fill_latency_max = 20;
  endtask

  // SWEEP END
  // A CONTROL write performed in the last cycles of the sweep after rst_n is served by that
  // sweep, so lookup_ready must still rise when it ends. The rst_n release is moved one clk
  // edge a trial against a write launched at a fixed cfg_clk edge, which walks the access across
  // the end of the sweep.
  task automatic case_invalidate_at_sweep_end();
    int sweep_edges;
    int launch_periods;
    int access;
    int release_edge;
    int risen;
    real start_time;
    real release_time;
    if (sync_edges < 0)
      return;

    // SWEEP LENGTH FROM RELEASE TO READY
    quiet_lookups();
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_ready(SWEEP_CYCLES + 64);
    sweep_edges = cycle - release_cycle;
    $display("sweep after rst_n: lookup_ready seen high %0d edges after the release", sweep_edges);

    for (int trial = 0; trial < 8; trial++) begin
      quiet_lookups();
      away_from_edges();
      rst_n = 1'b0;
      wait_cycles(CORE_RESET_CYCLES + 2);
      @(posedge cfg_clk);
      start_time = $realtime;
      launch_periods = (sweep_edges + 24) * 909 / int'(cfg_period_ns * 1000.0) + 1;
      access = clk_edge_at(start_time + (launch_periods + 1) * cfg_period_ns) + sync_edges;
      release_edge = access - sweep_edges + 2 + (trial - 4);
      release_time = last_rise_time + (release_edge - cycle) * period_ns - 0.4;
      if (release_time < $realtime + (CORE_RESET_CYCLES + 1) * period_ns)
        fail("bench: the rst_n release of the sweep-end case is planned too early");
      fork
        begin
          #(release_time - $realtime);
          rst_n = 1'b1;
        end
        begin
          repeat (launch_periods - 1)
            @(posedge cfg_clk);
          register_write(ADDR_CONTROL, 32'h1);
        end
        begin
          risen = -1;
          wait (rst_n === 1'b1);
          while (risen < 0 && cycle < release_edge + SWEEP_CYCLES + 40) begin
            @(posedge clk);
            #0.01;
            if (lookup_ready === 1'b1)
              risen = cycle;
          end
        end
      join
      if (risen < 0 || risen - release_cycle > sweep_edges)
        fail($sformatf("CONTROL write performed %0d edges after the rst_n release: lookup_ready rose %0d edges after it, not when the sweep ended (%0d)",
                       access - release_cycle, risen < 0 ? -1 : risen - release_cycle, sweep_edges));
      $display("sweep end trial %0d: access planned %0d edges after the release, lookup_ready high after %0d", trial,
               access - release_cycle, risen - release_cycle);
      wait_sweep_end();
    end
    configure_slot(0, 1'b1, 4'd6);
    lookups_enabled = 1'b1;
  endtask

  task automatic run_model_cases();
    for (int pair = 0; pair < 2; pair++) begin
      arbiter_rows[pair][0] = 32'd0;
      arbiter_rows[pair][1] = 32'd0;
    end
    bring_up(8'h3F);
    configure_slot(0, 1'b1, 4'd6);
    load_codebook(0, 1, 0);
    fill_latency_min = 12;
    fill_latency_max = 20;
    calibrate_register_port();
    case_fill_neighbours();
    case_hit_behind_miss();
    case_spaced_misses();
    case_invalidate_around_fill();
    case_arbiter_phase();
    case_reset_link();
    case_victim_sequence();
    case_arbiter_phase();
    case_invalidate_at_sweep_end();
    check_counters("model_cases");
  endtask
