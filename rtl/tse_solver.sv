// Sequential skew, gain and phase solver over a closed table half.
module tse_solver (
    input  logic         clk,
    input  logic         rst,

    input  logic         solve_start,
    input  logic         solve_half,
    input  logic         solve_content,
    input  logic [7:0]   solve_seq,
    output logic         solver_busy,

    output logic         sol_req_x,
    output logic         sol_req_y,
    output logic [5:0]   sol_addr,
    input  logic         sol_gnt_x,
    input  logic         sol_gnt_y,
    input  logic         sol_rvalid_x,
    input  logic         sol_rvalid_y,
    input  logic [159:0] rdata_x,       // C_re, C_im, P_pos, P_neg fields
    input  logic [159:0] rdata_y,

    output logic         set_valid,
    output logic [255:0] set_beats
);

    // The first word of a polarization is asked for this many cycles before
    // its normalisation, which covers a grant after four cycles of waiting,
    // the two-cycle read and the operand register, so the run length is fixed.
    localparam int PREFETCH_CYCLES = 7;

    // The next word is asked for in this CORDIC iteration. It keeps requests
    // at least 16 cycles apart and still lands before the next normalisation.
    localparam logic [4:0] REQUEST_STEP = 5'd6;

    localparam int FIELD_WIDTH = 40;
    localparam int SUM_WIDTH = 45;      // 32 cross-correlation fields
    localparam int POWER_WIDTH = 41;    // P_pos + P_neg
    localparam int SP_WIDTH = 46;       // 32 power pairs
    localparam int CORDIC_WIDTH = 25;   // about 1.65 * sqrt(2) * 2^22 at most
    localparam int ANGLE_WIDTH = 16;    // |A_s| <= 18182
    localparam int PRODUCT_WIDTH = 28;
    localparam int S_WIDTH = 31;        // |S| <= 18182 * 32736
    localparam int QUOTIENT_WIDTH = 17;
    localparam int ESTIMATE_WIDTH = 18;

    localparam logic [SP_WIDTH-1:0] SKEW_DIVISOR = 46'd44662816;

    typedef enum logic [2:0] {
        IDLE,
        PREFETCH,
        NORMALISE,
        SHIFT,
        ROTATE,
        DIVIDE,
        FINISH
    } state_t;

    typedef enum logic [1:0] {
        KIND_GAIN,
        KIND_PHASE,
        KIND_SKEW
    } kind_t;

    // SEQUENCER

    state_t      state_q;
    logic [4:0]  step_q;
    logic [4:0]  subband_q;
    logic        polarization_q;    // 0 X, 1 Y
    kind_t       kind_q;
    logic        busy_q;
    logic        half_q;
    logic        content_q;
    logic [7:0]  seq_q;

    logic        word_ready_q;
    logic        word_valid;
    logic        start;
    logic        normalise;
    logic        last_step;
    logic        next_polarization;

    assign start = solve_start && (state_q == IDLE);
    assign normalise = (state_q == NORMALISE) && word_ready_q;
    assign last_step = (state_q == DIVIDE) && (step_q == 5'd18);
    assign next_polarization = last_step && (kind_q == KIND_SKEW) && !polarization_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            state_q <= IDLE;
            step_q <= '0;
            subband_q <= '0;
            polarization_q <= 1'b0;
            kind_q <= KIND_GAIN;
        end else begin
            case (state_q)
                IDLE: begin
                    if (solve_start) begin
                        state_q <= PREFETCH;
                        step_q <= '0;
                        polarization_q <= 1'b0;
                    end
                end
                PREFETCH: begin
                    step_q <= step_q + 5'd1;
                    if (step_q == 5'(PREFETCH_CYCLES - 1)) begin
                        state_q <= NORMALISE;
                        subband_q <= '0;
                    end
                end
                NORMALISE: begin
                    if (word_ready_q) begin
                        state_q <= SHIFT;
                    end
                end
                SHIFT: begin
                    state_q <= ROTATE;
                    step_q <= '0;
                end
                ROTATE: begin
                    step_q <= step_q + 5'd1;
                    if (step_q == 5'd15) begin
                        step_q <= '0;
                        if (subband_q == 5'd31) begin
                            state_q <= DIVIDE;
                            kind_q <= KIND_GAIN;
                        end else begin
                            state_q <= NORMALISE;
                            subband_q <= subband_q + 5'd1;
                        end
                    end
                end
                DIVIDE: begin
                    step_q <= step_q + 5'd1;
                    if (last_step) begin
                        step_q <= '0;
                        if (kind_q == KIND_GAIN) begin
                            kind_q <= KIND_PHASE;
                        end else if (kind_q == KIND_PHASE) begin
                            kind_q <= KIND_SKEW;
                        end else if (!polarization_q) begin
                            state_q <= PREFETCH;
                            polarization_q <= 1'b1;
                        end else begin
                            state_q <= FINISH;
                        end
                    end
                end
                FINISH: begin
                    if (set_valid) begin
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            busy_q <= 1'b0;
        end else if (start) begin
            busy_q <= 1'b1;
        end else if (set_valid) begin
            busy_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            half_q <= solve_half;
            content_q <= solve_content;
            seq_q <= solve_seq;
        end
    end

    assign solver_busy = busy_q;

    // TABLE REQUESTS

    logic request_x;
    logic request_y;
    logic next_word;

    assign next_word = (state_q == ROTATE) && (step_q == REQUEST_STEP) && (subband_q != 5'd31);
    assign request_x = start || (next_word && !polarization_q);
    assign request_y = next_polarization || (next_word && polarization_q);

    always_ff @(posedge clk) begin
        if (rst) begin
            sol_req_x <= 1'b0;
            sol_req_y <= 1'b0;
        end else begin
            if (request_x) begin
                sol_req_x <= 1'b1;
            end else if (sol_gnt_x) begin
                sol_req_x <= 1'b0;
            end
            if (request_y) begin
                sol_req_y <= 1'b1;
            end else if (sol_gnt_y) begin
                sol_req_y <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sol_addr <= '0;
        end else if (start) begin
            sol_addr <= {solve_half, 5'd0};
        end else if (next_polarization) begin
            sol_addr <= {half_q, 5'd0};
        end else if (next_word) begin
            sol_addr <= {half_q, subband_q + 5'd1};
        end
    end

    // OPERANDS

    logic [159:0]             word;
    logic [FIELD_WIDTH-1:0]   c_re;
    logic [FIELD_WIDTH-1:0]   c_im;
    logic [FIELD_WIDTH-1:0]   p_pos;
    logic [FIELD_WIDTH-1:0]   p_neg;
    logic [POWER_WIDTH-1:0]   power_q;     // x
    logic [POWER_WIDTH-1:0]   imbalance_q; // y, signed
    logic [SUM_WIDTH-1:0]     sc_re_q;
    logic [SUM_WIDTH-1:0]     sc_im_q;
    logic [SP_WIDTH-1:0]      sp_q;
    logic                     clear;

    assign word_valid = polarization_q ? sol_rvalid_y : sol_rvalid_x;
    assign word = polarization_q ? rdata_y : rdata_x;
    assign c_re = word[39:0];
    assign c_im = word[79:40];
    assign p_pos = word[119:80];
    assign p_neg = word[159:120];
    assign clear = start || next_polarization;

    always_ff @(posedge clk) begin
        if (word_valid) begin
            power_q <= {1'b0, p_pos} + {1'b0, p_neg};
            imbalance_q <= {1'b0, p_neg} - {1'b0, p_pos};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            word_ready_q <= 1'b0;
        end else if (word_valid) begin
            word_ready_q <= 1'b1;
        end else if (normalise) begin
            word_ready_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            sc_re_q <= '0;
            sc_im_q <= '0;
        end else if (word_valid) begin
            sc_re_q <= sc_re_q + SUM_WIDTH'(signed'(c_re));
            sc_im_q <= sc_im_q + SUM_WIDTH'(signed'(c_im));
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            sp_q <= '0;
        end else if (normalise) begin
            sp_q <= sp_q + SP_WIDTH'(power_q);
        end
    end

    // NORMALISATION

    logic [4:0] shift_next;
    logic [4:0] shift_q;
    logic       zero_q;

    always_comb begin
        shift_next = '0;
        for (int bit_index = 22; bit_index < POWER_WIDTH; bit_index++) begin
            if (power_q[bit_index]) begin
                shift_next = 5'(bit_index - 21);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (normalise) begin
            shift_q <= shift_next;
            zero_q <= (power_q == '0);
        end
    end

    // CORDIC

    logic signed [CORDIC_WIDTH-1:0] cordic_x_q;
    logic signed [CORDIC_WIDTH-1:0] cordic_y_q;
    logic signed [ANGLE_WIDTH-1:0]  angle_q;
    logic signed [CORDIC_WIDTH-1:0] x_step;
    logic signed [CORDIC_WIDTH-1:0] y_step;
    logic signed [CORDIC_WIDTH-1:0] power_shifted;
    logic signed [CORDIC_WIDTH-1:0] imbalance_shifted;
    logic [3:0]                     iteration;
    logic [ANGLE_WIDTH-1:0]         arctangent;
    logic                           rotate;

    assign power_shifted = signed'(CORDIC_WIDTH'(power_q >> shift_q));
    assign imbalance_shifted = CORDIC_WIDTH'(signed'(imbalance_q) >>> shift_q);
    assign iteration = step_q[3:0];
    assign x_step = cordic_x_q >>> iteration;
    assign y_step = cordic_y_q >>> iteration;
    assign rotate = (state_q == ROTATE) && !zero_q;

    always_comb begin
        case (iteration)
            4'd0: arctangent = 16'd8192;
            4'd1: arctangent = 16'd4836;
            4'd2: arctangent = 16'd2555;
            4'd3: arctangent = 16'd1297;
            4'd4: arctangent = 16'd651;
            4'd5: arctangent = 16'd326;
            4'd6: arctangent = 16'd163;
            4'd7: arctangent = 16'd81;
            4'd8: arctangent = 16'd41;
            4'd9: arctangent = 16'd20;
            4'd10: arctangent = 16'd10;
            4'd11: arctangent = 16'd5;
            4'd12: arctangent = 16'd3;
            4'd13: arctangent = 16'd1;
            4'd14: arctangent = 16'd1;
            default: arctangent = 16'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (state_q == SHIFT) begin
            cordic_x_q <= power_shifted;
            cordic_y_q <= imbalance_shifted;
            angle_q <= '0;
        end else if (rotate) begin
            if (!cordic_y_q[CORDIC_WIDTH-1]) begin
                cordic_x_q <= cordic_x_q + y_step;
                cordic_y_q <= cordic_y_q - x_step;
                angle_q <= angle_q + signed'(arctangent);
            end else begin
                cordic_x_q <= cordic_x_q - y_step;
                cordic_y_q <= cordic_y_q + x_step;
                angle_q <= angle_q - signed'(arctangent);
            end
        end
    end

    // MULTIPLY-ACCUMULATE

    logic                            product_go_q;
    logic                            accumulate_go_q;
    logic [4:0]                      weight_subband_q;
    logic signed [PRODUCT_WIDTH-1:0] product_q;
    logic signed [S_WIDTH-1:0]       s_q;
    logic signed [11:0]              weight;

    assign weight = signed'({1'b0, weight_subband_q, 6'd31});

    always_ff @(posedge clk) begin
        if (rst) begin
            product_go_q <= 1'b0;
            accumulate_go_q <= 1'b0;
        end else begin
            product_go_q <= (state_q == ROTATE) && (step_q == 5'd15);
            accumulate_go_q <= product_go_q;
        end
    end

    always_ff @(posedge clk) begin
        if ((state_q == ROTATE) && (step_q == 5'd15)) begin
            weight_subband_q <= subband_q;
        end
    end

    always_ff @(posedge clk) begin
        if (product_go_q) begin
            product_q <= angle_q * weight;
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            s_q <= '0;
        end else if (accumulate_go_q) begin
            s_q <= s_q + S_WIDTH'(product_q);
        end
    end

    // DIVIDER

    logic signed [SUM_WIDTH-1:0]  numerator;
    logic [SUM_WIDTH-1:0]         magnitude;
    logic [SP_WIDTH-1:0]          divisor;
    logic [SP_WIDTH-1:0]          remainder_q;
    logic [QUOTIENT_WIDTH-1:0]    quotient_q;
    logic                         negative_q;
    logic                         saturate_q;
    logic                         divisor_zero_q;
    logic [SP_WIDTH:0]            trial;
    logic [SP_WIDTH+1:0]          difference;
    logic                         fits;

    always_comb begin
        case (kind_q)
            KIND_GAIN: numerator = signed'(sc_re_q);
            KIND_PHASE: numerator = signed'(sc_im_q);
            default: numerator = SUM_WIDTH'(s_q);
        endcase
    end

    assign magnitude = numerator[SUM_WIDTH-1] ? -numerator : numerator;
    assign divisor = (kind_q == KIND_SKEW) ? SKEW_DIVISOR : sp_q;
    assign trial = (step_q == 5'd1) ? {1'b0, remainder_q} : {remainder_q, quotient_q[QUOTIENT_WIDTH-1]};
    assign difference = {1'b0, trial} - {2'b0, divisor};
    assign fits = !difference[SP_WIDTH+1];

    // Numerators are -4096 S and -SC * 2^16. The bits above the low 17 go
    // into the remainder and the low 17 are shifted in one a step.
    always_ff @(posedge clk) begin
        if (state_q == DIVIDE) begin
            if (step_q == 5'd0) begin
                negative_q <= !numerator[SUM_WIDTH-1];
                if (kind_q == KIND_SKEW) begin
                    remainder_q <= SP_WIDTH'(magnitude >> 5);
                    quotient_q <= {magnitude[4:0], 12'd0};
                end else begin
                    remainder_q <= SP_WIDTH'(magnitude >> 1);
                    quotient_q <= {magnitude[0], 16'd0};
                end
            end else if (step_q == 5'd1) begin
                saturate_q <= fits;
                divisor_zero_q <= (divisor == '0);
            end else begin
                remainder_q <= fits ? difference[SP_WIDTH-1:0] : trial[SP_WIDTH-1:0];
                quotient_q <= {quotient_q[QUOTIENT_WIDTH-2:0], fits};
            end
        end
    end

    // LANE SPLIT

    // For e = +m the I lane gets ceil(m / 2) and the Q lane -floor(m / 2),
    // and for e = -m the two swap, which equals e - (e >> 1) and -(e >> 1).
    logic                             finish_q;
    logic                             finish_polarization_q;
    kind_t                            finish_kind_q;
    logic [QUOTIENT_WIDTH-1:0]        estimate_magnitude;
    logic [QUOTIENT_WIDTH-1:0]        half_up;
    logic [QUOTIENT_WIDTH-1:0]        half_down;
    logic signed [ESTIMATE_WIDTH-1:0] larger;
    logic signed [ESTIMATE_WIDTH-1:0] smaller_negated;
    logic signed [ESTIMATE_WIDTH-1:0] i_correction;
    logic signed [ESTIMATE_WIDTH-1:0] q_correction;
    logic                             masked;

    assign estimate_magnitude = divisor_zero_q ? '0 : (saturate_q ? '1 : quotient_q);
    assign half_up = QUOTIENT_WIDTH'(({1'b0, estimate_magnitude} + 18'd1) >> 1);
    assign half_down = estimate_magnitude >> 1;
    assign larger = signed'({1'b0, half_up});
    assign smaller_negated = -signed'({1'b0, half_down});
    assign i_correction = negative_q ? smaller_negated : larger;
    assign q_correction = negative_q ? larger : smaller_negated;
    assign masked = content_q ? (finish_kind_q != KIND_SKEW) : (finish_kind_q == KIND_SKEW);

    always_ff @(posedge clk) begin
        if (rst) begin
            finish_q <= 1'b0;
        end else begin
            finish_q <= last_step;
        end
    end

    always_ff @(posedge clk) begin
        if (last_step) begin
            finish_polarization_q <= polarization_q;
            finish_kind_q <= kind_q;
        end
    end

    // RESULT SET

    logic [ESTIMATE_WIDTH-1:0] skew_field_q [4];
    logic [ESTIMATE_WIDTH-1:0] gain_field_q [4];
    logic [ESTIMATE_WIDTH-1:0] phase_field_q [4];
    logic [ESTIMATE_WIDTH-1:0] i_field;
    logic [ESTIMATE_WIDTH-1:0] q_field;
    logic [1:0]                lane_index;

    assign i_field = masked ? '0 : i_correction;
    assign q_field = masked ? '0 : q_correction;
    assign lane_index = {finish_polarization_q, 1'b0};

    always_ff @(posedge clk) begin
        if (finish_q) begin
            case (finish_kind_q)
                KIND_GAIN: begin
                    gain_field_q[lane_index] <= i_field;
                    gain_field_q[lane_index + 2'd1] <= q_field;
                end
                KIND_PHASE: begin
                    phase_field_q[lane_index] <= i_field;
                    phase_field_q[lane_index + 2'd1] <= q_field;
                end
                default: begin
                    skew_field_q[lane_index] <= i_field;
                    skew_field_q[lane_index + 2'd1] <= q_field;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            set_valid <= 1'b0;
        end else begin
            set_valid <= finish_q && finish_polarization_q && (finish_kind_q == KIND_SKEW);
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_beat
        assign set_beats[64*lane +: 64] = {2'(lane), seq_q, skew_field_q[lane], gain_field_q[lane], phase_field_q[lane]};
    end

endmodule
