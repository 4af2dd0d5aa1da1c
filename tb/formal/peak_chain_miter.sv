// ------------------------------------------------------------------
// peak_chain_miter.sv      Peak list against the mutant, contiguous stream
// ------------------------------------------------------------------
module peak_chain_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        clear,
    input logic        stage_start,
    input logic [5:0]  exponent_current,
    input logic [4:0]  shift_index,
    input logic        candidate_valid,
    input logic [31:0] candidate_value,
    input logic [31:0] candidate_upper,
    input logic [9:0]  candidate_lag,
    input logic        list,
    input logic [2:0]  select
);

    logic        aligning [2];
    logic [3:0]  pk_count [2];
    logic [10:0] pk_lag [2];
    logic [4:0]  pk_shift [2];
    logic [15:0] pk_mag [2];
    logic [5:0]  pk_exp [2];

    atr_corr_peak #(
        .LANES (1)
    ) gold (
        .clk, .rst_n, .clear, .stage_start, .exponent_current, .shift_index,
        .candidate_valid, .candidate_value, .candidate_upper, .candidate_lag, .list, .select,
        .aligning (aligning[0]),
        .pk_count (pk_count[0]),
        .pk_lag   (pk_lag[0]),
        .pk_shift (pk_shift[0]),
        .pk_mag   (pk_mag[0]),
        .pk_exp   (pk_exp[0])
    );

    atr_corr_peak_mutant #(
        .LANES (1)
    ) gate (
        .clk, .rst_n, .clear, .stage_start, .exponent_current, .shift_index,
        .candidate_valid, .candidate_value, .candidate_upper, .candidate_lag, .list, .select,
        .aligning (aligning[1]),
        .pk_count (pk_count[1]),
        .pk_lag   (pk_lag[1]),
        .pk_shift (pk_shift[1]),
        .pk_mag   (pk_mag[1]),
        .pk_exp   (pk_exp[1])
    );

    // reset in the first cycle
    logic started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    // The sequencer's clear and stage start are reset registers, so
    // both are low while rst_n is.
    always @* begin
        if (!started) begin
            assume (!rst_n);
        end
        if (!rst_n) begin
            assume (!clear && !stage_start);
        end
    end

    // The partition offers the candidates of a peak stage in one
    // unbroken run, so a list that holds one entry takes a new lag in
    // the same cycle.
    always @* begin
        if (started && gold.peak_valid[0] && !gold.peak_valid[1]) begin
            assume (gold.insert_valid && gold.align_count == 5'd0 && !clear
                    && gold.insert_lag[0] != gold.peak_lag[0]);
        end
    end

    always @* begin
        if (started) begin
            assert (aligning[0] == aligning[1]);
            assert (pk_count[0] == pk_count[1]);
            assert (pk_lag[0] == pk_lag[1]);
            assert (pk_shift[0] == pk_shift[1]);
            assert (pk_mag[0] == pk_mag[1]);
            assert (pk_exp[0] == pk_exp[1]);
        end
    end

    // valid entries form a prefix of the list
    always @* begin
        if (started) begin
            for (int i = 0; i < 7; i++) begin
                assert (!gold.peak_valid[i + 1] || gold.peak_valid[i]);
            end
        end
    end

    `include "state.svh"

endmodule
