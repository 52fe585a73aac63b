`timescale 1ns/1ps

module tse_power_top;

  parameter int CLK_PS = 941;
  localparam int IDLE_CYCLES = 4096;
  localparam int SET_BEATS = 4;
  localparam int SET_LIMIT = 16384;          // cycles past the nominal window for the last set

  tse_tb bench ();

  // WINDOW
  // Full load takes the second and third windows of 16 blocks on the full
  // tap, 32 block periods. Quarter load takes the 16 blocks of its run, one
  // every four block periods, and runs on until the set that the solver
  // makes from them has left, so its window can be longer than 64 block
  // periods. Idle takes 4,096 cycles from 1,024 cycles after the CTRL write
  // that enables the estimator.
  string load;
  int block_period;
  longint from_ps = -1;
  int nominal = 0;
  int cycles = 0;
  int beats = 0;
  int offered = 0;
  int transfers = 0;
  bit open = 1'b0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  initial begin
    if (!$value$plusargs("load=%s", load) || !(load inside {"full", "quarter", "idle"}) ||
        !$value$plusargs("block_period=%d", block_period) || block_period < 256) begin
      $display("POWER WINDOW FAIL: +load must be full, quarter or idle, and +block_period at least 256");
      $error("bad plusargs");
      $finish;
    end
  end

  task automatic set_window(input longint start, input int length);
    from_ps = start;
    nominal = length;
    $display("POWER WINDOW %s from %0d ps, %0d clk cycles of %0d ps", load, from_ps, nominal, CLK_PS);
  endtask

  // START
  // Windows start on a rising edge of clk.
  bit enabled = 1'b0;

  always @(posedge bench.hclk)
    if (bench.hsel === 1'b1 && bench.htrans[1] === 1'b1 && bench.hready === 1'b1 && bench.hwrite === 1'b1 &&
        bench.haddr == 13'h000)
      enabled = 1'b1;

  always @(posedge bench.clk)
    if (from_ps < 0) begin
      if (load == "full" && bench.tap_valid === 1'b1 && bench.tap_sob === 1'b1)
        set_window(now_ps() + 64'(16 * block_period) * CLK_PS, 32 * block_period);
      else if (load == "quarter" && bench.tap_valid === 1'b1 && bench.tap_sob === 1'b1)
        set_window(now_ps(), 64 * block_period);
      else if (load == "idle" && enabled)
        set_window(now_ps() + 64'd1024 * CLK_PS, IDLE_CYCLES);
    end

  // COUNTS
  // The window is open from the rising edge at from_ps to the one that ends
  // it, so it holds a whole number of clk cycles.
  always @(posedge bench.clk) begin
    if (from_ps >= 0 && now_ps() == from_ps)
      open = 1'b1;
    if (open) begin
      if (bench.tap_valid === 1'b1 && bench.tap_sob === 1'b1)
        offered++;
      if (bench.cor_valid === 1'b1 && bench.cor_ready === 1'b1)
        beats++;
      cycles++;
      if (cycles >= nominal && (load != "quarter" || beats >= SET_BEATS)) begin
        $display("POWER WINDOW END at %0d ps after %0d clk cycles: %0d blocks offered, %0d correction beats, %0d AHB transfers",
                 now_ps() + CLK_PS, cycles, offered, beats, transfers);
        #(CLK_PS / 1000.0);
        $finish;
      end
      if (cycles > nominal + SET_LIMIT) begin
        $display("POWER WINDOW FAIL: no correction set within %0d cycles of the nominal window", SET_LIMIT);
        $error("no correction set");
        $finish;
      end
    end
  end

  always @(posedge bench.hclk)
    if (open && bench.hsel === 1'b1 && bench.htrans[1] === 1'b1 && bench.hready === 1'b1)
      transfers++;

endmodule
