// ------------------------------------------------------------------
// atr_rake.sv      Four-finger RAKE with differential detection
// ------------------------------------------------------------------
module atr_rake (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         burst_start,
    input  logic [7:0]   burst_doppler,
    input  logic [2:0]   burst_count,
    input  logic [43:0]  burst_lag,
    // verilator lint_off UNUSEDSIGNAL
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
    output logic [15:0]  rake_tag_id
);

    typedef enum logic [2:0] {
        IDLE,
        PHASE,
        SWEEP,
        SCALE,
        DETECT,
        WAIT
    } state_t;

    state_t      state;
    logic [4:0]  segment;
    logic        seg_short;
    logic [10:0] even_min;
    logic [10:0] sweep_start;
    logic [5:0]  lag_spread;
    logic [5:0]  last_frame;
    logic [5:0]  frame;
    logic [1:0]  slot;
    logic        sweep_end;
    logic [2:0]  step;
    logic        cancel_seen;

    // ==============================================================
    // Burst geometry
    // ==============================================================

    logic [6:0]  finger_offset [4];
    logic [3:0]  finger_present;

    assign even_min    = {burst_lag_min[10:1], 1'b0};
    assign seg_short   = (segment >= 5'd3);
    assign last_frame  = 6'((7'(lag_spread) + (seg_short ? 7'd61 : 7'd63)) >> 1);
    assign sweep_end   = (state == SWEEP) && (frame == last_frame + 6'd2) && (slot == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int f = 0; f < 4; f++) begin
                finger_offset[f] <= 7'd0;
            end
            finger_present <= 4'd0;
            lag_spread     <= 6'd0;
        end else if (burst_start) begin
            for (int f = 0; f < 4; f++) begin
                finger_offset[f] <= 7'(even_min - burst_lag[11*f +: 11]);
            end
            finger_present <= (4'b0001 << burst_count) - 4'd1;
            lag_spread     <= 6'(burst_lag_max - even_min);
        end
    end

    // ==============================================================
    // Segment sequence
    // ==============================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            segment        <= 5'd0;
            sweep_start    <= 11'd0;
            frame          <= 6'd0;
            slot           <= 2'd0;
            step           <= 3'd0;
            cancel_seen    <= 1'b0;
            rake_seg_valid <= 1'b0;
            burst_done     <= 1'b0;
        end else begin
            rake_seg_valid <= 1'b0;
            burst_done     <= 1'b0;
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
                    frame <= 6'd0;
                    slot  <= 2'd0;
                    state <= SWEEP;
                end

                SWEEP: begin
                    slot <= slot + 2'd1;
                    if (slot == 2'd3) begin
                        frame <= frame + 6'd1;
                    end
                    if (sweep_end) begin
                        rake_seg_valid <= 1'b1;
                        cancel_seen    <= 1'b0;
                        step           <= 3'd0;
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
                    step <= step + 3'd1;
                    if (step == 3'd7) begin
                        state <= WAIT;
                    end
                end

                default: begin
                    if (cancel_seen || cancel_seg_done) begin
                        cancel_seen <= 1'b0;
                        if (segment == 5'd20) begin
                            burst_done <= 1'b1;
                            state      <= IDLE;
                        end else if (segment == 5'd19) begin
                            segment        <= 5'd20;
                            rake_seg_valid <= 1'b1;
                        end else begin
                            segment     <= segment + 5'd1;
                            sweep_start <= sweep_start + (seg_short ? 11'd62 : 11'd64);
                            state       <= PHASE;
                        end
                    end
                end
            endcase
        end
    end

    assign rake_seg    = segment;
    assign rake_rd     = (state == SWEEP) && (slot == 2'd0) && (frame <= last_frame);
    assign rake_word   = sweep_start[10:1] + 10'(frame);

    // ==============================================================
    // Sample pipeline
    // ==============================================================

    // Each word takes one frame of four cycles. A sample is loaded,
    // multiplied by the cosine and then by the sine, and summed into
    // the fingers in the cycle after.
    logic        load_even;
    logic        load_odd;
    logic        load;
    logic        phase_zero;
    logic        phase_one;
    logic        sum_cycle;
    logic [31:0] sample;
    logic [10:0] phase;
    logic [7:0]  table_index;
    logic [7:0]  current_index;
    logic [7:0]  sine_index;
    logic [9:0]  sine_value;
    logic [9:0]  coefficient;

    assign load_even   = (state == SWEEP) && (slot == 2'd3) && (frame <= last_frame);
    assign load_odd    = (state == SWEEP) && (slot == 2'd1) && (frame != 6'd0) && (frame <= last_frame + 6'd1);
    assign load        = load_even | load_odd;
    assign phase_zero  = (state == SWEEP) && !slot[0];
    assign phase_one   = (state == SWEEP) && slot[0];
    assign sum_cycle   = phase_zero && (frame != 6'd0);
    assign table_index = 8'((12'(phase) + 12'd4) >> 3);
    assign sine_index  = load ? table_index + 8'd64 : current_index;

    atr_rake_sine u_sine (
        .index (sine_index),
        .value (sine_value)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample        <= 32'd0;
            current_index <= 8'd0;
            coefficient   <= 10'd0;
        end else begin
            if (load_even) begin
                sample <= rb_rdata[31:0];
            end else if (load_odd) begin
                sample <= rb_rdata[63:32];
            end
            if (load) begin
                current_index <= table_index;
            end
            if (load || phase_zero) begin
                coefficient <= sine_value;
            end
        end
    end

    // ==============================================================
    // Multipliers
    // ==============================================================

    logic signed [15:0] mul_a1;
    logic signed [15:0] mul_a2;
    logic signed [9:0]  mul_b1;
    logic signed [9:0]  mul_b2;
    logic signed [25:0] product1;
    logic signed [25:0] product2;
    logic signed [25:0] cos_product1;
    logic signed [25:0] cos_product2;
    logic signed [25:0] sin_product1;
    logic signed [25:0] sin_product2;
    logic signed [15:0] scaled_i;
    logic signed [15:0] scaled_q;
    logic signed [9:0]  reference_i [4];
    logic signed [9:0]  reference_q [4];
    logic [1:0]         scale_finger;
    logic [1:0]         product_finger;

    assign scale_finger   = step[1:0];
    assign product_finger = 2'(step - 3'd1);

    always_comb begin
        if (state == PHASE) begin
            mul_a1 = {5'd0, sweep_start};
            mul_a2 = mul_a1;
            mul_b1 = {{2{burst_doppler[7]}}, burst_doppler};
            mul_b2 = mul_b1;
        end else if (state == DETECT) begin
            mul_a1 = scaled_i;
            mul_a2 = scaled_q;
            mul_b1 = reference_i[product_finger];
            mul_b2 = reference_q[product_finger];
        end else begin
            mul_a1 = slot[0] ? sample[15:0] : sample[31:16];
            mul_a2 = slot[0] ? sample[31:16] : sample[15:0];
            mul_b1 = coefficient;
            mul_b2 = coefficient;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cos_product1 <= 26'sd0;
            cos_product2 <= 26'sd0;
            sin_product1 <= 26'sd0;
            sin_product2 <= 26'sd0;
        end else if (phase_one) begin
            sin_product1 <= product1;
            sin_product2 <= product2;
        end else begin
            cos_product1 <= product1;
            cos_product2 <= product2;
        end
    end

    assign product1 = mul_a1 * mul_b1;
    assign product2 = mul_a2 * mul_b2;

    // rotation phase in units of 2 pi / 2048, from the window position
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 11'd0;
        end else if (state == PHASE) begin
            phase <= product1[10:0];
        end else if (load) begin
            phase <= phase + {{3{burst_doppler[7]}}, burst_doppler};
        end
    end

    // ==============================================================
    // Finger chips
    // ==============================================================

    logic [31:0] seg_code;
    logic [6:0]  sample_index;
    logic [3:0]  chip_active;
    logic [3:0]  chip_sign;

    always_comb begin
        case (segment)
            5'd0:    seg_code = cfg_pre_code[31:0];
            5'd1:    seg_code = cfg_pre_code[63:32];
            5'd2:    seg_code = cfg_pre_code[95:64];
            5'd3:    seg_code = {1'b0, cfg_pre_code[126:96]};
            default: seg_code = {1'b0, cfg_data_code};
        endcase
    end

    // slot 1 decides the even sample of the previous frame, slot 3 the odd one
    assign sample_index = {frame - 6'd1, slot[1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_active <= 4'd0;
            chip_sign   <= 4'd0;
        end else if (phase_one) begin
            for (int f = 0; f < 4; f++) begin
                logic signed [7:0] relative;
                relative       = $signed({1'b0, sample_index}) + $signed({finger_offset[f][6], finger_offset[f]});
                chip_active[f] <= finger_present[f] && (frame != 6'd0) && (frame <= last_frame + 6'd1)
                                  && !relative[7] && (relative < (seg_short ? 8'sd62 : 8'sd64));
                chip_sign[f]   <= seg_code[relative[5:1]];
            end
        end
    end

    // ==============================================================
    // Finger sums
    // ==============================================================

    logic signed [26:0] rotated_i_full;
    logic signed [26:0] rotated_q_full;
    logic signed [16:0] rotated_i;
    logic signed [16:0] rotated_q;
    logic signed [22:0] sum_i [4];
    logic signed [22:0] sum_q [4];
    logic               sum_enable;
    logic               sum_clk;

    assign rotated_i_full = 27'(cos_product1) + 27'(sin_product1) + 27'sd128;
    assign rotated_q_full = 27'(cos_product2) - 27'(sin_product2) + 27'sd128;
    assign rotated_i      = 17'(rotated_i_full >>> 8);
    assign rotated_q      = 17'(rotated_q_full >>> 8);
    assign sum_enable     = (state == PHASE) || (sum_cycle && |chip_active);

    atr_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (sum_enable),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int f = 0; f < 4; f++) begin
                sum_i[f] <= 23'sd0;
                sum_q[f] <= 23'sd0;
            end
        end else if (state == PHASE) begin
            for (int f = 0; f < 4; f++) begin
                sum_i[f] <= 23'sd0;
                sum_q[f] <= 23'sd0;
            end
        end else begin
            for (int f = 0; f < 4; f++) begin
                if (chip_active[f]) begin
                    sum_i[f] <= chip_sign[f] ? sum_i[f] + 23'(rotated_i) : sum_i[f] - 23'(rotated_i);
                    sum_q[f] <= chip_sign[f] ? sum_q[f] + 23'(rotated_q) : sum_q[f] - 23'(rotated_q);
                end
            end
        end
    end

    always_comb begin
        for (int f = 0; f < 4; f++) begin
            rake_y[46*f +: 46] = {sum_i[f], sum_q[f]};
        end
    end

    // ==============================================================
    // Differential detection
    // ==============================================================

    logic [3:0]         scale_shift;
    logic [22:0]        scale_magnitude;
    logic signed [22:0] shifted_i;
    logic signed [22:0] shifted_q;
    logic signed [26:0] product_sum;
    logic signed [28:0] metric;
    logic [15:0]        tag;

    assign scale_magnitude = (sum_i[0] ^ {23{sum_i[0][22]}}) | (sum_q[0] ^ {23{sum_q[0][22]}});
    assign shifted_i       = sum_i[scale_finger] >>> scale_shift;
    assign shifted_q       = sum_q[scale_finger] >>> scale_shift;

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

    // steps 0 to 3 scale a finger, 1 to 4 multiply it, 2 to 5 add the
    // two products and 3 to 6 accumulate them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_i <= 16'sd0;
            scaled_q <= 16'sd0;
        end else if (state == DETECT && !step[2]) begin
            scaled_i <= saturate16(shifted_i);
            scaled_q <= saturate16(shifted_q);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int f = 0; f < 4; f++) begin
                reference_i[f] <= 10'sd0;
                reference_q[f] <= 10'sd0;
            end
        end else if (state == DETECT && step != 3'd0 && step <= 3'd4) begin
            reference_i[product_finger] <= saturate10(scaled_i);
            reference_q[product_finger] <= saturate10(scaled_q);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_sum <= 27'sd0;
            metric      <= 29'sd0;
            tag         <= 16'd0;
        end else if (state == DETECT) begin
            product_sum <= 27'(cos_product1) + 27'(cos_product2);
            if (step == 3'd0) begin
                metric <= 29'sd0;
            end else if (step >= 3'd3 && step <= 3'd6) begin
                metric <= metric + 29'(product_sum);
            end else if (step == 3'd7 && segment != 5'd3) begin
                tag <= {tag[14:0], metric[28]};
            end
        end
    end

    assign rake_tag_id = tag;

endmodule
