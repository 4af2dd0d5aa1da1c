// ------------------------------------------------------------------
// atr_adc_source.sv      Two ADCs sharing the data bus
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module atr_adc_source (
    input  logic [1:0]  adc_cs_n,
    input  logic        adc_cnv,
    input  logic        adc_rd_n,
    output logic [15:0] adc_d
);

    // ------------------------------------------------------------------
    // Sample values
    // ------------------------------------------------------------------
    // The bench sets next_value[k] before each read of ADC k. Every
    // value put on the bus is kept in delivered[k].
    logic [15:0] next_value[2];
    logic [15:0] delivered[2];
    int          reads[2];
    int          conversions;
    int          garbage_seed;

    localparam real DATA_END_NS   = 2.0;
    localparam real DATA_START_NS = 30.0;

    int generation;

    initial begin
        adc_d        = 16'h5A5A;
        next_value   = '{16'h0, 16'h0};
        delivered    = '{16'h0, 16'h0};
        reads        = '{0, 0};
        conversions  = 0;
        garbage_seed = 1;
        generation   = 0;
    end

    always @(posedge adc_cnv) conversions++;

    // ------------------------------------------------------------------
    // Bus timing
    // ------------------------------------------------------------------
    // Old data holds 2 ns past a falling adc_rd_n edge, the bus carries
    // garbage until 30 ns, and then the selected ADC drives its sample
    // until the next falling edge. With no ADC selected, or both, the
    // bus keeps garbage.
    always @(negedge adc_rd_n) begin
        int          channel;
        int          this_generation;
        logic [15:0] value;

        generation++;
        this_generation = generation;
        channel = (adc_cs_n == 2'b10) ? 0 : (adc_cs_n == 2'b01) ? 1 : -1;
        value   = 16'h0;
        if (channel >= 0) begin
            value              = next_value[channel];
            delivered[channel] = value;
            reads[channel]++;
        end

        fork
            begin
                #(DATA_END_NS);
                if (generation == this_generation)
                    adc_d = 16'(atr_signal_pkg::noise_word(garbage_seed, atr_signal_pkg::STREAM_GARBAGE, this_generation));
                #(DATA_START_NS - DATA_END_NS);
                if (generation == this_generation && channel >= 0)
                    adc_d = value;
            end
        join_none
    end

endmodule
