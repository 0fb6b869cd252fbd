// Partition result buffers and the pooled output register.
module pool_gather (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [3:0]   result_valid,
    input  logic [255:0] result_data_0,
    input  logic [255:0] result_data_1,
    input  logic [255:0] result_data_2,
    input  logic [255:0] result_data_3,
    output logic [3:0]   result_credit,

    input  logic         bag_push,
    input  logic [14:0]  bag_number,
    output logic         bag_popped,

    output logic         pool_valid,
    input  logic         pool_ready,
    output logic [255:0] pool_data,
    output logic [14:0]  pool_bag,
    output logic [1:0]   pool_beat
);

  localparam int RESULT_CREDITS = 2;
  localparam int BAGS = 16;

  logic [255:0] result_data [4];
  logic [255:0] entry_data [4][RESULT_CREDITS];
  logic [RESULT_CREDITS-1:0] entry_clk [4];
  logic [RESULT_CREDITS-1:0] entry_full [4];
  logic         write_ptr [4];
  logic         read_ptr [4];
  logic [3:0]   head_valid;
  logic [255:0] head_data [4];
  logic [14:0]  bag_entry [BAGS];
  logic [3:0]   bag_write_ptr;
  logic [3:0]   bag_read_ptr;
  logic         advance;
  logic         start;
  logic         start_if_held;
  logic         start_if_ready;
  logic         load_if_ready;
  logic         load;
  logic [1:0]   beat_select;
  logic [3:0]   release_head;
  logic         data_clk;

  assign result_data[0] = result_data_0;
  assign result_data[1] = result_data_1;
  assign result_data[2] = result_data_2;
  assign result_data[3] = result_data_3;

  // RESULT BUFFERS
  // The partition result is written straight into its buffer entry.
  for (genvar p = 0; p < 4; p++) begin : g_partition
    for (genvar i = 0; i < RESULT_CREDITS; i++) begin : g_entry
      clock_gate u_entry_gate (
          .clk        (clk),
          .enable     (result_valid[p] & (write_ptr[p] == 1'(i))),
          .test_enable(scan_en),
          .gated_clk  (entry_clk[p][i])
      );

      logic [255:0] data;

      always_ff @(posedge entry_clk[p][i]) begin
        data <= result_data[p];
      end

      assign entry_data[p][i] = data;

      always_ff @(posedge clk) begin
        if (!rst_n)
          entry_full[p][i] <= 1'b0;
        else if (result_valid[p] & (write_ptr[p] == 1'(i)))
          entry_full[p][i] <= 1'b1;
        else if (release_head[p] & (read_ptr[p] == 1'(i)))
          entry_full[p][i] <= 1'b0;
      end
    end

    assign head_valid[p] = entry_full[p][read_ptr[p]];
    assign head_data[p] = entry_data[p][read_ptr[p]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr[p] <= 1'b0;
        read_ptr[p] <= 1'b0;
      end else begin
        write_ptr[p] <= write_ptr[p] ^ result_valid[p];
        read_ptr[p] <= read_ptr[p] ^ release_head[p];
      end
    end
  end

  // BAG NUMBERS
  // Lookup admission keeps at most sixteen bags between acceptance and output.
  always_ff @(posedge clk) begin
    if (bag_push)
      bag_entry[bag_write_ptr] <= bag_number;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bag_write_ptr <= '0;
      bag_read_ptr <= '0;
      bag_popped <= 1'b0;
    end else begin
      bag_write_ptr <= bag_write_ptr + 4'(bag_push);
      bag_read_ptr <= bag_read_ptr + 4'(start);
      bag_popped <= start;
    end
  end

  // OUTPUT BEATS
  // Beat p takes partition p's head and releases it, so every head belongs to
  // the next bag once beat 3 is loaded. The beat after 3 is beat 0 of the next
  // bag, which keeps pool_ready off the data select.
  // pool_ready comes from the far west edge and is the last input here, so each decision that
  // it takes part in is written as its choice between two terms of registers alone: start and
  // load keep it one gate from their loads, the data clock gate and the bag pointers.
  assign advance = pool_valid & pool_ready;
  assign start_if_held = ~pool_valid & (&head_valid);
  assign start_if_ready = (~pool_valid | (pool_beat == 2'd3)) & (&head_valid);
  assign start = pool_ready ? start_if_ready : start_if_held;
  assign load_if_ready = start_if_ready | (pool_valid & (pool_beat != 2'd3));
  assign load = pool_ready ? load_if_ready : start_if_held;
  assign beat_select = pool_valid ? pool_beat + 2'd1 : 2'd0;

  for (genvar p = 0; p < 4; p++) begin : g_release
    assign release_head[p] = load & (beat_select == 2'(p));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_valid <= 1'b0;
      pool_beat <= '0;
      result_credit <= '0;
    end else begin
      if (load)
        pool_valid <= 1'b1;
      else if (advance)
        pool_valid <= 1'b0;
      if (load)
        pool_beat <= beat_select;
      result_credit <= release_head;
    end
  end

  clock_gate u_data_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pool_data <= head_data[beat_select];
  end

  always_ff @(posedge clk) begin
    if (start)
      pool_bag <= bag_entry[bag_read_ptr];
  end

endmodule
