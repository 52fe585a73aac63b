// Status and table read handshake with the table word holding register.
module tse_read_cdc (
    input  logic         hclk,
    input  logic         hrst,
    input  logic         crst_hclk,
    input  logic         read_wait,
    input  logic [12:2]  read_addr,
    output logic         read_done,
    output logic         read_error,
    output logic [31:0]  read_data,

    input  logic         clk,
    input  logic         hold_clk,      // gated clk
    input  logic         rst,
    input  logic         hrst_clk,
    output logic [2:0]   status_index,
    input  logic [31:0]  status_word,
    output logic [1:0]   host_req,      // table X, table Y
    output logic [5:0]   host_addr,
    input  logic [1:0]   host_gnt,
    input  logic [1:0]   host_rvalid,
    input  logic [255:0] rdata_x,
    input  logic [255:0] rdata_y,
    output logic         hold_load
);

    logic        req_q;
    logic [12:2] held_q;
    logic        ack_hclk;
    logic        start;
    logic        answered;

    logic         req_clk;
    logic         ack_q;
    logic         seen_low_q;
    logic         decode_q;
    logic [1:0]   host_req_q;
    logic         fetch_q;
    logic [12:2]  addr_q;
    logic [255:0] copy_q;
    logic [31:0]  response_q;

    // HCLK SIDE
    // An acknowledge launched just before a fabric reset has left the
    // synchronizer before the first request after the reset can rise, given
    // the four-cycle minimum reset.
    tse_sync u_ack_sync (
        .clk (hclk),
        .d   (ack_q),
        .q   (ack_hclk)
    );

    assign start    = read_wait & ~req_q & ~ack_hclk & ~crst_hclk;
    assign answered = req_q & ack_hclk;

    always_ff @(posedge hclk) begin
        if (hrst)
            req_q <= 1'b0;
        else
            req_q <= start | (req_q & ~ack_hclk & ~crst_hclk);
    end

    always_ff @(posedge hclk) begin
        if (start)
            held_q <= read_addr;
    end

    assign read_done  = read_wait & (answered | crst_hclk);
    assign read_error = ~answered;
    assign read_data  = response_q;

    // CLK SIDE CONTROL
    // A request still high from before a compute reset is not served.
    logic busy;
    logic take;
    logic word_read;
    logic rvalid;
    logic answer;
    logic answer_table;

    tse_sync u_req_sync (
        .clk (clk),
        .d   (req_q),
        .q   (req_clk)
    );

    assign busy         = decode_q | (|host_req_q) | fetch_q;
    assign take         = req_clk & seen_low_q & ~ack_q & ~busy & ~rst & ~hrst_clk;
    assign word_read    = addr_q[12] & (addr_q[4:2] == 3'd0);
    assign rvalid       = addr_q[11] ? host_rvalid[1] : host_rvalid[0];
    assign answer_table = fetch_q & rvalid;
    assign answer       = (decode_q & ~word_read) | answer_table;

    always_ff @(posedge clk) begin
        if (rst)
            seen_low_q <= 1'b0;
        else if (~req_clk)
            seen_low_q <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (rst | hrst_clk) begin
            ack_q      <= 1'b0;
            decode_q   <= 1'b0;
            host_req_q <= 2'b00;
            fetch_q    <= 1'b0;
        end else begin
            ack_q    <= req_clk & (ack_q | answer);
            decode_q <= take;
            if (decode_q & word_read)
                host_req_q <= {addr_q[11], ~addr_q[11]};
            else if (|(host_req_q & host_gnt))
                host_req_q <= 2'b00;
            fetch_q <= (|(host_req_q & host_gnt)) | (fetch_q & ~rvalid);
        end
    end

    assign host_req     = host_req_q;
    assign host_addr    = addr_q[10:5];
    assign status_index = addr_q[4:2];

    // HOLDING REGISTERS
    logic [255:0] rdata;
    logic [31:0]  copy_word;

    assign rdata     = addr_q[11] ? rdata_y : rdata_x;
    assign copy_word = copy_q[32*addr_q[4:2] +: 32];
    assign hold_load = take | answer;

    always_ff @(posedge hold_clk) begin
        if (take)
            addr_q <= held_q;
    end

    always_ff @(posedge hold_clk) begin
        if (answer_table)
            copy_q <= rdata;
    end

    always_ff @(posedge hold_clk) begin
        if (answer_table)
            response_q <= rdata[31:0];
        else if (answer)
            response_q <= addr_q[12] ? copy_word : status_word;
    end

endmodule
