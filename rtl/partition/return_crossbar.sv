// Return crossbar from the sixteen codebook banks into the four lane registers.
module return_crossbar (
    input  logic [15:0][63:0] bank_data,
    input  logic [3:0][15:0]  grant_select,   // one-hot per lane
    output logic [3:0][63:0]  lane_data
);

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_data[lane] = 64'h0;
            for (int bank = 0; bank < 16; bank++) begin
                lane_data[lane] = lane_data[lane] | (bank_data[bank] & {64{grant_select[lane][bank]}});
            end
        end
    end

endmodule
