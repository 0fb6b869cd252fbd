// Codebook-quantized embedding cache: tag and row cache, miss merging and four pooling partitions.
module embedding_cache (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,
    input  logic         lookup_valid,
    output logic         lookup_ready,
    input  logic [3:0]   lookup_table,
    input  logic [27:0]  lookup_row,
    input  logic [14:0]  lookup_bag,
    input  logic         lookup_last,
    output logic         pool_valid,
    input  logic         pool_ready,
    output logic [255:0] pool_data,
    output logic [14:0]  pool_bag,
    output logic [1:0]   pool_beat,
    output logic         miss_valid,
    input  logic         miss_ready,
    output logic [3:0]   miss_table,
    output logic [27:0]  miss_row,
    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic [127:0] fill_data,
    input  logic         fill_codebook,
    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [15:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]   scan_in, // chain 8 is stitched in layout
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic port_rst_n;
  logic port_core_rst_n;
  logic partition_rst_n;

  reset_sync u_core_reset (
      .clk        (clk),
      .async_rst_n(rst_n),
      .sync_rst_n (core_rst_n)
  );

  reset_sync u_port_reset (
      .clk        (cfg_clk),
      .async_rst_n(cfg_rst_n),
      .sync_rst_n (port_rst_n)
  );

  reset_sync u_port_core_reset (
      .clk        (clk),
      .async_rst_n(cfg_rst_n),
      .sync_rst_n (port_core_rst_n)
  );

  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n;
  end

  // LOOKUP SLICE
  logic         slice_valid;
  logic         slice_read;
  logic         slice_resident;
  logic         slice_table_slot;
  logic [3:0]   slice_table;
  logic [27:0]  slice_row;
  logic [14:0]  slice_bag;
  logic         slice_last;
  logic         slot0_valid;
  logic [3:0]   slot0_table;
  logic         slot1_valid;
  logic [3:0]   slot1_table;
  logic [7:0]   maintenance_set;
  logic         fill_hold_off;
  logic         sweep_hold;
  logic         code_valid;
  logic         bypass_seen;
  logic         resolve_seen;
  logic         fill_done;
  logic         bag_popped;
  logic [3:0]   code_credit_seen;
  logic         miss_waiting;

  lookup_slice u_lookup_slice (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .lookup_valid    (lookup_valid),
      .lookup_ready    (lookup_ready),
      .lookup_table    (lookup_table),
      .lookup_row      (lookup_row),
      .lookup_bag      (lookup_bag),
      .lookup_last     (lookup_last),
      .slot0_valid     (slot0_valid),
      .slot0_table     (slot0_table),
      .slot1_valid     (slot1_valid),
      .slot1_table     (slot1_table),
      .maintenance_set (maintenance_set),
      .hold_off        (fill_hold_off | sweep_hold),
      .dispatched      (code_valid),
      .resolved_bypass (bypass_seen),
      .resolved_queue  (resolve_seen),
      .entry_freed     (fill_done),
      .bag_popped      (bag_popped),
      .code_credit_seen(code_credit_seen),
      .miss_waiting    (miss_waiting),
      .slice_valid     (slice_valid),
      .slice_read      (slice_read),
      .slice_resident  (slice_resident),
      .slice_table_slot(slice_table_slot),
      .slice_table     (slice_table),
      .slice_row       (slice_row),
      .slice_bag       (slice_bag),
      .slice_last      (slice_last)
  );

  // TAG AND ROW MACROS
  logic [127:0] tag_word;
  logic [127:0] row_word_0;
  logic [127:0] row_word_1;
  logic [127:0] row_word_2;
  logic [127:0] row_word_3;
  logic         fill_tag_read;
  logic         fill_tag_write;
  logic [127:0] fill_tag_data;
  logic [3:0]   row_write;
  logic         sweep_write;
  logic [127:0] fill_word;
  logic         tag_enable;
  logic         tag_write;
  logic [127:0] tag_write_data;

  assign tag_enable = slice_read | fill_tag_read | fill_tag_write | sweep_write;
  assign tag_write = fill_tag_write | sweep_write;
  assign tag_write_data = fill_tag_data & {128{fill_tag_write}};

  sram_256x128 u_tag_ram (
      .clk       (clk),
      .test_enable(scan_en),
      .enable    (tag_enable),
      .write     (tag_write),
      .address   (slice_row[7:0]),
      .write_data(tag_write_data),
      .read_data (tag_word)
  );

  sram_256x128 u_row_ram_0 (
      .clk       (clk),
      .test_enable(scan_en),
      .enable    (slice_read | row_write[0]),
      .write     (row_write[0]),
      .address   (slice_row[7:0]),
      .write_data(fill_word),
      .read_data (row_word_0)
  );

  sram_256x128 u_row_ram_1 (
      .clk       (clk),
      .test_enable(scan_en),
      .enable    (slice_read | row_write[1]),
      .write     (row_write[1]),
      .address   (slice_row[7:0]),
      .write_data(fill_word),
      .read_data (row_word_1)
  );

  sram_256x128 u_row_ram_2 (
      .clk       (clk),
      .test_enable(scan_en),
      .enable    (slice_read | row_write[2]),
      .write     (row_write[2]),
      .address   (slice_row[7:0]),
      .write_data(fill_word),
      .read_data (row_word_2)
  );

  sram_256x128 u_row_ram_3 (
      .clk       (clk),
      .test_enable(scan_en),
      .enable    (slice_read | row_write[3]),
      .write     (row_write[3]),
      .address   (slice_row[7:0]),
      .write_data(fill_word),
      .read_data (row_word_3)
  );

  // TAG PIPELINE
  logic         bypass_open;
  logic         compare_lookup;
  logic [31:0]  compare_key;
  logic         bypass_take;
  logic [127:0] way_row;
  logic         compare_last;
  logic         compare_table_slot;
  logic         compare_skip;
  logic         enqueue_valid;
  logic         enqueue_has_row;
  logic [127:0] enqueue_row;
  logic [31:0]  enqueue_key;
  logic         enqueue_last;
  logic         enqueue_table_slot;
  logic         enqueue_skip;
  logic         hit_seen;

  tag_pipeline u_tag_pipeline (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .slice_valid       (slice_valid),
      .slice_resident    (slice_resident),
      .slice_table_slot  (slice_table_slot),
      .slice_key         ({slice_table, slice_row}),
      .slice_last        (slice_last),
      .tag_word          (tag_word),
      .row_word_0        (row_word_0),
      .row_word_1        (row_word_1),
      .row_word_2        (row_word_2),
      .row_word_3        (row_word_3),
      .bypass_open       (bypass_open),
      .compare_lookup    (compare_lookup),
      .compare_key       (compare_key),
      .bypass_take       (bypass_take),
      .way_row           (way_row),
      .compare_last      (compare_last),
      .compare_table_slot(compare_table_slot),
      .compare_skip      (compare_skip),
      .enqueue_valid     (enqueue_valid),
      .enqueue_has_row   (enqueue_has_row),
      .enqueue_row       (enqueue_row),
      .enqueue_key       (enqueue_key),
      .enqueue_last      (enqueue_last),
      .enqueue_table_slot(enqueue_table_slot),
      .enqueue_skip      (enqueue_skip),
      .hit_seen          (hit_seen),
      .bypass_seen       (bypass_seen)
  );

  // MISS MERGE
  logic [3:0]   enqueue_entry;
  logic         invalidate;
  logic         outstanding;
  logic [3:0]   oldest_entry;
  logic [31:0]  oldest_key;
  logic         oldest_stale;
  logic         fill_claim;
  logic [3:0]   fill_entry;
  logic         miss_seen;
  logic         merge_seen;

  miss_merge u_miss_merge (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .compare_lookup (compare_lookup),
      .compare_key    (compare_key),
      .enqueue_valid  (enqueue_valid),
      .enqueue_has_row(enqueue_has_row),
      .enqueue_key    (enqueue_key),
      .enqueue_entry  (enqueue_entry),
      .invalidate     (invalidate),
      .miss_valid     (miss_valid),
      .miss_ready     (miss_ready),
      .miss_table     (miss_table),
      .miss_row       (miss_row),
      .outstanding    (outstanding),
      .oldest_entry   (oldest_entry),
      .oldest_key     (oldest_key),
      .oldest_stale   (oldest_stale),
      .fill_claim     (fill_claim),
      .fill_done      (fill_done),
      .fill_entry     (fill_entry),
      .resolve_seen   (resolve_seen),
      .miss_seen      (miss_seen),
      .merge_seen     (merge_seen)
  );

  // LOOKUP QUEUE
  logic         credits_ok;
  logic         queue_idle;
  logic         head_leave;
  logic [127:0] head_row;
  logic         head_last;
  logic         head_table_slot;
  logic         head_skip;

  lookup_queue u_lookup_queue (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .enqueue_valid     (enqueue_valid),
      .enqueue_has_row   (enqueue_has_row),
      .enqueue_row       (enqueue_row),
      .enqueue_entry     (enqueue_entry),
      .enqueue_last      (enqueue_last),
      .enqueue_table_slot(enqueue_table_slot),
      .enqueue_skip      (enqueue_skip),
      .fill_done         (fill_done),
      .fill_entry        (fill_entry),
      .fill_row          (fill_word),
      .credits_ok        (credits_ok),
      .queue_idle        (queue_idle),
      .head_leave        (head_leave),
      .head_row          (head_row),
      .head_last         (head_last),
      .head_table_slot   (head_table_slot),
      .head_skip         (head_skip),
      .miss_waiting      (miss_waiting)
  );

  // FILL WRITER AND TAG SWEEP
  logic         codebook_valid;
  logic         stray_fill;
  logic         macro_busy;
  logic [7:0]   fill_set;
  logic         sweep_busy;
  logic         invalidate_busy;

  fill_writer u_fill_writer (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .fill_valid    (fill_valid),
      .fill_ready    (fill_ready),
      .fill_data     (fill_data),
      .fill_codebook (fill_codebook),
      .fill_word     (fill_word),
      .codebook_valid(codebook_valid),
      .sweep_hold    (sweep_hold),
      .outstanding   (outstanding),
      .oldest_entry  (oldest_entry),
      .oldest_key    (oldest_key),
      .oldest_stale  (oldest_stale),
      .fill_claim    (fill_claim),
      .stray_fill    (stray_fill),
      .hold_off      (fill_hold_off),
      .macro_busy    (macro_busy),
      .fill_set      (fill_set),
      .tag_word      (tag_word),
      .tag_read      (fill_tag_read),
      .tag_write     (fill_tag_write),
      .tag_write_data(fill_tag_data),
      .row_write     (row_write),
      .fill_done     (fill_done),
      .fill_entry    (fill_entry)
  );

  tag_sweep u_tag_sweep (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .invalidate     (invalidate),
      .macro_busy     (macro_busy),
      .fill_set       (fill_set),
      .sweep_hold     (sweep_hold),
      .sweep_write    (sweep_write),
      .maintenance_set(maintenance_set),
      .sweep_busy     (sweep_busy),
      .invalidate_busy(invalidate_busy)
  );

  // CODE DISPATCH
  logic [127:0] code_index;
  logic         code_slot;
  logic         code_last;
  logic         code_skip;
  logic [3:0]   code_credit;

  code_dispatch u_code_dispatch (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .queue_idle        (queue_idle),
      .bypass_open       (bypass_open),
      .credits_ok        (credits_ok),
      .bypass_take       (bypass_take),
      .way_row           (way_row),
      .compare_last      (compare_last),
      .compare_table_slot(compare_table_slot),
      .compare_skip      (compare_skip),
      .head_leave        (head_leave),
      .head_row          (head_row),
      .head_last         (head_last),
      .head_table_slot   (head_table_slot),
      .head_skip         (head_skip),
      .code_credit       (code_credit),
      .code_credit_seen  (code_credit_seen),
      .code_valid        (code_valid),
      .code_index        (code_index),
      .code_slot         (code_slot),
      .code_last         (code_last),
      .code_skip         (code_skip)
  );

  // CODEBOOK WRITES
  logic [3:0]  write_valid;
  logic [1:0]  write_subvector;
  logic        write_slot;
  logic [7:0]  write_index;
  logic [63:0] write_data;

  codebook_router u_codebook_router (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .codebook_valid (codebook_valid),
      .fill_word      (fill_word[76:0]),
      .write_valid    (write_valid),
      .write_subvector(write_subvector),
      .write_slot     (write_slot),
      .write_index    (write_index),
      .write_data     (write_data)
  );

  // PARTITIONS
  logic [3:0]   result_valid;
  logic [255:0] result_data_0;
  logic [255:0] result_data_1;
  logic [255:0] result_data_2;
  logic [255:0] result_data_3;
  logic [3:0]   result_credit;
  logic [7:0]   status_replays;

  codebook_partition u_partition_0 (
      .clk            (clk),
      .rst_n          (partition_rst_n),
      .code_valid     (code_valid),
      .code_index     (code_index[31:0]),
      .code_slot      (code_slot),
      .code_last      (code_last),
      .code_skip      (code_skip),
      .code_credit    (code_credit[0]),
      .write_valid    (write_valid[0]),
      .write_subvector(write_subvector),
      .write_slot     (write_slot),
      .write_index    (write_index),
      .write_data     (write_data),
      .result_valid   (result_valid[0]),
      .result_data    (result_data_0),
      .result_credit  (result_credit[0]),
      .status_replays (status_replays[1:0]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[1:0]),
      .scan_out       (scan_out[1:0])
  );

  codebook_partition u_partition_1 (
      .clk            (clk),
      .rst_n          (partition_rst_n),
      .code_valid     (code_valid),
      .code_index     (code_index[63:32]),
      .code_slot      (code_slot),
      .code_last      (code_last),
      .code_skip      (code_skip),
      .code_credit    (code_credit[1]),
      .write_valid    (write_valid[1]),
      .write_subvector(write_subvector),
      .write_slot     (write_slot),
      .write_index    (write_index),
      .write_data     (write_data),
      .result_valid   (result_valid[1]),
      .result_data    (result_data_1),
      .result_credit  (result_credit[1]),
      .status_replays (status_replays[3:2]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[3:2]),
      .scan_out       (scan_out[3:2])
  );

  codebook_partition u_partition_2 (
      .clk            (clk),
      .rst_n          (partition_rst_n),
      .code_valid     (code_valid),
      .code_index     (code_index[95:64]),
      .code_slot      (code_slot),
      .code_last      (code_last),
      .code_skip      (code_skip),
      .code_credit    (code_credit[2]),
      .write_valid    (write_valid[2]),
      .write_subvector(write_subvector),
      .write_slot     (write_slot),
      .write_index    (write_index),
      .write_data     (write_data),
      .result_valid   (result_valid[2]),
      .result_data    (result_data_2),
      .result_credit  (result_credit[2]),
      .status_replays (status_replays[5:4]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[5:4]),
      .scan_out       (scan_out[5:4])
  );

  codebook_partition u_partition_3 (
      .clk            (clk),
      .rst_n          (partition_rst_n),
      .code_valid     (code_valid),
      .code_index     (code_index[127:96]),
      .code_slot      (code_slot),
      .code_last      (code_last),
      .code_skip      (code_skip),
      .code_credit    (code_credit[3]),
      .write_valid    (write_valid[3]),
      .write_subvector(write_subvector),
      .write_slot     (write_slot),
      .write_index    (write_index),
      .write_data     (write_data),
      .result_valid   (result_valid[3]),
      .result_data    (result_data_3),
      .result_credit  (result_credit[3]),
      .status_replays (status_replays[7:6]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[7:6]),
      .scan_out       (scan_out[7:6])
  );

  assign scan_out[8] = 1'b0;

  // POOL GATHER
  pool_gather u_pool_gather (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .result_valid (result_valid),
      .result_data_0(result_data_0),
      .result_data_1(result_data_1),
      .result_data_2(result_data_2),
      .result_data_3(result_data_3),
      .result_credit(result_credit),
      .bag_push     (slice_valid & slice_last),
      .bag_number   (slice_bag),
      .bag_popped   (bag_popped),
      .pool_valid   (pool_valid),
      .pool_ready   (pool_ready),
      .pool_data    (pool_data),
      .pool_bag     (pool_bag),
      .pool_beat    (pool_beat)
  );

  // REGISTER PORT
  logic        port_request;
  logic        port_write;
  logic [15:0] port_address;
  logic [31:0] port_write_data;
  logic        port_acknowledge;
  logic [31:0] port_read_data;

  config_port u_config_port (
      .cfg_clk    (cfg_clk),
      .rst_n      (port_rst_n),
      .cfg_req    (cfg_req),
      .cfg_write  (cfg_write),
      .cfg_addr   (cfg_addr),
      .cfg_wdata  (cfg_wdata),
      .cfg_ack    (cfg_ack),
      .cfg_rdata  (cfg_rdata),
      .request    (port_request),
      .write      (port_write),
      .address    (port_address),
      .write_data (port_write_data),
      .acknowledge(port_acknowledge),
      .read_data  (port_read_data)
  );

  config_registers u_config_registers (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .port_rst_n      (port_core_rst_n),
      .request         (port_request),
      .write           (port_write),
      .address         (port_address),
      .write_data      (port_write_data),
      .acknowledge     (port_acknowledge),
      .read_data       (port_read_data),
      .lookup_seen     (slice_valid),
      .nonresident_seen(slice_valid & ~slice_resident),
      .hit_seen        (hit_seen),
      .miss_seen       (miss_seen),
      .merge_seen      (merge_seen),
      .status_replays  (status_replays),
      .stray_fill      (stray_fill),
      .sweep_busy      (sweep_busy),
      .invalidate_busy (invalidate_busy),
      .slot0_valid     (slot0_valid),
      .slot0_table     (slot0_table),
      .slot1_valid     (slot1_valid),
      .slot1_table     (slot1_table),
      .invalidate      (invalidate)
  );

endmodule
