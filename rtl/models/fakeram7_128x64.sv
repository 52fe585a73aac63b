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

    // POWER-UP CONTENT
    // The macro powers up with unknown content. Without +sram_fill the array
    // stays unset, which is X in a four-state simulator. A two-state simulator
    // takes ones, a checkerboard (alternate) or zeros from the plusarg instead.
    initial begin
        string fill;

        if ($value$plusargs("sram_fill=%s", fill)) begin
            for (int word = 0; word < 128; word++) begin
                case (fill)
                    "ones":      memory[word] = '1;
                    "alternate": memory[word] = {32{word[0], ~word[0]}};
                    "zeros":     memory[word] = '0;
                    default:     $fatal(1, "fakeram7_128x64: +sram_fill=%s is not ones, alternate or zeros", fill);
                endcase
            end
        end
    end

    // Not always_ff, because the power-up fill also writes the array.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            else
                rd_out <= memory[addr_in];
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (ce_in === 1'b1)
            assert ((^{we_in, addr_in}) !== 1'bx)
                else $error("fakeram7_128x64: unknown control with chip enable high");
    end

endmodule
