// ------------------------------------------------------------------
// atr_chip.sv      Durance-ATR chip top
// ------------------------------------------------------------------
module atr_chip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] adc_d,
    output logic [1:0]  adc_cs_n,
    output logic        adc_cnv,
    output logic        adc_rd_n,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq,
    input  logic        pps,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // ==============================================================
    // Pads, clock and reset
    // ==============================================================

    logic        pad_clk;
    logic        pad_rst_n;
    logic [15:0] core_adc_d;
    logic [1:0]  core_adc_cs_n;
    logic        core_adc_cnv;
    logic        core_adc_rd_n;
    logic        core_spi_sck;
    logic        core_spi_cs_n;
    logic        core_spi_mosi;
    logic        core_spi_miso;
    logic        core_irq;
    logic        core_pps;
    logic        core_scan_en;
    logic        core_test_mode;
    logic [3:0]  core_scan_in;
    logic [3:0]  core_scan_out;
    logic [3:0]  corr_scan_out;

    logic        core_clk;
    logic        core_rst_n;

    atr_padring u_padring (
        .clk            (clk),
        .rst_n          (rst_n),
        .adc_d          (adc_d),
        .adc_cs_n       (adc_cs_n),
        .adc_cnv        (adc_cnv),
        .adc_rd_n       (adc_rd_n),
        .spi_sck        (spi_sck),
        .spi_cs_n       (spi_cs_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .irq            (irq),
        .pps            (pps),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .core_clk       (pad_clk),
        .core_rst_n     (pad_rst_n),
        .core_adc_d     (core_adc_d),
        .core_adc_cs_n  (core_adc_cs_n),
        .core_adc_cnv   (core_adc_cnv),
        .core_adc_rd_n  (core_adc_rd_n),
        .core_spi_sck   (core_spi_sck),
        .core_spi_cs_n  (core_spi_cs_n),
        .core_spi_mosi  (core_spi_mosi),
        .core_spi_miso  (core_spi_miso),
        .core_irq       (core_irq),
        .core_pps       (core_pps),
        .core_scan_en   (core_scan_en),
        .core_test_mode (core_test_mode),
        .core_scan_in   (core_scan_in),
        .core_scan_out  (core_scan_out)
    );

    // The chain ends reach their pads only in shift mode, so the 10 pF
    // scan outputs stay quiet in functional mode.
    assign core_scan_out = corr_scan_out & {4{core_scan_en}};

    atr_clkrst u_clkrst (
        .pad_clk   (pad_clk),
        .pad_rst_n (pad_rst_n),
        .test_mode (core_test_mode),
        .clk       (core_clk),
        .rst_n     (core_rst_n)
    );

    // ==============================================================
    // Host interface
    // ==============================================================

    logic         cfg_run;
    logic         cfg_capture;
    logic [7:0]   cfg_conv_period;
    logic [15:0]  cfg_threshold;
    logic [5:0]   cfg_thresh_exp;
    logic [5:0]   cfg_shifts;
    logic [3:0]   cfg_passes;
    logic [126:0] cfg_pre_code;
    logic [30:0]  cfg_data_code;
    logic         cfg_code_changed;
    logic [4:0]   acq_dop_index;
    logic [7:0]   cfg_doppler;
    logic [15:0]  pps_seconds;
    logic [26:0]  pps_cycles;
    logic [26:0]  pps_last_len;
    logic         win_close;
    logic         rec_push;
    logic [133:0] rec_data;
    logic         acq_busy;
    logic         acq_pre_ready;
    logic         ahead_done;
    logic [1:0]   lookahead_saturated;

    atr_host u_host (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .scan_en             (core_scan_en),
        .spi_sck             (core_spi_sck),
        .spi_cs_n            (core_spi_cs_n),
        .spi_mosi            (core_spi_mosi),
        .spi_miso            (core_spi_miso),
        .pps                 (core_pps),
        .irq                 (core_irq),
        .cfg_run             (cfg_run),
        .cfg_capture         (cfg_capture),
        .cfg_conv_period     (cfg_conv_period),
        .cfg_threshold       (cfg_threshold),
        .cfg_thresh_exp      (cfg_thresh_exp),
        .cfg_shifts          (cfg_shifts),
        .cfg_passes          (cfg_passes),
        .cfg_pre_code        (cfg_pre_code),
        .cfg_data_code       (cfg_data_code),
        .cfg_code_changed    (cfg_code_changed),
        .acq_dop_index       (acq_dop_index),
        .cfg_doppler         (cfg_doppler),
        .pps_seconds         (pps_seconds),
        .pps_cycles          (pps_cycles),
        .pps_last_len        (pps_last_len),
        .win_close           (win_close),
        .rec_push            (rec_push),
        .rec_data            (rec_data),
        .acq_busy            (acq_busy),
        .acq_pre_ready       (acq_pre_ready),
        .ahead_done          (ahead_done),
        .lookahead_saturated (lookahead_saturated)
    );

    // ==============================================================
    // ADC interface and front ends
    // ==============================================================

    logic        adc_valid;
    logic [15:0] adc_sample0;
    logic [15:0] adc_sample1;
    logic        adc_capture;
    logic        adc_restart;
    logic        fe0_valid;
    logic [31:0] fe0_sample;
    logic        fe1_valid;
    logic [31:0] fe1_sample;

    atr_adc_if u_adc (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_mode       (core_test_mode),
        .cfg_conv_period (cfg_conv_period),
        .cfg_capture     (cfg_capture),
        .adc_d           (core_adc_d),
        .adc_cs_n        (core_adc_cs_n),
        .adc_cnv         (core_adc_cnv),
        .adc_rd_n        (core_adc_rd_n),
        .adc_valid       (adc_valid),
        .adc_sample0     (adc_sample0),
        .adc_sample1     (adc_sample1),
        .adc_capture     (adc_capture),
        .adc_restart     (adc_restart)
    );

    atr_fe u_fe0 (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (core_scan_en),
        .adc_valid   (adc_valid),
        .adc_sample  (adc_sample0),
        .adc_capture (adc_capture),
        .adc_restart (adc_restart),
        .fe_valid    (fe0_valid),
        .fe_sample   (fe0_sample)
    );

    atr_fe u_fe1 (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (core_scan_en),
        .adc_valid   (adc_valid),
        .adc_sample  (adc_sample1),
        .adc_capture (adc_capture),
        .adc_restart (adc_restart),
        .fe_valid    (fe1_valid),
        .fe_sample   (fe1_sample)
    );

    // ==============================================================
    // Residual buffer
    // ==============================================================

    logic        acq_freeze;
    logic        acq_hydro;
    logic        rb_accept;
    logic        rb_idle;
    logic [9:0]  rb_staged;
    logic        res_req;
    logic [9:0]  res_index;
    logic        res_valid;
    logic [63:0] res_data;
    logic        rake_rd;
    logic [9:0]  rake_word;
    logic        cancel_rd;
    logic        cancel_wr;
    logic [9:0]  cancel_word;
    logic [63:0] cancel_wdata;
    logic [63:0] rb_rdata;

    atr_resbuf u_resbuf (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (core_scan_en),
        .test_mode    (core_test_mode),
        .fe0_valid    (fe0_valid),
        .fe0_sample   (fe0_sample),
        .fe1_valid    (fe1_valid),
        .fe1_sample   (fe1_sample),
        .acq_freeze   (acq_freeze),
        .acq_hydro    (acq_hydro),
        .rb_accept    (rb_accept),
        .rb_idle      (rb_idle),
        .rb_staged    (rb_staged),
        .res_req      (res_req),
        .res_index    (res_index),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .rake_rd      (rake_rd),
        .rake_word    (rake_word),
        .cancel_rd    (cancel_rd),
        .cancel_wr    (cancel_wr),
        .cancel_word  (cancel_word),
        .cancel_wdata (cancel_wdata),
        .rb_rdata     (rb_rdata)
    );

    // ==============================================================
    // Correlator partition and its memories
    // ==============================================================

    logic [3:0]   bank_rd_en;
    logic [35:0]  bank_rd_addr;
    logic [127:0] bank_rd_data;
    logic [3:0]   bank_wr_en;
    logic [35:0]  bank_wr_addr;
    logic [127:0] bank_wr_data;
    logic         spec_cs;
    logic         spec_we;
    logic [9:0]   spec_addr;
    logic [63:0]  spec_wdata;
    logic [63:0]  spec_rdata;
    logic         pre_cs;
    logic         pre_we;
    logic [8:0]   pre_addr;
    logic [63:0]  pre_wdata;
    logic [63:0]  pre_rdata;
    logic         ctl_start;
    logic [1:0]   ctl_op;
    logic [7:0]   ctl_doppler;
    logic [4:0]   ctl_shift;
    logic [126:0] ctl_code;
    logic         ctl_busy;
    logic         ctl_done;
    logic         pk_list;
    logic [2:0]   pk_sel;
    logic [3:0]   pk_count;
    logic [10:0]  pk_lag;
    logic [4:0]   pk_shift;
    logic [15:0]  pk_mag;
    logic [5:0]   pk_exp;

    atr_corr u_corr (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (core_scan_en),
        .test_mode    (core_test_mode),
        .scan_in      (core_scan_in),
        .scan_out     (corr_scan_out),
        .bank_rd_en   (bank_rd_en),
        .bank_rd_addr (bank_rd_addr),
        .bank_rd_data (bank_rd_data),
        .bank_wr_en   (bank_wr_en),
        .bank_wr_addr (bank_wr_addr),
        .bank_wr_data (bank_wr_data),
        .spec_cs      (spec_cs),
        .spec_we      (spec_we),
        .spec_addr    (spec_addr),
        .spec_wdata   (spec_wdata),
        .spec_rdata   (spec_rdata),
        .pre_cs       (pre_cs),
        .pre_we       (pre_we),
        .pre_addr     (pre_addr),
        .pre_wdata    (pre_wdata),
        .pre_rdata    (pre_rdata),
        .res_req      (res_req),
        .res_index    (res_index),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .ctl_start    (ctl_start),
        .ctl_op       (ctl_op),
        .ctl_doppler  (ctl_doppler),
        .ctl_shift    (ctl_shift),
        .ctl_code     (ctl_code),
        .ctl_busy     (ctl_busy),
        .ctl_done     (ctl_done),
        // The sequencer reads exponents from the peak list only.
        /* verilator lint_off PINCONNECTEMPTY */
        .ctl_exp      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .pk_list      (pk_list),
        .pk_sel       (pk_sel),
        .pk_count     (pk_count),
        .pk_lag       (pk_lag),
        .pk_shift     (pk_shift),
        .pk_mag       (pk_mag),
        .pk_exp       (pk_exp)
    );

    // Banks, wired straight to the partition's port registers
    atr_sram_2p512x32 u_bank0 (
        .clk       (core_clk),
        .test_mode (core_test_mode),
        .rd_en     (bank_rd_en[0]),
        .rd_addr   (bank_rd_addr[8:0]),
        .rd_data   (bank_rd_data[31:0]),
        .wr_en     (bank_wr_en[0]),
        .wr_addr   (bank_wr_addr[8:0]),
        .wr_data   (bank_wr_data[31:0])
    );

    atr_sram_2p512x32 u_bank1 (
        .clk       (core_clk),
        .test_mode (core_test_mode),
        .rd_en     (bank_rd_en[1]),
        .rd_addr   (bank_rd_addr[17:9]),
        .rd_data   (bank_rd_data[63:32]),
        .wr_en     (bank_wr_en[1]),
        .wr_addr   (bank_wr_addr[17:9]),
        .wr_data   (bank_wr_data[63:32])
    );

    atr_sram_2p512x32 u_bank2 (
        .clk       (core_clk),
        .test_mode (core_test_mode),
        .rd_en     (bank_rd_en[2]),
        .rd_addr   (bank_rd_addr[26:18]),
        .rd_data   (bank_rd_data[95:64]),
        .wr_en     (bank_wr_en[2]),
        .wr_addr   (bank_wr_addr[26:18]),
        .wr_data   (bank_wr_data[95:64])
    );

    atr_sram_2p512x32 u_bank3 (
        .clk       (core_clk),
        .test_mode (core_test_mode),
        .rd_en     (bank_rd_en[3]),
        .rd_addr   (bank_rd_addr[35:27]),
        .rd_data   (bank_rd_data[127:96]),
        .wr_en     (bank_wr_en[3]),
        .wr_addr   (bank_wr_addr[35:27]),
        .wr_data   (bank_wr_data[127:96])
    );

    // ==============================================================
    // Spectrum station
    // ==============================================================

    logic        spec0_station_cs;
    logic        spec1_station_cs;
    logic        spec_station_we;
    logic [8:0]  spec_station_addr;
    logic [63:0] spec_station_wdata;
    logic [63:0] spec0_rdata;
    logic [63:0] spec1_rdata;
    logic [63:0] spec0_capture;
    logic [63:0] spec1_capture;
    logic        spec_select_read;
    logic        spec_select_capture;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            spec0_station_cs   <= 1'b0;
            spec1_station_cs   <= 1'b0;
            spec_station_we    <= 1'b0;
            spec_station_addr  <= '0;
            spec_station_wdata <= '0;
        end else begin
            spec0_station_cs   <= spec_cs & ~spec_addr[9];
            spec1_station_cs   <= spec_cs & spec_addr[9];
            spec_station_we    <= spec_we;
            spec_station_addr  <= spec_addr[8:0];
            spec_station_wdata <= spec_wdata;
        end
    end

    atr_sram_1p512x64 u_spec0 (
        .clk       (core_clk),
        .test_mode (core_test_mode),
        .cs        (spec0_station_cs),
        .we        (spec_station_we),
        .addr      (spec_station_addr),
        .wdata     (spec_station_wdata),
        .rdata     (spec0_rdata)
    );

    atr_sram_1p512x64 u_spec1 (
        .clk       (core_clk),
        .test_mode (core_test_mode),
        .cs        (spec1_station_cs),
        .we        (spec_station_we),
        .addr      (spec_station_addr),
        .wdata     (spec_station_wdata),
        .rdata     (spec1_rdata)
    );

    // Read data is captured at the macro edge before the select, so
    // nothing lies between a macro output and its register.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            spec_select_read    <= 1'b0;
            spec_select_capture <= 1'b0;
            spec0_capture       <= '0;
            spec1_capture       <= '0;
        end else begin
            spec_select_read    <= spec1_station_cs;
            spec_select_capture <= spec_select_read;
            spec0_capture       <= spec0_rdata;
            spec1_capture       <= spec1_rdata;
        end
    end

    assign spec_rdata = spec_select_capture ? spec1_capture : spec0_capture;

    // ==============================================================
    // Preamble station
    // ==============================================================

    logic        pre_station_cs;
    logic        pre_station_we;
    logic [8:0]  pre_station_addr;
    logic [63:0] pre_station_wdata;
    logic [63:0] pre0_rdata;
    logic [63:0] pre0_capture;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pre_station_cs    <= 1'b0;
            pre_station_we    <= 1'b0;
            pre_station_addr  <= '0;
            pre_station_wdata <= '0;
        end else begin
            pre_station_cs    <= pre_cs;
            pre_station_we    <= pre_we;
            pre_station_addr  <= pre_addr;
            pre_station_wdata <= pre_wdata;
        end
    end

    atr_sram_1p512x64 u_pre0 (
        .clk       (core_clk),
        .test_mode (core_test_mode),
        .cs        (pre_station_cs),
        .we        (pre_station_we),
        .addr      (pre_station_addr),
        .wdata     (pre_station_wdata),
        .rdata     (pre0_rdata)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pre0_capture <= '0;
        end else begin
            pre0_capture <= pre0_rdata;
        end
    end

    assign pre_rdata = pre0_capture;

    // ==============================================================
    // RAKE, canceller and acquisition
    // ==============================================================

    logic         burst_start;
    logic         burst_ahead;
    logic [7:0]   burst_doppler;
    logic [2:0]   burst_count;
    logic [43:0]  burst_lag;
    logic [10:0]  burst_lag_min;
    logic [10:0]  burst_lag_max;
    logic [11:0]  burst_partner;
    logic         burst_done;
    logic [15:0]  rake_tag_id;
    logic         rake_seg_valid;
    logic [4:0]   rake_seg;
    logic [183:0] rake_y;
    logic         cancel_seg_done;
    logic         rake_turn_valid;
    logic [1:0]   rake_turn_add;
    logic [19:0]  rake_turn_term;
    logic         store_full;
    logic         addback_start;
    logic         addback_done;

    atr_rake u_rake (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (core_scan_en),
        .burst_start     (burst_start),
        .burst_ahead     (burst_ahead),
        .burst_doppler   (burst_doppler),
        .burst_count     (burst_count),
        .burst_lag       (burst_lag),
        .burst_lag_min   (burst_lag_min),
        .burst_lag_max   (burst_lag_max),
        .cfg_pre_code    (cfg_pre_code),
        .cfg_data_code   (cfg_data_code),
        .rake_rd         (rake_rd),
        .rake_word       (rake_word),
        .rb_rdata        (rb_rdata),
        .rake_seg_valid  (rake_seg_valid),
        .rake_seg        (rake_seg),
        .rake_y          (rake_y),
        .cancel_seg_done (cancel_seg_done),
        .burst_done      (burst_done),
        .rake_tag_id     (rake_tag_id),
        .rake_turn_valid (rake_turn_valid),
        .rake_turn_add   (rake_turn_add),
        .rake_turn_term  (rake_turn_term)
    );

    atr_cancel u_cancel (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .scan_en             (core_scan_en),
        .burst_ahead         (burst_ahead),
        .burst_doppler       (burst_doppler),
        .burst_count         (burst_count),
        .burst_lag           (burst_lag),
        .burst_lag_min       (burst_lag_min),
        .burst_lag_max       (burst_lag_max),
        .burst_partner       (burst_partner),
        .cfg_pre_code        (cfg_pre_code),
        .cfg_data_code       (cfg_data_code),
        .rake_seg_valid      (rake_seg_valid),
        .rake_seg            (rake_seg),
        .rake_y              (rake_y),
        .cancel_seg_done     (cancel_seg_done),
        .cancel_rd           (cancel_rd),
        .cancel_wr           (cancel_wr),
        .cancel_word         (cancel_word),
        .cancel_wdata        (cancel_wdata),
        .rb_rdata            (rb_rdata),
        .rake_turn_valid     (rake_turn_valid),
        .rake_turn_add       (rake_turn_add),
        .rake_turn_term      (rake_turn_term),
        .rake_tag_id         (rake_tag_id),
        .ahead_done          (ahead_done),
        .store_full          (store_full),
        .addback_start       (addback_start),
        .addback_done        (addback_done),
        .lookahead_saturated (lookahead_saturated)
    );

    atr_acq u_acq (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (core_scan_en),
        .rb_accept        (rb_accept),
        .rb_idle          (rb_idle),
        .rb_staged        (rb_staged),
        .acq_freeze       (acq_freeze),
        .acq_hydro        (acq_hydro),
        .ctl_start        (ctl_start),
        .ctl_op           (ctl_op),
        .ctl_doppler      (ctl_doppler),
        .ctl_shift        (ctl_shift),
        .ctl_code         (ctl_code),
        .ctl_busy         (ctl_busy),
        .ctl_done         (ctl_done),
        .pk_list          (pk_list),
        .pk_sel           (pk_sel),
        .pk_count         (pk_count),
        .pk_lag           (pk_lag),
        .pk_shift         (pk_shift),
        .pk_mag           (pk_mag),
        .pk_exp           (pk_exp),
        .cfg_run          (cfg_run),
        .cfg_capture      (cfg_capture),
        .cfg_conv_period  (cfg_conv_period),
        .cfg_threshold    (cfg_threshold),
        .cfg_thresh_exp   (cfg_thresh_exp),
        .cfg_shifts       (cfg_shifts),
        .cfg_passes       (cfg_passes),
        .cfg_pre_code     (cfg_pre_code),
        .cfg_code_changed (cfg_code_changed),
        .acq_dop_index    (acq_dop_index),
        .cfg_doppler      (cfg_doppler),
        .pps_seconds      (pps_seconds),
        .pps_cycles       (pps_cycles),
        .pps_last_len     (pps_last_len),
        .win_close        (win_close),
        .rec_push         (rec_push),
        .rec_data         (rec_data),
        .acq_busy         (acq_busy),
        .acq_pre_ready    (acq_pre_ready),
        .burst_start      (burst_start),
        .burst_ahead      (burst_ahead),
        .burst_doppler    (burst_doppler),
        .burst_count      (burst_count),
        .burst_lag        (burst_lag),
        .burst_lag_min    (burst_lag_min),
        .burst_lag_max    (burst_lag_max),
        .burst_partner    (burst_partner),
        .burst_done       (burst_done),
        .rake_tag_id      (rake_tag_id),
        .ahead_done       (ahead_done),
        .store_full       (store_full),
        .addback_start    (addback_start),
        .addback_done     (addback_done)
    );

endmodule
