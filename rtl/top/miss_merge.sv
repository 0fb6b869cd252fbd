// Miss-merge entries, their miss requests and the order in which fills return.
module miss_merge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        compare_lookup,
    input  logic [31:0] compare_key,
    input  logic        enqueue_valid,
    input  logic        enqueue_has_row,
    input  logic [31:0] enqueue_key,
    output logic [3:0]  enqueue_entry,

    input  logic        invalidate,

    output logic        miss_valid,
    input  logic        miss_ready,
    output logic [3:0]  miss_table,
    output logic [27:0] miss_row,

    output logic        outstanding,
    output logic [3:0]  oldest_entry,
    output logic [31:0] oldest_key,
    output logic        oldest_stale,
    input  logic        fill_claim,
    input  logic        fill_done,
    input  logic [3:0]  fill_entry,

    output logic        resolve_seen, // enqueued lookup took no new entry
    output logic        miss_seen,
    output logic        merge_seen
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0] entry_live;
  logic [ENTRIES-1:0] entry_stale;
  logic [31:0]        entry_key [ENTRIES];
  logic [ENTRIES-1:0] key_clk;
  logic [ENTRIES-1:0] key_match;
  logic [ENTRIES-1:0] enqueue_match;
  logic               enqueue_forward;
  logic [3:0]         last_entry;
  logic               enqueue_miss;
  logic               match_any;
  logic               enqueue_join;
  logic               enqueue_allocate;
  logic [3:0]         match_index;
  logic [3:0]         free_index;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] release_entry;
  logic [3:0]         order [ENTRIES];
  logic [4:0]         allocate_ptr;
  logic [4:0]         issue_ptr;
  logic [3:0]         claim_ptr;
  logic [4:0]         requests_out;
  logic [31:0]        miss_key;
  logic               issue_pending;
  logic               issue_load;

  // MATCH IN THE COMPARE STAGE
  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign key_match[e] = entry_live[e] & ~entry_stale[e] & (entry_key[e] == compare_key);
  end

  // The lookup one stage ahead may take an entry at the same edge as this
  // compare, so a lookup with its key follows it into that entry.
  always_ff @(posedge clk) begin
    enqueue_match <= key_match & {ENTRIES{compare_lookup}};
    enqueue_forward <= compare_lookup & enqueue_valid & ~enqueue_has_row & (compare_key == enqueue_key);
  end

  // RESOLVE IN THE ENQUEUE STAGE
  always_comb begin
    match_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (enqueue_match[e])
        match_index = match_index | 4'(e);
    end
  end

  always_comb begin
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_live[e])
        free_index = 4'(e);
    end
  end

  assign enqueue_miss = enqueue_valid & ~enqueue_has_row;
  assign match_any = |enqueue_match;
  assign enqueue_join = enqueue_miss & (enqueue_forward | match_any);
  assign enqueue_allocate = enqueue_miss & ~enqueue_forward & ~match_any;

  always_comb begin
    if (enqueue_forward)
      enqueue_entry = last_entry;
    else if (match_any)
      enqueue_entry = match_index;
    else
      enqueue_entry = free_index;
  end

  always_ff @(posedge clk) begin
    if (enqueue_miss)
      last_entry <= enqueue_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_seen <= 1'b0;
      miss_seen <= 1'b0;
      merge_seen <= 1'b0;
    end else begin
      resolve_seen <= enqueue_valid & ~enqueue_allocate;
      miss_seen <= enqueue_allocate;
      merge_seen <= enqueue_join;
    end
  end

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign allocate[e] = enqueue_allocate & (free_index == 4'(e));
    assign release_entry[e] = fill_done & (fill_entry == 4'(e));

    logic [31:0] key;

    clock_gate u_key_gate (
        .clk        (clk),
        .enable     (allocate[e]),
        .test_enable(scan_en),
        .gated_clk  (key_clk[e])
    );

    always_ff @(posedge key_clk[e]) begin
      key <= enqueue_key;
    end

    assign entry_key[e] = key;

    always_ff @(posedge clk) begin
      if (!rst_n)
        entry_live[e] <= 1'b0;
      else if (allocate[e])
        entry_live[e] <= 1'b1;
      else if (release_entry[e])
        entry_live[e] <= 1'b0;
    end

    // Invalidate-all also marks an entry taken at the same edge.
    always_ff @(posedge clk) begin
      if (!rst_n)
        entry_stale[e] <= 1'b0;
      else if (invalidate)
        entry_stale[e] <= entry_live[e] | allocate[e];
      else if (allocate[e])
        entry_stale[e] <= 1'b0;
    end
  end

  // REQUEST ORDER
  always_ff @(posedge clk) begin
    if (enqueue_allocate)
      order[allocate_ptr[3:0]] <= free_index;
  end

  // The request register reloads only while miss_valid is low, which keeps
  // miss_ready off the key select. One request every two cycles is still
  // faster than the fill writer takes fills.
  assign issue_pending = issue_ptr != allocate_ptr;
  assign issue_load = ~miss_valid & issue_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_ptr <= '0;
      issue_ptr <= '0;
      claim_ptr <= '0;
      requests_out <= '0;
      miss_valid <= 1'b0;
    end else begin
      allocate_ptr <= allocate_ptr + 5'(enqueue_allocate);
      issue_ptr <= issue_ptr + 5'(issue_load);
      claim_ptr <= claim_ptr + 4'(fill_claim);
      requests_out <= requests_out + 5'(miss_valid & miss_ready) - 5'(fill_claim);
      if (issue_load)
        miss_valid <= 1'b1;
      else if (miss_ready)
        miss_valid <= 1'b0;
    end
  end

  // MISS REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (issue_load)
      miss_key <= entry_key[order[issue_ptr[3:0]]];
  end

  assign miss_table = miss_key[31:28];
  assign miss_row = miss_key[27:0];

  // OLDEST REQUEST
  assign outstanding = requests_out != 5'd0;
  assign oldest_entry = order[claim_ptr];
  assign oldest_key = entry_key[oldest_entry];
  assign oldest_stale = entry_stale[oldest_entry];

endmodule
