`timescale 1ns / 1ps

// Subband accumulator: load, add and hold against a running sum.
module tse_subband_acc_tb;

    logic        clk = 1'b0;
    logic        load = 1'b0;
    logic        add = 1'b0;
    logic [18:0] value = '0;
    logic [21:0] sum;
    longint      expected = 0;
    bit          started = 1'b0;
    int          errors = 0;
    int          checks = 0;

    always #0.5 clk = ~clk;

    tse_subband_acc #(.WIDTH(19), .SUM_WIDTH(22), .SIGNED(1'b1)) dut (.*);

    initial begin
        for (int cycle = 0; cycle < 5000; cycle++) begin
            @(negedge clk);
            if (started) begin
                checks++;
                if (longint'(signed'(sum)) != expected) begin
                    errors++;
                    $display("ERROR cycle %0d: sum %0d, expected %0d", cycle, signed'(sum), expected);
                end
            end
            load = cycle % 8 == 0;
            add = !load && $urandom_range(3) != 0;
            value = cycle % 16 < 8 ? 19'h40000 : 19'($urandom);
            if (load) begin
                expected = longint'(signed'(value));
                started = 1'b1;
            end else if (add) begin
                expected += longint'(signed'(value));
            end
        end
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors != 0)
            $fatal(1, "tse_subband_acc_tb failed");
        $finish;
    end

endmodule
