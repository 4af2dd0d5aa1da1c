// ------------------------------------------------------------------
// corr_checks.sv      Partition control rules, checked in simulation
// ------------------------------------------------------------------
module corr_checks (
    input logic       clk,
    input logic       rst_n,
    input logic [2:0] kind,
    input logic       lane_valid,
    input logic       lane_emit,
    input logic       spec_cs,
    input logic       spec_we
);

    localparam logic [2:0] KIND_PROD = 3'd5;

    logic [3:0] spec_read = 4'd0;
    logic       paired_half = 1'b0;
    longint     products = 0;
    longint     pairs = 0;
    int         failures = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            // product inputs use the spectrum word read four cycles before
            if (kind == KIND_PROD && lane_valid) begin
                products++;
                if (!spec_read[3]) begin
                    failures++;
                    $error("product input without a spectrum read four cycles before");
                end
                if (lane_emit) begin
                    pairs++;
                    if (!paired_half) begin
                        failures++;
                        $error("product half 1 without its half 0 in the cycle before");
                    end
                end
            end
        end
        spec_read   = {spec_read[2:0], spec_cs && !spec_we};
        paired_half = (kind == KIND_PROD) && lane_valid && !lane_emit;
    end

    final begin
        $display("CHECKS corr products %0d pairs %0d failures %0d", products, pairs, failures);
    end

endmodule

bind atr_corr corr_checks u_checks (
    .clk        (clk),
    .rst_n      (rst_n),
    .kind       (kind),
    .lane_valid (lane_valid[0]),
    .lane_emit  (lane_emit[0]),
    .spec_cs    (spec_cs),
    .spec_we    (spec_we)
);
