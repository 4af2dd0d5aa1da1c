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
    logic [6:0]  position;
    logic [1:0]  tick;
    logic [3:0]  step;
    logic        sweep_end;
    logic        sweeping;

    logic [6:0]  finger_offset [4];
    logic [3:0]  finger_present;
    logic [5:0]  lag_spread;
    logic        odd_min;

    assign even_min   = {burst_lag_min[10:1], 1'b0};
    assign seg_short  = (segment >= 5'd3);
    assign prev_short = (segment >= 5'd4);
    assign last_sweep = (segment == 5'd20);
    assign range_end  = last_sweep ? 7'(lag_spread) : 7'(odd_min) + (seg_short ? 7'd62 : 7'd64);
    assign sweeping   = (state == SWEEP);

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

    // Word w is read in tick 0 of position 2w + 2 and written back in
    // tick 3 of position 2w + 3, once both of its samples are rotated.
    assign last_word = 6'((range_end - 7'd1) >> 1);
    assign sweep_end = sweeping && (position == {last_word, 1'b1} + 7'd2) && (tick == 2'd3);

    // ==============================================================
    // Segment sequence
    // ==============================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            segment         <= 5'd0;
            sweep_start     <= 11'd0;
            position        <= 7'd0;
            tick            <= 2'd0;
            step            <= 4'd0;
            cancel_seg_done <= 1'b0;
        end else begin
            cancel_seg_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (rake_seg_valid) begin
                        segment <= rake_seg;
                        step    <= 4'd0;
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
                    step <= step + 4'd1;
                    if (step == 4'd9) begin
                        state <= PHASE;
                    end
                end

                PHASE: begin
                    position <= 7'd0;
                    tick     <= 2'd0;
                    state    <= SWEEP;
                end

                default: begin
                    tick <= tick + 2'd1;
                    if (tick == 2'd3) begin
                        position <= position + 7'd1;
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
    // Step k takes component k (finger k / 2, Q when k is odd), step
    // k + 1 multiplies it and step k + 2 stores the rounded gain.
    logic [2:0]         gain_index;
    logic [1:0]         gain_finger;
    logic [1:0]         partner;
    logic               paired;
    logic signed [22:0] own;
    logic signed [22:0] other;
    logic signed [24:0] weight;
    logic signed [18:0] operand;
    logic               operand_paired;
    logic signed [11:0] gain_constant;

    assign gain_index  = step[2:0];
    assign gain_finger = gain_index[2:1];
    assign partner     = burst_partner[3*gain_finger +: 2];
    assign paired      = burst_partner[3*gain_finger + 2];
    assign own         = rake_y[46*gain_finger + (gain_index[0] ? 0 : 23) +: 23];
    assign other       = rake_y[46*partner + (gain_index[0] ? 0 : 23) +: 23];
    assign weight      = paired ? 2 * 25'(own) - 25'(other) : 25'(own);

    always_comb begin
        case ({operand_paired, seg_short})
            2'b00:   gain_constant = 12'sd1024;
            2'b01:   gain_constant = 12'sd1057;
            2'b10:   gain_constant = 12'sd683;
            default: gain_constant = 12'sd705;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand        <= 19'sd0;
            operand_paired <= 1'b0;
        end else if (state == GAIN && !step[3]) begin
            operand        <= 19'(weight >>> 6);
            operand_paired <= paired;
        end
    end

    // ==============================================================
    // Multiplier
    // ==============================================================

    logic signed [19:0] mul_a;
    logic signed [11:0] mul_b;
    logic signed [31:0] product;
    logic signed [19:0] regen_i;
    logic signed [19:0] regen_q;
    logic [9:0]         coefficient;

    always_comb begin
        if (state == PHASE) begin
            mul_a = {9'd0, sweep_start};
            mul_b = {{4{burst_doppler[7]}}, burst_doppler};
        end else if (state == GAIN) begin
            mul_a = 20'(operand);
            mul_b = gain_constant;
        end else begin
            mul_a = tick[1] ? regen_q : regen_i;
            mul_b = {{2{coefficient[9]}}, coefficient};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 32'sd0;
        end else begin
            product <= mul_a * mul_b;
        end
    end

    // ==============================================================
    // Gain registers
    // ==============================================================

    logic signed [17:0] gain [8];
    logic signed [17:0] prev_gain [8];
    logic signed [17:0] rounded;
    logic [2:0]         store_index;
    logic               prev_clk;

    // (p + 512) >>> 10 is the upper part plus bit 9
    assign rounded     = 18'(product[27:10]) + 18'(product[9]);
    assign store_index = 3'(step - 4'd2);

    atr_clock_gate u_prev_gate (
        .clk       (clk),
        .enable    (rake_seg_valid),
        .scan_en   (scan_en),
        .gated_clk (prev_clk)
    );

    always_ff @(posedge prev_clk) begin
        prev_gain <= gain;
    end

    for (genvar k = 0; k < 8; k++) begin : g_gain
        logic               gain_clk;
        logic signed [17:0] stored;

        atr_clock_gate u_gain_gate (
            .clk       (clk),
            .enable    (state == GAIN && step >= 4'd2 && store_index == 3'(k)),
            .scan_en   (scan_en),
            .gated_clk (gain_clk)
        );

        always_ff @(posedge gain_clk) begin
            stored <= rounded;
        end

        assign gain[k] = stored;
    end

    // ==============================================================
    // Rotation coefficient
    // ==============================================================

    // Tick 3 of a position takes its table index, which the rotation
    // uses in the ticks of the position after next.
    logic [10:0] phase;
    logic [7:0]  current_index;
    logic [7:0]  sine_index;
    logic [9:0]  sine_value;

    assign sine_index = current_index + (tick[0] ? 8'd0 : 8'd64);

    atr_rake_sine u_sine (
        .index (sine_index),
        .value (sine_value)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase         <= 11'd0;
            current_index <= 8'd0;
            coefficient   <= 10'd0;
        end else begin
            if (sweeping && position == 7'd0 && tick == 2'd0) begin
                phase <= product[10:0];
            end else if (sweeping && tick == 2'd3) begin
                phase         <= phase + {{3{burst_doppler[7]}}, burst_doppler};
                current_index <= 8'((12'(phase) + 12'd4) >> 3);
            end
            coefficient <= sine_value;
        end
    end

    // ==============================================================
    // Finger chips
    // ==============================================================

    // Tick f decides finger f of the current position, and its term is
    // summed in the cycle after.
    logic [31:0]       code_now;
    logic [31:0]       code_prev;
    logic              in_range;
    logic signed [5:0] chip_index;
    logic [4:0]        prev_chip;
    logic              use_now;
    logic              use_prev;
    logic              chip_sign;
    logic [1:0]        term_finger;

    assign code_now  = segment_code(segment, cfg_pre_code, cfg_data_code);
    assign code_prev = segment_code(segment - 5'd1, cfg_pre_code, cfg_data_code);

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

    assign in_range    = (position >= 7'(odd_min)) && (position < range_end);
    assign chip_index  = 6'(($signed({1'b0, position}) + $signed({finger_offset[tick][6], finger_offset[tick]})) >>> 1);
    assign prev_chip   = chip_index[4:0] - 5'(prev_short);
    assign term_finger = tick - 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_now   <= 1'b0;
            use_prev  <= 1'b0;
            chip_sign <= 1'b0;
        end else begin
            use_now   <= sweeping && in_range && finger_present[tick] && !last_sweep && !chip_index[5];
            use_prev  <= sweeping && in_range && finger_present[tick] && (segment != 5'd0) && chip_index[5];
            chip_sign <= chip_index[5] ? code_prev[prev_chip] : code_now[chip_index[4:0]];
        end
    end

    // ==============================================================
    // Regeneration
    // ==============================================================

    logic signed [17:0] pick_i;
    logic signed [17:0] pick_q;
    logic signed [19:0] term_i;
    logic signed [19:0] term_q;
    logic signed [19:0] partial_i;
    logic signed [19:0] partial_q;

    assign pick_i = use_now ? gain[{term_finger, 1'b0}] : prev_gain[{term_finger, 1'b0}];
    assign pick_q = use_now ? gain[{term_finger, 1'b1}] : prev_gain[{term_finger, 1'b1}];

    always_comb begin
        if (!(use_now || use_prev)) begin
            term_i = 20'sd0;
            term_q = 20'sd0;
        end else if (chip_sign) begin
            term_i = 20'(pick_i);
            term_q = 20'(pick_q);
        end else begin
            term_i = -20'(pick_i);
            term_q = -20'(pick_q);
        end
    end

    // ticks 1 to 3 sum fingers 0 to 2, and tick 0 adds finger 3
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_i <= 20'sd0;
            partial_q <= 20'sd0;
            regen_i   <= 20'sd0;
            regen_q   <= 20'sd0;
        end else if (tick == 2'd1) begin
            partial_i <= term_i;
            partial_q <= term_q;
        end else if (tick == 2'd0) begin
            regen_i <= partial_i + term_i;
            regen_q <= partial_q + term_q;
        end else begin
            partial_i <= partial_i + term_i;
            partial_q <= partial_q + term_q;
        end
    end

    // ==============================================================
    // Rotation back
    // ==============================================================

    // The products of a position arrive in ticks 2, 3, 0 and 1 of the
    // position after next. Each pair is summed as a 13-bit low part and
    // a high part whose carry is added one step later, to avoid a
    // 31-bit carry chain.
    logic [12:0]        low_i;
    logic [12:0]        low_q;
    logic               carry_i;
    logic               carry_q;
    logic signed [19:0] high_i;
    logic signed [19:0] high_q;
    logic signed [19:0] resolved_i;
    logic signed [19:0] resolved_q;
    logic signed [21:0] even_i;
    logic signed [21:0] even_q;
    logic signed [21:0] odd_i;
    logic signed [21:0] odd_q;
    logic [12:0]        inverted_low;

    assign inverted_low = ~product[12:0];
    assign resolved_i = high_i + 20'(carry_i);
    assign resolved_q = high_q + 20'(carry_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_i   <= 13'd0;
            carry_i <= 1'b0;
            high_i  <= 20'sd0;
            low_q   <= 13'd0;
            carry_q <= 1'b0;
            high_q  <= 20'sd0;
        end else begin
            case (tick)
                2'd2: begin
                    {carry_i, low_i} <= 14'(product[12:0]) + 14'd128;
                    high_i           <= 20'($signed(product[31:13]));
                end
                2'd3: begin
                    {carry_i, low_i} <= 14'(low_i) + 14'(inverted_low) + 14'd1;
                    high_i           <= resolved_i + 20'($signed(~product[31:13]));
                end
                2'd0: begin
                    {carry_q, low_q} <= 14'(product[12:0]) + 14'd128;
                    high_q           <= 20'($signed(product[31:13]));
                end
                default: begin
                    {carry_q, low_q} <= 14'(low_q) + 14'(product[12:0]);
                    high_q           <= resolved_q + 20'($signed(product[31:13]));
                end
            endcase
        end
    end

    // tick 0 closes the I part and tick 2 the Q part
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_i <= 22'sd0;
            even_q <= 22'sd0;
            odd_i  <= 22'sd0;
            odd_q  <= 22'sd0;
        end else if (sweeping && tick == 2'd0) begin
            if (position[0]) begin
                odd_i <= {resolved_i[16:0], low_i[12:8]};
            end else begin
                even_i <= {resolved_i[16:0], low_i[12:8]};
            end
        end else if (sweeping && tick == 2'd2) begin
            if (position[0]) begin
                odd_q <= {resolved_q[16:0], low_q[12:8]};
            end else begin
                even_q <= {resolved_q[16:0], low_q[12:8]};
            end
        end
    end

    // ==============================================================
    // Subtraction
    // ==============================================================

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

    assign cancel_rd   = sweeping && (tick == 2'd0) && !position[0] && (position >= 7'd2)
                         && (position[6:1] <= last_word + 6'd1);
    assign cancel_wr   = sweeping && (tick == 2'd3) && position[0] && (position >= 7'd3)
                         && (position[6:1] <= last_word + 6'd1);
    assign cancel_word = sweep_start[10:1] + 10'(position[6:1]) - 10'd1;

endmodule
