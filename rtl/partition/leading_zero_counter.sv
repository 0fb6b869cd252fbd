// Leading-zero count of a power-of-two wide word, as a binary tree of pairs.
module leading_zero_counter #(
    parameter int WIDTH = 32,
    localparam int COUNT_BITS = $clog2(WIDTH)
) (
    input  logic [WIDTH-1:0]      data,
    output logic [COUNT_BITS-1:0] count
);

    logic [WIDTH-1:0]      nonzero;
    logic [COUNT_BITS-1:0] partial [WIDTH];

    // Each level merges pairs in place. A pair takes the upper half's count
    // if that half holds a one, else the lower half's count plus the upper
    // half's width.
    always_comb begin
        nonzero = data;
        for (int group = 0; group < WIDTH; group++) begin
            partial[group] = '0;
        end
        for (int depth = 1; depth <= COUNT_BITS; depth++) begin
            for (int group = 0; group < (WIDTH >> depth); group++) begin
                if (nonzero[2*group+1]) begin
                    partial[group] = partial[2*group+1];
                end else begin
                    partial[group] = partial[2*group] | COUNT_BITS'(1 << (depth - 1));
                end
                nonzero[group] = nonzero[2*group+1] | nonzero[2*group];
            end
        end
        count = partial[0];
    end

endmodule
