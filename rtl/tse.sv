// Transmitter skew and imbalance estimator.
module tse #(
    parameter int LANES = 8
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
    // Chains are stitched after placement, which connects scan_in
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // RESETS
    logic rst_port;
    logic rst_q;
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

    // The registered fabric reset crosses, because the port's own input
    // delay leaves too little of a clk period for the crossing.
    tse_sync u_hrst_sync (
        .clk (clk),
        .d   (hrst_q),
        .q   (hrst_clk)
    );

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

    // CAPTURE
    logic         analysis_start;
    logic         analysis;
    logic         armed;
    logic         capturing;
    logic         ev_block_captured;
    logic         ev_block_dropped;
    logic [3:0]   read_ce;
    logic [6:0]   read_pos_addr;
    logic [6:0]   read_neg_addr;
    logic         read_last;
    logic [7:0]   capture_ce;
    logic [7:0]   capture_we;
    logic [55:0]  capture_addr;
    logic [511:0] capture_wd;
    logic [511:0] capture_rd;

    tse_capture u_capture (
        .clk               (clk),
        .rst               (rst_port),
        .cfg_enable        (cfg_enable),
        .tap_valid         (tap_valid),
        .tap_sob           (tap_sob),
        .tap_data          (tap_data),
        .read_ce           (read_ce),
        .read_pos_addr     (read_pos_addr),
        .read_neg_addr     (read_neg_addr),
        .read_last         (read_last),
        .analysis_start    (analysis_start),
        .sram_ce           (capture_ce),
        .sram_we           (capture_we),
        .sram_addr         (capture_addr),
        .sram_wd           (capture_wd),
        .armed             (armed),
        .capturing         (capturing),
        .analysis          (analysis),
        .ev_block_captured (ev_block_captured),
        .ev_block_dropped  (ev_block_dropped)
    );

    // X pa, pb, na, nb, then Y
    for (genvar macro = 0; macro < 8; macro++) begin : g_capture_sram
        tse_sram_128x64 u_sram (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (capture_ce[macro]),
            .we      (capture_we[macro]),
            .addr    (capture_addr[7*macro +: 7]),
            .wd      (capture_wd[64*macro +: 64]),
            .rd      (capture_rd[64*macro +: 64])
        );
    end

    // PAIR READER
    logic                pair_valid;
    logic                subband_first;
    logic                subband_last;
    logic                block_first;
    logic [16*LANES-1:0] x_pos;
    logic [16*LANES-1:0] x_neg;
    logic [16*LANES-1:0] y_pos;
    logic [16*LANES-1:0] y_neg;

    tse_pair_reader #(.LANES(LANES)) u_reader (
        .clk            (clk),
        .rst            (rst_q),
        .analysis_start (analysis_start),
        .sram_rd        (capture_rd),
        .read_ce        (read_ce),
        .read_pos_addr  (read_pos_addr),
        .read_neg_addr  (read_neg_addr),
        .pair_valid     (pair_valid),
        .subband_first  (subband_first),
        .subband_last   (subband_last),
        .block_first    (block_first),
        .read_last      (read_last),
        .x_pos          (x_pos),
        .x_neg          (x_neg),
        .y_pos          (y_pos),
        .y_neg          (y_neg)
    );

    // WINDOW
    // The window's gate enables already include its reset, which is rst_q.
    logic       acc_load;
    logic       acc_add;
    logic       mrg_rd;
    logic       mrg_wr;
    logic [5:0] mrg_addr;
    logic       merge_add;
    logic       merge_clear;
    logic       lanes_active;
    logic       trees_active;
    logic       merge_active;
    logic       solve_start;
    logic       solve_half;
    logic       solve_content;
    logic [7:0] solve_seq;
    logic       open_half;
    logic [15:0] window_count;
    logic [7:0] window_seq;
    logic       analysing;
    logic       ev_window_closed;

    tse_window u_window (
        .clk              (clk),
        .rst              (rst_q),
        .cfg_w            (cfg_w),
        .cfg_content      (cfg_content),
        .analysis         (analysis),
        .pair_valid       (pair_valid),
        .subband_first    (subband_first),
        .subband_last     (subband_last),
        .block_first      (block_first),
        .acc_load         (acc_load),
        .acc_add          (acc_add),
        .mrg_rd           (mrg_rd),
        .mrg_wr           (mrg_wr),
        .mrg_addr         (mrg_addr),
        .merge_add        (merge_add),
        .merge_clear      (merge_clear),
        .lanes_active     (lanes_active),
        .trees_active     (trees_active),
        .merge_active     (merge_active),
        .solve_start      (solve_start),
        .solve_half       (solve_half),
        .solve_content    (solve_content),
        .solve_seq        (solve_seq),
        .open_half        (open_half),
        .window_count     (window_count),
        .window_seq       (window_seq),
        .analysing        (analysing),
        .ev_window_closed (ev_window_closed)
    );

    // DATAPATH GATES
    logic lanes_gclk [2];
    logic trees_gclk;
    logic merge_gclk;

    tse_icg u_lanes_x_gate (
        .clk  (clk),
        .en   (lanes_active),
        .se   (scan_en),
        .gclk (lanes_gclk[0])
    );

    tse_icg u_lanes_y_gate (
        .clk  (clk),
        .en   (lanes_active),
        .se   (scan_en),
        .gclk (lanes_gclk[1])
    );

    tse_icg u_trees_gate (
        .clk  (clk),
        .en   (trees_active),
        .se   (scan_en),
        .gclk (trees_gclk)
    );

    tse_icg u_merge_gate (
        .clk  (clk),
        .en   (merge_active),
        .se   (scan_en),
        .gclk (merge_gclk)
    );

    // LANES, TREES, ACCUMULATORS, MERGE AND TABLES
    localparam int GROW = $clog2(LANES);

    logic [255:0] table_rdata [2];
    logic [1:0]   sol_req;
    logic [5:0]   sol_addr;
    logic [1:0]   sol_gnt;
    logic [1:0]   sol_rvalid;
    logic [1:0]   host_req;
    logic [5:0]   host_addr;
    logic [1:0]   host_gnt;
    logic [1:0]   host_rvalid;

    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
        logic [16*LANES-1:0] pos;
        logic [16*LANES-1:0] neg;
        logic [17*LANES-1:0] c_re;
        logic [17*LANES-1:0] c_im;
        logic [16*LANES-1:0] p_pos;
        logic [16*LANES-1:0] p_neg;
        logic [23*LANES-1:0] m_pos;
        logic [23*LANES-1:0] m_neg;

        assign pos = pol == 0 ? x_pos : y_pos;
        assign neg = pol == 0 ? x_neg : y_neg;

        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
            tse_pair_lane u_lane (
                .clk   (lanes_gclk[pol]),
                .pos   (pos[16*lane +: 16]),
                .neg   (neg[16*lane +: 16]),
                .c_re  (c_re[17*lane +: 17]),
                .c_im  (c_im[17*lane +: 17]),
                .p_pos (p_pos[16*lane +: 16]),
                .p_neg (p_neg[16*lane +: 16]),
                .m_pos (m_pos[23*lane +: 23]),
                .m_neg (m_neg[23*lane +: 23])
            );
        end

        logic [17+GROW-1:0] c_re_tree;
        logic [17+GROW-1:0] c_im_tree;
        logic [16+GROW-1:0] p_pos_tree;
        logic [16+GROW-1:0] p_neg_tree;
        logic [23+GROW-1:0] m_pos_tree;
        logic [23+GROW-1:0] m_neg_tree;
        logic [21:0]        c_re_sum;
        logic [21:0]        c_im_sum;
        logic [20:0]        p_pos_sum;
        logic [20:0]        p_neg_sum;
        logic [27:0]        m_pos_sum;
        logic [27:0]        m_neg_sum;

        tse_moment_tree #(.LANES(LANES), .WIDTH(17), .SIGNED(1'b1)) u_tree_c_re (
            .clk   (trees_gclk),
            .lanes (c_re),
            .sum   (c_re_tree)
        );

        tse_moment_tree #(.LANES(LANES), .WIDTH(17), .SIGNED(1'b1)) u_tree_c_im (
            .clk   (trees_gclk),
            .lanes (c_im),
            .sum   (c_im_tree)
        );

        tse_moment_tree #(.LANES(LANES), .WIDTH(16), .SIGNED(1'b0)) u_tree_p_pos (
            .clk   (trees_gclk),
            .lanes (p_pos),
            .sum   (p_pos_tree)
        );

        tse_moment_tree #(.LANES(LANES), .WIDTH(16), .SIGNED(1'b0)) u_tree_p_neg (
            .clk   (trees_gclk),
            .lanes (p_neg),
            .sum   (p_neg_tree)
        );

        tse_moment_tree #(.LANES(LANES), .WIDTH(23), .SIGNED(1'b0)) u_tree_m_pos (
            .clk   (trees_gclk),
            .lanes (m_pos),
            .sum   (m_pos_tree)
        );

        tse_moment_tree #(.LANES(LANES), .WIDTH(23), .SIGNED(1'b0)) u_tree_m_neg (
            .clk   (trees_gclk),
            .lanes (m_neg),
            .sum   (m_neg_tree)
        );

        tse_subband_acc #(.WIDTH(17+GROW), .SUM_WIDTH(22), .SIGNED(1'b1)) u_acc_c_re (
            .clk   (trees_gclk),
            .load  (acc_load),
            .add   (acc_add),
            .value (c_re_tree),
            .sum   (c_re_sum)
        );

        tse_subband_acc #(.WIDTH(17+GROW), .SUM_WIDTH(22), .SIGNED(1'b1)) u_acc_c_im (
            .clk   (trees_gclk),
            .load  (acc_load),
            .add   (acc_add),
            .value (c_im_tree),
            .sum   (c_im_sum)
        );

        tse_subband_acc #(.WIDTH(16+GROW), .SUM_WIDTH(21), .SIGNED(1'b0)) u_acc_p_pos (
            .clk   (trees_gclk),
            .load  (acc_load),
            .add   (acc_add),
            .value (p_pos_tree),
            .sum   (p_pos_sum)
        );

        tse_subband_acc #(.WIDTH(16+GROW), .SUM_WIDTH(21), .SIGNED(1'b0)) u_acc_p_neg (
            .clk   (trees_gclk),
            .load  (acc_load),
            .add   (acc_add),
            .value (p_neg_tree),
            .sum   (p_neg_sum)
        );

        tse_subband_acc #(.WIDTH(23+GROW), .SUM_WIDTH(28), .SIGNED(1'b0)) u_acc_m_pos (
            .clk   (trees_gclk),
            .load  (acc_load),
            .add   (acc_add),
            .value (m_pos_tree),
            .sum   (m_pos_sum)
        );

        tse_subband_acc #(.WIDTH(23+GROW), .SUM_WIDTH(28), .SIGNED(1'b0)) u_acc_m_neg (
            .clk   (trees_gclk),
            .load  (acc_load),
            .add   (acc_add),
            .value (m_neg_tree),
            .sum   (m_neg_sum)
        );

        logic [255:0] merge_wdata;

        tse_merge u_merge (
            .clk   (merge_gclk),
            .add   (merge_add),
            .clear (merge_clear),
            .rdata (table_rdata[pol]),
            .c_re  (c_re_sum),
            .c_im  (c_im_sum),
            .p_pos (p_pos_sum),
            .p_neg (p_neg_sum),
            .m_pos (m_pos_sum),
            .m_neg (m_neg_sum),
            .wdata (merge_wdata)
        );

        logic         table_ce;
        logic         table_we;
        logic [5:0]   table_addr;
        logic [255:0] table_wd;
        logic [255:0] table_rd;

        tse_table_port u_port (
            .clk         (clk),
            .rst         (rst_q),
            .mrg_rd      (mrg_rd),
            .mrg_wr      (mrg_wr),
            .mrg_addr    (mrg_addr),
            .mrg_wdata   (merge_wdata),
            .sol_req     (sol_req[pol]),
            .sol_addr    (sol_addr),
            .sol_gnt     (sol_gnt[pol]),
            .host_req    (host_req[pol]),
            .host_addr   (host_addr),
            .host_gnt    (host_gnt[pol]),
            .rdata       (table_rdata[pol]),
            // the merge times its own read slots
            /* verilator lint_off PINCONNECTEMPTY */
            .mrg_rvalid  (),
            /* verilator lint_on PINCONNECTEMPTY */
            .sol_rvalid  (sol_rvalid[pol]),
            .host_rvalid (host_rvalid[pol]),
            .sram_ce     (table_ce),
            .sram_we     (table_we),
            .sram_addr   (table_addr),
            .sram_wd     (table_wd),
            .sram_rd     (table_rd)
        );

        tse_sram_64x256 u_table (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (table_ce),
            .we      (table_we),
            .addr    (table_addr),
            .wd      (table_wd),
            .rd      (table_rd)
        );
    end

    // SOLVER
    logic         solver_gclk;
    logic         solver_busy;
    logic         set_valid;
    logic [255:0] set_beats;

    tse_icg u_solver_gate (
        .clk  (clk),
        .en   (solve_start | solver_busy | rst_q),
        .se   (scan_en),
        .gclk (solver_gclk)
    );

    tse_solver u_solver (
        .clk           (solver_gclk),
        .rst           (rst_q),
        .solve_start   (solve_start),
        .solve_half    (solve_half),
        .solve_content (solve_content),
        .solve_seq     (solve_seq),
        .solver_busy   (solver_busy),
        .sol_req_x     (sol_req[0]),
        .sol_req_y     (sol_req[1]),
        .sol_addr      (sol_addr),
        .sol_gnt_x     (sol_gnt[0]),
        .sol_gnt_y     (sol_gnt[1]),
        .sol_rvalid_x  (sol_rvalid[0]),
        .sol_rvalid_y  (sol_rvalid[1]),
        .rdata_x       (table_rdata[0][159:0]),
        .rdata_y       (table_rdata[1][159:0]),
        .set_valid     (set_valid),
        .set_beats     (set_beats)
    );

    // RESULT BUFFER
    logic result_gclk;
    logic result_active;
    logic result_pending;
    logic ev_set_dropped;

    tse_icg u_result_gate (
        .clk  (clk),
        .en   (result_active | rst_q),
        .se   (scan_en),
        .gclk (result_gclk)
    );

    tse_result_buf u_result_buf (
        .clk            (clk),
        .clk_data       (result_gclk),
        .rst            (rst_port),
        .set_valid      (set_valid),
        .set_beats      (set_beats),
        .set_dropped    (ev_set_dropped),
        .result_pending (result_pending),
        .data_active    (result_active),
        .cor_valid      (cor_valid),
        .cor_data       (cor_data),
        .cor_ready      (cor_ready)
    );

    // READ CROSSING
    logic         hold_gclk;
    logic         hold_load;
    logic [2:0]   status_index;
    logic [31:0]  status_word;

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
        .rdata_x      (table_rdata[0]),
        .rdata_y      (table_rdata[1]),
        .hold_load    (hold_load)
    );

    // STATUS
    logic status_gclk;
    logic status_active;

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

    // SCAN
    assign scan_out = 16'd0;

endmodule
