`timescale 1ns/1ps

module tse_reset_tb;

  parameter int LANES = 8;

  localparam logic [12:0] CTRL = 13'h000;
  localparam logic [12:0] STATUS = 13'h004;
  localparam int RESET_CYCLES = 4;           // the integration minimum
  localparam int WATCH_CYCLES = 400;         // clk cycles of control checks after reset
  localparam int READ_TRIES = 8;

  int errors = 0;
  int reset_cycles;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         cor_valid;
  logic [63:0]  cor_data;
  logic         hsel = 1'b0;
  logic [12:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [15:0]  scan_out;

  tse #(.LANES(LANES)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tap_valid (1'b0),
    .tap_sob   (1'b0),
    .tap_data  (256'd0),
    .cor_valid (cor_valid),
    .cor_data  (cor_data),
    .cor_ready (1'b1),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'b010),
    .hready    (hreadyout),
    .hwdata    (32'd0),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  task automatic fail(input string message);
    $display("ERROR %.3f ns: %s", $realtime, message);
    errors++;
  endtask

  // The output checks below report their first five misses each.
  int clk_misses = 0;
  int hclk_misses = 0;

  // RESETS
  bit clk_released = 1'b0;
  bit hclk_released = 1'b0;
  bit unknown_before = 1'b0;
  bit cor_data_unknown = 1'b0;
  bit hrdata_unknown = 1'b0;

  initial begin
    #0.2;
    unknown_before = $isunknown({cor_valid, hreadyout, hresp});
  end

  // CONTROL OUTPUTS
  // Sampled at the falling edge, where the outputs have settled.
  int clk_watched = 0;
  int hclk_watched = 0;

  always @(negedge clk)
    if (clk_released) begin
      clk_watched++;
      if (cor_valid !== 1'b0 && clk_misses++ < 5)
        fail($sformatf("cor_valid is %b after reset with no set offered", cor_valid));
    end

  always @(negedge hclk)
    if (hclk_released) begin
      hclk_watched++;
      if ($isunknown({hreadyout, hresp}) && hclk_misses++ < 5)
        fail($sformatf("hreadyout %b, hresp %b after reset", hreadyout, hresp));
    end

  // AHB READ
  // Address phase at a falling edge, then wait for hreadyout. Returns the
  // data and response of the transfer.
  task automatic read(input logic [12:0] addr, output logic [31:0] data, output bit error);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 64) begin
      @(negedge hclk);
      waits++;
    end
    if (hreadyout !== 1'b1)
      fail($sformatf("read of 0x%03h gets no hreadyout in 64 cycles", addr));
    data = hrdata;
    error = hresp;
  endtask

  // Reads a clk-domain register until it is answered with OKAY. The fabric
  // side may still see the clk domain in reset for a few cycles.
  task automatic read_status(input logic [12:0] addr, input string name, input logic [31:0] mask,
                             output logic [31:0] data);
    bit error;
    int tries;
    tries = 0;
    do begin
      read(addr, data, error);
      tries++;
    end while (error && tries < READ_TRIES);
    if (error)
      fail($sformatf("%s read ends with ERROR %0d times", name, tries));
    else if ($isunknown(data) || (data & mask) != 0)
      fail($sformatf("%s reads %08h after reset, expected known bits and zero under %08h", name, data, mask));
    $display("%s %08h after %0d tries", name, data, tries);
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    bit error;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = RESET_CYCLES;
    $display("resets held for %0d cycles of their clocks, LANES %0d", reset_cycles, LANES);

    // Each reset is released at a falling edge after its own clock has
    // risen reset_cycles times with the reset low.
    fork
      begin
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
        clk_released = 1'b1;
        cor_data_unknown = $isunknown(cor_data);
      end
      begin
        repeat (reset_cycles) @(negedge hclk);
        hresetn = 1'b1;
        hclk_released = 1'b1;
        hrdata_unknown = $isunknown(hrdata);
      end
    join

    // Registers
    read(CTRL, value, error);
    if (error || value !== 32'h0000_0400)
      fail($sformatf("CTRL reads %08h with hresp %b, expected 00000400", value, error));
    read_status(STATUS, "STATUS", 32'hffff_fffd, value);
    read_status(13'h008, "BLOCKS", 32'hffff_ffff, value);
    read_status(13'h00c, "DROPPED_BLOCKS", 32'hffff_ffff, value);
    read_status(13'h010, "WINDOWS", 32'hffff_ffff, value);
    read_status(13'h014, "DROPPED_SETS", 32'hffff_ffff, value);

    while (clk_watched < WATCH_CYCLES)
      @(negedge clk);

    // cor_data is the first beat of the last set offered and stays unknown
    // until a set arrives, and hrdata counts only in a data phase that ends
    // with hreadyout high, so neither is held to a known value here.
    $display("data outputs at the end of reset: cor_data %s, hrdata %s", cor_data_unknown ? "unknown" : "known",
             hrdata_unknown ? "unknown" : "known");
    if (!unknown_before)
      fail("no control output is unknown before reset, so the run did not start unknown");
    $display("checked %0d clk and %0d hclk cycles after reset, %0d and %0d of them with a control output wrong",
             clk_watched, hclk_watched, clk_misses, hclk_misses);
    if (errors == 0)
      $display("RESET CHECK PASS");
    else begin
      $display("RESET CHECK FAIL: %0d errors", errors);
      $error("reset check failed");
    end
    $finish;
  end

  initial begin
    #5000;
    $display("RESET CHECK FAIL: timeout at %.1f ns", $realtime);
    $error("timeout");
    $finish;
  end

endmodule
