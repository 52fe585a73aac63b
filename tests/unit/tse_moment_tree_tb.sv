`timescale 1ns / 1ps

// Moment tree: sums of signed and unsigned lane values, two cycles late.
module tse_moment_tree_tb;

    parameter int LANES = 4;
    localparam int GROW = $clog2(LANES);

    logic                    clk = 1'b0;
    logic [17*LANES-1:0]     signed_lanes = '0;
    logic [23*LANES-1:0]     unsigned_lanes = '0;
    logic [17+GROW-1:0]      signed_sum;
    logic [23+GROW-1:0]      unsigned_sum;
    longint                  signed_expected [2];     // by cycle, modulo 2
    longint                  unsigned_expected [2];
    int                      errors = 0;
    int                      checks = 0;

    always #0.5 clk = ~clk;

    tse_moment_tree #(.LANES(LANES), .WIDTH(17), .SIGNED(1'b1)) dut_signed (
        .clk   (clk),
        .lanes (signed_lanes),
        .sum   (signed_sum)
    );

    tse_moment_tree #(.LANES(LANES), .WIDTH(23), .SIGNED(1'b0)) dut_unsigned (
        .clk   (clk),
        .lanes (unsigned_lanes),
        .sum   (unsigned_sum)
    );

    initial begin
        for (int cycle = 0; cycle < 5000; cycle++) begin
            @(negedge clk);
            if (cycle > 1) begin
                checks += 2;
                if (longint'(signed'(signed_sum)) != signed_expected[cycle % 2]) begin
                    errors++;
                    $display("ERROR: signed sum %0d, expected %0d", signed'(signed_sum), signed_expected[cycle % 2]);
                end
                if (longint'(unsigned_sum) != unsigned_expected[cycle % 2]) begin
                    errors++;
                    $display("ERROR: unsigned sum %0d, expected %0d", unsigned_sum, unsigned_expected[cycle % 2]);
                end
            end
            signed_expected[cycle % 2] = 0;
            unsigned_expected[cycle % 2] = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                logic [16:0] value_s;
                logic [22:0] value_u;
                case (cycle % 3)
                    0: begin
                        value_s = 17'h10000;
                        value_u = 23'h400000;
                    end
                    1: begin
                        value_s = 17'h08000;
                        value_u = 23'h7fffff;
                    end
                    default: begin
                        value_s = 17'($urandom);
                        value_u = 23'($urandom);
                    end
                endcase
                signed_lanes[17*lane +: 17] = value_s;
                unsigned_lanes[23*lane +: 23] = value_u;
                signed_expected[cycle % 2] += longint'(signed'(value_s));
                unsigned_expected[cycle % 2] += longint'(value_u);
            end
        end
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors != 0)
            $fatal(1, "tse_moment_tree_tb failed");
        $finish;
    end

endmodule
