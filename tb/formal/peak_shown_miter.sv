// ------------------------------------------------------------------
// peak_shown_miter.sv      Peak lists against the mutant, shown entries
// ------------------------------------------------------------------
module peak_shown_miter (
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

    // The acquisition sequencer judges an entry only below pk_count, so
    // pk_lag is compared for an entry that was valid when it was
    // selected. Its look-ahead test also reads entry 0 of an empty list,
    // but needs a magnitude above 0 there.
    logic [2:0] shown = 3'd0;
    logic       shown_ahead = 1'b0;

    always @(posedge clk) begin
        shown <= select;
        shown_ahead <= list;
    end

    always @* begin
        if (started) begin
            assert (aligning[0] == aligning[1]);
            assert (pk_count[0] == pk_count[1]);
            assert (pk_shift[0] == pk_shift[1]);
            assert (pk_mag[0] == pk_mag[1]);
            assert (pk_exp[0] == pk_exp[1]);
            assert ({1'b0, shown} >= pk_count[0] || pk_lag[0] == pk_lag[1]);
            assert (!shown_ahead || {1'b0, shown} < pk_count[0] || pk_mag[0] == 16'd0);
        end
    end

    // list lengths, and look-ahead entries past the count are empty
    always @* begin
        if (started) begin
            assert (gold.peak_count <= 4'd8);
            assert (gold.ahead_count <= 3'd4);
            for (int i = 0; i < 4; i++) begin
                assert (3'(i) < gold.ahead_count || gold.ahead_magnitude[i] == 16'd0);
            end
        end
    end

    `include "state.svh"

endmodule
