// ------------------------------------------------------------------
// seq_peak_miter.sv      Sequencer and peak list against the mutant
// ------------------------------------------------------------------
module seq_peak_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        start,
    input logic [1:0]  start_op,
    input logic [7:0]  start_doppler,
    input logic [4:0]  start_shift,
    input logic        write_event,
    input logic [1:0]  write_mask,
    input logic        candidate_valid,
    input logic [31:0] candidate_value,
    input logic [31:0] candidate_upper,
    input logic [9:0]  candidate_lag,
    input logic        list,
    input logic [2:0]  select
);

    logic        issue [2];
    logic [2:0]  kind [2];
    logic [3:0]  stage [2];
    logic [10:0] read_count [2];
    logic [10:0] write_count [2];
    logic [1:0]  sigma [2];
    logic [7:0]  doppler [2];
    logic [4:0]  shift_index [2];
    logic        clear_peaks [2];
    logic        peak_stage_start [2];
    logic [5:0]  exponent_current [2];
    logic        ctl_busy [2];
    logic        ctl_done [2];
    logic [5:0]  ctl_exp [2];
    logic        aligning [2];
    logic [3:0]  pk_count [2];
    logic [10:0] pk_lag [2];
    logic [4:0]  pk_shift [2];
    logic [15:0] pk_mag [2];
    logic [5:0]  pk_exp [2];

    // The rest of the partition sees only the outputs compared below,
    // so its answers (write events, mask, candidates) are inputs that
    // both copies share.
    atr_corr_seq #(
        .LANES (1)
    ) gold_seq (
        .clk, .rst_n, .start, .start_op, .start_doppler, .start_shift, .write_event, .write_mask,
        .hold             (aligning[0]),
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

    atr_corr_peak #(
        .LANES (1)
    ) gold_peak (
        .clk, .rst_n, .candidate_valid, .candidate_value, .candidate_upper, .candidate_lag, .list, .select,
        .clear            (clear_peaks[0]),
        .stage_start      (peak_stage_start[0]),
        .exponent_current (exponent_current[0]),
        .shift_index      (shift_index[0]),
        .aligning         (aligning[0]),
        .pk_count         (pk_count[0]),
        .pk_lag           (pk_lag[0]),
        .pk_shift         (pk_shift[0]),
        .pk_mag           (pk_mag[0]),
        .pk_exp           (pk_exp[0])
    );

    atr_corr_seq_mutant #(
        .LANES (1)
    ) gate_seq (
        .clk, .rst_n, .start, .start_op, .start_doppler, .start_shift, .write_event, .write_mask,
        .hold             (aligning[1]),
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

    atr_corr_peak #(
        .LANES (1)
    ) gate_peak (
        .clk, .rst_n, .candidate_valid, .candidate_value, .candidate_upper, .candidate_lag, .list, .select,
        .clear            (clear_peaks[1]),
        .stage_start      (peak_stage_start[1]),
        .exponent_current (exponent_current[1]),
        .shift_index      (shift_index[1]),
        .aligning         (aligning[1]),
        .pk_count         (pk_count[1]),
        .pk_lag           (pk_lag[1]),
        .pk_shift         (pk_shift[1]),
        .pk_mag           (pk_mag[1]),
        .pk_exp           (pk_exp[1])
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

    // The partition offers candidates only in the peak stage kind.
    always @* begin
        if (candidate_valid) begin
            assume (kind[0] == 3'd7);
        end
    end

    // Everything that leaves the two units but exponent_current, which
    // only the peak list reads.
    always @* begin
        if (started) begin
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
            assert (ctl_busy[0] == ctl_busy[1]);
            assert (ctl_done[0] == ctl_done[1]);
            assert (ctl_exp[0] == ctl_exp[1]);
            assert (aligning[0] == aligning[1]);
            assert (pk_count[0] == pk_count[1]);
            assert (pk_lag[0] == pk_lag[1]);
            assert (pk_shift[0] == pk_shift[1]);
            assert (pk_mag[0] == pk_mag[1]);
            assert (pk_exp[0] == pk_exp[1]);
        end
    end

    // The preamble exponents part only while a preamble operation runs
    // or finishes, and the peak stage starts only in a shift operation.
    always @* begin
        if (started) begin
            assert (gold_seq.exponent_preamble == gate_seq.exponent_preamble
                    || (gold_seq.op == 2'd1 && gold_seq.state != 2'd0));
            assert (gold_seq.state != 2'd0 || gold_seq.op != 2'd1
                    || gold_seq.exponent_op == gold_seq.exponent_preamble);
            assert (gold_seq.finish_count == 2'd0 || gold_seq.state == 2'd2);
            assert (!gold_seq.peak_stage_start || (gold_seq.op == 2'd2 && gold_seq.state == 2'd1));
        end
    end

    // A candidate's aligned magnitude is taken with the exponents of a
    // shift operation, so it agrees wherever the lists take it.
    always @* begin
        if (started) begin
            assert (!gold_peak.insert_valid[0] || gold_peak.insert_magnitude[0] == gate_peak.insert_magnitude[0]);
            assert (!gold_peak.ahead_insert_valid[0]
                    || gold_peak.ahead_insert_magnitude[0] == gate_peak.ahead_insert_magnitude[0]);
        end
    end

    `include "state.svh"

endmodule
