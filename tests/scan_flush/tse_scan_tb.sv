`timescale 1ns/1ps

module tse_scan_tb;

  localparam int CHAINS = 16;
  localparam int HCLK_CHAIN = 15;
  localparam int LIMIT = 8192;               // shift cycles at most
  localparam int MIN_COMPARED = 64;

  int cycles;
  int errors = 0;

  // CLOCKS
  // Both at 200 MHz. hclk lags by 1 ns, so the two clocks never share an
  // edge.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #2.5 clk = ~clk;

  initial begin
    #1.0;
    forever #2.5 hclk = ~hclk;
  end

  // DESIGN
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] hrdata;
  logic [63:0] cor_data;
  logic        cor_valid;
  logic        hreadyout;
  logic        hresp;

  tse dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .tap_valid (1'b0),
    .tap_sob   (1'b0),
    .tap_data  (256'd0),
    .cor_valid (cor_valid),
    .cor_data  (cor_data),
    .cor_ready (1'b0),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (13'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .hready    (1'b1),
    .hwdata    (32'd0),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PATTERNS
  // A 31-bit LFSR for each chain, with its own seed, so that every chain
  // sees both values and both transitions and no two lags look alike.
  logic pattern [CHAINS][LIMIT];
  logic sampled [CHAINS][LIMIT];

  initial begin
    logic [30:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h1234_5678 ^ 31'(chain * 32'h0009_e377);
      for (int n = 0; n < LIMIT; n++) begin
        pattern[chain][n] = lfsr[0];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
  end

  // SHIFT
  // Each chain is driven before the rising edge of its clock and sampled
  // 1 ns after it.
  task automatic shift(input bit fabric);
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if ((chain == HCLK_CHAIN) == fabric)
          scan_in[chain] = pattern[chain][n];
      if (fabric)
        @(posedge hclk);
      else
        @(posedge clk);
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++)
        if ((chain == HCLK_CHAIN) == fabric)
          sampled[chain][n] = scan_out[chain];
    end
  endtask

  // CHECK
  // Every flop starts unknown, so a chain of L flops gives its first known
  // bit after the L-th edge. From there each output bit must equal the
  // input bit L - 1 edges earlier, inverted or not.
  task automatic check(input int chain);
    int first;
    int length;
    int inversion;
    int compared;
    int wrong;
    first = -1;
    for (int n = 0; n < cycles && first < 0; n++)
      if (!$isunknown(sampled[chain][n]))
        first = n;
    if (first < 0 || first > cycles - MIN_COMPARED) begin
      $display("ERROR chain %0d: scan_out stays unknown for %0d of %0d cycles", chain,
               first < 0 ? cycles : first, cycles);
      errors++;
      return;
    end
    length = first + 1;
    inversion = int'(sampled[chain][first] ^ pattern[chain][0]);
    compared = 0;
    wrong = 0;
    for (int n = first; n < cycles; n++) begin
      compared++;
      if (sampled[chain][n] !== (pattern[chain][n - first] ^ inversion[0])) begin
        if (wrong < 4)
          $display("ERROR chain %0d: cycle %0d shifted out %b, expected %b", chain, n, sampled[chain][n],
                   pattern[chain][n - first] ^ inversion[0]);
        wrong++;
      end
    end
    if (wrong > 0)
      errors++;
    $display("CHAIN %0d flops %0d inversion %0d compared %0d wrong %0d", chain, length, inversion, compared, wrong);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < MIN_COMPARED || cycles > LIMIT) begin
      $display("SCAN FAIL: +cycles must lie in %0d to %0d", MIN_COMPARED, LIMIT);
      $error("bad +cycles");
      $finish;
    end
    #0.1;
    fork
      shift(1'b0);
      shift(1'b1);
    join
    for (int chain = 0; chain < CHAINS; chain++)
      check(chain);
    if (errors == 0)
      $display("SCAN PASS: %0d chains over %0d shift cycles", CHAINS, cycles);
    else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
