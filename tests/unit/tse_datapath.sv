// Capture-to-table datapath of the estimator for the unit benches.
module tse_datapath #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         cfg_enable,
    input  logic         cfg_content,
    input  logic [4:0]   cfg_w,
    input  logic         tap_valid,
    input  logic         tap_sob,
    input  logic [255:0] tap_data,
    input  logic [1:0]   sol_req,
    input  logic [5:0]   sol_addr,
    output logic [1:0]   sol_gnt,
    output logic [1:0]   sol_rvalid,
    input  logic [1:0]   host_req,
    input  logic [5:0]   host_addr,
    output logic [1:0]   host_gnt,
    output logic [1:0]   host_rvalid,
    output logic [511:0] table_rdata,
    output logic         solve_start,
    output logic         solve_half,
    output logic         solve_content,
    output logic [7:0]   solve_seq,
    output logic         armed,
    output logic         capturing,
    output logic         analysing,
    output logic         open_half,
    output logic [15:0]  window_count,
    output logic [7:0]   window_seq,
    output logic         ev_block_captured,
    output logic         ev_block_dropped,
    output logic         ev_window_closed,
    output logic         mrg_wr,
    output logic [5:0]   mrg_addr,
    output logic         lanes_active,
    output logic         trees_active,
    output logic         merge_active
);

    logic rst_q;

    always_ff @(posedge clk) begin
        rst_q <= rst;
    end

    // CAPTURE
    logic         analysis_start;
    logic         analysis;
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
        .rst               (rst),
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
    logic       acc_load;
    logic       acc_add;
    logic       mrg_rd;
    logic       merge_add;
    logic       merge_clear;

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

    // UNIT GATES
    logic lanes_clk [2];
    logic trees_clk;
    logic merge_clk;

    tse_icg u_gate_lanes_x (.clk(clk), .en(lanes_active), .se(scan_en), .gclk(lanes_clk[0]));
    tse_icg u_gate_lanes_y (.clk(clk), .en(lanes_active), .se(scan_en), .gclk(lanes_clk[1]));
    tse_icg u_gate_trees (.clk(clk), .en(trees_active), .se(scan_en), .gclk(trees_clk));
    tse_icg u_gate_merge (.clk(clk), .en(merge_active), .se(scan_en), .gclk(merge_clk));

    // LANES, TREES AND ACCUMULATORS
    logic [255:0] rdata [2];
    logic [255:0] wdata [2];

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
                .clk   (lanes_clk[pol]),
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

        localparam int GROW = $clog2(LANES);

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

        tse_moment_tree #(.LANES(LANES), .WIDTH(17), .SIGNED(1'b1)) u_tree_c_re (.clk(trees_clk), .lanes(c_re), .sum(c_re_tree));
        tse_moment_tree #(.LANES(LANES), .WIDTH(17), .SIGNED(1'b1)) u_tree_c_im (.clk(trees_clk), .lanes(c_im), .sum(c_im_tree));
        tse_moment_tree #(.LANES(LANES), .WIDTH(16), .SIGNED(1'b0)) u_tree_p_pos (.clk(trees_clk), .lanes(p_pos), .sum(p_pos_tree));
        tse_moment_tree #(.LANES(LANES), .WIDTH(16), .SIGNED(1'b0)) u_tree_p_neg (.clk(trees_clk), .lanes(p_neg), .sum(p_neg_tree));
        tse_moment_tree #(.LANES(LANES), .WIDTH(23), .SIGNED(1'b0)) u_tree_m_pos (.clk(trees_clk), .lanes(m_pos), .sum(m_pos_tree));
        tse_moment_tree #(.LANES(LANES), .WIDTH(23), .SIGNED(1'b0)) u_tree_m_neg (.clk(trees_clk), .lanes(m_neg), .sum(m_neg_tree));

        tse_subband_acc #(.WIDTH(17+GROW), .SUM_WIDTH(22), .SIGNED(1'b1)) u_acc_c_re (.clk(trees_clk), .load(acc_load), .add(acc_add), .value(c_re_tree), .sum(c_re_sum));
        tse_subband_acc #(.WIDTH(17+GROW), .SUM_WIDTH(22), .SIGNED(1'b1)) u_acc_c_im (.clk(trees_clk), .load(acc_load), .add(acc_add), .value(c_im_tree), .sum(c_im_sum));
        tse_subband_acc #(.WIDTH(16+GROW), .SUM_WIDTH(21), .SIGNED(1'b0)) u_acc_p_pos (.clk(trees_clk), .load(acc_load), .add(acc_add), .value(p_pos_tree), .sum(p_pos_sum));
        tse_subband_acc #(.WIDTH(16+GROW), .SUM_WIDTH(21), .SIGNED(1'b0)) u_acc_p_neg (.clk(trees_clk), .load(acc_load), .add(acc_add), .value(p_neg_tree), .sum(p_neg_sum));
        tse_subband_acc #(.WIDTH(23+GROW), .SUM_WIDTH(28), .SIGNED(1'b0)) u_acc_m_pos (.clk(trees_clk), .load(acc_load), .add(acc_add), .value(m_pos_tree), .sum(m_pos_sum));
        tse_subband_acc #(.WIDTH(23+GROW), .SUM_WIDTH(28), .SIGNED(1'b0)) u_acc_m_neg (.clk(trees_clk), .load(acc_load), .add(acc_add), .value(m_neg_tree), .sum(m_neg_sum));

        // MERGE AND TABLE
        tse_merge u_merge (
            .clk     (merge_clk),
            .add     (merge_add),
            .clear   (merge_clear),
            .rdata   (rdata[pol]),
            .c_re    (c_re_sum),
            .c_im    (c_im_sum),
            .p_pos   (p_pos_sum),
            .p_neg   (p_neg_sum),
            .m_pos   (m_pos_sum),
            .m_neg   (m_neg_sum),
            .wdata   (wdata[pol])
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
            .mrg_wdata   (wdata[pol]),
            .sol_req     (sol_req[pol]),
            .sol_addr    (sol_addr),
            .sol_gnt     (sol_gnt[pol]),
            .host_req    (host_req[pol]),
            .host_addr   (host_addr),
            .host_gnt    (host_gnt[pol]),
            .rdata       (rdata[pol]),
            .mrg_rvalid  (),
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

        assign table_rdata[256*pol +: 256] = rdata[pol];
    end

endmodule
