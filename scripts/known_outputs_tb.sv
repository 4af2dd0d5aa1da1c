// ------------------------------------------------------------------
// known_outputs_tb.sv      Control outputs watched for X after reset
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module known_outputs_tb;

    localparam real PERIOD_NS     = 8.333;
    localparam real SCK_HALF_NS   = 250.0;
    localparam int  RESET_CYCLES  = 20;
    localparam int  ARM_CYCLES    = 8;
    localparam int  RUN_CYCLES    = 20000;

    logic        clk       = 1'b0;
    logic        rst_n     = 1'b0;
    logic [15:0] adc_d     = 16'h0000;
    logic        spi_sck   = 1'b0;
    logic        spi_cs_n  = 1'b1;
    logic        spi_mosi  = 1'b0;
    logic        pps       = 1'b0;
    wire  [1:0]  adc_cs_n;
    wire         adc_cnv;
    wire         adc_rd_n;
    wire         spi_miso;
    wire         irq;
    wire  [3:0]  scan_out;

    atr_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .adc_d     (adc_d),
        .adc_cs_n  (adc_cs_n),
        .adc_cnv   (adc_cnv),
        .adc_rd_n  (adc_rd_n),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .pps       (pps),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (4'b0000),
        .scan_out  (scan_out)
    );

    always #(PERIOD_NS / 2) clk = ~clk;

    // ------------------------------------------------------------------
    // ADC
    // ------------------------------------------------------------------
    // New data appears 30 ns after each falling strobe edge.
    int conversions = 0;

    always @(posedge adc_cnv) conversions++;

    always @(negedge adc_rd_n) begin
        #30.0;
        adc_d = 16'($urandom);
    end

    // ------------------------------------------------------------------
    // Watch
    // ------------------------------------------------------------------
    // Every change of a control output is checked, and every clock edge
    // too, so an output that stays unknown is seen as well.
    logic [10:0] outputs;
    bit          armed    = 1'b0;
    int          unknowns = 0;
    longint      cycle    = 0;

    assign outputs = {adc_cs_n, adc_cnv, adc_rd_n, spi_miso, irq, scan_out};

    task automatic check_outputs(string when);
        if (armed && $isunknown(outputs)) begin
            if (unknowns < 10)
                $display("KNOWN UNKNOWN cycle %0d (%s) adc_cs_n=%b adc_cnv=%b adc_rd_n=%b spi_miso=%b irq=%b scan_out=%b",
                         cycle, when, adc_cs_n, adc_cnv, adc_rd_n, spi_miso, irq, scan_out);
            unknowns++;
        end
    endtask

    always @(outputs) check_outputs("change");

    always @(posedge clk) begin
        cycle++;
        check_outputs("edge");
    end

    // ------------------------------------------------------------------
    // SPI, mode 0, MSB first
    // ------------------------------------------------------------------
    task automatic spi_frame(input bit write, input logic [6:0] address, input logic [15:0] data_in,
                             output logic [15:0] data_out);
        logic [7:0] command;

        command  = {write, address};
        spi_cs_n = 1'b0;
        #(SCK_HALF_NS);
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            spi_mosi = command[bit_index];
            #(SCK_HALF_NS);
            spi_sck = 1'b1;
            #(SCK_HALF_NS);
            spi_sck = 1'b0;
        end
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
            spi_mosi = data_in[bit_index];
            #(SCK_HALF_NS);
            spi_sck = 1'b1;
            data_out[bit_index] = spi_miso;
            #(SCK_HALF_NS);
            spi_sck = 1'b0;
        end
        #(SCK_HALF_NS);
        spi_cs_n = 1'b1;
        #(SCK_HALF_NS);
    endtask

    task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
        spi_frame(1'b0, address, 16'h0000, value);
        $display("KNOWN READ %02h %04h", address, value);
    endtask

    task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
        logic [15:0] ignored;
        spi_frame(1'b1, address, value, ignored);
    endtask

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------
    initial begin
        logic [15:0] value;

        repeat (RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (ARM_CYCLES) @(posedge clk);
        armed = 1'b1;
        check_outputs("armed");
        repeat (10) @(posedge clk);

        spi_read(7'h00, value);
        spi_read(7'h04, value);
        spi_read(7'h05, value);
        spi_write(7'h01, 16'h0005);
        spi_read(7'h01, value);
        while (cycle < RUN_CYCLES) begin
            spi_read(7'h02, value);
            spi_read(7'h40, value);
            repeat (500) @(posedge clk);
        end

        $display("KNOWN CYCLES %0d", cycle);
        $display("KNOWN FRAMES %0d", conversions);
        $display("KNOWN UNKNOWNS %0d", unknowns);
        $display("KNOWN END");
        $finish;
    end

endmodule
