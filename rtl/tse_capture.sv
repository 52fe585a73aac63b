// Tap register and capture controller with the capture SRAM port.
module tse_capture (
    input  logic         clk,
    input  logic         rst,
    input  logic         cfg_enable,
    input  logic         tap_valid,
    input  logic         tap_sob,
    input  logic [255:0] tap_data,
    input  logic [3:0]   read_ce,        // pa, pb, na, nb
    input  logic [6:0]   read_pos_addr,
    input  logic [6:0]   read_neg_addr,
    input  logic         read_last,
    output logic         analysis_start,
    output logic [7:0]   sram_ce,        // X pa, pb, na, nb, then Y
    output logic [7:0]   sram_we,
    output logic [55:0]  sram_addr,
    output logic [511:0] sram_wd,
    output logic         armed,
    output logic         capturing,
    output logic         analysis,
    output logic         ev_block_captured,
    output logic         ev_block_dropped
);

    localparam logic [1:0] ARMED    = 2'd0;
    localparam logic [1:0] CAPTURE  = 2'd1;
    localparam logic [1:0] ANALYSIS = 2'd2;

    logic         tap_valid_q;
    logic         tap_sob_q;
    logic [255:0] tap_data_q;
    logic [1:0]   state_q;
    logic [7:0]   beat_q;           // next beat of the block
    logic         captured_q;
    logic         dropped_q;

    logic         tap_load;
    logic         start_seen;
    logic         begin_block;
    logic         write_en;
    logic [7:0]   write_beat;
    logic         block_done;
    logic         drop;

    // TAP REGISTER
    // Beats that arrive during analysis are never written, so the data flops hold then.
    assign tap_load = tap_valid & ~(state_q == ANALYSIS & ~read_last);

    always_ff @(posedge clk) begin
        if (rst) begin
            tap_valid_q <= 1'b0;
            tap_sob_q <= 1'b0;
        end else begin
            tap_valid_q <= tap_valid;
            tap_sob_q <= tap_sob;
        end
    end

    always_ff @(posedge clk) begin
        if (tap_load)
            tap_data_q <= tap_data;
    end

    // CONTROLLER
    assign start_seen = tap_valid_q & tap_sob_q;
    assign begin_block = start_seen & ((state_q == ARMED & cfg_enable) | state_q == CAPTURE);
    assign write_en = begin_block | (state_q == CAPTURE & tap_valid_q);
    assign write_beat = start_seen ? 8'd0 : beat_q;
    assign block_done = state_q == CAPTURE & tap_valid_q & ~tap_sob_q & beat_q == 8'd255;
    assign drop = start_seen & (state_q == CAPTURE | state_q == ANALYSIS);

    always_ff @(posedge clk) begin
        if (rst) begin
            state_q <= ARMED;
            beat_q <= 8'd0;
            captured_q <= 1'b0;
            dropped_q <= 1'b0;
        end else begin
            captured_q <= block_done;
            dropped_q <= drop;
            if (write_en)
                beat_q <= write_beat + 8'd1;
            if (block_done)
                state_q <= ANALYSIS;
            else if (begin_block)
                state_q <= CAPTURE;
            else if (state_q == ANALYSIS & read_last)
                state_q <= ARMED;
        end
    end

    assign analysis_start = block_done;

    // SRAM PORT
    // Capture and analysis never overlap, so the write and read sides share each macro.
    for (genvar macro = 0; macro < 8; macro++) begin : g_macro
        localparam int TYPE = macro % 4;
        localparam int POL = macro / 4;
        localparam bit NEGATIVE = TYPE >= 2;
        localparam int HALF = TYPE % 2;

        assign sram_ce[macro] = (write_en & (write_beat[7] == NEGATIVE)) | read_ce[TYPE];
        assign sram_we[macro] = write_en;
        assign sram_addr[7*macro +: 7] = write_en ? write_beat[6:0] : (NEGATIVE ? read_neg_addr : read_pos_addr);
        assign sram_wd[64*macro +: 64] = tap_data_q[128*POL + 64*HALF +: 64];
    end

    // STATUS
    assign armed = state_q == ARMED;
    assign capturing = state_q == CAPTURE;
    assign analysis = state_q == ANALYSIS;
    assign ev_block_captured = captured_q;
    assign ev_block_dropped = dropped_q;

endmodule
