`timescale 1ns/1ps

module tse_long_tb;

  localparam int LANES = 8;                          // the design's default
  localparam int CAPTURE_CYCLES = 256;
  localparam int BLOCK_PERIOD = CAPTURE_CYCLES + 1024 / LANES;

  localparam int BLOCK_LIMIT = 2;
  localparam int STEP_LIMIT = 64;
  localparam int BEAT_LIMIT = 2048;
  localparam logic [27:0] UNLIMITED = 28'hfff_ffff;

  // Plan operations, in bits [31:28] of a step
  localparam logic [3:0] CTRL = 4'd1;
  localparam logic [3:0] SEND = 4'd2;
  localparam logic [3:0] STORM = 4'd3;
  localparam logic [3:0] QUIET = 4'd4;
  localparam logic [3:0] COUNTS = 4'd5;
  localparam logic [3:0] TABLES = 4'd6;
  localparam logic [3:0] READY = 4'd7;
  localparam logic [3:0] BEATS = 4'd8;
  localparam logic [3:0] BLOCK = 4'd9;

  // CLOCKS
  // clk runs at 941 ps, and hclk at 2.5 ns drifts against it
  logic clk = 1'b0;
  logic hclk = 1'b0;
  int cycle = 0;

  initial
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN AND BENCH COMPONENTS
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         tap_valid = 1'b0;
  logic         tap_sob = 1'b0;
  logic [255:0] tap_data = '0;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // The only slave on the bus
  wire hready = hreadyout;

  tse dut (.*);
  tse_tb_link #(.BEAT_LIMIT(BEAT_LIMIT)) link (.*);
  tse_tb_ahb #(.CHECKPOINT_LIMIT(8)) ahb (.*);

  // TAP
  // Entry 0 of the block file is the block count
  logic [255:0] beats [0:BLOCK_LIMIT*256];
  int block_base = 1;
  int blocks_left = 0;        // whole blocks still to send
  int starts_left = 0;        // start-of-block beats still to send
  int position = 0;           // cycle of the block period

  // Each block starts BLOCK_PERIOD cycles after the one before, in the cycle
  // the controller is armed again. A burst of start-of-blocks repeats beat
  // 0 and then goes on with beat 1 of the same block.
  always @(negedge clk) begin
    tap_valid <= 1'b0;
    tap_sob <= 1'b0;
    tap_data <= '0;
    if (starts_left > 0) begin
      tap_valid <= 1'b1;
      tap_sob <= 1'b1;
      tap_data <= beats[block_base];
      starts_left <= starts_left - 1;
      position <= 1;
    end else if (blocks_left > 0) begin
      if (position < CAPTURE_CYCLES) begin
        tap_valid <= 1'b1;
        tap_sob <= position == 0;
        tap_data <= beats[block_base + position];
      end
      if (position == BLOCK_PERIOD - 1) begin
        position <= 0;
        blocks_left <= blocks_left - 1;
      end else
        position <= position + 1;
    end
  end

  // PLAN
  logic [31:0] plan [0:STEP_LIMIT];
  int step_count = 0;
  longint cycle_budget = 0;

  string test;
  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %.1f ns cycle %0d: %s", $realtime, cycle, message);
    errors++;
  endtask

  task automatic load();
    string prefix;
    int beat_count;
    prefix = {"tests/cases/long_", test};

    for (int i = 0; i <= BLOCK_LIMIT * 256; i++)
      beats[i] = {16{16'hdead}};
    $readmemh("tests/cases/long_blocks.hex", beats);
    if (beats[0] != BLOCK_LIMIT || beats[BLOCK_LIMIT*256] == {16{16'hdead}})
      fail("tests/cases/long_blocks.hex is missing or short");

    for (int i = 0; i <= STEP_LIMIT; i++)
      plan[i] = 32'hdead_dead;
    $readmemh({prefix, "_plan.hex"}, plan);
    if (plan[0] > 0 && plan[0] <= STEP_LIMIT && plan[plan[0]] != 32'hdead_dead)
      step_count = int'(plan[0]);
    else
      fail({prefix, "_plan.hex is missing or short"});

    ahb.load(prefix);
    link.load({prefix, "_beats.hex"}, beat_count);
    if (beat_count < 0)
      fail({prefix, "_beats.hex is missing or short"});

    // Cycles that the plan may take, with room for each step's reads
    cycle_budget = 100000;
    for (int i = 1; i <= step_count; i++) begin
      longint argument;
      argument = longint'(plan[i][27:0]);
      case (plan[i][31:28])
        SEND: cycle_budget += argument * BLOCK_PERIOD;
        STORM: cycle_budget += argument + BLOCK_PERIOD;
        default: cycle_budget += 50000;
      endcase
    end
  endtask

  // A deliberately wrong expected word, to show that the checks fail
  task automatic corrupt();
    int checkpoint;
    int beat;
    if ($value$plusargs("corrupt_table=%d", checkpoint)) begin
      $display("corrupting bit 203 of table checkpoint %0d, X subband 0", checkpoint);
      ahb.tables[1 + checkpoint*65 + 1][203] = ~ahb.tables[1 + checkpoint*65 + 1][203];
    end
    if ($value$plusargs("corrupt_beat=%d", beat)) begin
      $display("corrupting the sequence number of expected beat %0d", beat);
      link.expected[1 + beat][54] = ~link.expected[1 + beat][54];
    end
  endtask

  // STEPS
  task automatic wait_tap();
    while (blocks_left > 0 || starts_left > 0)
      @(negedge clk);
  endtask

  task automatic wait_beats(input int count);
    int begin_cycle;
    begin_cycle = cycle;
    while (link.received < count && cycle - begin_cycle < 20000)
      @(negedge clk);
    if (link.received != count)
      fail($sformatf("%0d correction beats received, expected %0d", link.received, count));
  endtask

  task automatic run_step(input int index);
    logic [3:0] operation;
    int argument;
    operation = plan[index][31:28];
    argument = int'(plan[index][27:0]);
    case (operation)
      BLOCK: block_base = 1 + argument * 256;
      CTRL: ahb.configure(32'(argument));
      READY: link.ready_limit = argument == UNLIMITED ? 1 << 30 : argument;
      SEND: begin
        @(negedge clk);
        position = 0;
        blocks_left = argument;
        wait_tap();
      end
      STORM: begin
        @(negedge clk);
        blocks_left = 1;
        starts_left = argument;
        wait_tap();
      end
      QUIET: begin
        repeat (64) @(negedge clk);
        ahb.wait_quiet();
      end
      BEATS: wait_beats(argument);
      COUNTS: ahb.check_counts();
      TABLES: ahb.check_tables(0);
      default: fail($sformatf("step %0d: unknown operation %08h", index, plan[index]));
    endcase
    if (operation == SEND || operation == STORM)
      $display("step %0d: %0d %s sent by cycle %0d", index, argument, operation == SEND ? "blocks" : "start-of-blocks",
               cycle);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "window";
    $display("long run %s", test);
    load();
    corrupt();
    link.ready_pattern = 1'b1;

    fork
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    repeat (4) @(negedge hclk);

    for (int i = 1; i <= step_count && errors + ahb.errors + link.errors <= 40; i++)
      run_step(i);

    // Every checkpoint and beat of the files must have been used
    if (ahb.table_checkpoint != ahb.table_checkpoints || ahb.count_checkpoint != ahb.count_checkpoints)
      fail($sformatf("%0d of %0d table and %0d of %0d count checkpoints used", ahb.table_checkpoint,
                     ahb.table_checkpoints, ahb.count_checkpoint, ahb.count_checkpoints));
    if (link.received != link.expected_count)
      fail($sformatf("%0d of %0d correction beats received", link.received, link.expected_count));
    errors += ahb.errors + link.errors;
    $display("%0d clk cycles, %0d table words, %0d correction beats, %0d AHB transfers", cycle, ahb.words_compared,
             link.received, ahb.transfers);
    if (errors == 0)
      $display("LONG PASS");
    else
      $display("LONG FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (cycle_budget > 0);
    while (cycle < cycle_budget)
      #1000000;
    $display("LONG FAIL: watchdog at cycle %0d, budget %0d", cycle, cycle_budget);
    $finish;
  end

endmodule
