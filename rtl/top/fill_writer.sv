// Fill port register and the writer that puts a row fill into the queue and the cache.
module fill_writer (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic [127:0] fill_data,
    input  logic         fill_codebook,
    output logic [127:0] fill_word,
    output logic         codebook_valid,

    input  logic         sweep_hold,
    input  logic         outstanding,
    input  logic [3:0]   oldest_entry,
    input  logic [31:0]  oldest_key,
    input  logic         oldest_stale,
    output logic         fill_claim,
    output logic         stray_fill,

    output logic         hold_off,
    output logic         macro_busy,
    output logic [7:0]   fill_set,
    input  logic [127:0] tag_word,
    output logic         tag_read,
    output logic         tag_write,
    output logic [127:0] tag_write_data,
    output logic [3:0]   row_write,

    output logic         fill_done,
    output logic [3:0]   fill_entry
);

  logic        accept;
  logic        fill_new;
  logic        fill_is_codebook;
  logic        step_decide;
  logic        step_wait;
  logic        step_read;
  logic        step_write;
  logic        step_done;
  logic        writes_cache;
  logic [31:0] fill_key;
  logic [15:0] lfsr;
  logic [3:0]  way_valid;
  logic [3:0]  victim;
  logic [31:0] new_entry;

  assign accept = fill_valid & fill_ready;

  // FILL PORT REGISTER
  // The data register loads whenever the port is ready, which keeps fill_valid
  // off its load enable.
  always_ff @(posedge clk) begin
    if (fill_ready) begin
      fill_word <= fill_data;
      fill_is_codebook <= fill_codebook;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_new <= 1'b0;
    else
      fill_new <= accept;
  end

  assign codebook_valid = fill_new & fill_is_codebook;

  // ROW FILL STEPS
  // Claim at F+1, tag read at F+3, tag and row write at F+4, queue slots and
  // entry release at F+5, where F is the fill transfer. Lookups are held off
  // for the transfers at F+2 and F+3, so the macros are free at F+3 and F+4.
  assign step_decide = fill_new & ~fill_is_codebook;
  assign fill_claim = step_decide & outstanding;
  assign stray_fill = step_decide & ~outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_wait <= 1'b0;
      step_read <= 1'b0;
      step_write <= 1'b0;
      step_done <= 1'b0;
    end else begin
      step_wait <= fill_claim;
      step_read <= step_wait;
      step_write <= step_read;
      step_done <= step_write;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_claim) begin
      writes_cache <= ~oldest_stale;
      fill_entry <= oldest_entry;
      fill_key <= oldest_key;
    end
  end

  assign hold_off = fill_claim | step_wait;
  assign macro_busy = (fill_claim & ~oldest_stale) | (writes_cache & (step_wait | step_read));
  assign fill_set = fill_key[7:0];
  assign tag_read = step_read & writes_cache;
  assign tag_write = step_write & writes_cache;
  assign fill_done = step_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_ready <= 1'b0;
    else
      fill_ready <= ~sweep_hold & ~(accept & ~fill_codebook) & ~fill_claim & ~step_wait & ~step_read;
  end

  // VICTIM
  // Free-running LFSR, x^16 + x^14 + x^13 + x^11 + 1.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lfsr <= 16'hACE1;
    else
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  assign way_valid = {tag_word[127], tag_word[95], tag_word[63], tag_word[31]};

  always_comb begin
    if (!way_valid[0])
      victim = 4'b0001;
    else if (!way_valid[1])
      victim = 4'b0010;
    else if (!way_valid[2])
      victim = 4'b0100;
    else if (!way_valid[3])
      victim = 4'b1000;
    else
      victim = 4'b0001 << lfsr[1:0];
  end

  // TAG WORD UPDATE
  assign new_entry = {1'b1, 7'b0, fill_key[31:8]};

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign tag_write_data[32*w +: 32] = victim[w] ? new_entry : tag_word[32*w +: 32];
  end

  assign row_write = {4{tag_write}} & victim;

endmodule
