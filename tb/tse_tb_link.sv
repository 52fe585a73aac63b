`timescale 1ns/1ps

module tse_tb_link #(
  parameter int BEAT_LIMIT = 256
) (
  input  logic        clk,
  input  int          cycle,
  input  logic        rst_n,
  input  logic        cor_valid,
  input  logic [63:0] cor_data,
  output logic        cor_ready
);

  // Entry 0 holds the beat count
  logic [63:0] expected [0:BEAT_LIMIT];
  int expected_count = -1;
  int received = 0;
  int errors = 0;
  int stalled_cycles = 0;

  // cor_ready control: beats accepted before it is held low, and an
  // optional pseudo-random pattern on top of that
  int ready_limit = 1 << 30;
  bit ready_pattern = 1'b0;
  logic [15:0] lfsr = 16'hace1;

  logic [1:0] rst_history = 2'b00;        // rst_n at the last two rising edges
  bit seen_reset = 1'b0;
  logic pending_valid = 1'b0;
  logic pending_ready = 1'b0;
  logic [63:0] pending_data = '0;

  initial cor_ready = 1'b0;

  task automatic load(input string file, output int count);
    for (int i = 0; i <= BEAT_LIMIT; i++)
      expected[i] = 64'hdead_dead_dead_dead;
    $readmemh(file, expected);
    count = -1;
    if (expected[0] <= BEAT_LIMIT && (expected[0] == 0 || expected[expected[0]] != 64'hdead_dead_dead_dead))
      count = int'(expected[0]);
    expected_count = count;
    received = 0;
  endtask

  function automatic string fields(input logic [63:0] beat);
    return $sformatf("lane %0d seq %0d skew %0d gain %0d phase %0d", beat[63:62], beat[61:54],
                     $signed(beat[53:36]), $signed(beat[35:18]), $signed(beat[17:0]));
  endfunction

  always @(posedge clk) begin
    rst_history <= {rst_history[0], rst_n};
    if (!rst_n)
      seen_reset <= 1'b1;
  end

  // LINK CHECKS
  // At each falling edge: account for the transfer at the last rising edge,
  // check the outputs that edge produced, then drive cor_ready for the next.
  always @(negedge clk) begin
    bit transfer;
    transfer = pending_valid && pending_ready;

    if (transfer) begin
      if (received >= expected_count) begin
        $display("ERROR %.1f ns cycle %0d link: unexpected beat %0d (%016h, %s)", $realtime, cycle,
                 received, pending_data, fields(pending_data));
        errors++;
      end else if (pending_data !== expected[1 + received]) begin
        $display("ERROR %.1f ns cycle %0d link: beat %0d is %016h (%s), expected %016h (%s)", $realtime, cycle,
                 received, pending_data, fields(pending_data), expected[1 + received], fields(expected[1 + received]));
        errors++;
      end
      received++;
    end

    if (seen_reset) begin
      if ((!rst_history[0] || !rst_history[1]) && cor_valid !== 1'b0) begin
        $display("ERROR %.1f ns cycle %0d link: cor_valid is %b in reset or the cycle after it", $realtime, cycle, cor_valid);
        errors++;
      end
      if (rst_history[1] && $isunknown(cor_valid)) begin
        $display("ERROR %.1f ns cycle %0d link: cor_valid unknown after reset", $realtime, cycle);
        errors++;
      end
      if (pending_valid && !pending_ready && rst_history[0]) begin
        stalled_cycles++;
        if (cor_valid !== 1'b1 || cor_data !== pending_data) begin
          $display("ERROR %.1f ns cycle %0d link: beat changed while stalled, %b %016h after %016h", $realtime, cycle,
                   cor_valid, cor_data, pending_data);
          errors++;
        end
      end
    end

    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    cor_ready <= (received < ready_limit) && (!ready_pattern || lfsr[0] || lfsr[5]);
    pending_valid <= cor_valid === 1'b1;
    pending_ready <= (received < ready_limit) && (!ready_pattern || lfsr[0] || lfsr[5]);
    pending_data <= cor_data;
  end

  function automatic bit done();
    return received == expected_count;
  endfunction

endmodule
