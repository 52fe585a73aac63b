// Wrapper of one 64x256 SRAM with its clock gated by the chip enable.
module tse_sram_64x256 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [5:0]   addr,
    input  logic [255:0] wd,
    output logic [255:0] rd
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
    fakeram7_64x256 u_macro (
        .clk     (gated_clk),
        .ce_in   (ce & ~scan_en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wd),
        .rd_out  (rd)
    );

endmodule
