`timescale 1ns/1ps

module tse_tb_tap #(
  parameter int BLOCK_LIMIT = 64
) (
  input  logic         clk,
  input  int           cycle,
  output logic         rst_n,
  output logic         tap_valid,
  output logic         tap_sob,
  output logic [255:0] tap_data
);

  // Entry 0 holds the block count, so a missing file shows as no blocks
  logic [255:0] beats [0:BLOCK_LIMIT*256];
  int block_count = 0;

  // Start-of-block record: clk cycle at whose rising edge tap_sob is sampled
  int sob_cycles[$];
  int sob_ids[$];
  int end_cycle = 0;              // cycle after the last beat sampled

  // Compute reset requested by the test, carried out at the next beat
  bit reset_request = 1'b0;
  int reset_cycles = 4;
  int resets_done = 0;

  // Progress of the block on the tap
  int current_id = -1;
  int current_beat = -1;

  initial begin
    rst_n = 1'b0;
    tap_valid = 1'b0;
    tap_sob = 1'b0;
    tap_data = '0;
  end

  function automatic logic [255:0] beat_of(input int id, input int beat);
    return beats[1 + id*256 + beat];
  endfunction

  // Returns the block count, or zero when the file is missing or short
  task automatic load(input string file, output int blocks);
    for (int i = 0; i <= BLOCK_LIMIT * 256; i++)
      beats[i] = {16{16'hdead}};
    $readmemh(file, beats);
    blocks = 0;
    if (beats[0] > 0 && beats[0] <= BLOCK_LIMIT && beats[beats[0]*256] != {16{16'hdead}})
      blocks = int'(beats[0]);
    block_count = blocks;
  endtask

  // Every task below starts and ends at a falling edge of clk. Values are
  // driven there and sampled by the design at the next rising edge.

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      tap_valid <= 1'b0;
      tap_sob <= 1'b0;
      tap_data <= '0;
      @(negedge clk);
    end
  endtask

  task automatic compute_reset(input int id, inout int beat);
    rst_n <= 1'b0;
    for (int i = 0; i < reset_cycles; i++) begin
      tap_valid <= 1'b1;
      tap_sob <= 1'b0;
      tap_data <= beat_of(id, beat % 256);
      beat++;
      @(negedge clk);
    end
    rst_n <= 1'b1;
    reset_request = 1'b0;
    resets_done++;
    current_beat = -1;
  endtask

  // Sends one block. A pending reset request cuts the block short and
  // returns at the falling edge where rst_n is released, so the caller's
  // next block starts in the first cycle after the reset.
  task automatic send(input int id);
    for (int beat = 0; beat < 256; beat++) begin
      if (reset_request && beat > 0) begin
        compute_reset(id, beat);
        return;
      end
      if (beat == 0) begin
        sob_cycles.push_back(cycle + 1);
        sob_ids.push_back(id);
      end
      current_id = id;
      current_beat = beat;
      tap_valid <= 1'b1;
      tap_sob <= (beat == 0);
      tap_data <= beat_of(id, beat);
      end_cycle = cycle + 2;
      @(negedge clk);
    end
    tap_valid <= 1'b0;
    tap_sob <= 1'b0;
    current_beat = -1;
  endtask

  // The first beats of a block only, so that the next block's
  // start-of-block can follow the last of them
  task automatic partial(input int id, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      if (beat == 0) begin
        sob_cycles.push_back(cycle + 1);
        sob_ids.push_back(id);
      end
      tap_valid <= 1'b1;
      tap_sob <= (beat == 0);
      tap_data <= beat_of(id, beat);
      end_cycle = cycle + 2;
      @(negedge clk);
    end
    tap_valid <= 1'b0;
    tap_sob <= 1'b0;
  endtask

  // Start-of-block with tap_valid low, then valid beats with no
  // start-of-block. Neither may start a capture.
  task automatic stray(input int id);
    tap_valid <= 1'b0;
    tap_sob <= 1'b1;
    tap_data <= beat_of(id, 0);
    @(negedge clk);
    for (int beat = 1; beat < 40; beat++) begin
      tap_valid <= 1'b1;
      tap_sob <= 1'b0;
      tap_data <= beat_of(id, beat);
      @(negedge clk);
    end
    tap_valid <= 1'b0;
    tap_data <= '0;
  endtask

  // Reset with the tap quiet
  task automatic hold_reset(input int cycles);
    rst_n <= 1'b0;
    idle(cycles);
    rst_n <= 1'b1;
    resets_done++;
  endtask

endmodule
