// Wrapper of one 128x64 SRAM with its clock gated by the chip enable.
module tse_sram_128x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ce,
    input  logic        we,
    input  logic [6:0]  addr,
    input  logic [63:0] wd,
    output logic [63:0] rd
);

    logic gated_clk;

    // CLOCK GATE
    tse_icg u_gate (
        .clk  (clk),
        .en   (ce),
        .se   (scan_en),
        .gclk (gated_clk)
    );

    // MACRO
    // The gate runs the clock in scan shift, so the chip enable is held off there.
    fakeram7_128x64 u_macro (
        .clk     (gated_clk),
        .ce_in   (ce & ~scan_en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wd),
        .rd_out  (rd)
    );

endmodule
