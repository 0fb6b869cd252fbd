// Result pack that rounds finished sums to BF16 into a two-entry buffer sent on credits.
module result_pack (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic [3:0]        done,
    input  logic [3:0]        done_empty,
    input  logic [3:0][127:0] lane_sums,
    input  logic [3:0]        reserve,
    input  logic              result_credit,
    output logic [3:0]        room,
    output logic              result_valid,
    output logic [255:0]      result_data
);

    // ROUNDING
    // Sums are never subnormal and their only NaN is 0x7FC00000, so the
    // rounding increment alone gives the BF16 result, overflow included.
    logic [3:0][3:0][31:0] sum;
    logic [3:0][63:0]      rounded;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            for (int dimension = 0; dimension < 4; dimension++) begin
                sum[lane][dimension] = lane_sums[lane][32*dimension +: 32] & {32{~done_empty[lane]}};
                rounded[lane][16*dimension +: 16] = sum[lane][dimension][31:16]
                    + {15'h0000, sum[lane][dimension][15] & (sum[lane][dimension][16] | (|sum[lane][dimension][14:0]))};
            end
        end
    end

    // RESULT CREDITS
    logic       credit_pulse;
    logic [2:0] credits;
    logic [2:0] credits_next;
    logic       send;

    assign send = result_valid;
    assign credits_next = credits - {2'b00, send} + {2'b00, credit_pulse};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_pulse <= 1'b0;
            credits <= 3'd2;  // receive entries a partition in pool_gather
        end else begin
            credit_pulse <= result_credit;
            credits <= credits_next;
        end
    end

    // LANE RESERVATIONS
    // A lane holds at most two reserved results, one per buffer entry.
    logic [3:0][1:0] reserved;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserved <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                reserved[lane] <= reserved[lane] + 2'(reserve[lane]) - 2'(send);
            end
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : lane_room
        assign room[lane] = (reserved[lane] != 2'd2) | send;
    end

    // RESULT BUFFER
    // The front entry drives the outputs. Each lane fills its own quarter of
    // the oldest entry that lacks it, and a sent front entry is replaced by
    // the back one at the same edge.
    logic [3:0] front_filled;
    logic [3:0] back_filled;
    logic [3:0] front_filled_next;
    logic [3:0] back_filled_next;

    for (genvar lane = 0; lane < 4; lane++) begin : quarter
        logic        into_front;
        logic        into_back;
        logic        front_clk;
        logic        back_clk;
        logic [63:0] front_data;
        logic [63:0] back_data;

        assign into_front = done[lane] & (send ? ~back_filled[lane] : ~front_filled[lane]);
        assign into_back = done[lane] & (send ? back_filled[lane] : front_filled[lane]);
        assign front_filled_next[lane] = (send ? back_filled[lane] : front_filled[lane]) | done[lane];
        assign back_filled_next[lane] = send ? (back_filled[lane] & done[lane]) : (back_filled[lane] | into_back);

        clock_gate u_front_gate (
            .clk(clk),
            .enable(into_front | (send & back_filled[lane])),
            .test_enable(scan_en),
            .gated_clk(front_clk)
        );

        always_ff @(posedge front_clk) begin
            front_data <= into_front ? rounded[lane] : back_data;
        end

        clock_gate u_back_gate (
            .clk(clk),
            .enable(into_back),
            .test_enable(scan_en),
            .gated_clk(back_clk)
        );

        always_ff @(posedge back_clk) begin
            back_data <= rounded[lane];
        end

        assign result_data[64*lane +: 64] = front_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            front_filled <= 4'h0;
            back_filled <= 4'h0;
            result_valid <= 1'b0;
        end else begin
            front_filled <= front_filled_next;
            back_filled <= back_filled_next;
            result_valid <= (&front_filled_next) & (credits_next != 3'd0);
        end
    end

endmodule
