// ------------------------------------------------------------------
// atr_corr_lane.sv      Pipelined radix-2 butterfly lane
// ------------------------------------------------------------------
module atr_corr_lane #(
    parameter bit COMBINE       = 1'b1,
    parameter bit PARTNER_FIRST = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_emit,
    input  logic [1:0]  in_mode,
    input  logic [1:0]  in_sigma,
    input  logic        in_conj,
    input  logic [1:0]  in_rotate,
    input  logic [31:0] in_a,
    input  logic [31:0] in_b,
    input  logic [15:0] in_wx,
    input  logic [15:0] in_wy,
    input  logic [65:0] partner_in,
    output logic [65:0] partner_out,
    output logic        out_valid,
    output logic [31:0] out_a,
    output logic [31:0] out_b
);

    localparam logic [1:0] MODE_DIF  = 2'd0;
    localparam logic [1:0] MODE_DIT  = 2'd1;
    localparam logic [1:0] MODE_PROD = 2'd2;
    localparam logic [1:0] MODE_PART = 2'd3;

    localparam logic [1:0] ROTATE_NONE  = 2'd0;
    localparam logic [1:0] ROTATE_MINUS = 2'd1;

    localparam logic signed [33:0] HALF = 34'sd16384;

    function automatic logic [15:0] saturate(input logic signed [18:0] value);
        if (value > 19'sd32767) begin
            saturate = 16'h7FFF;
        end else if (value < -19'sd32768) begin
            saturate = 16'h8000;
        end else begin
            saturate = value[15:0];
        end
    endfunction

    // ----------------------------------------------------------------
    // Cycle 2: input shift and DIF pre-add
    // ----------------------------------------------------------------
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [15:0] b_re;
    logic signed [15:0] b_im;
    logic signed [15:0] p_re;
    logic signed [15:0] p_im;
    logic signed [15:0] q_re;
    logic signed [15:0] q_im;

    assign a_re = $signed(in_a[31:16]) >>> in_sigma;
    assign a_im = $signed(in_a[15:0]) >>> in_sigma;
    assign b_re = $signed(in_b[31:16]) >>> in_sigma;
    assign b_im = $signed(in_b[15:0]) >>> in_sigma;

    // The block shift leaves two guard bits (one in stage 0), so the
    // DIF sum and difference always fit in 16 bits.
    always_comb begin
        case (in_mode)
            MODE_DIF : begin
                p_re = a_re + b_re;
                p_im = a_im + b_im;
                q_re = a_re - b_re;
                q_im = a_im - b_im;
            end
            MODE_DIT : begin
                p_re = a_re;
                p_im = a_im;
                q_re = b_re;
                q_im = b_im;
            end
            default : begin
                p_re = 16'sd0;
                p_im = 16'sd0;
                q_re = b_re;
                q_im = b_im;
            end
        endcase
    end

    // Three real products form the complex product:
    //   re = x*(qr + qi) - qi*(x + y),  im = x*(qr + qi) - qr*(x - y)
    // with y negated for the conjugate multiplier. Both sums of the
    // twiddle then fit in 17 bits.
    logic signed [16:0] q_sum;
    logic signed [16:0] w_plus;
    logic signed [16:0] w_minus;
    logic signed [16:0] w_sum;
    logic signed [16:0] w_difference;

    assign q_sum        = 17'(q_re) + 17'(q_im);
    assign w_plus       = 17'($signed(in_wx)) + 17'($signed(in_wy));
    assign w_minus      = 17'($signed(in_wx)) - 17'($signed(in_wy));
    assign w_sum        = in_conj ? w_minus : w_plus;
    assign w_difference = in_conj ? w_plus : w_minus;

    // The mode carries in_emit from here on: MODE_PART is a product that
    // is only passed to the partner lane.
    logic [1:0]         mode;

    assign mode = (in_mode == MODE_PROD && !in_emit) ? MODE_PART : in_mode;

    assert property (@(posedge clk) disable iff (!rst_n) !in_emit |-> in_mode == MODE_PROD);

    logic               s3_valid;
    logic [1:0]         s3_mode;
    logic [1:0]         s3_rotate;
    logic signed [15:0] s3_p_re;
    logic signed [15:0] s3_p_im;
    logic signed [15:0] s3_q_re;
    logic signed [15:0] s3_q_im;
    logic signed [16:0] s3_q_sum;
    logic signed [15:0] s3_wx;
    logic signed [16:0] s3_w_difference;
    logic signed [16:0] s3_w_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        s3_mode         <= mode;
        s3_rotate       <= in_rotate;
        s3_p_re         <= p_re;
        s3_p_im         <= p_im;
        s3_q_re         <= q_re;
        s3_q_im         <= q_im;
        s3_q_sum        <= q_sum;
        s3_wx           <= in_wx;
        s3_w_difference <= w_difference;
        s3_w_sum        <= w_sum;
    end

    // ----------------------------------------------------------------
    // Cycle 3: three products
    // ----------------------------------------------------------------
    logic               s4_valid;
    logic [1:0]         s4_mode;
    logic [1:0]         s4_rotate;
    logic signed [15:0] s4_p_re;
    logic signed [15:0] s4_p_im;
    logic signed [32:0] product_common;
    logic signed [32:0] product_re;
    logic signed [32:0] product_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    always_ff @(posedge clk) begin
        s4_mode        <= s3_mode;
        s4_rotate      <= s3_rotate;
        s4_p_re        <= s3_p_re;
        s4_p_im        <= s3_p_im;
        product_common <= s3_wx * s3_q_sum;
        product_re     <= 33'(s3_q_im * s3_w_sum);
        product_im     <= 33'(s3_q_re * s3_w_difference);
    end

    // ----------------------------------------------------------------
    // Cycle 4: complex sum
    // ----------------------------------------------------------------
    logic signed [32:0] sum_u;
    logic signed [32:0] sum_v;

    // Both sums fit in 33 bits, as the four-product form shows, so the
    // products are kept to that width.
    assign sum_u = product_common - product_re;
    assign sum_v = product_common - product_im;

    logic               s5_valid;
    logic [1:0]         s5_mode;
    logic [1:0]         s5_rotate;
    logic signed [15:0] s5_p_re;
    logic signed [15:0] s5_p_im;
    logic signed [32:0] s5_u;
    logic signed [32:0] s5_v;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
        end
    end

    always_ff @(posedge clk) begin
        s5_mode   <= s4_mode;
        s5_rotate <= s4_rotate;
        s5_p_re   <= s4_p_re;
        s5_p_im   <= s4_p_im;
        s5_u      <= sum_u;
        s5_v      <= sum_v;
    end

    assign partner_out = {s5_u, s5_v};

    // ----------------------------------------------------------------
    // Cycle 5: add and subtract with the rounding offset, saturate
    // ----------------------------------------------------------------
    logic signed [32:0] own_re;
    logic signed [32:0] own_im;
    logic               own_re_negative;
    logic               own_im_negative;
    logic signed [32:0] first_re;
    logic signed [32:0] first_im;
    logic signed [32:0] second_re;
    logic signed [32:0] second_im;

    // Multiplication by -j or +j swaps the parts and moves a sign into
    // the adder below.
    assign own_re          = (s5_rotate == ROTATE_NONE) ? s5_u : s5_v;
    assign own_im          = (s5_rotate == ROTATE_NONE) ? s5_v : s5_u;
    assign own_re_negative = (s5_rotate != ROTATE_NONE) && (s5_rotate != ROTATE_MINUS);
    assign own_im_negative = (s5_rotate == ROTATE_MINUS);

    assign first_re  = PARTNER_FIRST ? $signed(partner_in[65:33]) : s5_u;
    assign first_im  = PARTNER_FIRST ? $signed(partner_in[32:0]) : s5_v;
    assign second_re = PARTNER_FIRST ? s5_u : $signed(partner_in[65:33]);
    assign second_im = PARTNER_FIRST ? s5_v : $signed(partner_in[32:0]);

    // Every mode is one butterfly, a = HALF + X + Y and b = HALF + X - Y:
    //   product stage   X = first         Y = second
    //   DIT             X = p * 2^15      Y = +-own
    //   DIF             X = 0             Y = -+own, and output A passes p
    // A lane without COMBINE only feeds its partner in the product stage.
    logic               combined;
    logic               pass_only;
    logic signed [32:0] term_re;
    logic signed [32:0] term_im;
    logic               negate_re;
    logic               negate_im;
    logic [33:0]        base_re;
    logic [33:0]        base_im;

    assign combined  = COMBINE && (s5_mode == MODE_PROD || s5_mode == MODE_PART);
    assign pass_only = (s5_mode == MODE_DIF);
    assign term_re   = combined ? second_re : own_re;
    assign term_im   = combined ? second_im : own_im;
    assign negate_re = !combined && (own_re_negative ^ pass_only);
    assign negate_im = !combined && (own_im_negative ^ pass_only);

    always_comb begin
        if (combined) begin
            base_re = 34'(first_re);
            base_im = 34'(first_im);
        end else if (pass_only) begin
            base_re = 34'd0;
            base_im = 34'd0;
        end else begin
            base_re = {{3{s5_p_re[15]}}, s5_p_re, 15'd0};
            base_im = {{3{s5_p_im[15]}}, s5_p_im, 15'd0};
        end
    end

    // The rounding drops bits 14:0 of every sum.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] sum_a_re;
    logic [33:0] sum_a_im;
    logic [33:0] sum_b_re;
    logic [33:0] sum_b_im;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sum_a_re = HALF + base_re + (34'(term_re) ^ {34{negate_re}}) + 34'(negate_re);
    assign sum_a_im = HALF + base_im + (34'(term_im) ^ {34{negate_im}}) + 34'(negate_im);
    assign sum_b_re = HALF + base_re + (34'(term_re) ^ {34{!negate_re}}) + 34'(!negate_re);
    assign sum_b_im = HALF + base_im + (34'(term_im) ^ {34{!negate_im}}) + 34'(!negate_im);

    logic        s6_valid;
    logic [31:0] s6_a;
    logic [31:0] s6_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_valid <= 1'b0;
        end else begin
            s6_valid <= s5_valid && (s5_mode != MODE_PART);
        end
    end

    always_ff @(posedge clk) begin
        s6_a <= pass_only ? {s5_p_re, s5_p_im} : {saturate(sum_a_re[33:15]), saturate(sum_a_im[33:15])};
        s6_b <= {saturate(sum_b_re[33:15]), saturate(sum_b_im[33:15])};
    end

    assign out_valid = s6_valid;
    assign out_a     = s6_a;
    assign out_b     = s6_b;

endmodule
