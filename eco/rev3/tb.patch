--- a/tb/embedding_bench_pkg.sv
+++ b/tb/embedding_bench_pkg.sv
@@ -13,7 +13,7 @@
   localparam logic [15:0] ADDR_REPLAY_COUNT = 16'h0030;
   localparam logic [15:0] ADDR_NONRESIDENT_COUNT = 16'h0034;
   localparam logic [15:0] ADDR_MISS_LEVEL = 16'h0038;
-  localparam logic [31:0] ID_VALUE = 32'h454D_4302;
+  localparam logic [31:0] ID_VALUE = 32'h454D_4303;
 
   // SIZES
   localparam int SUBVECTORS = 16;
--- a/tb/embedding_cache_model_cases.svh
+++ b/tb/embedding_cache_model_cases.svh
@@ -370,7 +370,7 @@
         repeat (2)
           @(posedge cfg_clk);
         register_read(ADDR_STATUS, value);
-        if (value !== 32'h2)
+        if ((value & ~32'h4) !== 32'h2)
           fail($sformatf("STATUS read raised during rst_n reads %08h, expected sweep_busy alone", value));
       end
     join
--- /dev/null
+++ b/tb/embedding_cache_stall_cases.svh
@@ -0,0 +1,308 @@
+  // LOOKUP STALL
+  int          stall_checks = 0;
+  int          stall_sweep_from = -1;    // first edge of the current sweep that samples lookup_ready low
+  logic [31:0] stall_rows[$];
+
+  // STATUS READS
+  // sweep is 1 or 0 where sweep_busy is known, and -1 where the read may fall on the sweep's end.
+  function automatic void stall_check_word(input logic [31:0] value, input logic expected, input int sweep,
+                                           input string what);
+    stall_checks++;
+    if (value[2] !== expected || value[0] !== stray_flag_expected || value[31:3] !== 29'd0
+        || (sweep >= 0 && value[1] !== sweep[0]))
+      fail($sformatf("STATUS %s reads %08h, expected lookup_stall %b, stray_fill %b%s", what, value, expected,
+                     stray_flag_expected, sweep >= 0 ? $sformatf(", sweep_busy %0d", sweep) : ""));
+  endfunction
+
+  task automatic expect_stall_flag(input logic expected, input int sweep, input string what);
+    logic [31:0] value;
+    int exact_before;
+    exact_before = stall_reads_exact;
+    stall_read_what = what;
+    register_read(ADDR_STATUS, value);
+    stall_read_what = "";
+    if (stall_reads_exact == exact_before)
+      fail($sformatf("bench: the stall model leaves the flag open for the read %s", what));
+    stall_check_word(value, expected, sweep, what);
+    $display("lookup stall: %s: STATUS %08h", what, value);
+  endtask
+
+  // SWEEPS
+  // An invalidate sweep written at edge I holds lookup_ready low from I+2 for SWEEP_CYCLES edges,
+  // so stall probes can be offered at planned edges inside it without a transfer.
+  task automatic stall_sweep();
+    int access_edge;
+    if (stall_sweep_from >= 0)
+      wait_sweep_end();
+    quiet_lookups();
+    advance_epoch();
+    aligned_slot(access_edge);
+    register_write(ADDR_CONTROL, 32'h1);
+    stall_sweep_from = access_edge + 2;
+  endtask
+
+  task automatic stall_sweep_end();
+    wait_sweep_end();
+    stall_sweep_from = -1;
+    lookups_enabled = 1'b1;
+  endtask
+
+  // An access edge with room for probes up to two edges after it, inside the sweep when in_sweep
+  // is set. The access must start at once.
+  task automatic stall_slot(input bit in_sweep, output int access_edge);
+    forever begin
+      aligned_slot(access_edge);
+      if (!in_sweep || (stall_sweep_from >= 0 && access_edge + 2 <= stall_sweep_from + SWEEP_CYCLES - 16))
+        return;
+      stall_sweep();
+    end
+  endtask
+
+  function automatic void stall_probe(input int first, input int last);
+    probe_from = first;
+    probe_to = last;
+  endfunction
+
+  // PLANNED ACCESSES
+  // A read at edge S returns the flag as it stood after S-1. A probe is offered at S + offset.
+  task automatic stall_read_planned(input bit probe, input int offset, input logic expected, input string what);
+    logic [31:0] value;
+    logic [1:0] may;
+    int access_edge;
+    stall_slot(probe, access_edge);
+    if (probe)
+      stall_probe(access_edge + offset, access_edge + offset);
+    stall_read_edge = access_edge;
+    stall_read_what = what;
+    register_read(ADDR_STATUS, value);
+    stall_read_edge = -1;
+    stall_read_what = "";
+    may = stall_after(access_edge - 1);
+    if (may != (expected ? 2'b10 : 2'b01))
+      fail($sformatf("bench: the stall model holds %s after edge %0d for %s", stall_text(may), access_edge - 1, what));
+    stall_check_word(value, expected, probe ? 1 : -1, what);
+    $display("lookup stall: %s, read at edge %0d: STATUS %08h", what, access_edge, value);
+  endtask
+
+  // A write of data to STATUS at edge W, with a probe at W + offset.
+  task automatic stall_write_planned(input logic [31:0] data, input bit probe, input int offset, input string what);
+    int access_edge;
+    stall_slot(probe, access_edge);
+    if (probe)
+      stall_probe(access_edge + offset, access_edge + offset);
+    if (data[2])
+      stall_clear_edges.push_back(access_edge);
+    stall_clear_planned = 1'b1;
+    register_write(ADDR_STATUS, data);
+    stall_clear_planned = 1'b0;
+    if (data[0])
+      stray_flag_expected = 1'b0;
+    $display("lookup stall: %s, write of %08h at edge %0d%s", what, data, access_edge,
+             probe ? $sformatf(", probe at edge %0d", access_edge + offset) : "");
+  endtask
+
+  // CASES
+  // Set, clear and their edges against single probes in invalidate sweeps.
+  task automatic case_stall_edges();
+    logic [15:0] aliases[$] = '{16'h1010, 16'h8010, 16'h0110, 16'h0090, 16'h0011, 16'h0012, 16'h0014, ADDR_ID};
+    stall_sweep();
+    expect_stall_flag(1'b0, 1, "before any stall");
+    stall_read_planned(1'b1, 0, 1'b0, "read at the edge of a stall");
+    expect_stall_flag(1'b1, -1, "after that stall");
+    stall_write_planned(32'h0000_0001, 1'b0, 0, "write of 0 to bit 2");
+    expect_stall_flag(1'b1, -1, "after a write of 0 to bit 2");
+    stall_write_planned(32'hFFFF_FFFB, 1'b0, 0, "write of every bit but bit 2");
+    expect_stall_flag(1'b1, -1, "after a write of every bit but bit 2");
+
+    // WRITES TO ALIASES
+    // STATUS is decoded on all 16 address bits, and ID ignores writes.
+    foreach (aliases[i])
+      register_write(aliases[i], 32'hFFFF_FFFF);
+    expect_stall_flag(1'b1, -1, "after writes of all ones to aliases of STATUS and to ID");
+    stall_write_planned(32'h0000_0004, 1'b0, 0, "clearing write");
+    expect_stall_flag(1'b0, -1, "after the clearing write");
+    stall_read_planned(1'b1, -1, 1'b1, "read one edge after a stall");
+    stall_write_planned(32'h0000_0004, 1'b1, -1, "clearing write one edge after a stall");
+    expect_stall_flag(1'b0, -1, "after a clearing write one edge after a stall");
+    stall_write_planned(32'h0000_0004, 1'b1, 0, "clearing write at the edge of a stall");
+    expect_stall_flag(1'b1, -1, "after a clearing write at the edge of a stall");
+    stall_write_planned(32'hFFFF_FFFF, 1'b1, 1, "clearing write one edge before a stall");
+    expect_stall_flag(1'b1, -1, "after a clearing write one edge before a stall");
+    stall_sweep_end();
+
+    // CLEARED APART FROM STRAY_FILL
+    stray_pending = 1;
+    drain();
+    expect_stall_flag(1'b1, 0, "after a stray fill with the flag set");
+    stall_write_planned(32'h0000_0004, 1'b0, 0, "clearing write with stray_fill set");
+    expect_stall_flag(1'b0, 0, "after a write of 1 to bit 2 with stray_fill set");
+    stall_write_planned(32'h0000_0001, 1'b0, 0, "write of 1 to bit 0");
+    expect_stall_flag(1'b0, 0, "after a write of 1 to bit 0");
+  endtask
+
+  // Hits alone leave lookup_ready high, so traffic after a clear leaves the flag at 0. Misses
+  // then close the lookup port for two edges after each claimed fill while lookups wait.
+  task automatic case_stall_traffic();
+    logic [31:0] bag_keys[$];
+    int samples;
+    int gap_samples;
+    int lookups;
+    drain();
+    stall_rows.delete();
+    for (int i = 0; i < 32; i++)
+      stall_rows.push_back(fresh_row());
+    push_bags_of(stall_rows, 4);
+    drain();
+    stall_write_planned(32'h0000_0004, 1'b0, 0, "clearing write before hits");
+    expect_stall_flag(1'b0, 0, "before the hits");
+
+    // HITS
+    samples = stall_samples;
+    lookups = model_lookups;
+    lookup_gap_per_256 = 192;
+    for (int b = 0; b < 40; b++) begin
+      bag_keys.delete();
+      repeat (between(1, 3))
+        bag_keys.push_back(pick(stall_rows));
+      void'(push_bag(bag_keys));
+    end
+    drain();
+    lookup_gap_per_256 = 0;
+    if (stall_samples != samples)
+      fail($sformatf("bench: lookup_ready dropped under hits alone (%0d stalls)", stall_samples - samples));
+    $display("lookup stall: %0d lookups of cached rows with no stall", model_lookups - lookups);
+    expect_stall_flag(1'b0, 0, "after hits with no stall");
+
+    // MISSES IN TRAFFIC
+    samples = stall_samples;
+    gap_samples = stall_gap_samples;
+    lookups = model_lookups;
+    for (int b = 0; b < 24; b++) begin
+      bag_keys.delete();
+      repeat (between(2, 5))
+        bag_keys.push_back(draw(3) == 0 ? fresh_row() : pick(stall_rows));
+      void'(push_bag(bag_keys));
+    end
+    drain();
+    if (stall_gap_samples == gap_samples)
+      fail("bench: no lookup was held off behind a row fill in the traffic with misses");
+    $display("lookup stall: %0d edges held off in %0d lookups with misses, %0d of them behind row fills",
+             stall_samples - samples, model_lookups - lookups, stall_gap_samples - gap_samples);
+    expect_stall_flag(1'b1, 0, "after a stall in traffic");
+  endtask
+
+  // rst_n with probes offered while the core is in reset, up to the second edge that samples the
+  // release, when the synchronized reset still holds the flag at 0. With read_during set, a read
+  // is raised during rst_n, and waits for the core. Otherwise the read is raised in the first
+  // cfg_clk cycle after the release. A lookup offered in the sweep then sets the flag.
+  task automatic stall_core_reset(input bit read_during, input int cycles, input string what);
+    logic [31:0] one[$];
+    int samples;
+    quiet_lookups();
+    drain();
+    samples = stall_samples;
+    fork
+      pulse_core_reset(cycles);
+      begin
+        while (lookup_ready !== 1'b0)
+          @(negedge clk);
+        stall_probe(cycle + 2, 1 << 30);
+        wait (rst_n === 1'b1);
+        stall_probe(probe_from, cycle + 2);
+      end
+      if (read_during) begin
+        repeat (2)
+          @(posedge cfg_clk);
+        expect_stall_flag(1'b0, 1, $sformatf("raised during %s", what));
+      end
+    join
+    if (!read_during)
+      expect_stall_flag(1'b0, 1, $sformatf("in the first cycle after %s", what));
+    if (stall_samples == samples)
+      fail($sformatf("bench: no probe was sampled during %s", what));
+    one.push_back(row_key(4'd15, 28'h000_0033));
+    void'(push_bag(one));
+    lookups_enabled = 1'b1;
+    wait_cycles(4);
+    expect_stall_flag(1'b1, 1, $sformatf("with a lookup offered in the sweep after %s", what));
+    wait_ready(SWEEP_CYCLES + 64);
+    drain();
+    configure_slot(0, 1'b1, 4'd6);
+  endtask
+
+  // A single probe at the third edge that samples the release, the first edge at which the
+  // synchronized reset lets the flag go.
+  task automatic stall_release_probe();
+    int samples;
+    stall_write_planned(32'h0000_0004, 1'b0, 0, "clearing write before rst_n");
+    quiet_lookups();
+    drain();
+    samples = stall_samples;
+    fork
+      pulse_core_reset(CORE_RESET_CYCLES);
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        stall_probe(cycle + 3, cycle + 3);
+      end
+    join
+    wait_cycles(4);
+    if (stall_samples != samples + 1)
+      fail($sformatf("bench: %0d stalls sampled around rst_n, expected the probe at the third edge alone",
+                     stall_samples - samples));
+    expect_stall_flag(1'b1, 1, "after a probe at the third edge that samples the release of rst_n");
+    wait_ready(SWEEP_CYCLES + 64);
+    drain();
+    configure_slot(0, 1'b1, 4'd6);
+  endtask
+
+  task automatic case_stall_resets();
+    stall_core_reset(1'b1, 40, "rst_n");
+    stall_core_reset(1'b0, CORE_RESET_CYCLES, "a short rst_n");
+    stall_release_probe();
+
+    // cfg_rst_n alone keeps the flag, and a stall during it is caught.
+    expect_stall_flag(1'b1, 0, "before cfg_rst_n");
+    pulse_port_reset(PORT_RESET_CYCLES);
+    expect_stall_flag(1'b1, 0, "in the first cycle after cfg_rst_n");
+    stall_write_planned(32'h0000_0004, 1'b0, 0, "clearing write before cfg_rst_n");
+    stall_sweep();
+    fork
+      pulse_port_reset(PORT_RESET_CYCLES);
+      begin
+        wait (cfg_rst_n === 1'b0);
+        stall_probe(cycle + 2, cycle + 3);
+      end
+    join
+    expect_stall_flag(1'b1, 1, "in the first cycle after cfg_rst_n with a stall during it");
+    stall_sweep_end();
+  endtask
+
+  task automatic run_lookup_stall();
+    int open_before;
+    if (first_reset_done) begin
+      quiet_lookups();
+      drain();
+      fork
+        pulse_core_reset(CORE_RESET_CYCLES);
+        pulse_port_reset(PORT_RESET_CYCLES);
+      join
+      wait_ready(SWEEP_CYCLES + 64);
+      expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
+    end else begin
+      bring_up(8'h3F);
+    end
+    open_before = stall_reads_open;
+    check_reset_values();
+    configure_slot(0, 1'b1, 4'd6);
+    load_codebook(0, 1, 0);
+    lookups_enabled = 1'b1;
+    check_alignment();
+    case_stall_edges();
+    case_stall_traffic();
+    case_stall_resets();
+    check_counters("lookup_stall");
+    if (stall_reads_open != open_before)
+      fail($sformatf("bench: %0d STATUS reads of the lookup stall case left the flag open", stall_reads_open - open_before));
+    $display("lookup stall: %0d STATUS reads checked by the case", stall_checks);
+  endtask
--- a/tb/embedding_cache_tb.sv
+++ b/tb/embedding_cache_tb.sv
@@ -275,6 +275,9 @@
   int         fill_kind_driven = FILL_NONE;
   int         last_row_fill_edge = 0;
   int         last_codebook_edge = 0;
+  int         probe_from = -1;          // edges at which a lookup is offered with no item behind it
+  int         probe_to = -1;
+  bit         probe_driven = 1'b0;
 
   // RESET TRACKING
   int  reset_events = 0;
@@ -650,6 +653,94 @@
       level_record.delete(cycle - 4000);
   endfunction
 
+  // MODEL: LOOKUP STALL
+  // STATUS.lookup_stall as the set of values it may hold after each edge (bit 0 for 0, bit 1 for
+  // 1). Both stay open over a clearing write whose edge is not planned, until the next stall or
+  // reset settles the flag.
+  logic [1:0] stall_may = 2'b11;
+  logic [1:0] stall_record [int];
+  int         stall_clear_edges[$];
+  bit         stall_clear_planned = 1'b0;
+  int         stall_read_edge = -1;    // edge of a planned STATUS read
+  string      stall_read_what = "";
+  int         stall_clears_open = 0;
+  int         stall_clear_tail = -1;
+  bit         stall_stage = 1'b0;      // the core reset synchronizer, as the flag sees it
+  bit         stall_sync = 1'b0;
+  int         stall_sync_edges = 0;
+  int         stall_samples = 0;
+  int         stall_gap_samples = 0;   // stalls at F+2 or F+3 of a claimed row fill
+  int         stall_reads_exact = 0;
+  int         stall_reads_open = 0;
+
+  function automatic string stall_text(input logic [1:0] may);
+    return may == 2'b01 ? "0" : (may == 2'b10 ? "1" : "0 or 1");
+  endfunction
+
+  // The bench moves rst_n at least 30 ps away from every clk edge, and the netlists run without
+  // delays, so the first synchronizer stage never misses it. The synchronized reset therefore
+  // acts exactly at the third edge that samples rst_n low and lets go at the third that samples
+  // it high.
+  function automatic void stall_edge();
+    logic [1:0] next;
+    bit stall;
+    bit clear;
+    stall = lookup_valid === 1'b1 && lookup_ready === 1'b0;
+    if (stall) begin
+      stall_samples++;
+      foreach (claimed_fills[i])
+        if (cycle == claimed_fills[i] + 2 || cycle == claimed_fills[i] + 3)
+          stall_gap_samples++;
+    end
+    clear = 1'b0;
+    while (stall_clear_edges.size() > 0 && stall_clear_edges[0] <= cycle)
+      clear |= stall_clear_edges.pop_front() == cycle;
+    if (stall) begin
+      next = 2'b10;
+    end else begin
+      next = stall_may;
+      if (clear)
+        next = 2'b01;
+      else if (stall_clears_open > 0 || cycle <= stall_clear_tail)
+        next |= 2'b01;
+      if ($isunknown({lookup_valid, lookup_ready}))
+        next |= 2'b10;
+    end
+    if (stall_sync_edges < 2)
+      next |= 2'b01;
+    else if (!stall_sync)
+      next = 2'b01;
+    stall_sync = stall_stage;
+    stall_stage = rst_n === 1'b1;
+    if (stall_sync_edges < 2)
+      stall_sync_edges++;
+    stall_may = next;
+    stall_record[cycle] = next;
+    if (stall_record.exists(cycle - 4000))
+      stall_record.delete(cycle - 4000);
+  endfunction
+
+  function automatic logic [1:0] stall_after(input int edge_number);
+    return stall_record.exists(edge_number) ? stall_record[edge_number] : 2'b11;
+  endfunction
+
+  // A read performed at edge E returns the flag as it stood after E-1. The edge of a read that
+  // was not planned lies after the edge 'first' and no later than 'last'.
+  function automatic void stall_check_read(input logic value, input int first, input int last);
+    logic [1:0] may;
+    may = 2'b00;
+    for (int e = first; e < last; e++)
+      may |= stall_after(e);
+    if (may == 2'b11) begin
+      stall_reads_open++;
+      return;
+    end
+    stall_reads_exact++;
+    if (value === 1'bx || value === 1'bz || !may[value])
+      fail($sformatf("STATUS.lookup_stall reads %b, expected %s (read between edges %0d and %0d%s)", value, stall_text(may),
+                     first, last, stall_read_what == "" ? "" : {", ", stall_read_what}));
+  endfunction
+
   // SCOREBOARD
   function automatic logic [63:0] pool_subvector(input int subvector, input logic [31:0] choice);
     logic [31:0] sum;
@@ -982,6 +1073,7 @@
         core_in_reset = 1'b0;
     end
     level_edge();
+    stall_edge();
     reset_state_judged = (!rst_n && core_low_edges >= 4) || (core_reset_acted && rst_n && core_release_edges <= 3);
     ready_low_judged = (!rst_n && core_low_edges >= 4) || (core_reset_acted && rst_n && core_release_edges <= SWEEP_CYCLES);
     if (core_reset_acted)
@@ -1071,7 +1163,9 @@
           fail("bench: fill transferred with nothing presented");
       endcase
     end
-    if (lookup_valid === 1'b1 && offered_edge < 0)
+    if (probe_driven && lookup_valid === 1'b1 && lookup_ready !== 1'b0)
+      fail($sformatf("bench: a lookup offered as a stall probe met lookup_ready %b", lookup_ready));
+    if (lookup_valid === 1'b1 && !probe_driven && offered_edge < 0)
       offered_edge = cycle;
     if (lookup_transfer && lookup_queue.size() > 0) begin
       lookup_item_t item;
@@ -1103,6 +1197,7 @@
     held_rst_n = rst_n;
 
     // LOOKUP DRIVER
+    probe_driven = 1'b0;
     if (lookups_enabled && lookup_queue.size() > 0 && int'(lookup_queue[0].not_before) <= cycle
         && int'(draw(256)) >= lookup_gap_per_256) begin
       lookup_valid <= 1'b1;
@@ -1110,6 +1205,13 @@
       lookup_row <= lookup_queue[0].row;
       lookup_bag <= lookup_queue[0].bag;
       lookup_last <= lookup_queue[0].last;
+    end else if (cycle + 1 >= probe_from && cycle + 1 <= probe_to) begin
+      probe_driven = 1'b1;
+      lookup_valid <= 1'b1;
+      lookup_table <= 4'(draw(16));
+      lookup_row <= 28'(draw(1 << 28));
+      lookup_bag <= 15'(draw(1 << 15));
+      lookup_last <= 1'(draw(2));
     end else begin
       lookup_valid <= 1'b0;
       lookup_table <= 4'(draw(16));
@@ -1218,13 +1320,24 @@
   bit cfg_busy = 1'b0;
   bit port_reserved = 1'b0;
 
+  // A clearing write abandoned by cfg_rst_n may still be performed for a few edges after.
+  function automatic void stall_clear_done(input bit clearing, input int tail);
+    if (!clearing)
+      return;
+    stall_clears_open--;
+    if (cycle + tail > stall_clear_tail)
+      stall_clear_tail = cycle + tail;
+  endfunction
+
   // The requester drives its outputs 50 ps after the cfg_clk edge, as a register would, so that
   // no bench process samples them in the same time step as they change.
   task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit completed, input real late_ns = -1.0);
     int waited;
     int events;
+    int raised_edge;
     bit quiet;
+    bit clearing;
     completed = 1'b0;
     read_data = 32'd0;
     while (cfg_busy)
@@ -1244,12 +1357,17 @@
     end
     cfg_addr = address;
     cfg_wdata = data;
+    raised_edge = cycle;
+    clearing = write && address == ADDR_STATUS && data[2] && !stall_clear_planned;
+    if (clearing)
+      stall_clears_open++;
     events = reset_events;
     quiet = rst_n === 1'b1 && !core_in_reset;
     waited = 0;
     forever begin
       @(posedge cfg_clk);
       if (cfg_rst_n !== 1'b1) begin
+        stall_clear_done(clearing, 4);
         #0.05;
         cfg_req = 1'b0;
         cfg_busy = 1'b0;
@@ -1260,6 +1378,7 @@
       waited++;
       if (waited > 400) begin
         fail($sformatf("register access (write %0d) to 0x%04h: no cfg_ack after 400 cfg_clk cycles", write, address));
+        stall_clear_done(clearing, 4);
         cfg_busy = 1'b0;
         return;
       end
@@ -1269,6 +1388,11 @@
                      address, waited - 1));
     read_data = cfg_rdata;
     completed = 1'b1;
+    stall_clear_done(clearing, 0);
+    if (!write && address == ADDR_STATUS && stall_read_edge >= 0)
+      stall_check_read(read_data[2], stall_read_edge - 1, stall_read_edge);
+    else if (!write && address == ADDR_STATUS)
+      stall_check_read(read_data[2], raised_edge, cycle);
     #0.05;
     cfg_req = 1'b0;
     cfg_write = 1'(draw(2));
@@ -1457,7 +1581,7 @@
                      hit_certain, merge_certain));
     if (status[0] !== stray_flag_expected)
       fail($sformatf("%s: STATUS.stray_fill %b, expected %b", when, status[0], stray_flag_expected));
-    if (status[31:1] !== 31'd0)
+    if ({status[31:3], status[1]} !== 30'd0)
       fail($sformatf("%s: STATUS reads %08h with no sweep running", when, status));
     $display("%s: %0d lookups, %0d hits, %0d misses, %0d merges, %0d non-resident", when, lookups, hits, misses, merges,
              nonresident);
@@ -1485,7 +1609,7 @@
     wait_cycles(2);
     sweep_check = 1'b0;
     expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL right after the invalidate write");
-    expect_register(ADDR_STATUS, 32'hFFFF_FFFE, 32'h2, "STATUS during the invalidate sweep");
+    expect_register(ADDR_STATUS, 32'hFFFF_FFFA, 32'h2, "STATUS during the invalidate sweep");
     if (twice) begin
       while (cycle < acknowledged + 150)
         @(negedge clk);
@@ -1507,7 +1631,7 @@
       fail($sformatf("the invalidate sweep ended %0d cycles after the write began, under %0d", cycle - started, SWEEP_CYCLES));
     $display("invalidate (written twice %0d): CONTROL read 0 again %0d cycles after the write was acknowledged", twice,
              cycle - acknowledged);
-    expect_register(ADDR_STATUS, 32'hFFFF_FFFE, 32'h0, "STATUS once CONTROL reads 0 after an invalidate");
+    expect_register(ADDR_STATUS, 32'hFFFF_FFFA, 32'h0, "STATUS once CONTROL reads 0 after an invalidate");
     if (twice && cycle > acknowledged + SWEEP_CYCLES + 124)
       fail($sformatf("a second invalidate write during the sweep kept CONTROL at 1 until %0d cycles after the first",
                      cycle - acknowledged));
@@ -1548,7 +1672,7 @@
     expect_register(ADDR_REPLAY_COUNT, 32'hFFFF_FFFF, 32'd0, "REPLAY_COUNT after reset");
     expect_register(ADDR_NONRESIDENT_COUNT, 32'hFFFF_FFFF, 32'd0, "NONRESIDENT_COUNT after reset");
     expect_register(ADDR_MISS_LEVEL, 32'hFFFF_FFFF, 32'd0, "MISS_LEVEL after reset");
-    expect_register(ADDR_STATUS, 32'hFFFF_FFFD, 32'd0, "STATUS after reset");
+    expect_register(ADDR_STATUS, 32'hFFFF_FFF9, 32'd0, "STATUS after reset");
   endtask
 
   // Resets change at least 30 ps away from every clock edge, so that no bench process samples
@@ -1628,14 +1752,12 @@
   `include "embedding_cache_tests.svh"
   `include "embedding_cache_model_cases.svh"
   `include "embedding_cache_level_cases.svh"
+  `include "embedding_cache_stall_cases.svh"
 
   // MAIN
-  initial begin
-    rst_n = 1'b0;
-    cfg_rst_n = 1'b0;
-    #0.001;
-    check_arithmetic_model();
-    case (test_name)
+  // A run may name a second test with +then=NAME, which starts from the state the first leaves.
+  task automatic run_test(input string name);
+    case (name)
       "workload": run_workload();
       "review_cache": run_review_cache();
       "review_ports": run_review_ports();
@@ -1644,9 +1766,25 @@
       "model_cases": run_model_cases();
       "fill_window": run_fill_window();
       "miss_level": run_miss_level();
-      default: fail($sformatf("unknown test %s", test_name));
+      "lookup_stall": run_lookup_stall();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  initial begin
+    string then_name;
+    rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    #0.001;
+    check_arithmetic_model();
+    run_test(test_name);
+    if ($value$plusargs("then=%s", then_name))
+      run_test(then_name);
     rmw_report(test_name == "fill_window");
+    $display("lookup stall: %0d stalls sampled, %0d STATUS reads checked exactly and %0d with the flag open", stall_samples,
+             stall_reads_exact, stall_reads_open);
+    if (stall_reads_exact == 0)
+      fail($sformatf("bench: no STATUS read checked lookup_stall exactly (%0d left it open)", stall_reads_open));
     if (errors == 0) begin
       $display("bench: %0d cycles, %0d bags and %0d rows pooled", cycle, bags_pooled, rows_pooled);
       $display("BENCH PASS");
--- a/tb/embedding_cache_tests.svh
+++ b/tb/embedding_cache_tests.svh
@@ -613,7 +613,7 @@
     one.push_back(row_key(4'd15, 28'h000_0042));
     void'(push_bag(one));
     register_read(ADDR_STATUS, value);
-    if (value !== 32'h2)
+    if ((value & ~32'h4) !== 32'h2)
       fail($sformatf("R6: STATUS reads %08h in the tag sweep after rst_n, expected sweep_busy alone", value));
     wait_ready(SWEEP_CYCLES + 64);
     drain();
