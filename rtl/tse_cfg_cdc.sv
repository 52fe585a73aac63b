// Configuration handshake from hclk and the clk copy of CTRL.
module tse_cfg_cdc (
    input  logic       hclk,
    input  logic       hrst,
    input  logic       crst_hclk,
    input  logic       ctrl_enable,
    input  logic       ctrl_content,
    input  logic [4:0] ctrl_w,
    input  logic       ctrl_written,

    input  logic       clk,
    input  logic       copy_clk,      // gated clk
    input  logic       rst,
    input  logic       hrst_clk,
    output logic       cfg_enable,
    output logic       cfg_content,
    output logic [4:0] cfg_w,
    output logic       load
);

    localparam logic [4:0] W_RESET = 5'd4;

    logic       req_q;
    logic       pending_q;
    logic [6:0] held_q;
    logic       ack_hclk;
    logic       start;

    logic       req_clk;
    logic       ack_q;
    logic       seen_low_q;

    // HCLK SIDE
    tse_sync u_ack_sync (
        .clk (hclk),
        .d   (ack_q),
        .q   (ack_hclk)
    );

    assign start = pending_q & ~req_q & ~ack_hclk & ~crst_hclk;

    always_ff @(posedge hclk) begin
        if (hrst) begin
            req_q     <= 1'b0;
            pending_q <= 1'b0;
        end else begin
            req_q     <= start | (req_q & ~ack_hclk & ~crst_hclk);
            pending_q <= ctrl_written | crst_hclk | (pending_q & ~start);
        end
    end

    always_ff @(posedge hclk) begin
        if (start)
            held_q <= {ctrl_w, ctrl_content, ctrl_enable};
    end

    // CLK SIDE
    // A request still high from before a compute reset is not served.
    tse_sync u_req_sync (
        .clk (clk),
        .d   (req_q),
        .q   (req_clk)
    );

    assign load = req_clk & ~ack_q & seen_low_q & ~rst & ~hrst_clk;

    always_ff @(posedge clk) begin
        if (rst)
            seen_low_q <= 1'b0;
        else if (~req_clk)
            seen_low_q <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (rst | hrst_clk)
            ack_q <= 1'b0;
        else
            ack_q <= req_clk & (ack_q | load);
    end

    // CLK COPY
    always_ff @(posedge copy_clk) begin
        if (hrst_clk) begin
            cfg_enable  <= 1'b0;
            cfg_content <= 1'b0;
            cfg_w       <= W_RESET;
        end else if (load) begin
            cfg_enable  <= held_q[0];
            cfg_content <= held_q[1];
            cfg_w       <= held_q[6:2];
        end
    end

endmodule
