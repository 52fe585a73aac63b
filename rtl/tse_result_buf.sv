// Four-beat result buffer driving the correction link.
module tse_result_buf (
    input  logic         clk,           // ungated, control
    input  logic         clk_data,      // gated by data_active
    input  logic         rst,           // port reset

    input  logic         set_valid,
    input  logic [255:0] set_beats,
    output logic         set_dropped,
    output logic         result_pending,
    output logic         data_active,

    output logic         cor_valid,
    output logic [63:0]  cor_data,
    input  logic         cor_ready
);

    logic       valid_q;
    logic [1:0] beats_left_q;    // behind the one offered
    logic       load;
    logic       advance;

    assign load = set_valid && !valid_q;
    assign advance = valid_q && cor_ready;

    // CONTROL

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q <= 1'b0;
            beats_left_q <= '0;
        end else if (load) begin
            valid_q <= 1'b1;
            beats_left_q <= 2'd3;
        end else if (advance) begin
            if (beats_left_q == 2'd0) begin
                valid_q <= 1'b0;
            end
            beats_left_q <= beats_left_q - 2'd1;
        end
    end

    assign set_dropped = set_valid && valid_q;
    assign result_pending = valid_q;
    assign data_active = set_valid || valid_q;
    assign cor_valid = valid_q;

    // BEATS

    // Beat 0 drives cor_data straight from its flops, so the set shifts down
    // one beat a transfer instead of passing through an output multiplexer.
    logic [63:0] beat_q [4];

    always_ff @(posedge clk_data) begin
        if (load) begin
            for (int beat = 0; beat < 4; beat++) begin
                beat_q[beat] <= set_beats[64*beat +: 64];
            end
        end else if (advance) begin
            for (int beat = 0; beat < 3; beat++) begin
                beat_q[beat] <= beat_q[beat + 1];
            end
        end
    end

    assign cor_data = beat_q[0];

endmodule
