// Dispatch register driving the partitions' code ports, and the code credits.
module code_dispatch (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         queue_idle,
    output logic         bypass_open,
    output logic         credits_ok,

    input  logic         bypass_take,
    input  logic [127:0] way_row,
    input  logic         compare_last,
    input  logic         compare_table_slot,
    input  logic         compare_skip,

    input  logic         head_leave,
    input  logic [127:0] head_row,
    input  logic         head_last,
    input  logic         head_table_slot,
    input  logic         head_skip,

    input  logic [3:0]   code_credit,
    output logic [3:0]   code_credit_seen,

    output logic         code_valid,
    output logic [127:0] code_index,
    output logic         code_slot,
    output logic         code_last,
    output logic         code_skip
);

  logic [3:0] credit_count [4];
  logic [3:0] credit_one;
  logic [3:0] credit_two;

  // CODE CREDITS
  // A credit is taken one cycle after the send, when the partition registers
  // the row, so a row in the dispatch register still holds its credit.
  for (genvar p = 0; p < 4; p++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n)
        credit_count[p] <= 4'd8;
      else
        credit_count[p] <= credit_count[p] - 4'(code_valid) + 4'(code_credit_seen[p]);
    end

    assign credit_one[p] = credit_count[p] != 4'd0;
    assign credit_two[p] = credit_count[p] > 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      code_credit_seen <= '0;
    else
      code_credit_seen <= code_credit;
  end

  assign credits_ok = code_valid ? (&credit_two) : (&credit_one);
  assign bypass_open = queue_idle & credits_ok;

  // DISPATCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      code_valid <= 1'b0;
    else
      code_valid <= bypass_take | head_leave;
  end

  // The row select does not wait for the tag compare: a missing lookup leaves
  // way_row at zero and code_valid low. It follows queue_idle rather than bypass_open, so the
  // credit counts stay off the 128-bit select. The two differ only in cycles that leave
  // code_valid low, whose row the partitions ignore.
  always_ff @(posedge clk) begin
    if (queue_idle) begin
      code_index <= way_row;
      code_slot <= compare_table_slot;
      code_last <= compare_last;
      code_skip <= compare_skip;
    end else begin
      code_index <= head_row;
      code_slot <= head_table_slot;
      code_last <= head_last;
      code_skip <= head_skip;
    end
  end

endmodule
