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
    logic signed [15:0] ac_q;
    logic signed [15:0] bd_q;
    logic signed [15:0] ad_q;
    logic signed [15:0] bc_q;
    logic        [14:0] aa_q;
    logic        [14:0] bb_q;
    logic        [14:0] cc_q;
    logic        [14:0] dd_q;

    always_ff @(posedge clk) begin
        ac_q <= pos_i * neg_i;
        bd_q <= pos_q * neg_q;
        ad_q <= pos_i * neg_q;
        bc_q <= pos_q * neg_i;
        aa_q <= 15'(pos_i * pos_i);
        bb_q <= 15'(pos_q * pos_q);
        cc_q <= 15'(neg_i * neg_i);
        dd_q <= 15'(neg_q * neg_q);
    end

    // SUMS
    logic signed [16:0] c_re_sum_q;
    logic signed [16:0] c_im_sum_q;
    logic        [15:0] p_pos_sum_q;
    logic        [15:0] p_neg_sum_q;

    always_ff @(posedge clk) begin
        c_re_sum_q <= 17'(ac_q) - 17'(bd_q);
        c_im_sum_q <= 17'(ad_q) + 17'(bc_q);
        p_pos_sum_q <= 16'(aa_q) + 16'(bb_q);
        p_neg_sum_q <= 16'(cc_q) + 16'(dd_q);
    end

    // ROUNDING
    // Powers stay below 2^15 + 1, so the rounded value fits 12 bits.
    logic [16:0] c_re_round_q;
    logic [16:0] c_im_round_q;
    logic [15:0] p_pos_round_q;
    logic [15:0] p_neg_round_q;
    logic [11:0] r_pos_q;
    logic [11:0] r_neg_q;

    always_ff @(posedge clk) begin
        c_re_round_q <= c_re_sum_q;
        c_im_round_q <= c_im_sum_q;
        p_pos_round_q <= p_pos_sum_q;
        p_neg_round_q <= p_neg_sum_q;
        r_pos_q <= p_pos_sum_q[15:4] + 12'(p_pos_sum_q[3]);
        r_neg_q <= p_neg_sum_q[15:4] + 12'(p_neg_sum_q[3]);
    end

    // SQUARES
    always_ff @(posedge clk) begin
        c_re <= c_re_round_q;
        c_im <= c_im_round_q;
        p_pos <= p_pos_round_q;
        p_neg <= p_neg_round_q;
        m_pos <= 23'(r_pos_q) * 23'(r_pos_q);
        m_neg <= 23'(r_neg_q) * 23'(r_neg_q);
    end

endmodule
