// ------------------------------------------------------------------
// seq_miter.sv      Sequencer against its mutant, all outputs
// ------------------------------------------------------------------
module seq_miter (
    input logic       clk,
    input logic       rst_n,
    input logic       start,
    input logic [1:0] start_op,
    input logic [7:0] start_doppler,
    input logic [4:0] start_shift,
    input logic       write_event,
    input logic [1:0] write_mask,
    input logic       hold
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

    atr_corr_seq #(
        .LANES (1)
    ) gold (
        .clk, .rst_n, .start, .start_op, .start_doppler, .start_shift, .write_event, .write_mask, .hold,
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
    ) gate (
        .clk, .rst_n, .start, .start_op, .start_doppler, .start_shift, .write_event, .write_mask, .hold,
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

    // outputs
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
            assert (exponent_current[0] == exponent_current[1]);
            assert (ctl_busy[0] == ctl_busy[1]);
            assert (ctl_done[0] == ctl_done[1]);
            assert (ctl_exp[0] == ctl_exp[1]);
        end
    end

    // A finished preamble operation leaves its exponent in both
    // registers, and the finish count runs only in FINISH.
    always @* begin
        if (started) begin
            assert (gold.state != 2'd0 || gold.op != 2'd1 || gold.exponent_op == gold.exponent_preamble);
            assert (gold.finish_count == 2'd0 || gold.state == 2'd2);
        end
    end

    `include "state.svh"

endmodule
