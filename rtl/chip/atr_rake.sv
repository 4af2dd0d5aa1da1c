// ------------------------------------------------------------------
// atr_rake.sv      Four-finger RAKE with differential detection
// ------------------------------------------------------------------
module atr_rake (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         burst_start,
    input  logic         burst_ahead,
    input  logic [7:0]   burst_doppler,
    input  logic [2:0]   burst_count,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [43:0]  burst_lag,
    input  logic [10:0]  burst_lag_min,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [10:0]  burst_lag_max,
    input  logic [126:0] cfg_pre_code,
    input  logic [30:0]  cfg_data_code,

    output logic         rake_rd,
    output logic [9:0]   rake_word,
    input  logic [63:0]  rb_rdata,

    output logic         rake_seg_valid,
    output logic [4:0]   rake_seg,
    output logic [183:0] rake_y,
    input  logic         cancel_seg_done,

    output logic         burst_done,
    output logic [15:0]  rake_tag_id,

    output logic         rake_turn_valid,
    output logic [1:0]   rake_turn_add,
    output logic [19:0]  rake_turn_term
);

    typedef enum logic [2:0] {
        IDLE,
        PHASE,
        SWEEP,
        SCALE,
        DETECT,
        WAIT,
        FLUSH
    } state_t;

    state_t      state;
    logic [4:0]  segment;
    logic        seg_short;
    logic [10:0] even_min;
    logic [10:0] sweep_start;
    logic [5:0]  lag_spread;
    logic [5:0]  last_word;
    logic [6:0]  last_position;
    logic [6:0]  position;
    logic [1:0]  tick;
    logic        sweep_end;
    logic [3:0]  step;
    logic [1:0]  pass;
    logic        cancel_seen;
    logic        ahead_bit;
    logic [15:0] tag;
    logic        beyond;
    logic [11:0] next_start;

    // ==============================================================
    // Burst geometry
    // ==============================================================

    logic [5:0]  finger_lag;
    logic [3:0]  finger_present;

    // The burst bus holds from burst_start to the end of the pass. The
    // finger lags lie less than 64 above E, so six bits give an offset.
    assign even_min       = {burst_lag_min[10:1], 1'b0};
    assign lag_spread     = 6'(burst_lag_max - even_min);
    assign finger_lag     = 6'(burst_lag[11*tick +: 6] - even_min[5:0]);
    assign finger_present = (4'b0001 << burst_count) - 4'd1;
    assign seg_short      = (segment >= 5'd3);
    assign last_word      = 6'((7'(lag_spread) + (seg_short ? 7'd61 : 7'd63)) >> 1);
    assign last_position  = {last_word, 1'b1};
    assign sweep_end      = (state == SWEEP) && (position == last_position + 7'd3) && (tick == 2'd3);
    assign next_start     = {1'b0, sweep_start} + (seg_short ? 12'd62 : 12'd64);

    // a look-ahead bit takes three detection passes
    assign ahead_bit      = burst_ahead && (segment > 5'd3);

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
            cancel_seen     <= 1'b0;
            rake_seg_valid  <= 1'b0;
            burst_done      <= 1'b0;
            pass            <= 2'd0;
            rake_turn_valid <= 1'b0;
        end else begin
            rake_seg_valid  <= 1'b0;
            burst_done      <= 1'b0;
            rake_turn_valid <= 1'b0;
            if (cancel_seg_done) begin
                cancel_seen <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (burst_start) begin
                        segment     <= 5'd0;
                        sweep_start <= {burst_lag_min[10:1], 1'b0};
                        state       <= PHASE;
                    end
                end

                PHASE: begin
                    position <= 7'd0;
                    tick     <= 2'd0;
                    state    <= SWEEP;
                end

                SWEEP: begin
                    tick <= tick + 2'd1;
                    if (tick == 2'd3) begin
                        position <= position + 7'd1;
                    end
                    if (sweep_end) begin
                        rake_seg_valid <= 1'b1;
                        cancel_seen    <= 1'b0;
                        step           <= 4'd0;
                        if (segment == 5'd3) begin
                            state <= SCALE;
                        end else if (segment > 5'd3) begin
                            state <= DETECT;
                        end else begin
                            state <= WAIT;
                        end
                    end
                end

                SCALE: begin
                    state <= DETECT;
                end

                DETECT: begin
                    step <= step + 4'd1;
                    if (step == 4'd10) begin
                        if (pass == 2'd0 && ahead_bit) begin
                            step <= 4'd0;
                            pass <= 2'd1;
                        end else if (pass == 2'd1) begin
                            step <= 4'd0;
                            pass <= 2'd2;
                        end else begin
                            pass  <= 2'd0;
                            state <= WAIT;
                        end
                    end
                end

                FLUSH: begin
                    segment <= segment + 5'd1;
                    if (segment == 5'd18) begin
                        rake_turn_valid <= 1'b1;
                        state           <= IDLE;
                    end
                end

                default: begin
                    if (cancel_seen || cancel_seg_done) begin
                        cancel_seen <= 1'b0;
                        if (burst_ahead && segment == 5'd19) begin
                            rake_turn_valid <= 1'b1;
                            state           <= IDLE;
                        end else if (burst_ahead && next_start[11]) begin
                            state <= FLUSH;
                        end else if (segment == 5'd20) begin
                            burst_done <= 1'b1;
                            state      <= IDLE;
                        end else if (segment == 5'd19) begin
                            segment        <= 5'd20;
                            rake_seg_valid <= 1'b1;
                        end else begin
                            segment     <= segment + 5'd1;
                            sweep_start <= next_start[10:0];
                            state       <= PHASE;
                        end
                    end
                end
            endcase
        end
    end

    // Words past window position 2,047 are neither read nor summed, so
    // a look-ahead segment cut by the window end is despread from the
    // chips inside it. An accepted burst never gets there.
    assign {beyond, rake_word} = {1'b0, sweep_start[10:1]} + 11'(position[6:1]);

    assign rake_seg = segment;
    assign rake_rd  = (state == SWEEP) && (tick == 2'd0) && !position[0] && (position[6:1] <= last_word)
                      && !beyond;

    // ==============================================================
    // Sample and rotation coefficient
    // ==============================================================

    // A position takes four cycles. Its sample arrives in tick 3 and
    // meets the cosine, sine, cosine and sine in the four ticks after,
    // straight from the read data. The next word arrives in the last of
    // these ticks for an odd sample, so its I part is held from tick 2.
    logic        load;
    logic        sweeping;
    logic [31:0] sample;
    logic [15:0] held_i;
    logic        held_clk;
    logic [10:0] phase;
    logic        phase_clk;
    logic [7:0]  table_index;
    logic [7:0]  sine_index;
    logic [9:0]  sine_value;
    logic [9:0]  coefficient;

    assign sweeping    = (state == SWEEP);
    assign load        = sweeping && (tick == 2'd3) && (position <= last_position) && !beyond;
    assign table_index = 8'((12'(phase) + 12'd4) >> 3);
    assign sine_index  = table_index + ((tick == 2'd1 || tick == 2'd3) ? 8'd64 : 8'd0);

    atr_rake_sine u_sine (
        .index (sine_index),
        .value (sine_value)
    );

    atr_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (sweeping && tick == 2'd2),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_i <= 16'd0;
        end else begin
            held_i <= rb_rdata[63:48];
        end
    end

    assign sample = position[0] ? rb_rdata[31:0] : {(tick == 2'd3) ? held_i : rb_rdata[63:48], rb_rdata[47:32]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient <= 10'd0;
        end else begin
            coefficient <= sine_value;
        end
    end

    // ==============================================================
    // Multiplier
    // ==============================================================

    logic signed [15:0] mul_a;
    logic signed [9:0]  mul_b;
    logic signed [25:0] product;
    logic signed [15:0] scaled;
    logic signed [9:0]  reference [8];
    logic [2:0]         reference_index;

    // pass 1 pairs each component with the other component's reference
    assign reference_index = 3'(step - 4'd1) ^ {2'b00, pass == 2'd1};

    always_comb begin
        if (state == PHASE) begin
            mul_a = {5'd0, sweep_start};
            mul_b = {{2{burst_doppler[7]}}, burst_doppler};
        end else if (state == DETECT) begin
            mul_a = scaled;
            mul_b = reference[reference_index];
        end else begin
            mul_a = (tick == 2'd0 || tick == 2'd3) ? sample[31:16] : sample[15:0];
            mul_b = coefficient;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 26'sd0;
        end else begin
            product <= mul_a * mul_b;
        end
    end

    // Rotation phase in units of 2 pi / 2048, from the window position.
    // It steps in tick 2 from position 1 on, so it holds the phase of
    // the sample that the products take from tick 3 on.
    atr_clock_gate u_phase_gate (
        .clk       (clk),
        .enable    (sweeping && ((position == 7'd0) ? (tick == 2'd0) : (tick == 2'd2))),
        .scan_en   (scan_en),
        .gated_clk (phase_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 11'd0;
        end else if (position == 7'd0) begin
            phase <= product[10:0];
        end else begin
            phase <= phase + {{3{burst_doppler[7]}}, burst_doppler};
        end
    end

    // ==============================================================
    // Split accumulators
    // ==============================================================

    // Products are summed as a 13-bit low part and a high part whose
    // carry is added one step later, to avoid a 29-bit carry chain. The
    // I part sums the rotation and the detection metric, the Q part the
    // rotation and the turn terms.
    logic [12:0]        low_i;
    logic [12:0]        low_q;
    logic               carry_i;
    logic               carry_q;
    logic signed [15:0] high_i;
    logic signed [15:0] high_q;
    logic signed [15:0] resolved_i;
    logic signed [15:0] resolved_q;
    logic               first_i;
    logic               add_i;
    logic               first_q;
    logic               add_q;
    logic               subtract_q;
    logic [12:0]        operand_low_q;
    logic [12:0]        operand_high_q;
    logic               detect_i;
    logic               detect_q;
    logic [12:0]        base_q;
    logic               sum_i_clk;
    logic               sum_q_clk;

    assign detect_i   = (state == DETECT) && (pass == 2'd0);
    assign detect_q   = (state == DETECT) && (pass != 2'd0);
    assign first_i    = (sweeping && tick == 2'd1) || (detect_i && step == 4'd2);
    assign add_i      = (sweeping && tick == 2'd2) || (detect_i && step >= 4'd3 && step <= 4'd9);
    assign first_q    = (sweeping && tick == 2'd3) || (detect_q && step == 4'd2);
    assign add_q      = (sweeping && tick == 2'd0) || (detect_q && step >= 4'd3 && step <= 4'd9);
    assign resolved_i = high_i + 16'(carry_i);
    assign resolved_q = high_q + 16'(carry_q);

    // Pass 1 sums T(b) and pass 2 sums -|M(b)|, the sign of each product
    // taken from the decided bit. Pass 2 starts from 255, so that its
    // sum shifted right by 8 is -(|M(b)| >>> 8) exactly and fits the
    // 20 bits of rake_turn_term.
    always_comb begin
        if (sweeping) begin
            subtract_q = add_q;
        end else if (pass == 2'd1) begin
            subtract_q = tag[0] ^ !step[0];
        end else begin
            subtract_q = !tag[0];
        end
    end

    assign base_q = sweeping ? 13'd128 : (pass == 2'd2) ? 13'd255 : 13'd0;

    assign operand_low_q  = subtract_q ? ~product[12:0] : product[12:0];
    assign operand_high_q = subtract_q ? ~product[25:13] : product[25:13];

    atr_clock_gate u_sum_i_gate (
        .clk       (clk),
        .enable    (first_i || add_i),
        .scan_en   (scan_en),
        .gated_clk (sum_i_clk)
    );

    atr_clock_gate u_sum_q_gate (
        .clk       (clk),
        .enable    (first_q || add_q),
        .scan_en   (scan_en),
        .gated_clk (sum_q_clk)
    );

    always_ff @(posedge sum_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_i   <= 13'd0;
            carry_i <= 1'b0;
            high_i  <= 16'sd0;
        end else if (first_i) begin
            {carry_i, low_i} <= 14'(product[12:0]) + (sweeping ? 14'd128 : 14'd0);
            high_i           <= 16'($signed(product[25:13]));
        end else begin
            {carry_i, low_i} <= 14'(low_i) + 14'(product[12:0]);
            high_i           <= resolved_i + 16'($signed(product[25:13]));
        end
    end

    always_ff @(posedge sum_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_q   <= 13'd0;
            carry_q <= 1'b0;
            high_q  <= 16'sd0;
        end else if (first_q) begin
            {carry_q, low_q} <= 14'(base_q) + 14'(operand_low_q) + 14'(subtract_q);
            high_q           <= 16'($signed(operand_high_q));
        end else begin
            {carry_q, low_q} <= 14'(low_q) + 14'(operand_low_q) + 14'(subtract_q);
            high_q           <= resolved_q + 16'($signed(operand_high_q));
        end
    end

    // ==============================================================
    // Derotated sample
    // ==============================================================

    logic signed [16:0] rotated_i;
    logic signed [16:0] rotated_q;
    logic               rotated_i_clk;
    logic               rotated_q_clk;

    atr_clock_gate u_rotated_i_gate (
        .clk       (clk),
        .enable    (sweeping && tick == 2'd3),
        .scan_en   (scan_en),
        .gated_clk (rotated_i_clk)
    );

    atr_clock_gate u_rotated_q_gate (
        .clk       (clk),
        .enable    (sweeping && tick == 2'd1),
        .scan_en   (scan_en),
        .gated_clk (rotated_q_clk)
    );

    always_ff @(posedge rotated_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_i <= 17'sd0;
        end else begin
            rotated_i <= {resolved_i[11:0], low_i[12:8]};
        end
    end

    always_ff @(posedge rotated_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_q <= 17'sd0;
        end else begin
            rotated_q <= {resolved_q[11:0], low_q[12:8]};
        end
    end

    // ==============================================================
    // Finger chips
    // ==============================================================

    // Tick f decides finger f of the position loaded last, one below
    // the current one. The I sum of that finger follows four cycles
    // later and the Q sum two after that.
    logic [31:0] seg_code;
    logic        loaded;
    logic [3:0]  active_i;
    logic [3:0]  sign_i;
    logic [3:0]  active_q;
    logic [3:0]  sign_q;
    logic signed [7:0] relative;
    logic [1:0]  q_finger;

    always_comb begin
        case (segment)
            5'd0:    seg_code = cfg_pre_code[31:0];
            5'd1:    seg_code = cfg_pre_code[63:32];
            5'd2:    seg_code = cfg_pre_code[95:64];
            5'd3:    seg_code = {1'b0, cfg_pre_code[126:96]};
            default: seg_code = {1'b0, cfg_data_code};
        endcase
    end

    assign relative = $signed({1'b0, position}) + $signed(~{2'b00, finger_lag});
    assign q_finger = tick - 2'd2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded   <= 1'b0;
            active_i <= 4'd0;
            sign_i   <= 4'd0;
            active_q <= 4'd0;
            sign_q   <= 4'd0;
        end else if (sweeping) begin
            if (tick == 2'd3) begin
                loaded <= load;
            end
            active_i[tick] <= loaded && finger_present[tick]
                              && !relative[7] && (relative < (seg_short ? 8'sd62 : 8'sd64));
            sign_i[tick]   <= seg_code[relative[5:1]];
            active_q[tick] <= active_i[tick];
            sign_q[tick]   <= sign_i[tick];
        end else begin
            loaded   <= 1'b0;
            active_i <= 4'd0;
            active_q <= 4'd0;
        end
    end

    // ==============================================================
    // Finger sums
    // ==============================================================

    logic signed [22:0] sum_i [4];
    logic signed [22:0] sum_q [4];
    logic signed [22:0] next_i;
    logic signed [22:0] next_q;

    assign next_i = sign_i[tick] ? sum_i[tick] + 23'(rotated_i) : sum_i[tick] - 23'(rotated_i);
    assign next_q = sign_q[q_finger] ? sum_q[q_finger] + 23'(rotated_q) : sum_q[q_finger] - 23'(rotated_q);

    for (genvar f = 0; f < 4; f++) begin : g_finger
        logic               enable_i;
        logic               enable_q;
        logic               clk_i;
        logic               clk_q;
        logic signed [22:0] stored_i;
        logic signed [22:0] stored_q;

        assign enable_i = (state == PHASE) || (sweeping && tick == 2'(f) && active_i[f]);
        assign enable_q = (state == PHASE) || (sweeping && q_finger == 2'(f) && active_q[f]);

        atr_clock_gate u_gate_i (
            .clk       (clk),
            .enable    (enable_i),
            .scan_en   (scan_en),
            .gated_clk (clk_i)
        );

        atr_clock_gate u_gate_q (
            .clk       (clk),
            .enable    (enable_q),
            .scan_en   (scan_en),
            .gated_clk (clk_q)
        );

        always_ff @(posedge clk_i or negedge rst_n) begin
            if (!rst_n) begin
                stored_i <= 23'sd0;
            end else if (state == PHASE) begin
                stored_i <= 23'sd0;
            end else begin
                stored_i <= next_i;
            end
        end

        always_ff @(posedge clk_q or negedge rst_n) begin
            if (!rst_n) begin
                stored_q <= 23'sd0;
            end else if (state == PHASE) begin
                stored_q <= 23'sd0;
            end else begin
                stored_q <= next_q;
            end
        end

        assign sum_i[f]           = stored_i;
        assign sum_q[f]           = stored_q;
        assign rake_y[46*f +: 46] = {stored_i, stored_q};
    end

    // ==============================================================
    // Differential detection
    // ==============================================================

    logic [3:0]         scale_shift;
    logic [22:0]        scale_magnitude;
    logic [2:0]         scale_index;
    logic signed [22:0] scale_source;
    logic signed [22:0] shifted;
    logic               replace;

    // A look-ahead bit keeps its references through passes 0 and 1,
    // which both need the previous segment's, and replaces them in pass 2.
    assign replace = ahead_bit ? (pass == 2'd2) : (pass == 2'd0);

    assign scale_magnitude = (sum_i[0] ^ {23{sum_i[0][22]}}) | (sum_q[0] ^ {23{sum_q[0][22]}});
    assign scale_index     = step[2:0];
    assign scale_source    = scale_index[0] ? sum_q[scale_index[2:1]] : sum_i[scale_index[2:1]];
    assign shifted         = scale_source >>> scale_shift;

    function automatic logic signed [15:0] saturate16(input logic signed [22:0] value);
        if (value > 23'sd32767) begin
            return 16'sh7FFF;
        end else if (value < -23'sd32768) begin
            return 16'sh8000;
        end
        return 16'(value);
    endfunction

    function automatic logic signed [9:0] saturate10(input logic signed [15:0] value);
        if (value > 16'sd511) begin
            return 10'sh1FF;
        end else if (value < -16'sd512) begin
            return 10'sh200;
        end
        return 10'(value);
    endfunction

    // bit length of the magnitude, less the nine bits the reference keeps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_shift <= 4'd0;
        end else if (state == SCALE) begin
            scale_shift <= 4'd0;
            for (int b = 9; b < 22; b++) begin
                if (scale_magnitude[b]) begin
                    scale_shift <= 4'(b - 8);
                end
            end
        end
    end

    // Steps 0 to 7 scale component k (finger k / 2, Q when k is odd),
    // steps 1 to 8 multiply it by its reference and replace the
    // reference, steps 2 to 9 sum the products and step 10 decides.
    logic scaled_clk;
    logic tag_clk;
    logic tag_enable;

    atr_clock_gate u_scaled_gate (
        .clk       (clk),
        .enable    (state == DETECT && !step[3]),
        .scan_en   (scan_en),
        .gated_clk (scaled_clk)
    );

    always_ff @(posedge scaled_clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled <= 16'sd0;
        end else begin
            scaled <= saturate16(shifted);
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_reference
        logic              reference_clk;
        logic signed [9:0] kept;

        atr_clock_gate u_reference_gate (
            .clk       (clk),
            .enable    (state == DETECT && step == 4'(k + 1) && replace),
            .scan_en   (scan_en),
            .gated_clk (reference_clk)
        );

        always_ff @(posedge reference_clk or negedge rst_n) begin
            if (!rst_n) begin
                kept <= 10'sd0;
            end else begin
                kept <= saturate10(scaled);
            end
        end

        assign reference[k] = kept;
    end

    // a flushed segment enters as bit 0
    assign tag_enable = (state == DETECT && step == 4'd10 && pass == 2'd0 && segment != 5'd3) || (state == FLUSH);

    atr_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (tag_enable),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag <= 16'd0;
        end else begin
            tag <= {tag[14:0], state == DETECT && resolved_i[15]};
        end
    end

    assign rake_tag_id = tag;

    // ==============================================================
    // Turn terms
    // ==============================================================

    // The canceller sums P_Q from the terms of pass 1 and P_I from those
    // of pass 2, bit by bit.
    logic turn_ready;

    assign turn_ready     = detect_q && (step == 4'd10);
    assign rake_turn_add  = {turn_ready && pass == 2'd2, turn_ready && pass == 2'd1};
    assign rake_turn_term = {resolved_q[14:0], low_q[12:8]};

endmodule
