// ------------------------------------------------------------------
// atr_corr_position.sv      Butterfly positions and twiddle exponent
// ------------------------------------------------------------------
module atr_corr_position (
    input  logic [2:0]  kind,
    input  logic [3:0]  stage,
    input  logic [9:0]  index,
    input  logic        lane,
    output logic [10:0] position_a,
    output logic [10:0] position_b,
    output logic [9:0]  exponent,
    output logic [9:0]  bin
);

    localparam logic [2:0] KIND_WINDOW = 3'd0;
    localparam logic [2:0] KIND_CODE   = 3'd1;
    localparam logic [2:0] KIND_DIF    = 3'd2;
    localparam logic [2:0] KIND_PRE    = 3'd4;
    localparam logic [2:0] KIND_PROD   = 3'd5;
    localparam logic [2:0] KIND_DIT    = 3'd6;
    localparam logic [2:0] KIND_PEAK   = 3'd7;

    function automatic logic [9:0] bitrev10(input logic [9:0] value);
        for (int i = 0; i < 10; i++) begin
            bitrev10[i] = value[9 - i];
        end
    endfunction

    function automatic logic [10:0] bitrev11(input logic [10:0] value);
        for (int i = 0; i < 11; i++) begin
            bitrev11[i] = value[10 - i];
        end
    endfunction

    // ----------------------------------------------------------------
    // Stage geometry
    // ----------------------------------------------------------------
    logic [3:0]  low_bits;
    logic [10:0] low_mask;
    logic [10:0] pair_index;
    logic [10:0] base;
    logic [10:0] span;
    logic [10:0] lane_offset;
    logic [10:0] group_position;
    logic [10:0] reversed;
    logic [10:0] reversed_mask;
    logic [3:0]  reversed_shift;

    // The two positions of one butterfly differ in bit (10 - stage). Two
    // lanes add the neighbouring bit: below it for DIF, above it for DIT.
    always_comb begin
        pair_index = {2'b00, index[8:0]};
        if (kind == KIND_DIT) begin
            low_bits = 4'd10 - stage;
        end else begin
            low_bits = 4'd9 - stage;
        end
        low_mask = (11'd1 << low_bits) - 11'd1;
        base = ((pair_index & ~low_mask) << 2) | (pair_index & low_mask);
        span = 11'd1024 >> stage;
        if (!lane) begin
            lane_offset = 11'd0;
        end else if (kind == KIND_DIT) begin
            lane_offset = span << 1;
        end else begin
            lane_offset = span >> 1;
        end
    end

    assign group_position = base + lane_offset;
    assign reversed       = bitrev11(group_position);
    assign reversed_mask  = (11'd1 << stage) - 11'd1;
    assign reversed_shift = 4'd10 - stage;

    // ----------------------------------------------------------------
    // Positions by kind
    // ----------------------------------------------------------------
    logic [9:0] bin_pre;
    logic [9:0] lag;
    logic [9:0] bin_last;

    always_comb begin
        if (!index[0]) begin
            bin_pre = {1'b0, index[9:1]};
        end else if (index[9:1] == 9'd0) begin
            bin_pre = 10'd512;
        end else begin
            bin_pre = 10'd0 - {1'b0, index[9:1]};
        end
    end

    assign lag = {lane, 9'd0} + index[9:0];

    always_comb begin
        case (kind)
            KIND_PRE  : bin_last = bin_pre;
            KIND_PEAK : bin_last = lag;
            default   : bin_last = index[9:0];
        endcase
    end

    always_comb begin
        bin = bin_last;
        case (kind)
            KIND_WINDOW, KIND_CODE, KIND_PROD : begin
                position_a = {1'b0, index[9:0]};
                position_b = {1'b1, index[9:0]};
                exponent   = (kind == KIND_PROD) ? 10'd0 : index[9:0];
            end
            KIND_DIF : begin
                position_a = group_position;
                position_b = group_position + span;
                exponent   = 10'((group_position & (span - 11'd1)) << stage);
            end
            KIND_DIT : begin
                position_a = group_position;
                position_b = group_position + span;
                exponent   = 10'((reversed & reversed_mask) << reversed_shift);
            end
            default : begin
                position_a = {bitrev10(bin_last), 1'b0};
                position_b = {bitrev10(bin_last), 1'b1};
                exponent   = (kind == KIND_PEAK) ? lag : 10'd0;
            end
        endcase
    end

endmodule
