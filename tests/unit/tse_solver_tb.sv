// Unit bench of the solver against the reference cases.
module tse_solver_tb;

    localparam int SOLVE_CYCLES = 1282;
    localparam int MAX_GRANT_WAIT = 4;
    localparam int MIN_REQUEST_GAP = 16;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         solve_start = 1'b0;
    logic         solve_half = 1'b0;
    logic         solve_content = 1'b0;
    logic [7:0]   solve_seq = '0;
    logic         solver_busy;
    logic         sol_req_x;
    logic         sol_req_y;
    logic [5:0]   sol_addr;
    logic         sol_gnt_x;
    logic         sol_gnt_y;
    logic         sol_rvalid_x;
    logic         sol_rvalid_y;
    logic [159:0] rdata_x;
    logic [159:0] rdata_y;
    logic         set_valid;
    logic [255:0] set_beats;

    always #5 clk = ~clk;

    tse_solver dut (.*);

    // TABLE PORT MODEL

    logic [255:0] table_word [2][64];
    logic [1:0]   request;
    logic [1:0]   grant;
    int           wait_count [2];
    int           grant_wait [2];
    logic [1:0]   read_stage1;
    logic [1:0]   read_stage2;
    logic [5:0]   read_addr1 [2];
    logic [5:0]   read_addr2 [2];
    logic [255:0] read_data [2];
    int           fixed_wait = -1;  // -1 draws each wait from 0 to 4

    assign request = {sol_req_y, sol_req_x};
    assign grant[0] = request[0] && (wait_count[0] == grant_wait[0]);
    assign grant[1] = request[1] && (wait_count[1] == grant_wait[1]);
    assign sol_gnt_x = grant[0];
    assign sol_gnt_y = grant[1];
    assign sol_rvalid_x = read_stage2[0];
    assign sol_rvalid_y = read_stage2[1];
    assign rdata_x = read_data[0][159:0];
    assign rdata_y = read_data[1][159:0];

    function automatic int next_wait();
        if (fixed_wait >= 0) begin
            return fixed_wait;
        end
        return int'($urandom_range(MAX_GRANT_WAIT, 0));
    endfunction

    // rdata carries other requesters' words when it is not the solver's.
    always @(posedge clk) begin
        for (int side = 0; side < 2; side++) begin
            if (grant[side]) begin
                wait_count[side] <= 0;
                grant_wait[side] <= next_wait();
            end else if (request[side]) begin
                wait_count[side] <= wait_count[side] + 1;
            end else begin
                wait_count[side] <= 0;
            end
            read_stage1[side] <= grant[side];
            read_addr1[side] <= sol_addr;
            read_stage2[side] <= read_stage1[side];
            read_addr2[side] <= read_addr1[side];
            if (read_stage1[side]) begin
                read_data[side] <= table_word[side][read_addr1[side]];
            end else begin
                read_data[side] <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            end
        end
    end

    // REQUEST CHECKS

    int       cycle = 0;
    int       errors = 0;
    int       last_request_cycle = -1000;
    int       words_granted = 0;
    logic     expected_half = 1'b0;
    logic [1:0] request_q = '0;
    logic [1:0] grant_q = '0;
    logic [5:0] addr_q = '0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        request_q <= request;
        grant_q <= grant;
        addr_q <= sol_addr;
        if (rst) begin
            last_request_cycle = -1000;
        end else begin
            if (request == 2'b11) begin
                $error("both table requests high in cycle %0d", cycle);
                errors++;
            end
            for (int side = 0; side < 2; side++) begin
                if (request[side] && !request_q[side]) begin
                    if (cycle - last_request_cycle < MIN_REQUEST_GAP) begin
                        $error("requests %0d cycles apart in cycle %0d", cycle - last_request_cycle, cycle);
                        errors++;
                    end
                    last_request_cycle = cycle;
                end
                if (request_q[side] && !grant_q[side] && !request[side]) begin
                    $error("request %0d dropped before its grant in cycle %0d", side, cycle);
                    errors++;
                end
                if (request_q[side] && !grant_q[side] && sol_addr != addr_q) begin
                    $error("address changed under a request in cycle %0d", cycle);
                    errors++;
                end
                if (grant[side]) begin
                    if (side != words_granted / 32 || sol_addr != {expected_half, 5'(words_granted % 32)}) begin
                        $error("grant %0d of table %0d at address %0h", words_granted, side, sol_addr);
                        errors++;
                    end
                    words_granted++;
                end
            end
        end
    end

    // RUN CHECKS

    int           start_cycle = 0;
    int           sets_seen = 0;
    logic         running = 1'b0;
    logic [255:0] expected_beats;

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            if (set_valid) begin
                $error("set_valid in reset");
                errors++;
            end
        end else begin
            if (solve_start && !running) begin
                start_cycle = cycle;
                running <= 1'b1;
            end
            if (running && !solver_busy) begin
                $error("solver_busy low in cycle %0d of a run", cycle - start_cycle);
                errors++;
            end
            if (!running && !(solve_start && !solver_busy) && solver_busy) begin
                $error("solver_busy high while idle in cycle %0d", cycle);
                errors++;
            end
            if (set_valid) begin
                sets_seen++;
                running <= 1'b0;
                if (!running) begin
                    $error("set_valid outside a run");
                    errors++;
                end
                if (cycle - start_cycle != SOLVE_CYCLES) begin
                    $error("run took %0d cycles", cycle - start_cycle);
                    errors++;
                end
                if (words_granted != 64) begin
                    $error("%0d words read", words_granted);
                    errors++;
                end
                if (set_beats !== expected_beats) begin
                    $error("set_beats\n  got      %064h\n  expected %064h", set_beats, expected_beats);
                    errors++;
                end
            end
        end
    end

    // STIMULUS

    int           file;
    int           case_count;
    int           case_index;
    logic [255:0] case_words [2][64];
    logic [255:0] case_beats;
    logic         case_half;
    logic         case_content;
    logic [7:0]   case_seq;
    string        path;

    task automatic read_case();
        int fields;
        fields = $fscanf(file, "%h %h %h", case_half, case_content, case_seq);
        for (int side = 0; side < 2; side++) begin
            for (int address = 0; address < 64; address++) begin
                fields += $fscanf(file, "%h", case_words[side][address]);
            end
        end
        fields += $fscanf(file, "%h", case_beats);
        if (fields != 132) begin
            $fatal(1, "case %0d is short in %s", case_index, path);
        end
    endtask

    task automatic start_run();
        table_word = case_words;
        expected_beats = case_beats;
        expected_half = case_half;
        words_granted = 0;
        solve_half = case_half;
        solve_content = case_content;
        solve_seq = case_seq;
        solve_start = 1'b1;
        @(negedge clk);
        solve_start = 1'b0;
        solve_half = 1'bx;
        solve_content = 1'bx;
        solve_seq = 'x;
    endtask

    task automatic finish_run();
        int sets_before;
        sets_before = sets_seen;
        repeat (SOLVE_CYCLES + 4) begin
            @(negedge clk);
            if (sets_seen != sets_before) begin
                break;
            end
        end
        if (sets_seen != sets_before + 1) begin
            $error("no set from case %0d", case_index);
            errors++;
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", path)) begin
            $fatal(1, "no +cases=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        if ($fscanf(file, "%h", case_count) != 1) begin
            $fatal(1, "no case count in %s", path);
        end
        for (int side = 0; side < 2; side++) begin
            wait_count[side] = 0;
            grant_wait[side] = next_wait();
        end
        read_stage1 = '0;
        read_stage2 = '0;

        repeat (4) @(negedge clk);
        rst = 1'b0;

        for (case_index = 0; case_index < case_count; case_index++) begin
            read_case();
            fixed_wait = (case_index == 0) ? 0 : (case_index == 1) ? MAX_GRANT_WAIT : -1;

            // Reset in mid-run, then a start in the first cycle after it
            if (case_index == 2) begin
                start_run();
                repeat (700) @(negedge clk);
                rst = 1'b1;
                repeat (4) @(negedge clk);
                if (solver_busy || sol_req_x || sol_req_y || set_valid) begin
                    $error("solver still active in reset");
                    errors++;
                end
                rst = 1'b0;
            end

            start_run();
            finish_run();

            // Start again in the cycle after set_valid
            if (case_index == 3) begin
                start_run();
                finish_run();
            end
            repeat (case_index % 3) @(negedge clk);
        end

        $fclose(file);
        if (errors != 0 || sets_seen != case_count + 1) begin
            $fatal(1, "FAIL: %0d errors, %0d sets from %0d cases", errors, sets_seen, case_count);
        end
        $display("PASS: %0d cases, %0d cycles a run", case_count, SOLVE_CYCLES);
        $finish;
    end

    initial begin
        #100ms;
        $fatal(1, "timeout");
    end

endmodule
