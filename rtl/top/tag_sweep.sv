// Tag RAM sweep to invalid after reset and after invalidate-all.
module tag_sweep (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       invalidate,
    input  logic       macro_busy,
    input  logic [7:0] fill_set,
    output logic       sweep_hold,      // lookups and fills held off
    output logic       sweep_write,     // tag macro writes a zero word this cycle
    output logic [7:0] maintenance_set,
    output logic       sweep_busy,
    output logic       invalidate_busy
);

  logic       pending;
  logic       running;
  logic [7:0] address;
  logic       start;

  // A sweep waits for a fill that has already claimed the tag macro.
  assign start = pending & ~macro_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      running <= 1'b1;
      address <= '0;
      sweep_write <= 1'b0;
    end else begin
      sweep_write <= running;
      if (running) begin
        address <= address + 8'd1;
        if (address == 8'hFF)
          running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
        address <= '0;
      end
      if (start)
        pending <= 1'b0;
      else if (invalidate & ~running)
        pending <= 1'b1;
    end
  end

  // An invalidate-all that arrives during a sweep is served by that sweep,
  // because nothing else writes the tag macro while it runs.
  always_ff @(posedge clk) begin
    if (!rst_n)
      invalidate_busy <= 1'b0;
    else if (invalidate)
      invalidate_busy <= 1'b1;
    else if (sweep_write & ~running & ~pending)
      invalidate_busy <= 1'b0;
  end

  assign sweep_hold = pending | running;
  assign sweep_busy = pending | running | sweep_write;
  assign maintenance_set = running ? address : fill_set;

endmodule
