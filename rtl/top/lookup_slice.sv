// Lookup request register at the west edge, with the admission counters behind lookup_ready.
module lookup_slice (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        lookup_valid,
    output logic        lookup_ready,
    input  logic [3:0]  lookup_table,
    input  logic [27:0] lookup_row,
    input  logic [14:0] lookup_bag,
    input  logic        lookup_last,

    input  logic        slot0_valid,
    input  logic [3:0]  slot0_table,
    input  logic        slot1_valid,
    input  logic [3:0]  slot1_table,

    input  logic [7:0]  maintenance_set,  // fill or sweep set, used while lookups are held off
    input  logic        hold_off,         // fill gap or tag sweep
    input  logic        dispatched,       // the dispatch register held a row
    input  logic        resolved_bypass,  // a lookup left the compare stage without a merge entry
    input  logic        resolved_queue,   // a lookup left the enqueue stage without a new merge entry
    input  logic        entry_freed,
    input  logic        bag_popped,
    input  logic [3:0]  code_credit_seen,
    input  logic        miss_waiting,

    output logic        slice_valid,
    output logic        slice_read,       // tag and row macros read this cycle
    output logic        slice_resident,
    output logic        slice_table_slot,
    output logic [3:0]  slice_table,
    output logic [27:0] slice_row,
    output logic [14:0] slice_bag,
    output logic        slice_last
);

  logic        accept;
  logic        resident0;
  logic        resident1;
  logic [7:0]  slice_set;
  logic [19:0] slice_row_upper;

  assign accept = lookup_valid & lookup_ready;
  assign resident0 = slot0_valid & (lookup_table == slot0_table);
  assign resident1 = slot1_valid & (lookup_table == slot1_table);

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_read <= 1'b0;
    end else begin
      slice_valid <= accept;
      slice_read <= accept & (resident0 | resident1);
    end
  end

  always_ff @(posedge clk) begin
    slice_resident <= resident0 | resident1;
    slice_table_slot <= ~resident0;
    slice_table <= lookup_table;
    slice_row_upper <= lookup_row[27:8];
    slice_bag <= lookup_bag;
    slice_last <= lookup_last;
  end

  // The set register addresses the tag and row macros directly, so it carries
  // the fill writer's or the sweep's set whenever lookups are held off.
  always_ff @(posedge clk) begin
    if (lookup_ready)
      slice_set <= lookup_row[7:0];
    else
      slice_set <= maintenance_set;
  end

  assign slice_row = {slice_row_upper, slice_set};

  // ADMISSION COUNTERS
  // Counters see each accept a cycle late, from the slice, and the next ready
  // assumes an accept whenever ready is high. This keeps the lookup port off
  // these paths at the cost of one conservative cycle.
  logic [4:0]        queue_room;
  logic [4:0]        entry_room;
  logic [4:0]        bag_room;
  logic signed [5:0] credit_slack [4];
  logic [4:0]        entry_return;
  logic              bag_taken;
  logic [4:0]        room_one;
  logic [4:0]        room_two;
  logic [4:0]        bag_one;
  logic [4:0]        bag_two;
  logic signed [5:0] slack_one_limit;
  logic signed [5:0] slack_two_limit;
  logic [3:0]        slack_one;
  logic [3:0]        slack_two;
  logic              room_idle;
  logic              room_accept;

  assign entry_return = 5'(resolved_bypass) + 5'(resolved_queue) + 5'(entry_freed);
  assign bag_taken = slice_valid & slice_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_room <= 5'd16;
      entry_room <= 5'd16;
      bag_room <= 5'd16;
    end else begin
      queue_room <= queue_room - 5'(slice_valid) + 5'(dispatched);
      entry_room <= entry_room - 5'(slice_valid) + entry_return;
      bag_room <= bag_room - 5'(bag_taken) + 5'(bag_popped);
    end
  end

  // Dispatch slack is code credits less rows accepted and not yet taken by the
  // partitions. It may go negative while a miss waits, because every later
  // lookup then queues behind the miss anyway.
  for (genvar p = 0; p < 4; p++) begin : g_slack
    always_ff @(posedge clk) begin
      if (!rst_n)
        credit_slack[p] <= 6'sd8;
      else
        credit_slack[p] <= credit_slack[p] - 6'(slice_valid) + 6'(code_credit_seen[p]);
    end

    assign slack_one[p] = credit_slack[p] > slack_one_limit;
    assign slack_two[p] = credit_slack[p] > slack_two_limit;
  end

  assign room_one = slice_valid ? 5'd1 : 5'd0;
  assign room_two = slice_valid ? 5'd2 : 5'd1;
  assign bag_one = bag_taken ? 5'd1 : 5'd0;
  assign bag_two = bag_taken ? 5'd2 : 5'd1;
  assign slack_one_limit = slice_valid ? 6'sd1 : 6'sd0;
  assign slack_two_limit = slice_valid ? 6'sd2 : 6'sd1;

  assign room_idle = (queue_room > room_one) & (entry_room > room_one) & (bag_room > bag_one) & (miss_waiting | (&slack_one));
  assign room_accept = (queue_room > room_two) & (entry_room > room_two) & (bag_room > bag_two) & (miss_waiting | (&slack_two));

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_ready <= 1'b0;
    else if (hold_off)
      lookup_ready <= 1'b0;
    else if (lookup_ready)
      lookup_ready <= room_accept;
    else
      lookup_ready <= room_idle;
  end

endmodule
