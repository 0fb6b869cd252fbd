--- a/tb/embedding_bench_pkg.sv
+++ b/tb/embedding_bench_pkg.sv
@@ -12,7 +12,8 @@
   localparam logic [15:0] ADDR_MERGE_COUNT = 16'h002C;
   localparam logic [15:0] ADDR_REPLAY_COUNT = 16'h0030;
   localparam logic [15:0] ADDR_NONRESIDENT_COUNT = 16'h0034;
-  localparam logic [31:0] ID_VALUE = 32'h454D_4301;
+  localparam logic [15:0] ADDR_MISS_LEVEL = 16'h0038;
+  localparam logic [31:0] ID_VALUE = 32'h454D_4302;
 
   // SIZES
   localparam int SUBVECTORS = 16;
--- /dev/null
+++ b/tb/embedding_cache_level_cases.svh
@@ -0,0 +1,489 @@
+  // MISS-MERGE LEVEL
+  real cfg_rise_last = 0.0;
+  real cfg_rise_before = 0.0;
+  int  level_next_row = 0;
+  int  level_checks = 0;
+  bit  level_traffic_on = 1'b0;
+  bit  level_completed;
+
+  always @(posedge cfg_clk) begin
+    cfg_rise_before = cfg_rise_last;
+    cfg_rise_last = $realtime;
+  end
+
+  // ALIGNED ACCESSES
+  // A request raised after cfg_clk edge C0 is sampled at the next edge, C1, and crosses into clk
+  // through two flops. The first samples it at S1, the first clk edge after C1, and the access is
+  // performed at S1+2. Both clocks come from this bench, so the task waits for a cfg_clk edge after
+  // which C1 will fall at least 200 ps from every clk edge, and returns 13 ps after it. A request
+  // started at once is then raised after C0 and performed at the returned edge.
+  task automatic aligned_slot(output int access_edge);
+    real clk_step;
+    real cfg_step;
+    real sample_time;
+    real margin;
+    int  ahead;
+    int  clk_ps;
+    clk_ps = int'(period_ns * 1000.0);
+    clk_step = clk_ps / 1000.0;
+    forever begin
+      @(posedge cfg_clk);
+      #0.013;
+      cfg_step = cfg_rise_last - cfg_rise_before;
+      sample_time = cfg_rise_last + 2.0 * cfg_step;
+      ahead = 1;
+      while (last_rise_time + ahead * clk_step <= sample_time)
+        ahead++;
+      margin = last_rise_time + ahead * clk_step - sample_time;
+      if (cfg_rise_before > 0.0 && margin > 0.2 && margin < clk_step - 0.2 && rst_n === 1'b1 && !core_in_reset
+          && cfg_rst_n === 1'b1 && !cfg_busy) begin
+        access_edge = cycle + ahead + 2;
+        return;
+      end
+    end
+  endtask
+
+  // The derived access edge is checked once against the invalidate-all, whose sweep closes the
+  // lookup port from the transfer at I+2.
+  task automatic check_alignment();
+    int planned;
+    int closed;
+    drain();
+    quiet_lookups();
+    advance_epoch();
+    closed = -1;
+    aligned_slot(planned);
+    fork
+      register_write(ADDR_CONTROL, 32'h1);
+      while (closed < 0) begin
+        @(posedge clk);
+        #0.01;
+        if (lookup_ready === 1'b0)
+          closed = cycle + 1;
+      end
+    join
+    wait_sweep_end();
+    $display("miss level: CONTROL write planned at edge %0d closed the lookup port from edge %0d", planned, closed);
+    if (closed != planned + 2)
+      fail($sformatf("bench: a write planned at edge %0d closed the lookup port at edge %0d, not %0d", planned, closed,
+                     planned + 2));
+    lookups_enabled = 1'b1;
+  endtask
+
+  // EXPECTED VALUES
+  function automatic logic [31:0] level_value(input level_t record);
+    return {19'd0, record.peak[4:0], 3'd0, record.live[4:0]};
+  endfunction
+
+  function automatic string level_text(input logic [31:0] value);
+    return $sformatf("live %0d peak %0d", value[4:0], value[12:8]);
+  endfunction
+
+  function automatic level_t level_after(input int edge_number);
+    if (!level_record.exists(edge_number) || !level_record[edge_number].known) begin
+      fail($sformatf("bench: no known level after edge %0d", edge_number));
+      return '0;
+    end
+    return level_record[edge_number];
+  endfunction
+
+  // A read performed at edge E returns the fields as they stood after E-1.
+  task automatic check_level(input string what, output logic [31:0] value);
+    int access_edge;
+    logic [31:0] expected;
+    aligned_slot(access_edge);
+    register_read(ADDR_MISS_LEVEL, value);
+    expected = level_value(level_after(access_edge - 1));
+    level_checks++;
+    $display("miss level: %s, read at edge %0d: %s", what, access_edge, level_text(value));
+    if (value !== expected)
+      fail($sformatf("MISS_LEVEL %s reads %08h (%s) at edge %0d, expected %08h (%s)", what, value, level_text(value),
+                     access_edge, expected, level_text(expected)));
+  endtask
+
+  task automatic expect_level(input string what);
+    logic [31:0] ignored;
+    check_level(what, ignored);
+  endtask
+
+  // An access whose edge is unknown may return the level after any edge from the last one before
+  // the request rose to the acknowledge.
+  task automatic check_level_unaligned(input string what, input logic [31:0] expected);
+    logic [31:0] value;
+    int first;
+    first = cycle;
+    register_read(ADDR_MISS_LEVEL, value);
+    level_checks++;
+    for (int e = first; e <= cycle; e++)
+      if (level_value(level_after(e)) !== expected)
+        fail($sformatf("bench: the level model moved during the read %s", what));
+    $display("miss level: %s: %s", what, level_text(value));
+    if (value !== expected)
+      fail($sformatf("MISS_LEVEL %s reads %08h (%s), expected %08h (%s)", what, value, level_text(value), expected,
+                     level_text(expected)));
+  endtask
+
+  task automatic write_level(input logic [31:0] data);
+    int access_edge;
+    aligned_slot(access_edge);
+    level_write_edges.push_back(access_edge);
+    register_write(ADDR_MISS_LEVEL, data);
+  endtask
+
+  // STIMULUS
+  // Fresh rows take the sets in turn, at most three rows to a set, so that every miss is certain.
+  function automatic logic [31:0] fresh_row();
+    logic [31:0] key;
+    key = row_key(4'd6, plain_row(level_next_row % SETS, 16'h0D00 + level_next_row));
+    level_next_row++;
+    if (level_next_row > 3 * SETS)
+      fail("bench: the miss-level case ran out of fresh rows");
+    return key;
+  endfunction
+
+  function automatic logic [31:0] live_row();
+    logic [31:0] found[$];
+    foreach (entries[i])
+      if (int'(entries[i].epoch) == epoch)
+        found.push_back(entries[i].key);
+    return found.size() == 0 ? 32'd0 : found[draw(found.size())];
+  endfunction
+
+  function automatic logic [31:0] cached_row();
+    logic [31:0] found[$];
+    foreach (cached[key])
+      if (!live_entry(key) && last_fill.exists(key) && cycle - last_fill[key] > 64)
+        found.push_back(key);
+    return found.size() == 0 ? 32'd0 : found[draw(found.size())];
+  endfunction
+
+  function automatic void push_one(input logic [31:0] key, input int not_before = 0);
+    push_lookup(key[31:28], key[27:0], new_bag(), 1'b1, 1'b0, not_before);
+  endfunction
+
+  task automatic push_misses(input int count);
+    repeat (count)
+      push_one(fresh_row());
+  endtask
+
+  // Lookups that miss, join live entries, hit cached rows or find no slot.
+  task automatic level_traffic();
+    logic [31:0] bag_keys[$];
+    logic [31:0] key;
+    while (level_traffic_on) begin
+      if (lookups_enabled && rst_n === 1'b1 && lookup_queue.size() < 6 && entries.size() < 12) begin
+        bag_keys.delete();
+        repeat (between(1, 4)) begin
+          case (draw(8))
+            0, 1, 2: key = fresh_row();
+            3, 4: key = live_row();
+            5, 6: key = cached_row();
+            default: key = row_key(4'd12, plain_row(int'(draw(SETS)), int'(draw(1 << 16))));
+          endcase
+          bag_keys.push_back(key == 32'd0 ? fresh_row() : key);
+        end
+        void'(push_bag(bag_keys));
+      end
+      wait_cycles(between(1, 8));
+    end
+  endtask
+
+  task automatic wait_lookups_taken();
+    while (lookup_queue.size() > 0)
+      @(negedge clk);
+    wait_cycles(8);
+  endtask
+
+  // Fills are let through until count more have claimed a request.
+  task automatic release_fills(input int count);
+    int target;
+    target = level_releases + count;
+    fill_hold = 1'b0;
+    while (level_releases < target)
+      @(negedge clk);
+    fill_hold = 1'b1;
+    wait_cycles(8);
+  endtask
+
+  // AN ACCESS AT A STEP OF LIVE
+  // The step is at edge S = E - step_offset for an access at E, so a negative offset puts it after
+  // E. An allocation is the miss of a lookup transferred LEVEL_TAKE_EDGES before S, and a release
+  // is the fill of the oldest held request transferred LEVEL_RELEASE_EDGES before S.
+  task automatic access_at_step(input bit write, input bit by_fill, input int step_offset, input string what,
+                                output logic [31:0] value);
+    int access_edge;
+    int step_edge;
+    int planned_serial;
+    int planned_transfer;
+    int releases_before;
+    logic [31:0] expected;
+    level_t earlier;
+    level_t later;
+    value = 32'd0;
+    wait_lookups_taken();
+    if (by_fill && noc_requests.size() == 0)
+      fail("bench: a release was planned with no request outstanding");
+    aligned_slot(access_edge);
+    step_edge = access_edge - step_offset;
+    planned_serial = serial;
+    releases_before = level_releases;
+    if (by_fill) begin
+      planned_transfer = step_edge - LEVEL_RELEASE_EDGES;
+      fill_not_before = planned_transfer - 1;
+      fill_hold = 1'b0;
+    end else begin
+      planned_transfer = step_edge - LEVEL_TAKE_EDGES;
+      push_one(fresh_row(), planned_transfer - 1);
+    end
+    if (planned_transfer - 1 <= cycle)
+      fail($sformatf("bench: the step for %s was planned in the past", what));
+    if (write)
+      level_write_edges.push_back(access_edge);
+    fork
+      cfg_access(write, ADDR_MISS_LEVEL, write ? 32'(mix64(64'(cycle))) : 32'(mix64(64'(ADDR_MISS_LEVEL))), value,
+                 level_completed);
+      if (by_fill) begin
+        while (level_releases == releases_before)
+          @(negedge clk);
+        fill_hold = 1'b1;
+      end
+    join
+    fill_not_before = 0;
+    if (!level_completed)
+      fail($sformatf("register access for %s did not complete", what));
+
+    // PLAN KEPT
+    if (by_fill && last_row_fill_edge != planned_transfer)
+      fail($sformatf("bench: the fill for %s was transferred at edge %0d, not %0d", what, last_row_fill_edge,
+                     planned_transfer));
+    if (!by_fill && accepted_edge[planned_serial] != planned_transfer)
+      fail($sformatf("bench: the lookup for %s was transferred at edge %0d, not %0d", what, accepted_edge[planned_serial],
+                     planned_transfer));
+    earlier = level_after(step_edge - 1);
+    later = level_after(step_edge);
+    if (int'(later.live) != int'(earlier.live) + (by_fill ? -1 : 1))
+      fail($sformatf("bench: live does not step at edge %0d for %s", step_edge, what));
+
+    if (!write) begin
+      expected = level_value(level_after(access_edge - 1));
+      level_checks++;
+      $display("miss level: %s, read at edge %0d with the step at %0d: %s", what, access_edge, step_edge, level_text(value));
+      if (value !== expected)
+        fail($sformatf("MISS_LEVEL %s reads %08h (%s) at edge %0d, expected %08h (%s)", what, value, level_text(value),
+                       access_edge, expected, level_text(expected)));
+    end else begin
+      $display("miss level: %s, write at edge %0d with the step at %0d", what, access_edge, step_edge);
+    end
+  endtask
+
+  // CASES
+  // Live in traffic with merges, hits and lookups without a slot, read at aligned edges.
+  task automatic case_level_in_traffic();
+    fill_latency_min = 4;
+    fill_latency_max = 40;
+    miss_ready_per_256 = 160;
+    level_traffic_on = 1'b1;
+    fork
+      level_traffic();
+      begin
+        for (int i = 0; i < 24; i++) begin
+          wait_cycles(between(0, 40));
+          expect_level($sformatf("in traffic, read %0d", i));
+        end
+        level_traffic_on = 1'b0;
+      end
+    join
+    drain();
+    miss_ready_per_256 = 256;
+    expect_level("after the traffic drained");
+  endtask
+
+  // Entries made stale by an invalidate-all stay in use until their fills return, and the same
+  // rows take new entries afterwards.
+  task automatic case_level_stale();
+    logic [31:0] rows[$];
+    logic [31:0] value;
+    fill_latency_min = 0;
+    fill_latency_max = 0;
+    fill_hold = 1'b1;
+    for (int i = 0; i < 5; i++)
+      rows.push_back(fresh_row());
+    foreach (rows[i])
+      push_one(rows[i]);
+    push_one(rows[1]);
+    push_one(rows[3]);
+    wait_lookups_taken();
+    expect_level("five misses and two merges held");
+    invalidate_all();
+    check_level("after an invalidate-all with five entries held", value);
+    if (value[4:0] != 5'd5)
+      fail($sformatf("MISS_LEVEL.live %0d after an invalidate-all, the five stale entries must stay in use", value[4:0]));
+    foreach (rows[i])
+      push_one(rows[i]);
+    push_one(rows[0]);
+    wait_lookups_taken();
+    expect_level("the same rows again after the invalidate");
+    release_fills(3);
+    expect_level("three stale fills returned");
+    release_fills(4);
+    expect_level("seven fills returned");
+    fill_hold = 1'b0;
+    drain();
+    expect_level("stale and new entries released");
+  endtask
+
+  // Peak after bursts, with and without fills in between, and writes that restart it.
+  task automatic case_level_peak();
+    logic [31:0] value;
+    write_level(32'h0);
+    expect_level("after a write with nothing in use");
+    fill_hold = 1'b1;
+    push_misses(11);
+    wait_lookups_taken();
+    expect_level("a burst of eleven misses held");
+    fill_hold = 1'b0;
+    drain();
+    check_level("after the burst drained", value);
+    if (value[12:8] != 5'd11)
+      fail($sformatf("MISS_LEVEL.peak %0d after a burst of eleven misses", value[12:8]));
+
+    // WRITES TO ALIASES
+    register_write(16'h1038, 32'hFFFF_FFFF);
+    register_write(16'h003A, 32'hFFFF_FFFF);
+    register_write(16'h003C, 32'hFFFF_FFFF);
+    expect_level("after writes to addresses beside MISS_LEVEL");
+    write_level(32'hFFFF_FFFF);
+    check_level("after a write of all ones", value);
+    if (value !== 32'd0)
+      fail($sformatf("MISS_LEVEL reads %08h after a write with nothing in use", value));
+
+    // FILLS FLOWING
+    fill_latency_min = 2;
+    fill_latency_max = 14;
+    push_misses(10);
+    drain();
+    expect_level("ten misses with fills flowing");
+
+    // ALL SIXTEEN
+    write_level(32'h0000_1F1F);
+    fill_hold = 1'b1;
+    push_misses(MERGE_ENTRIES);
+    while (entries.size() < MERGE_ENTRIES)
+      @(negedge clk);
+    wait_cycles(8);
+    expect_stall(24, "16 merge entries in use");
+    check_level("sixteen entries in use", value);
+    if (value !== 32'h0000_1010)
+      fail($sformatf("MISS_LEVEL reads %08h with sixteen entries in use", value));
+    fill_hold = 1'b0;
+    drain();
+    expect_level("the sixteen released");
+
+    // STRAY FILL
+    stray_pending = 1;
+    drain();
+    expect_level("after a stray fill");
+    register_write(ADDR_STATUS, 32'h1);
+    stray_flag_expected = 1'b0;
+  endtask
+
+  // A write at the edge of a step of live, and reads at and after such an edge.
+  task automatic case_level_same_edge();
+    logic [31:0] value;
+    fill_latency_min = 0;
+    fill_latency_max = 0;
+    fill_hold = 1'b1;
+    push_misses(6);
+    wait_lookups_taken();
+    release_fills(2);
+    expect_level("four held after six misses");
+
+    // WRITE WITH AN ALLOCATION
+    access_at_step(1'b1, 1'b0, 0, "write at the edge of an allocation", value);
+    check_level("after the write at the allocation edge", value);
+    if (value[12:8] != value[4:0])
+      fail($sformatf("MISS_LEVEL %s after a write at the edge of an allocation, peak must equal the raised live",
+                     level_text(value)));
+
+    // WRITE WITH A RELEASE
+    push_misses(2);
+    wait_lookups_taken();
+    release_fills(1);
+    expect_level("peak above live before the write at a release");
+    access_at_step(1'b1, 1'b1, 0, "write at the edge of a release", value);
+    check_level("after the write at the release edge", value);
+    if (value[12:8] != value[4:0])
+      fail($sformatf("MISS_LEVEL %s after a write at the edge of a release, peak must equal the lowered live",
+                     level_text(value)));
+
+    // WRITE ONE EDGE BEFORE A RELEASE
+    access_at_step(1'b1, 1'b1, -1, "write one edge before a release", value);
+    check_level("after the write one edge before a release", value);
+    if (value[12:8] != value[4:0] + 5'd1)
+      fail($sformatf("MISS_LEVEL %s after a write one edge before a release, peak must keep the live of the write's edge",
+                     level_text(value)));
+
+    // READS AROUND STEPS
+    access_at_step(1'b0, 1'b0, 0, "read at the edge of an allocation", value);
+    access_at_step(1'b0, 1'b0, 1, "read one edge after an allocation", value);
+    write_level(32'h0);
+    access_at_step(1'b0, 1'b0, 1, "read one edge after an allocation that follows a write", value);
+    access_at_step(1'b0, 1'b1, 0, "read at the edge of a release", value);
+    access_at_step(1'b0, 1'b1, 1, "read one edge after a release", value);
+    write_level(32'h0);
+    access_at_step(1'b0, 1'b1, 1, "read one edge after a release that follows a write", value);
+    fill_hold = 1'b0;
+    drain();
+    expect_level("same-edge cases drained");
+  endtask
+
+  // rst_n alone with entries in use and traffic running. The first access after it reads 0.
+  task automatic case_level_reset();
+    fill_latency_min = 20;
+    fill_latency_max = 60;
+    level_traffic_on = 1'b1;
+    fork
+      level_traffic();
+      begin
+        while (level_live < 6)
+          @(negedge clk);
+        wait_cycles(between(0, 20));
+        #(draw(1000) / 1000.0 * period_ns);
+        level_traffic_on = 1'b0;
+        pulse_core_reset(CORE_RESET_CYCLES);
+      end
+    join
+    check_level_unaligned("as the first access after rst_n", 32'd0);
+    wait_ready(SWEEP_CYCLES + 64);
+    configure_slot(0, 1'b1, 4'd6);
+    expect_level("after the sweep");
+    fill_latency_min = 0;
+    fill_latency_max = 0;
+    fill_hold = 1'b1;
+    push_misses(3);
+    wait_lookups_taken();
+    expect_level("three misses after rst_n");
+    fill_hold = 1'b0;
+    drain();
+    expect_level("after rst_n, drained");
+  endtask
+
+  task automatic run_miss_level();
+    bring_up(8'h3F);
+    check_reset_values();
+    configure_slot(0, 1'b1, 4'd6);
+    load_codebook(0, 1, 0);
+    check_alignment();
+    case_level_in_traffic();
+    case_level_stale();
+    case_level_peak();
+    case_level_same_edge();
+    case_level_reset();
+    fill_latency_min = 8;
+    fill_latency_max = 24;
+    check_counters("miss_level");
+    $display("miss level: %0d reads checked, %0d allocations and %0d releases modelled", level_checks, level_allocations,
+             level_releases);
+    if (level_unsure)
+      fail("bench: a miss of the miss-level case was not predicted");
+  endtask
--- a/tb/embedding_cache_tb.sv
+++ b/tb/embedding_cache_tb.sv
@@ -240,6 +240,26 @@
   int bags_pooled = 0;
   int lookup_history [0:15];
 
+  // MODEL: MISS-MERGE LEVEL
+  // Entries taken by certain misses and released by claiming fills, as live and peak stand after
+  // each edge. A miss the model could not predict leaves the level unsure until the next reset.
+  localparam int LEVEL_TAKE_EDGES = 5;     // live steps at edge 5 after the lookup that misses
+  localparam int LEVEL_RELEASE_EDGES = 7;  // and at F+7 after a fill that claims a request
+  typedef struct packed {
+    logic       known;
+    logic [7:0] live;
+    logic [7:0] peak;
+  } level_t;
+
+  int     level_steps [int];
+  int     level_write_edges[$];
+  level_t level_record [int];
+  int     level_live = 0;
+  int     level_peak = 0;
+  bit     level_unsure = 1'b0;
+  int     level_allocations = 0;
+  int     level_releases = 0;
+
   // TRAFFIC KNOBS
   bit         lookups_enabled = 1'b1;
   int         lookup_gap_per_256 = 0;
@@ -402,6 +422,7 @@
     for (int i = 0; i < 16; i++)
       lookup_history[i] = 0;
     rmw_clear();
+    level_restart();
   endfunction
 
   function automatic void accept_lookup(input lookup_item_t item);
@@ -470,12 +491,15 @@
         entry.epoch = 16'(epoch);
         entry.requested = 1'b0;
         entries.push_back(entry);
+        level_step(cycle + LEVEL_TAKE_EDGES, 1);
+        level_allocations++;
       end
     end else if (live_entry(key)) begin
       candidate.miss_class = 2'(NO_MISS);
       merge_certain++;
     end else begin
       candidate.miss_class = 2'(MAY_MISS);
+      level_unsure = 1'b1;
     end
     candidates.push_back(candidate);
   endfunction
@@ -522,6 +546,10 @@
       entry.epoch = candidates[found].epoch;
       entry.requested = 1'b1;
       entries.push_back(entry);
+      if (accepted_edge[int'(candidates[found].serial)] + LEVEL_TAKE_EDGES > cycle)
+        level_step(accepted_edge[int'(candidates[found].serial)] + LEVEL_TAKE_EDGES, 1);
+      else
+        level_live++;
     end
     candidates[found].matched = 1'b1;
     request.key = key;
@@ -583,6 +611,45 @@
     codebook_known[write.slot][s][write.code] = 1'b1;
   endfunction
 
+  // MODEL: LEVEL STEPS
+  function automatic void level_step(input int edge_number, input int change);
+    if (level_steps.exists(edge_number))
+      level_steps[edge_number] += change;
+    else
+      level_steps[edge_number] = change;
+  endfunction
+
+  function automatic void level_restart();
+    level_steps.delete();
+    level_write_edges.delete();
+    level_live = 0;
+    level_peak = 0;
+    level_unsure = 1'b0;
+  endfunction
+
+  // The core's registers are reset from the fourth edge that samples rst_n low at the latest.
+  function automatic void level_edge();
+    level_t record;
+    bit written;
+    if (level_steps.exists(cycle)) begin
+      level_live += level_steps[cycle];
+      level_steps.delete(cycle);
+    end
+    written = 1'b0;
+    while (level_write_edges.size() > 0 && level_write_edges[0] <= cycle)
+      written |= level_write_edges.pop_front() == cycle;
+    if (written || level_live > level_peak)
+      level_peak = level_live;
+    if (!level_unsure && (level_live < 0 || level_live > MERGE_ENTRIES))
+      fail($sformatf("bench: the level model counts %0d merge entries in use", level_live));
+    record.known = !level_unsure && !(rst_n !== 1'b1 && core_low_edges < 4);
+    record.live = 8'(level_live);
+    record.peak = 8'(level_peak);
+    level_record[cycle] = record;
+    if (level_record.exists(cycle - 4000))
+      level_record.delete(cycle - 4000);
+  endfunction
+
   // SCOREBOARD
   function automatic logic [63:0] pool_subvector(input int subvector, input logic [31:0] choice);
     logic [31:0] sum;
@@ -914,6 +981,7 @@
       if (core_release_edges > 3)
         core_in_reset = 1'b0;
     end
+    level_edge();
     reset_state_judged = (!rst_n && core_low_edges >= 4) || (core_reset_acted && rst_n && core_release_edges <= 3);
     ready_low_judged = (!rst_n && core_low_edges >= 4) || (core_reset_acted && rst_n && core_release_edges <= SWEEP_CYCLES);
     if (core_reset_acted)
@@ -986,6 +1054,8 @@
             if (rst_n && noc_requests.size() > 0) begin
               claimed_fills.push_back(cycle);
               rmw_fill_claimed(noc_requests[0].key);
+              level_step(cycle + LEVEL_RELEASE_EDGES, -1);
+              level_releases++;
             end
             accept_row_fill();
           end
@@ -1477,6 +1547,7 @@
     expect_register(ADDR_MERGE_COUNT, 32'hFFFF_FFFF, 32'd0, "MERGE_COUNT after reset");
     expect_register(ADDR_REPLAY_COUNT, 32'hFFFF_FFFF, 32'd0, "REPLAY_COUNT after reset");
     expect_register(ADDR_NONRESIDENT_COUNT, 32'hFFFF_FFFF, 32'd0, "NONRESIDENT_COUNT after reset");
+    expect_register(ADDR_MISS_LEVEL, 32'hFFFF_FFFF, 32'd0, "MISS_LEVEL after reset");
     expect_register(ADDR_STATUS, 32'hFFFF_FFFD, 32'd0, "STATUS after reset");
   endtask
 
@@ -1556,6 +1627,7 @@
 
   `include "embedding_cache_tests.svh"
   `include "embedding_cache_model_cases.svh"
+  `include "embedding_cache_level_cases.svh"
 
   // MAIN
   initial begin
@@ -1571,6 +1643,7 @@
       "random": run_random();
       "model_cases": run_model_cases();
       "fill_window": run_fill_window();
+      "miss_level": run_miss_level();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     rmw_report(test_name == "fill_window");
--- a/tb/embedding_cache_tests.svh
+++ b/tb/embedding_cache_tests.svh
@@ -508,8 +508,8 @@
 
   // Register writes whose address and data arrive up to 2.5 ns after the edge that raises cfg_req.
   task automatic case_late_register_port();
-    logic [15:0] unmapped[$] = '{16'h0040, 16'h0014, 16'h0018, 16'h001C, 16'h0038, 16'hFFFC, 16'h1004, 16'h8020, 16'h0005,
-                                 16'h0022};
+    logic [15:0] unmapped[$] = '{16'h0040, 16'h0014, 16'h0018, 16'h001C, 16'h003C, 16'hFFFC, 16'h1004, 16'h8020, 16'h0005,
+                                 16'h0022, 16'h1038, 16'h003A};
     logic [31:0] value;
     logic [15:0] target;
     real late;
