// Logarithmic shifter built from one 2:1 multiplexer stage per amount bit.
module log_shifter #(
    parameter int WIDTH = 32,
    parameter int AMOUNT_BITS = 5,
    parameter bit LEFT = 1'b0,
    parameter bit LARGEST_FIRST = 1'b0    // order the stages by the amount bit that settles first
) (
    input  logic [WIDTH-1:0]       data_in,
    input  logic [AMOUNT_BITS-1:0] amount,
    input  logic                   fill,       // value of the vacated places
    output logic [WIDTH-1:0]       data_out
);

    // STAGES
    for (genvar step = 0; step < AMOUNT_BITS; step++) begin : stage
        localparam int BIT = LARGEST_FIRST ? AMOUNT_BITS - 1 - step : step;
        localparam int SPAN = 1 << BIT;

        logic [WIDTH-1:0] incoming;
        logic [WIDTH-1:0] moved;
        logic [WIDTH-1:0] outgoing;

        if (step == 0) begin : head
            assign incoming = data_in;
        end else begin : chain
            assign incoming = stage[step-1].outgoing;
        end

        if (LEFT) begin : to_left
            assign moved = (incoming << SPAN) | ({WIDTH{fill}} & ~({WIDTH{1'b1}} << SPAN));
        end else begin : to_right
            assign moved = (incoming >> SPAN) | ({WIDTH{fill}} & ~({WIDTH{1'b1}} >> SPAN));
        end

        assign outgoing = amount[BIT] ? moved : incoming;
    end

    assign data_out = stage[AMOUNT_BITS-1].outgoing;

endmodule
