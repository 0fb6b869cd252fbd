// Configuration and status registers, counters and the clk half of the register handshake.
module config_registers (
    input  logic        clk,
    input  logic        rst_n,      // core reset, synchronized
    input  logic        port_rst_n, // register-port reset, synchronized into clk

    input  logic        request, // cfg_clk register
    input  logic        write,
    input  logic [15:0] address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        acknowledge,
    output logic [31:0] read_data,

    input  logic        lookup_seen,
    input  logic        nonresident_seen,
    input  logic        hit_seen,
    input  logic        miss_seen,
    input  logic        merge_seen,
    input  logic [7:0]  status_replays,   // two bits from each partition
    input  logic        stray_fill,
    input  logic        sweep_busy,
    input  logic        invalidate_busy,

    output logic        slot0_valid,
    output logic [3:0]  slot0_table,
    output logic        slot1_valid,
    output logic [3:0]  slot1_table,
    output logic        invalidate
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SLOT0 = 16'h0004;
  localparam logic [15:0] ADDR_SLOT1 = 16'h0008;
  localparam logic [15:0] ADDR_CONTROL = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_LOOKUP_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_HIT_COUNT = 16'h0024;
  localparam logic [15:0] ADDR_MISS_COUNT = 16'h0028;
  localparam logic [15:0] ADDR_MERGE_COUNT = 16'h002C;
  localparam logic [15:0] ADDR_REPLAY_COUNT = 16'h0030;
  localparam logic [15:0] ADDR_NONRESIDENT_COUNT = 16'h0034;
  localparam logic [31:0] ID_VALUE = 32'h454D4301;

  logic        request_sync;
  logic        perform;
  logic        perform_write;
  logic [31:0] read_value;
  logic        stray_flag;
  logic [31:0] lookup_count;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] merge_count;
  logic [31:0] replay_count;
  logic [31:0] nonresident_count;
  logic [7:0]  replays_seen;
  logic [3:0]  replay_sum;

  // HANDSHAKE
  // Address and data are stable from the cfg_clk edge that raised the request,
  // two clk edges before the synchronized request is seen here.
  sync_2ff u_request_sync (
      .clk  (clk),
      .rst_n(port_rst_n),
      .d    (request),
      .q    (request_sync)
  );

  // A new request waits while the core is in reset. A raised acknowledge
  // belongs to the register-port reset and falls only after the request.
  assign perform = request_sync & ~acknowledge & rst_n;
  assign perform_write = perform & write;

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      acknowledge <= 1'b0;
    else if (perform)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (perform)
      read_data <= read_value;
  end

  // WRITES
  assign invalidate = perform_write & (address == ADDR_CONTROL) & write_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot0_valid <= 1'b0;
      slot0_table <= '0;
      slot1_valid <= 1'b0;
      slot1_table <= '0;
    end else begin
      if (perform_write & (address == ADDR_SLOT0)) begin
        slot0_valid <= write_data[31];
        slot0_table <= write_data[3:0];
      end
      if (perform_write & (address == ADDR_SLOT1)) begin
        slot1_valid <= write_data[31];
        slot1_table <= write_data[3:0];
      end
    end
  end

  // A stray fill in the same cycle as the clearing write leaves the flag set.
  always_ff @(posedge clk) begin
    if (!rst_n)
      stray_flag <= 1'b0;
    else if (stray_fill)
      stray_flag <= 1'b1;
    else if (perform_write & (address == ADDR_STATUS) & write_data[0])
      stray_flag <= 1'b0;
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replays_seen <= '0;
      replay_sum <= '0;
    end else begin
      replays_seen <= status_replays;
      replay_sum <= 4'(replays_seen[1:0]) + 4'(replays_seen[3:2]) + 4'(replays_seen[5:4]) + 4'(replays_seen[7:6]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_count <= '0;
      hit_count <= '0;
      miss_count <= '0;
      merge_count <= '0;
      replay_count <= '0;
      nonresident_count <= '0;
    end else begin
      lookup_count <= lookup_count + 32'(lookup_seen);
      hit_count <= hit_count + 32'(hit_seen);
      miss_count <= miss_count + 32'(miss_seen);
      merge_count <= merge_count + 32'(merge_seen);
      replay_count <= replay_count + 32'(replay_sum);
      nonresident_count <= nonresident_count + 32'(nonresident_seen);
    end
  end

  // READS
  always_comb begin
    case (address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_SLOT0: read_value = {slot0_valid, 27'b0, slot0_table};
      ADDR_SLOT1: read_value = {slot1_valid, 27'b0, slot1_table};
      ADDR_CONTROL: read_value = {31'b0, invalidate_busy};
      ADDR_STATUS: read_value = {30'b0, sweep_busy, stray_flag};
      ADDR_LOOKUP_COUNT: read_value = lookup_count;
      ADDR_HIT_COUNT: read_value = hit_count;
      ADDR_MISS_COUNT: read_value = miss_count;
      ADDR_MERGE_COUNT: read_value = merge_count;
      ADDR_REPLAY_COUNT: read_value = replay_count;
      ADDR_NONRESIDENT_COUNT: read_value = nonresident_count;
      default: read_value = '0;
    endcase
  end

endmodule
