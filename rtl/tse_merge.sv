// Read-add-write of one moment table word of a polarization per subband.
module tse_merge (
    input  logic         clk,
    input  logic         add,       // the subband sums are complete, the word follows
    input  logic         clear,     // first block of a window
    input  logic [255:0] rdata,
    input  logic [21:0]  c_re,
    input  logic [21:0]  c_im,
    input  logic [20:0]  p_pos,
    input  logic [20:0]  p_neg,
    input  logic [27:0]  m_pos,
    input  logic [27:0]  m_neg,
    output logic [255:0] wdata
);

    // SUBBAND SUMS
    // The sums cross the floorplan from the accumulators, so they are
    // registered here in the cycle they complete and added in the next,
    // when the table word is in rdata.
    logic [21:0]  c_re_q;
    logic [21:0]  c_im_q;
    logic [20:0]  p_pos_q;
    logic [20:0]  p_neg_q;
    logic [27:0]  m_pos_q;
    logic [27:0]  m_neg_q;
    logic         adding_q;
    logic         keep_q;           // add to the read word
    logic [255:0] sums;

    always_ff @(posedge clk) begin
        adding_q <= add;
        keep_q <= add & ~clear;
    end

    always_ff @(posedge clk) begin
        if (add) begin
            c_re_q <= c_re;
            c_im_q <= c_im;
            p_pos_q <= p_pos;
            p_neg_q <= p_neg;
            m_pos_q <= m_pos;
            m_neg_q <= m_neg;
        end
    end

    assign sums = {
        48'(m_neg_q),
        48'(m_pos_q),
        40'(p_neg_q),
        40'(p_pos_q),
        40'(signed'(c_im_q)),
        40'(signed'(c_re_q))
    };

    // OPERAND ISOLATION
    // The read word is held at zero outside a merge, so solver and host reads
    // through rdata do not toggle the adders. The same gate clears it for a
    // window's first block.
    logic [255:0] old_word;

    assign old_word = rdata & {256{keep_q}};

    // FIELD ADDS
    always_ff @(posedge clk) begin
        if (adding_q) begin
            wdata[39:0] <= old_word[39:0] + sums[39:0];
            wdata[79:40] <= old_word[79:40] + sums[79:40];
            wdata[119:80] <= old_word[119:80] + sums[119:80];
            wdata[159:120] <= old_word[159:120] + sums[159:120];
            wdata[207:160] <= old_word[207:160] + sums[207:160];
            wdata[255:208] <= old_word[255:208] + sums[255:208];
        end
    end

endmodule
