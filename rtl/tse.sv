// Transmitter skew and imbalance estimator.
module tse #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         tap_valid,
    input  logic         tap_sob,
    input  logic [255:0] tap_data,
    output logic         cor_valid,
    output logic [63:0]  cor_data,
    input  logic         cor_ready,

    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [12:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic         hready,
    input  logic [31:0]  hwdata,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // RESETS
    logic rst_port;
    logic rst_q;
    logic hresetn_clk;
    logic hrst_clk;
    logic hrst_clk_q;
    logic hrst_port;
    logic hrst_q;
    logic rst_n_hclk;
    logic crst_hclk;

    assign rst_port  = ~rst_n;
    assign hrst_port = ~hresetn;

    always_ff @(posedge clk) begin
        rst_q      <= rst_port;
        hrst_clk_q <= hrst_clk;
    end

    always_ff @(posedge hclk) begin
        hrst_q <= hrst_port;
    end

    tse_sync u_hrst_sync (
        .clk (clk),
        .d   (hresetn),
        .q   (hresetn_clk)
    );

    assign hrst_clk = ~hresetn_clk;

    tse_sync u_crst_sync (
        .clk (hclk),
        .d   (rst_n),
        .q   (rst_n_hclk)
    );

    assign crst_hclk = ~rst_n_hclk;

    // AHB SLAVE
    logic        ahb_gclk;
    logic        ahb_active;
    logic        ctrl_enable;
    logic        ctrl_content;
    logic [4:0]  ctrl_w;
    logic        ctrl_written;
    logic        read_wait;
    logic [12:2] read_addr;
    logic        read_done;
    logic        read_error;
    logic [31:0] read_data;

    tse_icg u_ahb_gate (
        .clk  (hclk),
        .en   (ahb_active | hrst_q),
        .se   (scan_en),
        .gclk (ahb_gclk)
    );

    tse_ahb u_ahb (
        .hclk         (hclk),
        .reg_clk      (ahb_gclk),
        .rst          (hrst_port),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hready       (hready),
        .hwdata       (hwdata),
        .hrdata       (hrdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .ctrl_enable  (ctrl_enable),
        .ctrl_content (ctrl_content),
        .ctrl_w       (ctrl_w),
        .ctrl_written (ctrl_written),
        .read_wait    (read_wait),
        .read_addr    (read_addr),
        .read_done    (read_done),
        .read_error   (read_error),
        .read_data    (read_data),
        .active       (ahb_active)
    );

    // CONFIGURATION CROSSING
    logic       config_gclk;
    logic       config_load;
    logic       cfg_enable;
    logic       cfg_content;
    logic [4:0] cfg_w;

    tse_icg u_config_gate (
        .clk  (clk),
        .en   (config_load | hrst_clk_q | rst_q),
        .se   (scan_en),
        .gclk (config_gclk)
    );

    tse_cfg_cdc u_cfg_cdc (
        .hclk         (hclk),
        .hrst         (hrst_port),
        .crst_hclk    (crst_hclk),
        .ctrl_enable  (ctrl_enable),
        .ctrl_content (ctrl_content),
        .ctrl_w       (ctrl_w),
        .ctrl_written (ctrl_written),
        .clk          (clk),
        .copy_clk     (config_gclk),
        .rst          (rst_port),
        .hrst_clk     (hrst_clk),
        .cfg_enable   (cfg_enable),
        .cfg_content  (cfg_content),
        .cfg_w        (cfg_w),
        .load         (config_load)
    );

    // READ CROSSING
    logic         hold_gclk;
    logic         hold_load;
    logic [2:0]   status_index;
    logic [31:0]  status_word;
    logic [1:0]   host_req;
    logic [5:0]   host_addr;
    logic [1:0]   host_gnt;
    logic [1:0]   host_rvalid;
    logic [255:0] table_rdata_x;
    logic [255:0] table_rdata_y;

    tse_icg u_hold_gate (
        .clk  (clk),
        .en   (hold_load | rst_q),
        .se   (scan_en),
        .gclk (hold_gclk)
    );

    tse_read_cdc u_read_cdc (
        .hclk         (hclk),
        .hrst         (hrst_port),
        .crst_hclk    (crst_hclk),
        .read_wait    (read_wait),
        .read_addr    (read_addr),
        .read_done    (read_done),
        .read_error   (read_error),
        .read_data    (read_data),
        .clk          (clk),
        .hold_clk     (hold_gclk),
        .rst          (rst_port),
        .hrst_clk     (hrst_clk),
        .status_index (status_index),
        .status_word  (status_word),
        .host_req     (host_req),
        .host_addr    (host_addr),
        .host_gnt     (host_gnt),
        .host_rvalid  (host_rvalid),
        .rdata_x      (table_rdata_x),
        .rdata_y      (table_rdata_y),
        .hold_load    (hold_load)
    );

    // STATUS
    logic status_gclk;
    logic status_active;
    logic ev_block_captured;
    logic ev_block_dropped;
    logic ev_window_closed;
    logic ev_set_dropped;
    logic armed;
    logic capturing;
    logic analysing;
    logic solver_busy;
    logic result_pending;
    logic open_half;
    logic [7:0]  window_seq;
    logic [15:0] window_count;

    tse_icg u_status_gate (
        .clk  (clk),
        .en   (status_active | rst_q),
        .se   (scan_en),
        .gclk (status_gclk)
    );

    tse_status u_status (
        .clk               (status_gclk),
        .rst               (rst_q),
        .ev_block_captured (ev_block_captured),
        .ev_block_dropped  (ev_block_dropped),
        .ev_window_closed  (ev_window_closed),
        .ev_set_dropped    (ev_set_dropped),
        .enable            (cfg_enable),
        .armed             (armed),
        .capturing         (capturing),
        .analysing         (analysing),
        .solver_busy       (solver_busy),
        .result_pending    (result_pending),
        .open_half         (open_half),
        .window_seq        (window_seq),
        .window_count      (window_count),
        .status_index      (status_index),
        .status_word       (status_word),
        .active            (status_active)
    );

    // UNITS NOT YET INTEGRATED
    assign cor_valid         = 1'b0;
    assign cor_data          = 64'd0;
    assign host_gnt          = 2'b00;
    assign host_rvalid       = 2'b00;
    assign table_rdata_x     = 256'd0;
    assign table_rdata_y     = 256'd0;
    assign ev_block_captured = 1'b0;
    assign ev_block_dropped  = 1'b0;
    assign ev_window_closed  = 1'b0;
    assign ev_set_dropped    = 1'b0;
    assign armed             = 1'b0;
    assign capturing         = 1'b0;
    assign analysing         = 1'b0;
    assign solver_busy       = 1'b0;
    assign result_pending    = 1'b0;
    assign open_half         = 1'b0;
    assign window_seq        = 8'd0;
    assign window_count      = 16'd0;

    // SCAN
    // Chains are stitched after placement.
    assign scan_out = 16'd0;

endmodule
