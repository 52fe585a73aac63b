// AHB-Lite slave and the CTRL register.
module tse_ahb (
    input  logic        hclk,
    input  logic        reg_clk,        // gated hclk
    input  logic        rst,

    input  logic        hsel,
    input  logic [12:0] haddr,
    // htrans[0] and the unassigned CTRL bits of hwdata are not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic        hready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    output logic        ctrl_enable,
    output logic        ctrl_content,
    output logic [4:0]  ctrl_w,
    output logic        ctrl_written,

    output logic        read_wait,
    output logic [12:2] read_addr,
    input  logic        read_done,
    input  logic        read_error,
    input  logic [31:0] read_data,

    output logic        active
);

    localparam logic [4:0] W_RESET = 5'd4;

    logic        ctrl_write_q;
    logic        read_wait_q;
    logic        error_first_q;
    logic        error_second_q;
    logic [12:2] addr_q;
    logic [31:0] hrdata_q;

    // ADDRESS PHASE DECODE
    logic accept;
    logic legal;
    logic is_table;
    logic is_ctrl;
    logic is_counter;
    logic bad;

    assign accept     = hsel & hready & htrans[1];
    assign legal      = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
    assign is_table   = haddr[12];
    assign is_ctrl    = ~haddr[12] & (haddr[11:2] == 10'd0);
    assign is_counter = ~haddr[12] & (haddr[11:2] >= 10'd1) & (haddr[11:2] <= 10'd5);
    assign bad        = ~legal | (is_table & hwrite);

    // W CHECK
    // A CTRL write takes one wait state, so that the W range check is
    // registered before it decides between OKAY and ERROR.
    logic [4:0] write_w;
    logic       w_bad;
    logic       check_bad;
    logic       write_ok;
    logic       ctrl_check_q;
    logic       w_bad_q;
    logic [6:0] ctrl_data_q;    // {W, content, enable}

    assign write_w   = hwdata[12:8];
    assign w_bad     = (write_w < 5'd4) | (write_w > 5'd16);
    assign check_bad = ctrl_check_q & w_bad_q;
    assign write_ok  = ctrl_check_q & ~w_bad_q;

    always_ff @(posedge reg_clk) begin
        if (ctrl_write_q) begin
            w_bad_q     <= w_bad;
            ctrl_data_q <= {write_w, hwdata[1:0]};
        end
    end

    // TRANSFER STATE
    logic read_error_now;

    assign read_error_now = read_wait_q & read_done & read_error;

    always_ff @(posedge hclk) begin
        if (rst) begin
            ctrl_write_q   <= 1'b0;
            ctrl_check_q   <= 1'b0;
            read_wait_q    <= 1'b0;
            error_first_q  <= 1'b0;
            error_second_q <= 1'b0;
        end else begin
            ctrl_write_q   <= accept & ~bad & is_ctrl & hwrite;
            ctrl_check_q   <= ctrl_write_q;
            read_wait_q    <= (accept & ~bad & ~hwrite & (is_table | is_counter)) | (read_wait_q & ~read_done);
            error_first_q  <= (accept & bad) | read_error_now;
            error_second_q <= error_first_q | check_bad;
        end
    end

    // CTRL
    always_ff @(posedge reg_clk) begin
        if (rst) begin
            ctrl_enable  <= 1'b0;
            ctrl_content <= 1'b0;
            ctrl_w       <= W_RESET;
        end else if (write_ok) begin
            ctrl_enable  <= ctrl_data_q[0];
            ctrl_content <= ctrl_data_q[1];
            ctrl_w       <= ctrl_data_q[6:2];
        end
    end

    assign ctrl_written = write_ok;

    // READ DATA
    // A CTRL read right behind a CTRL write sees the written value.
    logic [31:0] ctrl_word;
    logic [31:0] ctrl_next_word;

    assign ctrl_word      = {19'd0, ctrl_w, 6'd0, ctrl_content, ctrl_enable};
    assign ctrl_next_word = write_ok ? {19'd0, ctrl_data_q[6:2], 6'd0, ctrl_data_q[1:0]} : ctrl_word;

    always_ff @(posedge reg_clk) begin
        if (rst)
            hrdata_q <= 32'd0;
        else if (read_wait_q & read_done & ~read_error)
            hrdata_q <= read_data;
        else if (accept)
            hrdata_q <= (is_ctrl & ~hwrite) ? ctrl_next_word : 32'd0;
    end

    always_ff @(posedge reg_clk) begin
        if (accept)
            addr_q <= haddr[12:2];
    end

    // OUTPUTS
    assign hrdata    = hrdata_q;
    assign hreadyout = ~(read_wait_q | error_first_q | ctrl_write_q | check_bad);
    assign hresp     = error_first_q | error_second_q | check_bad;

    assign read_wait = read_wait_q;
    assign read_addr = addr_q;

    assign active = accept | ctrl_write_q | ctrl_check_q | read_wait_q;

endmodule
