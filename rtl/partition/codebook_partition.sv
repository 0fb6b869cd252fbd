// Codebook partition with four subvectors' codebooks, four lanes and their pooling sums.
module codebook_partition #(
    parameter int POOL_ADDERS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         code_valid,
    input  logic [31:0]  code_index,
    input  logic         code_slot,
    input  logic         code_last,
    input  logic         code_skip,
    output logic         code_credit,
    input  logic         write_valid,
    input  logic [1:0]   write_subvector,
    input  logic         write_slot,
    input  logic [7:0]   write_index,
    input  logic [63:0]  write_data,
    output logic         result_valid,
    output logic [255:0] result_data,
    input  logic         result_credit,
    output logic [1:0]   status_replays,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   scan_in,    // chains are stitched in layout
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]   scan_out
);

    // RESET REGISTER
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // CODEBOOK WRITE REGISTER
    logic        write_pending;
    logic        write_clk;
    logic [3:0]  write_bank;
    logic [15:0] write_select;
    logic [6:0]  write_word;
    logic [63:0] write_data_held;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= write_valid;
        end
    end

    clock_gate u_write_gate (
        .clk(clk),
        .enable(write_valid),
        .test_enable(scan_en),
        .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_bank <= write_index[3:0];
        write_select <= 16'h0001 << write_index[3:0];
        write_word <= {write_slot, write_subvector, write_index[7:4]};
        write_data_held <= write_data;
    end

    // CODE QUEUE
    logic [3:0]       take;
    logic [3:0]       head_valid;
    logic [3:0]       head_skip;
    logic [3:0]       head_last;
    logic [3:0][3:0]  head_bank;
    logic [3:0][15:0] head_select;
    logic [3:0][4:0]  head_word;

    code_queue u_code_queue (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .code_valid(code_valid),
        .code_index(code_index),
        .code_slot(code_slot),
        .code_last(code_last),
        .code_skip(code_skip),
        .take(take),
        .head_valid(head_valid),
        .head_skip(head_skip),
        .head_last(head_last),
        .head_bank(head_bank),
        .head_select(head_select),
        .head_word(head_word),
        .code_credit(code_credit)
    );

    // BANK ARBITER
    logic [3:0]       lane_room;
    logic [3:0]       grant_valid;
    logic [3:0]       grant_skip;
    logic [3:0]       grant_last;
    logic [3:0][15:0] grant_select;
    logic [15:0]      bank_enable;
    logic [15:0]      bank_write;
    logic [15:0][6:0] bank_address;

    bank_arbiter u_bank_arbiter (
        .clk(clk),
        .rst_n(reset_n),
        .head_valid(head_valid),
        .head_skip(head_skip),
        .head_last(head_last),
        .head_bank(head_bank),
        .head_select(head_select),
        .head_word(head_word),
        .lane_room(lane_room),
        .write_valid(write_pending),
        .write_bank(write_bank),
        .write_select(write_select),
        .write_word(write_word),
        .take(take),
        .grant_valid(grant_valid),
        .grant_skip(grant_skip),
        .grant_last(grant_last),
        .grant_select(grant_select),
        .bank_enable(bank_enable),
        .bank_write(bank_write),
        .bank_address(bank_address),
        .status_replays(status_replays)
    );

    // CODEBOOK BANKS
    logic [15:0][63:0] bank_data;

    sram_128x64 u_bank_0 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[0]),
        .write(bank_write[0]),
        .address(bank_address[0]),
        .write_data(write_data_held),
        .read_data(bank_data[0])
    );

    sram_128x64 u_bank_1 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[1]),
        .write(bank_write[1]),
        .address(bank_address[1]),
        .write_data(write_data_held),
        .read_data(bank_data[1])
    );

    sram_128x64 u_bank_2 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[2]),
        .write(bank_write[2]),
        .address(bank_address[2]),
        .write_data(write_data_held),
        .read_data(bank_data[2])
    );

    sram_128x64 u_bank_3 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[3]),
        .write(bank_write[3]),
        .address(bank_address[3]),
        .write_data(write_data_held),
        .read_data(bank_data[3])
    );

    sram_128x64 u_bank_4 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[4]),
        .write(bank_write[4]),
        .address(bank_address[4]),
        .write_data(write_data_held),
        .read_data(bank_data[4])
    );

    sram_128x64 u_bank_5 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[5]),
        .write(bank_write[5]),
        .address(bank_address[5]),
        .write_data(write_data_held),
        .read_data(bank_data[5])
    );

    sram_128x64 u_bank_6 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[6]),
        .write(bank_write[6]),
        .address(bank_address[6]),
        .write_data(write_data_held),
        .read_data(bank_data[6])
    );

    sram_128x64 u_bank_7 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[7]),
        .write(bank_write[7]),
        .address(bank_address[7]),
        .write_data(write_data_held),
        .read_data(bank_data[7])
    );

    sram_128x64 u_bank_8 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[8]),
        .write(bank_write[8]),
        .address(bank_address[8]),
        .write_data(write_data_held),
        .read_data(bank_data[8])
    );

    sram_128x64 u_bank_9 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[9]),
        .write(bank_write[9]),
        .address(bank_address[9]),
        .write_data(write_data_held),
        .read_data(bank_data[9])
    );

    sram_128x64 u_bank_10 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[10]),
        .write(bank_write[10]),
        .address(bank_address[10]),
        .write_data(write_data_held),
        .read_data(bank_data[10])
    );

    sram_128x64 u_bank_11 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[11]),
        .write(bank_write[11]),
        .address(bank_address[11]),
        .write_data(write_data_held),
        .read_data(bank_data[11])
    );

    sram_128x64 u_bank_12 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[12]),
        .write(bank_write[12]),
        .address(bank_address[12]),
        .write_data(write_data_held),
        .read_data(bank_data[12])
    );

    sram_128x64 u_bank_13 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[13]),
        .write(bank_write[13]),
        .address(bank_address[13]),
        .write_data(write_data_held),
        .read_data(bank_data[13])
    );

    sram_128x64 u_bank_14 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[14]),
        .write(bank_write[14]),
        .address(bank_address[14]),
        .write_data(write_data_held),
        .read_data(bank_data[14])
    );

    sram_128x64 u_bank_15 (
        .clk(clk),
        .test_enable(scan_en),
        .enable(bank_enable[15]),
        .write(bank_write[15]),
        .address(bank_address[15]),
        .write_data(write_data_held),
        .read_data(bank_data[15])
    );

    // RETURN CROSSBAR
    logic [3:0][63:0] lane_data;

    return_crossbar u_return_crossbar (
        .bank_data(bank_data),
        .grant_select(grant_select),
        .lane_data(lane_data)
    );

    // POOLING LANES
    logic [3:0]        result_room;
    logic [3:0]        reserve;
    logic [3:0]        done;
    logic [3:0]        done_empty;
    logic [3:0][127:0] lane_sums;

    pooling_lane #(
        .ADDERS(POOL_ADDERS / 4)
    ) u_lane_0 (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .arrive(grant_valid[0]),
        .arrive_skip(grant_skip[0]),
        .arrive_last(grant_last[0]),
        .arrive_data(lane_data[0]),
        .result_room(result_room[0]),
        .room(lane_room[0]),
        .reserve(reserve[0]),
        .done(done[0]),
        .done_empty(done_empty[0]),
        .sums(lane_sums[0])
    );

    pooling_lane #(
        .ADDERS(POOL_ADDERS / 4)
    ) u_lane_1 (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .arrive(grant_valid[1]),
        .arrive_skip(grant_skip[1]),
        .arrive_last(grant_last[1]),
        .arrive_data(lane_data[1]),
        .result_room(result_room[1]),
        .room(lane_room[1]),
        .reserve(reserve[1]),
        .done(done[1]),
        .done_empty(done_empty[1]),
        .sums(lane_sums[1])
    );

    pooling_lane #(
        .ADDERS(POOL_ADDERS / 4)
    ) u_lane_2 (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .arrive(grant_valid[2]),
        .arrive_skip(grant_skip[2]),
        .arrive_last(grant_last[2]),
        .arrive_data(lane_data[2]),
        .result_room(result_room[2]),
        .room(lane_room[2]),
        .reserve(reserve[2]),
        .done(done[2]),
        .done_empty(done_empty[2]),
        .sums(lane_sums[2])
    );

    pooling_lane #(
        .ADDERS(POOL_ADDERS / 4)
    ) u_lane_3 (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .arrive(grant_valid[3]),
        .arrive_skip(grant_skip[3]),
        .arrive_last(grant_last[3]),
        .arrive_data(lane_data[3]),
        .result_room(result_room[3]),
        .room(lane_room[3]),
        .reserve(reserve[3]),
        .done(done[3]),
        .done_empty(done_empty[3]),
        .sums(lane_sums[3])
    );

    // RESULT PACK
    result_pack u_result_pack (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .done(done),
        .done_empty(done_empty),
        .lane_sums(lane_sums),
        .reserve(reserve),
        .result_credit(result_credit),
        .room(result_room),
        .result_valid(result_valid),
        .result_data(result_data)
    );

    // SCAN
    assign scan_out = 2'b00;

endmodule
