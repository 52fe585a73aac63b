`timescale 1ns / 1ps

// Capture, pairing, moments, merge and windows against a cycle model.
module tse_datapath_tb;

    parameter int LANES = 4;
    localparam int READS = 1024 / LANES;
    localparam int PERIOD = 256 + READS;
    localparam int MERGE_LATENCY = READS + 11;     // beat 255 to the last merge write

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         scan_en = 1'b0;
    logic         cfg_enable = 1'b0;
    logic         cfg_content = 1'b0;
    logic [4:0]   cfg_w = 5'd4;
    logic         tap_valid = 1'b0;
    logic         tap_sob = 1'b0;
    logic [255:0] tap_data = '0;
    logic [1:0]   sol_req = 2'b00;
    logic [5:0]   sol_addr = '0;
    logic [1:0]   sol_gnt;
    logic [1:0]   sol_rvalid;
    logic [1:0]   host_req = 2'b00;
    logic [5:0]   host_addr = '0;
    logic [1:0]   host_gnt;
    logic [1:0]   host_rvalid;
    logic [511:0] table_rdata;
    logic         solve_start;
    logic         solve_half;
    logic         solve_content;
    logic [7:0]   solve_seq;
    logic         armed;
    logic         capturing;
    logic         analysing;
    logic         open_half;
    logic [15:0]  window_count;
    logic [7:0]   window_seq;
    logic         ev_block_captured;
    logic         ev_block_dropped;
    logic         ev_window_closed;
    logic         mrg_wr;
    logic [5:0]   mrg_addr;
    logic         lanes_active;
    logic         trees_active;
    logic         merge_active;

    always #0.5 clk = ~clk;

    tse_datapath #(.LANES(LANES)) dut (.*);

    int errors = 0;
    int checks = 0;

    // MODEL
    typedef longint fields_t [6];
    typedef struct {
        int     half;
        int     content;
        int     seq;
        longint words [2][32][6];
    } close_t;

    longint model_table [2][2][32][6];      // polarization, half, subband, field
    longint block_sums [2][32][6];
    byte    block_bins [2][2048][2];         // polarization, bin, I and Q
    longint pending_sums [2][32][6];
    int     pending_at = -1;                 // step of the pending merge
    int     tag_at = -1;
    bit     tag_first;
    int     tag_half;

    int     model_state = 0;                 // armed, capture, analysis
    int     model_beat = 0;
    int     reads_left = 0;
    int     model_half = 0;
    int     model_count = 0;
    int     model_seq = 0;
    int     model_w = 4;
    int     model_content = 0;
    int     model_captured = 0;
    int     model_dropped = 0;
    int     dut_captured = 0;
    int     dut_dropped = 0;
    int     dut_closes = 0;
    int     model_closes = 0;
    bit     rst_late = 1'b1;
    int     solve_expected_at = -1;
    close_t closes [$];

    bit           reg_valid = 1'b0;
    bit           reg_sob = 1'b0;
    logic [255:0] reg_data;
    int           step = 0;
    int           last_capture_step = -1;
    int           periods [$];

    function automatic void moments(input int a, input int b, input int c, input int d, output fields_t m);
        int p_pos;
        int p_neg;
        p_pos = a * a + b * b;
        p_neg = c * c + d * d;
        m[0] = a * c - b * d;
        m[1] = a * d + b * c;
        m[2] = p_pos;
        m[3] = p_neg;
        m[4] = longint'((p_pos + 8) >> 4) * longint'((p_pos + 8) >> 4);
        m[5] = longint'((p_neg + 8) >> 4) * longint'((p_neg + 8) >> 4);
    endfunction

    function automatic void store_beat(input int beat, input logic [255:0] data);
        for (int pol = 0; pol < 2; pol++)
            for (int i = 0; i < 8; i++) begin
                block_bins[pol][8*beat+i][0] = data[128*pol + 16*i +: 8];
                block_bins[pol][8*beat+i][1] = data[128*pol + 16*i + 8 +: 8];
            end
    endfunction

    function automatic void finish_block();
        fields_t m;
        for (int pol = 0; pol < 2; pol++)
            for (int s = 0; s < 32; s++)
                for (int k = 0; k < 6; k++)
                    block_sums[pol][s][k] = 0;
        for (int pol = 0; pol < 2; pol++)
            for (int f = 0; f < 1024; f++) begin
                int mirror;
                mirror = (2048 - f) % 2048;
                moments(block_bins[pol][f][0], block_bins[pol][f][1],
                        block_bins[pol][mirror][0], block_bins[pol][mirror][1], m);
                for (int k = 0; k < 6; k++)
                    block_sums[pol][f/32][k] += m[k];
            end
    endfunction

    function automatic void capture_reset();
        model_state = 0;
        reg_valid = 1'b0;
        reg_sob = 1'b0;
        pending_at = -1;
        tag_at = -1;
    endfunction

    // The window side leaves reset a cycle after the capture controller.
    function automatic void window_reset();
        pending_at = -1;
        tag_at = -1;
        model_half = 0;
        model_count = 0;
        model_seq = 0;
        solve_expected_at = -1;
    endfunction

    function automatic void commit_block();
        close_t entry;
        for (int pol = 0; pol < 2; pol++)
            for (int s = 0; s < 32; s++)
                for (int k = 0; k < 6; k++)
                    model_table[pol][tag_half][s][k] = (tag_first ? 0 : model_table[pol][tag_half][s][k]) + pending_sums[pol][s][k];
        model_count++;
        if (model_count == (1 << model_w)) begin
            entry.half = model_half;
            entry.content = model_content;
            entry.seq = model_seq % 256;
            for (int pol = 0; pol < 2; pol++)
                entry.words[pol] = model_table[pol][model_half];
            closes.push_back(entry);
            model_closes++;
            model_half ^= 1;
            model_count = 0;
            model_seq++;
            solve_expected_at = step + 1;
        end
    endfunction

    function automatic void check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            if (errors < 20)
                $display("ERROR step %0d: %s", step, what);
        end
    endfunction

    // Capture and window model, one step a clock edge, on the values held
    // before the edge.
    always @(posedge clk) begin
        if (!rst_late) begin
            check(!$isunknown({armed, capturing, analysing, open_half, window_count, window_seq, solve_start,
                               ev_block_captured, ev_block_dropped, ev_window_closed, mrg_wr, sol_gnt, sol_rvalid,
                               host_gnt, host_rvalid, lanes_active, trees_active, merge_active}),
                  "control output unknown after reset");
            check(window_count == 16'(model_count), $sformatf("window count %0d, model %0d", window_count, model_count));
            check(open_half == model_half[0], "open half");
            check(window_seq == 8'(model_seq), "window sequence");
            check(solve_start == (step == solve_expected_at), "solve start timing");
            if (mrg_wr)
                check(mrg_addr[5] == open_half, "merge write outside the open half");
        end

        if (ev_block_captured) dut_captured++;
        if (ev_block_dropped) dut_dropped++;

        if (rst_late)
            window_reset();
        rst_late = rst;
        if (rst) begin
            capture_reset();
        end else begin
            if (step == tag_at) begin
                tag_first = model_count == 0;
                tag_half = model_half;
                if (model_count == 0) begin
                    model_w = cfg_w;
                    model_content = cfg_content;
                end
            end
            if (step == pending_at)
                commit_block();

            case (model_state)
                0: if (reg_valid && reg_sob && cfg_enable) begin
                    store_beat(0, reg_data);
                    model_beat = 1;
                    model_state = 1;
                end
                1: if (reg_valid && reg_sob) begin
                    model_dropped++;
                    store_beat(0, reg_data);
                    model_beat = 1;
                end else if (reg_valid) begin
                    store_beat(model_beat, reg_data);
                    model_beat++;
                    if (model_beat == 256) begin
                        finish_block();
                        pending_sums = block_sums;
                        pending_at = step + MERGE_LATENCY;
                        tag_at = step + 1;
                        model_captured++;
                        if (last_capture_step >= 0)
                            periods.push_back(step - last_capture_step);
                        last_capture_step = step;
                        model_state = 2;
                        reads_left = READS;
                    end
                end
                default: begin
                    if (reg_valid && reg_sob)
                        model_dropped++;
                    reads_left--;
                    if (reads_left == 0)
                        model_state = 0;
                end
            endcase
            reg_valid = tap_valid;
            reg_sob = tap_sob;
            if (tap_valid)
                reg_data = tap_data;
        end
        step++;
    end

    // SOLVER SIDE
    // Every closed half is read back through the solver port and compared.
    function automatic longint field(input logic [255:0] word, input int k);
        case (k)
            0: return longint'(signed'(word[39:0]));
            1: return longint'(signed'(word[79:40]));
            2: return longint'(word[119:80]);
            3: return longint'(word[159:120]);
            4: return longint'(word[207:160]);
            default: return longint'(word[255:208]);
        endcase
    endfunction

    initial begin
        close_t entry;
        forever begin
            @(posedge clk);
            if (solve_start) begin
                dut_closes++;
                if (closes.size() == 0) begin
                    check(1'b0, "window closed with no close in the model");
                end else begin
                    entry = closes.pop_front();
                    check(solve_half == entry.half[0], "solve half");
                    check(solve_content == entry.content[0], "solve content");
                    check(solve_seq == 8'(entry.seq), "solve sequence");
                    for (int s = 0; s < 32; s++) begin
                        @(negedge clk);
                        sol_addr = {solve_half, 5'(s)};
                        sol_req = 2'b11;
                        do @(posedge clk); while (sol_gnt != 2'b11);
                        @(negedge clk);
                        sol_req = 2'b00;
                        @(posedge clk);
                        @(posedge clk);
                        check(sol_rvalid == 2'b11, "solver read valid two cycles after the grant");
                        for (int pol = 0; pol < 2; pol++)
                            for (int k = 0; k < 6; k++)
                                check(field(table_rdata[256*pol +: 256], k) == entry.words[pol][s][k],
                                      $sformatf("table %0d subband %0d field %0d: %0d, model %0d", pol, s, k,
                                                field(table_rdata[256*pol +: 256], k), entry.words[pol][s][k]));
                    end
                end
            end
        end
    end

    // STIMULUS
    function automatic logic [255:0] random_beat(input int kind);
        logic [255:0] beat;
        for (int i = 0; i < 8; i++)
            beat[32*i +: 32] = $urandom;
        if (kind == 1)
            beat = {32{8'h80}};
        return beat;
    endfunction

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            tap_valid = 1'b0;
            tap_sob = 1'b0;
            tap_data = random_beat(0);
        end
    endtask

    // Sends a block from its first beat, with optional idle beats inside,
    // and stops after the given number of beats.
    task automatic send_block(input int kind, input int gaps, input int beats = 256);
        for (int beat = 0; beat < beats; beat++) begin
            if (gaps > 0 && beat > 0 && $urandom_range(99) < gaps)
                idle($urandom_range(3) + 1);
            @(negedge clk);
            tap_valid = 1'b1;
            tap_sob = beat == 0;
            tap_data = random_beat(kind);
        end
    endtask

    task automatic back_to_back(input int blocks, input int kind = 0);
        for (int b = 0; b < blocks; b++) begin
            send_block(kind, 0);
            idle(PERIOD - 256);
        end
    endtask

    initial begin
        int b2b_periods;
        idle(6);
        @(negedge clk);
        rst = 1'b0;
        cfg_enable = 1'b1;

        // back-to-back window at W = 4, one block at full scale
        send_block(1, 0);
        idle(PERIOD - 256);
        back_to_back(17);
        b2b_periods = periods.size();

        // one cycle early: the start-of-block falls in the last read and is dropped
        send_block(0, 0);
        idle(PERIOD - 257);
        send_block(0, 0);
        idle(PERIOD);

        // W written mid-window applies from the next window
        cfg_w = 5'd5;
        cfg_content = 1'b1;
        for (int b = 0; b < 56; b++) begin
            send_block(0, 5);
            idle(b % 8 == 7 ? 20 : READS + $urandom_range(40));
        end

        // abandoned partial block, and starts while disabled
        send_block(0, 0, 100);
        send_block(0, 0);
        idle(PERIOD);
        cfg_enable = 1'b0;
        send_block(0, 0);
        idle(20);
        cfg_enable = 1'b1;
        idle(20);

        // compute reset in mid-analysis
        send_block(0, 0);
        idle(READS / 2);
        @(negedge clk);
        rst = 1'b1;
        idle(4);
        @(negedge clk);
        rst = 1'b0;
        cfg_w = 5'd4;
        send_block(0, 0);
        idle(PERIOD - 256);
        back_to_back(40);
        idle(PERIOD + 2000);

        for (int i = 0; i < periods.size(); i++)
            if (i < b2b_periods || i >= periods.size() - 40)
                check(periods[i] == PERIOD, $sformatf("block period %0d, expected %0d", periods[i], PERIOD));
        check(dut_captured == model_captured, $sformatf("captured %0d, model %0d", dut_captured, model_captured));
        check(dut_dropped == model_dropped, $sformatf("dropped %0d, model %0d", dut_dropped, model_dropped));
        check(closes.size() == 0, "model closes left unread");
        check(dut_closes == model_closes, $sformatf("%0d windows closed, model %0d", dut_closes, model_closes));
        $display("LANES %0d: %0d blocks, %0d dropped, %0d windows, block period %0d", LANES,
                 dut_captured, dut_dropped, dut_closes, PERIOD);
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors != 0)
            $fatal(1, "tse_datapath_tb failed");
        $finish;
    end

endmodule
