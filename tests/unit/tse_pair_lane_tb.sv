`timescale 1ns / 1ps

// Pair lane: six moment fields of random and extreme pairs, four cycles late.
module tse_pair_lane_tb;

    logic        clk = 1'b0;
    logic [15:0] pos = '0;
    logic [15:0] neg = '0;
    logic [16:0] c_re;
    logic [16:0] c_im;
    logic [15:0] p_pos;
    logic [15:0] p_neg;
    logic [22:0] m_pos;
    logic [22:0] m_neg;
    longint      expected [8][6];        // by cycle, modulo 8
    byte         corner [4] = '{8'h80, 8'h7f, 8'h00, 8'hff};
    int          errors = 0;
    int          checks = 0;

    always #0.5 clk = ~clk;

    tse_pair_lane dut (.*);

    function automatic void push_expected(input int cycle, input logic [15:0] p, input logic [15:0] n);
        int a;
        int b;
        int c;
        int d;
        a = $signed(p[7:0]);
        b = $signed(p[15:8]);
        c = $signed(n[7:0]);
        d = $signed(n[15:8]);
        expected[cycle % 8][0] = a * c - b * d;
        expected[cycle % 8][1] = a * d + b * c;
        expected[cycle % 8][2] = a * a + b * b;
        expected[cycle % 8][3] = c * c + d * d;
        expected[cycle % 8][4] = ((expected[cycle % 8][2] + 8) >> 4) * ((expected[cycle % 8][2] + 8) >> 4);
        expected[cycle % 8][5] = ((expected[cycle % 8][3] + 8) >> 4) * ((expected[cycle % 8][3] + 8) >> 4);
    endfunction

    initial begin
        longint seen [6];
        for (int cycle = 0; cycle < 20000 + 4; cycle++) begin
            @(negedge clk);
            if (cycle >= 4) begin
                seen[0] = longint'(signed'(c_re));
                seen[1] = longint'(signed'(c_im));
                seen[2] = p_pos;
                seen[3] = p_neg;
                seen[4] = m_pos;
                seen[5] = m_neg;
                for (int k = 0; k < 6; k++) begin
                    checks++;
                    if (seen[k] != expected[(cycle - 4) % 8][k]) begin
                        errors++;
                        if (errors < 10)
                            $display("ERROR cycle %0d field %0d: %0d, expected %0d", cycle, k, seen[k], expected[(cycle - 4) % 8][k]);
                    end
                end
            end
            if (cycle < 256)
                {pos, neg} = {corner[cycle % 4], corner[(cycle / 4) % 4], corner[(cycle / 16) % 4], corner[(cycle / 64) % 4]};
            else
                {pos, neg} = $urandom;
            push_expected(cycle, pos, neg);
        end
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors != 0)
            $fatal(1, "tse_pair_lane_tb failed");
        $finish;
    end

endmodule
