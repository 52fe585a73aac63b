// Window control from the block tag at the first read to the last merge write.
module tse_window (
    input  logic        clk,
    input  logic        rst,
    input  logic [4:0]  cfg_w,
    input  logic        cfg_content,
    input  logic        analysis,           // capture controller state
    input  logic        pair_valid,         // analysis read cycle
    input  logic        subband_first,
    input  logic        subband_last,
    input  logic        block_first,
    output logic        acc_load,
    output logic        acc_add,
    output logic        mrg_rd,
    output logic        mrg_wr,
    output logic [5:0]  mrg_addr,
    output logic        merge_add,
    output logic        merge_clear,
    output logic        lanes_active,
    output logic        trees_active,
    output logic        merge_active,
    output logic        solve_start,
    output logic        solve_half,
    output logic        solve_content,
    output logic [7:0]  solve_seq,
    output logic        open_half,
    output logic [15:0] window_count,
    output logic [7:0]  window_seq,
    output logic        analysing,
    output logic        ev_window_closed
);

    // WINDOW STATE
    logic        open_half_q;
    logic [15:0] count_q;           // blocks merged into the open window
    logic [7:0]  seq_q;
    logic [4:0]  window_w_q;
    logic        content_q;
    logic        boundary;
    logic        closing;

    // BLOCK TAG
    // A block takes its half and first-block bit at its first read, and W and
    // the content bit of a new window are latched there too.
    logic tag_half;
    logic tag_first;
    logic block_half_q;
    logic block_new_q;

    assign tag_half = block_first ? open_half_q : block_half_q;
    assign tag_first = block_first ? count_q == 16'd0 : block_new_q;

    always_ff @(posedge clk) begin
        if (pair_valid & block_first) begin
            block_half_q <= open_half_q;
            block_new_q <= count_q == 16'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (pair_valid & block_first & count_q == 16'd0) begin
            window_w_q <= cfg_w;
            content_q <= cfg_content;
        end
    end

    // PIPELINE CONTROL
    // Stage k holds the control of the pair cycle read k cycles before:
    // products load at 2, lane outputs at 6, carry-save vectors at 7, tree
    // at 8, sum at 9.
    logic [9:1] valid_q;
    logic [7:1] first_q;
    logic [7:1] last_q;
    logic [7:1] half_q;
    logic [7:1] new_q;

    always_ff @(posedge clk) begin
        if (rst)
            valid_q <= '0;
        else
            valid_q <= {valid_q[8:1], pair_valid};
    end

    always_ff @(posedge clk) begin
        if (pair_valid) begin
            first_q[1] <= subband_first;
            last_q[1] <= subband_last;
            half_q[1] <= tag_half;
            new_q[1] <= tag_first;
        end
        for (int stage = 2; stage <= 7; stage++) begin
            if (valid_q[stage-1]) begin
                first_q[stage] <= first_q[stage-1];
                last_q[stage] <= last_q[stage-1];
                half_q[stage] <= half_q[stage-1];
                new_q[stage] <= new_q[stage-1];
            end
        end
    end

    // ACCUMULATOR CONTROL
    logic acc_load_q;
    logic acc_add_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            acc_load_q <= 1'b0;
            acc_add_q <= 1'b0;
        end else begin
            acc_load_q <= valid_q[7] & first_q[7];
            acc_add_q <= valid_q[7] & ~first_q[7];
        end
    end

    assign acc_load = acc_load_q;
    assign acc_add = acc_add_q;

    // MERGE SLOTS
    // A subband sum is complete for one cycle, nine cycles past the read of
    // its last pair. The merge registers it then, so the table word is read
    // one cycle before, added one cycle after and written the cycle after that.
    logic       merge_start;
    logic       merge_read_q;
    logic       merge_wait_q;
    logic       merge_add_q;
    logic       merge_write_q;
    logic [4:0] subband_q;          // next subband to merge
    logic [5:0] merge_addr_q;
    logic       merge_clear_q;
    logic       merge_last_q;

    assign merge_start = valid_q[7] & last_q[7];

    always_ff @(posedge clk) begin
        if (rst) begin
            merge_read_q <= 1'b0;
            merge_wait_q <= 1'b0;
            merge_add_q <= 1'b0;
            merge_write_q <= 1'b0;
            subband_q <= 5'd0;
        end else begin
            merge_read_q <= merge_start;
            merge_wait_q <= merge_read_q;
            merge_add_q <= merge_wait_q;
            merge_write_q <= merge_add_q;
            if (merge_start)
                subband_q <= subband_q + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (merge_start) begin
            merge_addr_q <= {half_q[7], subband_q};
            merge_clear_q <= new_q[7];
            merge_last_q <= subband_q == 5'd31;
        end
    end

    assign mrg_rd = merge_read_q;
    assign mrg_wr = merge_write_q;
    assign mrg_addr = merge_addr_q;
    assign merge_add = merge_wait_q;
    assign merge_clear = merge_clear_q;

    // WINDOW CLOSE
    logic [15:0] window_last;
    logic        close_q;
    logic        closed_half_q;
    logic        closed_content_q;
    logic [7:0]  closed_seq_q;

    assign window_last = 16'((17'd1 << window_w_q) - 17'd1);
    assign boundary = merge_write_q & merge_last_q;
    assign closing = boundary & count_q == window_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            open_half_q <= 1'b0;
            count_q <= 16'd0;
            seq_q <= 8'd0;
            close_q <= 1'b0;
        end else begin
            close_q <= closing;
            if (closing) begin
                open_half_q <= ~open_half_q;
                count_q <= 16'd0;
                seq_q <= seq_q + 8'd1;
            end else if (boundary) begin
                count_q <= count_q + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (closing) begin
            closed_half_q <= open_half_q;
            closed_content_q <= content_q;
            closed_seq_q <= seq_q;
        end
    end

    assign solve_start = close_q;
    assign solve_half = closed_half_q;
    assign solve_content = closed_content_q;
    assign solve_seq = closed_seq_q;
    assign ev_window_closed = close_q;

    // GATE ENABLES
    assign lanes_active = rst | (|valid_q[5:2]);
    assign trees_active = rst | (|valid_q[8:6]);
    assign merge_active = rst | valid_q[9] | merge_add_q;

    // STATUS
    assign open_half = open_half_q;
    assign window_count = count_q;
    assign window_seq = seq_q;
    assign analysing = analysis | pair_valid | (|valid_q) | merge_read_q | merge_wait_q | merge_add_q | merge_write_q;

endmodule
