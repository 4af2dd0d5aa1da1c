// ------------------------------------------------------------------
// rake_miter.sv      RAKE against its mutant, all outputs
// ------------------------------------------------------------------
module rake_miter (
    input logic         clk,
    input logic         rst_n,
    input logic         burst_start,
    input logic [7:0]   burst_doppler,
    input logic [2:0]   burst_count,
    input logic [43:0]  burst_lag,
    input logic [10:0]  burst_lag_min,
    input logic [10:0]  burst_lag_max,
    input logic [126:0] cfg_pre_code,
    input logic [30:0]  cfg_data_code,
    input logic [63:0]  rb_rdata,
    input logic         cancel_seg_done
);

    logic         rake_rd [2];
    logic [9:0]   rake_word [2];
    logic         rake_seg_valid [2];
    logic [4:0]   rake_seg [2];
    logic [183:0] rake_y [2];
    logic         burst_done [2];
    logic [15:0]  rake_tag_id [2];

    atr_rake gold (
        .clk, .rst_n, .burst_start, .burst_doppler, .burst_count, .burst_lag, .burst_lag_min,
        .burst_lag_max, .cfg_pre_code, .cfg_data_code, .rb_rdata, .cancel_seg_done,
        .scan_en        (1'b0),
        .rake_rd        (rake_rd[0]),
        .rake_word      (rake_word[0]),
        .rake_seg_valid (rake_seg_valid[0]),
        .rake_seg       (rake_seg[0]),
        .rake_y         (rake_y[0]),
        .burst_done     (burst_done[0]),
        .rake_tag_id    (rake_tag_id[0])
    );

    atr_rake_mutant gate (
        .clk, .rst_n, .burst_start, .burst_doppler, .burst_count, .burst_lag, .burst_lag_min,
        .burst_lag_max, .cfg_pre_code, .cfg_data_code, .rb_rdata, .cancel_seg_done,
        .scan_en        (1'b0),
        .rake_rd        (rake_rd[1]),
        .rake_word      (rake_word[1]),
        .rake_seg_valid (rake_seg_valid[1]),
        .rake_seg       (rake_seg[1]),
        .rake_y         (rake_y[1]),
        .burst_done     (burst_done[1]),
        .rake_tag_id    (rake_tag_id[1])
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
            assert (rake_rd[0] == rake_rd[1]);
            assert (rake_word[0] == rake_word[1]);
            assert (rake_seg_valid[0] == rake_seg_valid[1]);
            assert (rake_seg[0] == rake_seg[1]);
            assert (rake_y[0] == rake_y[1]);
            assert (burst_done[0] == burst_done[1]);
            assert (rake_tag_id[0] == rake_tag_id[1]);
        end
    end

    // The finger sums sit behind clock gates. They are cut in both
    // copies and taken equal, which holds because every finger register
    // that is clocked takes equal values, as asserted here.
    for (genvar f = 0; f < 4; f++) begin : g_finger_sum
        always @* begin
            assume (gold.g_finger[f].stored_i == gate.g_finger[f].stored_i);
            assume (gold.g_finger[f].stored_q == gate.g_finger[f].stored_q);
            if (started) begin
                assert (!gold.g_finger[f].enable_i || gold.state == 3'd1 || gold.next_i == gate.next_i);
                assert (!gold.g_finger[f].enable_q || gold.state == 3'd1 || gold.next_q == gate.next_q);
            end
        end
    end

    // The multiplier output is cut in both copies and taken equal, which
    // its operand registers, asserted equal a cycle earlier, justify.
    always @* begin
        assume (gold.product == gate.product);
    end

    // The Q carry, the high part and the rotated sample part only in the
    // first two positions after PHASE, where no finger takes a sum.
    logic       sweeping;
    logic [3:0] since_phase;

    assign sweeping = (gold.state == 3'd2);

    always @(posedge clk) begin
        if (gold.state == 3'd1) begin
            since_phase <= 4'd0;
        end else if (since_phase != 4'd15) begin
            since_phase <= since_phase + 4'd1;
        end
    end

    always @* begin
        if (started) begin
            assert (!sweeping || since_phase == 4'd15
                    || (gold.position == 7'(since_phase[3:2]) && gold.tick == since_phase[1:0]));
            assert (!sweeping || since_phase == 4'd0 || gold.tick > 2'd1 || gold.carry_q == gate.carry_q);
            assert ((sweeping && since_phase >= 4'd1 && since_phase <= 4'd3) || gold.high_q == gate.high_q);
            assert (!sweeping || since_phase < 4'd6 || gold.rotated_q == gate.rotated_q);
            assert (!sweeping || since_phase > 4'd3 || !gold.loaded);
            assert (!sweeping || since_phase > 4'd4 || gold.active_i == 4'd0);
            assert (!sweeping || since_phase > 4'd8 || gold.active_q == 4'd0);
        end
    end

    `include "state.svh"

endmodule
