// ------------------------------------------------------------------
// atr_cancel.sv      Burst regeneration, subtraction and add-back
// ------------------------------------------------------------------
module atr_cancel (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         burst_ahead,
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

    input  logic         rake_turn_valid,
    input  logic [1:0]   rake_turn_add,
    input  logic [19:0]  rake_turn_term,
    input  logic [15:0]  rake_tag_id,

    input  logic         addback_start,
    output logic         ahead_done,
    output logic         addback_done,
    output logic         store_full,
    output logic [1:0]   lookahead_saturated,

    output logic         cancel_rd,
    output logic         cancel_wr,
    output logic [9:0]   cancel_word,
    output logic [63:0]  cancel_wdata,
    input  logic [63:0]  rb_rdata
);

    typedef enum logic [2:0] {
        IDLE,
        GAIN,
        PHASE,
        SWEEP,
        NORMAL,
        TURN,
        REGAIN
    } state_t;

    state_t      state;
    logic [4:0]  segment;
    logic        seg_short;
    logic        last_sweep;
    logic [10:0] even_min;
    logic [10:0] sweep_start;
    logic [11:0] next_start;
    logic [6:0]  range_end;
    logic [5:0]  last_word;
    logic [6:0]  position;
    logic [1:0]  tick;
    logic [3:0]  step;
    logic        sweep_end;
    logic        sweeping;
    logic        replay;
    logic        adding;
    logic        a_now;
    logic        a_prev;
    logic        finish;
    logic        regain_run;
    logic [7:0]  doppler;
    logic        turn_zero;

    logic [5:0]  bus_lag [4];
    logic [5:0]  bus_spread;
    logic [5:0]  finger_lag;
    logic [3:0]  finger_present;
    logic [5:0]  lag_spread;
    logic        odd_min;

    logic [19:0] gain_tail;
    logic [15:0] stored_bits;
    logic [9:0]  stored_base;
    logic        stored_odd;
    logic [5:0]  stored_spread;
    logic [23:0] stored_lags;
    logic [7:0]  stored_doppler;
    logic [9:0]  stored_turn;

    assign even_min   = {burst_lag_min[10:1], 1'b0};
    assign seg_short  = (segment >= 5'd3);
    assign last_sweep = (segment == 5'd20);
    assign range_end  = last_sweep ? 7'(lag_spread) : 7'(odd_min) + (seg_short ? 7'd62 : 7'd64);
    assign sweeping   = (state == SWEEP);
    assign next_start = {1'b0, sweep_start} + (seg_short ? 12'd62 : 12'd64);
    assign regain_run = (state == REGAIN) && (step == 4'd3);
    assign doppler    = replay ? stored_doppler : burst_doppler;

    // The burst bus holds for the whole pass. The sweeps with the stored
    // gains take their geometry from the store instead, because the bus
    // belongs to no burst in the add-back. The lags of absent fingers
    // are left over there, and their gains are 0.
    for (genvar f = 0; f < 4; f++) begin : g_lag
        assign bus_lag[f] = 6'(burst_lag[11*f +: 11] - even_min);
    end

    assign finger_lag     = replay ? stored_lags[6*tick +: 6] : bus_lag[tick];
    assign finger_present = replay ? 4'b1111 : (4'b0001 << burst_count) - 4'd1;
    assign bus_spread     = 6'(burst_lag_max - even_min);
    assign lag_spread     = replay ? stored_spread : bus_spread;
    assign odd_min        = replay ? stored_odd : burst_lag_min[0];

    // Word w is read in tick 0 of position 2w + 2 and written back in
    // tick 3 of position 2w + 3, once both of its samples are rotated.
    assign last_word = 6'((range_end - 7'd1) >> 1);
    assign sweep_end = sweeping && (position == {last_word, 1'b1} + 7'd2) && (tick == 2'd3);

    // ==============================================================
    // Segment sequence
    // ==============================================================

    // A sweep series with the stored gains ends after the last segment that
    // starts inside the window, or after the last sweep when that does.
    assign finish = sweeping && sweep_end && replay
                    && (last_sweep || next_start[11] || (segment == 5'd19 && lag_spread == 6'(odd_min)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            segment         <= 5'd0;
            sweep_start     <= 11'd0;
            position        <= 7'd0;
            tick            <= 2'd0;
            step            <= 4'd0;
            cancel_seg_done <= 1'b0;
            replay          <= 1'b0;
            adding          <= 1'b0;
            a_now           <= 1'b0;
            a_prev          <= 1'b0;
            ahead_done      <= 1'b0;
            addback_done    <= 1'b0;
        end else begin
            cancel_seg_done <= 1'b0;
            ahead_done      <= 1'b0;
            addback_done    <= 1'b0;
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
                        if (burst_ahead) begin
                            if (rake_seg <= 5'd3) begin
                                state <= GAIN;
                            end else begin
                                cancel_seg_done <= 1'b1;
                            end
                        end else if (rake_seg != 5'd20) begin
                            state <= GAIN;
                        end else if (lag_spread != 6'(odd_min)) begin
                            state <= PHASE;
                        end else begin
                            cancel_seg_done <= 1'b1;
                        end
                    end else if (rake_turn_valid) begin
                        step  <= 4'd0;
                        state <= NORMAL;
                    end else if (addback_start && store_full) begin
                        adding      <= 1'b1;
                        replay      <= 1'b1;
                        segment     <= 5'd0;
                        sweep_start <= {stored_base, 1'b0};
                        step        <= 4'd0;
                        state       <= REGAIN;
                    end
                end

                GAIN: begin
                    step <= step + 4'd1;
                    if (step == 4'd9) begin
                        if (burst_ahead) begin
                            cancel_seg_done <= 1'b1;
                            state           <= IDLE;
                        end else begin
                            state <= PHASE;
                        end
                    end
                end

                NORMAL: begin
                    step <= step + 4'd1;
                    if (step == 4'd9) begin
                        step  <= 4'd0;
                        tick  <= 2'd0;
                        state <= TURN;
                    end
                end

                TURN: begin
                    if (step == 4'd11) begin
                        replay      <= 1'b1;
                        segment     <= 5'd0;
                        sweep_start <= {stored_base, 1'b0};
                        step        <= 4'd0;
                        state       <= REGAIN;
                    end else if (tick == 2'd2) begin
                        tick <= 2'd0;
                        step <= (turn_zero && step == 4'd0) ? 4'd11 : step + 4'd1;
                    end else if (step == 4'd10 && tick == 2'd1) begin
                        tick <= 2'd0;
                        step <= 4'd11;
                    end else begin
                        tick <= tick + 2'd1;
                    end
                end

                REGAIN: begin
                    if (step != 4'd3) begin
                        step     <= step + 4'd1;
                        position <= 7'd0;
                        tick     <= 2'd0;
                    end else begin
                        tick <= tick + 2'd1;
                        if (tick == 2'd3) begin
                            position <= position + 7'd1;
                        end
                        if (position == 7'd4 && tick == 2'd2) begin
                            state <= PHASE;
                        end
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
                    if (finish) begin
                        replay       <= 1'b0;
                        adding       <= 1'b0;
                        a_now        <= 1'b0;
                        a_prev       <= 1'b0;
                        ahead_done   <= !adding;
                        addback_done <= adding;
                        state        <= IDLE;
                    end else if (sweep_end && replay) begin
                        segment     <= segment + 5'd1;
                        sweep_start <= next_start[10:0];
                        step        <= 4'd0;
                        a_prev      <= a_now;
                        if (segment == 5'd19) begin
                            state <= PHASE;
                        end else begin
                            state <= REGAIN;
                            if (segment >= 5'd3) begin
                                a_now <= a_now ^ stored_bits[4'(5'd18 - segment)];
                            end
                        end
                    end else if (sweep_end) begin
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
    logic signed [19:0] operand;
    logic               operand_paired;
    logic signed [11:0] gain_constant;
    logic               take_tail;
    logic               operand_clk;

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

    // The operand takes the ring's tail for the preamble means, and for
    // the stored gains its I part before ticks 1 and 2 and its Q part
    // before ticks 3 and 0.
    assign take_tail = (state == NORMAL && step <= 4'd7)
                       || (regain_run && position <= 7'd3 && !tick[0]);

    atr_clock_gate u_operand_gate (
        .clk       (clk),
        .enable    ((state == GAIN && !step[3]) || take_tail),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand <= 20'sd0;
        end else if (state == GAIN) begin
            operand <= 20'(weight >>> 6);
        end else if (state == NORMAL) begin
            operand <= $signed(gain_tail);
        end else begin
            operand <= 20'($signed(gain_tail[17:0]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_paired <= 1'b0;
        end else if (state == GAIN && !step[3]) begin
            operand_paired <= paired;
        end
    end

    // ==============================================================
    // Turn
    // ==============================================================

    // Vectoring CORDIC on the multiplier, with x and y held in the
    // regeneration sums. A shift right by s is the product with 2^(10 - s)
    // read from bit 10 on. P is loaded as (P >>> k) the same way, from
    // bits 19:0 of P or, for k of 5 and more, from bits 24:5. Step 10
    // takes CORDIC step i = 11, which only turns z, because x and y are
    // not read after it. P_I and P_Q rest in the rotation sums, and a
    // burst without a decided bit (segment 3 last) has P = 0.
    logic [24:0]         turn_p_i;
    logic [24:0]         turn_p_q;
    logic [9:0]          turn_top;
    logic [3:0]          turn_k;
    logic [3:0]          turn_shift;
    logic                turn_high;
    logic [24:0]         turn_source;
    logic signed [19:0]  turn_operand;
    logic                turn_up;
    logic signed [11:0]  turn_angle;
    logic signed [11:0]  turn_step;
    logic signed [19:0]  partial_i;
    logic signed [19:0]  partial_q;

    assign turn_top  = turn_p_i[24:15] | (turn_p_q[24:15] ^ {10{turn_p_q[24]}});
    assign turn_zero = (turn_p_i == 25'd0) || (segment == 5'd3);

    always_comb begin
        turn_k = 4'd0;
        for (int b = 0; b < 10; b++) begin
            if (turn_top[b]) begin
                turn_k = 4'(b + 1);
            end
        end
    end

    assign turn_high    = (turn_k >= 4'd5);
    assign turn_source  = (tick == 2'd0) ? turn_p_i : turn_p_q;
    assign turn_operand = turn_high ? $signed(turn_source[24:5]) : $signed(turn_source[19:0]);
    assign turn_shift   = (step == 4'd0) ? 4'd10 - (turn_high ? turn_k - 4'd5 : turn_k) : 4'd9 - step;
    assign turn_up      = !partial_q[19];

    // round(16384 atan(2^-i) / 2 pi) with i = step + 1
    always_comb begin
        case (step)
            4'd1:    turn_angle = 12'sd639;
            4'd2:    turn_angle = 12'sd324;
            4'd3:    turn_angle = 12'sd163;
            4'd4:    turn_angle = 12'sd81;
            4'd5:    turn_angle = 12'sd41;
            4'd6:    turn_angle = 12'sd20;
            4'd7:    turn_angle = 12'sd10;
            4'd8:    turn_angle = 12'sd5;
            4'd9:    turn_angle = 12'sd3;
            default: turn_angle = 12'sd1;
        endcase
    end

    assign turn_step = turn_up ? turn_angle : -turn_angle;

    // ==============================================================
    // Multiplier
    // ==============================================================

    logic signed [19:0] mul_a;
    logic signed [11:0] mul_b;
    logic signed [27:0] product;
    logic signed [19:0] regen_i;
    logic signed [19:0] regen_q;
    logic [9:0]         coefficient;
    logic signed [6:0]  segment_weight;

    // 2s - 3 turns the stored gain from the middle of the preamble
    assign segment_weight = $signed({1'b0, segment, 1'b0}) - 7'sd3;

    always_comb begin
        case (state)
            PHASE: begin
                mul_a = {9'd0, sweep_start};
                mul_b = {{4{doppler[7]}}, doppler};
            end
            GAIN: begin
                mul_a = operand;
                mul_b = gain_constant;
            end
            NORMAL: begin
                mul_a = operand;
                mul_b = 12'sd256;
            end
            TURN: begin
                if (step == 4'd0) begin
                    mul_a = turn_operand;
                end else begin
                    mul_a = (tick == 2'd0) ? regen_q : regen_i;
                end
                mul_b = 12'sd1 <<< turn_shift;
            end
            REGAIN: begin
                mul_a = (step == 4'd0) ? 20'(segment_weight) : operand;
                mul_b = (step == 4'd0) ? {{2{stored_turn[9]}}, stored_turn} : {{2{coefficient[9]}}, coefficient};
            end
            default: begin
                mul_a = tick[1] ? regen_q : regen_i;
                mul_b = {{2{coefficient[9]}}, coefficient};
            end
        endcase
    end

    // Every product that is used stays below 2^27 in magnitude, the
    // largest being a regenerated sample (below 371,000) times 256.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 28'sd0;
        end else begin
            product <= 28'(mul_a * mul_b);
        end
    end

    // ==============================================================
    // Gain registers
    // ==============================================================

    // Two banks hold the gains of the segment and of the one before, and
    // swap where a new segment starts. Each bank keeps I and Q in rings
    // of four, written at the head in finger order and turned once a
    // cycle in a sweep, so the head holds finger tick - 1. Every fill
    // writes all four entries of a ring before a sweep reads it.
    logic signed [17:0] head_i [2];
    logic signed [17:0] head_q [2];
    logic               bank_now;
    logic signed [17:0] rounded;
    logic signed [17:0] gain_bus;
    logic               regain_write;
    logic               write_i;
    logic               write_q;
    logic               bank_swap;
    logic signed [21:0] rotated_i;
    logic signed [21:0] rotated_q;

    // (p + 512) >>> 10 is the upper part plus bit 9
    assign rounded      = 18'(product[27:10]) + 18'(product[9]);
    assign regain_write = regain_run && position != 7'd0 && (tick == 2'd1 || tick == 2'd2);
    assign write_i      = (state == GAIN && step >= 4'd2 && !step[0]) || (regain_write && tick == 2'd1);
    assign write_q      = (state == GAIN && step >= 4'd2 && step[0]) || (regain_write && tick == 2'd2);

    // A 16-bit window keeps the modulus of the turned gain h below
    // 94,000 even for a partner pair, so sat_18(a_s * h) is a_s * h. The
    // sign a_s is therefore applied to the chips instead of the gain.
    assign gain_bus = (state == GAIN) ? rounded : 18'((tick == 2'd1) ? rotated_i : rotated_q);

    assign bank_swap = rake_seg_valid || (state == REGAIN && step == 4'd0)
                       || (sweep_end && replay && segment == 5'd19);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_now <= 1'b0;
        end else if (bank_swap) begin
            bank_now <= !bank_now;
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
        for (genvar c = 0; c < 2; c++) begin : g_part
            logic               part_clk;
            logic               write;
            logic signed [17:0] entry [4];

            assign write = ((c == 0) ? write_i : write_q) && (bank_now == 1'(b));

            atr_clock_gate u_part_gate (
                .clk       (clk),
                .enable    (sweeping || write),
                .scan_en   (scan_en),
                .gated_clk (part_clk)
            );

            always_ff @(posedge part_clk) begin
                entry[0] <= sweeping ? entry[3] : gain_bus;
                entry[1] <= entry[0];
                entry[2] <= entry[1];
                entry[3] <= entry[2];
            end

            if (c == 0) begin : g_head_i
                assign head_i[b] = entry[0];
            end else begin : g_head_q
                assign head_q[b] = entry[0];
            end
        end
    end

    // ==============================================================
    // Rotation coefficient
    // ==============================================================

    // The phase steps in tick 3 from position 1 on, so in each position
    // it holds the phase of the one before, which the rotation uses in
    // the ticks of the position after next. The stored gains take
    // cosine, sine, sine, cosine in ticks 1 to 0, so each finger's gain
    // is read from the ring as I and then Q.
    logic signed [11:0] phase;
    logic [7:0]         table_index;
    logic [7:0]         sine_index;
    logic [9:0]         sine_value;
    logic               cosine_next;

    assign cosine_next = (state == REGAIN) ? (tick == 2'd0 || tick == 2'd3) : !tick[0];
    assign table_index = 8'((12'(phase[10:0]) + 12'd4) >> 3);
    assign sine_index  = table_index + (cosine_next ? 8'd64 : 8'd0);

    atr_rake_sine u_sine (
        .index (sine_index),
        .value (sine_value)
    );

    logic signed [9:0]  turn_clipped;

    assign turn_clipped = (phase > 12'sd511) ? 10'sd511 : (phase < -12'sd512) ? -10'sd512 : 10'(phase);

    // In the turn the phase register holds the angle z.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase       <= 12'sd0;
            coefficient <= 10'd0;
        end else begin
            if (sweeping && position == 7'd0 && tick == 2'd0) begin
                phase <= 12'(product[10:0]);
            end else if (sweeping && position != 7'd0 && tick == 2'd3) begin
                phase <= phase + {{4{doppler[7]}}, doppler};
            end else if (state == REGAIN && step == 4'd1) begin
                phase <= 12'(product[14:4]);
            end else if (state == TURN && step == 4'd0 && tick == 2'd0) begin
                phase <= 12'sd0;
            end else if (state == TURN && step != 4'd0 && step <= 4'd10 && tick == 2'd1) begin
                phase <= phase + turn_step;
            end
            coefficient <= sine_value;
        end
    end

    // ==============================================================
    // Look-ahead store
    // ==============================================================

    // In a look-ahead pass the ring sums the gains of segments 0 to 3,
    // then the sums pass the multiplier by 256 once, which gives
    // (sum + 2) >>> 2, and enter the ring again with the decided bits.
    // A finger that the burst lacks keeps a gain of 0, so the store
    // needs no finger count and the add-back sweeps all four fingers.
    logic [19:0] ring_head;
    logic [19:0] ring_sum;
    logic [2:0]  normal_index;
    logic        ring_shift;
    logic        ring_keep;
    logic [23:0] lags_in;

    assign normal_index = 3'(step - 4'd2);
    assign ring_keep    = (state == GAIN && segment != 5'd0) || (state == REGAIN);
    assign ring_sum     = (ring_keep ? gain_tail : 20'd0)
                          + ((state == GAIN && finger_present[normal_index[2:1]]) ? 20'(rounded) : 20'd0);
    assign ring_head    = (state == NORMAL) ? {rake_tag_id[2*(3'd7 - normal_index) +: 2], 18'(rounded)}
                                            : ring_sum;
    assign ring_shift   = (state == GAIN && burst_ahead && step >= 4'd2)
                          || (state == NORMAL)
                          || (regain_run && position <= 7'd3 && !tick[0]);

    always_comb begin
        for (int f = 0; f < 4; f++) begin
            lags_in[6*f +: 6] = bus_lag[f];
        end
    end

    atr_cancel_store u_store (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .gain_shift (ring_shift),
        .gain_head  (ring_head),
        .gain_tail  (gain_tail),
        .bits       (stored_bits),
        .burst_load (state == IDLE && rake_turn_valid),
        .base_in    (burst_lag_min[10:1]),
        .odd_in     (burst_lag_min[0]),
        .spread_in  (bus_spread),
        .lags_in    (lags_in),
        .doppler_in (burst_doppler),
        .base       (stored_base),
        .odd        (stored_odd),
        .spread     (stored_spread),
        .lags       (stored_lags),
        .doppler    (stored_doppler),
        .turn_load  (state == TURN && step == 4'd11),
        .turn_in    (turn_clipped),
        .turn       (stored_turn),
        .fill       (finish && !adding),
        .empty      (finish && adding),
        .full       (store_full)
    );

    // ==============================================================
    // Finger chips
    // ==============================================================

    // Tick f decides finger f of the current position, and its term is
    // summed in the cycle after. A stored burst carries its data symbol
    // a_s in the chip sign. A negative chip index lies in the previous
    // segment, which has 31 chips from segment 4 on, so the preamble
    // chip is 32 s + index, less one in segment 4, and the data chip is
    // the index modulo 31.
    logic              in_range;
    logic signed [5:0] chip_index;
    logic [6:0]        preamble_chip;
    logic [4:0]        data_chip;
    logic              in_preamble;
    logic [127:0]      preamble_code;
    logic [31:0]       data_code;
    logic              code_chip;
    logic              use_now;
    logic              use_prev;
    logic              chip_sign;
    logic              turn_sign;

    assign in_range    = (position >= 7'(odd_min)) && (position < range_end);
    assign chip_index  = 6'(($signed({1'b0, position}) - $signed({2'b00, finger_lag})) >>> 1);
    assign preamble_chip = {segment[1:0], 5'd0} + 7'(chip_index) - 7'(segment == 5'd4);
    assign data_chip     = chip_index[4:0] - 5'(chip_index[5]);
    assign in_preamble   = (segment <= 5'd3) || (segment == 5'd4 && chip_index[5]);

    // Each code gets a 0 chip past its end (preamble chip 127, data chip
    // 31). chip_sign loads code_chip in every cycle outside the turn, and
    // a read past the end would give x in simulation and any value in
    // synthesis.
    assign preamble_code = {1'b0, cfg_pre_code};
    assign data_code     = {1'b0, cfg_data_code};
    assign code_chip     = in_preamble ? preamble_code[preamble_chip] : data_code[data_chip];

    // x takes +d (y >>> s) in tick 1 and y takes -d (x >>> s) in tick 2
    assign turn_sign = (step == 4'd0) || (turn_up ^ (tick == 2'd1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_now   <= 1'b0;
            use_prev  <= 1'b0;
            chip_sign <= 1'b0;
        end else if (state == TURN) begin
            use_now   <= 1'b1;
            use_prev  <= 1'b0;
            chip_sign <= turn_sign;
        end else begin
            use_now   <= sweeping && in_range && finger_present[tick] && !last_sweep && !chip_index[5];
            use_prev  <= sweeping && in_range && finger_present[tick] && (segment != 5'd0) && chip_index[5];
            chip_sign <= code_chip ^ (chip_index[5] ? a_prev : a_now);
        end
    end

    // ==============================================================
    // Regeneration
    // ==============================================================

    logic signed [19:0] pick_i;
    logic signed [19:0] pick_q;
    logic signed [19:0] term_i;
    logic signed [19:0] term_q;
    logic signed [19:0] sum_i;
    logic signed [19:0] sum_q;
    logic               turn_x;
    logic               turn_y;
    logic               turn_clear;
    logic               partial_i_clk;
    logic               partial_q_clk;
    logic               regen_i_clk;
    logic               regen_q_clk;

    always_comb begin
        if (state == TURN) begin
            pick_i = 20'($signed(product[27:10]));
            pick_q = 20'($signed(product[27:10]));
        end else begin
            pick_i = 20'(head_i[use_now ~^ bank_now]);
            pick_q = 20'(head_q[use_now ~^ bank_now]);
        end
    end

    always_comb begin
        if (!(use_now || use_prev)) begin
            term_i = 20'sd0;
            term_q = 20'sd0;
        end else if (chip_sign) begin
            term_i = pick_i;
            term_q = pick_q;
        end else begin
            term_i = -pick_i;
            term_q = -pick_q;
        end
    end

    assign sum_i  = partial_i + term_i;
    assign sum_q  = partial_q + term_q;
    assign turn_x = (state == TURN) && (step <= 4'd9) && (tick == 2'd1);
    assign turn_y = (state == TURN) && (step <= 4'd9) && (tick == 2'd2);

    // Ticks 1 to 3 sum fingers 0 to 2, and tick 0 adds finger 3. In the
    // turn, x and y are written to both copies.
    assign turn_clear = (state == TURN) && (step == 4'd0) && (tick == 2'd0);

    atr_clock_gate u_partial_i_gate (
        .clk       (clk),
        .enable    ((sweeping && tick != 2'd0) || turn_clear || turn_x),
        .scan_en   (scan_en),
        .gated_clk (partial_i_clk)
    );

    atr_clock_gate u_partial_q_gate (
        .clk       (clk),
        .enable    ((sweeping && tick != 2'd0) || turn_clear || turn_y),
        .scan_en   (scan_en),
        .gated_clk (partial_q_clk)
    );

    atr_clock_gate u_regen_i_gate (
        .clk       (clk),
        .enable    ((sweeping && tick == 2'd0) || turn_x),
        .scan_en   (scan_en),
        .gated_clk (regen_i_clk)
    );

    atr_clock_gate u_regen_q_gate (
        .clk       (clk),
        .enable    ((sweeping && tick == 2'd0) || turn_y),
        .scan_en   (scan_en),
        .gated_clk (regen_q_clk)
    );

    always_ff @(posedge partial_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_i <= 20'sd0;
        end else if (turn_clear) begin
            partial_i <= 20'sd0;
        end else if (sweeping && tick == 2'd1) begin
            partial_i <= term_i;
        end else begin
            partial_i <= sum_i;
        end
    end

    always_ff @(posedge partial_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_q <= 20'sd0;
        end else if (turn_clear) begin
            partial_q <= 20'sd0;
        end else if (sweeping && tick == 2'd1) begin
            partial_q <= term_q;
        end else begin
            partial_q <= sum_q;
        end
    end

    always_ff @(posedge regen_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            regen_i <= 20'sd0;
        end else begin
            regen_i <= sum_i;
        end
    end

    always_ff @(posedge regen_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            regen_q <= 20'sd0;
        end else begin
            regen_q <= sum_q;
        end
    end

    // ==============================================================
    // Rotation back
    // ==============================================================

    // The products of a position arrive in ticks 2, 3, 0 and 1 of the
    // position after next. Each pair is summed as a 13-bit low part and
    // a high part whose carry is added one step later, to avoid a
    // 31-bit carry chain. The add-back forms -r exactly, as
    // (-p1 + p2 + 127) >>> 8 and (-p3 - p4 + 127) >>> 8, by inverting
    // the other products. The stored gains pair the products of ticks
    // 2 and 0 and of ticks 3 and 1. In a look-ahead pass the sums take
    // the RAKE's terms instead, P_Q added and P_I subtracted, from the
    // first decided bit (segment 4) on.
    logic [12:0]        low_i;
    logic [12:0]        low_q;
    logic               carry_i;
    logic               carry_q;
    logic signed [16:0] high_i;
    logic signed [16:0] high_q;
    logic signed [16:0] resolved_i;
    logic signed [16:0] resolved_q;
    logic               first_i;
    logic               second_i;
    logic               first_q;
    logic               second_q;
    logic               flip;
    logic               invert;
    logic               carry_in;
    logic [31:0]        addend;
    logic               rotating;
    logic               turn_add_i;
    logic               turn_add_q;
    logic               turn_first;
    logic [13:0]        first_constant;
    logic               sum_i_clk;
    logic               sum_q_clk;

    assign rotating       = sweeping || (state == REGAIN);
    assign turn_add_i     = rake_turn_add[1];
    assign turn_add_q     = rake_turn_add[0];
    assign turn_first     = (segment == 5'd4);
    assign first_i        = (tick == 2'd2) || (turn_add_i && turn_first);
    assign second_i       = ((state == REGAIN) ? (tick == 2'd0) : (tick == 2'd3)) || (turn_add_i && !turn_first);
    assign first_q        = (rotating && ((state == REGAIN) ? (tick == 2'd3) : (tick == 2'd0)))
                            || (turn_add_q && turn_first);
    assign second_q       = (tick == 2'd1) || (turn_add_q && !turn_first);
    assign flip           = adding && sweeping;
    assign invert         = (second_i || turn_add_i) ? !flip : flip;
    assign carry_in       = second_i ? !flip : (second_q && flip);
    assign addend         = (turn_add_i || turn_add_q) ? {{12{rake_turn_term[19]}}, rake_turn_term} ^ {32{invert}}
                                               : 32'(product) ^ {32{invert}};
    assign first_constant = turn_add_i ? 14'd1 : turn_add_q ? 14'd0 : 14'd128;
    assign resolved_i = high_i + 17'(carry_i);
    assign resolved_q = high_q + 17'(carry_q);

    atr_clock_gate u_sum_i_gate (
        .clk       (clk),
        .enable    (first_i || second_i),
        .scan_en   (scan_en),
        .gated_clk (sum_i_clk)
    );

    atr_clock_gate u_sum_q_gate (
        .clk       (clk),
        .enable    (first_q || second_q),
        .scan_en   (scan_en),
        .gated_clk (sum_q_clk)
    );

    always_ff @(posedge sum_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_i   <= 13'd0;
            carry_i <= 1'b0;
            high_i  <= 17'sd0;
        end else if (first_i) begin
            {carry_i, low_i} <= 14'(addend[12:0]) + first_constant;
            high_i           <= 17'($signed(addend[31:13]));
        end else begin
            {carry_i, low_i} <= 14'(low_i) + 14'(addend[12:0]) + 14'(carry_in);
            high_i           <= resolved_i + 17'($signed(addend[31:13]));
        end
    end

    always_ff @(posedge sum_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_q   <= 13'd0;
            carry_q <= 1'b0;
            high_q  <= 17'sd0;
        end else if (first_q) begin
            {carry_q, low_q} <= 14'(addend[12:0]) + first_constant;
            high_q           <= 17'($signed(addend[31:13]));
        end else begin
            {carry_q, low_q} <= 14'(low_q) + 14'(addend[12:0]) + 14'(carry_in);
            high_q           <= resolved_q + 17'($signed(addend[31:13]));
        end
    end

    assign rotated_i = {resolved_i[16:0], low_i[12:8]};
    assign rotated_q = {resolved_q[16:0], low_q[12:8]};
    assign turn_p_i  = {resolved_i[11:0], low_i};
    assign turn_p_q  = {resolved_q[11:0], low_q};

    // ==============================================================
    // Subtraction
    // ==============================================================

    // A regenerated sample beyond 17 bits saturates every result, so it
    // is clipped to 18 bits without changing a result or its count.
    function automatic logic signed [17:0] clip(input logic signed [21:0] value);
        if (value > 22'sd131071) begin
            return 18'sh1FFFF;
        end else if (value < -22'sd131072) begin
            return 18'sh20000;
        end
        return 18'(value);
    endfunction

    // bit 16 is set where the result saturated
    function automatic logic [16:0] subtract(input logic [15:0] sample, input logic signed [17:0] regen);
        logic signed [18:0] difference;
        difference = 19'($signed(sample)) - 19'(regen);
        if (difference > 19'sd32767) begin
            return {1'b1, 16'h7FFF};
        end else if (difference < -19'sd32768) begin
            return {1'b1, 16'h8000};
        end
        return {1'b0, difference[15:0]};
    endfunction

    // The even sample of a word is subtracted in tick 3 of its position,
    // where the word has arrived, and the odd one in tick 3 of the next,
    // where the word is written. The I part is held from tick 0, and the
    // Q part is still in its sum in tick 3.
    logic signed [17:0] held_i;
    logic [32:0]        even_result;
    logic [31:0]        sample_pair;
    logic [16:0]        result_i;
    logic [16:0]        result_q;
    logic               held_clk;
    logic               even_clk;
    logic               word_beyond;

    atr_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (sweeping && tick == 2'd0),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    atr_clock_gate u_even_gate (
        .clk       (clk),
        .enable    (sweeping && tick == 2'd3 && !position[0]),
        .scan_en   (scan_en),
        .gated_clk (even_clk)
    );

    assign sample_pair = position[0] ? rb_rdata[63:32] : rb_rdata[31:0];
    assign result_i    = subtract(sample_pair[31:16], held_i);
    assign result_q    = subtract(sample_pair[15:0], clip(rotated_q));

    always_ff @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_i <= 18'sd0;
        end else begin
            held_i <= clip(rotated_i);
        end
    end

    always_ff @(posedge even_clk or negedge rst_n) begin
        if (!rst_n) begin
            even_result <= 33'd0;
        end else begin
            even_result <= {result_i[16] || result_q[16], result_i[15:0], result_q[15:0]};
        end
    end

    assign cancel_wdata = {result_i[15:0], result_q[15:0], even_result[31:0]};

    // Registered here, because the count crosses the core to the host.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookahead_saturated <= 2'd0;
        end else begin
            lookahead_saturated <= (cancel_wr && replay) ? 2'(result_i[16] || result_q[16]) + 2'(even_result[32])
                                                         : 2'd0;
        end
    end

    // A stored burst's sweeps stop at window position 2,047. An accepted
    // burst never reaches it.
    assign {word_beyond, cancel_word} = {1'b0, sweep_start[10:1]} + 11'(position[6:1]) - 11'd1;

    assign cancel_rd = sweeping && (tick == 2'd0) && !position[0] && (position >= 7'd2)
                       && (position[6:1] <= last_word + 6'd1) && !word_beyond;
    assign cancel_wr = sweeping && (tick == 2'd3) && position[0] && (position >= 7'd3)
                       && (position[6:1] <= last_word + 6'd1) && !word_beyond;

endmodule
