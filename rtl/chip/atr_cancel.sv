// ------------------------------------------------------------------
// atr_cancel.sv      Burst regeneration and subtraction
// ------------------------------------------------------------------
module atr_cancel (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [7:0]   burst_doppler,
    input  logic [2:0]   burst_count,
    input  logic [43:0]  burst_lag,
    input  logic [10:0]  burst_lag_min,
    input  logic [10:0]  burst_lag_max,
    input  logic [11:0]  burst_partner,
    input  logic [126:0] cfg_pre_code,
    input  logic [30:0]  cfg_data_code,

    input  logic         rake_seg_valid,
    input  logic [4:0]   rake_seg,
    input  logic [183:0] rake_y,
    output logic         cancel_seg_done,

    output logic         cancel_rd,
    output logic         cancel_wr,
    output logic [9:0]   cancel_word,
    output logic [63:0]  cancel_wdata,
    input  logic [63:0]  rb_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        GAIN,
        PHASE,
        SWEEP
    } state_t;

    state_t      state;
    logic [4:0]  segment;
    logic        seg_short;
    logic        prev_short;
    logic        last_sweep;
    logic [10:0] even_min;
    logic [10:0] sweep_start;
    logic [6:0]  range_end;
    logic [5:0]  last_word;
    logic [5:0]  frame;
    logic [1:0]  slot;
    logic [2:0]  step;
    logic        sweep_end;

    logic [6:0]  finger_offset [4];
    logic [3:0]  finger_present;
    logic [5:0]  lag_spread;
    logic        odd_min;

    assign even_min   = {burst_lag_min[10:1], 1'b0};
    assign seg_short  = (segment >= 5'd3);
    assign prev_short = (segment >= 5'd4);
    assign last_sweep = (segment == 5'd20);
    assign range_end  = last_sweep ? 7'(lag_spread) : 7'(odd_min) + (seg_short ? 7'd62 : 7'd64);

    // burst geometry, fixed from the first segment on
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int f = 0; f < 4; f++) begin
                finger_offset[f] <= 7'd0;
            end
            finger_present <= 4'd0;
            lag_spread     <= 6'd0;
            odd_min        <= 1'b0;
        end else if (rake_seg_valid && rake_seg == 5'd0) begin
            for (int f = 0; f < 4; f++) begin
                finger_offset[f] <= 7'(even_min - burst_lag[11*f +: 11]);
            end
            finger_present <= (4'b0001 << burst_count) - 4'd1;
            lag_spread     <= 6'(burst_lag_max - even_min);
            odd_min        <= burst_lag_min[0];
        end
    end
    assign last_word  = 6'((range_end - 7'd1) >> 1);
    assign sweep_end  = (state == SWEEP) && (frame == last_word + 6'd2) && (slot == 2'd1);

    // ==============================================================
    // Segment sequence
    // ==============================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            segment         <= 5'd0;
            sweep_start     <= 11'd0;
            frame           <= 6'd0;
            slot            <= 2'd0;
            step            <= 3'd0;
            cancel_seg_done <= 1'b0;
        end else begin
            cancel_seg_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (rake_seg_valid) begin
                        segment <= rake_seg;
                        step    <= 3'd0;
                        if (rake_seg == 5'd0) begin
                            sweep_start <= even_min;
                        end else begin
                            sweep_start <= sweep_start + (prev_short_of(rake_seg) ? 11'd62 : 11'd64);
                        end
                        if (rake_seg != 5'd20) begin
                            state <= GAIN;
                        end else if (lag_spread != 6'(odd_min)) begin
                            state <= PHASE;
                        end else begin
                            cancel_seg_done <= 1'b1;
                        end
                    end
                end

                GAIN: begin
                    step <= step + 3'd1;
                    if (step == 3'd5) begin
                        state <= PHASE;
                    end
                end

                PHASE: begin
                    frame <= 6'd0;
                    slot  <= 2'd2;
                    state <= SWEEP;
                end

                default: begin
                    slot <= slot + 2'd1;
                    if (slot == 2'd3) begin
                        frame <= frame + 6'd1;
                    end
                    if (sweep_end) begin
                        cancel_seg_done <= 1'b1;
                        state           <= IDLE;
                    end
                end
            endcase
        end
    end

    function automatic logic prev_short_of(input logic [4:0] seg);
        return seg >= 5'd4;
    endfunction

    // ==============================================================
    // Segment gains
    // ==============================================================

    // A finger one sample from its partner overlaps it by half a
    // sample, so the pair is solved with the chip correlation of 0.5.
    logic [1:0]         gain_finger;
    logic [1:0]         product_finger;
    logic [1:0]         write_finger;
    logic [1:0]         partner;
    logic               paired;
    logic signed [22:0] own_i;
    logic signed [22:0] own_q;
    logic signed [22:0] other_i;
    logic signed [22:0] other_q;
    logic signed [24:0] weight_i;
    logic signed [24:0] weight_q;
    logic signed [18:0] operand_i;
    logic signed [18:0] operand_q;
    logic [3:0]         operand_paired;
    logic signed [11:0] gain_constant;

    assign gain_finger  = step[1:0];
    assign product_finger = 2'(step - 3'd1);
    assign write_finger = 2'(step - 3'd2);
    assign partner      = burst_partner[3*gain_finger +: 2];
    assign paired       = burst_partner[3*gain_finger + 2];
    assign own_i        = rake_y[46*gain_finger + 23 +: 23];
    assign own_q        = rake_y[46*gain_finger +: 23];
    assign other_i      = rake_y[46*partner + 23 +: 23];
    assign other_q      = rake_y[46*partner +: 23];
    assign weight_i     = paired ? 2 * 25'(own_i) - 25'(other_i) : 25'(own_i);
    assign weight_q     = paired ? 2 * 25'(own_q) - 25'(other_q) : 25'(own_q);

    always_comb begin
        case ({operand_paired[product_finger], seg_short})
            2'b00:   gain_constant = 12'sd1024;
            2'b01:   gain_constant = 12'sd1057;
            2'b10:   gain_constant = 12'sd683;
            default: gain_constant = 12'sd705;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_i      <= 19'sd0;
            operand_q      <= 19'sd0;
            operand_paired <= 4'd0;
        end else if (state == GAIN && !step[2]) begin
            operand_i                   <= 19'(weight_i >>> 6);
            operand_q                   <= 19'(weight_q >>> 6);
            operand_paired[gain_finger] <= paired;
        end
    end

    // ==============================================================
    // Multipliers
    // ==============================================================

    logic               phase_zero;
    logic               phase_one;
    logic signed [19:0] mul_a1;
    logic signed [19:0] mul_a2;
    logic signed [11:0] mul_b;
    logic signed [31:0] product1;
    logic signed [31:0] product2;
    logic signed [31:0] cos_product1;
    logic signed [31:0] cos_product2;
    logic signed [31:0] sin_product1;
    logic signed [31:0] sin_product2;
    logic signed [19:0] regen_i;
    logic signed [19:0] regen_q;
    logic [9:0]         coefficient;

    assign phase_zero = (state == SWEEP) && !slot[0];
    assign phase_one  = (state == SWEEP) && slot[0];

    always_comb begin
        if (state == PHASE) begin
            mul_a1 = {9'd0, sweep_start};
            mul_a2 = mul_a1;
            mul_b  = {{4{burst_doppler[7]}}, burst_doppler};
        end else if (state == GAIN) begin
            mul_a1 = 20'(operand_i);
            mul_a2 = 20'(operand_q);
            mul_b  = gain_constant;
        end else begin
            mul_a1 = slot[0] ? regen_q : regen_i;
            mul_a2 = slot[0] ? regen_i : regen_q;
            mul_b  = {{2{coefficient[9]}}, coefficient};
        end
    end

    assign product1 = mul_a1 * mul_b;
    assign product2 = mul_a2 * mul_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cos_product1 <= 32'sd0;
            cos_product2 <= 32'sd0;
            sin_product1 <= 32'sd0;
            sin_product2 <= 32'sd0;
        end else if (phase_one) begin
            sin_product1 <= product1;
            sin_product2 <= product2;
        end else begin
            cos_product1 <= product1;
            cos_product2 <= product2;
        end
    end

    // ==============================================================
    // Gain registers
    // ==============================================================

    logic signed [17:0] gain_i [4];
    logic signed [17:0] gain_q [4];
    logic signed [17:0] prev_gain_i [4];
    logic signed [17:0] prev_gain_q [4];
    logic signed [17:0] rounded_i;
    logic signed [17:0] rounded_q;
    logic               prev_clk;
    logic [3:0]         gain_clk;

    assign rounded_i = 18'((cos_product1 + 32'sd512) >>> 10);
    assign rounded_q = 18'((cos_product2 + 32'sd512) >>> 10);

    atr_clock_gate u_prev_gate (
        .clk       (clk),
        .enable    (rake_seg_valid),
        .scan_en   (scan_en),
        .gated_clk (prev_clk)
    );

    always_ff @(posedge prev_clk) begin
        prev_gain_i <= gain_i;
        prev_gain_q <= gain_q;
    end

    for (genvar f = 0; f < 4; f++) begin : g_gain
        atr_clock_gate u_gain_gate (
            .clk       (clk),
            .enable    (state == GAIN && step >= 3'd2 && write_finger == 2'(f)),
            .scan_en   (scan_en),
            .gated_clk (gain_clk[f])
        );

        logic signed [17:0] stored_i;
        logic signed [17:0] stored_q;

        always_ff @(posedge gain_clk[f]) begin
            stored_i <= rounded_i;
            stored_q <= rounded_q;
        end

        assign gain_i[f] = stored_i;
        assign gain_q[f] = stored_q;
    end

    // ==============================================================
    // Rotation
    // ==============================================================

    logic        load;
    logic [10:0] phase;
    logic [7:0]  table_index;
    logic [7:0]  current_index;
    logic [7:0]  sine_index;
    logic [9:0]  sine_value;

    // a position enters the multipliers in slots 3 and 1
    assign load        = phase_one;
    assign table_index = 8'((12'(phase) + 12'd4) >> 3);
    assign sine_index  = load ? table_index + 8'd64 : current_index;

    atr_rake_sine u_sine (
        .index (sine_index),
        .value (sine_value)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase         <= 11'd0;
            current_index <= 8'd0;
            coefficient   <= 10'd0;
        end else if (state == PHASE) begin
            phase <= product1[10:0];
        end else if (state == SWEEP) begin
            if (load) begin
                phase         <= phase + {{3{burst_doppler[7]}}, burst_doppler};
                current_index <= table_index;
            end
            coefficient <= sine_value;
        end
    end

    // ==============================================================
    // Finger chips
    // ==============================================================

    logic [31:0] code_now;
    logic [31:0] code_prev;
    logic [6:0]  position;
    logic        in_range;
    logic [3:0]  use_now;
    logic [3:0]  use_prev;
    logic [3:0]  chip_sign;

    assign code_now       = segment_code(segment, cfg_pre_code, cfg_data_code);
    assign code_prev      = segment_code(segment - 5'd1, cfg_pre_code, cfg_data_code);

    function automatic logic [31:0] segment_code(input logic [4:0] seg, input logic [126:0] preamble,
                                                 input logic [30:0] data);
        case (seg)
            5'd0:    return preamble[31:0];
            5'd1:    return preamble[63:32];
            5'd2:    return preamble[95:64];
            5'd3:    return {1'b0, preamble[126:96]};
            default: return {1'b0, data};
        endcase
    endfunction

    // slot 2 decides the even position of a frame, slot 0 the odd one before it
    assign position = {frame, 1'b0} - 7'(!slot[1]);
    assign in_range = (position >= 7'(odd_min)) && (position < range_end);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_now   <= 4'd0;
            use_prev  <= 4'd0;
            chip_sign <= 4'd0;
        end else if (phase_zero) begin
            for (int f = 0; f < 4; f++) begin
                logic signed [5:0] chip_index;
                logic [4:0]        prev_chip;
                chip_index   = 6'(($signed({1'b0, position}) + $signed({finger_offset[f][6], finger_offset[f]})) >>> 1);
                prev_chip    = chip_index[4:0] - 5'(prev_short);
                use_now[f]   <= in_range && finger_present[f] && !last_sweep && !chip_index[5];
                use_prev[f]  <= in_range && finger_present[f] && (segment != 5'd0) && chip_index[5];
                chip_sign[f] <= chip_index[5] ? code_prev[prev_chip] : code_now[chip_index[4:0]];
            end
        end
    end

    // ==============================================================
    // Regeneration
    // ==============================================================

    logic signed [19:0] term_i [4];
    logic signed [19:0] term_q [4];

    always_comb begin
        for (int f = 0; f < 4; f++) begin
            logic signed [17:0] pick_i;
            logic signed [17:0] pick_q;
            pick_i = use_now[f] ? gain_i[f] : prev_gain_i[f];
            pick_q = use_now[f] ? gain_q[f] : prev_gain_q[f];
            if (!(use_now[f] || use_prev[f])) begin
                term_i[f] = 20'sd0;
                term_q[f] = 20'sd0;
            end else if (chip_sign[f]) begin
                term_i[f] = 20'(pick_i);
                term_q[f] = 20'(pick_q);
            end else begin
                term_i[f] = -20'(pick_i);
                term_q[f] = -20'(pick_q);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            regen_i <= 20'sd0;
            regen_q <= 20'sd0;
        end else if (load) begin
            regen_i <= term_i[0] + term_i[1] + term_i[2] + term_i[3];
            regen_q <= term_q[0] + term_q[1] + term_q[2] + term_q[3];
        end
    end

    // ==============================================================
    // Subtraction
    // ==============================================================

    logic signed [21:0] even_i;
    logic signed [21:0] even_q;
    logic signed [21:0] odd_i;
    logic signed [21:0] odd_q;
    logic signed [21:0] rotated_i;
    logic signed [21:0] rotated_q;

    assign rotated_i = 22'((cos_product1 - sin_product1 + 32'sd128) >>> 8);
    assign rotated_q = 22'((cos_product2 + sin_product2 + 32'sd128) >>> 8);

    // slot 2 closes the even position, slot 0 the odd one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_i <= 22'sd0;
            even_q <= 22'sd0;
            odd_i  <= 22'sd0;
            odd_q  <= 22'sd0;
        end else if (state == SWEEP && slot == 2'd2) begin
            even_i <= rotated_i;
            even_q <= rotated_q;
        end else if (state == SWEEP && slot == 2'd0) begin
            odd_i <= rotated_i;
            odd_q <= rotated_q;
        end
    end

    function automatic logic [15:0] subtract(input logic [15:0] sample, input logic signed [21:0] regen);
        logic signed [22:0] difference;
        difference = 23'($signed(sample)) - 23'(regen);
        if (difference > 23'sd32767) begin
            return 16'h7FFF;
        end else if (difference < -23'sd32768) begin
            return 16'h8000;
        end
        return difference[15:0];
    endfunction

    assign cancel_wdata = {subtract(rb_rdata[63:48], odd_i),  subtract(rb_rdata[47:32], odd_q),
                           subtract(rb_rdata[31:16], even_i), subtract(rb_rdata[15:0], even_q)};

    assign cancel_rd   = (state == SWEEP) && (slot == 2'd2) && (frame != 6'd0) && (frame <= last_word + 6'd1);
    assign cancel_wr   = (state == SWEEP) && (slot == 2'd1) && (frame >= 6'd2);
    assign cancel_word = sweep_start[10:1] + 10'(frame) - (cancel_wr ? 10'd2 : 10'd1);

endmodule
