// ------------------------------------------------------------------
// corr_checks.sv      Partition control rules, checked in simulation
// ------------------------------------------------------------------
module corr_checks (
    input logic        clk,
    input logic        rst_n,
    input logic [2:0]  kind,
    input logic        lane_valid,
    input logic        lane_emit,
    input logic        spec_cs,
    input logic        spec_we,
    input logic [7:0]  peak_valid,
    input logic        insert_valid,
    input logic [4:0]  align_count,
    input logic        clear,
    input logic [9:0]  insert_lag,
    input logic [9:0]  first_lag
);

    localparam logic [2:0] KIND_PROD = 3'd5;

    logic [3:0] spec_read = 4'd0;
    logic       paired_half = 1'b0;
    longint     products = 0;
    longint     single_entries = 0;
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
                if (lane_emit && !paired_half) begin
                    failures++;
                    $error("product half 1 without its half 0 in the cycle before");
                end
            end

            // a list of one entry takes a new lag at once
            if (peak_valid[0] && !peak_valid[1]) begin
                single_entries++;
                if (!(insert_valid && align_count == 5'd0 && !clear && insert_lag != first_lag)) begin
                    failures++;
                    $error("peak list of one entry without an insertion");
                end
            end
        end
        spec_read   = {spec_read[2:0], spec_cs && !spec_we};
        paired_half = (kind == KIND_PROD) && lane_valid && !lane_emit;
    end

    final begin
        $display("CHECKS corr products %0d single_entries %0d failures %0d", products, single_entries, failures);
    end

endmodule

bind atr_corr corr_checks u_checks (
    .clk          (clk),
    .rst_n        (rst_n),
    .kind         (kind),
    .lane_valid   (lane_valid[0]),
    .lane_emit    (lane_emit[0]),
    .spec_cs      (spec_cs),
    .spec_we      (spec_we),
    .peak_valid   ({u_peak.peak_valid[7], u_peak.peak_valid[6], u_peak.peak_valid[5], u_peak.peak_valid[4],
                    u_peak.peak_valid[3], u_peak.peak_valid[2], u_peak.peak_valid[1], u_peak.peak_valid[0]}),
    .insert_valid (u_peak.insert_valid[0]),
    .align_count  (u_peak.align_count),
    .clear        (u_peak.clear),
    .insert_lag   (u_peak.insert_lag[0]),
    .first_lag    (u_peak.peak_lag[0])
);
