// ------------------------------------------------------------------
// scan_shift_tb.sv      Shift of a random pattern through the chains
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int    CHAINS    = 4;
    localparam int    MAX_BITS  = 65536;
    localparam real   PERIOD_NS = 40.0;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    wire  [1:0]        adc_cs_n;
    wire               adc_cnv;
    wire               adc_rd_n;
    wire               spi_miso;
    wire               irq;

    // Shift mode with the pad reset inactive, which test_mode routes
    // straight to the flops
    atr_chip dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .adc_d     (16'h0000),
        .adc_cs_n  (adc_cs_n),
        .adc_cnv   (adc_cnv),
        .adc_rd_n  (adc_rd_n),
        .spi_sck   (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .pps       (1'b0),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #(PERIOD_NS / 2) clk = ~clk;

    // ------------------------------------------------------------------
    // Pattern and capture
    // ------------------------------------------------------------------
    // pattern_bits random bits go in, then zeros for flush_bits more
    // cycles. scan_out is sampled just after each rising edge.
    int                pattern_bits;
    int                flush_bits;
    logic [CHAINS-1:0] sent     [MAX_BITS];
    logic [CHAINS-1:0] received [MAX_BITS];

    initial begin
        string line;

        if (!$value$plusargs("pattern_bits=%d", pattern_bits) || !$value$plusargs("flush_bits=%d", flush_bits)) begin
            $display("SHIFT ERROR missing +pattern_bits or +flush_bits");
            $finish;
        end
        if (pattern_bits + flush_bits > MAX_BITS) begin
            $display("SHIFT ERROR %0d cycles exceed %0d", pattern_bits + flush_bits, MAX_BITS);
            $finish;
        end

        for (int cycle = 0; cycle < pattern_bits + flush_bits; cycle++) begin
            @(negedge clk);
            scan_in = (cycle < pattern_bits) ? CHAINS'($urandom) : '0;
            sent[cycle] = scan_in;
            @(posedge clk);
            #1;
            received[cycle] = scan_out;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            line = "";
            for (int cycle = 0; cycle < pattern_bits; cycle++)
                line = {line, $sformatf("%b", sent[cycle][chain])};
            $display("SHIFT IN %0d %s", chain, line);
            line = "";
            for (int cycle = 0; cycle < pattern_bits + flush_bits; cycle++)
                line = {line, $sformatf("%b", received[cycle][chain])};
            $display("SHIFT OUT %0d %s", chain, line);
        end
        $display("SHIFT END");
        $finish;
    end

endmodule

// The bond pads are drawn cells with no function.
module bondpad_70x70 (
    inout wire pad
);
endmodule
