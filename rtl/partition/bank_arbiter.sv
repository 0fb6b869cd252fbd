// Bank arbiter that gives each codebook bank to one lane a cycle, codebook writes first.
module bank_arbiter (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0]       head_valid,
    input  logic [3:0]       head_skip,
    input  logic [3:0]       head_last,
    input  logic [3:0][3:0]  head_bank,
    input  logic [3:0][15:0] head_select,
    input  logic [3:0][4:0]  head_word,
    input  logic [3:0]       lane_room,
    input  logic             write_valid,
    input  logic [3:0]       write_bank,
    input  logic [15:0]      write_select,
    input  logic [6:0]       write_word,
    output logic [3:0]       take,
    output logic [3:0]       grant_valid,
    output logic [3:0]       grant_skip,
    output logic [3:0]       grant_last,
    output logic [3:0][15:0] grant_select,
    output logic [15:0]      bank_enable,
    output logic [15:0]      bank_write,
    output logic [15:0][6:0] bank_address,
    output logic [1:0]       status_replays
);

    // ROTATING PRIORITY
    // The first lane in priority order advances by one every cycle.
    logic [1:0] first_lane;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_lane <= 2'd0;
        end else begin
            first_lane <= first_lane + 2'd1;
        end
    end

    // REQUESTS
    // A skipped row needs no bank and is taken whenever its lane has room.
    // Lanes compare bank numbers, the one-hot selects drive the pins.
    logic [3:0] request;
    logic [3:0] blocked;
    logic [3:0] beaten;
    logic [3:0] win;
    logic [3:0] replay;
    logic [3:0][1:0] rank;

    assign request = head_valid & ~head_skip & lane_room;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            rank[lane] = 2'(lane) - first_lane;
        end
        for (int lane = 0; lane < 4; lane++) begin
            blocked[lane] = write_valid & (write_bank == head_bank[lane]);
            beaten[lane] = 1'b0;
            for (int other = 0; other < 4; other++) begin
                if (other != lane) begin
                    beaten[lane] = beaten[lane] | (request[other] & (head_bank[other] == head_bank[lane]) & (rank[other] < rank[lane]));
                end
            end
        end
    end

    assign win = request & ~blocked & ~beaten;
    assign replay = request & ~blocked & beaten;
    assign take = head_valid & lane_room & (head_skip | win);

    // BANK PINS
    always_comb begin
        for (int bank = 0; bank < 16; bank++) begin
            bank_write[bank] = write_valid & write_select[bank];
            bank_enable[bank] = bank_write[bank];
            bank_address[bank] = write_word & {7{bank_write[bank]}};
            for (int lane = 0; lane < 4; lane++) begin
                bank_enable[bank] = bank_enable[bank] | (win[lane] & head_select[lane][bank]);
                bank_address[bank] = bank_address[bank] | ({head_word[lane][4], 2'(lane), head_word[lane][3:0]} & {7{win[lane] & head_select[lane][bank]}});
            end
        end
    end

    // GRANT REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_valid <= 4'h0;
            status_replays <= 2'd0;
        end else begin
            grant_valid <= take;
            status_replays <= 2'(replay[0]) + 2'(replay[1]) + 2'(replay[2]) + 2'(replay[3]);
        end
    end

    always_ff @(posedge clk) begin
        grant_skip <= head_skip;
        grant_last <= head_last;
        grant_select <= head_select;
    end

endmodule
