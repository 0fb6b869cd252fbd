// Code queue of eight shared row entries, read by one head register per lane.
module code_queue (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             code_valid,
    input  logic [31:0]      code_index,
    input  logic             code_slot,
    input  logic             code_last,
    input  logic             code_skip,
    input  logic [3:0]       take,
    output logic [3:0]       head_valid,
    output logic [3:0]       head_skip,
    output logic [3:0]       head_last,
    output logic [3:0][3:0]  head_bank,
    output logic [3:0][15:0] head_select,   // bank, one-hot
    output logic [3:0][4:0]  head_word,     // slot and code[7:4]
    output logic             code_credit
);

    // ROW ENTRIES
    // Pointers carry a wrap bit, so eight rows in flight differ from none.
    logic [3:0]  write_pointer;
    logic [3:0]  oldest;
    logic [34:0] row [8];    // skip, last, slot, four codes

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'h0;
        end else if (code_valid) begin
            write_pointer <= write_pointer + 4'h1;
        end
    end

    for (genvar entry = 0; entry < 8; entry++) begin : row_entry
        logic        row_clk;
        logic [34:0] stored;

        clock_gate u_row_gate (
            .clk(clk),
            .enable(code_valid & (write_pointer[2:0] == 3'(entry))),
            .test_enable(scan_en),
            .gated_clk(row_clk)
        );

        always_ff @(posedge row_clk) begin
            stored <= {code_skip, code_last, code_slot, code_index};
        end

        assign row[entry] = stored;
    end

    // LANE HEADS
    // A lane with nothing waiting loads its head straight from the input, so
    // an empty queue costs no cycle. A head loads in the cycle its code is
    // taken, so a lane can take one code every cycle.
    logic [3:0] taken_oldest;

    for (genvar lane = 0; lane < 4; lane++) begin : lane_head
        logic [3:0]  next;          // next row for this head
        logic [10:0] waiting;       // skip, last, slot, this lane's code
        logic        backlog;
        logic        load;
        logic        fill;
        logic [7:0]  code;
        logic        slot;
        logic        valid;
        logic        skip;
        logic        last;
        logic [3:0]  bank;
        logic [15:0] select;
        logic [4:0]  word;

        assign backlog = next != write_pointer;
        assign waiting = {row[next[2:0]][34:32], row[next[2:0]][8*lane +: 8]};
        assign load = ~valid | take[lane];
        assign fill = backlog | code_valid;
        assign code = backlog ? waiting[7:0] : code_index[8*lane +: 8];
        assign slot = backlog ? waiting[8] : code_slot;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid <= 1'b0;
                next <= 4'h0;
            end else if (load) begin
                valid <= fill;
                next <= next + {3'h0, fill};
            end
        end

        always_ff @(posedge clk) begin
            if (load) begin
                skip <= backlog ? waiting[10] : code_skip;
                last <= backlog ? waiting[9] : code_last;
                bank <= code[3:0];
                select <= 16'h0001 << code[3:0];
                word <= {slot, code[7:4]};
            end
        end

        // The head holds row next - 1, so the oldest row is taken once the
        // head has moved past it.
        assign taken_oldest[lane] = valid ? (next != oldest + 4'h1) : (next != oldest);

        assign head_valid[lane] = valid;
        assign head_skip[lane] = skip;
        assign head_last[lane] = last;
        assign head_bank[lane] = bank;
        assign head_select[lane] = select;
        assign head_word[lane] = word;
    end

    // ROW CREDITS
    // At most one row can be freed per cycle, since the lane that takes the
    // oldest row still holds the next one at its head.
    logic row_free;

    assign row_free = (oldest != write_pointer) & (&taken_oldest);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            oldest <= 4'h0;
            code_credit <= 1'b0;
        end else begin
            oldest <= oldest + {3'h0, row_free};
            code_credit <= row_free;
        end
    end

endmodule
