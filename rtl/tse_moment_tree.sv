// Adder tree over the lane outputs of one moment.
module tse_moment_tree #(
    parameter int LANES = 4,
    parameter int WIDTH = 17,
    parameter bit SIGNED = 1'b1
) (
    input  logic                             clk,
    input  logic [LANES*WIDTH-1:0]           lanes,
    output logic [WIDTH+$clog2(LANES)-1:0]   sum
);

    localparam int LEVELS = $clog2(LANES);
    localparam int SUM_WIDTH = WIDTH + LEVELS;

    // Each level adds only the bits it needs and extends its result to the
    // full width, so the levels share one node type.
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        localparam int LEVEL_WIDTH = WIDTH + level;

        logic [SUM_WIDTH-1:0] node [LANES >> level];

        for (genvar index = 0; index < (LANES >> level); index++) begin : g_node
            logic [LEVEL_WIDTH-1:0] total;

            if (level == 0) begin : g_leaf
                assign total = lanes[WIDTH*index +: WIDTH];
            end else begin : g_add
                assign total = LEVEL_WIDTH'(g_level[level-1].node[2*index]) + LEVEL_WIDTH'(g_level[level-1].node[2*index+1]);
            end

            if (SIGNED) begin : g_signed
                assign node[index] = SUM_WIDTH'(signed'(total));
            end else begin : g_unsigned
                assign node[index] = SUM_WIDTH'(total);
            end
        end
    end

    always_ff @(posedge clk) begin
        sum <= g_level[LEVELS].node[0];
    end

endmodule
