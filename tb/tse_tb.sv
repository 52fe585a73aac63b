`timescale 1ns/1ps

module tse_tb;

  localparam logic [12:0] CTRL = 13'h000;
  localparam logic [12:0] STATUS = 13'h004;
  localparam logic [12:0] BLOCKS = 13'h008;
  localparam logic [12:0] DROPPED_BLOCKS = 13'h00c;
  localparam logic [12:0] DROPPED_SETS = 13'h014;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam int SLOT_LIMIT = 2048;

  // BLOCK TIMING
  localparam int LANES = 8;                          // the design's default
  localparam int CAPTURE_CYCLES = 256;
  localparam int ANALYSIS_CYCLES = 1024 / LANES;
  localparam int BLOCK_PERIOD = CAPTURE_CYCLES + ANALYSIS_CYCLES;
  localparam int MERGE_CYCLES = 11;                  // last analysis read to the block boundary

  // A continuous tap of whole blocks offers a start-of-block every 256
  // cycles, so it captures one block in each block period rounded up to
  // whole blocks.
  localparam int TAP_SPACING = CAPTURE_CYCLES * ((BLOCK_PERIOD + CAPTURE_CYCLES - 1) / CAPTURE_CYCLES);

  // Cycles from a W = 4 window close to the last safe start of a table read
  // of the closed half, with a block captured every spacing cycles. The
  // half's next writer is the first block two windows on, which starts 17
  // spacings after the closing block. Reads stop 650 cycles before its
  // first merge read, which covers the poll of WINDOWS and one word.
  function automatic int closed_half_cycles(input int spacing);
    return 17 * spacing - (BLOCK_PERIOD + MERGE_CYCLES + 1) + CAPTURE_CYCLES + 32 / LANES + 9 - 650;
  endfunction

  // CLOCKS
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

  realtime clk_rise = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise = $realtime;
  end

  // True when no rising edge of clk falls within 50 ps of the given time
  function automatic bit apart_from_clk(input realtime moment);
    real offset;
    offset = (moment - clk_rise) - $floor((moment - clk_rise) / clk_period) * clk_period;
    return offset > 0.05 && offset < clk_period - 0.05;
  endfunction

  // DESIGN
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
  logic         hready;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  tse dut (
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
    .hready    (hready),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // BENCH COMPONENTS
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

  // TAP SLOTS
  // Entry 0 is the slot count, so a missing file reads as empty
  logic [15:0] tap_ids [0:SLOT_LIMIT];
  int slot_count = 0;
  int slot = 0;                // slot on the tap, or the next one
  bit tap_done = 1'b0;

  string test;
  int errors = 0;
  int start_cycle = 0;

  task automatic fail(input string message);
    $display("ERROR %.1f ns cycle %0d: %s", $realtime, cycle, message);
    errors++;
  endtask

  task automatic load_vectors();
    string prefix;
    int blocks;
    int beats;
    prefix = {"tests/cases/", test};

    tap.load("tests/cases/blocks.hex", blocks);
    if (blocks == 0)
      fail("tests/cases/blocks.hex is missing or short");

    for (int i = 0; i <= SLOT_LIMIT; i++)
      tap_ids[i] = 16'hffff;
    $readmemh({prefix, "_tap.hex"}, tap_ids);
    if (tap_ids[0] <= SLOT_LIMIT && (tap_ids[0] == 0 || tap_ids[tap_ids[0]] != 16'hffff))
      slot_count = int'(tap_ids[0]);
    else
      fail({prefix, "_tap.hex is missing or short"});
    for (int i = 1; i <= slot_count; i++)
      if (32'(tap_ids[i]) >= blocks)
        fail($sformatf("tap slot %0d names block %0d of %0d", i - 1, tap_ids[i], blocks));

    ahb.load(prefix);
    link.load({prefix, "_beats.hex"}, beats);
    if (beats < 0)
      fail({prefix, "_beats.hex is missing or short"});
  endtask

  // WAITING
  task automatic wait_tap();
    while (!tap_done)
      @(negedge clk);
  endtask

  // Waits for a beat of a slot, and fails if the tap has already passed it
  task automatic wait_slot(input int target, input int beat);
    if (slot > target || slot == target && tap.current_beat > beat + 20)
      fail($sformatf("the tap passed slot %0d beat %0d before the bench was ready", target, beat));
    while (slot < target || slot == target && tap.current_beat < beat)
      @(negedge clk);
  endtask

  // Cycle of a slot's start-of-block on a continuous tap of whole blocks,
  // counted from an earlier slot that has started
  function automatic int slot_start(input int target, input int reference = 0);
    return tap.sob_cycles[reference] + (target - reference) * CAPTURE_CYCLES;
  endfunction

  // Waits for the first beats of the run's expected beats, all of them by
  // default
  task automatic wait_link(input int beats = -1);
    int begin_cycle;
    if (beats < 0)
      beats = link.expected_count;
    begin_cycle = cycle;
    while (link.received < beats && cycle - begin_cycle < 20000)
      @(negedge clk);
    if (link.received < beats)
      fail($sformatf("%0d of %0d correction beats received", link.received, beats));
  endtask

  // Tap drained, the beats sent, pipeline and solver idle
  task automatic wait_end(input int beats = -1);
    wait_tap();
    wait_link(beats);
    ahb.wait_quiet();
  endtask

  // TAP SCHEDULE
  // Sends slots up to last with gap idle cycles after each one. Odd slots
  // can be cut to their first odd_beats beats, so that the next slot starts
  // right after them. The caller is at a falling edge of clk.
  task automatic send_slots(input int last, input int gap, input int odd_beats = CAPTURE_CYCLES);
    while (slot <= last && slot < slot_count) begin
      if (slot % 2 == 1 && odd_beats < CAPTURE_CYCLES)
        tap.partial(int'(tap_ids[1 + slot]), odd_beats);
      else
        tap.send(int'(tap_ids[1 + slot]));
      slot++;
      if (gap > 0)
        tap.idle(gap);
    end
  endtask

  task automatic start_tap(input int last, input int gap, input int odd_beats = CAPTURE_CYCLES);
    tap_done = 1'b0;
    fork
      begin
        @(negedge clk);
        send_slots(last, gap, odd_beats);
        tap_done = 1'b1;
      end
    join_none
  endtask

  // RESETS
  task automatic start();
    link.ready_limit = 1 << 30;
    fork
      tap.hold_reset(8);
      begin
        hresetn = 1'b0;
        repeat (8) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    repeat (4) @(negedge hclk);
  endtask

  // Fabric reset of four hclk cycles during a read. Returns at the falling
  // edge before the first cycle out of reset, with hresetn still low.
  task automatic fabric_reset_during(input logic [12:0] addr, output logic [31:0] value, output int resp);
    fork
      ahb.read(addr, value, resp);
      begin
        @(posedge hclk iff htrans == 2'b10);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (4) @(negedge hclk);
      end
    join
  endtask

  // RUNS
  // The tap stays valid throughout. Each odd slot is cut to its first
  // ANALYSIS_CYCLES beats, so it arrives during analysis and is dropped, and
  // the next start-of-block comes in the cycle the controller is armed again.
  task automatic run_workload();
    int detected;
    int blocks;
    int span;
    ahb.configure(32'h0000_0401);
    link.ready_pattern = 1'b1;
    start_tap(slot_count - 1, 0, ANALYSIS_CYCLES);
    for (int k = 1; k < ahb.table_checkpoints; k++) begin
      ahb.wait_windows(k, detected);
      ahb.check_tables(detected + closed_half_cycles(BLOCK_PERIOD));
    end
    wait_end();
    ahb.check_tables(0);
    ahb.check_counts();

    // Throughput from what the ports show: the span of the tap, and BLOCKS
    // for how many of its blocks were captured
    ahb.read_counter(BLOCKS, blocks);
    span = tap.end_cycle - tap.sob_cycles[0];
    if (blocks > 0) begin
      $display("FIGURE block_cycles %0d", span / blocks);
      if (span / blocks != BLOCK_PERIOD)
        fail($sformatf("%0d blocks captured in %0d cycles, one every %0d instead of %0d", blocks, span, span / blocks,
                       BLOCK_PERIOD));
    end else
      fail("no block captured");
  endtask

  // Reads STATUS once the given cycle has passed and checks its capture
  // state bits and the blocks merged since the start (seq * 16 + count at
  // W = 4). The snapshot is taken a few cycles after the request.
  task automatic expect_status_at(input int target, input logic [3:0] state, input int merged);
    logic [31:0] status;
    while (cycle < target)
      @(negedge clk);
    ahb.read_reg(STATUS, status);
    if (status[3:0] !== state || int'(status[15:8]) * 16 + int'(status[31:16]) != merged)
      fail($sformatf("STATUS %08h after cycle %0d, expected state %b and %0d blocks merged", status, target, state,
                     merged));
  endtask

  // Each block of the quarter run is followed through STATUS: capturing,
  // analysing, the pipeline draining and the block merged. The third read
  // starts 28 to 7 cycles before the block boundary, so its snapshot may
  // show either side of the merge, but analysing must stay high until the
  // count has advanced.
  task automatic run_quarter();
    logic [31:0] status;
    int first;
    int merged;
    int before_boundary;
    ahb.configure(32'h0000_0401);
    start_tap(slot_count - 1, 4 * BLOCK_PERIOD - CAPTURE_CYCLES);
    while (tap.sob_cycles.size() == 0)
      @(negedge clk);
    first = tap.sob_cycles[0];
    before_boundary = 0;
    for (int k = 0; k < slot_count; k++) begin
      int start;
      start = first + k * 4 * BLOCK_PERIOD;
      expect_status_at(start + 100, 4'b0101, k);
      expect_status_at(start + CAPTURE_CYCLES + ANALYSIS_CYCLES / 2, 4'b1001, k);
      while (cycle < start + BLOCK_PERIOD + MERGE_CYCLES - 28 + 3 * (k % 8))
        @(negedge clk);
      ahb.read_reg(STATUS, status);
      merged = int'(status[15:8]) * 16 + int'(status[31:16]);
      if (status[2] !== 1'b0 || merged != (status[3] ? k : k + 1))
        fail($sformatf("STATUS %08h at the end of block %0d: analysing and the count disagree", status, k));
      before_boundary += (status[3] === 1'b1);
      expect_status_at(start + 3 * BLOCK_PERIOD, 4'b0011, k + 1);
    end
    $display("STATUS before the block boundary in %0d of %0d blocks", before_boundary, slot_count);
    if (before_boundary == 0 || before_boundary == slot_count)
      fail("the reads near the block boundary all fell on one side of it");
    wait_end();
    ahb.check_tables(0);
    ahb.check_counts();
  endtask

  task automatic run_idle();
    ahb.configure(32'h0000_0401);
    @(negedge clk);
    tap.idle(6000);
    ahb.check_counts();
  endtask

  // W and content are written again while the window's first block is
  // being analysed, after its tag. The window must keep the values that
  // its first block took.
  task automatic run_recovery();
    logic [31:0] value;
    value = test == "recovery_skew" ? 32'h0000_0403 : 32'h0000_0401;
    ahb.configure(value);
    start_tap(slot_count - 1, BLOCK_PERIOD - CAPTURE_CYCLES);
    while (tap.sob_cycles.size() == 0)
      @(negedge clk);
    while (cycle < tap.sob_cycles[0] + 300)
      @(negedge clk);
    ahb.write_reg(CTRL, value ^ 32'h0000_0102, OKAY);
    wait_end();
    ahb.check_tables(0);
    ahb.check_counts();
  endtask

  task automatic expect_response(input string what, input int got, input int expected);
    if (got != expected)
      fail($sformatf("%s got %s, expected %s", what, ahb.name(got), ahb.name(expected)));
  endtask

  localparam int REGISTERS_WINDOW_END = 19;      // last slot of the window after the W and content writes
  localparam int CONFIG_CYCLES = 8;              // CTRL write's OKAY to the first start-of-block it enables

  task automatic run_registers();
    bit ready;
    bit resp_seen;
    logic [31:0] value;
    int resp;

    // Reset values and unmapped addresses
    ahb.expect_reg(CTRL, 32'h0000_0400);
    ahb.check_counts();
    ahb.expect_reg(13'h018, 0);
    ahb.expect_reg(13'h7fc, 0);
    ahb.expect_reg(13'hffc, 0);

    // Unmapped addresses with one address bit set neither read nor write
    // a register
    for (int bit_index = 5; bit_index < 12; bit_index++) begin
      ahb.write_reg(13'(1 << bit_index), 32'h0000_0a03, OKAY);
      ahb.expect_reg(13'(1 << bit_index), 0);
    end
    ahb.expect_reg(CTRL, 32'h0000_0400);

    // W outside 4 to 16 leaves the whole register unchanged
    ahb.write_reg(CTRL, 32'hffff_eaff, OKAY);
    ahb.expect_reg(CTRL, 32'h0000_0a03);
    ahb.write_reg(CTRL, 32'h0000_0300, ERROR);
    ahb.expect_reg(CTRL, 32'h0000_0a03);
    ahb.write_reg(CTRL, 32'h0000_1100, ERROR);
    ahb.expect_reg(CTRL, 32'h0000_0a03);
    ahb.write_reg(CTRL, 32'h0000_1f01, ERROR);
    ahb.expect_reg(CTRL, 32'h0000_0a03);
    ahb.write_reg(CTRL, 32'h0000_1000, OKAY);
    ahb.expect_reg(CTRL, 32'h0000_1000);
    ahb.write_reg(CTRL, 32'h0000_0400, OKAY);
    ahb.expect_reg(CTRL, 32'h0000_0400);

    // Size, alignment, read-only and table writes
    ahb.write_sized(CTRL, 3'b001, 32'h0000_0501, resp);
    expect_response("halfword write of CTRL", resp, ERROR);
    ahb.write_sized(13'h002, 3'b010, 32'h0000_0501, resp);
    expect_response("misaligned write of CTRL", resp, ERROR);
    ahb.read_sized(STATUS, 3'b000, value, resp);
    expect_response("byte read of STATUS", resp, ERROR);
    ahb.expect_reg(CTRL, 32'h0000_0400);
    ahb.write_reg(STATUS, 32'hffff_ffff, OKAY);
    ahb.write_reg(BLOCKS, 32'h0000_1234, OKAY);
    ahb.write_reg(13'h018, 32'hffff_ffff, OKAY);
    ahb.write_reg(13'h1000, 32'h0000_0001, ERROR);
    ahb.write_reg(ahb.table_addr(1, 1, 31, 7), 32'h0000_0001, ERROR);
    ahb.unselected_write(CTRL, 32'h0000_0503);
    ahb.expect_reg(CTRL, 32'h0000_0400);

    // Two CTRL writes at every spacing up to 15 hclk cycles, the first
    // turning the enable on and the second off again. Wherever the first
    // one's handshake stands, the clk copy must end with the second.
    for (int gap = 0; gap < 16; gap++) begin
      ahb.write_reg(CTRL, 32'h0000_0401, OKAY);
      repeat (gap) @(negedge hclk);
      ahb.write_reg(CTRL, 32'h0000_0400, OKAY);
      repeat (40) @(negedge hclk);
      ahb.read_reg(STATUS, value);
      if (value[0] !== 1'b0)
        fail($sformatf("STATUS enable is %b after two CTRL writes %0d cycles apart", value[0], gap));
    end

    // IDLE and BUSY get OKAY with no wait
    ahb.idle_transfer(2'b00, ready, resp_seen);
    if (!ready || resp_seen)
      fail("IDLE transfer was not answered with OKAY at once");
    ahb.idle_transfer(2'b01, ready, resp_seen);
    if (!ready || resp_seen)
      fail("BUSY transfer was not answered with OKAY at once");

    // A block while disabled is neither captured nor counted
    @(negedge clk);
    send_slots(0, 600);
    ahb.check_counts();

    // After a long idle with the gates closed, stray tap activity is
    // ignored and the next start-of-block is captured whole
    ahb.configure(32'h0000_0401);
    @(negedge clk);
    tap.idle(4000);
    tap.stray(int'(tap_ids[3]));
    tap.idle(300);
    send_slots(1, 700);
    ahb.wait_quiet();
    ahb.check_tables(0);
    ahb.check_counts();

    // A start-of-block during capture abandons the partial block
    @(negedge clk);
    tap.partial(int'(tap_ids[4]), 100);
    slot = 4;
    send_slots(4, 700);
    ahb.wait_quiet();
    ahb.check_tables(0);
    ahb.check_counts();

    // Disabled mid-window, then enabled with a new W and content. The open
    // window keeps its own and closes after 16 blocks with content 0. Each
    // change is the last of a burst of CTRL writes, which the clk copy
    // must end with.
    ahb.write_burst(CTRL, '{32'h0000_0403, 32'h0000_0a01, 32'h0000_0400, 32'h0000_0601, 32'h0000_0400}, 1);
    ahb.expect_reg(CTRL, 32'h0000_0400);
    ahb.wait_enable(1'b0);
    repeat (32) @(negedge hclk);
    @(negedge clk);
    send_slots(5, 700);
    ahb.check_counts();
    ahb.write_burst(CTRL, '{32'h0000_0601, 32'h0000_0400, 32'h0000_0a03, 32'h0000_0400, 32'h0000_0603}, 1);
    ahb.expect_reg(CTRL, 32'h0000_0603);
    ahb.wait_enable(1'b1);
    repeat (32) @(negedge hclk);
    @(negedge clk);
    send_slots(REGISTERS_WINDOW_END, BLOCK_PERIOD - CAPTURE_CYCLES);
    wait_link();
    ahb.wait_quiet();
    ahb.check_tables(0);
    ahb.check_counts();

    // With no handshake in flight, a CTRL write is sent in the hclk cycle
    // after its OKAY and crosses two synchronizer stages, so a start-of-block
    // eight clk cycles after the OKAY must see the new enable. The writes
    // fall at different phases of the two clocks.
    for (int phase = 0; phase < 8; phase++) begin
      int blocks_before;
      int blocks_after;
      ahb.configure(32'h0000_0602);
      repeat (phase) @(negedge hclk);
      ahb.read_counter(BLOCKS, blocks_before);
      ahb.write_reg(CTRL, 32'h0000_0603, OKAY);
      @(posedge hclk);
      repeat (CONFIG_CYCLES) @(negedge clk);
      slot = REGISTERS_WINDOW_END + 1 + phase;
      send_slots(slot, 0);
      ahb.wait_quiet();
      ahb.read_counter(BLOCKS, blocks_after);
      if (blocks_after != blocks_before + 1)
        fail($sformatf("start-of-block %0d clk cycles after a CTRL write's OKAY not captured (phase %0d)",
                       CONFIG_CYCLES, phase));
    end
    ahb.check_tables(0);
    ahb.check_counts();
  endtask

  // Sets 0 and 1 arrive, set 1 is held after two beats. Seven blocks into
  // window 2 a content change is still crossing and a table read waits
  // when a four-cycle compute reset cuts the block on the tap. The next
  // block starts in the first cycle after the reset, and the windows from
  // there must use the new content.
  localparam int COMPUTE_RESET_SLOT = 76;
  localparam int ANALYSIS_RESET_SLOT = 118;

  task automatic run_reset_compute();
    int detected;
    logic [31:0] value;
    int resp;
    int tries;
    int cut;
    int blocks;
    int dropped;
    int checked;
    logic [255:0] word_a;
    logic [255:0] word_b;

    ahb.configure(32'h0000_0401);
    link.ready_limit = 6;
    start_tap(slot_count - 1, 0);
    ahb.wait_windows(1, detected);
    ahb.check_tables(detected + closed_half_cycles(TAP_SPACING));
    ahb.wait_windows(2, detected);
    ahb.check_tables(slot_start(COMPUTE_RESET_SLOT) - 400);
    word_a = ahb.expected_word(1, 0, 30);
    word_b = ahb.expected_word(1, 1, 31);

    wait_slot(COMPUTE_RESET_SLOT, 40);
    if (link.received != 6 || cor_valid !== 1'b1)
      fail($sformatf("set 1 not held after two beats before the reset (%0d beats)", link.received));
    tap.reset_cycles = 4;
    ahb.write_reg(CTRL, 32'h0000_0403, OKAY);
    fork
      ahb.read(ahb.table_addr(0, 1, 30, 0), value, resp);
      begin
        @(posedge hclk iff htrans == 2'b10);
        repeat (2) @(posedge clk);
        tap.reset_request = 1'b1;
      end
    join
    $display("read in flight at the compute reset: %s", ahb.name(resp));
    if (resp == OKAY && value !== word_a[31:0])
      fail($sformatf("read cut by the compute reset returned %08h with OKAY, expected %08h", value, word_a[31:0]));
    else if (resp != OKAY && resp != ERROR)
      fail($sformatf("read cut by the compute reset got %s", ahb.name(resp)));

    // The first read after the reset may still see the clk domain in
    // reset, but an OKAY must carry the new address's data.
    while (tap.resets_done < 2)
      @(negedge hclk);
    tries = 0;
    do begin
      ahb.read(ahb.table_addr(1, 1, 31, 0), value, resp);
      tries++;
      if (resp == OKAY && value !== word_b[31:0])
        fail($sformatf("read after the compute reset returned %08h with OKAY, expected %08h", value, word_b[31:0]));
      else if (resp != OKAY && resp != ERROR)
        fail($sformatf("read after the compute reset got %s", ahb.name(resp)));
    end while (resp != OKAY && tries < 8);
    $display("first OKAY read after the compute reset on try %0d", tries);
    for (int offset = 1; offset < 8; offset++) begin
      ahb.read_reg(ahb.table_addr(1, 1, 31, offset), value);
      if (value !== word_b[32*offset +: 32])
        fail($sformatf("offset %0d after the compute reset reads %08h, expected %08h", offset, value,
                       word_b[32*offset +: 32]));
    end
    ahb.check_word(1, 0, 1, 30);
    link.ready_limit = 1 << 30;

    // The window after the reset closes. Five blocks into the next one, a
    // second compute reset falls in the analysis of a block, with merges
    // in flight, and the window after it must start clean.
    ahb.wait_windows(1, detected);
    ahb.check_tables(slot_start(ANALYSIS_RESET_SLOT, COMPUTE_RESET_SLOT + 1) - 400);
    wait_slot(ANALYSIS_RESET_SLOT, ANALYSIS_CYCLES / 2);
    tap.reset_request = 1'b1;

    wait_end();
    ahb.check_tables(0);
    ahb.check_counts();

    // Four-cycle compute resets with the tap quiet, each starting a
    // different number of clk cycles after a table read's address phase.
    // Half 0 holds the last window.
    cut = 0;
    for (int offset = 0; offset < 16; offset++) begin
      fork
        ahb.read(ahb.table_addr(0, 0, offset, 0), value, resp);
        begin
          @(posedge hclk iff htrans == 2'b10);
          repeat (offset) @(posedge clk);
          @(negedge clk);
          tap.hold_reset(4);
        end
      join
      word_a = ahb.expected_word(3, 0, offset);
      cut += (resp == ERROR);
      if (resp == OKAY && value !== word_a[31:0])
        fail($sformatf("read %0d cycles before a compute reset returned %08h with OKAY, expected %08h", offset,
                       value, word_a[31:0]));
      tries = 0;
      do begin
        ahb.read(ahb.table_addr(1, 0, 31 - offset, 0), value, resp);
        tries++;
      end while (resp == ERROR && tries < 8);
      word_b = ahb.expected_word(3, 1, 31 - offset);
      if (resp != OKAY || value !== word_b[31:0])
        fail($sformatf("read after a compute reset %0d cycles into the previous one got %s %08h, expected %08h",
                       offset, ahb.name(resp), value, word_b[31:0]));
    end
    $display("compute reset sweep: %0d of 16 reads ended with ERROR", cut);
    ahb.check_counts();

    // CTRL writes that turn the enable on and end while rst_n is low. A
    // request that crossed before the clk side left reset belongs to a
    // handshake that the reset ended, so it is not served and the enable
    // arrives only with the fabric side's new request. A start-of-block in
    // the second cycle after such a reset must be ignored. The request
    // follows the OKAY by one hclk cycle, and a reset that ends earlier
    // than two clk cycles after that is not judged.
    checked = 0;
    for (int trial = 0; trial < 8; trial++) begin
      realtime okay_time;
      realtime leave_time;
      ahb.configure(32'h0000_0402);
      fork
        ahb.write_reg(CTRL, 32'h0000_0403, OKAY);
        begin
          @(posedge hclk iff htrans == 2'b10);
          @(posedge hclk);
          okay_time = $realtime + 2.5;
          repeat (2 - trial % 2) @(negedge clk);
          tap.hold_reset(6 + (trial + 1) / 2);
          tap.idle(1);
          leave_time = clk_rise;
          tap.send(int'(tap_ids[1]));
        end
      join
      repeat (100) @(negedge hclk);
      ahb.read_counter(BLOCKS, blocks);
      ahb.read_counter(DROPPED_BLOCKS, dropped);
      if (leave_time - okay_time > 2.5 + 2 * clk_period) begin
        checked++;
        if (blocks != 0 || dropped != 0)
          fail($sformatf("compute reset %.3f ns after a CTRL write's OKAY: %0d blocks captured, %0d dropped",
                         leave_time - okay_time, blocks, dropped));
      end
      ahb.wait_enable(1'b1);
    end
    $display("CTRL writes cut by a compute reset: %0d of 8 judged", checked);
    if (checked == 0)
      fail("no compute reset ended after the CTRL write's request had crossed");
    ahb.check_counts();
  endtask

  // Seven blocks into window 2 a fabric reset cuts a table read, and CTRL
  // is written in the first hclk cycle after it. The tap pauses and
  // resumes. Window 2 keeps W = 4 and content 0, window 3 takes the new
  // W = 5 and content 1. A second fabric reset three blocks into window 4
  // is not followed by a write, so capture stops.
  localparam int FABRIC_RESET_SLOT = 76;
  localparam int FABRIC_PAUSE = 1500;
  localparam int SECOND_RESET_SLOT = 163;
  localparam int FABRIC_SLOTS = 173;             // slots before the resets against a start-of-block

  task automatic run_reset_fabric();
    int detected;
    logic [31:0] value;
    int resp;
    int waits;
    int cut;
    logic [255:0] word_a;
    logic [255:0] word_b;

    ahb.configure(32'h0000_0401);
    tap_done = 1'b0;
    fork
      begin
        @(negedge clk);
        send_slots(FABRIC_RESET_SLOT, 0);
        tap.idle(FABRIC_PAUSE);
        send_slots(FABRIC_SLOTS - 1, 0);
        tap_done = 1'b1;
      end
    join_none
    ahb.wait_windows(1, detected);
    ahb.check_tables(detected + closed_half_cycles(TAP_SPACING));
    ahb.wait_windows(2, detected);
    ahb.check_tables(slot_start(FABRIC_RESET_SLOT) - 400);
    word_a = ahb.expected_word(1, 0, 30);

    wait_slot(FABRIC_RESET_SLOT, 40);
    fabric_reset_during(ahb.table_addr(0, 1, 30, 0), value, resp);
    $display("read in flight at the fabric reset: %s", ahb.name(resp));
    if (resp == OKAY && value !== word_a[31:0])
      fail($sformatf("read cut by the fabric reset returned %08h with OKAY, expected %08h", value, word_a[31:0]));
    else if (resp == ERROR)
      fail("read cut by the fabric reset ended with ERROR instead of ending with the reset");

    // CTRL write in the first hclk cycle after the reset
    hresetn = 1'b1;
    ahb.address(CTRL, 1'b1, 3'b010);
    ahb.data(32'h0000_0503, value, resp, waits);
    expect_response("CTRL write in the first cycle after the fabric reset", resp, OKAY);
    if (waits != 1)
      fail($sformatf("CTRL write in the first cycle after the fabric reset took %0d wait cycles", waits));
    ahb.expect_reg(CTRL, 32'h0000_0503);
    ahb.check_word(1, 1, 1, 31);
    ahb.wait_enable(1'b1);
    repeat (32) @(negedge hclk);
    if (slot != FABRIC_RESET_SLOT + 1 || tap.current_beat >= 0)
      fail("the tap resumed before the configuration was back");

    ahb.wait_windows(3, detected);
    ahb.check_tables(0);

    // Second fabric reset during a STATUS read, then a read in the first
    // cycle after it
    wait_slot(SECOND_RESET_SLOT, 40);
    fabric_reset_during(STATUS, value, resp);
    if (resp == ERROR)
      fail("STATUS read cut by the fabric reset ended with ERROR");
    hresetn = 1'b1;
    ahb.address(CTRL, 1'b0, 3'b010);
    ahb.data('0, value, resp, waits);
    if (resp != OKAY || value !== 32'h0000_0400 || waits != 0)
      fail($sformatf("CTRL read in the first cycle after the fabric reset got %s %08h after %0d waits",
                     ahb.name(resp), value, waits));
    ahb.wait_enable(1'b0);

    wait_end();
    ahb.check_tables(0);
    ahb.check_counts();

    // Fabric resets each starting a different number of hclk cycles after
    // a table read's address phase, and lasting four to six cycles. The
    // next read starts in the first cycle after the reset. Half 1 holds
    // window 3.
    cut = 0;
    for (int offset = 0; offset < 24; offset++) begin
      fork
        ahb.read(ahb.table_addr(0, 1, offset, 0), value, resp);
        begin
          @(posedge hclk iff htrans == 2'b10);
          repeat (offset % 8) @(posedge hclk);
          @(negedge hclk);
          hresetn = 1'b0;
          repeat (4 + offset / 8) @(negedge hclk);
        end
      join
      word_a = ahb.expected_word(3, 0, offset % 32);
      cut += (resp == ABORTED);
      if (resp == OKAY && value !== word_a[31:0] || resp == ERROR)
        fail($sformatf("read %0d cycles before a fabric reset got %s %08h, expected %08h", offset % 8,
                       ahb.name(resp), value, word_a[31:0]));
      hresetn = 1'b1;
      ahb.address(ahb.table_addr(1, 1, 31 - offset % 32, 0), 1'b0, 3'b010);
      ahb.data('0, value, resp, waits);
      word_b = ahb.expected_word(3, 1, 31 - offset % 32);
      if (resp != OKAY || value !== word_b[31:0])
        fail($sformatf("read in the first cycle after a fabric reset got %s %08h, expected %08h", ahb.name(resp),
                       value, word_b[31:0]));
      ahb.check_word(3, 1, 1, 31 - offset % 32);
    end
    $display("fabric reset sweep: %0d of 24 reads ended by the reset", cut);
    ahb.check_counts();

    // The clk copy is reset at the fourth clk edge after the hclk edge that
    // samples hresetn low: the registered fabric reset, two synchronizer
    // stages, then the registered copy that opens the copy's clock gate. A
    // start-of-block that reaches the tap register at the third edge is
    // captured and one at the fourth is not. The hclk edge is kept 50 ps
    // away from every clk edge, so that the count of edges is exact.
    for (int trial = 0; trial < 6; trial++) begin
      int blocks_before;
      int blocks_after;
      ahb.configure(32'h0000_0401);
      ahb.read_counter(BLOCKS, blocks_before);
      do
        @(negedge hclk);
      while (!apart_from_clk($realtime + 1.25));
      hresetn = 1'b0;
      fork
        begin
          repeat (4) @(negedge hclk);
          hresetn = 1'b1;
        end
        begin
          @(posedge hclk);
          repeat (2 + trial % 2) @(posedge clk);
          @(negedge clk);
          slot = FABRIC_SLOTS + trial;
          send_slots(slot, 0);
        end
      join
      ahb.wait_quiet();
      ahb.read_counter(BLOCKS, blocks_after);
      if (blocks_after != blocks_before + 1 - trial % 2)
        fail($sformatf("start-of-block at clk edge %0d after a fabric reset: %0d blocks captured, expected %0d",
                       3 + trial % 2, blocks_after - blocks_before, 1 - trial % 2));
    end
    ahb.check_counts();
  endtask

  // cor_ready stays low across the closes of windows 0 and 1, so set 0 is
  // held and set 1 is dropped. Then a compute reset during idle clears
  // every counter, and one more block is captured.
  task automatic run_stall();
    int detected;
    int dropped;
    int begin_cycle;
    ahb.configure(32'h0000_0401);
    link.ready_limit = 0;
    start_tap(slot_count - 2, 0);
    ahb.wait_windows(1, detected);
    ahb.check_tables(detected + closed_half_cycles(TAP_SPACING));
    ahb.wait_windows(2, detected);
    ahb.check_tables(detected + 5000);
    begin_cycle = cycle;
    do begin
      ahb.read_counter(DROPPED_SETS, dropped);
    end while (dropped == 0 && cycle - begin_cycle < 6000);
    if (dropped != 1 || link.received != 0)
      fail($sformatf("before release: %0d sets dropped, %0d beats taken", dropped, link.received));
    $display("cor_valid held for %0d cycles", link.stalled_cycles);
    link.ready_limit = 1 << 30;
    wait_end();
    ahb.check_tables(0);
    ahb.check_counts();

    // The fabric side sees the compute reset end one to three hclk cycles
    // late, and a read in that time may get ERROR.
    @(negedge clk);
    tap.hold_reset(4);
    repeat (4) @(negedge hclk);
    ahb.check_counts();

    @(negedge clk);
    tap.idle(100);
    send_slots(slot_count - 1, 700);
    ahb.wait_quiet();
    ahb.check_tables(0);
    ahb.check_counts();
  endtask

  // Two W = 7 windows of loud blocks, at content 0 and 1, reach the high
  // bits of every sum and of the block count. Six W = 4 windows follow back
  // to back: one-sided blocks with silent subbands (content 1), mirrored
  // blocks that put the gain and phase estimates at both limits and between
  // them, leaning training blocks (content 1), and silent blocks whose sums
  // are all zero. Each content change is written during the window before,
  // so it is taken while the solver works on that window.
  task automatic write_content_between(input logic [31:0] value, input int first_slot, input int last_slot);
    if (slot < first_slot || slot > last_slot)
      fail($sformatf("CTRL %08h written at slot %0d, outside slots %0d to %0d", value, slot, first_slot, last_slot));
    ahb.write_reg(CTRL, value, OKAY);
  endtask

  localparam int EXTREMES_SPACING = 2 * CAPTURE_CYCLES;   // a block every 512 cycles, not at full rate
  localparam int EXTREMES_SLOTS = 352;                    // slots before the windows at full rate

  task automatic run_extremes();
    int detected;
    ahb.configure(32'h0000_0701);
    start_tap(255, EXTREMES_SPACING - CAPTURE_CYCLES);
    wait_slot(2, 0);
    ahb.write_reg(CTRL, 32'h0000_0703, OKAY);
    ahb.wait_windows(1, detected);
    ahb.check_tables(0);
    wait_end(8);
    ahb.check_tables(0);
    ahb.check_counts();

    ahb.configure(32'h0000_0403);
    start_tap(EXTREMES_SLOTS - 1, EXTREMES_SPACING - CAPTURE_CYCLES);
    wait_slot(258, 0);
    write_content_between(32'h0000_0401, 257, 270);
    ahb.wait_windows(3, detected);
    ahb.check_tables(detected + closed_half_cycles(EXTREMES_SPACING));
    ahb.wait_windows(4, detected);
    ahb.check_tables(detected + closed_half_cycles(EXTREMES_SPACING));
    ahb.wait_windows(5, detected);
    ahb.check_tables(detected + 6000);
    write_content_between(32'h0000_0403, 305, 318);
    ahb.wait_windows(6, detected);
    ahb.check_tables(detected + 6000);
    write_content_between(32'h0000_0401, 321, 334);
    ahb.wait_windows(7, detected);
    ahb.check_tables(0);
    wait_end(32);
    ahb.check_tables(0);
    ahb.check_counts();

    // Windows 8 to 63 at full rate take the sequence number to 64
    start_tap(slot_count - 1, BLOCK_PERIOD - CAPTURE_CYCLES);
    wait_end();
    ahb.check_tables(0);
    ahb.check_counts();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("run %s, clk period %.3f ns", test, clk_period);
    load_vectors();
    start();
    start_cycle = cycle;
    case (test)
      "workload": run_workload();
      "quarter": run_quarter();
      "idle": run_idle();
      "registers": run_registers();
      "recovery_skew": run_recovery();
      "recovery_gain": run_recovery();
      "reset_compute": run_reset_compute();
      "reset_fabric": run_reset_fabric();
      "stall": run_stall();
      "extremes": run_extremes();
      default: fail("unknown test name");
    endcase
    conclude();
  end

  task automatic conclude();
    int total;
    if (!ahb.all_used())
      fail($sformatf("table checkpoints %0d of %0d and count checkpoints %0d of %0d used", ahb.table_checkpoint,
                     ahb.table_checkpoints, ahb.count_checkpoint, ahb.count_checkpoints));
    if (!link.done())
      fail($sformatf("%0d of %0d correction beats received", link.received, link.expected_count));
    total = errors + ahb.errors + link.errors;
    $display("%0d clk cycles, %0d table words, %0d correction beats, %0d AHB transfers (longest wait %0d)",
             cycle - start_cycle, ahb.words_compared, link.received, ahb.transfers, ahb.longest_wait);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // WATCHDOG
  // Ends the run early once the errors pile up, which also bounds the time
  // that a broken design spends in each run.
  always @(negedge clk)
    if (errors + ahb.errors + link.errors > 40) begin
      $display("stopping after %0d errors", errors + ahb.errors + link.errors);
      conclude();
    end

  // The extremes run takes about 500 us
  initial begin
    string name;
    realtime limit;
    limit = 400000;
    if ($value$plusargs("test=%s", name) && name == "extremes")
      limit = 800000;
    #(limit);
    $display("BENCH FAIL: watchdog at %.1f ns, cycle %0d", $realtime, cycle);
    $finish;
  end

endmodule
