// Behavioural model of the kit's 64x256 single-port SRAM macro.
module fakeram7_64x256 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [5:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

    logic [255:0] memory [64];

    // A word never written reads as zero, so the array needs no power-up load.
    function automatic logic [255:0] known(input logic [255:0] word);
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
                else $error("fakeram7_64x256: unknown control with chip enable high");
    end

endmodule
