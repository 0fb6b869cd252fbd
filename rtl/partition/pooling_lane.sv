// Pooling lane with a two-entry lane buffer, its pooling adders and bag tracking.
module pooling_lane #(
    parameter int ADDERS = 2,
    localparam int PHASES = 4 / ADDERS,
    localparam int PHASE_BITS = $clog2(PHASES)
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         arrive,        // granted at the last edge, stored at the next
    input  logic         arrive_skip,
    input  logic         arrive_last,
    input  logic [63:0]  arrive_data,
    input  logic         result_room,   // a result entry is free for a bag that ends
    output logic         room,
    output logic         reserve,
    output logic         done,          // sums final, round them at the next edge
    output logic         done_empty,    // the bag added no row
    output logic [127:0] sums
);

    // SEQUENCE
    // An entry takes PHASES cycles, each feeding ADDERS dimensions to the
    // adders. A bag's last entry starts only with a result entry reserved,
    // since the next bag overwrites the sums right after they are rounded.
    logic                  head_full;
    logic                  head_skip;
    logic                  head_last;
    logic [63:0]           head_data;
    logic                  spare_full;
    logic                  spare_skip;
    logic                  spare_last;
    logic [63:0]           spare_data;
    logic [PHASE_BITS-1:0] phase;
    logic                  busy;
    logic                  start;
    logic                  step;
    logic                  finish;
    logic                  finish_next;

    assign busy = phase != '0;
    assign start = head_full & ~busy & (~head_last | result_room);
    assign step = start | busy;
    assign finish = phase == PHASE_BITS'(PHASES - 1);
    assign finish_next = (phase == PHASE_BITS'(PHASES - 2)) & (busy | (head_full & ~head_last));
    assign reserve = start & head_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (step) begin
            phase <= phase + PHASE_BITS'(1);
        end
    end

    // LANE BUFFER
    // The grant for an arrival is given a cycle ahead, so room counts the
    // entries that will still be held when the arrival is stored. The entry
    // expected to finish by then is predicted without the result
    // reservation, which keeps room short ahead of the bank arbiter, and
    // errs only toward less room.
    logic        stay;
    logic        head_load;
    logic        head_advance;
    logic        spare_load;
    logic [1:0]  held;
    logic [1:0]  freed;
    logic        head_clk;
    logic        spare_clk;
    logic [63:0] head_next;

    assign stay = head_full & ~finish;
    assign head_load = ~stay & (spare_full | arrive);
    assign head_advance = step & ~finish;
    assign spare_load = arrive & (stay | spare_full);
    assign held = 2'(head_full) + 2'(spare_full) + 2'(arrive);
    assign freed = 2'(finish) + 2'(finish_next);
    assign room = {1'b0, held} <= 3'd1 + {1'b0, freed};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_full <= 1'b0;
            spare_full <= 1'b0;
        end else begin
            head_full <= stay | spare_full | arrive;
            spare_full <= stay ? (spare_full | arrive) : (spare_full & arrive);
        end
    end

    // The head register shifts its next dimensions down after each phase, so
    // every adder reads a fixed field and its operand needs no multiplexer.
    clock_gate u_head_gate (
        .clk(clk),
        .enable(head_load | head_advance),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    // head_next also holds when the gate is closed, because the adders read
    // it as their next operand.
    always_comb begin
        if (head_load) begin
            head_next = spare_full ? spare_data : arrive_data;
        end else if (head_advance) begin
            head_next = head_data >> (16 * ADDERS);
        end else begin
            head_next = head_data;
        end
    end

    always_ff @(posedge head_clk) begin
        head_data <= head_next;
    end

    clock_gate u_spare_gate (
        .clk(clk),
        .enable(spare_load),
        .test_enable(scan_en),
        .gated_clk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        spare_data <= arrive_data;
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            head_skip <= spare_full ? spare_skip : arrive_skip;
            head_last <= spare_full ? spare_last : arrive_last;
        end
        if (spare_load) begin
            spare_skip <= arrive_skip;
            spare_last <= arrive_last;
        end
    end

    // BAG TRACKING
    // While fresh is set no row of the current bag has reached the sums, and
    // the next row adds to +0.0.
    logic                  fresh;
    logic                  fresh_next;
    logic                  entry_first;
    logic                  entry_first_next;
    logic [PHASE_BITS-1:0] phase_next;
    logic                  closing;
    logic                  closing_empty;

    assign fresh_next = start ? (head_last | (fresh & head_skip)) : fresh;
    assign entry_first_next = start ? fresh : entry_first;
    assign phase_next = phase + PHASE_BITS'(step);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fresh <= 1'b1;
            closing <= 1'b0;
            done <= 1'b0;
        end else begin
            fresh <= fresh_next;
            closing <= finish & head_last;
            done <= closing;
        end
    end

    always_ff @(posedge clk) begin
        entry_first <= entry_first_next;
        closing_empty <= entry_first & head_skip;
        done_empty <= closing_empty;
    end

    // ADDERS
    // Adder k takes dimension phase * ADDERS + k. The adders are told a
    // cycle ahead which sum the next phase adds to. Whether the next phase
    // starts a bag does not depend on this cycle's start, so that flag is
    // taken from the registers alone.
    logic                  add_valid;
    logic                  first_next;
    logic [PHASES-1:0]     next_select;
    logic [32*PHASES-1:0]  adder_sums [ADDERS];

    assign add_valid = step & ~head_skip;
    assign first_next = (busy & ~finish) ? entry_first : fresh;
    assign next_select = (PHASES'(1) << phase_next) & {PHASES{~first_next}};

    for (genvar adder = 0; adder < ADDERS; adder++) begin : lane_adder
        pooling_adder #(
            .ACCUMULATORS(PHASES)
        ) u_pooling_adder (
            .clk(clk),
            .rst_n(rst_n),
            .in_valid(add_valid),
            .in_index(phase),
            .next_select(next_select),
            .in_value(head_data[16*adder +: 16]),
            .next_exponent(head_next[16*adder+7 +: 8]),
            .sums(adder_sums[adder])
        );

        for (genvar index = 0; index < PHASES; index++) begin : dimension
            assign sums[32*(ADDERS*index + adder) +: 32] = adder_sums[adder][32*index +: 32];
        end
    end

endmodule
