`timescale 1ns/1ps

module tse_lanes_unit #(
  parameter int LANES = 4
) (
  input logic clk,
  input logic hclk,
  input int   cycle
);

  localparam int BLOCK_PERIOD = 256 + 1024 / LANES;

  logic         rst_n;
  logic         hresetn = 1'b0;
  logic         tap_valid;
  logic         tap_sob;
  logic [255:0] tap_data;
  logic         cor_valid;
  logic [63:0]  cor_data;
  logic         cor_ready;
  logic         hsel;
  logic [12:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [15:0]  scan_out;

  tse #(.LANES(LANES)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tap_valid (tap_valid),
    .tap_sob   (tap_sob),
    .tap_data  (tap_data),
    .cor_valid (cor_valid),
    .cor_data  (cor_data),
    .cor_ready (cor_ready),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hreadyout),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  tse_tb_tap tap (
    .clk       (clk),
    .cycle     (cycle),
    .rst_n     (rst_n),
    .tap_valid (tap_valid),
    .tap_sob   (tap_sob),
    .tap_data  (tap_data)
  );

  tse_tb_link link (
    .clk       (clk),
    .cycle     (cycle),
    .rst_n     (rst_n),
    .cor_valid (cor_valid),
    .cor_data  (cor_data),
    .cor_ready (cor_ready)
  );

  tse_tb_ahb ahb (
    .hclk      (hclk),
    .cycle     (cycle),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  logic [15:0] tap_ids [0:16];
  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %.1f ns cycle %0d LANES %0d: %s", $realtime, cycle, LANES, message);
    errors++;
  endtask

  // One window of 16 blocks, each starting in the cycle the capture
  // controller is armed again
  task automatic run();
    int blocks;
    int beats;
    int detected;

    tap.load("tests/cases/blocks.hex", blocks);
    for (int i = 0; i <= 16; i++)
      tap_ids[i] = 16'hffff;
    $readmemh("tests/cases/lanes_tap.hex", tap_ids);
    if (blocks == 0 || tap_ids[0] != 16 || 32'(tap_ids[16]) >= blocks)
      fail("tests/cases/blocks.hex or lanes_tap.hex is missing or short");
    ahb.load("tests/cases/lanes");
    link.load("tests/cases/lanes_beats.hex", beats);
    if (beats < 0)
      fail("tests/cases/lanes_beats.hex is missing or short");

    link.ready_limit = 1 << 30;
    fork
      tap.hold_reset(8);
      begin
        repeat (8) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    ahb.configure(32'h0000_0401);

    @(negedge clk);
    for (int slot = 0; slot < 16; slot++) begin
      tap.send(int'(tap_ids[1 + slot]));
      tap.idle(BLOCK_PERIOD - 256);
    end
    ahb.wait_windows(1, detected);
    while (!link.done() && cycle - detected < 20000)
      @(negedge clk);
    ahb.wait_quiet();
    ahb.check_tables(0);
    ahb.check_counts();
    if (!link.done())
      fail($sformatf("%0d of %0d correction beats received", link.received, link.expected_count));
    if (!ahb.all_used())
      fail("vectors left unused");
    errors += ahb.errors + link.errors;
    $display("LANES %0d: block period %0d cycles, %0d table words, %0d beats, %0d errors", LANES, BLOCK_PERIOD,
             ahb.words_compared, link.received, errors);
  endtask

endmodule
