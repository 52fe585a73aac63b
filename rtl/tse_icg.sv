// Clock gate over the kit's integrated clock gating cell.
module tse_icg #(
    parameter bit SMALL = 1'b0  // x4 drive for group gates
) (
    input  logic clk,
    input  logic en,
    input  logic se,
    output logic gclk
);

    if (SMALL) begin : g_x4
        ICGx4DC_ASAP7_75t_SL u_cell (
            .CLK  (clk),
            .ENA  (en),
            .SE   (se),
            .GCLK (gclk)
        );
    end else begin : g_x8
        ICGx8DC_ASAP7_75t_SL u_cell (
            .CLK  (clk),
            .ENA  (en),
            .SE   (se),
            .GCLK (gclk)
        );
    end

endmodule
