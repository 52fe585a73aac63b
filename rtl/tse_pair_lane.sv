// Five moments of one mirrored bin pair, in four pipeline stages.
module tse_pair_lane (
    input  logic        clk,
    input  logic [15:0] pos,        // Z(f), I in the low byte
    input  logic [15:0] neg,        // Z(-f)
    output logic [16:0] c_re,
    output logic [16:0] c_im,
    output logic [15:0] p_pos,
    output logic [15:0] p_neg,
    output logic [22:0] m_pos,
    output logic [22:0] m_neg
);

    logic signed [7:0] pos_i;
    logic signed [7:0] pos_q;
    logic signed [7:0] neg_i;
    logic signed [7:0] neg_q;

    assign pos_i = pos[7:0];
    assign pos_q = pos[15:8];
    assign neg_i = neg[7:0];
    assign neg_q = neg[15:8];

    // PRODUCTS
    // Bit 1 of a square is always zero, so the squares are stored without it.
    logic signed [15:0] ac_q;
    logic signed [15:0] bd_q;
    logic signed [15:0] ad_q;
    logic signed [15:0] bc_q;
    /* verilator lint_off UNUSEDSIGNAL */     // bit 1 is known zero
    logic        [14:0] aa;
    logic        [14:0] bb;
    logic        [14:0] cc;
    logic        [14:0] dd;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        [13:0] aa_q;
    logic        [13:0] bb_q;
    logic        [13:0] cc_q;
    logic        [13:0] dd_q;

    assign aa = 15'(pos_i * pos_i);
    assign bb = 15'(pos_q * pos_q);
    assign cc = 15'(neg_i * neg_i);
    assign dd = 15'(neg_q * neg_q);

    always_ff @(posedge clk) begin
        ac_q <= pos_i * neg_i;
        bd_q <= pos_q * neg_q;
        ad_q <= pos_i * neg_q;
        bc_q <= pos_q * neg_i;
        aa_q <= {aa[14:2], aa[0]};
        bb_q <= {bb[14:2], bb[0]};
        cc_q <= {cc[14:2], cc[0]};
        dd_q <= {dd[14:2], dd[0]};
    end

    // SUMS
    logic signed [16:0] c_re_sum_q;
    logic signed [16:0] c_im_sum_q;
    logic        [15:0] p_pos_sum_q;
    logic        [15:0] p_neg_sum_q;

    always_ff @(posedge clk) begin
        c_re_sum_q <= 17'(ac_q) - 17'(bd_q);
        c_im_sum_q <= 17'(ad_q) + 17'(bc_q);
        p_pos_sum_q <= 16'({aa_q[13:1], 1'b0, aa_q[0]}) + 16'({bb_q[13:1], 1'b0, bb_q[0]});
        p_neg_sum_q <= 16'({cc_q[13:1], 1'b0, cc_q[0]}) + 16'({dd_q[13:1], 1'b0, dd_q[0]});
    end

    // ROUNDING
    // The rounded power (P + 8) >> 4 is 64 * high + low with high = P[15:10]
    // and low = P[9:4] + P[3], at most 64. Its square is split into the
    // partial squares formed here and their sum in the next stage, because
    // the whole 12x12 square does not fit one stage.
    logic [16:0] c_re_round_q;
    logic [16:0] c_im_round_q;
    logic [15:0] p_pos_round_q;
    logic [15:0] p_neg_round_q;
    logic [5:0]  high_pos;
    logic [5:0]  high_neg;
    logic [6:0]  low_pos;
    logic [6:0]  low_neg;
    /* verilator lint_off UNUSEDSIGNAL */     // bit 1 is known zero
    logic [11:0] high_square_pos;
    logic [11:0] high_square_neg;
    logic [12:0] low_square_pos;
    logic [12:0] low_square_neg;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [10:0] high_square_pos_q;
    logic [10:0] high_square_neg_q;
    logic [11:0] cross_pos_q;             // at most 63 * 64
    logic [11:0] cross_neg_q;
    logic [11:0] low_square_pos_q;
    logic [11:0] low_square_neg_q;

    assign high_pos = p_pos_sum_q[15:10];
    assign high_neg = p_neg_sum_q[15:10];
    assign low_pos = 7'(p_pos_sum_q[9:4]) + 7'(p_pos_sum_q[3]);
    assign low_neg = 7'(p_neg_sum_q[9:4]) + 7'(p_neg_sum_q[3]);
    assign high_square_pos = 12'(high_pos) * 12'(high_pos);
    assign high_square_neg = 12'(high_neg) * 12'(high_neg);
    assign low_square_pos = 13'(low_pos) * 13'(low_pos);
    assign low_square_neg = 13'(low_neg) * 13'(low_neg);

    always_ff @(posedge clk) begin
        c_re_round_q <= c_re_sum_q;
        c_im_round_q <= c_im_sum_q;
        p_pos_round_q <= p_pos_sum_q;
        p_neg_round_q <= p_neg_sum_q;
        high_square_pos_q <= {high_square_pos[11:2], high_square_pos[0]};
        high_square_neg_q <= {high_square_neg[11:2], high_square_neg[0]};
        cross_pos_q <= 12'(high_pos) * 12'(low_pos);
        cross_neg_q <= 12'(high_neg) * 12'(low_neg);
        low_square_pos_q <= {low_square_pos[12:2], low_square_pos[0]};
        low_square_neg_q <= {low_square_neg[12:2], low_square_neg[0]};
    end

    // SQUARES
    // The rounded power is at most 2,048, so the square fits 23 bits and the
    // sum is taken modulo 2^23.
    /* verilator lint_off UNUSEDSIGNAL */     // bit 1 is known zero
    logic [22:0] m_pos_full;
    logic [22:0] m_neg_full;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [21:0] m_pos_q;
    logic [21:0] m_neg_q;

    assign m_pos_full = 23'({high_square_pos_q[10:1], 1'b0, high_square_pos_q[0], 12'd0})
                      + 23'({cross_pos_q, 7'd0})
                      + 23'({low_square_pos_q[11:1], 1'b0, low_square_pos_q[0]});
    assign m_neg_full = 23'({high_square_neg_q[10:1], 1'b0, high_square_neg_q[0], 12'd0})
                      + 23'({cross_neg_q, 7'd0})
                      + 23'({low_square_neg_q[11:1], 1'b0, low_square_neg_q[0]});

    always_ff @(posedge clk) begin
        c_re <= c_re_round_q;
        c_im <= c_im_round_q;
        p_pos <= p_pos_round_q;
        p_neg <= p_neg_round_q;
        m_pos_q <= {m_pos_full[22:2], m_pos_full[0]};
        m_neg_q <= {m_neg_full[22:2], m_neg_full[0]};
    end

    assign m_pos = {m_pos_q[21:1], 1'b0, m_pos_q[0]};
    assign m_neg = {m_neg_q[21:1], 1'b0, m_neg_q[0]};

endmodule
