// Event counters and the STATUS word for host reads.
module tse_status (
    input  logic        clk,            // gated clk
    input  logic        rst,
    input  logic        ev_block_captured,
    input  logic        ev_block_dropped,
    input  logic        ev_window_closed,
    input  logic        ev_set_dropped,
    input  logic        enable,
    input  logic        armed,
    input  logic        capturing,
    input  logic        analysing,
    input  logic        solver_busy,
    input  logic        result_pending,
    input  logic        open_half,
    input  logic [7:0]  window_seq,
    input  logic [15:0] window_count,
    input  logic [2:0]  status_index,
    output logic [31:0] status_word,
    output logic        active
);

    logic [15:0] blocks_q;
    logic [15:0] dropped_blocks_q;
    logic [15:0] windows_q;
    logic [15:0] dropped_sets_q;

    // COUNTERS
    always_ff @(posedge clk) begin
        if (rst) begin
            blocks_q         <= 16'd0;
            dropped_blocks_q <= 16'd0;
            windows_q        <= 16'd0;
            dropped_sets_q   <= 16'd0;
        end else begin
            if (ev_block_captured)
                blocks_q <= blocks_q + 16'd1;
            if (ev_block_dropped)
                dropped_blocks_q <= dropped_blocks_q + 16'd1;
            if (ev_window_closed)
                windows_q <= windows_q + 16'd1;
            if (ev_set_dropped)
                dropped_sets_q <= dropped_sets_q + 16'd1;
        end
    end

    assign active = ev_block_captured | ev_block_dropped | ev_window_closed | ev_set_dropped;

    // READ MUX
    logic [31:0] status_bits;

    assign status_bits = {window_count, window_seq, 1'b0, open_half, result_pending, solver_busy,
                          analysing, capturing, armed, enable};

    always_comb begin
        case (status_index)
            3'd1:    status_word = status_bits;
            3'd2:    status_word = {16'd0, blocks_q};
            3'd3:    status_word = {16'd0, dropped_blocks_q};
            3'd4:    status_word = {16'd0, windows_q};
            3'd5:    status_word = {16'd0, dropped_sets_q};
            default: status_word = 32'd0;
        endcase
    end

endmodule
