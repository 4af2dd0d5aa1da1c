// ------------------------------------------------------------------
// busy_miter.sv      Pass loop and sequencer against the mutant
// ------------------------------------------------------------------
module busy_miter (
    input logic         clk,
    input logic         rst_n,
    input logic         rb_accept,
    input logic         rb_idle,
    input logic [9:0]   rb_staged,
    input logic [3:0]   pk_count,
    input logic [10:0]  pk_lag,
    input logic [4:0]   pk_shift,
    input logic [15:0]  pk_mag,
    input logic [5:0]   pk_exp,
    input logic         cfg_run,
    input logic         cfg_capture,
    input logic [7:0]   cfg_conv_period,
    input logic [15:0]  cfg_threshold,
    input logic [5:0]   cfg_thresh_exp,
    input logic [5:0]   cfg_shifts,
    input logic [3:0]   cfg_passes,
    input logic [126:0] cfg_pre_code,
    input logic         cfg_code_changed,
    input logic [7:0]   cfg_doppler,
    input logic [15:0]  pps_seconds,
    input logic [26:0]  pps_cycles,
    input logic [26:0]  pps_last_len,
    input logic         burst_done,
    input logic [15:0]  rake_tag_id,
    input logic         ahead_done,
    input logic         store_full,
    input logic         addback_done,
    input logic         write_event,
    input logic [1:0]   write_mask,
    input logic         hold
);

    localparam logic [3:0] PREAMBLE_WAIT = 4'd2;
    localparam logic [3:0] FORWARD_WAIT  = 4'd5;
    localparam logic [3:0] SHIFT_WAIT    = 4'd7;
    localparam logic [1:0] SEQ_IDLE      = 2'd0;
    localparam logic [1:0] SEQ_RUN       = 2'd1;
    localparam logic [1:0] SEQ_FINISH    = 2'd2;

    // Outputs of the pass loop
    logic         acq_freeze [2];
    logic         acq_hydro [2];
    logic         ctl_start [2];
    logic [1:0]   ctl_op [2];
    logic [7:0]   ctl_doppler [2];
    logic [4:0]   ctl_shift [2];
    logic [126:0] ctl_code [2];
    logic         pk_list [2];
    logic [2:0]   pk_sel [2];
    logic [4:0]   acq_dop_index [2];
    logic         win_close [2];
    logic         rec_push [2];
    logic [133:0] rec_data [2];
    logic         acq_busy [2];
    logic         acq_pre_ready [2];
    logic         burst_start [2];
    logic         burst_ahead [2];
    logic [7:0]   burst_doppler [2];
    logic [2:0]   burst_count [2];
    logic [43:0]  burst_lag [2];
    logic [10:0]  burst_lag_min [2];
    logic [10:0]  burst_lag_max [2];
    logic [11:0]  burst_partner [2];
    logic         addback_start [2];

    // Outputs of the sequencer
    logic         issue [2];
    logic [2:0]   kind [2];
    logic [3:0]   stage [2];
    logic [10:0]  read_count [2];
    logic [10:0]  write_count [2];
    logic [1:0]   sigma [2];
    logic [7:0]   doppler [2];
    logic [4:0]   shift_index [2];
    logic         clear_peaks [2];
    logic         peak_stage_start [2];
    logic [5:0]   exponent_current [2];
    logic         ctl_busy [2];
    logic         ctl_done [2];
    logic [5:0]   ctl_exp [2];

    // Input registers of atr_corr between the two units
    logic         start_q [2];
    logic [1:0]   op_q [2];
    logic [7:0]   doppler_q [2];
    logic [4:0]   shift_q [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_input
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                start_q[copy]   <= 1'b0;
                op_q[copy]      <= 2'd0;
                doppler_q[copy] <= 8'd0;
                shift_q[copy]   <= 5'd0;
            end else begin
                start_q[copy]   <= ctl_start[copy];
                op_q[copy]      <= ctl_op[copy];
                doppler_q[copy] <= ctl_doppler[copy];
                shift_q[copy]   <= ctl_shift[copy];
            end
        end
    end

    // Pass loops
    atr_acq gold_acq (
        .clk, .rst_n, .rb_accept, .rb_idle, .rb_staged, .pk_count, .pk_lag, .pk_shift, .pk_mag, .pk_exp,
        .cfg_run, .cfg_capture, .cfg_conv_period, .cfg_threshold, .cfg_thresh_exp, .cfg_shifts, .cfg_passes,
        .cfg_pre_code, .cfg_code_changed, .cfg_doppler, .pps_seconds, .pps_cycles, .pps_last_len,
        .burst_done, .rake_tag_id, .ahead_done, .store_full, .addback_done,
        .scan_en       (1'b0),
        .ctl_busy      (ctl_busy[0]),
        .ctl_done      (ctl_done[0]),
        .acq_freeze    (acq_freeze[0]),
        .acq_hydro     (acq_hydro[0]),
        .ctl_start     (ctl_start[0]),
        .ctl_op        (ctl_op[0]),
        .ctl_doppler   (ctl_doppler[0]),
        .ctl_shift     (ctl_shift[0]),
        .ctl_code      (ctl_code[0]),
        .pk_list       (pk_list[0]),
        .pk_sel        (pk_sel[0]),
        .acq_dop_index (acq_dop_index[0]),
        .win_close     (win_close[0]),
        .rec_push      (rec_push[0]),
        .rec_data      (rec_data[0]),
        .acq_busy      (acq_busy[0]),
        .acq_pre_ready (acq_pre_ready[0]),
        .burst_start   (burst_start[0]),
        .burst_ahead   (burst_ahead[0]),
        .burst_doppler (burst_doppler[0]),
        .burst_count   (burst_count[0]),
        .burst_lag     (burst_lag[0]),
        .burst_lag_min (burst_lag_min[0]),
        .burst_lag_max (burst_lag_max[0]),
        .burst_partner (burst_partner[0]),
        .addback_start (addback_start[0])
    );

    atr_acq gate_acq (
        .clk, .rst_n, .rb_accept, .rb_idle, .rb_staged, .pk_count, .pk_lag, .pk_shift, .pk_mag, .pk_exp,
        .cfg_run, .cfg_capture, .cfg_conv_period, .cfg_threshold, .cfg_thresh_exp, .cfg_shifts, .cfg_passes,
        .cfg_pre_code, .cfg_code_changed, .cfg_doppler, .pps_seconds, .pps_cycles, .pps_last_len,
        .burst_done, .rake_tag_id, .ahead_done, .store_full, .addback_done,
        .scan_en       (1'b0),
        .ctl_busy      (ctl_busy[1]),
        .ctl_done      (ctl_done[1]),
        .acq_freeze    (acq_freeze[1]),
        .acq_hydro     (acq_hydro[1]),
        .ctl_start     (ctl_start[1]),
        .ctl_op        (ctl_op[1]),
        .ctl_doppler   (ctl_doppler[1]),
        .ctl_shift     (ctl_shift[1]),
        .ctl_code      (ctl_code[1]),
        .pk_list       (pk_list[1]),
        .pk_sel        (pk_sel[1]),
        .acq_dop_index (acq_dop_index[1]),
        .win_close     (win_close[1]),
        .rec_push      (rec_push[1]),
        .rec_data      (rec_data[1]),
        .acq_busy      (acq_busy[1]),
        .acq_pre_ready (acq_pre_ready[1]),
        .burst_start   (burst_start[1]),
        .burst_ahead   (burst_ahead[1]),
        .burst_doppler (burst_doppler[1]),
        .burst_count   (burst_count[1]),
        .burst_lag     (burst_lag[1]),
        .burst_lag_min (burst_lag_min[1]),
        .burst_lag_max (burst_lag_max[1]),
        .burst_partner (burst_partner[1]),
        .addback_start (addback_start[1])
    );

    // Sequencers. The lanes' write events and the list alignment are
    // inputs that both copies share.
    atr_corr_seq #(
        .LANES (1)
    ) gold_seq (
        .clk, .rst_n, .write_event, .write_mask, .hold,
        .start            (start_q[0]),
        .start_op         (op_q[0]),
        .start_doppler    (doppler_q[0]),
        .start_shift      (shift_q[0]),
        .issue            (issue[0]),
        .kind             (kind[0]),
        .stage            (stage[0]),
        .read_count       (read_count[0]),
        .write_count      (write_count[0]),
        .sigma            (sigma[0]),
        .doppler          (doppler[0]),
        .shift_index      (shift_index[0]),
        .clear_peaks      (clear_peaks[0]),
        .peak_stage_start (peak_stage_start[0]),
        .exponent_current (exponent_current[0]),
        .ctl_busy         (ctl_busy[0]),
        .ctl_done         (ctl_done[0]),
        .ctl_exp          (ctl_exp[0])
    );

    atr_corr_seq_mutant #(
        .LANES (1)
    ) gate_seq (
        .clk, .rst_n, .write_event, .write_mask, .hold,
        .start            (start_q[1]),
        .start_op         (op_q[1]),
        .start_doppler    (doppler_q[1]),
        .start_shift      (shift_q[1]),
        .issue            (issue[1]),
        .kind             (kind[1]),
        .stage            (stage[1]),
        .read_count       (read_count[1]),
        .write_count      (write_count[1]),
        .sigma            (sigma[1]),
        .doppler          (doppler[1]),
        .shift_index      (shift_index[1]),
        .clear_peaks      (clear_peaks[1]),
        .peak_stage_start (peak_stage_start[1]),
        .exponent_current (exponent_current[1]),
        .ctl_busy         (ctl_busy[1]),
        .ctl_done         (ctl_done[1]),
        .ctl_exp          (ctl_exp[1])
    );

    // reset in the first cycle
    logic started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // Every output of both units but ctl_busy, which only the pass loop
    // reads
    always @* begin
        if (started) begin
            assert (acq_freeze[0] == acq_freeze[1]);
            assert (acq_hydro[0] == acq_hydro[1]);
            assert (ctl_start[0] == ctl_start[1]);
            assert (ctl_op[0] == ctl_op[1]);
            assert (ctl_doppler[0] == ctl_doppler[1]);
            assert (ctl_shift[0] == ctl_shift[1]);
            assert (ctl_code[0] == ctl_code[1]);
            assert (pk_list[0] == pk_list[1]);
            assert (pk_sel[0] == pk_sel[1]);
            assert (acq_dop_index[0] == acq_dop_index[1]);
            assert (win_close[0] == win_close[1]);
            assert (rec_push[0] == rec_push[1]);
            assert (rec_data[0] == rec_data[1]);
            assert (acq_busy[0] == acq_busy[1]);
            assert (acq_pre_ready[0] == acq_pre_ready[1]);
            assert (burst_start[0] == burst_start[1]);
            assert (burst_ahead[0] == burst_ahead[1]);
            assert (burst_doppler[0] == burst_doppler[1]);
            assert (burst_count[0] == burst_count[1]);
            assert (burst_lag[0] == burst_lag[1]);
            assert (burst_lag_min[0] == burst_lag_min[1]);
            assert (burst_lag_max[0] == burst_lag_max[1]);
            assert (burst_partner[0] == burst_partner[1]);
            assert (addback_start[0] == addback_start[1]);
            assert (issue[0] == issue[1]);
            assert (kind[0] == kind[1]);
            assert (stage[0] == stage[1]);
            assert (read_count[0] == read_count[1]);
            assert (write_count[0] == write_count[1]);
            assert (sigma[0] == sigma[1]);
            assert (doppler[0] == doppler[1]);
            assert (shift_index[0] == shift_index[1]);
            assert (clear_peaks[0] == clear_peaks[1]);
            assert (peak_stage_start[0] == peak_stage_start[1]);
            assert (exponent_current[0] == exponent_current[1]);
            assert (ctl_done[0] == ctl_done[1]);
            assert (ctl_exp[0] == ctl_exp[1]);
            assert (start_q[0] == start_q[1]);
            assert (op_q[0] == op_q[1]);
            assert (doppler_q[0] == doppler_q[1]);
            assert (shift_q[0] == shift_q[1]);
        end
    end

    // The pass loop reads ctl_busy only outside its three waits, and
    // leaves a wait only at ctl_done. Outside a wait the correlator is
    // therefore idle and no start is on its way, so both copies read
    // ctl_busy low. The mutant raises ctl_busy only in its first RUN
    // cycle, where finish_count is 0.
    logic waiting;

    assign waiting = (gold_acq.state == PREAMBLE_WAIT) || (gold_acq.state == FORWARD_WAIT)
                     || (gold_acq.state == SHIFT_WAIT);

    always @* begin
        if (started) begin
            assert (ctl_busy[0] == (gold_seq.state != SEQ_IDLE));
            assert (!ctl_busy[1] || gate_seq.state == SEQ_RUN);
            assert (gold_seq.finish_count == 2'd0 || gold_seq.state == SEQ_FINISH);
            assert (waiting || (gold_seq.state == SEQ_IDLE && !start_q[0] && !ctl_start[0] && !ctl_done[0]));
            assert (!ctl_start[0] || (gold_seq.state == SEQ_IDLE && !start_q[0] && !ctl_done[0]));
            assert (!start_q[0] || (gold_seq.state == SEQ_IDLE && !ctl_done[0]));
            assert (!ctl_done[0] || gold_seq.state == SEQ_IDLE);
        end
    end

    `include "state.svh"

endmodule
