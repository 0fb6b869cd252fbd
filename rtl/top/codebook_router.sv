// Codebook writes from the fill port to the write port of the owning partition.
module codebook_router (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         codebook_valid,
    input  logic [76:0]  fill_word,
    output logic [3:0]   write_valid,
    output logic [1:0]   write_subvector,
    output logic         write_slot,
    output logic [7:0]   write_index,
    output logic [63:0]  write_data
);

  logic write_clk;

  // Centroid in [63:0], code in [71:64], slot in [72], global subvector in [76:73].
  for (genvar p = 0; p < 4; p++) begin : g_valid
    always_ff @(posedge clk) begin
      if (!rst_n)
        write_valid[p] <= 1'b0;
      else
        write_valid[p] <= codebook_valid & (fill_word[76:75] == 2'(p));
    end
  end

  clock_gate u_write_gate (
      .clk        (clk),
      .enable     (codebook_valid),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_subvector <= fill_word[74:73];
    write_slot <= fill_word[72];
    write_index <= fill_word[71:64];
    write_data <= fill_word[63:0];
  end

endmodule
