`timescale 1ns / 1ps

// Table port: merge slots, solver and host reads against a memory model.
module tse_table_port_tb;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         mrg_rd = 1'b0;
    logic         mrg_wr = 1'b0;
    logic [5:0]   mrg_addr = '0;
    logic [255:0] mrg_wdata = '0;
    logic         sol_req = 1'b0;
    logic [5:0]   sol_addr = '0;
    logic         sol_gnt;
    logic         host_req = 1'b0;
    logic [5:0]   host_addr = '0;
    logic         host_gnt;
    logic [255:0] rdata;
    logic         mrg_rvalid;
    logic         sol_rvalid;
    logic         host_rvalid;
    logic         sram_ce;
    logic         sram_we;
    logic [5:0]   sram_addr;
    logic [255:0] sram_wd;
    logic [255:0] sram_rd;

    logic [255:0] memory [64];
    logic [255:0] answer [$];
    int           kind [$];
    int           pending [$];
    int           errors = 0;
    int           checks = 0;
    int           sol_wait = 0;
    int           host_wait = 0;
    int           sol_wait_max = 0;
    int           host_wait_max = 0;

    always #0.5 clk = ~clk;

    tse_table_port dut (.*);

    tse_sram_64x256 u_table (
        .clk     (clk),
        .scan_en (1'b0),
        .ce      (sram_ce),
        .we      (sram_we),
        .addr    (sram_addr),
        .wd      (sram_wd),
        .rd      (sram_rd)
    );

    function automatic void check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            if (errors < 20)
                $display("ERROR %0t: %s", $time, what);
        end
    endfunction

    // Every granted read is answered two cycles later with the word as the
    // model held it in the grant cycle.
    always @(posedge clk) begin
        int which;
        which = -1;
        if (!rst) begin
            check(!(sol_gnt && (mrg_rd || mrg_wr)), "solver granted in a merge slot");
            check(!(host_gnt && (mrg_rd || mrg_wr || sol_req)), "host granted over the merge or the solver");
            check(!(sol_req && !sol_gnt && !mrg_rd && !mrg_wr), "solver refused a free cycle");
            if (mrg_rd)
                which = 0;
            else if (sol_gnt)
                which = 1;
            else if (host_gnt)
                which = 2;
        end else begin
            check(!sol_gnt && !host_gnt && !sram_ce, "port taken in reset");
        end
        pending.push_back(which);
        if (which == 0)
            answer.push_back(memory[mrg_addr]);
        else if (which == 1)
            answer.push_back(memory[sol_addr]);
        else if (which == 2)
            answer.push_back(memory[host_addr]);
        if (pending.size() > 2) begin
            which = pending.pop_front();
            check(mrg_rvalid == (which == 0) && sol_rvalid == (which == 1) && host_rvalid == (which == 2),
                  "read valid two cycles after the grant");
            if (which >= 0)
                check(rdata == answer.pop_front(), "read data");
        end
        if (!rst && mrg_wr)
            memory[mrg_addr] = mrg_wdata;
        if (sol_req && !sol_gnt) sol_wait++; else sol_wait = 0;
        if (host_req && !host_gnt) host_wait++; else host_wait = 0;
        if (sol_wait > sol_wait_max) sol_wait_max = sol_wait;
        if (host_wait > host_wait_max) host_wait_max = host_wait;
    end

    // Requests are held until granted and then dropped or renewed.
    bit sol_gnt_seen;
    bit host_gnt_seen;
    bit traffic = 1'b0;

    always @(posedge clk) begin
        sol_gnt_seen <= sol_gnt;
        host_gnt_seen <= host_gnt;
    end

    // The solver asks for at most one word in 16 cycles.
    initial begin
        static int since = 0;
        wait (traffic);
        forever begin
            @(negedge clk);
            since++;
            if (sol_gnt_seen) begin
                sol_req = 1'b0;
                since = 0;
            end
            if (!sol_req && since >= 16 && $urandom_range(3) == 0) begin
                sol_req = 1'b1;
                sol_addr = 6'($urandom);
            end
            if (!host_req || host_gnt_seen) begin
                host_req = $urandom_range(3) == 0;
                host_addr = 6'($urandom);
            end
        end
    end

    // Merge slots at four lanes: read, and write three cycles later, every eight.
    initial begin
        logic [255:0] word;
        for (int i = 0; i < 64; i++)
            memory[i] = '0;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        // fill the table through the merge side
        for (int i = 0; i < 64; i++) begin
            mrg_wr = 1'b1;
            mrg_addr = 6'(i);
            mrg_wdata = {8{$urandom}};
            @(negedge clk);
        end
        mrg_wr = 1'b0;
        traffic = 1'b1;
        for (int slot = 0; slot < 2000; slot++) begin
            mrg_rd = 1'b1;
            mrg_addr = 6'($urandom);
            @(negedge clk);
            mrg_rd = 1'b0;
            @(negedge clk);
            @(negedge clk);
            word = rdata;
            mrg_wr = 1'b1;
            mrg_wdata = word + 256'(slot);
            @(negedge clk);
            mrg_wr = 1'b0;
            repeat (4) @(negedge clk);
        end
        check(host_wait_max <= 4, $sformatf("host waited %0d cycles", host_wait_max));
        $display("longest waits: solver %0d, host %0d cycles", sol_wait_max, host_wait_max);
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors != 0)
            $fatal(1, "tse_table_port_tb failed");
        $finish;
    end

endmodule
