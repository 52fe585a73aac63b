// Unit bench of the result buffer and the correction link.
module tse_result_buf_tb;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         set_valid = 1'b0;
    logic [255:0] set_beats = '0;
    logic         set_dropped;
    logic         result_pending;
    logic         data_active;
    logic         cor_valid;
    logic [63:0]  cor_data;
    logic         cor_ready = 1'b0;
    logic         clk_data;

    always #5 clk = ~clk;

    tse_icg u_gate (
        .clk  (clk),
        .en   (data_active || rst),
        .se   (1'b0),
        .gclk (clk_data)
    );

    tse_result_buf dut (.*);

    // REFERENCE

    logic [63:0] queue [$];        // beats not yet transferred
    logic [63:0] offered;
    logic        model_valid = 1'b0;
    int          cycle = 0;
    int          errors = 0;
    int          sets_taken = 0;
    int          sets_dropped = 0;
    int          drops_seen = 0;
    int          beats_moved = 0;
    int          last_beat_drops = 0;
    logic        stalled_q = 1'b0;
    logic [63:0] stalled_data;
    logic        rst_q = 1'b1;

    task automatic fail(string message);
        $error("cycle %0d: %s", cycle, message);
        errors++;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        rst_q <= rst;

        if ((rst || rst_q) && cor_valid && cycle > 0 && !(rst && !rst_q)) begin
            fail("cor_valid high in reset or the cycle after it");
        end
        if (cycle > 0 && cor_valid !== model_valid) begin
            fail($sformatf("cor_valid %b, expected %b", cor_valid, model_valid));
        end
        if (cycle > 0 && result_pending !== cor_valid) begin
            fail("result_pending differs from cor_valid");
        end
        if (model_valid && cor_data !== queue[0]) begin
            fail($sformatf("cor_data %016h, expected %016h", cor_data, queue[0]));
        end
        if (stalled_q && (!cor_valid || cor_data !== stalled_data)) begin
            fail("beat changed while stalled");
        end
        if (!rst && set_valid && model_valid !== set_dropped) begin
            fail("set_dropped wrong");
        end
        if (!rst && set_dropped) begin
            drops_seen++;
        end

        stalled_q <= cor_valid && !cor_ready && !rst;
        stalled_data <= cor_data;

        if (rst) begin
            queue.delete();
            model_valid <= 1'b0;
        end else begin
            if (model_valid && cor_ready) begin
                offered = queue.pop_front();
                beats_moved++;
                if (queue.size() == 0 && set_valid) begin
                    last_beat_drops++;
                end
            end
            if (set_valid) begin
                if (model_valid) begin
                    sets_dropped++;
                end else begin
                    sets_taken++;
                    for (int beat = 0; beat < 4; beat++) begin
                        queue.push_back(set_beats[64*beat +: 64]);
                    end
                end
            end
            model_valid <= queue.size() != 0;
        end
    end

    // STIMULUS

    task automatic send_set();
        set_beats = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        set_valid = 1'b1;
        @(negedge clk);
        set_valid = 1'b0;
        set_beats = 'x;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    initial begin
        idle(4);
        rst = 1'b0;

        // Set in the first cycle after reset, link ready throughout
        cor_ready = 1'b1;
        send_set();
        idle(8);

        // Set finishing in the cycle the last beat is transferred
        send_set();
        cor_ready = 1'b0;
        idle(3);
        cor_ready = 1'b1;
        idle(3);
        send_set();
        idle(1);
        if (last_beat_drops != 1) begin
            fail("set in the cycle of the last transfer not seen");
        end
        send_set();
        idle(6);

        // Link stalled across several sets, then released
        cor_ready = 1'b0;
        send_set();
        idle(20);
        send_set();
        idle(50);
        send_set();
        idle(5);
        cor_ready = 1'b1;
        idle(6);

        // Reset after two beats, ready high in the first cycle after it
        send_set();
        idle(2);
        rst = 1'b1;
        idle(4);
        rst = 1'b0;
        idle(2);
        send_set();
        idle(6);

        // Random traffic
        for (int step = 0; step < 4000; step++) begin
            cor_ready = ($urandom_range(99, 0) < 60);
            if ($urandom_range(99, 0) < 8) begin
                set_beats = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                set_valid = 1'b1;
            end else begin
                set_valid = 1'b0;
            end
            @(negedge clk);
        end
        set_valid = 1'b0;
        cor_ready = 1'b1;
        idle(8);

        if (errors != 0 || drops_seen != sets_dropped || sets_dropped == 0 || queue.size() != 0) begin
            $fatal(1, "FAIL: %0d errors, %0d sets taken, %0d dropped, %0d drops flagged", errors, sets_taken, sets_dropped, drops_seen);
        end
        $display("PASS: %0d sets taken, %0d dropped, %0d beats", sets_taken, sets_dropped, beats_moved);
        $finish;
    end

endmodule
