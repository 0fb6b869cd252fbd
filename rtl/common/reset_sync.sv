// Two-flop synchronizer that brings an asynchronous reset into one clock domain.
module reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    output logic sync_rst_n
);

  logic stage;

  // Both edges are synchronized because no scan flop of the kit has an asynchronous reset.
  always_ff @(posedge clk) begin
    stage <= async_rst_n;
    sync_rst_n <= stage;
  end

endmodule
