`timescale 1ns / 1ps

// Clock gate: edges pass only with the enable or the test enable high.
module tse_icg_tb;

    logic clk = 1'b0;
    logic en = 1'b0;
    logic se = 1'b0;
    logic gclk_large;
    logic gclk_small;
    int   edges_large = 0;
    int   edges_small = 0;
    int   expected = 0;
    int   errors = 0;
    int   checks = 0;

    always #0.5 clk = ~clk;

    tse_icg dut_large (.clk(clk), .en(en), .se(se), .gclk(gclk_large));
    tse_icg #(.SMALL(1'b1)) dut_small (.clk(clk), .en(en), .se(se), .gclk(gclk_small));

    always @(posedge gclk_large) edges_large++;
    always @(posedge gclk_small) edges_small++;

    // The gated clock must be low whenever the clock is low.
    always @(negedge clk) begin
        #0.1;
        checks++;
        if (gclk_large !== 1'b0 || gclk_small !== 1'b0) begin
            errors++;
            $display("ERROR: gated clock high while clk is low");
        end
    end

    initial begin
        se = 1'b1;
        @(negedge clk);
        se = 1'b0;
        @(negedge clk);
        edges_large = 0;
        edges_small = 0;
        for (int cycle = 0; cycle < 300; cycle++) begin
            en = $urandom_range(1);
            se = $urandom_range(7) == 0;
            if (en | se)
                expected++;
            // The enable changes again in the high phase, where the latch is shut.
            @(posedge clk);
            #0.2;
            en = $urandom_range(1);
            @(negedge clk);
        end
        checks++;
        if (edges_large != expected || edges_small != expected) begin
            errors++;
            $display("ERROR: %0d and %0d gated edges, expected %0d", edges_large, edges_small, expected);
        end
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors != 0)
            $fatal(1, "tse_icg_tb failed");
        $finish;
    end

endmodule
