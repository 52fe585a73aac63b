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

    localparam int SUM_WIDTH = WIDTH + $clog2(LANES);
    localparam int NODE_WIDTH = SUM_WIDTH - 1;

    // Carry-save levels down to two operands: 8, 6, 4, 3, 2 at eight lanes,
    // 4, 3, 2 at four and none at two. The CARRY_LOW low bits of the last
    // carry vector are always zero. They are not stored, because synthesis
    // keeps every register as written.
    localparam int LEVELS = LANES == 8 ? 4 : (LANES == 4 ? 2 : 0);
    localparam int CARRY_LOW = LANES == 8 ? 2 : (LANES == 4 ? 1 : 0);

    function automatic int operands(input int level);
        int count;
        count = LANES;
        for (int step = 0; step < level; step++)
            count = 2 * (count / 3) + count % 3;
        return count;
    endfunction

    // Signed lanes have their top bit inverted, which adds 2^(WIDTH-1) to
    // each and makes every operand unsigned. The biases add up to
    // 2^(SUM_WIDTH-1), which inverting the top bit of the sum takes back.
    localparam logic [WIDTH-1:0]     BIAS = WIDTH'(SIGNED) << (WIDTH - 1);
    localparam logic [SUM_WIDTH-1:0] UNBIAS = SUM_WIDTH'(SIGNED) << (SUM_WIDTH - 1);

    // CARRY-SAVE LEVELS
    // Unsigned operands never reach the top bit of the sum before the final
    // add, so the levels work one bit narrower.
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        logic [NODE_WIDTH-1:0] node [operands(level)];

        if (level == 0) begin : g_leaf
            for (genvar index = 0; index < LANES; index++) begin : g_lane
                assign node[index] = NODE_WIDTH'(lanes[WIDTH*index +: WIDTH] ^ BIAS);
            end
        end else begin : g_compress
            localparam int INPUTS = operands(level - 1);
            localparam int GROUPS = INPUTS / 3;

            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                logic [NODE_WIDTH-1:0] first;
                logic [NODE_WIDTH-1:0] second;
                logic [NODE_WIDTH-1:0] third;
                logic [NODE_WIDTH-2:0] majority;

                assign first = g_level[level-1].node[3*group];
                assign second = g_level[level-1].node[3*group+1];
                assign third = g_level[level-1].node[3*group+2];
                assign majority = (NODE_WIDTH-1)'((first & second) | (first & third) | (second & third));
                assign node[2*group] = first ^ second ^ third;
                assign node[2*group+1] = {majority, 1'b0};
            end

            for (genvar index = 3 * GROUPS; index < INPUTS; index++) begin : g_pass
                assign node[index-GROUPS] = g_level[level-1].node[index];
            end
        end
    end

    // CARRY-SAVE STAGE
    // The tree is split into the carry-save levels and the final add, a stage
    // each, because the whole tree at eight lanes does not fit one. At two
    // lanes the stage holds the lane values themselves.
    logic [NODE_WIDTH-1:0]         total_q;
    logic [NODE_WIDTH-1:CARRY_LOW] carry_q;

    always_ff @(posedge clk) begin
        total_q <= g_level[LEVELS].node[0];
        carry_q <= g_level[LEVELS].node[1][NODE_WIDTH-1:CARRY_LOW];
    end

    // FINAL ADD
    always_ff @(posedge clk) begin
        sum <= (SUM_WIDTH'(total_q) + (SUM_WIDTH'(carry_q) << CARRY_LOW)) ^ UNBIAS;
    end

endmodule
