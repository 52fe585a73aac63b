// Subband accumulator of one moment.
module tse_subband_acc #(
    parameter int WIDTH = 19,
    parameter int SUM_WIDTH = 22,
    parameter bit SIGNED = 1'b1
) (
    input  logic                 clk,
    input  logic                 load,      // first cycle of a subband
    input  logic                 add,
    input  logic [WIDTH-1:0]     value,
    output logic [SUM_WIDTH-1:0] sum
);

    logic [SUM_WIDTH-1:0] extended;
    logic [SUM_WIDTH-1:0] base;

    if (SIGNED) begin : g_signed
        assign extended = SUM_WIDTH'(signed'(value));
    end else begin : g_unsigned
        assign extended = SUM_WIDTH'(value);
    end

    assign base = load ? '0 : sum;

    always_ff @(posedge clk) begin
        if (load | add)
            sum <= base + extended;
    end

endmodule
