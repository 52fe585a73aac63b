`timescale 1ns/1ps

module tse_id_read_tb;

  localparam logic [12:0] ID = 13'h018;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.4705 clk = ~clk;
  always #5.0 hclk = ~hclk;

  // DESIGN
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [12:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [63:0] cor_data;
  logic        cor_valid;
  logic [15:0] scan_out;

  tse dut (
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
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .hready    (1'b1),
    .hwdata    (32'd0),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // RESET, THEN ONE READ OF ID
  initial begin
    int waits;
    repeat (8) @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(negedge hclk);
    hsel = 1'b1;
    haddr = ID;
    htrans = 2'b10;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    for (waits = 0; waits < 16 && hreadyout !== 1'b1; waits++)
      @(negedge hclk);
    $display("ID 0x%08h hresp %b after %0d wait cycles", hrdata, hresp, waits);
    $finish;
  end

endmodule
