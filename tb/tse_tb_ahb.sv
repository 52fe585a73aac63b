`timescale 1ns/1ps

module tse_tb_ahb #(
  parameter int CHECKPOINT_LIMIT = 32
) (
  input  logic        hclk,
  input  int          cycle,
  input  logic        hresetn,
  output logic        hsel,
  output logic [12:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;                // ended by hresetn
  localparam int TIMEOUT = 3;

  localparam int WAIT_LIMIT = 16;            // hclk cycles for a clk-domain read
  localparam int HANG_LIMIT = 200;

  localparam logic [12:0] CTRL = 13'h000;
  localparam logic [12:0] STATUS = 13'h004;
  localparam logic [12:0] BLOCKS = 13'h008;
  localparam logic [12:0] DROPPED_BLOCKS = 13'h00c;
  localparam logic [12:0] WINDOWS = 13'h010;
  localparam logic [12:0] DROPPED_SETS = 13'h014;
  localparam logic [31:0] ANY = 32'hffff_ffff;

  int errors = 0;
  int transfers = 0;
  int longest_wait = 0;
  int last_waits = 0;
  logic hresetn_sampled = 1'b0;
  bit seen_reset = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
  end

  always @(posedge hclk) begin
    hresetn_sampled <= hresetn;
    if (!hresetn)
      seen_reset <= 1'b1;
  end

  // BUS CHECKS
  // Sampled at the falling edge, where the slave outputs are settled.
  always @(negedge hclk) begin
    if (seen_reset && hresetn_sampled && $isunknown({hreadyout, hresp})) begin
      $display("ERROR %.1f ns ahb: hreadyout or hresp unknown after reset", $realtime);
      errors++;
    end
  end

  function automatic string name(input int code);
    case (code)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORTED: return "ABORTED";
      default: return "TIMEOUT";
    endcase
  endfunction

  // ADDRESS PHASE
  // Drives the address phase in the current falling edge, so that the next
  // rising edge samples it. Callers start at a falling edge of hclk.
  task automatic address(input logic [12:0] addr, input bit write, input logic [2:0] size);
    hsel <= 1'b1;
    haddr <= addr;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
  endtask

  // DATA PHASE
  // hwdata follows the rising edge that takes the address phase by 0.1 ns,
  // as from a real master, because the slave may answer a CTRL write from
  // hwdata within the cycle. Returns at the falling edge before the rising
  // edge that ends the transfer.
  task automatic data(input logic [31:0] wdata, output logic [31:0] rdata, output int resp, output int waits);
    bit error_first;
    error_first = 1'b0;
    waits = 0;
    resp = TIMEOUT;
    rdata = 'x;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    @(negedge hclk);
    forever begin
      if (!hresetn_sampled) begin
        resp = ABORTED;
        break;
      end
      if (hreadyout) begin
        rdata = hrdata;
        resp = hresp ? ERROR : OKAY;
        if (hresp && !error_first) begin
          $display("ERROR %.1f ns ahb: ERROR response without its first cycle (haddr 0x%03h)", $realtime, haddr);
          errors++;
        end
        break;
      end
      if (hresp)
        error_first = 1'b1;
      else if (error_first) begin
        $display("ERROR %.1f ns ahb: hresp fell inside an ERROR response", $realtime);
        errors++;
      end
      waits++;
      if (waits > HANG_LIMIT)
        break;
      @(negedge hclk);
    end
    if (resp == OKAY && waits > WAIT_LIMIT || resp == ERROR && waits > WAIT_LIMIT + 1) begin
      $display("ERROR %.1f ns ahb: %0d wait cycles at haddr 0x%03h, limit %0d", $realtime, waits, haddr, WAIT_LIMIT);
      errors++;
    end
    if (resp == TIMEOUT) begin
      $display("ERROR %.1f ns ahb: no response after %0d cycles at haddr 0x%03h", $realtime, waits, haddr);
      errors++;
    end
    if (waits > longest_wait)
      longest_wait = waits;
    last_waits = waits;
    transfers++;
  endtask

  // SINGLE TRANSFERS
  task automatic read(input logic [12:0] addr, output logic [31:0] rdata, output int resp);
    int waits;
    @(negedge hclk);
    address(addr, 1'b0, 3'b010);
    data('0, rdata, resp, waits);
    if (resp == OKAY && $isunknown(rdata)) begin
      $display("ERROR %.1f ns ahb: read of 0x%03h returned unknown bits %08h", $realtime, addr, rdata);
      errors++;
    end
  endtask

  task automatic write(input logic [12:0] addr, input logic [31:0] wdata, output int resp);
    logic [31:0] rdata;
    int waits;
    @(negedge hclk);
    address(addr, 1'b1, 3'b010);
    data(wdata, rdata, resp, waits);
  endtask

  task automatic write_sized(input logic [12:0] addr, input logic [2:0] size, input logic [31:0] wdata, output int resp);
    logic [31:0] rdata;
    int waits;
    @(negedge hclk);
    address(addr, 1'b1, size);
    data(wdata, rdata, resp, waits);
  endtask

  task automatic read_sized(input logic [12:0] addr, input logic [2:0] size, output logic [31:0] rdata, output int resp);
    int waits;
    @(negedge hclk);
    address(addr, 1'b0, size);
    data('0, rdata, resp, waits);
  endtask

  // Writes that follow each other with no idle cycle, each address phase in
  // the data phase of the one before and held through its wait states.
  // Every transfer must end with OKAY after the given number of waits.
  task automatic write_burst(input logic [12:0] addr, input logic [31:0] values [$], input int expected_waits);
    int present;
    int current;
    int waits;
    present = 0;
    current = -1;
    waits = 0;
    @(negedge hclk);
    while (present < values.size() || current >= 0) begin
      if (present < values.size())
        address(addr, 1'b1, 3'b010);
      else begin
        hsel <= 1'b0;
        htrans <= 2'b00;
        hwrite <= 1'b0;
      end
      if (hreadyout === 1'b1) begin
        if (current >= 0 && (hresp !== 1'b0 || waits != expected_waits)) begin
          $display("ERROR %.1f ns ahb: write %0d of a burst to 0x%03h ended with hresp %b after %0d waits", $realtime,
                   current, addr, hresp, waits);
          errors++;
        end
        if (current >= 0)
          transfers++;
        current = present < values.size() ? present : -1;
        present += (present < values.size());
        waits = 0;
        @(posedge hclk);
        #0.1;
        if (current >= 0)
          hwdata = values[current];
      end else
        waits++;
      @(negedge hclk);
    end
  endtask

  // Drives one IDLE or BUSY cycle with hsel high and returns the response
  // seen in the cycle after it.
  task automatic idle_transfer(input logic [1:0] trans, output bit ready, output bit resp_seen);
    @(negedge hclk);
    hsel <= 1'b1;
    haddr <= 13'h000;
    htrans <= trans;
    hwrite <= 1'b1;
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    ready = hreadyout;
    resp_seen = hresp;
  endtask

  // A NONSEQ transfer with hsel low belongs to another slave.
  task automatic unselected_write(input logic [12:0] addr, input logic [31:0] wdata);
    @(negedge hclk);
    hsel <= 1'b0;
    haddr <= addr;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    @(negedge hclk);
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= wdata;
    @(negedge hclk);
  endtask

  // EXPECTED TABLES AND COUNTS
  // Entry 0 of each file is its count, so a missing file reads as empty.
  logic [255:0] tables [0:CHECKPOINT_LIMIT*65];
  logic [31:0]  counts [0:CHECKPOINT_LIMIT*6];
  int table_checkpoints = 0;
  int count_checkpoints = 0;
  int table_checkpoint = 0;
  int count_checkpoint = 0;
  int words_compared = 0;

  task automatic fail(input string message);
    $display("ERROR %.1f ns cycle %0d: %s", $realtime, cycle, message);
    errors++;
  endtask

  task automatic load(input string prefix);
    for (int i = 0; i <= CHECKPOINT_LIMIT * 65; i++)
      tables[i] = '1;
    $readmemh({prefix, "_tables.hex"}, tables);
    if (tables[0] <= CHECKPOINT_LIMIT && (tables[0] == 0 || tables[tables[0]*65] != '1))
      table_checkpoints = int'(tables[0]);
    else
      fail({prefix, "_tables.hex is missing or short"});

    for (int i = 0; i <= CHECKPOINT_LIMIT * 6; i++)
      counts[i] = 32'hdead_dead;
    $readmemh({prefix, "_counts.hex"}, counts);
    if (counts[0] <= CHECKPOINT_LIMIT && (counts[0] == 0 || counts[counts[0]*6] != 32'hdead_dead))
      count_checkpoints = int'(counts[0]);
    else
      fail({prefix, "_counts.hex is missing or short"});
  endtask

  function automatic bit all_used();
    return table_checkpoint == table_checkpoints && count_checkpoint == count_checkpoints;
  endfunction

  // REGISTERS
  // A CTRL write takes one wait state, and a CTRL read or an access to an
  // unmapped register none. Other accesses wait for the clk domain.
  function automatic bit wait_ok(input logic [12:0] addr, input bit write_access, input int waits);
    if (addr[12] || addr[11:0] inside {12'h004, 12'h008, 12'h00c, 12'h010, 12'h014})
      return 1'b1;
    if (addr[11:0] == 12'h000 && write_access)
      return waits == 1;
    return waits == 0;
  endfunction

  task automatic write_reg(input logic [12:0] addr, input logic [31:0] value, input int expected);
    int resp;
    write(addr, value, resp);
    if (resp != expected)
      fail($sformatf("write of %08h to 0x%03h got %s, expected %s", value, addr, name(resp), name(expected)));
    else if (resp == OKAY && !wait_ok(addr, 1'b1, last_waits))
      fail($sformatf("write of %08h to 0x%03h took %0d wait cycles", value, addr, last_waits));
  endtask

  task automatic read_reg(input logic [12:0] addr, output logic [31:0] value);
    int resp;
    read(addr, value, resp);
    if (resp != OKAY)
      fail($sformatf("read of 0x%03h got %s", addr, name(resp)));
  endtask

  task automatic expect_reg(input logic [12:0] addr, input logic [31:0] value);
    logic [31:0] got;
    int resp;
    read(addr, got, resp);
    if (resp != OKAY)
      fail($sformatf("read of 0x%03h got %s", addr, name(resp)));
    else if (got !== value)
      fail($sformatf("0x%03h reads %08h, expected %08h", addr, got, value));
    else if (!wait_ok(addr, 1'b0, last_waits))
      fail($sformatf("read of 0x%03h took %0d wait cycles", addr, last_waits));
  endtask

  task automatic read_counter(input logic [12:0] addr, output int value);
    logic [31:0] word;
    read_reg(addr, word);
    value = int'(word[15:0]);
  endtask

  // Polls STATUS until its enable bit, the clk copy, equals the value
  task automatic wait_enable(input bit value);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(STATUS, status);
      polls++;
    end while (status[0] !== value && polls < 20);
    if (status[0] !== value)
      fail($sformatf("STATUS enable stays %b", status[0]));
  endtask

  // Writes CTRL and waits until the clk copy shows the new enable. W and
  // content travel in the same transfer, so a further 32 hclk cycles cover
  // the case where the enable did not change.
  task automatic configure(input logic [31:0] value);
    write_reg(CTRL, value, OKAY);
    expect_reg(CTRL, value);
    wait_enable(value[0]);
    repeat (32) @(negedge hclk);
  endtask

  // TABLES
  function automatic logic [12:0] table_addr(input int table_index, input int half, input int subband, input int offset);
    return 13'h1000 | 13'(table_index << 11) | 13'(half << 10) | 13'(subband << 5) | 13'(offset << 2);
  endfunction

  function automatic logic [255:0] expected_word(input int checkpoint, input int table_index, input int subband);
    return tables[1 + checkpoint*65 + 1 + table_index*32 + subband];
  endfunction

  function automatic string word_difference(input logic [255:0] got, input logic [255:0] expected);
    string text;
    string names [6] = '{"C_re", "C_im", "P_pos", "P_neg", "M_pos", "M_neg"};
    int low [6] = '{0, 40, 80, 120, 160, 208};
    int width [6] = '{40, 40, 40, 40, 48, 48};
    text = "";
    for (int f = 0; f < 6; f++) begin
      logic [47:0] g;
      logic [47:0] e;
      g = 48'(got >> low[f]) & ((48'd1 << width[f]) - 1);
      e = 48'(expected >> low[f]) & ((48'd1 << width[f]) - 1);
      if (g !== e)
        text = {text, $sformatf(" %s %0h expected %0h", names[f], g, e)};
    end
    return text;
  endfunction

  task automatic read_word(input int table_index, input int half, input int subband, output logic [255:0] value, output bit ok);
    logic [31:0] part;
    int resp;
    ok = 1'b1;
    value = '0;
    for (int offset = 0; offset < 8; offset++) begin
      read(table_addr(table_index, half, subband, offset), part, resp);
      if (resp != OKAY) begin
        fail($sformatf("table %0d half %0d subband %0d offset %0d read got %s", table_index, half, subband, offset,
                       name(resp)));
        ok = 1'b0;
        return;
      end
      value[32*offset +: 32] = part;
    end
  endtask

  task automatic check_word(input int checkpoint, input int table_index, input int half, input int subband);
    logic [255:0] value;
    bit ok;
    read_word(table_index, half, subband, value, ok);
    if (ok && value !== expected_word(checkpoint, table_index, subband))
      fail($sformatf("table %s half %0d subband %0d:%s", table_index != 0 ? "Y" : "X", half, subband,
                     word_difference(value, expected_word(checkpoint, table_index, subband))));
  endtask

  // Compares the next checkpoint's half with the expected words, starting
  // at a different word each time so that partial checks cover the tables
  // between them. A deadline of 0 reads every word.
  task automatic check_tables(input int deadline);
    int half;
    int first;
    int compared;
    logic [255:0] header;
    if (table_checkpoint >= table_checkpoints) begin
      fail("no table checkpoint left in the vectors");
      return;
    end
    header = tables[1 + table_checkpoint*65];
    if (header[15:8] != 8'h5a) begin
      fail($sformatf("table checkpoint %0d has a bad header", table_checkpoint));
      table_checkpoint++;
      return;
    end
    half = int'(header[0]);
    first = (table_checkpoint * 23) % 64;
    compared = 0;
    for (int k = 0; k < 64; k++) begin
      int w;
      if (deadline > 0 && cycle > deadline)
        break;
      w = (first + k) % 64;
      check_word(table_checkpoint, w / 32, half, w % 32);
      compared++;
    end
    $display("tables %0d: half %0d, %0d of 64 words compared at cycle %0d", table_checkpoint, half, compared, cycle);
    words_compared += compared;
    table_checkpoint++;
  endtask

  // STATUS AND COUNTERS
  task automatic check_counts();
    int base;
    logic [12:0] addresses [4] = '{BLOCKS, DROPPED_BLOCKS, WINDOWS, DROPPED_SETS};
    string names [4] = '{"BLOCKS", "DROPPED_BLOCKS", "WINDOWS", "DROPPED_SETS"};
    logic [31:0] value;
    if (count_checkpoint >= count_checkpoints) begin
      fail("no count checkpoint left in the vectors");
      return;
    end
    base = 1 + count_checkpoint*6;
    read_reg(STATUS, value);
    if ((value & counts[base]) !== (counts[base + 1] & counts[base]))
      fail($sformatf("count checkpoint %0d: STATUS %08h, expected %08h under mask %08h", count_checkpoint, value,
                     counts[base + 1], counts[base]));
    for (int i = 0; i < 4; i++) begin
      read_reg(addresses[i], value);
      if (counts[base + 2 + i] != ANY && value !== counts[base + 2 + i])
        fail($sformatf("count checkpoint %0d: %s %0d, expected %0d", count_checkpoint, names[i], value,
                       counts[base + 2 + i]));
    end
    $display("counts %0d: checked at cycle %0d", count_checkpoint, cycle);
    count_checkpoint++;
  endtask

  // WAITING
  task automatic wait_windows(input int target, output int detected);
    int windows;
    int start;
    start = cycle;
    forever begin
      read_counter(WINDOWS, windows);
      if (windows >= target)
        break;
      if (cycle - start > 150000) begin
        fail($sformatf("WINDOWS stays %0d, waiting for %0d", windows, target));
        break;
      end
      repeat (4) @(negedge hclk);
    end
    detected = cycle;
  endtask

  // Waits until no block is in capture or analysis and the solver is idle
  task automatic wait_quiet();
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      read_reg(STATUS, status);
      if (status[4:2] == 3'b000)
        break;
      if (cycle - start > 20000) begin
        fail($sformatf("STATUS stays busy (%08h)", status));
        break;
      end
      repeat (8) @(negedge hclk);
    end
  endtask

endmodule
