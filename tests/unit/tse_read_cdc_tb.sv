// Unit bench of the status and table read handshake, driven through the AHB slave.
`timescale 1ps / 1ps

module tse_read_cdc_tb;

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
    logic hrst_port;
    logic hrst_q;
    logic rst_n_hclk;
    logic crst_hclk;

    assign rst_port  = ~rst_n;
    assign hrst_port = ~hresetn;

    always_ff @(posedge clk) rst_q <= rst_port;
    always_ff @(posedge hclk) hrst_q <= hrst_port;

    tse_sync u_hrst_sync (.clk(clk), .d(hrst_q), .q(hrst_clk));
    tse_sync u_crst_sync (.clk(hclk), .d(rst_n), .q(rst_n_hclk));

    assign crst_hclk = ~rst_n_hclk;

    // DUT
    logic         ahb_gclk;
    logic         ahb_active;
    logic         ctrl_enable;
    logic         ctrl_content;
    logic [4:0]   ctrl_w;
    logic         ctrl_written;
    logic         read_wait;
    logic [12:2]  read_addr;
    logic         read_done;
    logic         read_error;
    logic [31:0]  read_data;
    logic         hold_gclk;
    logic         hold_load;
    logic         status_gclk;
    logic         status_active;
    logic [2:0]   status_index;
    logic [31:0]  status_word;
    logic [1:0]   host_req;
    logic [5:0]   host_addr;
    logic [1:0]   host_gnt = 2'b00;
    logic [1:0]   host_rvalid = 2'b00;
    logic [255:0] rdata [2];
    logic [3:0]   events = 4'd0;

    tse_icg u_ahb_gate (.clk(hclk), .en(ahb_active | hrst_q), .se(1'b0), .gclk(ahb_gclk));
    tse_icg u_hold_gate (.clk(clk), .en(hold_load | rst_q), .se(1'b0), .gclk(hold_gclk));
    tse_icg u_status_gate (.clk(clk), .en(status_active | rst_q), .se(1'b0), .gclk(status_gclk));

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
        .read_done    (read_done),
        .read_error   (read_error),
        .read_data    (read_data),
        .active       (ahb_active)
    );

    tse_read_cdc u_dut (
        .hclk         (hclk),
        .hrst         (hrst_port),
        .crst_hclk    (crst_hclk),
        .read_wait    (read_wait),
        .read_addr    (read_addr),
        .read_done    (read_done),
        .read_error   (read_error),
        .read_data    (read_data),
        .clk          (clk),
        .hold_clk     (hold_gclk),
        .rst          (rst_port),
        .hrst_clk     (hrst_clk),
        .status_index (status_index),
        .status_word  (status_word),
        .host_req     (host_req),
        .host_addr    (host_addr),
        .host_gnt     (host_gnt),
        .host_rvalid  (host_rvalid),
        .rdata_x      (rdata[0]),
        .rdata_y      (rdata[1]),
        .hold_load    (hold_load)
    );

    // The STATUS word carries the clk cycle count, so a snapshot shows when it was taken.
    logic [23:0] stamp;

    assign stamp = 24'(clk_cycles);

    tse_status u_status (
        .clk               (status_gclk),
        .rst               (rst_q),
        .ev_block_captured (events[0]),
        .ev_block_dropped  (events[1]),
        .ev_window_closed  (events[2]),
        .ev_set_dropped    (events[3]),
        .enable            (1'b1),
        .armed             (1'b0),
        .capturing         (1'b1),
        .analysing         (1'b0),
        .solver_busy       (1'b1),
        .result_pending    (1'b0),
        .open_half         (1'b1),
        .window_seq        (stamp[7:0]),
        .window_count      (stamp[23:8]),
        .status_index      (status_index),
        .status_word       (status_word),
        .active            (status_active)
    );

    // EVENTS AND THEIR COUNT MODEL
    // Counter i counts events every 3, 5, 7 and 11 cycles; history keeps each
    // cycle's expected values for the snapshot check.
    localparam longint HISTORY = 1024;
    logic [15:0] count_model [4];
    logic [15:0] count_history [HISTORY][4];

    initial for (int i = 0; i < 4; i++) count_model[i] = 16'd0;

    always @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            count_history[int'(clk_cycles % HISTORY)][i] = count_model[i];
            if (rst_q)
                count_model[i] <= 16'd0;
            else if (events[i])
                count_model[i] <= count_model[i] + 16'd1;
        end
        #1;
        events[0] = (clk_cycles % 3) == 0;
        events[1] = (clk_cycles % 5) == 0;
        events[2] = (clk_cycles % 7) == 0;
        events[3] = (clk_cycles % 11) == 0;
    end

    // TABLE PORT MODELS
    // A host request is granted after 0 to 4 cycles, and its word is in rdata
    // with host_rvalid two cycles later. rdata changes every other cycle, as
    // merge and solver reads would change it.
    typedef struct {
        logic [5:0] addr;
        longint     cycle;
    } delivery_t;

    delivery_t deliveries[$];

    function automatic logic [255:0] table_word(input int table_index, input logic [5:0] addr,
                                                input longint cycle);
        logic [255:0] word;
        for (int lane = 0; lane < 8; lane++)
            word[32*lane +: 32] = {3'(lane), 1'(table_index), addr, 22'(cycle)};
        return word;
    endfunction

    for (genvar t = 0; t < 2; t++) begin : g_table
        initial begin
            rdata[t] = '0;
            forever begin
                @(posedge clk);
                #1;
                host_gnt[t] = 1'b0;
                rdata[t] = {8{$urandom}};
                if (host_req[t] && rst_q !== 1'b1) begin
                    longint     granted;
                    logic [5:0] addr;
                    repeat ($urandom_range(4)) begin
                        @(posedge clk);
                        #1;
                        rdata[t] = {8{$urandom}};
                    end
                    if (host_req[t]) begin
                        host_gnt[t] = 1'b1;
                        granted = clk_cycles;
                        addr = host_addr;
                        @(posedge clk);
                        #1;
                        host_gnt[t] = 1'b0;
                        @(posedge clk);
                        #1;
                        host_rvalid[t] = 1'b1;
                        rdata[t] = table_word(t, addr, granted);
                        deliveries.push_back('{addr: {addr[5:0]}, cycle: granted});
                        @(posedge clk);
                        #1;
                        host_rvalid[t] = 1'b0;
                    end
                end
            end
        end
    end

    // HANDSHAKE MONITORS
    logic [12:2] held_before;
    logic        hclk_busy_before = 1'b0;
    logic [31:0] response_before;
    logic        ack_before = 1'b0;

    always @(posedge hclk) begin
        if (hclk_busy_before && u_dut.held_q !== held_before)
            $error("held read address changed during a handshake");
        held_before <= u_dut.held_q;
        hclk_busy_before <= u_dut.req_q | u_dut.ack_hclk;
    end

    always @(posedge clk) begin
        if (ack_before && u_dut.response_q !== response_before)
            $error("read response changed while acknowledged");
        response_before <= u_dut.response_q;
        ack_before <= u_dut.ack_q;
    end

    // RESET HISTORY
    // The last clk cycle in which rst_n was low, and since when it has been low.
    longint compute_reset_last = -1000;
    longint compute_reset_since = -1000;

    always @(posedge clk) begin
        if (!rst_n) begin
            if (compute_reset_last != clk_cycles - 1)
                compute_reset_since = clk_cycles;
            compute_reset_last = clk_cycles;
        end
    end

    // READ CHECKS
    int     reads_checked = 0;
    int     errors_seen = 0;
    int     most_waits_status = 0;
    int     most_waits_table = 0;
    int     lone_waits[2][2] = '{'{100, 0}, '{100, 0}};  // STATUS and counters, tables: least, most
    int     last_waits = 0;
    bit     copy_valid = 1'b0;
    longint copy_from = 0;

    function automatic bit in_window(input longint cycle, input response_t r);
        return cycle >= r.start_clk - 2 && cycle <= r.end_clk;
    endfunction

    // strict: no reset near the transfer, so it must be OKAY
    task automatic check_read(input logic [12:0] addr, input response_t r, input bit strict,
                              input bit in_reset);
        logic [31:0] data;
        bit          near_reset;
        if (r.aborted)
            return;
        reads_checked++;
        last_waits = r.waits;
        if (r.waits > 16)
            $error("read of 0x%03x waited %0d cycles", addr, r.waits);
        near_reset = compute_reset_last >= r.start_clk - 12;
        if (in_reset && !r.error)
            $error("read of 0x%03x while clk is in reset got OKAY", addr);
        if (r.error) begin
            errors_seen++;
            if (strict || !near_reset)
                $error("read of 0x%03x got ERROR with no compute reset near", addr);
            return;
        end
        data = r.rdata;
        if (!near_reset) begin
            if (addr[12] && r.waits > most_waits_table)
                most_waits_table = r.waits;
            if (!addr[12] && r.waits > most_waits_status)
                most_waits_status = r.waits;
        end
        if (!addr[12]) begin
            case (addr[4:2])
                3'd1: begin
                    longint taken;
                    taken = (r.end_clk & ~longint'(24'hffffff)) | longint'({data[31:8]});
                    if (taken > r.end_clk)
                        taken -= 64'h1000000;
                    if (data[7:0] !== 8'b0101_0101 || !in_window(taken, r))
                        $error("STATUS 0x%08x not taken during the read (%0d to %0d)",
                               data, r.start_clk, r.end_clk);
                end
                3'd2, 3'd3, 3'd4, 3'd5: begin
                    bit found;
                    found = 1'b0;
                    for (longint c = r.start_clk; c <= r.end_clk; c++)
                        if (c >= 0 && r.end_clk - c < HISTORY
                            && {16'd0, count_history[int'(c % HISTORY)][addr[4:2] - 2]} === data)
                            found = 1'b1;
                    if (!found)
                        $error("counter %0d read 0x%08x, no value it had during the read",
                               addr[4:2] - 2, data);
                end
                default:
                    if (data !== 32'd0)
                        $error("unmapped read 0x%08x", data);
            endcase
        end else if (addr[4:2] == 3'd0) begin
            longint granted;
            granted = (r.end_clk & ~longint'(22'h3fffff)) | longint'({data[21:0]});
            if (granted > r.end_clk)
                granted -= 64'h400000;
            if (data[31:29] !== 3'd0 || data[28] !== addr[11] || data[27:22] !== addr[10:5]
                || !in_window(granted, r))
                $error("table word read 0x%08x for 0x%04x (%0d to %0d)", data, addr,
                       r.start_clk, r.end_clk);
            copy_valid = 1'b1;
            copy_from = granted;
        end else if (copy_valid) begin
            bit found;
            found = 1'b0;
            foreach (deliveries[i])
                if (deliveries[i].cycle >= copy_from && deliveries[i].cycle <= r.end_clk
                    && data[27:22] === deliveries[i].addr && data[21:0] === 22'(deliveries[i].cycle))
                    found = 1'b1;
            if (data[31:29] !== addr[4:2] || !found)
                $error("offset %0d of the copy read 0x%08x", addr[4:2], data);
        end
    endtask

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

    function automatic logic [12:0] random_read_addr();
        case ($urandom_range(2))
            0: return 13'(4 * (1 + $urandom_range(4)));
            1: return {1'b1, 1'($urandom), 6'($urandom), 3'd0, 2'b00};
            default: return {1'b1, 1'($urandom), 6'($urandom), 3'($urandom), 2'b00};
        endcase
    endfunction

    task automatic read_list(input logic [12:0] addrs[$], input bit strict, input bit in_reset);
        transfer_t list[$];
        response_t rs[$];
        list = {};
        foreach (addrs[i])
            list.push_back(word_read(addrs[i]));
        ahb_run(list, rs);
        foreach (rs[i])
            check_read(addrs[i], rs[i], strict, in_reset);
    endtask

    task automatic read_one(input logic [12:0] addr, input bit strict);
        logic [12:0] addrs[$];
        addrs = '{addr};
        read_list(addrs, strict, 1'b0);
    endtask

    function automatic void note_lone(input int kind);
        if (last_waits < lone_waits[kind][0])
            lone_waits[kind][0] = last_waits;
        if (last_waits > lone_waits[kind][1])
            lone_waits[kind][1] = last_waits;
    endfunction

    logic [12:0] addrs[$];

    initial begin
        drive_idle();
        fork
            compute_reset(8);
            fabric_reset(6);
        join
        repeat (8) @(posedge hclk);

        // EVERY REGISTER AND TABLE WORD
        for (int addr = 'h004; addr <= 'h014; addr += 4) begin
            read_one(13'(addr), 1'b1);
            note_lone(0);
        end
        read_one(13'h018, 1'b1);
        for (int t = 0; t < 2; t++)
            for (int word = 0; word < 64; word += 9)
                for (int offset = 0; offset < 8; offset++) begin
                    read_one({1'b1, 1'(t), 6'(word), 3'(offset), 2'b00}, 1'b1);
                    note_lone(offset == 0 ? 1 : 0);
                end

        // BACK TO BACK
        addrs = '{13'h004, 13'h1000, 13'h1004, 13'h008, 13'h1fe0, 13'h1ffc, 13'h014, 13'h1020};
        for (int i = 0; i < 6; i++)
            read_list(addrs, 1'b1, 1'b0);

        // READS WHILE CLK IS IN RESET
        fork
            compute_reset(60);
            begin
                repeat (12) @(posedge clk);
                addrs = '{13'h004, 13'h1000, 13'h1004};
                read_list(addrs, 1'b0, 1'b1);
            end
        join
        addrs = '{13'h004};
        read_list(addrs, 1'b0, 1'b0);
        repeat (6) @(posedge hclk);
        read_one(13'h008, 1'b1);

        // COMPUTE RESET DURING A READ
        for (int delay = 0; delay < 24; delay++) begin
            fork
                begin
                    addrs = '{random_read_addr(), random_read_addr()};
                    read_list(addrs, 1'b0, 1'b0);
                end
                begin
                    repeat (delay) @(posedge clk);
                    compute_reset(4);
                end
            join
            addrs = '{13'h1000, 13'h004};
            read_list(addrs, 1'b0, 1'b0);
            repeat (8) @(posedge hclk);
            read_one(13'h1fe0, 1'b1);
        end

        // FABRIC RESET DURING A READ, THEN A READ IN THE FIRST CYCLE
        for (int delay = 0; delay < 24; delay++) begin
            fork
                begin
                    addrs = '{random_read_addr(), random_read_addr()};
                    read_list(addrs, 1'b1, 1'b0);
                end
                begin
                    repeat (delay) @(posedge clk);
                    fork
                        fabric_reset(4);
                        begin
                            logic [12:0] first[$];
                            first = '{random_read_addr(), random_read_addr()};
                            repeat (4) @(posedge hclk);
                            read_list(first, 1'b1, 1'b0);
                        end
                    join
                end
            join
        end

        // RANDOM RESETS IN MID-TRAFFIC
        for (int round = 0; round < 300; round++) begin
            fork
                begin
                    addrs = {};
                    repeat (1 + $urandom_range(4))
                        addrs.push_back(random_read_addr());
                    read_list(addrs, 1'b0, 1'b0);
                end
                begin
                    repeat ($urandom_range(30)) @(posedge clk);
                    case ($urandom_range(3))
                        0: compute_reset(4 + $urandom_range(8));
                        1: fabric_reset(4 + $urandom_range(3));
                        2: fork
                               compute_reset(4 + $urandom_range(12));
                               fabric_reset(4 + $urandom_range(3));
                           join
                        default: ;
                    endcase
                end
            join
        end

        $display("tse_read_cdc_tb: %0d reads checked, %0d ERROR", reads_checked, errors_seen);
        $display("tse_read_cdc_tb: wait states of a lone read %0d to %0d (registers and table copy), %0d to %0d (table word)",
                 lone_waits[0][0], lone_waits[0][1], lone_waits[1][0], lone_waits[1][1]);
        $display("tse_read_cdc_tb: most wait states %0d (registers), %0d (tables) back to back, %0d in all",
                 most_waits_status, most_waits_table, max_waits);
        $display("tse_read_cdc_tb: done, clk phase %0d ps, hclk phase %0d ps", clk_phase, hclk_phase);
        $finish;
    end

endmodule
