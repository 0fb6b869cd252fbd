// Single-port 128-word by 64-bit SRAM on the kit's fakeram7_128x64 macro, with a clock gate of its own.
// The macro's clock runs only in the cycles in which it reads or writes: the gate opens on the
// same enable as ce_in, so a macro that is not enabled sees no clock edge and draws no clock
// energy. With ce_in low the macro holds its output either way, so the gate changes no function.
// test_enable opens the gate in scan shift, as every clock gate of the design does.
module sram_128x64 (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        enable,
    input  logic        write,
    input  logic [6:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic macro_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(test_enable),
        .gated_clk(macro_clk)
    );

    fakeram7_128x64 u_macro (
        .clk(macro_clk),
        .ce_in(enable),
        .we_in(write),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(read_data)
    );

endmodule
