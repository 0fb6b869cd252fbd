// Register-port flops in the cfg_clk domain.
module config_port (
    input  logic        cfg_clk,
    input  logic        rst_n,

    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [15:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    output logic        request,
    output logic        write,
    output logic [15:0] address,
    output logic [31:0] write_data,
    input  logic        acknowledge, // from the clk domain
    input  logic [31:0] read_data    // held by the clk domain while acknowledge is high
);

  logic acknowledge_sync;

  // PORT REGISTERS
  always_ff @(posedge cfg_clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= cfg_req;
  end

  always_ff @(posedge cfg_clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // ACKNOWLEDGE
  sync_2ff u_acknowledge_sync (
      .clk  (cfg_clk),
      .rst_n(rst_n),
      .d    (acknowledge),
      .q    (acknowledge_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= acknowledge_sync;
      if (acknowledge_sync & ~cfg_ack)
        cfg_rdata <= read_data;
    end
  end

endmodule
