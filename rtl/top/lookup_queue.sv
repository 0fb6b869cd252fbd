// In-order lookup queue that holds each lookup until its row is known.
module lookup_queue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         enqueue_valid,
    input  logic         enqueue_has_row,
    input  logic [127:0] enqueue_row,
    input  logic [3:0]   enqueue_entry,
    input  logic         enqueue_last,
    input  logic         enqueue_table_slot,
    input  logic         enqueue_skip,

    input  logic         fill_done,
    input  logic [3:0]   fill_entry,
    input  logic [127:0] fill_row,

    input  logic         credits_ok,
    output logic         queue_idle,
    output logic         head_leave,
    output logic [127:0] head_row,
    output logic         head_last,
    output logic         head_table_slot,
    output logic         head_skip,
    output logic         miss_waiting
);

  localparam int SLOTS = 16;

  logic [SLOTS-1:0] slot_used;
  logic [SLOTS-1:0] slot_ready;
  logic [SLOTS-1:0] slot_last;
  logic [SLOTS-1:0] slot_table_slot;
  logic [SLOTS-1:0] slot_skip;
  logic [3:0]       slot_entry [SLOTS];
  logic [127:0]     slot_row [SLOTS];
  logic [3:0]       head;
  logic [3:0]       tail;
  logic [4:0]       count;
  logic [SLOTS-1:0] tail_write;
  logic [SLOTS-1:0] fill_match;
  logic [SLOTS-1:0] head_free;
  logic [SLOTS-1:0] row_load;
  logic [SLOTS-1:0] row_clk;
  logic [127:0]     row_write_data;

  // HEAD
  assign queue_idle = (count == 5'd0) & ~enqueue_valid;
  assign head_leave = (count != 5'd0) & slot_ready[head] & credits_ok;
  assign head_row = slot_row[head];
  assign head_last = slot_last[head];
  assign head_table_slot = slot_table_slot[head];
  assign head_skip = slot_skip[head];

  // SLOT WRITES
  // Fills and the enqueue stage share one write bus. A row fill's gap in
  // acceptance leaves the enqueue stage empty when the fill writes its slots.
  assign row_write_data = fill_done ? fill_row : enqueue_row;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign tail_write[s] = enqueue_valid & (tail == 4'(s));
    assign fill_match[s] = fill_done & slot_used[s] & ~slot_ready[s] & (slot_entry[s] == fill_entry);
    assign head_free[s] = head_leave & (head == 4'(s));
    assign row_load[s] = (tail_write[s] & enqueue_has_row) | fill_match[s];

    clock_gate u_row_gate (
        .clk        (clk),
        .enable     (row_load[s]),
        .test_enable(scan_en),
        .gated_clk  (row_clk[s])
    );

    logic [127:0] row;

    always_ff @(posedge row_clk[s]) begin
      row <= row_write_data;
    end

    assign slot_row[s] = row;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_used[s] <= 1'b0;
        slot_ready[s] <= 1'b0;
      end else if (tail_write[s]) begin
        slot_used[s] <= 1'b1;
        slot_ready[s] <= enqueue_has_row;
      end else if (fill_match[s]) begin
        slot_ready[s] <= 1'b1;
      end else if (head_free[s]) begin
        slot_used[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (tail_write[s]) begin
        slot_entry[s] <= enqueue_entry;
        slot_last[s] <= enqueue_last;
        slot_table_slot[s] <= enqueue_table_slot;
        slot_skip[s] <= enqueue_skip;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      miss_waiting <= 1'b0;
    end else begin
      head <= head + 4'(head_leave);
      tail <= tail + 4'(enqueue_valid);
      count <= count + 5'(enqueue_valid) - 5'(head_leave);
      miss_waiting <= (|(slot_used & ~slot_ready)) | (enqueue_valid & ~enqueue_has_row);
    end
  end

endmodule
