// Behavioural model of the kit's 128x64 single-port SRAM macro.
module fakeram7_128x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [6:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] memory [128];

    // A word never written reads as zero, so the array needs no power-up load.
    function automatic logic [63:0] known(input logic [63:0] word);
        return (^word === 1'bx) ? '0 : word;
    endfunction

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            else
                rd_out <= known(memory[addr_in]);
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (ce_in === 1'b1)
            assert ((^{we_in, addr_in}) !== 1'bx)
                else $error("fakeram7_128x64: unknown control with chip enable high");
    end

endmodule
