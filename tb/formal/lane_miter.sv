// ------------------------------------------------------------------
// lane_miter.sv      Lane outputs depend only on valid inputs
// ------------------------------------------------------------------
module lane_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        in_valid,
    input logic        in_emit,
    input logic [1:0]  in_mode,
    input logic [1:0]  in_sigma,
    input logic        in_conj,
    input logic [1:0]  in_rotate,
    input logic [31:0] in_a,
    input logic [31:0] in_b,
    input logic [15:0] in_wx,
    input logic [15:0] in_wy,
    input logic [31:0] other_a,
    input logic [31:0] other_b,
    input logic [15:0] other_wx,
    input logic [15:0] other_wy
);

    localparam logic [1:0] MODE_PROD = 2'd2;
    localparam logic [1:0] MODE_PART = 2'd3;

    logic        out_valid [2];
    logic [31:0] out_a [2];
    logic [31:0] out_b [2];
    logic [65:0] partner [2];
    logic [65:0] partner_held [2];

    // The copy sees other data whenever its input is not valid.
    logic [31:0] gate_a;
    logic [31:0] gate_b;
    logic [15:0] gate_wx;
    logic [15:0] gate_wy;

    assign gate_a  = in_valid ? in_a : other_a;
    assign gate_b  = in_valid ? in_b : other_b;
    assign gate_wx = in_valid ? in_wx : other_wx;
    assign gate_wy = in_valid ? in_wy : other_wy;

    // One lane with its partner register, as the partition has them.
    always @(posedge clk) begin
        partner_held[0] <= partner[0];
        partner_held[1] <= partner[1];
    end

    atr_corr_lane #(
        .COMBINE       (1'b1),
        .PARTNER_FIRST (1'b1)
    ) gold (
        .clk, .rst_n, .in_valid, .in_emit, .in_mode, .in_sigma, .in_conj, .in_rotate, .in_a, .in_b, .in_wx, .in_wy,
        .partner_in  (partner_held[0]),
        .partner_out (partner[0]),
        .out_valid   (out_valid[0]),
        .out_a       (out_a[0]),
        .out_b       (out_b[0])
    );

    atr_corr_lane_mutant #(
        .COMBINE       (1'b1),
        .PARTNER_FIRST (1'b1)
    ) gate (
        .clk, .rst_n, .in_valid, .in_emit, .in_mode, .in_sigma, .in_conj, .in_rotate,
        .in_a        (gate_a),
        .in_b        (gate_b),
        .in_wx       (gate_wx),
        .in_wy       (gate_wy),
        .partner_in  (partner_held[1]),
        .partner_out (partner[1]),
        .out_valid   (out_valid[1]),
        .out_a       (out_a[1]),
        .out_b       (out_b[1])
    );

    // reset in the first cycle
    logic started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            assume (!rst_n);
            assume (partner_held[0] == partner_held[1]);
        end
    end

    // A product item that emits follows the first half of its pair in
    // the cycle before, which is then in the first stage. Only a product
    // half leaves in_emit low.
    always @* begin
        if (in_valid && in_emit && in_mode == MODE_PROD) begin
            assume (gold.s3_valid && gold.s3_mode == MODE_PART);
        end
        assume (in_emit || in_mode == MODE_PROD);
    end

    // The products are cut in both copies and taken equal for a valid
    // item, which its operand registers, asserted equal a cycle
    // earlier, justify.
    always @* begin
        if (gold.s4_valid) begin
            assume (gold.product_common == gate.product_common);
            assume (gold.product_re == gate.product_re);
            assume (gold.product_im == gate.product_im);
        end
    end

    always @* begin
        if (started) begin
            assert (out_valid[0] == out_valid[1]);
            assert (!out_valid[0] || (out_a[0] == out_a[1] && out_b[0] == out_b[1]));
        end
    end

    // Data agree in every stage that holds a valid item, and pairs
    // stay together down the stages.
    always @* begin
        if (started) begin
            assert (!gold.s3_valid || (gold.s3_p_re == gate.s3_p_re && gold.s3_p_im == gate.s3_p_im
                    && gold.s3_q_re == gate.s3_q_re && gold.s3_q_im == gate.s3_q_im
                    && gold.s3_q_sum == gate.s3_q_sum && gold.s3_wx == gate.s3_wx
                    && gold.s3_w_difference == gate.s3_w_difference && gold.s3_w_sum == gate.s3_w_sum));
            assert (!gold.s4_valid || (gold.s4_p_re == gate.s4_p_re && gold.s4_p_im == gate.s4_p_im));
            assert (!gold.s5_valid || (gold.s5_p_re == gate.s5_p_re && gold.s5_p_im == gate.s5_p_im
                    && gold.s5_u == gate.s5_u && gold.s5_v == gate.s5_v));
            assert (!gold.s6_valid || (gold.s6_a == gate.s6_a && gold.s6_b == gate.s6_b));
            assert (!(gold.s3_valid && gold.s3_mode == MODE_PROD) || (gold.s4_valid && gold.s4_mode == MODE_PART));
            assert (!(gold.s4_valid && gold.s4_mode == MODE_PROD) || (gold.s5_valid && gold.s5_mode == MODE_PART));
            assert (!(gold.s5_valid && gold.s5_mode == MODE_PROD) || partner_held[0] == partner_held[1]);
        end
    end

    `include "state.svh"

endmodule
