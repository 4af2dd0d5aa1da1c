// ------------------------------------------------------------------
// cancel_miter.sv      Canceller against its mutant
// ------------------------------------------------------------------
module cancel_miter (
    input logic         clk,
    input logic         rst_n,
    input logic         burst_ahead,
    input logic [7:0]   burst_doppler,
    input logic [2:0]   burst_count,
    input logic [43:0]  burst_lag,
    input logic [10:0]  burst_lag_min,
    input logic [10:0]  burst_lag_max,
    input logic [11:0]  burst_partner,
    input logic [126:0] cfg_pre_code,
    input logic [30:0]  cfg_data_code,
    input logic         rake_seg_valid,
    input logic [4:0]   rake_seg,
    input logic [183:0] rake_y,
    input logic         rake_turn_valid,
    input logic [1:0]   rake_turn_add,
    input logic [19:0]  rake_turn_term,
    input logic [15:0]  rake_tag_id,
    input logic         addback_start,
    input logic [63:0]  rb_rdata
);

    localparam logic [2:0] PHASE = 3'd2;
    localparam logic [2:0] SWEEP = 3'd3;

    logic        cancel_seg_done [2];
    logic        ahead_done [2];
    logic        addback_done [2];
    logic        store_full [2];
    logic [1:0]  lookahead_saturated [2];
    logic        cancel_rd [2];
    logic        cancel_wr [2];
    logic [9:0]  cancel_word [2];
    logic [63:0] cancel_wdata [2];

    atr_cancel gold (
        .clk, .rst_n, .burst_ahead, .burst_doppler, .burst_count, .burst_lag, .burst_lag_min,
        .burst_lag_max, .burst_partner, .cfg_pre_code, .cfg_data_code, .rake_seg_valid, .rake_seg,
        .rake_y, .rake_turn_valid, .rake_turn_add, .rake_turn_term, .rake_tag_id, .addback_start,
        .rb_rdata,
        .scan_en             (1'b0),
        .cancel_seg_done     (cancel_seg_done[0]),
        .ahead_done          (ahead_done[0]),
        .addback_done        (addback_done[0]),
        .store_full          (store_full[0]),
        .lookahead_saturated (lookahead_saturated[0]),
        .cancel_rd           (cancel_rd[0]),
        .cancel_wr           (cancel_wr[0]),
        .cancel_word         (cancel_word[0]),
        .cancel_wdata        (cancel_wdata[0])
    );

    atr_cancel_mutant gate (
        .clk, .rst_n, .burst_ahead, .burst_doppler, .burst_count, .burst_lag, .burst_lag_min,
        .burst_lag_max, .burst_partner, .cfg_pre_code, .cfg_data_code, .rake_seg_valid, .rake_seg,
        .rake_y, .rake_turn_valid, .rake_turn_add, .rake_turn_term, .rake_tag_id, .addback_start,
        .rb_rdata,
        .scan_en             (1'b0),
        .cancel_seg_done     (cancel_seg_done[1]),
        .ahead_done          (ahead_done[1]),
        .addback_done        (addback_done[1]),
        .store_full          (store_full[1]),
        .lookahead_saturated (lookahead_saturated[1]),
        .cancel_rd           (cancel_rd[1]),
        .cancel_wr           (cancel_wr[1]),
        .cancel_word         (cancel_word[1]),
        .cancel_wdata        (cancel_wdata[1])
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

    // every output
    always @* begin
        if (started) begin
            assert (cancel_seg_done[0] == cancel_seg_done[1]);
            assert (ahead_done[0] == ahead_done[1]);
            assert (addback_done[0] == addback_done[1]);
            assert (store_full[0] == store_full[1]);
            assert (lookahead_saturated[0] == lookahead_saturated[1]);
            assert (cancel_rd[0] == cancel_rd[1]);
            assert (cancel_wr[0] == cancel_wr[1]);
            assert (cancel_word[0] == cancel_word[1]);
            assert (cancel_wdata[0] == cancel_wdata[1]);
        end
    end

    // a_now may differ only in the last sweep with the stored gains,
    // which reads a_prev alone, and chip_sign only where no chip is used
    always @* begin
        if (started) begin
            assert (gold.a_now == gate.a_now
                    || (gold.replay && gold.segment == 5'd20 && (gold.state == PHASE || gold.state == SWEEP)));
            assert (gold.chip_sign == gate.chip_sign || (!gold.use_now && !gold.use_prev));
        end
    end

    // The multiplier's output register is cut in both copies and taken
    // equal, which its operand registers, asserted equal a cycle
    // earlier, justify.
    always @* begin
        assume (gold.product == gate.product);
    end

    `include "state.svh"

endmodule
