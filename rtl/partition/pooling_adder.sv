// Two-stage adder that accumulates BF16 values into FP32 sums it holds.
module pooling_adder #(
    parameter int ACCUMULATORS = 2,
    localparam int INDEX_BITS = $clog2(ACCUMULATORS)
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         in_valid,
    input  logic [INDEX_BITS-1:0]        in_index,
    input  logic [ACCUMULATORS-1:0]      next_select,     // sum read in the next cycle, none for +0.0
    input  logic [15:0]                  in_value,
    input  logic [7:0]                   next_exponent,   // exponent of the next cycle's in_value
    output logic [32*ACCUMULATORS-1:0]   sums
);

    logic [31:0] accumulator [ACCUMULATORS];

    // OPERANDS
    // total holds the sum that this cycle's value is added to.
    logic [31:0] total;
    logic [7:0]  value_lead;    // value exponent less total exponent
    logic [7:0]  total_lead;

    logic        value_sign;
    logic [7:0]  value_exponent;
    logic [6:0]  value_fraction;
    logic        total_sign;
    logic [7:0]  total_exponent;
    logic [22:0] total_fraction;

    assign value_sign = in_value[15];
    assign value_exponent = in_value[14:7];
    assign value_fraction = in_value[6:0];
    assign total_sign = total[31];
    assign total_exponent = total[30:23];
    assign total_fraction = total[22:0];

    // CLASSES
    // A zero exponent reads as zero, so subnormal inputs are flushed here.
    logic value_zero;
    logic value_nan;
    logic value_infinite;
    logic total_zero;
    logic total_nan;
    logic total_infinite;

    assign value_zero = value_exponent == 8'h00;
    assign value_nan = (value_exponent == 8'hFF) & (value_fraction != 7'h00);
    assign value_infinite = (value_exponent == 8'hFF) & (value_fraction == 7'h00);
    assign total_zero = total_exponent == 8'h00;
    assign total_nan = (total_exponent == 8'hFF) & (total_fraction != 23'h000000);
    assign total_infinite = (total_exponent == 8'hFF) & (total_fraction == 23'h000000);

    // MAGNITUDE ORDER
    logic value_larger;
    logic subtract;

    assign subtract = value_sign ^ total_sign;

    assign value_larger = {value_exponent, value_fraction, 16'h0000} >= {total_exponent, total_fraction};

    // EXACT ZERO
    // Found from the operands, beside the adder, so the rounding stage does
    // not wait on a wide zero test of the sum.
    logic zero_sum;

    assign zero_sum = (value_zero & total_zero) | (subtract & ({value_exponent, value_fraction, 16'h0000} == {total_exponent, total_fraction}));

    // SIGNIFICANDS WITH GUARD AND ROUND PLACES
    logic [26:0] value_significand;
    logic [26:0] total_significand;

    assign value_significand = {~value_zero, value_fraction & {7{~value_zero}}, 19'h00000};
    assign total_significand = {~total_zero, total_fraction & {23{~total_zero}}, 3'b000};

    // ALIGNMENT
    // Both operands are shifted by their own exponent difference and both
    // orders are added, so the magnitude order only picks a sum at the end.
    // The differences come from registers loaded with the operands (see
    // OPERAND REGISTERS). The shifters take the complement for a
    // subtraction, and shifts of 32 places or more are applied after them.
    logic        value_far;
    logic        total_far;
    logic [26:0] value_shifted;
    logic [26:0] total_shifted;
    logic [26:0] value_aligned;
    logic [26:0] total_aligned;

    assign value_far = |total_lead[7:5];
    assign total_far = |value_lead[7:5];

    log_shifter #(
        .WIDTH(27),
        .AMOUNT_BITS(5),
        .LEFT(1'b0)
    ) u_value_align (
        .data_in(value_significand ^ {27{subtract}}),
        .amount(total_lead[4:0]),
        .fill(subtract),
        .data_out(value_shifted)
    );

    log_shifter #(
        .WIDTH(27),
        .AMOUNT_BITS(5),
        .LEFT(1'b0)
    ) u_total_align (
        .data_in(total_significand ^ {27{subtract}}),
        .amount(value_lead[4:0]),
        .fill(subtract),
        .data_out(total_shifted)
    );

    assign value_aligned = value_far ? {27{subtract}} : value_shifted;
    assign total_aligned = total_far ? {27{subtract}} : total_shifted;

    // STICKY
    // Bits shifted out below the window are not added. They only set a flag
    // for the rounding and, in a subtraction, take the borrow that the
    // complement's +1 would otherwise cancel.
    logic [26:0] value_below;
    logic [26:0] total_below;
    logic        value_lost;
    logic        total_lost;

    always_comb begin
        for (int place = 0; place < 27; place++) begin
            value_below[place] = value_significand[place] & (total_lead[4:0] > 5'(place));
            total_below[place] = total_significand[place] & (value_lead[4:0] > 5'(place));
        end
    end

    assign value_lost = value_far ? (|value_significand) : (|value_below);
    assign total_lost = total_far ? (|total_significand) : (|total_below);

    // ADD
    // The larger magnitude comes first, so a difference is never negative.
    logic [27:0] value_first_sum;
    logic [27:0] total_first_sum;
    logic [27:0] raw_sum;
    logic        raw_lost;

    assign value_first_sum = {1'b0, value_significand} + {subtract, total_aligned} + {27'h0, subtract & ~total_lost};
    assign total_first_sum = {1'b0, total_significand} + {subtract, value_aligned} + {27'h0, subtract & ~value_lost};
    assign raw_sum = value_larger ? value_first_sum : total_first_sum;
    assign raw_lost = value_larger ? total_lost : value_lost;

    // STAGE 1 REGISTER
    logic                  stage_valid;
    logic [INDEX_BITS-1:0] stage_index;
    logic [27:0]           stage_sum;
    logic                  stage_lost;     // nonzero bits below the sum
    logic                  stage_zero;
    logic [7:0]            stage_exponent;
    logic                  stage_sign;
    logic                  stage_zero_sign;
    logic                  stage_nan;
    logic                  stage_infinite;
    logic                  stage_infinite_sign;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage_index <= in_index;
        stage_sum <= raw_sum;
        stage_lost <= raw_lost;
        stage_zero <= zero_sum;
        stage_exponent <= value_larger ? value_exponent : total_exponent;
        stage_sign <= value_larger ? value_sign : total_sign;
        stage_zero_sign <= value_sign & total_sign;
        stage_nan <= value_nan | total_nan | (value_infinite & total_infinite & subtract);
        stage_infinite <= value_infinite | total_infinite;
        stage_infinite_sign <= value_infinite ? value_sign : total_sign;
    end

    // ROUNDING PATH
    // A carry, a normal sum or one place of cancellation needs at most one
    // place of shift. Each of the three is rounded to nearest even with its
    // own incrementer, and the top sum bits then pick one, so the choice is
    // not in series with the rounding carry. A sum with a carry is at most
    // 2^28 - 16, so its rounding never carries into the exponent.
    logic [2:0][22:0] kept;         // carry, normal, one place short
    logic [2:0][22:0] bumped;
    logic [2:0]       guard;
    logic [2:0]       sticky;
    logic [2:0]       round_up;
    logic [1:0]       wrap;         // all ones, so rounding up reaches the next binade
    logic [7:0]       exponent_down;
    logic [7:0]       exponent_up;
    logic [22:0]      round_fraction;
    logic [7:0]       round_exponent;
    logic             round_overflow;
    logic             round_underflow;

    assign kept[2] = stage_sum[26:4];
    assign guard[2] = stage_sum[3];
    assign sticky[2] = (|stage_sum[2:0]) | stage_lost;
    assign kept[1] = stage_sum[25:3];
    assign guard[1] = stage_sum[2];
    assign sticky[1] = (|stage_sum[1:0]) | stage_lost;
    assign kept[0] = stage_sum[24:2];
    assign guard[0] = stage_sum[1];
    assign sticky[0] = stage_sum[0] | stage_lost;

    always_comb begin
        for (int form = 0; form < 3; form++) begin
            round_up[form] = guard[form] & (sticky[form] | kept[form][0]);
            bumped[form] = kept[form] + 23'h000001;
        end
    end

    assign wrap = {&kept[1], &kept[0]};

    assign exponent_down = stage_exponent - 8'd1;
    assign exponent_up = stage_exponent + 8'd1;

    always_comb begin
        if (stage_sum[27]) begin
            round_fraction = round_up[2] ? bumped[2] : kept[2];
            round_exponent = exponent_up;
        end else if (stage_sum[26]) begin
            round_fraction = round_up[1] ? bumped[1] : kept[1];
            round_exponent = (round_up[1] & wrap[1]) ? exponent_up : stage_exponent;
        end else begin
            round_fraction = round_up[0] ? bumped[0] : kept[0];
            round_exponent = (round_up[0] & wrap[0]) ? stage_exponent : exponent_down;
        end
    end

    assign round_overflow = stage_sum[27] & (stage_exponent == 8'hFE);
    assign round_underflow = (stage_sum[27:26] == 2'b00) & (stage_exponent == 8'h01);

    // CANCELLATION PATH
    // Two or more places cancel only when the exponents differ by one or
    // less, and such a difference is exact, so it needs no rounding. Its
    // result is subnormal when the exponent would reach zero, and is flushed.
    // The shift leaves out the leading one, so it drops off the top.
    logic [4:0]  zeros;
    logic [22:0] normalized;
    logic [8:0]  cancel_exponent;
    logic        cancel_underflow;

    leading_zero_counter #(
        .WIDTH(32)
    ) u_zeros (
        .data({stage_sum[24:0], 7'h7F}),
        .count(zeros)
    );

    log_shifter #(
        .WIDTH(23),
        .AMOUNT_BITS(5),
        .LEFT(1'b1),
        .LARGEST_FIRST(1'b1)
    ) u_normalize (
        .data_in(stage_sum[23:1]),
        .amount(zeros),
        .fill(1'b0),
        .data_out(normalized)
    );

    assign cancel_exponent = {1'b0, stage_exponent} - {4'h0, zeros} - 9'd2;
    assign cancel_underflow = cancel_exponent[8] | (cancel_exponent[7:0] == 8'h00);

    // RESULT
    logic [31:0] result;

    always_comb begin
        if (stage_nan) begin
            result = 32'h7FC0_0000;
        end else if (stage_infinite) begin
            result = {stage_infinite_sign, 8'hFF, 23'h000000};
        end else if (stage_zero) begin
            result = {stage_zero_sign, 31'h00000000};
        end else if (stage_sum[27:25] == 3'b000) begin
            if (cancel_underflow) begin
                result = {stage_sign, 31'h00000000};
            end else begin
                result = {stage_sign, cancel_exponent[7:0], normalized};
            end
        end else if (round_overflow) begin
            result = {stage_sign, 8'hFF, 23'h000000};
        end else if (round_underflow) begin
            result = {stage_sign, 31'h00000000};
        end else begin
            result = {stage_sign, round_exponent, round_fraction};
        end
    end

    // ACCUMULATORS
    always_ff @(posedge clk) begin
        if (stage_valid) begin
            accumulator[stage_index] <= result;
        end
    end

    // OPERAND REGISTERS
    // The sum that the next operation adds to is copied into total a cycle
    // ahead, from the rounding when that sum is written at the same edge, so
    // stage 1 starts from a flip-flop and not from a multiplexer. The
    // exponent differences of the next operands are registered with it,
    // which takes the subtractions off the path into the shifters.
    logic [ACCUMULATORS-1:0] written;
    logic                    from_result;
    logic [31:0]             held;
    logic [31:0]             total_next;

    always_comb begin
        for (int index = 0; index < ACCUMULATORS; index++) begin
            written[index] = stage_valid & (stage_index == INDEX_BITS'(index));
        end
    end

    assign from_result = |(written & next_select);

    always_comb begin
        held = 32'h0000_0000;
        for (int index = 0; index < ACCUMULATORS; index++) begin
            held = held | (accumulator[index] & {32{next_select[index] & ~written[index]}});
        end
    end

    assign total_next = from_result ? result : held;

    always_ff @(posedge clk) begin
        total <= total_next;
        value_lead <= next_exponent - total_next[30:23];
        total_lead <= total_next[30:23] - next_exponent;
    end

    for (genvar index = 0; index < ACCUMULATORS; index++) begin : sum_out
        assign sums[32*index +: 32] = accumulator[index];
    end

endmodule
