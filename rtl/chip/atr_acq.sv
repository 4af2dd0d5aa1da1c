// ------------------------------------------------------------------
// atr_acq.sv      Window timer, pass loop and record assembly
// ------------------------------------------------------------------
module atr_acq (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         rb_accept,
    input  logic         rb_idle,
    input  logic [9:0]   rb_staged,
    output logic         acq_freeze,
    output logic         acq_hydro,

    output logic         ctl_start,
    output logic [1:0]   ctl_op,
    output logic [7:0]   ctl_doppler,
    output logic [4:0]   ctl_shift,
    output logic [126:0] ctl_code,
    input  logic         ctl_busy,
    input  logic         ctl_done,

    output logic         pk_list,
    output logic [2:0]   pk_sel,
    input  logic [3:0]   pk_count,
    input  logic [10:0]  pk_lag,
    input  logic [4:0]   pk_shift,
    input  logic [15:0]  pk_mag,
    input  logic [5:0]   pk_exp,

    input  logic         cfg_run,
    input  logic         cfg_capture,
    input  logic [7:0]   cfg_conv_period,
    input  logic [15:0]  cfg_threshold,
    input  logic [5:0]   cfg_thresh_exp,
    input  logic [5:0]   cfg_shifts,
    input  logic [3:0]   cfg_passes,
    input  logic [126:0] cfg_pre_code,
    input  logic         cfg_code_changed,
    output logic [4:0]   acq_dop_index,
    input  logic [7:0]   cfg_doppler,

    input  logic [15:0]  pps_seconds,
    input  logic [26:0]  pps_cycles,
    input  logic [26:0]  pps_last_len,

    output logic         win_close,
    output logic         rec_push,
    output logic [133:0] rec_data,
    output logic         acq_busy,
    output logic         acq_pre_ready,

    output logic         burst_start,
    output logic         burst_ahead,
    output logic [7:0]   burst_doppler,
    output logic [2:0]   burst_count,
    output logic [43:0]  burst_lag,
    output logic [10:0]  burst_lag_min,
    output logic [10:0]  burst_lag_max,
    output logic [11:0]  burst_partner,
    input  logic         burst_done,
    input  logic [15:0]  rake_tag_id,
    input  logic         ahead_done,
    input  logic         store_full,
    output logic         addback_start,
    input  logic         addback_done
);

    typedef enum logic [3:0] {
        IDLE,
        PREAMBLE,
        PREAMBLE_WAIT,
        LOAD,
        PASS,
        FORWARD_WAIT,
        SHIFT,
        SHIFT_WAIT,
        SCAN,
        BURST,
        BURST_WAIT,
        RECORD,
        NEXT_HYDRO,
        ADDBACK,
        ADDBACK_WAIT,
        FINISH
    } state_t;

    state_t state;

    // ==============================================================
    // Window timer
    // ==============================================================

    logic [9:0] window_count;
    logic [1:0] closes;
    logic       window_end;
    logic       close_now;

    assign window_end = rb_accept && (window_count == 10'd799);
    assign close_now  = window_end && (closes == 2'd2) && cfg_run && rb_idle && (state == IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= 10'd0;
            closes       <= 2'd0;
        end else if (rb_accept) begin
            if (window_end) begin
                window_count <= 10'd0;
                if (closes != 2'd2) begin
                    closes <= closes + 2'd1;
                end
            end else begin
                window_count <= window_count + 10'd1;
            end
        end
    end

    // ==============================================================
    // Close time stamp
    // ==============================================================

    logic        stamp_clk;
    logic [15:0] window_seconds;
    logic [26:0] window_cycles;
    logic [26:0] window_second_length;
    logic [12:0] sample_period;
    logic [7:0]  conversion_period;

    assign conversion_period = (cfg_conv_period < 8'd40) ? 8'd40 : cfg_conv_period;

    atr_clock_gate u_stamp_gate (
        .clk       (clk),
        .enable    (close_now),
        .scan_en   (scan_en),
        .gated_clk (stamp_clk)
    );

    always_ff @(posedge stamp_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_seconds       <= 16'd0;
            window_cycles        <= 27'd0;
            window_second_length <= 27'd0;
            sample_period        <= 13'd0;
        end else begin
            window_seconds       <= pps_seconds;
            window_cycles        <= pps_cycles;
            window_second_length <= pps_last_len;
            sample_period        <= cfg_capture ? 13'(conversion_period)
                                                : (13'(conversion_period) << 5) - (13'(conversion_period) << 1);
        end
    end

    // ==============================================================
    // Loop sequence
    // ==============================================================

    logic        preamble_stale;
    logic [1:0]  load_wait;
    logic [4:0]  shift_index;
    logic [3:0]  pass_count;
    logic [5:0]  scan_step;
    logic        scan_end;
    logic [2:0]  finger_count;
    logic [4:0]  burst_shift;
    logic        time_busy;
    logic        correlator_ready;
    logic        last_pass;
    logic        staging_full;

    assign correlator_ready = !ctl_busy && !ctl_start;
    assign last_pass        = (pass_count + 4'd1 >= cfg_passes);
    assign staging_full     = (rb_staged >= 10'd448);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            preamble_stale <= 1'b1;
            acq_pre_ready  <= 1'b0;
            acq_freeze     <= 1'b0;
            acq_hydro      <= 1'b0;
            win_close      <= 1'b0;
            ctl_start      <= 1'b0;
            ctl_op         <= 2'd0;
            load_wait      <= 2'd0;
            shift_index    <= 5'd0;
            pass_count     <= 4'd0;
            burst_start    <= 1'b0;
            rec_push       <= 1'b0;
        end else begin
            win_close   <= 1'b0;
            ctl_start   <= 1'b0;
            burst_start <= 1'b0;
            rec_push    <= 1'b0;
            if (cfg_code_changed) begin
                preamble_stale <= 1'b1;
                acq_pre_ready  <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (close_now) begin
                        acq_freeze <= 1'b1;
                        acq_hydro  <= 1'b0;
                        pass_count <= 4'd0;
                        win_close  <= 1'b1;
                        load_wait  <= 2'd0;
                        state      <= LOAD;
                    end else if (preamble_stale) begin
                        state <= PREAMBLE;
                    end
                end

                // settings load at the close and report a code change a cycle later
                LOAD: begin
                    load_wait <= load_wait + 2'd1;
                    if (load_wait == 2'd3) begin
                        state <= preamble_stale ? PREAMBLE : PASS;
                    end
                end

                PREAMBLE: begin
                    if (correlator_ready) begin
                        ctl_start      <= 1'b1;
                        ctl_op         <= 2'd1;
                        preamble_stale <= 1'b0;
                        state          <= PREAMBLE_WAIT;
                    end
                end

                PREAMBLE_WAIT: begin
                    if (ctl_done) begin
                        acq_pre_ready <= 1'b1;
                        state         <= acq_freeze ? PASS : IDLE;
                    end
                end

                PASS: begin
                    if (staging_full) begin
                        state <= store_full ? ADDBACK : FINISH;
                    end else if (correlator_ready) begin
                        ctl_start <= 1'b1;
                        ctl_op    <= 2'd0;
                        state     <= FORWARD_WAIT;
                    end
                end

                FORWARD_WAIT: begin
                    if (ctl_done) begin
                        shift_index <= 5'd0;
                        state       <= SHIFT;
                    end
                end

                SHIFT: begin
                    if (correlator_ready) begin
                        ctl_start <= 1'b1;
                        ctl_op    <= 2'd2;
                        state     <= SHIFT_WAIT;
                    end
                end

                SHIFT_WAIT: begin
                    if (ctl_done) begin
                        if (6'(shift_index) + 6'd1 >= cfg_shifts) begin
                            state <= SCAN;
                        end else begin
                            shift_index <= shift_index + 5'd1;
                            state       <= SHIFT;
                        end
                    end
                end

                SCAN: begin
                    if (scan_end) begin
                        state <= (finger_count == 3'd0) ? NEXT_HYDRO : BURST;
                    end
                end

                BURST: begin
                    burst_start <= 1'b1;
                    state       <= BURST_WAIT;
                end

                BURST_WAIT: begin
                    if (burst_ahead && ahead_done) begin
                        pass_count <= pass_count + 4'd1;
                        state      <= last_pass ? NEXT_HYDRO : PASS;
                    end else if (!burst_ahead && burst_done) begin
                        state <= RECORD;
                    end
                end

                RECORD: begin
                    if (!time_busy) begin
                        rec_push   <= 1'b1;
                        pass_count <= pass_count + 4'd1;
                        state      <= last_pass ? NEXT_HYDRO : PASS;
                    end
                end

                NEXT_HYDRO: begin
                    if (store_full) begin
                        state <= ADDBACK;
                    end else if (!acq_hydro) begin
                        acq_hydro  <= 1'b1;
                        pass_count <= 4'd0;
                        state      <= PASS;
                    end else begin
                        state <= FINISH;
                    end
                end

                // acq_hydro is held until addback_done, because the
                // residual port serves the add-back for the selected
                // hydrophone.
                ADDBACK: begin
                    state <= ADDBACK_WAIT;
                end

                // At a staging limit PASS ends hydrophone 1's loop at once
                ADDBACK_WAIT: begin
                    if (addback_done) begin
                        state <= NEXT_HYDRO;
                    end
                end

                default: begin
                    acq_freeze <= 1'b0;
                    state      <= IDLE;
                end
            endcase
        end
    end

    assign acq_busy      = acq_freeze;
    assign addback_start = (state == ADDBACK);
    assign ctl_shift     = shift_index;
    assign ctl_doppler   = cfg_doppler;
    assign ctl_code      = cfg_pre_code;
    assign acq_dop_index = (state == BURST) ? burst_shift : shift_index;

    // ==============================================================
    // Peak scan and finger selection
    // ==============================================================

    // Entries are sorted from the strongest and share one exponent. Each
    // entry is selected for four cycles. The peak outputs show it from
    // the third, where it is registered. Its threshold result and lag
    // tests are registered in the fourth, and it is judged in the cycle
    // after.
    //
    // The look-ahead list is selected in the second cycle of accepted
    // entry 0 (A), so look-ahead entry 0 (B) shows in the fourth, beside
    // the registered A. A taken B replaces A in the entry registers there,
    // and the later entries come from its list. B's presence and
    // threshold follow from a magnitude above A's, because both lists
    // share one exponent and an absent entry shows 0.
    logic [15:0] peak_mag;
    logic [5:0]  peak_exp;
    logic [10:0] entry_lag;
    logic [4:0]  entry_shift;
    logic [15:0] entry_mag;
    logic [5:0]  entry_exp;
    logic        entry_valid;
    logic        entry_passes;
    logic        entry_near;
    logic        entry_same_shift;
    logic [3:0]  entry_adjacent;
    logic [1:0]  entry_adjacent_finger;
    logic        judge;
    logic        judge_first;
    logic [11:0] distance;
    logic [10:0] lag_above;
    logic [10:0] lag_below;
    logic [3:0]  adjacent;
    logic [3:0]  paired;
    logic [1:0]  adjacent_finger;
    logic        candidate;
    logic        take;
    logic        entry_reaches;
    logic        ahead_found;

    assign pk_list     = burst_ahead;
    assign pk_sel      = scan_step[4:2];
    assign scan_end    = (state == SCAN) && (scan_step == 6'd32);
    assign judge       = (state == SCAN) && (scan_step[1:0] == 2'd0) && (scan_step != 6'd0) && entry_valid;
    assign judge_first = judge && (scan_step == 6'd4);
    assign distance    = {1'b0, entry_lag} - {1'b0, burst_lag[10:0]};
    assign lag_above   = entry_lag + 11'd1;
    assign lag_below   = entry_lag - 11'd1;

    always_comb begin
        adjacent_finger = 2'd0;
        for (int f = 0; f < 4; f++) begin
            paired[f]   = burst_partner[3*f + 2];
            adjacent[f] = (3'(f) < finger_count)
                          && (burst_lag[11*f +: 11] == lag_above || burst_lag[11*f +: 11] == lag_below);
            if (adjacent[f]) begin
                adjacent_finger = 2'(f);
            end
        end
    end

    assign candidate = judge && entry_passes && (finger_count != 3'd0) && (finger_count != 3'd4)
                       && entry_same_shift && entry_near;
    assign take      = candidate && ((entry_adjacent == 4'd0)
                       || (((entry_adjacent & (entry_adjacent - 4'd1)) == 4'd0) && !paired[entry_adjacent_finger]));

    function automatic logic at_threshold(input logic [15:0] mag, input logic [5:0] mag_exp,
                                          input logic [15:0] limit, input logic [5:0] limit_exp);
        logic [31:0] scaled;
        logic [5:0]  gap;
        if (mag_exp >= limit_exp) begin
            gap    = mag_exp - limit_exp;
            scaled = (gap >= 6'd16) ? {mag, 16'd0} : {16'd0, mag} << gap;
            return scaled >= {16'd0, limit};
        end
        gap    = limit_exp - mag_exp;
        scaled = (gap >= 6'd16) ? {limit, 16'd0} : {16'd0, limit} << gap;
        return {16'd0, mag} >= scaled;
    endfunction

    assign entry_reaches = at_threshold(entry_mag, entry_exp, cfg_threshold, cfg_thresh_exp);

    // A's lag is at most 799, so A.lag + 1246 fits 11 bits
    assign ahead_found   = (state == SCAN) && (scan_step == 6'd3) && entry_valid && entry_reaches
                           && (pk_mag > entry_mag) && (pk_lag < entry_lag + 11'd1246)
                           && !store_full && !last_pass;

    // burst_ahead also drives pk_list, so it is high in the second to
    // fourth cycles of every scan. The RAKE and the canceller read it
    // only from burst_start on.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_ahead <= 1'b0;
        end else if (state == SCAN && scan_step == 6'd0) begin
            burst_ahead <= 1'b1;
        end else if (state == SCAN && scan_step == 6'd3) begin
            burst_ahead <= ahead_found;
        end else if (ahead_done) begin
            burst_ahead <= 1'b0;
        end
    end

    // entry registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_lag   <= 11'd0;
            entry_shift <= 5'd0;
            entry_mag   <= 16'd0;
            entry_exp   <= 6'd0;
            entry_valid <= 1'b0;
        end else if ((state == SCAN && scan_step[1:0] == 2'd2) || ahead_found) begin
            entry_lag   <= pk_lag;
            entry_shift <= pk_shift;
            entry_mag   <= pk_mag;
            entry_exp   <= pk_exp;
            entry_valid <= {1'b0, scan_step[4:2]} < pk_count;
        end else if (state != SCAN) begin
            entry_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_passes          <= 1'b0;
            entry_near            <= 1'b0;
            entry_same_shift      <= 1'b0;
            entry_adjacent        <= 4'd0;
            entry_adjacent_finger <= 2'd0;
        end else if (scan_step[1:0] == 2'd3) begin
            entry_passes          <= entry_reaches;
            entry_near            <= ($signed(distance) >= -12'sd16) && ($signed(distance) <= 12'sd16);
            entry_same_shift      <= (entry_shift == burst_shift);
            entry_adjacent        <= adjacent;
            entry_adjacent_finger <= adjacent_finger;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_step     <= 6'd0;
            finger_count  <= 3'd0;
            burst_shift   <= 5'd0;
            burst_lag     <= {44{1'b1}};
            burst_lag_min <= 11'd0;
            burst_lag_max <= 11'd0;
            burst_partner <= 12'd0;
            peak_mag      <= 16'd0;
            peak_exp      <= 6'd0;
        end else if (state != SCAN) begin
            scan_step <= 6'd0;
            if (state == SHIFT_WAIT) begin
                finger_count  <= 3'd0;
                burst_lag     <= {44{1'b1}};
                burst_partner <= 12'd0;
            end
        end else begin
            scan_step <= scan_step + 6'd1;
            if (judge_first && entry_passes) begin
                finger_count    <= 3'd1;
                burst_shift     <= entry_shift;
                burst_lag[10:0] <= entry_lag;
                burst_lag_min   <= entry_lag;
                burst_lag_max   <= entry_lag;
                peak_mag        <= entry_mag;
                peak_exp        <= entry_exp;
            end else if (take) begin
                finger_count <= finger_count + 3'd1;
                if (entry_lag < burst_lag_min) begin
                    burst_lag_min <= entry_lag;
                end
                if (entry_lag > burst_lag_max) begin
                    burst_lag_max <= entry_lag;
                end

                // Fingers are written through constant slices, since two
                // variable slices of one vector in one process are read
                // differently by some tools.
                for (int f = 0; f < 4; f++) begin
                    if (finger_count == 3'(f)) begin
                        burst_lag[11*f +: 11] <= entry_lag;
                    end
                    if (entry_adjacent != 4'd0 && finger_count == 3'(f)) begin
                        burst_partner[3*f +: 3] <= {1'b1, entry_adjacent_finger};
                    end
                    if (entry_adjacent != 4'd0 && entry_adjacent_finger == 2'(f)) begin
                        burst_partner[3*f +: 3] <= {1'b1, 2'(finger_count)};
                    end
                end
            end
        end
    end

    assign burst_count = finger_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_doppler <= 8'd0;
        end else if (state == BURST) begin
            burst_doppler <= cfg_doppler;
        end
    end

    // ==============================================================
    // Arrival time
    // ==============================================================

    // The delay (2047 - L0) * Ts is subtracted bit by bit, and every
    // second that the result reaches back is borrowed whole.
    logic signed [27:0] arrival_cycles;
    logic [15:0]        arrival_seconds;
    logic [23:0]        delay_step;
    logic [10:0]        delay_bits;
    logic [3:0]         delay_count;
    logic [27:0]        second_length;

    assign second_length = (window_second_length == 27'd0) ? 28'h800_0000 : {1'b0, window_second_length};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_busy       <= 1'b0;
            arrival_cycles  <= 28'sd0;
            arrival_seconds <= 16'd0;
            delay_step      <= 24'd0;
            delay_bits      <= 11'd0;
            delay_count     <= 4'd0;
        end else if (state == BURST) begin
            time_busy       <= 1'b1;
            arrival_cycles  <= {1'b0, window_cycles};
            arrival_seconds <= window_seconds;
            delay_step      <= 24'(sample_period);
            delay_bits      <= ~burst_lag[10:0];
            delay_count     <= 4'd0;
        end else if (time_busy) begin
            if (delay_count != 4'd11) begin
                if (delay_bits[0]) begin
                    arrival_cycles <= arrival_cycles - $signed({4'd0, delay_step});
                end
                delay_step  <= delay_step << 1;
                delay_bits  <= delay_bits >> 1;
                delay_count <= delay_count + 4'd1;
            end else if (arrival_cycles[27]) begin
                arrival_cycles  <= arrival_cycles + $signed(second_length);
                arrival_seconds <= arrival_seconds - 16'd1;
            end else begin
                time_busy <= 1'b0;
            end
        end
    end

    // ==============================================================
    // Record
    // ==============================================================

    assign rec_data = {rake_tag_id, acq_hydro, burst_doppler, arrival_seconds, arrival_cycles[26:0],
                       burst_lag[10:0], burst_lag[21:11], burst_lag[32:22], burst_lag[43:33],
                       peak_mag, peak_exp};

endmodule
