// Analysis read sequence and pair operands of both polarizations.
module tse_pair_reader #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  analysis_start,
    input  logic [511:0]          sram_rd,        // X pa, pb, na, nb, then Y
    output logic [3:0]            read_ce,        // pa, pb, na, nb
    output logic [6:0]            read_pos_addr,
    output logic [6:0]            read_neg_addr,
    output logic                  pair_valid,
    output logic                  subband_first,
    output logic                  subband_last,
    output logic                  block_first,
    output logic                  read_last,
    output logic [16*LANES-1:0]   x_pos,
    output logic [16*LANES-1:0]   x_neg,
    output logic [16*LANES-1:0]   y_pos,
    output logic [16*LANES-1:0]   y_neg
);

    localparam int CYCLES = 1024 / LANES;
    localparam int COUNT_WIDTH = $clog2(CYCLES);
    localparam int SUBBAND_BITS = $clog2(32 / LANES);
    localparam int WORDS = LANES == 8 ? 2 : 1;     // words a read per half
    localparam int BINS = 4 * WORDS;

    // READ SEQUENCE
    logic                   reading_q;
    logic [COUNT_WIDTH-1:0] cycle_q;
    logic                   subband_first_q;
    logic                   subband_last_q;
    logic                   block_first_q;
    logic                   block_last_q;

    logic                   advance;
    logic [COUNT_WIDTH-1:0] next_cycle;
    logic [6:0]             step;

    assign advance = analysis_start | (reading_q & ~block_last_q);
    assign next_cycle = analysis_start ? '0 : cycle_q + 1'b1;

    always_ff @(posedge clk) begin
        if (rst) begin
            reading_q <= 1'b0;
            subband_first_q <= 1'b0;
            subband_last_q <= 1'b0;
            block_first_q <= 1'b0;
            block_last_q <= 1'b0;
        end else begin
            reading_q <= advance;
            subband_first_q <= advance & ~|next_cycle[SUBBAND_BITS-1:0];
            subband_last_q <= advance & &next_cycle[SUBBAND_BITS-1:0];
            block_first_q <= advance & (next_cycle == 0);
            block_last_q <= advance & (next_cycle == COUNT_WIDTH'(CYCLES - 1));
        end
    end

    always_ff @(posedge clk) begin
        if (advance)
            cycle_q <= next_cycle;
    end

    // The chip enables pair pa with nb and pb with na.
    if (LANES == 8) begin : g_read8
        assign read_ce = {4{reading_q}};
        assign step = cycle_q;
    end else if (LANES == 4) begin : g_read4
        assign read_ce = {~cycle_q[0], cycle_q[0], cycle_q[0], ~cycle_q[0]} & {4{reading_q}};
        assign step = cycle_q[7:1];
    end else begin : g_read2
        assign read_ce = {~cycle_q[1], cycle_q[1], cycle_q[1], ~cycle_q[1]} & {4{reading_q & ~cycle_q[0]}};
        assign step = cycle_q[8:2];
    end

    assign read_pos_addr = step;
    assign read_neg_addr = ~step;
    assign pair_valid = reading_q;
    assign subband_first = subband_first_q;
    assign subband_last = subband_last_q;
    assign block_first = block_first_q;
    assign read_last = block_last_q;

    // OPERAND STAGES
    logic       loaded_q;       // a read was issued last cycle
    logic       pair0_1_q;
    logic       pair0_2_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            loaded_q <= 1'b0;
            pair0_1_q <= 1'b0;
            pair0_2_q <= 1'b0;
        end else begin
            loaded_q <= |read_ce;
            pair0_1_q <= block_first_q;
            pair0_2_q <= pair0_1_q;
        end
    end

    if (WORDS == 1) begin : g_select
        logic second_q;     // the read was pb with na

        always_ff @(posedge clk) begin
            second_q <= read_ce[1];
        end
    end

    if (LANES == 2) begin : g_two
        logic half1_q;      // second cycle of a word
        logic half2_q;

        always_ff @(posedge clk) begin
            half1_q <= cycle_q[0];
            half2_q <= half1_q;
        end
    end

    // READ DATA
    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
        logic [64*WORDS-1:0] pos_q;
        logic [64*WORDS-1:0] neg_q;
        logic [15:0]         carry_q;       // bin 0 of the previous negative word
        logic [63:0]         rd_pa;
        logic [63:0]         rd_pb;
        logic [63:0]         rd_na;
        logic [63:0]         rd_nb;
        logic [16*LANES-1:0] pos_lanes;
        logic [16*LANES-1:0] neg_lanes;

        assign rd_pa = sram_rd[256*pol +: 64];
        assign rd_pb = sram_rd[256*pol + 64 +: 64];
        assign rd_na = sram_rd[256*pol + 128 +: 64];
        assign rd_nb = sram_rd[256*pol + 192 +: 64];

        logic [64*WORDS-1:0] pos_word;
        logic [64*WORDS-1:0] neg_word;

        if (WORDS == 2) begin : g_both
            assign pos_word = {rd_pb, rd_pa};
            assign neg_word = {rd_nb, rd_na};
        end else begin : g_one
            assign pos_word = g_select.second_q ? rd_pb : rd_pa;
            assign neg_word = g_select.second_q ? rd_na : rd_nb;
        end

        always_ff @(posedge clk) begin
            if (loaded_q) begin
                carry_q <= neg_q[15:0];
                pos_q <= pos_word;
                neg_q <= neg_word;
            end
        end

        // Lane j of a cycle pairs positive bin i with the bin i places below the
        // top of the negative words, the carried bin standing at i = 0.
        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
            logic [15:0] pos_bin;
            logic [15:0] neg_bin;

            if (LANES == 2) begin : g_half
                assign pos_bin = g_two.half2_q ? pos_q[16*(lane+2) +: 16] : pos_q[16*lane +: 16];
                if (lane == 0) begin : g_first
                    assign neg_bin = g_two.half2_q ? neg_q[16*2 +: 16] : (pair0_2_q ? pos_q[15:0] : carry_q);
                end else begin : g_other
                    assign neg_bin = g_two.half2_q ? neg_q[16*1 +: 16] : neg_q[16*3 +: 16];
                end
            end else begin : g_full
                assign pos_bin = pos_q[16*lane +: 16];
                if (lane == 0) begin : g_first
                    assign neg_bin = pair0_2_q ? pos_q[15:0] : carry_q;
                end else begin : g_other
                    assign neg_bin = neg_q[16*(BINS-lane) +: 16];
                end
            end

            assign pos_lanes[16*lane +: 16] = pos_bin;
            assign neg_lanes[16*lane +: 16] = neg_bin;
        end
    end

    assign x_pos = g_pol[0].pos_lanes;
    assign x_neg = g_pol[0].neg_lanes;
    assign y_pos = g_pol[1].pos_lanes;
    assign y_neg = g_pol[1].neg_lanes;

endmodule
