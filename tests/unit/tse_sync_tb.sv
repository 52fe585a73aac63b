`timescale 1ns / 1ps

// Two-flop synchronizer: a level reaches q on the second edge.
module tse_sync_tb;

    logic       clk = 1'b0;
    logic [2:0] d = '0;
    logic [2:0] q;
    logic [2:0] history [3];
    int         errors = 0;
    int         checks = 0;

    always #0.5 clk = ~clk;

    tse_sync #(.WIDTH(3)) dut (.clk(clk), .d(d), .q(q));

    initial begin
        repeat (3) @(posedge clk);
        for (int cycle = 0; cycle < 200; cycle++) begin
            @(negedge clk);
            if (cycle >= 2) begin
                checks++;
                if (q !== history[(cycle - 2) % 3]) begin
                    errors++;
                    $display("ERROR cycle %0d: q %b, expected %b", cycle, q, history[(cycle - 2) % 3]);
                end
            end
            d = 3'($urandom);
            history[cycle % 3] = d;
        end
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors != 0)
            $fatal(1, "tse_sync_tb failed");
        $finish;
    end

endmodule
