// ------------------------------------------------------------------
// atr_padring.sv      Signal and supply pads of the chip
// ------------------------------------------------------------------
module atr_padring (
    input  wire         clk,
    input  wire         rst_n,
    input  wire  [15:0] adc_d,
    output wire  [1:0]  adc_cs_n,
    output wire         adc_cnv,
    output wire         adc_rd_n,
    input  wire         spi_sck,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    output wire         irq,
    input  wire         pps,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire  [3:0]  scan_in,
    output wire  [3:0]  scan_out,

    output logic        core_clk,
    output logic        core_rst_n,
    output logic [15:0] core_adc_d,
    input  logic [1:0]  core_adc_cs_n,
    input  logic        core_adc_cnv,
    input  logic        core_adc_rd_n,
    output logic        core_spi_sck,
    output logic        core_spi_cs_n,
    output logic        core_spi_mosi,
    input  logic        core_spi_miso,
    input  logic        core_irq,
    output logic        core_pps,
    output logic        core_scan_en,
    output logic        core_test_mode,
    output logic [3:0]  core_scan_in,
    input  logic [3:0]  core_scan_out
);

    // ==============================================================
    // Signal pads
    // ==============================================================

    // Clock and reset, south
    atr_pad_in  u_pad_clk            (.pad(clk), .core(core_clk));
    atr_pad_in  u_pad_rst_n          (.pad(rst_n), .core(core_rst_n));

    // ADC data, west
    atr_pad_in  u_pad_adc_d_0        (.pad(adc_d[0]), .core(core_adc_d[0]));
    atr_pad_in  u_pad_adc_d_1        (.pad(adc_d[1]), .core(core_adc_d[1]));
    atr_pad_in  u_pad_adc_d_2        (.pad(adc_d[2]), .core(core_adc_d[2]));
    atr_pad_in  u_pad_adc_d_3        (.pad(adc_d[3]), .core(core_adc_d[3]));
    atr_pad_in  u_pad_adc_d_4        (.pad(adc_d[4]), .core(core_adc_d[4]));
    atr_pad_in  u_pad_adc_d_5        (.pad(adc_d[5]), .core(core_adc_d[5]));
    atr_pad_in  u_pad_adc_d_6        (.pad(adc_d[6]), .core(core_adc_d[6]));
    atr_pad_in  u_pad_adc_d_7        (.pad(adc_d[7]), .core(core_adc_d[7]));
    atr_pad_in  u_pad_adc_d_8        (.pad(adc_d[8]), .core(core_adc_d[8]));
    atr_pad_in  u_pad_adc_d_9        (.pad(adc_d[9]), .core(core_adc_d[9]));
    atr_pad_in  u_pad_adc_d_10       (.pad(adc_d[10]), .core(core_adc_d[10]));
    atr_pad_in  u_pad_adc_d_11       (.pad(adc_d[11]), .core(core_adc_d[11]));
    atr_pad_in  u_pad_adc_d_12       (.pad(adc_d[12]), .core(core_adc_d[12]));
    atr_pad_in  u_pad_adc_d_13       (.pad(adc_d[13]), .core(core_adc_d[13]));
    atr_pad_in  u_pad_adc_d_14       (.pad(adc_d[14]), .core(core_adc_d[14]));
    atr_pad_in  u_pad_adc_d_15       (.pad(adc_d[15]), .core(core_adc_d[15]));

    // ADC control, north
    atr_pad_out u_pad_adc_cs_n_0     (.core(core_adc_cs_n[0]), .pad(adc_cs_n[0]));
    atr_pad_out u_pad_adc_cs_n_1     (.core(core_adc_cs_n[1]), .pad(adc_cs_n[1]));
    atr_pad_out u_pad_adc_cnv        (.core(core_adc_cnv), .pad(adc_cnv));
    atr_pad_out u_pad_adc_rd_n       (.core(core_adc_rd_n), .pad(adc_rd_n));

    // SPI, IRQ and PPS, east
    atr_pad_in  u_pad_spi_sck        (.pad(spi_sck), .core(core_spi_sck));
    atr_pad_in  u_pad_spi_cs_n       (.pad(spi_cs_n), .core(core_spi_cs_n));
    atr_pad_in  u_pad_spi_mosi       (.pad(spi_mosi), .core(core_spi_mosi));
    atr_pad_out u_pad_spi_miso       (.core(core_spi_miso), .pad(spi_miso));
    atr_pad_out u_pad_irq            (.core(core_irq), .pad(irq));
    atr_pad_in  u_pad_pps            (.pad(pps), .core(core_pps));

    // Test, south
    atr_pad_in  u_pad_scan_en        (.pad(scan_en), .core(core_scan_en));
    atr_pad_in  u_pad_test_mode      (.pad(test_mode), .core(core_test_mode));
    atr_pad_in  u_pad_scan_in_0      (.pad(scan_in[0]), .core(core_scan_in[0]));
    atr_pad_in  u_pad_scan_in_1      (.pad(scan_in[1]), .core(core_scan_in[1]));
    atr_pad_in  u_pad_scan_in_2      (.pad(scan_in[2]), .core(core_scan_in[2]));
    atr_pad_in  u_pad_scan_in_3      (.pad(scan_in[3]), .core(core_scan_in[3]));
    atr_pad_out u_pad_scan_out_0     (.core(core_scan_out[0]), .pad(scan_out[0]));
    atr_pad_out u_pad_scan_out_1     (.core(core_scan_out[1]), .pad(scan_out[1]));
    atr_pad_out u_pad_scan_out_2     (.core(core_scan_out[2]), .pad(scan_out[2]));
    atr_pad_out u_pad_scan_out_3     (.core(core_scan_out[3]), .pad(scan_out[3]));

    // ==============================================================
    // Supply pads
    // ==============================================================

    // Core supply
    (* keep *) atr_pad_supply #(.KIND("vdd"  )) u_pad_vdd_w0     ();
    (* keep *) atr_pad_supply #(.KIND("vss"  )) u_pad_vss_w0     ();
    (* keep *) atr_pad_supply #(.KIND("vdd"  )) u_pad_vdd_w1     ();
    (* keep *) atr_pad_supply #(.KIND("vss"  )) u_pad_vss_w1     ();
    (* keep *) atr_pad_supply #(.KIND("vdd"  )) u_pad_vdd_s0     ();
    (* keep *) atr_pad_supply #(.KIND("vss"  )) u_pad_vss_s0     ();
    (* keep *) atr_pad_supply #(.KIND("vdd"  )) u_pad_vdd_s1     ();
    (* keep *) atr_pad_supply #(.KIND("vss"  )) u_pad_vss_s1     ();
    (* keep *) atr_pad_supply #(.KIND("vdd"  )) u_pad_vdd_n0     ();
    (* keep *) atr_pad_supply #(.KIND("vss"  )) u_pad_vss_n0     ();
    (* keep *) atr_pad_supply #(.KIND("vdd"  )) u_pad_vdd_e0     ();
    (* keep *) atr_pad_supply #(.KIND("vss"  )) u_pad_vss_e0     ();

    // I/O supply
    (* keep *) atr_pad_supply #(.KIND("iovdd")) u_pad_iovdd_n    ();
    (* keep *) atr_pad_supply #(.KIND("iovss")) u_pad_iovss_n    ();
    (* keep *) atr_pad_supply #(.KIND("iovdd")) u_pad_iovdd_e    ();
    (* keep *) atr_pad_supply #(.KIND("iovss")) u_pad_iovss_e    ();
    (* keep *) atr_pad_supply #(.KIND("iovdd")) u_pad_iovdd_s    ();
    (* keep *) atr_pad_supply #(.KIND("iovss")) u_pad_iovss_s    ();
    (* keep *) atr_pad_supply #(.KIND("iovdd")) u_pad_iovdd_w    ();
    (* keep *) atr_pad_supply #(.KIND("iovss")) u_pad_iovss_w    ();

endmodule
