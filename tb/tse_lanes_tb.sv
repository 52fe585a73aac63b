`timescale 1ns/1ps

module tse_lanes_tb;

  real clk_period = 0.941;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  int cycle = 0;

  initial begin
    real low;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.941;
    low = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(low) clk = 1'b1;
      #(clk_period - low) clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  tse_lanes_unit #(.LANES(2)) lanes2 (.clk(clk), .hclk(hclk), .cycle(cycle));
  tse_lanes_unit #(.LANES(4)) lanes4 (.clk(clk), .hclk(hclk), .cycle(cycle));

  initial begin
    fork
      lanes2.run();
      lanes4.run();
    join
    if (lanes2.errors == 0 && lanes4.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors at LANES = 2, %0d at LANES = 4", lanes2.errors, lanes4.errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog at %.1f ns, cycle %0d", $realtime, cycle);
    $finish;
  end

endmodule
