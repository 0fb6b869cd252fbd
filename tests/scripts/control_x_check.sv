`timescale 1ns/1ps

module control_x_check #(
    parameter logic [31:0] ID_VALUE = 32'h454D_4301,  // the revision's ID register
    parameter real CLK_PERIOD_NS = 0.909              // the part's clk period
);

  // TOP PORTS
  // Every data input stays unknown for the whole run and every register starts unknown, so an
  // output that depends on a register the resets miss, or on data behind a low valid, shows X.
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         cfg_rst_n = 1'bx;
  logic         lookup_valid = 1'b0;
  wire          lookup_ready;
  logic [3:0]   lookup_table = 'x;
  logic [27:0]  lookup_row = 'x;
  logic [14:0]  lookup_bag = 'x;
  logic         lookup_last = 1'bx;
  wire          pool_valid;
  logic         pool_ready = 1'bx;
  wire [255:0]  pool_data;
  wire [14:0]   pool_bag;
  wire [1:0]    pool_beat;
  wire          miss_valid;
  logic         miss_ready = 1'bx;
  wire [3:0]    miss_table;
  wire [27:0]   miss_row;
  logic         fill_valid = 1'b0;
  wire          fill_ready;
  logic [127:0] fill_data = 'x;
  logic         fill_codebook = 1'bx;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'bx;
  logic [15:0]  cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;
  wire          cfg_ack;
  wire [31:0]   cfg_rdata;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = 'x;
  wire [8:0]    scan_out;

  embedding_cache u_top (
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

  // PARTITION PORTS
  logic         part_rst_n = 1'bx;
  logic         code_valid = 1'b0;
  logic [31:0]  code_index = 'x;
  logic         code_slot = 1'bx;
  logic         code_last = 1'bx;
  logic         code_skip = 1'bx;
  wire          code_credit;
  logic         write_valid = 1'b0;
  logic [1:0]   write_subvector = 'x;
  logic         write_slot = 1'bx;
  logic [7:0]   write_index = 'x;
  logic [63:0]  write_data = 'x;
  wire          result_valid;
  wire [255:0]  result_data;
  logic         result_credit = 1'b0;
  wire [1:0]    status_replays;
  logic [1:0]   part_scan_in = 'x;
  wire [1:0]    part_scan_out;

  codebook_partition u_partition (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .code_valid      (code_valid),
    .code_index      (code_index),
    .code_slot       (code_slot),
    .code_last       (code_last),
    .code_skip       (code_skip),
    .code_credit     (code_credit),
    .write_valid     (write_valid),
    .write_subvector (write_subvector),
    .write_slot      (write_slot),
    .write_index     (write_index),
    .write_data      (write_data),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_credit   (result_credit),
    .status_replays  (status_replays),
    .scan_en         (scan_en),
    .scan_in         (part_scan_in),
    .scan_out        (part_scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // CHECKS
  // Judging starts at the fourth clock edge after each reset is asserted, by which every
  // control output must be low.
  int clk_edges = 0;
  int cfg_edges = 0;
  int core_judged_from = 1 << 30;
  int port_judged_from = 1 << 30;
  int errors = 0;
  bit ready_seen = 1'b0;

  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges >= core_judged_from) begin
      if ($isunknown({lookup_ready, fill_ready, pool_valid, miss_valid})) begin
        errors++;
        $error("edge %0d: lookup_ready %b fill_ready %b pool_valid %b miss_valid %b", clk_edges, lookup_ready, fill_ready,
               pool_valid, miss_valid);
      end
      if ($isunknown({code_credit, result_valid, status_replays})) begin
        errors++;
        $error("edge %0d: partition code_credit %b result_valid %b status_replays %b", clk_edges, code_credit, result_valid,
               status_replays);
      end
      if (lookup_ready === 1'b1 && fill_ready === 1'b1)
        ready_seen = 1'b1;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (cfg_edges >= port_judged_from && $isunknown(cfg_ack)) begin
      errors++;
      $error("cfg_clk edge %0d: cfg_ack %b", cfg_edges, cfg_ack);
    end
  end

  // RESETS AND ONE REGISTER READ
  initial begin
    #0.2;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    part_rst_n = 1'b0;
    core_judged_from = clk_edges + 4;
    port_judged_from = cfg_edges + 4;
    #(4 * CLK_PERIOD_NS);
    rst_n = 1'b1;
    part_rst_n = 1'b1;
    #(4 * 5.0 - 4 * CLK_PERIOD_NS);
    cfg_rst_n = 1'b1;

    @(posedge cfg_clk);
    #0.05;
    cfg_write = 1'b0;
    cfg_addr = 16'h0000;
    cfg_req = 1'b1;
    repeat (20) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b1)
        break;
    end
    if (cfg_ack !== 1'b1 || cfg_rdata !== ID_VALUE) begin
      errors++;
      $error("ID read gives cfg_ack %b, cfg_rdata %h", cfg_ack, cfg_rdata);
    end
    #0.05;
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 'x;

    repeat (400)
      @(posedge clk);
    if (!ready_seen) begin
      errors++;
      $error("lookup_ready and fill_ready never both high after the tag sweep");
    end
    $display("control outputs judged on %0d clk edges and %0d cfg_clk edges", clk_edges - core_judged_from + 1,
             cfg_edges - port_judged_from + 1);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
