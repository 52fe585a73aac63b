// Read-add-write of one moment table word of a polarization per subband.
module tse_merge (
    input  logic         clk,
    input  logic         add,       // the read word is in rdata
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

    // OPERAND ISOLATION
    // Both adder inputs are held at zero outside a merge cycle, so solver and
    // host reads through rdata do not toggle the adders.
    logic         keep;
    logic [255:0] old_word;
    logic [255:0] sums;
    logic [255:0] new_word;

    assign keep = add & ~clear;
    assign old_word = rdata & {256{keep}};

    assign sums = {
        48'(m_neg),
        48'(m_pos),
        40'(p_neg),
        40'(p_pos),
        40'(signed'(c_im)),
        40'(signed'(c_re))
    };

    assign new_word = sums & {256{add}};

    // FIELD ADDS
    always_ff @(posedge clk) begin
        if (add) begin
            wdata[39:0] <= old_word[39:0] + new_word[39:0];
            wdata[79:40] <= old_word[79:40] + new_word[79:40];
            wdata[119:80] <= old_word[119:80] + new_word[119:80];
            wdata[159:120] <= old_word[159:120] + new_word[159:120];
            wdata[207:160] <= old_word[207:160] + new_word[207:160];
            wdata[255:208] <= old_word[255:208] + new_word[255:208];
        end
    end

endmodule
