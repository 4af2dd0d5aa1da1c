// ------------------------------------------------------------------
// corr_miter.sv      Correlator partition against its mutant
// ------------------------------------------------------------------
module corr_miter (
    input logic         clk,
    input logic         rst_n,
    input logic [127:0] bank_rd_data,
    input logic [63:0]  spec_rdata,
    input logic [63:0]  pre_rdata,
    input logic         res_valid,
    input logic [63:0]  res_data,
    input logic         ctl_start,
    input logic [1:0]   ctl_op,
    input logic [7:0]   ctl_doppler,
    input logic [4:0]   ctl_shift,
    input logic [126:0] ctl_code,
    input logic         pk_list,
    input logic [2:0]   pk_sel
);

    logic [3:0]   bank_rd_en [2];
    logic [35:0]  bank_rd_addr [2];
    logic [3:0]   bank_wr_en [2];
    logic [35:0]  bank_wr_addr [2];
    logic [127:0] bank_wr_data [2];
    logic         spec_cs [2];
    logic         spec_we [2];
    logic [9:0]   spec_addr [2];
    logic [63:0]  spec_wdata [2];
    logic         pre_cs [2];
    logic         pre_we [2];
    logic [8:0]   pre_addr [2];
    logic [63:0]  pre_wdata [2];
    logic         res_req [2];
    logic [9:0]   res_index [2];
    logic         ctl_busy [2];
    logic         ctl_done [2];
    logic [5:0]   ctl_exp [2];
    logic [3:0]   pk_count [2];
    logic [10:0]  pk_lag [2];
    logic [4:0]   pk_shift [2];
    logic [15:0]  pk_mag [2];
    logic [5:0]   pk_exp [2];

    atr_corr #(
        .LANES (1)
    ) gold (
        .clk, .rst_n, .bank_rd_data, .spec_rdata, .pre_rdata, .res_valid, .res_data,
        .ctl_start, .ctl_op, .ctl_doppler, .ctl_shift, .ctl_code, .pk_list, .pk_sel,
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (4'd0),
        .scan_out     (),
        .bank_rd_en   (bank_rd_en[0]),
        .bank_rd_addr (bank_rd_addr[0]),
        .bank_wr_en   (bank_wr_en[0]),
        .bank_wr_addr (bank_wr_addr[0]),
        .bank_wr_data (bank_wr_data[0]),
        .spec_cs      (spec_cs[0]),
        .spec_we      (spec_we[0]),
        .spec_addr    (spec_addr[0]),
        .spec_wdata   (spec_wdata[0]),
        .pre_cs       (pre_cs[0]),
        .pre_we       (pre_we[0]),
        .pre_addr     (pre_addr[0]),
        .pre_wdata    (pre_wdata[0]),
        .res_req      (res_req[0]),
        .res_index    (res_index[0]),
        .ctl_busy     (ctl_busy[0]),
        .ctl_done     (ctl_done[0]),
        .ctl_exp      (ctl_exp[0]),
        .pk_count     (pk_count[0]),
        .pk_lag       (pk_lag[0]),
        .pk_shift     (pk_shift[0]),
        .pk_mag       (pk_mag[0]),
        .pk_exp       (pk_exp[0])
    );

    atr_corr_mutant #(
        .LANES (1)
    ) gate (
        .clk, .rst_n, .bank_rd_data, .spec_rdata, .pre_rdata, .res_valid, .res_data,
        .ctl_start, .ctl_op, .ctl_doppler, .ctl_shift, .ctl_code, .pk_list, .pk_sel,
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (4'd0),
        .scan_out     (),
        .bank_rd_en   (bank_rd_en[1]),
        .bank_rd_addr (bank_rd_addr[1]),
        .bank_wr_en   (bank_wr_en[1]),
        .bank_wr_addr (bank_wr_addr[1]),
        .bank_wr_data (bank_wr_data[1]),
        .spec_cs      (spec_cs[1]),
        .spec_we      (spec_we[1]),
        .spec_addr    (spec_addr[1]),
        .spec_wdata   (spec_wdata[1]),
        .pre_cs       (pre_cs[1]),
        .pre_we       (pre_we[1]),
        .pre_addr     (pre_addr[1]),
        .pre_wdata    (pre_wdata[1]),
        .res_req      (res_req[1]),
        .res_index    (res_index[1]),
        .ctl_busy     (ctl_busy[1]),
        .ctl_done     (ctl_done[1]),
        .ctl_exp      (ctl_exp[1]),
        .pk_count     (pk_count[1]),
        .pk_lag       (pk_lag[1]),
        .pk_shift     (pk_shift[1]),
        .pk_mag       (pk_mag[1]),
        .pk_exp       (pk_exp[1])
    );

    // Reset in the first cycle. rst_n is taken once a cycle, so every
    // reset spans a clock edge, as the chip's reset synchronizer makes
    // it do.
    logic started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            assume (!rst_n);
        end
    end

`ifdef FAR_VALID_FREE
    // The chip's reset synchronizer holds the internal reset over at
    // least two clock edges, and the acquisition sequencer raises
    // ctl_start two edges after the release at the earliest.
    logic [1:0] reset_edges = 2'd0;
    logic [2:0] release_edges = 3'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_edges <= (reset_edges == 2'd2) ? 2'd2 : reset_edges + 2'd1;
            release_edges <= 3'd0;
        end else begin
            reset_edges <= 2'd0;
            release_edges <= (release_edges == 3'd7) ? 3'd7 : release_edges + 3'd1;
        end
    end

    always @* begin
        if (rst_n && release_edges == 3'd0) begin
            assume (reset_edges == 2'd2);
        end
        if (release_edges < 3'd2) begin
            assume (!ctl_start);
        end
    end

    // Each edge in or after a reset shifts a 0 into the unreset chain,
    // and the sequencer issues no product before the chain is clean.
    always @* begin
        if (started) begin
            assert (release_edges > 3'd2 || !gold.start_q);
            assert (release_edges > 3'd3 || gold.u_seq.state == 2'd0);
            for (int step = 0; step < 5; step++) begin
                if (rst_n ? (step < 2 + release_edges) : (step < reset_edges)) begin
                    assert (gold.far_valid[step] == gate.far_valid[step]);
                end
            end
        end
    end
`endif

    // Every output, and a bank's write address whenever it writes: the
    // macro takes no address with its write enable low.
    always @* begin
        if (started) begin
            assert (bank_rd_en[0] == bank_rd_en[1]);
            assert (bank_rd_addr[0] == bank_rd_addr[1]);
            assert (bank_wr_en[0] == bank_wr_en[1]);
            for (int bank = 0; bank < 4; bank++) begin
                assert (!bank_wr_en[0][bank] || bank_wr_addr[0][9*bank +: 9] == bank_wr_addr[1][9*bank +: 9]);
            end
            assert (bank_wr_data[0] == bank_wr_data[1]);
`ifndef SPEC_CS_FREE
            assert (spec_cs[0] == spec_cs[1]);
`endif
            assert (spec_we[0] == spec_we[1]);
            assert (spec_addr[0] == spec_addr[1]);
            assert (spec_wdata[0] == spec_wdata[1]);
            assert (pre_cs[0] == pre_cs[1]);
            assert (pre_we[0] == pre_we[1]);
            assert (pre_addr[0] == pre_addr[1]);
            assert (pre_wdata[0] == pre_wdata[1]);
            assert (res_req[0] == res_req[1]);
            assert (res_index[0] == res_index[1]);
            assert (ctl_busy[0] == ctl_busy[1]);
            assert (ctl_done[0] == ctl_done[1]);
            assert (ctl_exp[0] == ctl_exp[1]);
            assert (pk_count[0] == pk_count[1]);
            assert (pk_lag[0] == pk_lag[1]);
            assert (pk_shift[0] == pk_shift[1]);
            assert (pk_mag[0] == pk_mag[1]);
            assert (pk_exp[0] == pk_exp[1]);
        end
    end

    // The lane's three products are cut in both copies and taken equal,
    // which their operand registers, asserted equal a cycle earlier,
    // justify.
    always @* begin
        assume (gold.g_lane[0].u_lane.product_common == gate.g_lane[0].u_lane.product_common);
        assume (gold.g_lane[0].u_lane.product_re == gate.g_lane[0].u_lane.product_re);
        assume (gold.g_lane[0].u_lane.product_im == gate.g_lane[0].u_lane.product_im);
    end

    `include "state.svh"

endmodule
