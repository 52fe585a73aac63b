// Unit bench of the configuration handshake, driven through the AHB slave.
`timescale 1ps / 1ps

module tse_cfg_cdc_tb;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        hresetn = 1'b0;
    logic        hsel;
    logic [12:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic        hready;
    logic [31:0] hwdata = 32'd0;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;

    // CLOCKS
    // Each seed starts the two clocks at another phase.
    int unsigned clk_phase;
    int unsigned hclk_phase;

    initial begin
        clk_phase = 1 + $urandom_range(940);
        hclk_phase = 1 + $urandom_range(2499);
        repeat (clk_phase) #1;
        forever begin
            #470 clk = 1'b1;
            #471 clk = 1'b0;
        end
    end

    initial begin
        repeat (hclk_phase) #1;
        forever #1250 hclk = ~hclk;
    end

    assign hready = hreadyout;

    `include "tse_ahb_master.svh"

    // RESETS AS IN THE TOP
    logic rst_port;
    logic rst_q;
    logic hrst_clk;
    logic hrst_clk_q;
    logic hrst_port;
    logic hrst_q;
    logic rst_n_hclk;
    logic crst_hclk;

    assign rst_port  = ~rst_n;
    assign hrst_port = ~hresetn;

    always_ff @(posedge clk) begin
        rst_q      <= rst_port;
        hrst_clk_q <= hrst_clk;
    end

    always_ff @(posedge hclk) hrst_q <= hrst_port;

    tse_sync u_hrst_sync (.clk(clk), .d(hrst_q), .q(hrst_clk));
    tse_sync u_crst_sync (.clk(hclk), .d(rst_n), .q(rst_n_hclk));

    assign crst_hclk = ~rst_n_hclk;

    // DUT
    logic        ahb_gclk;
    logic        ahb_active;
    logic        ctrl_enable;
    logic        ctrl_content;
    logic [4:0]  ctrl_w;
    logic        ctrl_written;
    logic        read_wait;
    logic [12:2] read_addr;
    logic        config_gclk;
    logic        config_load;
    logic        config_enable;
    logic        cfg_enable;
    logic        cfg_content;
    logic [4:0]  cfg_w;

    tse_icg u_ahb_gate (.clk(hclk), .en(ahb_active | hrst_q), .se(1'b0), .gclk(ahb_gclk));

    tse_ahb u_ahb (
        .hclk         (hclk),
        .reg_clk      (ahb_gclk),
        .rst          (hrst_port),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hready       (hready),
        .hwdata       (hwdata),
        .hrdata       (hrdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .ctrl_enable  (ctrl_enable),
        .ctrl_content (ctrl_content),
        .ctrl_w       (ctrl_w),
        .ctrl_written (ctrl_written),
        .read_wait    (read_wait),
        .read_addr    (read_addr),
        .read_done    (read_wait),
        .read_error   (1'b1),
        .read_data    (32'd0),
        .active       (ahb_active)
    );

`ifdef GATE_WITHOUT_FABRIC_RESET
    assign config_enable = config_load | rst_q;
`else
    assign config_enable = config_load | hrst_clk_q | rst_q;
`endif

    tse_icg u_config_gate (.clk(clk), .en(config_enable), .se(1'b0), .gclk(config_gclk));

    tse_cfg_cdc u_dut (
        .hclk         (hclk),
        .hrst         (hrst_port),
        .crst_hclk    (crst_hclk),
        .ctrl_enable  (ctrl_enable),
        .ctrl_content (ctrl_content),
        .ctrl_w       (ctrl_w),
        .ctrl_written (ctrl_written),
        .clk          (clk),
        .copy_clk     (config_gclk),
        .rst          (rst_port),
        .hrst_clk     (hrst_clk),
        .cfg_enable   (cfg_enable),
        .cfg_content  (cfg_content),
        .cfg_w        (cfg_w),
        .load         (config_load)
    );

    longint max_settle = 0;
    int     changes_before;
    longint written_at;

    // MONITORS
    // CTRL values seen so far: the copy may only ever hold one of them.
    bit          ctrl_seen [bit [6:0]];
    logic [6:0]  ctrl_value;
    logic [6:0]  copy_value;
    logic [6:0]  copy_before;
    logic [6:0]  held_before;
    logic        busy_before = 1'b0;
    int          copy_changes = 0;

    assign ctrl_value = {ctrl_w, ctrl_content, ctrl_enable};
    assign copy_value = {cfg_w, cfg_content, cfg_enable};

    initial ctrl_seen[7'h10] = 1'b1;

    always @(posedge hclk) begin
        if (hresetn === 1'b1)
            ctrl_seen[ctrl_value] = 1'b1;
    end

    always @(posedge clk) begin
        if (copy_value !== copy_before) begin
            copy_changes++;
            if (!ctrl_seen.exists(copy_value))
                $error("clk copy took 0x%02x, never a CTRL value", copy_value);
        end
        copy_before <= copy_value;
    end

    always @(posedge hclk) begin
        if (busy_before && u_dut.held_q !== held_before)
            $error("held configuration changed during a handshake");
        held_before <= u_dut.held_q;
        busy_before <= u_dut.req_q | u_dut.ack_hclk;
    end

    // STIMULUS
    // Resets change at the latest that their input delays allow.
    task automatic compute_reset(input int cycles);
        @(posedge clk);
        #376;
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #376;
        rst_n = 1'b1;
    endtask

    task automatic fabric_reset(input int cycles);
        @(posedge hclk);
        #1100;
        hresetn = 1'b0;
        repeat (cycles) @(posedge hclk);
        #1100;
        hresetn = 1'b1;
    endtask

    function automatic logic [31:0] ctrl_word(input logic [6:0] value);
        return {19'd0, value[6:2], 6'd0, value[1:0]};
    endfunction

    function automatic logic [6:0] random_ctrl();
        return {5'(4 + $urandom_range(12)), 2'($urandom_range(3))};
    endfunction

    task automatic write_ctrl(input logic [6:0] value);
        response_t r;
        ahb_one(word_write(13'h000, ctrl_word(value)), r);
        if (!r.aborted && r.error)
            $error("CTRL write got ERROR");
    endtask

    // The copy must match CTRL within a bounded time once both sides are quiet.
    task automatic expect_converged(input string what);
        longint start;
        start = clk_cycles;
        while (copy_value !== ctrl_value && clk_cycles - start < 60)
            @(posedge clk);
        if (copy_value !== ctrl_value)
            $error("%s: clk copy 0x%02x, CTRL 0x%02x", what, copy_value, ctrl_value);
        else if (clk_cycles - start > max_settle)
            max_settle = clk_cycles - start;
    endtask

    initial begin
        drive_idle();
        fork
            compute_reset(8);
            fabric_reset(6);
        join
        repeat (10) @(posedge hclk);
        if (copy_value !== 7'h10)
            $error("clk copy not at its reset value after power-up");

        // PLAIN WRITES
        write_ctrl(7'h25);
        written_at = clk_cycles;
        while (copy_value !== 7'h25 && clk_cycles - written_at < 60)
            @(posedge clk);
        $display("tse_cfg_cdc_tb: write to clk copy in %0d clk cycles", clk_cycles - written_at);
        expect_converged("single write");

        for (int i = 0; i < 8; i++)
            write_ctrl(random_ctrl());
        expect_converged("writes back to back");

        // COMPUTE RESET KEEPS THE COPY
        write_ctrl(7'h2d);
        expect_converged("before compute reset");
        repeat (2) @(posedge clk);
        changes_before = copy_changes;
        compute_reset(4);
        #1;
        if (!cfg_enable)
            $error("enable lost in the first cycle after a compute reset");
        repeat (20) @(posedge hclk);
        if (copy_changes != changes_before)
            $error("a compute reset changed the clk copy");
        expect_converged("after compute reset");

        // WRITE IN FLIGHT AT A COMPUTE RESET
        for (int delay = 0; delay < 12; delay++) begin
            fork
                write_ctrl(random_ctrl());
                begin
                    repeat (delay) @(posedge clk);
                    compute_reset(4);
                end
            join
            expect_converged($sformatf("write %0d cycles before a compute reset", delay));
        end

        // WRITE DURING A COMPUTE RESET
        fork
            compute_reset(30);
            begin
                repeat (3) @(posedge hclk);
                write_ctrl(7'h3d);
                write_ctrl(7'h41);
            end
        join
        expect_converged("writes during a compute reset");

        // FABRIC RESET ALONE WHILE IDLE
        write_ctrl(7'h2d);
        expect_converged("before fabric reset");
        repeat (50) @(posedge clk);
        fabric_reset(4);
        repeat (12) @(posedge clk);
        if (copy_value !== 7'h10)
            $error("fabric reset alone left the clk copy at 0x%02x", copy_value);
        expect_converged("after fabric reset");

        // FABRIC RESET IN FLIGHT, THEN A WRITE IN THE FIRST CYCLE
        for (int delay = 0; delay < 8; delay++) begin
            fork
                write_ctrl(random_ctrl());
                begin
                    repeat (delay) @(posedge hclk);
                    fabric_reset(4);
                end
            join
            write_ctrl(random_ctrl());
            expect_converged($sformatf("write %0d cycles after a fabric reset", delay));
        end

        // RANDOM RESETS IN MID-TRAFFIC
        for (int round = 0; round < 150; round++) begin
            fork
                begin
                    repeat (1 + $urandom_range(6)) begin
                        repeat ($urandom_range(3)) @(posedge hclk);
                        write_ctrl(random_ctrl());
                    end
                end
                begin
                    repeat ($urandom_range(25)) @(posedge clk);
                    case ($urandom_range(3))
                        0: compute_reset(4 + $urandom_range(8));
                        1: fabric_reset(4 + $urandom_range(4));
                        2: fork
                               compute_reset(4 + $urandom_range(12));
                               fabric_reset(4 + $urandom_range(4));
                           join
                        default: ;
                    endcase
                end
            join
            repeat ($urandom_range(2)) @(posedge hclk);
            expect_converged($sformatf("random round %0d", round));
        end

        $display("tse_cfg_cdc_tb: done, clk phase %0d ps, hclk phase %0d ps, settled within %0d clk cycles",
                 clk_phase, hclk_phase, max_settle);
        $finish;
    end

endmodule
