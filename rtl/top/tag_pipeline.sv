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
  logic [23:0]  way_tag [4][4];      // compare_key[31:8] for each quarter of the row and each way
  logic [3:0]   way_match [4];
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

  // Each quarter of the row select has its own copy of the key and of the tag compare. This
  // keeps compare_key, which is placed near the merge entries, off the path, and cuts the
  // fanout of each way match from 256 to 64.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++)
      for (int w = 0; w < 4; w++)
        way_tag[q][w] <= slice_key[31:8];
  end

  assign compare_lookup = compare_valid & compare_resident;
  assign compare_skip = ~compare_resident;

  // TAG COMPARE AND WAY SELECT
  always_comb begin
    way_row = '0;
    for (int q = 0; q < 4; q++) begin
      for (int w = 0; w < 4; w++) begin
        way_match[q][w] = compare_lookup & tag_word[32*w+31] & (tag_word[32*w +: 24] == way_tag[q][w]);
        way_row[32*q +: 32] = way_row[32*q +: 32] | ({32{way_match[q][w]}} & row_word[w][32*q +: 32]);
      end
    end
  end

  assign hit = |way_match[0];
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
