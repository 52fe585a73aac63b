// Unit bench of the AHB-Lite slave and the CTRL register.
`timescale 1ps / 1ps

module tse_ahb_tb;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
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

    logic        hrst_q;
    logic        reg_clk;
    logic        active;
    logic        ctrl_enable;
    logic        ctrl_content;
    logic [4:0]  ctrl_w;
    logic        ctrl_written;
    logic        read_wait;
    logic [12:2] read_addr;
    logic        read_done = 1'b0;
    logic        read_error = 1'b0;
    logic [31:0] read_data = 32'd0;

    int errors_before;
    int written_count = 0;

    always #470 clk = ~clk;
    always #1250 hclk = ~hclk;

    assign hready = hreadyout;

    `include "tse_ahb_master.svh"

    // DUT AND ITS GATE
    always_ff @(posedge hclk) hrst_q <= ~hresetn;

    tse_icg u_gate (
        .clk  (hclk),
        .en   (active | hrst_q),
        .se   (1'b0),
        .gclk (reg_clk)
    );

    tse_ahb u_dut (
        .hclk         (hclk),
        .reg_clk      (reg_clk),
        .rst          (~hresetn),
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
        .active       (active)
    );

    always @(posedge hclk) if (ctrl_written) written_count <= written_count + 1;

    // READ RESPONDER
    // Answers after a few cycles with the address in the data, and with ERROR
    // for addresses whose bit 3 is set.
    int responder_delay = 3;

    always begin
        @(negedge hclk);
        if (read_wait && hresetn) begin
            repeat (responder_delay) @(negedge hclk);
            read_done  = 1'b1;
            read_error = read_addr[3];
            read_data  = {21'h1a5a5a, read_addr};
            @(negedge hclk);
            read_done  = 1'b0;
            read_error = 1'b0;
        end
    end

    logic [12:2] held_read_addr;
    logic        read_wait_before = 1'b0;

    always @(posedge hclk) begin
        if (read_wait && read_wait_before && read_addr != held_read_addr)
            $error("read address changed in the data phase");
        held_read_addr <= read_addr;
        read_wait_before <= read_wait;
    end

    // CHECKS
    task automatic expect_response(input string what, input response_t result, input bit error,
                                   input logic [31:0] rdata, input bit check_data, input int waits);
        if (result.error !== error)
            $error("%s: response %0d, expected %0d", what, result.error, error);
        else if (check_data && !error && result.rdata !== rdata)
            $error("%s: read 0x%08x, expected 0x%08x", what, result.rdata, rdata);
        else if (waits >= 0 && result.waits != waits)
            $error("%s: %0d wait states, expected %0d", what, result.waits, waits);
    endtask

    task automatic fabric_reset(input int cycles);
        @(posedge hclk);
        #1;
        hresetn = 1'b0;
        repeat (cycles) @(posedge hclk);
        #1;
        hresetn = 1'b1;
    endtask

    // The list's first address phase is in the first cycle after the reset.
    task automatic reset_then_run(input int cycles, input transfer_t list[$], output response_t rs[$]);
        fork
            fabric_reset(cycles);
            begin
                repeat (cycles) @(posedge hclk);
                ahb_run(list, rs);
            end
        join
    endtask

    response_t r;
    response_t rs[$];
    transfer_t list[$];

    initial begin
        drive_idle();
        repeat (6) @(posedge hclk);
        if (!hreadyout || hresp)
            $error("hreadyout low or hresp high in reset");
        #1;
        hresetn = 1'b1;

        // REGISTERS
        ahb_one(word_read(13'h000), r);
        expect_response("CTRL reset value", r, 0, 32'h0000_0400, 1, 0);

        ahb_one(word_write(13'h000, 32'h0000_0a03), r);
        expect_response("CTRL write", r, 0, 0, 0, 1);
        ahb_one(word_read(13'h000), r);
        expect_response("CTRL read back", r, 0, 32'h0000_0a03, 1, 0);
        if (!ctrl_enable || !ctrl_content || ctrl_w != 5'd10)
            $error("CTRL outputs wrong");

        ahb_one(word_write(13'h000, 32'hffff_e9fe), r);
        ahb_one(word_read(13'h000), r);
        expect_response("CTRL unassigned bits", r, 0, 32'h0000_0902, 1, 0);

        // W RANGE
        for (int w = 0; w < 32; w++) begin
            logic [31:0] previous;
            bit          legal;
            ahb_one(word_read(13'h000), r);
            previous = r.rdata;
            legal = w >= 4 && w <= 16;
            ahb_one(word_write(13'h000, {19'd0, 5'(w), 8'h01}), r);
            expect_response($sformatf("W = %0d", w), r, !legal, 0, 0, legal ? 1 : 2);
            ahb_one(word_read(13'h000), r);
            expect_response($sformatf("CTRL after W = %0d", w), r, 0,
                            legal ? {19'd0, 5'(w), 8'h01} : previous, 1, 0);
        end

        // SIZE, ALIGNMENT AND REGIONS
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            ahb_one('{write: 1'b1, addr: 13'h000, size: 3'(size), wdata: 32'h0000_0501}, r);
            expect_response("write of a bad size", r, 1, 0, 0, 1);
            ahb_one('{write: 1'b0, addr: 13'h004, size: 3'(size), wdata: 32'd0}, r);
            expect_response("read of a bad size", r, 1, 0, 0, 1);
        end
        for (int offset = 1; offset < 4; offset++) begin
            ahb_one(word_write(13'(offset), 32'h0000_0501), r);
            expect_response("unaligned write", r, 1, 0, 0, 1);
            ahb_one(word_read(13'h1000 + 13'(offset)), r);
            expect_response("unaligned table read", r, 1, 0, 0, 1);
        end
        ahb_one(word_read(13'h000), r);
        expect_response("CTRL after bad accesses", r, 0, 32'h0000_1001, 1, 0);

        ahb_one(word_write(13'h1000, 32'h1234_5678), r);
        expect_response("table write", r, 1, 0, 0, 1);
        ahb_one(word_write(13'h1ffc, 32'h1234_5678), r);
        expect_response("table write, last word", r, 1, 0, 0, 1);

        for (int addr = 'h018; addr < 'h1000; addr += 'h1e4) begin
            ahb_one(word_read(13'(addr)), r);
            expect_response("unmapped read", r, 0, 32'd0, 1, 0);
        end
        ahb_one(word_read(13'hffc), r);
        expect_response("unmapped read, last word", r, 0, 32'd0, 1, 0);

        errors_before = written_count;
        for (int addr = 'h004; addr <= 'h014; addr += 4) begin
            ahb_one(word_write(13'(addr), 32'hffff_ffff), r);
            expect_response("write to a read-only register", r, 0, 0, 0, 0);
        end
        ahb_one(word_write(13'hffc, 32'hffff_ffff), r);
        expect_response("write to an unmapped register", r, 0, 0, 0, 0);
        if (written_count != errors_before)
            $error("a read-only write reached CTRL");
        ahb_one(word_read(13'h000), r);
        expect_response("CTRL after ignored writes", r, 0, 32'h0000_1001, 1, 0);

        // CROSSING READS
        for (int addr = 'h004; addr <= 'h014; addr += 4) begin
            ahb_one(word_read(13'(addr)), r);
            expect_response("counter read", r, addr[3], {21'h1a5a5a, 11'(addr >> 2)}, 1, addr[3] ? 5 : 4);
        end
        ahb_one(word_read(13'h1a60), r);
        expect_response("table read", r, 0, {21'h1a5a5a, 11'h698}, 1, -1);
        ahb_one(word_read(13'h1a68), r);
        expect_response("table read answered with ERROR", r, 1, 0, 0, -1);
        responder_delay = 0;
        ahb_one(word_read(13'h004), r);
        expect_response("quick counter read", r, 0, {21'h1a5a5a, 11'h001}, 1, 1);
        responder_delay = 3;

        // BACK TO BACK
        list = '{word_write(13'h000, 32'h0000_0c01), word_read(13'h000), word_read(13'h004),
                 word_write(13'h000, 32'h0000_1100), word_read(13'h000),
                 word_write(13'h000, 32'h0000_0500), word_read(13'h000)};
        ahb_run(list, rs);
        expect_response("pipelined write", rs[0], 0, 0, 0, 1);
        expect_response("read right behind a write", rs[1], 0, 32'h0000_0c01, 1, 0);
        expect_response("counter read behind a CTRL read", rs[2], 0, {21'h1a5a5a, 11'h001}, 1, -1);
        expect_response("bad W behind a read", rs[3], 1, 0, 0, 2);
        expect_response("read right behind a bad W", rs[4], 0, 32'h0000_0c01, 1, 0);
        expect_response("write behind an ERROR", rs[5], 0, 0, 0, 1);
        expect_response("read behind it", rs[6], 0, 32'h0000_0500, 1, 0);

        // TRANSFERS NOT TAKEN
        errors_before = written_count;
        @(posedge hclk);
        #1;
        hsel = 1'b1;
        haddr = 13'h000;
        hwrite = 1'b1;
        hsize = 3'b010;
        htrans = 2'b00;
        @(posedge hclk);
        #1;
        htrans = 2'b01;
        @(posedge hclk);
        #1;
        htrans = 2'b10;
        hsel = 1'b0;
        @(posedge hclk);
        #1;
        hsel = 1'b1;
        force hready = 1'b0;
        @(posedge hclk);
        #1;
        release hready;
        drive_idle();
        hwdata = 32'h0000_0901;
        repeat (2) begin
            @(negedge hclk);
            if (!hreadyout || hresp)
                $error("IDLE, BUSY or an unselected transfer got a response");
        end
        if (written_count != errors_before || read_wait)
            $error("a transfer that was not taken had an effect");

        // FABRIC RESET
        fork
            ahb_one(word_read(13'h1004), r);
            begin
                repeat (2) @(posedge hclk);
                fabric_reset(4);
            end
        join
        if (!r.aborted)
            $error("read was not ended by the fabric reset");
        if (read_wait)
            $error("read still waiting after the fabric reset");

        ahb_one(word_read(13'h000), r);
        expect_response("CTRL after fabric reset", r, 0, 32'h0000_0400, 1, 0);

        // FIRST CYCLE AFTER RESET
        list = '{word_write(13'h000, 32'h0000_1003), word_read(13'h000)};
        reset_then_run(4, list, rs);
        expect_response("first write after reset", rs[0], 0, 0, 0, 1);
        expect_response("its read back", rs[1], 0, 32'h0000_1003, 1, 0);

        list = '{word_read(13'h010)};
        reset_then_run(5, list, rs);
        expect_response("counter read in the first cycle", rs[0], 0, {21'h1a5a5a, 11'h004}, 1, 4);

        list = '{word_write(13'h000, 32'h0000_1103), word_read(13'h000)};
        reset_then_run(4, list, rs);
        expect_response("bad W in the first cycle after reset", rs[0], 1, 0, 0, 2);
        expect_response("CTRL kept", rs[1], 0, 32'h0000_0400, 1, 0);

        repeat (4) @(posedge hclk);
        $display("tse_ahb_tb: done, most wait states %0d", max_waits);
        $finish;
    end

endmodule
