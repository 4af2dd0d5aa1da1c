// ------------------------------------------------------------------
// atr_adc_if.sv      ADC conversion frame and port registers
// ------------------------------------------------------------------
module atr_adc_if (
    input  logic        clk,
    // rst_n also disables the frame count assertions.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        test_mode,

    input  logic [7:0]  cfg_conv_period,
    input  logic        cfg_capture,

    input  logic [15:0] adc_d,
    output logic [1:0]  adc_cs_n,
    output logic        adc_cnv,
    output logic        adc_rd_n,

    output logic        adc_valid,
    output logic [15:0] adc_sample0,
    output logic [15:0] adc_sample1,
    output logic        adc_capture,
    output logic        adc_restart
);

    localparam logic [7:0] MIN_PERIOD = 8'd40;

    logic [7:0] count;
    logic [7:0] last_count;
    logic [7:0] next_count;
    logic       frame_end;
    logic [7:0] period;
    logic       cnv_q;
    logic [1:0] cs_n_q;
    logic       rd_n_q;

    // ==============================================================
    // Frame counter
    // ==============================================================

    assign frame_end  = (count == last_count);
    assign next_count = frame_end ? 8'd0 : count + 8'd1;
    assign period     = (cfg_conv_period < MIN_PERIOD) ? MIN_PERIOD : cfg_conv_period;

    // The counter starts on the last count of a 250-cycle frame, so
    // the first frame begins at the first active edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count      <= 8'd249;
            last_count <= 8'd249;
        end else begin
            count <= next_count;
            if (frame_end) begin
                last_count <= period - 8'd1;
            end
        end
    end

    // Capture setting of the frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_capture <= 1'b0;
            adc_restart <= 1'b0;
        end else if (frame_end) begin
            adc_capture <= cfg_capture;
            adc_restart <= (cfg_capture != adc_capture);
        end
    end

    // ==============================================================
    // Port registers
    // ==============================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnv_q     <= 1'b0;
            cs_n_q    <= 2'b11;
            rd_n_q    <= 1'b1;
            adc_valid <= 1'b0;
        end else begin
            cnv_q     <= (next_count < 8'd8);
            cs_n_q[0] <= !((next_count >= 8'd8) && (next_count < 8'd24));
            cs_n_q[1] <= !((next_count >= 8'd24) && (next_count < 8'd40));
            rd_n_q    <= !(((next_count >= 8'd12) && (next_count < 8'd16))
                        || ((next_count >= 8'd28) && (next_count < 8'd32)));
            adc_valid <= (next_count == 8'd37);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_sample0 <= 16'd0;
        end else if (count == 8'd19) begin
            adc_sample0 <= adc_d;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_sample1 <= 16'd0;
        end else if (count == 8'd35) begin
            adc_sample1 <= adc_d;
        end
    end

    // Scan shift would toggle the port registers, so test_mode forces
    // the converters deselected behind them. In func mode these gates
    // are static.
    assign adc_cnv  = cnv_q & ~test_mode;
    assign adc_cs_n = cs_n_q | {2{test_mode}};
    assign adc_rd_n = rd_n_q | test_mode;

    // ==============================================================
    // Frame count assertions
    // ==============================================================

    // The multicycle paths of the ADC bus rely on these counts.
    a_sample0_load : assert property (@(posedge clk) disable iff (!rst_n)
        (adc_sample0 != $past(adc_sample0)) |-> ($past(count) == 8'd19));

    a_sample1_load : assert property (@(posedge clk) disable iff (!rst_n)
        (adc_sample1 != $past(adc_sample1)) |-> ($past(count) == 8'd35));

    a_rd_n_fall : assert property (@(posedge clk) disable iff (!rst_n)
        $fell(rd_n_q) |-> ((count == 8'd12) || (count == 8'd28)));

    a_rd_n_rise : assert property (@(posedge clk) disable iff (!rst_n)
        $rose(rd_n_q) |-> ((count == 8'd16) || (count == 8'd32)));

    a_cs_n_change : assert property (@(posedge clk) disable iff (!rst_n)
        (cs_n_q != $past(cs_n_q)) |-> ((count == 8'd0) || (count == 8'd8) || (count == 8'd24) || (count == 8'd40)));

    a_cnv_change : assert property (@(posedge clk) disable iff (!rst_n)
        (cnv_q != $past(cnv_q)) |-> ((count == 8'd0) || (count == 8'd8)));

endmodule
