// AHB-Lite master for the unit benches, driving the signals of the includer.

typedef struct {
    bit          write;
    logic [12:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
} transfer_t;

typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          waits;
    longint      start_clk;     // clk cycle of the address phase
    longint      end_clk;       // clk cycle of completion
} response_t;

longint clk_cycles = 0;
int     max_waits = 0;

always @(posedge clk) clk_cycles <= clk_cycles + 1;

function automatic transfer_t word_read(input logic [12:0] addr);
    return '{write: 1'b0, addr: addr, size: 3'b010, wdata: 32'd0};
endfunction

function automatic transfer_t word_write(input logic [12:0] addr, input logic [31:0] wdata);
    return '{write: 1'b1, addr: addr, size: 3'b010, wdata: wdata};
endfunction

task automatic drive_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr  = 13'd0;
    hsize  = 3'b010;
endtask

task automatic drive_address(input transfer_t xfer);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = xfer.write;
    haddr  = xfer.addr;
    hsize  = xfer.size;
endtask

// Runs a list of transfers back to back, address phases overlapping data
// phases. A fabric reset ends the list and marks what was left as aborted.
task automatic ahb_run(input transfer_t list[$], output response_t results[$]);
    int          issue;
    int          data;
    int          waits;
    longint      start_clk;
    logic        ready;
    logic        resp;
    logic [31:0] rdata;

    results = {};
    issue = 0;
    data = -1;
    waits = 0;
    start_clk = 0;
    @(posedge hclk);
    #1;
    drive_address(list[0]);
    while (data >= 0 || issue < list.size()) begin
        @(negedge hclk);
        ready = hreadyout;
        resp  = hresp;
        rdata = hrdata;
        @(posedge hclk);
        if (!hresetn) begin
            while (results.size() < list.size())
                results.push_back('{rdata: 32'd0, error: 1'b0, aborted: 1'b1, waits: 0,
                                    start_clk: 0, end_clk: clk_cycles});
            #1;
            drive_idle();
            return;
        end
        if (ready) begin
            if (data >= 0) begin
                results.push_back('{rdata: rdata, error: resp, aborted: 1'b0, waits: waits,
                                    start_clk: start_clk, end_clk: clk_cycles});
                if (waits > max_waits)
                    max_waits = waits;
            end
            waits = 0;
            if (issue < list.size()) begin
                data = issue;
                issue++;
                start_clk = clk_cycles;
            end else begin
                data = -1;
            end
            #1;
            if (data >= 0)
                hwdata = list[data].wdata;
            if (issue < list.size())
                drive_address(list[issue]);
            else
                drive_idle();
        end else begin
            waits++;
        end
    end
endtask

task automatic ahb_one(input transfer_t xfer, output response_t result);
    transfer_t list[$];
    response_t results[$];
    list = '{xfer};
    ahb_run(list, results);
    result = results[0];
endtask

// AHB-Lite ERROR is two cycles, the first with hreadyout low.
logic error_first_seen = 1'b0;

always @(posedge hclk) begin
    if (hresetn) begin
        if (error_first_seen && !(hresp && hreadyout))
            $error("ERROR response without its second cycle");
        if (hresp && !hreadyout && error_first_seen)
            $error("ERROR response longer than two cycles");
    end
    error_first_seen <= hresetn && hresp && !hreadyout;
end
