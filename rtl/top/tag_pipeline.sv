// Tag compare, way select and hit row for each lookup read from the macros.
module tag_pipeline (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         slice_valid,
    input  logic         slice_resident,
    input  logic         slice_table_slot,
    input  logic [31:0]  slice_key,
    input  logic         slice_last,

    input  logic [127:0] tag_word,
    input  logic [127:0] row_word_0,
    input  logic [127:0] row_word_1,
    input  logic [127:0] row_word_2,
    input  logic [127:0] row_word_3,

    input  logic         bypass_open,
    output logic         compare_lookup,     // resident lookup in the compare stage
    output logic [31:0]  compare_key,
    output logic         bypass_take,
    output logic [127:0] way_row,
    output logic         compare_last,
    output logic         compare_table_slot,
    output logic         compare_skip,

    output logic         enqueue_valid,
    output logic         enqueue_has_row,
    output logic [127:0] enqueue_row,
    output logic [31:0]  enqueue_key,
    output logic         enqueue_last,
    output logic         enqueue_table_slot,
    output logic         enqueue_skip,

    output logic         hit_seen,
    output logic         bypass_seen
);

  logic         compare_valid;
  logic         compare_resident;
  logic [3:0]   way_match;
  logic         hit;
  logic [127:0] row_word [4];

  assign row_word[0] = row_word_0;
  assign row_word[1] = row_word_1;
  assign row_word[2] = row_word_2;
  assign row_word[3] = row_word_3;

  // COMPARE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= slice_valid;
  end

  always_ff @(posedge clk) begin
    compare_resident <= slice_resident;
    compare_key <= slice_key;
    compare_last <= slice_last;
    compare_table_slot <= slice_table_slot;
  end

  assign compare_lookup = compare_valid & compare_resident;
  assign compare_skip = ~compare_resident;

  // TAG COMPARE AND WAY SELECT
  always_comb begin
    way_row = '0;
    for (int w = 0; w < 4; w++) begin
      way_match[w] = compare_lookup & tag_word[32*w+31] & (tag_word[32*w +: 24] == compare_key[31:8]);
      way_row = way_row | ({128{way_match[w]}} & row_word[w]);
    end
  end

  assign hit = |way_match;
  assign bypass_take = compare_valid & bypass_open & (hit | compare_skip);

  // ENQUEUE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_valid <= 1'b0;
      hit_seen <= 1'b0;
      bypass_seen <= 1'b0;
    end else begin
      enqueue_valid <= compare_valid & ~bypass_take;
      hit_seen <= hit;
      bypass_seen <= bypass_take;
    end
  end

  always_ff @(posedge clk) begin
    enqueue_has_row <= hit | compare_skip;
    enqueue_row <= way_row;
    enqueue_key <= compare_key;
    enqueue_last <= compare_last;
    enqueue_table_slot <= compare_table_slot;
    enqueue_skip <= compare_skip;
  end

endmodule
