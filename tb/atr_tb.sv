// ------------------------------------------------------------------
// atr_tb.sv      Chip-level self-checking testbench
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module atr_tb;

    import atr_model_pkg::*;

    // ------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------
    logic        clk       = 1'b0;
    logic        rst_n     = 1'b1;
    logic        pps       = 1'b0;
    logic        scan_en   = 1'b0;
    logic        test_mode = 1'b0;
    logic [3:0]  scan_in   = 4'h0;
    logic        spi_sck   = 1'b0;
    logic        spi_cs_n  = 1'b1;
    logic        spi_mosi  = 1'b0;
    wire  [15:0] adc_d;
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
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    atr_adc_source u_adc (
        .adc_cs_n (adc_cs_n),
        .adc_cnv  (adc_cnv),
        .adc_rd_n (adc_rd_n),
        .adc_d    (adc_d)
    );

    // ------------------------------------------------------------------
    // Correlator partition at its own ports
    // ------------------------------------------------------------------
    // A second atr_corr, beside the chip, whose ports the bench drives
    // and watches itself, with the memories and stations that the
    // correlator interface gives. Its clock runs only in the run starts,
    // so the other runs do not evaluate it. Its reset follows rst_n
    // unless corr_reset holds it.
    logic         corr_clock_on = 1'b0;
    logic         corr_reset    = 1'b0;
    wire          corr_clk      = clk & corr_clock_on;
    wire          corr_rst_n    = rst_n & ~corr_reset;

    logic         corr_start   = 1'b0;
    logic [1:0]   corr_op      = 2'd0;
    logic [7:0]   corr_doppler = 8'd0;
    logic [4:0]   corr_shift   = 5'd0;
    logic [126:0] corr_code    = '0;
    logic         corr_list    = 1'b0;
    logic [2:0]   corr_select  = 3'd0;
    wire          corr_busy;
    wire          corr_done;
    wire  [5:0]   corr_exp;
    wire  [3:0]   corr_count;
    wire  [10:0]  corr_lag;
    wire  [4:0]   corr_peak_shift;
    wire  [15:0]  corr_mag;
    wire  [5:0]   corr_peak_exp;
    wire  [3:0]   corr_scan_out;

    wire  [3:0]   corr_bank_rd_en;
    wire  [35:0]  corr_bank_rd_addr;
    logic [127:0] corr_bank_rd_data;
    wire  [3:0]   corr_bank_wr_en;
    wire  [35:0]  corr_bank_wr_addr;
    wire  [127:0] corr_bank_wr_data;
    wire          corr_spec_cs;
    wire          corr_spec_we;
    wire  [9:0]   corr_spec_addr;
    wire  [63:0]  corr_spec_wdata;
    logic [63:0]  corr_spec_rdata;
    wire          corr_pre_cs;
    wire          corr_pre_we;
    wire  [8:0]   corr_pre_addr;
    wire  [63:0]  corr_pre_wdata;
    logic [63:0]  corr_pre_rdata;
    wire          corr_res_req;
    wire  [9:0]   corr_res_index;
    logic         corr_res_valid = 1'b0;
    logic [63:0]  corr_res_data;

    atr_corr u_corr (
        .clk          (corr_clk),
        .rst_n        (corr_rst_n),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (4'h0),
        .scan_out     (corr_scan_out),
        .bank_rd_en   (corr_bank_rd_en),
        .bank_rd_addr (corr_bank_rd_addr),
        .bank_rd_data (corr_bank_rd_data),
        .bank_wr_en   (corr_bank_wr_en),
        .bank_wr_addr (corr_bank_wr_addr),
        .bank_wr_data (corr_bank_wr_data),
        .spec_cs      (corr_spec_cs),
        .spec_we      (corr_spec_we),
        .spec_addr    (corr_spec_addr),
        .spec_wdata   (corr_spec_wdata),
        .spec_rdata   (corr_spec_rdata),
        .pre_cs       (corr_pre_cs),
        .pre_we       (corr_pre_we),
        .pre_addr     (corr_pre_addr),
        .pre_wdata    (corr_pre_wdata),
        .pre_rdata    (corr_pre_rdata),
        .res_req      (corr_res_req),
        .res_index    (corr_res_index),
        .res_valid    (corr_res_valid),
        .res_data     (corr_res_data),
        .ctl_start    (corr_start),
        .ctl_op       (corr_op),
        .ctl_doppler  (corr_doppler),
        .ctl_shift    (corr_shift),
        .ctl_code     (corr_code),
        .ctl_busy     (corr_busy),
        .ctl_done     (corr_done),
        .ctl_exp      (corr_exp),
        .pk_list      (corr_list),
        .pk_sel       (corr_select),
        .pk_count     (corr_count),
        .pk_lag       (corr_lag),
        .pk_shift     (corr_peak_shift),
        .pk_mag       (corr_mag),
        .pk_exp       (corr_peak_exp)
    );

    // Banks: read data in the cycle after the address, write at the end
    // of the cycle
    logic [31:0] corr_bank[4][512];

    always @(posedge corr_clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (corr_bank_rd_en[bank])
                corr_bank_rd_data[32 * bank +: 32] <= corr_bank[bank][corr_bank_rd_addr[9 * bank +: 9]];
            if (corr_bank_wr_en[bank])
                corr_bank[bank][corr_bank_wr_addr[9 * bank +: 9]] <= corr_bank_wr_data[32 * bank +: 32];
        end
    end

    // Spectrum buffer and u_pre0 behind a station and a capture
    // register, so that read data reaches the partition's input register
    // four cycles after its address leaves the partition
    logic [63:0] corr_spec[1024];
    logic [63:0] corr_pre[512];
    logic        spec_station_cs;
    logic        spec_station_we;
    logic [9:0]  spec_station_addr;
    logic [63:0] spec_station_wdata;
    logic [63:0] spec_read;
    logic        pre_station_cs;
    logic        pre_station_we;
    logic [8:0]  pre_station_addr;
    logic [63:0] pre_station_wdata;
    logic [63:0] pre_read;

    always @(posedge corr_clk or negedge corr_rst_n) begin
        if (!corr_rst_n) begin
            spec_station_cs <= 1'b0;
            pre_station_cs  <= 1'b0;
        end else begin
            spec_station_cs <= corr_spec_cs;
            pre_station_cs  <= corr_pre_cs;
        end
    end

    always @(posedge corr_clk) begin
        spec_station_we    <= corr_spec_we;
        spec_station_addr  <= corr_spec_addr;
        spec_station_wdata <= corr_spec_wdata;
        pre_station_we     <= corr_pre_we;
        pre_station_addr   <= corr_pre_addr;
        pre_station_wdata  <= corr_pre_wdata;
        if (spec_station_cs && spec_station_we)
            corr_spec[spec_station_addr] <= spec_station_wdata;
        else if (spec_station_cs)
            spec_read <= corr_spec[spec_station_addr];
        if (pre_station_cs && pre_station_we)
            corr_pre[pre_station_addr] <= pre_station_wdata;
        else if (pre_station_cs)
            pre_read <= corr_pre[pre_station_addr];
        corr_spec_rdata <= spec_read;
        corr_pre_rdata  <= pre_read;
    end

    // Window stream, answered three cycles after each request
    cplx_t       corr_window[WINDOW];
    logic [1:0]  res_answer = 2'b00;
    logic [9:0]  res_asked[2];

    function automatic logic [31:0] pack_sample(cplx_t value);
        return {value.re[15:0], value.im[15:0]};
    endfunction

    always @(posedge corr_clk) begin
        res_answer   <= {res_answer[0], corr_res_req};
        res_asked[0] <= corr_res_index;
        res_asked[1] <= res_asked[0];
        corr_res_valid <= res_answer[1];
        corr_res_data  <= {pack_sample(corr_window[res_asked[1] + 1024]), pack_sample(corr_window[res_asked[1]])};
    end

    // ------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------
    localparam real PERIOD_NS = 8.333;

    real    period_ns;
    string  test;
    int     seed;
    longint cycle = 0;
    longint timeout_cycles;
    int     errors = 0;

    atr_model_pkg::atr_chip_model model = new();
    atr_signal_pkg::atr_scene     scene = new();

    string first_error = "";

    function automatic void fail(string text);
        if (errors == 0)
            first_error = text;
        errors++;
        $display("%0t cycle %0d ERROR %s", $realtime, cycle, text);
    endfunction

    function automatic void note(string text);
        $display("%0t cycle %0d %s", $realtime, cycle, text);
    endfunction

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = PERIOD_NS;
        if (period_ns < 0.999 * PERIOD_NS || period_ns > 1.001 * PERIOD_NS) begin
            $display("BENCH FAIL clock period %.3f ns requested, the testbench runs at %.3f ns only", period_ns,
                     PERIOD_NS);
            $finish;
        end
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("timeout_cycles=%d", timeout_cycles))
            timeout_cycles = 4_000_000;
        u_adc.garbage_seed = seed;
        scene.seed = seed;
        if ($test$plusargs("verbose"))
            model.verbose = 1'b1;
    end

    // Every delay of the testbench is a constant. Once one is computed at
    // run time, Verilator evaluates most of the chip's registers in its
    // active region, and each cycle costs about a fifth more.
    initial begin
        #1;
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    // ------------------------------------------------------------------
    // Timeline
    // ------------------------------------------------------------------
    // cycle counts rising clk edges. The model steps at every active
    // edge, that is from the third edge that samples rst_n high. What the
    // bench needs from a step comes back through its output arguments,
    // because a simulator may order reads of class members ahead of the
    // method call that changes them.
    int     release_edges  = 0;
    bit     reset_acted    = 1'b0;
    int     resets         = 0;
    real    raw_scale      = 1.0;
    bit     irq_expected   = 1'b0;

    always @(negedge rst_n) begin
        model.reset();
        resets++;
    end

    always @(posedge clk) begin
        bit frame_start;
        bit irq_level;

        cycle++;
        frame_start = 1'b0;
        irq_level   = 1'b0;
        if (!powered) begin
            release_edges = 0;
        end else if (!rst_n) begin
            release_edges = 0;
            reset_acted   = 1'b1;
        end else if (release_edges < 2) begin
            release_edges++;
        end else begin
            model.step(cycle, pps, int'(u_adc.delivered[0]), int'(u_adc.delivered[1]), frame_start, irq_level);
        end
        irq_expected = irq_level;
        if (frame_start)
            prepare_frame();
    end

    // Values for the two reads of the frame that starts now. A spike
    // replaces the scene's value of one hydrophone at one sample index.
    int frame_index = 0;
    int spike[2][int];

    function automatic void prepare_frame();
        bit restart;
        int n;
        int j;
        frame_index++;
        restart = model.frame_capture != model.previous_capture;
        for (int hydro = 0; hydro < 2; hydro++) begin
            if (model.frame_capture) begin
                n = restart ? 0 : model.front_end[hydro].n;
                j = int'(model.accepted) + model.output_cycle.size();
                u_adc.next_value[hydro] = scene.capture_value(hydro, j, (3 * n) % 8);
                if (spike[hydro].exists(j))
                    u_adc.next_value[hydro] = 16'(spike[hydro][j]);
            end else begin
                u_adc.next_value[hydro] = 16'(int'(real'(sign16(scene.raw_value(hydro, frame_index))) * raw_scale));
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Pin checks
    // ------------------------------------------------------------------
    // ADC outputs follow the frame count exactly, irq is the registered
    // queue condition, and spi_miso is 0 while spi_cs_n is high. Pins
    // are judged in the middle of each cycle, once the reset has acted.
    int     cs_high_cycles  = 0;
    longint irq_rise_cycle  = -1;
    bit     irq_previous    = 1'b0;

    always @(negedge clk) begin
        if (reset_acted) begin
            logic       expected_cnv;
            logic [1:0] expected_cs_n;
            logic       expected_rd_n;
            int         count;

            count         = model.frame_count;
            expected_cnv  = (count < 8);
            expected_cs_n = (count >= 8 && count < 24) ? 2'b10 : (count >= 24 && count < 40) ? 2'b01 : 2'b11;
            expected_rd_n = !((count >= 12 && count < 16) || (count >= 28 && count < 32));
            if (test_mode) begin
                expected_cnv  = 1'b0;
                expected_cs_n = 2'b11;
                expected_rd_n = 1'b1;
            end
            if (adc_cnv !== expected_cnv || adc_cs_n !== expected_cs_n || adc_rd_n !== expected_rd_n)
                fail($sformatf("ADC pins cnv %b cs_n %b rd_n %b at frame count %0d, expected %b %b %b",
                               adc_cnv, adc_cs_n, adc_rd_n, count, expected_cnv, expected_cs_n, expected_rd_n));

            if (!rst_n || release_edges < 2 || test_mode) begin
                if (irq !== 1'b0 && !test_mode)
                    fail("irq high in reset");
            end else if (model.loop_active) begin
                if (irq !== irq_expected && irq !== model.irq_condition_before_loop()
                    && irq !== model.irq_condition())
                    fail($sformatf("irq %b during a loop", irq));
            end else if (irq !== irq_expected) begin
                fail($sformatf("irq %b, expected %b", irq, irq_expected));
            end

            if (spi_cs_n)
                cs_high_cycles++;
            else
                cs_high_cycles = 0;
            if (cs_high_cycles >= 4 && spi_miso !== 1'b0)
                fail("spi_miso not 0 while spi_cs_n is high");

            if (irq === 1'b1 && irq_previous !== 1'b1 && irq_rise_cycle < 0)
                irq_rise_cycle = cycle;
            irq_previous = irq;
        end
    end

    // adc_frame judges the ADC pins once more a quarter period before
    // each rising edge. A core clock inverted on its way from the pad
    // moves the pins half a period early, which the check in the middle
    // of the cycle cannot see, because it falls in the same time step.
    bit quarter_checks = 1'b0;

    always @(negedge clk) begin
        if (quarter_checks && reset_acted) begin
            int         count;
            logic       expected_cnv;
            logic [1:0] expected_cs_n;
            logic       expected_rd_n;

            #(PERIOD_NS / 4.0);
            count         = model.frame_count;
            expected_cnv  = !test_mode && count < 8;
            expected_cs_n = test_mode ? 2'b11 : (count >= 8 && count < 24) ? 2'b10
                                              : (count >= 24 && count < 40) ? 2'b01 : 2'b11;
            expected_rd_n = test_mode || !((count >= 12 && count < 16) || (count >= 28 && count < 32));
            if (adc_cnv !== expected_cnv || adc_cs_n !== expected_cs_n || adc_rd_n !== expected_rd_n)
                fail($sformatf("ADC pins cnv %b cs_n %b rd_n %b a quarter period before the rising edge at frame count %0d, expected %b %b %b",
                               adc_cnv, adc_cs_n, adc_rd_n, count, expected_cnv, expected_cs_n, expected_rd_n));
        end
    end


    // ------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (model.verbose && cycle % 100000 == 0)
            note("heartbeat");
        if (cycle > timeout_cycles) begin
            $display("BENCH FAIL watchdog: run %s still going after %0d cycles", test, cycle);
            $finish;
        end
    end

    // ------------------------------------------------------------------
    // SPI master
    // ------------------------------------------------------------------
    // The master moves spi_sck on falling clk edges, six cycles a half
    // period (10 MHz at 8.333 ns), so that every edge the chip finds and
    // every read sample can be placed exactly.
    int spi_half_cycles = 6;

    // MISO after a falling spi_sck edge: old bit up to edge e + 2, new
    // bit from it.
    task automatic check_miso_change(bit old_known, logic old_bit, logic new_bit, int address, int bit_index);
        repeat (2) @(posedge clk);
        #0.5;
        if (old_known && spi_miso !== old_bit)
            fail($sformatf("register %02h bit %0d: spi_miso %b two cycles after the falling edge, expected %b",
                           address, bit_index, spi_miso, old_bit));
        @(posedge clk);
        #0.5;
        if (spi_miso !== new_bit)
            fail($sformatf("register %02h bit %0d: spi_miso %b three cycles after the falling edge, expected %b",
                           address, bit_index, spi_miso, new_bit));
    endtask

    // Frames are run by one driver process, so that the frame code exists
    // once however many tasks ask for frames.
    bit     spi_busy        = 1'b0;
    int     spi_request     = 0;
    int     spi_done        = 0;
    bit     request_write;
    int     request_address;
    int     request_count;
    int     request_data[$];
    bit     request_check;
    int     response_data[$];

    task automatic spi_frame(input bit write, input int address, input int count, input int write_data[$],
                             output int read_data[$], input bit check = 1'b1);
        int id;
        while (spi_busy)
            @(negedge clk);
        spi_busy        = 1'b1;
        request_write   = write;
        request_address = address;
        request_count   = count;
        request_data    = write_data;
        request_check   = check;
        spi_request++;
        id = spi_request;
        while (spi_done != id)
            @(negedge clk);
        read_data = response_data;
        spi_busy  = 1'b0;
    endtask

    initial begin
        forever begin
            while (spi_request == spi_done)
                @(negedge clk);
            drive_frame();
            spi_done = spi_request;
        end
    end

    // The chip samples a word's register in the third cycle after the
    // rising spi_sck edge before the word, so the expected value is taken
    // from the model in that cycle.
    int     sampled_value;
    int     sampled_mask;
    longint sampled_cycle;
    longint frame_sample_cycle;
    longint frame_write_cycle;

    task automatic sample_word(int address);
        repeat (3) @(posedge clk);
        #0.2;
        model.host_read(address, sampled_value, sampled_mask);
        sampled_cycle = cycle;
    endtask

    task automatic drive_frame();
        int      frame_resets;
        bit      frame_live;
        bit      write;
        bit      check;
        int      address;
        logic    miso_sampled;
        logic    previous_bit;
        bit      previous_known;

        write         = request_write;
        address       = request_address;
        check         = request_check;
        frame_resets  = resets;
        response_data = {};
        @(negedge clk);
        frame_live = (rst_n === 1'b1);
        spi_cs_n   = 1'b0;

        // Command
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            spi_mosi = (bit_index == 7) ? write : address[bit_index];
            repeat (spi_half_cycles) @(negedge clk);
            spi_sck = 1'b1;
            if (check && spi_miso !== 1'b0 && frame_live && resets == frame_resets)
                fail($sformatf("spi_miso %b in command bit %0d", spi_miso, bit_index));
            if (bit_index == 0)
                fork
                    sample_word(address);
                join_none
            repeat (spi_half_cycles) @(negedge clk);
            spi_sck = 1'b0;
        end

        previous_bit   = 1'b0;
        previous_known = 1'b1;
        for (int word_index = 0; word_index < request_count; word_index++) begin
            int word_address = (address + word_index) % 128;
            int value;
            int mask;
            int word;

            value = sampled_value;
            mask  = sampled_mask;
            word  = 0;
            if (word_index == 0)
                frame_sample_cycle = sampled_cycle;
            for (int bit_index = 15; bit_index >= 0; bit_index--) begin
                logic expected_bit;
                expected_bit = value[bit_index];
                // The forked check takes copies, because it runs after this
                // loop has moved on.
                if (check && mask[bit_index] && frame_live && resets == frame_resets)
                    fork
                        automatic bit     known_copy = previous_known;
                        automatic logic   old_copy  = previous_bit;
                        automatic logic   new_copy  = expected_bit;
                        automatic int     address_copy = word_address;
                        automatic int     bit_copy     = bit_index;
                        check_miso_change(known_copy, old_copy, new_copy, address_copy, bit_copy);
                    join_none
                previous_bit   = expected_bit;
                previous_known = mask[bit_index];
                spi_mosi = write ? request_data[word_index][bit_index] : 1'b0;
                repeat (spi_half_cycles) @(negedge clk);
                spi_sck      = 1'b1;
                miso_sampled = spi_miso;
                word[bit_index] = miso_sampled;
                if (bit_index == 0) begin
                    if (write && frame_live && resets == frame_resets)
                        model.schedule_write(cycle + 3, word_address, request_data[word_index] & 16'hFFFF);
                    frame_write_cycle = cycle + 3;
                    fork
                        sample_word((word_address + 1) % 128);
                    join_none
                end
                repeat (spi_half_cycles) @(negedge clk);
                spi_sck = 1'b0;
            end
            if (check && frame_live && resets == frame_resets && ((word ^ value) & mask & 16'hFFFF) != 0)
                fail($sformatf("register %02h read %04h, expected %04h (mask %04h)", word_address, word,
                               value & 16'hFFFF, mask & 16'hFFFF));
            response_data.push_back(word);
        end

        repeat (spi_half_cycles) @(negedge clk);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        repeat (spi_half_cycles) @(negedge clk);
    endtask

    task automatic spi_write(int address, int data);
        int unused[$];
        spi_frame(1'b1, address, 1, '{data}, unused);
    endtask

    task automatic spi_read(int address, output int data);
        int words[$];
        int none[$];
        spi_frame(1'b0, address, 1, none, words);
        data = words[0];
    endtask

    task automatic spi_write_burst(int address, int data[$]);
        int unused[$];
        spi_frame(1'b1, address, data.size(), data, unused);
    endtask

    task automatic spi_read_burst(int address, int count, output int data[$]);
        int none[$];
        spi_frame(1'b0, address, count, none, data);
    endtask

    // ------------------------------------------------------------------
    // Chip control
    // ------------------------------------------------------------------
    task automatic repeat_cycles(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic reset_chip(int cycles = 8);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
    endtask

    task automatic read_status(output int status);
        spi_read(REG_STATUS, status);
        if (model.loop_active && (status & 1) == 0 && model.cycle > model.loop_close_cycle + 8)
            model.loop_seen_ended();
    endtask

    // STATUS read whose word the chip samples at edge target. A frame
    // started at a falling edge samples its first word 95 edges later.
    task automatic read_status_at(longint target, output int status);
        while (cycle < target - 95)
            @(negedge clk);
        read_status(status);
        if (frame_sample_cycle != target)
            fail($sformatf("STATUS sampled at edge %0d, meant for %0d", frame_sample_cycle, target));
    endtask

    // Write that the chip takes at edge target. A frame started at a
    // falling edge takes its word 287 edges later.
    task automatic write_at(int address, int data, longint target);
        while (cycle < target - 287)
            @(negedge clk);
        spi_write(address, data);
        if (frame_write_cycle != target)
            fail($sformatf("register %02h written at edge %0d, meant for %0d", address, frame_write_cycle, target));
    endtask

    task automatic wait_ready();
        int status;
        int polls = 0;
        do begin
            repeat_cycles(2000);
            read_status(status);
            polls++;
        end while ((status & 2) == 0 && polls < 20);
        if ((status & 2) == 0)
            fail("preamble spectrum not ready after reset");
    endtask

    // Search settings, loaded at the next searched close
    task automatic configure(int threshold, int thresh_exp, int shifts, int passes, int doppler[$] = {});
        spi_write(REG_THRESHOLD, threshold);
        spi_write(REG_THRESH_EXP, thresh_exp);
        spi_write(REG_SHIFTS, shifts);
        spi_write(REG_PASSES, passes);
        if (doppler.size() > 0)
            spi_write_burst(REG_DOPPLER, doppler);
        spi_write(REG_COMMIT, 1);
    endtask

    task automatic wait_accepted(longint target);
        while (model.accepted < target)
            @(negedge clk);
        @(negedge clk);
    endtask

    task automatic wait_loop_end(int poll_cycles = 3000);
        int status;
        int polls = 0;
        while (!model.loop_active)
            @(negedge clk);
        do begin
            repeat_cycles(poll_cycles);
            read_status(status);
            polls++;
        end while (model.loop_active && polls < 2000);
    endtask

    // Reads every queued record, each checked field by field. The
    // hydrophone and finger 0 of each record are kept beside its ID.
    int record_hydro[$];
    int record_lag[$];

    task automatic read_records(int expected, output int ids[$]);
        int status;
        int words[$];
        ids = {};
        record_hydro = {};
        record_lag   = {};
        read_status(status);
        if (((status >> 8) & 31) != expected)
            fail($sformatf("%0d records queued, expected %0d", (status >> 8) & 31, expected));
        for (int k = 0; k < ((status >> 8) & 31); k++) begin
            spi_read_burst(REG_REC, 11, words);
            note($sformatf("record id %04h hydro %0d doppler %0d sec %0d cyc %0d fingers %0d %0d %0d %0d mag %0d exp %0d",
                           words[0], words[1] >> 15, sign8(words[1]), words[2], (words[3] << 16) | words[4],
                           words[5], words[6], words[7], words[8], words[9], words[10]));
            ids.push_back(words[0]);
            record_hydro.push_back(words[1] >> 15);
            record_lag.push_back(words[5]);
            spi_write(REG_REC_POP, 0);
        end
    endtask

    function automatic int count_id(int ids[$], int id);
        int found = 0;
        foreach (ids[k])
            if (ids[k] == id)
                found++;
        return found;
    endfunction

    // Window of the n-th searched close (n from 3) starts at this sample
    function automatic int window_start(int close_index);
        return HOP * close_index - WINDOW;
    endfunction

    // ------------------------------------------------------------------
    // Common steps of the runs
    // ------------------------------------------------------------------
    // Fill at the capture setting with a short frame, then return to
    // 16 kS/s once the close has passed.
    task automatic fill_window(longint target, int ctrl_extra = CTRL_IRQ_EN, int loop_period = 250);
        spi_write(REG_CONV_PERIOD, 40);
        spi_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE | ctrl_extra);
        wait_accepted(target);
        spi_write(REG_CTRL, CTRL_RUN | ctrl_extra);
        spi_write(REG_CONV_PERIOD, loop_period);
    endtask

    task automatic expect_id(int ids[$], int id, int times, string what);
        if (count_id(ids, id) != times)
            fail($sformatf("%s: tag %04h gave %0d records, expected %0d", what, id, count_id(ids, id), times));
    endtask

    // ------------------------------------------------------------------
    // workload: full pass with 32 shifts on two overlapping tags
    // ------------------------------------------------------------------
    task automatic run_workload();
        int     ids[$];
        int     start = window_start(3);
        longint pass_cycles;

        scene.noise = 150.0;
        void'(scene.add(0, 16'hA5C3, start + 300, 0.0, 5.5, 6000.0, 0.3));
        void'(scene.add(0, 16'h3C96, start + 340, 0.0, -3.0, 3200.0, 1.1));

        reset_chip();
        wait_ready();
        configure(12500, 15, 40, 2);
        fill_window(2400);

        irq_rise_cycle = -1;
        while (irq_rise_cycle < 0)
            @(negedge clk);
        pass_cycles = irq_rise_cycle - (model.close_sample_cycle - CAPTURE_DELAY);
        $display("FIGURE pass_cycles %0d", pass_cycles);
        if (pass_cycles > 450000)
            fail($sformatf("pass of %0d cycles exceeds the one-lane limit of 450,000", pass_cycles));

        wait_loop_end(20000);
        read_records(2, ids);
        expect_id(ids, 16'hA5C3, 1, "tag half a bin off the grid");
        expect_id(ids, 16'h3C96, 1, "weaker overlapping tag");
    endtask

    // DROPPED is read over SPI, so the model judges it. It must also
    // equal the drops that the run was designed to cause so far.
    task automatic expect_dropped(string name, int drops);
        int value;
        spi_read(REG_DROPPED, value);
        note($sformatf("%s: DROPPED %04h", name, value));
        if (value != drops)
            fail($sformatf("%s: DROPPED %04h, expected %0d drops", name, value, drops));
    endtask

    // ------------------------------------------------------------------
    // late_pass: many passes, late pass of hydrophone 1, full queue
    // ------------------------------------------------------------------
    // Samples that arrive while a loop runs are decimated and carry no
    // tag, so each tag lies where it misses those of earlier loops. Every
    // tag sends the same data code, so no two lags differ by a multiple
    // of 62 samples (one data bit).
    task automatic run_late_pass();
        int  ids[$];
        int  all_ids[$];
        int  status;
        int  flags;
        int  words[$];
        int  sent[$];
        real h0_amplitude[4] = '{3000.0, 2700.0, 2400.0, 2100.0};
        real h1_amplitude[4] = '{3200.0, 2900.0, 2300.0, 2600.0};
        int  h1_lag[4]       = '{230, 420, 590, 100};

        // First window: four tags a hydrophone at one Doppler offset, the
        // tag at lag 100 of hydrophone 1 among them. Samples arrive every
        // 1,200 cycles during its loop, so a window that was not frozen
        // would lose lag 100 before the passes of hydrophone 1.
        scene.noise = 150.0;
        raw_scale   = 0.2;
        for (int k = 0; k < 4; k++) begin
            int id0 = 16'h1111 * (k + 1);
            int id1 = 16'h2468 + 16'h1013 * k;
            void'(scene.add(0, id0, window_start(3) + 40 + 200 * k, 0.0, 2.0, h0_amplitude[k], 0.7 * k));
            void'(scene.add(1, id1, window_start(3) + h1_lag[k], 0.0, 2.0, h1_amplitude[k], 0.5 * k));
            sent.push_back(id0);
            sent.push_back(id1);
        end

        // Second window: eight more records fill the queue. Its tags lie at
        // lags 890 to 1,530 of the first window, over the tags there, and
        // would take look-ahead passes from them. They are therefore sent
        // 8 bins off the first window's shift, where a preamble turns once
        // over its 254 samples and does not correlate.
        for (int k = 0; k < 4; k++) begin
            void'(scene.add(0, 16'h1111 * (k + 5), window_start(4) + 90 + 200 * k, 0.0, 10.0, h0_amplitude[k], 0.3 * k));
            void'(scene.add(1, 16'h2468 + 16'h1013 * (k + 4), window_start(4) + 190 + 180 * k, 0.0, 10.0,
                            h1_amplitude[k], 0.9 * k));
        end

        // Third window: the first burst fills the queue again after one
        // pop, the others are dropped and set OVERFLOW. The bursts lie at
        // lags 1,500 to 1,540 of the second window, 8 bins off its shift.
        void'(scene.add(0, 16'hC001, window_start(5) + 700, 0.0, 2.0, 3000.0, 0.4));
        void'(scene.add(0, 16'hC002, window_start(5) + 740, 0.0, 2.0, 2400.0, 1.4));
        void'(scene.add(1, 16'hC003, window_start(5) + 720, 0.0, 2.0, 2800.0, 2.4));

        reset_chip();
        wait_ready();
        configure(8000, 15, 1, 4, '{2});
        fill_window(2400, CTRL_IRQ_EN, 40);
        wait_loop_end(5000);
        read_status(status);
        if (((status >> 8) & 31) == 8 && model.queue[7].hydro == 1 && model.queue[3].hydro == 0)
            note("hydrophone 1 searched after the four passes of hydrophone 0");
        else
            fail("first loop did not run four passes on each hydrophone");

        // Second window at the offset of its tags
        spi_write_burst(REG_DOPPLER, '{10});
        spi_write(REG_COMMIT, 1);
        fill_window(3200);
        wait_loop_end(5000);
        read_status(status);
        if (((status >> 8) & 31) != 16 || irq !== 1'b1)
            fail($sformatf("queue holds %0d records after two windows, irq %b", (status >> 8) & 31, irq));
        expect_dropped("full queue", 0);

        spi_read_burst(REG_REC, 11, words);
        spi_write(REG_REC_POP, 0);
        all_ids.push_back(words[0]);

        // Third window back at the first window's shift
        spi_write_burst(REG_DOPPLER, '{2});
        spi_write(REG_COMMIT, 1);
        fill_window(4000);
        wait_loop_end(5000);

        read_status(status);
        if (((status >> 8) & 31) != 16 || (status & 16'h2000) == 0)
            fail($sformatf("STATUS %04h after the overflow window", status));
        expect_dropped("overflow window", 2);
        spi_write(REG_DROPPED, 16'hFFFF);
        expect_dropped("write to DROPPED", 2);
        spi_read(REG_FLAGS, flags);
        spi_write(REG_FLAGS, 1);
        spi_read(REG_FLAGS, flags);
        if (flags != 0)
            fail("OVERFLOW not cleared by FLAGS");
        read_records(16, ids);
        all_ids = {all_ids, ids};
        foreach (sent[k])
            expect_id(all_ids, sent[k], 1, "tag of the first window");
        expect_id(all_ids, 16'hC001, 1, "burst that filled the queue");
        expect_id(all_ids, 16'hC002, 0, "burst dropped by the full queue");
        expect_id(all_ids, 16'hC003, 0, "burst dropped by the full queue");
        expect_dropped("OVERFLOW cleared and queue read", 2);

        reset_chip();
        expect_dropped("reset", 0);
    endtask

    // ------------------------------------------------------------------
    // lags: bursts at lags 0, 799 and 800, and half a sample off
    // ------------------------------------------------------------------
    task automatic run_lags();
        int ids[$];
        int all_ids[$];
        int start = window_start(3);

        scene.noise = 150.0;
        void'(scene.add(0, 16'h0C0C, start + 0,   0.0, 0.0, 3000.0, 0.2));
        void'(scene.add(0, 16'h7997, start + 799, 0.0, 0.0, 2500.0, 1.2));
        void'(scene.add(1, 16'h8008, start + 800, 0.0, 0.0, 3000.0, 2.2));
        void'(scene.add(1, 16'h4A4A, start + 400, 0.5, 0.0, 2600.0, 0.9));
        // Second window: a burst over the samples decimated during the
        // first loop, so the front end filters are checked bit for bit.
        void'(scene.add(0, 16'h5115, window_start(4) + 200, 0.0, 0.0, 2800.0, 0.6));
        raw_scale = 0.2;

        reset_chip();
        wait_ready();
        configure(7500, 15, 1, 4, '{0});
        fill_window(2400);
        wait_loop_end(5000);
        read_records(model.queue.size(), ids);
        all_ids = ids;

        fill_window(3200);
        wait_loop_end(5000);
        read_records(model.queue.size(), ids);
        all_ids = {all_ids, ids};

        expect_id(all_ids, 16'h0C0C, 1, "burst at lag 0");
        expect_id(all_ids, 16'h7997, 1, "burst at lag 799");
        expect_id(all_ids, 16'h8008, 1, "burst at lag 800");
        expect_id(all_ids, 16'h4A4A, 1, "burst half a sample off the grid");
        expect_id(all_ids, 16'h5115, 1, "burst over decimated samples");
        if (count_id(ids, 16'h8008) != 1)
            fail("burst at lag 800 not decoded in the next window");
    endtask

    // ------------------------------------------------------------------
    // lookahead: strong burst after lag 799 over a weaker tag
    // ------------------------------------------------------------------
    // The burst at lag 900 is 20 dB above the tag at lag 300 and lies over
    // its data bits 6 to 15. The tag must be recorded with the ID it sent
    // in this window, and the burst once, at lag 100 of the next. Both are
    // judged against the IDs sent, because a model that leaves the burst
    // in the window predicts the same wrong ID.
    //
    // The capture setting adds an image of each burst at its full
    // strength, and no canceller removes it. At 20 dB the image's
    // sidelobes reach the tag's peak, so the Doppler offset, the phases
    // and the IDs are chosen where the tag still leads the peak list and
    // its bits hold once the burst alone is taken out, its image left.
    localparam int WEAK_ID   = 16'hFB75;
    localparam int STRONG_ID = 16'hEFC6;

    // ID sent by the tag that starts within one sample of a lag
    function automatic int sent_id(int hydro, int lag, int close_index);
        foreach (scene.tags[k]) begin
            int distance = scene.tags[k].start - window_start(close_index) - lag;
            if (scene.tags[k].hydro == hydro && distance >= -1 && distance <= 1)
                return scene.tags[k].id;
        end
        return -1;
    endfunction

    // Records of the last read whose lag is that of the tag that sent id
    function automatic int records_at(int ids[$], int close_index, int id);
        int found = 0;
        foreach (ids[k])
            if (sent_id(record_hydro[k], record_lag[k], close_index) == id)
                found++;
        return found;
    endfunction

    task automatic check_sent(int ids[$], int close_index);
        foreach (ids[k]) begin
            int sent = sent_id(record_hydro[k], record_lag[k], close_index);
            if (sent < 0)
                fail($sformatf("window %0d: record %04h at lag %0d of hydrophone %0d, where no tag starts",
                               close_index, ids[k], record_lag[k], record_hydro[k]));
            else
                note($sformatf("window %0d: record at lag %0d of hydrophone %0d has id %04h, the tag sent %04h",
                               close_index, record_lag[k], record_hydro[k], ids[k], sent));
        end
    endtask

    // The image turns a quarter turn per sample from the start of the
    // capture setting. Each tag is turned back 45 degrees for every
    // sample accepted before that start (modulo 4), so the window
    // differs only by a common rotation wherever the capture starts. Every
    // tag of the run must be in the scene before the first capture.
    task automatic turn_back_tags();
        fork
            begin
                int mixer_offset;
                wait_accepted(100);
                mixer_offset = int'(model.accepted) + model.output_cycle.size() - model.front_end[0].n;
                foreach (scene.tags[k])
                    scene.tags[k].phase -= atr_signal_pkg::PI / 4.0 * (mixer_offset % 4);
            end
        join_none
    endtask

    task automatic run_lookahead();
        int first_ids[$];
        int next_ids[$];
        int start = window_start(3);

        scene.noise = 150.0;
        raw_scale   = 0.2;
        void'(scene.add(0, WEAK_ID, start + 300, 0.0, -70.0, 1200.0, 0.5));
        void'(scene.add(0, STRONG_ID, start + 900, 0.0, -70.0, 12000.0, 0.0));

        // Hydrophone 1: a tag with paths at 400, 410 and 394, and one at
        // 430 that is too far for a finger, so that entries 5 and 6 of the
        // accepted list (410 and 394) are fingers. Their magnitudes differ
        // by 2, the higher lag first. The amplitude of the path at 394 was
        // chosen with the model for exactly these entries.
        void'(scene.add(1, 16'h4C1E, start + 400, 0.0, -70.0, 4500.0, 0.4));
        void'(scene.add(1, 16'h4C1E, start + 430, 0.0, -70.0, 2100.0, 1.1));
        void'(scene.add(1, 16'h4C1E, start + 410, 0.0, -70.0, 1400.0, 1.7));
        void'(scene.add(1, 16'h4C1E, start + 394, 0.0, -70.0, 994.0, 2.9));

        turn_back_tags();

        // THRESHOLD (1,225 at exponent 18) lies below the tag's peak of
        // about 1,300 and above the sidelobes of the burst and its image
        // near lag 717, which reach 1,202 once the tag is cancelled.
        reset_chip();
        wait_ready();
        configure(9800, 15, 1, 2, '{-70 & 16'hFF});
        fill_window(2400);
        wait_loop_end(5000);

        // The entries hold for this window only, so the model must still
        // give the record these fingers before the chip is judged.
        foreach (model.queue[k]) begin
            record_t expected = model.queue[k];
            if (expected.hydro == 1 && expected.finger[0] == 400
                && (expected.finger[1] != 399 || expected.finger[2] != 410 || expected.finger[3] != 394))
                fail($sformatf("multipath tag of hydrophone 1: the model gives fingers %0d %0d %0d %0d, not the list it was built for",
                               expected.finger[0], expected.finger[1], expected.finger[2], expected.finger[3]));
        end

        read_records(model.queue.size(), first_ids);
        check_sent(first_ids, 3);
        if (records_at(first_ids, 3, 16'h4C1E) != 2 || count_id(first_ids, 16'h4C1E) != 2)
            fail($sformatf("multipath tag of hydrophone 1 gave %0d records at its paths, %0d with id 4c1e, expected 2",
                           records_at(first_ids, 3, 16'h4C1E), count_id(first_ids, 16'h4C1E)));
        foreach (first_ids[k])
            if (sent_id(record_hydro[k], record_lag[k], 3) == WEAK_ID && first_ids[k] != WEAK_ID)
                fail($sformatf("tag at lag 300 under the burst at lag 900 recorded as %04h, sent %04h",
                               first_ids[k], WEAK_ID));
        if (records_at(first_ids, 3, WEAK_ID) != 1)
            fail($sformatf("tag at lag 300 under the burst at lag 900 gave %0d records, expected 1",
                           records_at(first_ids, 3, WEAK_ID)));
        if (records_at(first_ids, 3, STRONG_ID) != 0 || count_id(first_ids, STRONG_ID) != 0)
            fail("burst at lag 900 recorded in its own window");

        // Once the burst is cancelled in the next window, its image
        // leaves sidelobes at up to 1.7 times the tag's peak, so THRESHOLD
        // is raised to 3,750 at exponent 18, between them and the burst.
        spi_write(REG_THRESHOLD, 30000);
        spi_write(REG_COMMIT, 1);
        fill_window(3200);
        wait_loop_end(5000);
        read_records(model.queue.size(), next_ids);
        check_sent(next_ids, 4);
        if (records_at(next_ids, 4, STRONG_ID) != 1 || count_id(next_ids, STRONG_ID) != 1)
            fail($sformatf("burst at lag 100 of the next window gave %0d records, %0d with id %04h, expected 1",
                           records_at(next_ids, 4, STRONG_ID), count_id(next_ids, STRONG_ID), STRONG_ID));
    endtask

    // ------------------------------------------------------------------
    // Look-ahead runs: common steps
    // ------------------------------------------------------------------
    // Every tag of these runs sits at Doppler -70, searched with one
    // shift except in the multipath case. A burst at lag L of a window lies
    // at L - 800 in the next one, and at L + 800 in the one before, so each
    // window's bursts are placed where they take no look-ahead pass in the
    // window before.
    task automatic next_window(int threshold, int passes);
        spi_write(REG_THRESHOLD, threshold);
        spi_write(REG_PASSES, passes);
        spi_write(REG_COMMIT, 1);
    endtask

    // Reads the records of a window. Each expected record, given by its
    // hydrophone and the lag of finger 0, must come exactly once and carry
    // the ID its tag sent, and no other record may come.
    task automatic expect_records(int close_index, string name, int hydros[$], int lags[$]);
        int ids[$];
        read_records(model.queue.size(), ids);
        check_sent(ids, close_index);
        foreach (hydros[e]) begin
            int found = 0;
            int sent  = sent_id(hydros[e], lags[e], close_index);
            foreach (ids[k]) begin
                if (record_hydro[k] != hydros[e] || record_lag[k] != lags[e])
                    continue;
                found++;
                if (ids[k] != sent)
                    fail($sformatf("%s: record at lag %0d of hydrophone %0d has id %04h, the tag sent %04h",
                                   name, lags[e], hydros[e], ids[k], sent));
            end
            if (found != 1)
                fail($sformatf("%s: %0d records at lag %0d of hydrophone %0d, expected 1", name, found, lags[e],
                               hydros[e]));
        end
        if (ids.size() != hydros.size())
            fail($sformatf("%s: window %0d gave %0d records, expected %0d", name, close_index, ids.size(),
                           hydros.size()));
    endtask

    // LOOKAHEAD is read over SPI, so the model judges both bytes. The
    // upper byte must also equal the look-ahead passes that the run was
    // designed to cause so far.
    task automatic expect_lookahead(string name, int passes, output int saturated);
        int value;
        spi_read(REG_LOOKAHEAD, value);
        note($sformatf("%s: LOOKAHEAD %04h", name, value));
        saturated = value & 8'hFF;
        if ((value >> 8) != passes)
            fail($sformatf("%s: LOOKAHEAD %04h counts %0d look-ahead passes, expected %0d", name, value, value >> 8,
                           passes));
    endtask

    function automatic void case_line(string name, int close_index, string text);
        note($sformatf("case %s, window %0d: %s", name, close_index, text));
    endfunction

    // ------------------------------------------------------------------
    // ahead_lists: the two peak lists and their boundary rules
    // ------------------------------------------------------------------
    // No burst is more than four times the tag it lies over, so the
    // sidelobes of the capture image stay below each window's threshold.
    // The one exception lies past both lists and only sets an exponent.
    // Windows and hydrophones:
    //
    //   window  hydrophone 0                    hydrophone 1
    //   3       L1: tag 100, burst 1,700+       -
    //   4       burst at 900                    L6: tag 300, bursts 1,200, 800
    //   5       L1 burst at 100                 L6 bursts at 0 and 400
    //   6       L5: tag 760, burst 1,794        L5: tag 550, burst 1,795
    //   7       burst at 994                    burst at 995
    //   8       L5 burst at 194                 L5 burst at 195
    //   9       multipath: tag 700, burst 880+  exchange: tag 720, burst 1,296+
    //   10      multipath burst at 80           exchange burst at 500
    task automatic run_ahead_lists();
        int saturated;
        int exchanges;
        int none[$];

        scene.noise = 150.0;
        raw_scale   = 0.2;

        // L1: three paths 8 lags apart give nine look-ahead candidates
        // above the tag, peaks and neighbours.
        void'(scene.add(0, 16'h1A1A, window_start(3) + 100, 0.0, -70.0, 1500.0, 0.5));
        void'(scene.add(0, 16'h7C3D, window_start(3) + 1700, 0.0, -70.0, 4000.0, 0.0));
        void'(scene.add(0, 16'h7C3D, window_start(3) + 1708, 0.0, -70.0, 4000.0, 1.9));
        void'(scene.add(0, 16'h7C3D, window_start(3) + 1716, 0.0, -70.0, 4000.0, 4.1));

        // L6: the burst at 1,200 fills the store over the tag at 300, and
        // the burst at 800 is no stronger than the tag, whose bits it
        // covers without being cancelled.
        void'(scene.add(1, 16'h3E61, window_start(4) + 300, 0.0, -70.0, 3000.0, 1.0));
        void'(scene.add(1, 16'h5A0F, window_start(4) + 1200, 0.0, -70.0, 4500.0, 2.0));
        void'(scene.add(1, 16'h6D92, window_start(4) + 800, 0.0, -70.0, 3000.0, 0.3));

        // L5: left alone, the burst at 1,794 flips bit 14 of the tag at
        // 760. The sidelobe at 1,794 of the burst at 1,795 is about twice
        // the tag at 550, which it overlaps by one sample.
        void'(scene.add(0, 16'h4B2D, window_start(6) + 760, 0.0, -70.0, 1500.0, 0.7));
        void'(scene.add(0, 16'h9C47, window_start(6) + 1794, 0.0, -70.0, 6000.0, 2.2));
        void'(scene.add(1, 16'h2E93, window_start(6) + 550, 0.0, -70.0, 1500.0, 1.3));
        void'(scene.add(1, 16'hC5B8, window_start(6) + 1795, 0.0, -70.0, 4500.0, 0.4));

        // Multipath: three paths of one burst over the tag at 700, the
        // last half a sample off the grid, so that the look-ahead pass
        // takes all four entries of its list as fingers.
        void'(scene.add(0, 16'h6A1D, window_start(9) + 700, 0.0, -70.0, 2000.0, 0.4));
        void'(scene.add(0, 16'hB4E2, window_start(9) + 880, 0.0, -70.0, 4250.0, 2.5));
        void'(scene.add(0, 16'hB4E2, window_start(9) + 885, 0.0, -70.0, 3230.0, 3.9));
        void'(scene.add(0, 16'hB4E2, window_start(9) + 890, 0.5, -70.0, 3825.0, 6.0));

        // Exchange: a burst with paths at 1,300 and 1,306 (Doppler -72) and
        // 1,296 (-70) lies over a tag at 720 of hydrophone 1. The burst at
        // 1,827, past both lists, raises the exponent of the -68 operation
        // by one, which makes the look-ahead entries at 1,306 (shift 0) and
        // 1,296 (shift 1) equal with the higher lag first, so the chip must
        // exchange them. The amplitude of the path at 1,306 was chosen with
        // the model for exactly this tie. The look-ahead pass takes the
        // fingers 1,300, 1,301 and 1,306 by their shifts, and the tag's
        // record shows how well the burst was cancelled.
        void'(scene.add(1, 16'h3A5C, window_start(9) + 720, 0.0, -70.0, 1500.0, 0.3));
        void'(scene.add(1, 16'h9D61, window_start(9) + 1300, 0.0, -72.0, 2800.0, 1.0));
        void'(scene.add(1, 16'h9D61, window_start(9) + 1306, 0.0, -72.0, 1342.18, 2.0));
        void'(scene.add(1, 16'h9D61, window_start(9) + 1296, 0.0, -70.0, 1430.0, 2.0));
        void'(scene.add(1, 16'h1234, window_start(9) + 1827, 0.0, -66.0, 6250.0, 0.5));
        turn_back_tags();

        reset_chip();
        wait_ready();
        configure(4000, 15, 1, 1, '{-70 & 16'hFF});

        // Window 3
        case_line("L1", 3, "tag 1A1A at lag 100 of hydrophone 0, burst 7C3D at lags 1,700, 1,708 and 1,716");
        fill_window(2400);
        wait_loop_end(5000);
        expect_records(3, "L1", '{0}, '{100});
        expect_lookahead("L1", 0, saturated);

        // Window 4. THRESHOLD lies above the sidelobes of the burst 7C3D,
        // now at lag 900 of hydrophone 0, and below the sidelobe at lag
        // 799 of the burst at 800.
        next_window(9000, 3);
        case_line("L6", 4, "tag 3E61 at lag 300 of hydrophone 1, 5A0F at 1,200 fills the store, 6D92 at 800");
        fill_window(3200);
        wait_loop_end(5000);
        expect_records(4, "L6", '{1}, '{300});
        foreach (record_lag[k])
            if (record_lag[k] == MAX_LAG)
                fail("L6: the sidelobe at lag 799 of the burst at lag 800 was recorded");
        expect_lookahead("L6", 1, saturated);

        // Window 5
        next_window(15000, 2);
        case_line("L1 burst", 5, "burst 7C3D at lag 100 of hydrophone 0, and the L6 bursts at 0 and 400 of hydrophone 1");
        fill_window(4000);
        wait_loop_end(5000);
        expect_records(5, "L1 burst and L6", '{0, 1, 1}, '{100, 0, 400});
        expect_lookahead("L1 burst", 1, saturated);

        // Window 6
        next_window(9000, 2);
        case_line("L5", 6, "tag 4B2D at 760 and burst 9C47 at 1,794 of hydrophone 0, tag 2E93 at 550 and burst C5B8 at 1,795 of hydrophone 1");
        fill_window(4800);
        wait_loop_end(5000);
        expect_records(6, "L5", '{0, 1}, '{760, 550});
        expect_lookahead("L5, only lag 1,794 of hydrophone 0 takes the store", 2, saturated);

        // Window 7: both bursts lie at 994 and 995, past every accepted lag.
        next_window(9000, 1);
        case_line("L5", 7, "bursts 9C47 at lag 994 and C5B8 at 995, no record");
        fill_window(5600);
        wait_loop_end(5000);
        expect_records(7, "L5, next window", none, none);

        // Window 8
        case_line("L5", 8, "bursts 9C47 at lag 194 of hydrophone 0 and C5B8 at 195 of hydrophone 1");
        fill_window(6400);
        wait_loop_end(5000);
        expect_records(8, "L5, two windows later", '{0, 1}, '{194, 195});
        expect_lookahead("L5, two windows later", 2, saturated);

        // Window 9, searched at -72, -70 and -68. The burst's amplitude puts
        // the exponent of the -70 operation one above the other two, so the
        // lists are aligned with all entries held, and the -68 operation
        // then offers every lag of the burst again, below its entry.
        spi_write(REG_SHIFTS, 3);
        spi_write_burst(REG_DOPPLER, '{-72 & 16'hFF, -70 & 16'hFF, -68 & 16'hFF});
        next_window(12000, 2);
        case_line("multipath", 9, "tag 6A1D at lag 700 of hydrophone 0 under burst B4E2 at 880, 885 and 890.5");
        case_line("exchange", 9, "tag 3A5C at lag 720 of hydrophone 1 under burst 9D61 at 1,296, 1,300 and 1,306");
        exchanges = model.correlator.exchanges[LIST_AHEAD];
        fill_window(7200);
        wait_loop_end(5000);

        // The tie holds for this window only, so the model must still see
        // it before the chip is judged against the model.
        exchanges = model.correlator.exchanges[LIST_AHEAD] - exchanges;
        if (exchanges != 1 || model.store.lag[0] != 1300 || model.store.lag[1] != 1301 || model.store.lag[2] != 1306
            || model.store.lag[3] != NO_FINGER)
            fail($sformatf("exchange case: the model gives %0d exchanges and look-ahead fingers %0d %0d %0d %0d, not the case it was built for",
                           exchanges, model.store.lag[0], model.store.lag[1], model.store.lag[2],
                           model.store.lag[3]));
        expect_records(9, "multipath and exchange", '{0, 1}, '{700, 720});
        expect_lookahead("multipath and exchange", 4, saturated);

        // Window 10
        spi_write(REG_SHIFTS, 1);
        spi_write_burst(REG_DOPPLER, '{-70 & 16'hFF});
        next_window(12000, 1);
        case_line("multipath", 10, "burst B4E2 at lag 80 of hydrophone 0, burst 9D61 at 500 of hydrophone 1");
        fill_window(8000);
        wait_loop_end(5000);
        expect_records(10, "multipath and exchange, next window", '{0, 1}, '{80, 500});
        expect_lookahead("ahead_lists", 4, saturated);
        if (saturated != 0)
            fail($sformatf("ahead_lists: %0d saturated positions, expected none", saturated));
    endtask

    // ------------------------------------------------------------------
    // ahead_loop: when a look-ahead pass is taken, and the add-back
    // ------------------------------------------------------------------
    // The burst 20 dB above the L3 tag goes first, so that the whole of it
    // lies in the first capture fill, whose image the tag phases are
    // turned for. A cancelled burst leaves its image in the buffer, so
    // THRESHOLD is raised in window 4, and each later window keeps weak
    // tags off the lags where an earlier burst's image still lies.
    //
    //   window  hydrophone 0                    hydrophone 1
    //   3       L3: tag 780, burst 1,000        -
    //   4       L3 burst at 200                 add-back: tag 400, burst 1,100
    //   5       L2: tag 700, burst 1,100        add-back burst at 300
    //   6       L2 burst at 300                 L2: tags 0 to 450, burst 1,750
    //   7       saturation: tag 750, burst 1,100 L2 burst at 950
    //   8 to 10 not searched
    //   11      staging limit: tags 100, 950,   tag 500
    //           burst 1,100
    //   12      staging limit burst at 300      -
    //           over tag at 150
    task automatic run_ahead_loop();
        int saturated;
        int none[$];

        scene.noise = 150.0;
        raw_scale   = 0.2;

        // L3: the phases are chosen where the tag keeps its ID beside the
        // image once the burst is cancelled, and loses bit 15 when the
        // burst's bit 12, cut at position 2,047, is left in the window.
        void'(scene.add(0, 16'hFB75, window_start(3) + 780, 0.0, -70.0, 1200.0, 6.0));
        void'(scene.add(0, 16'hEFC6, window_start(3) + 1000, 0.0, -70.0, 12000.0, 4.0));

        // Add-back at a threshold miss: the third pass finds nothing.
        void'(scene.add(1, 16'h7A15, window_start(4) + 400, 0.0, -70.0, 4500.0, 0.8));
        void'(scene.add(1, 16'hC82B, window_start(4) + 1100, 0.0, -70.0, 5500.0, 2.5));

        // L2 at PASSES 1: the burst is stronger and lies over the tag.
        void'(scene.add(0, 16'h3CC3, window_start(5) + 700, 0.0, -70.0, 4500.0, 1.7));
        void'(scene.add(0, 16'hB39A, window_start(5) + 1100, 0.0, -70.0, 6500.0, 0.5));

        // L2 at PASSES 4: the burst is stronger than every tag and starts
        // after the last of them ends.
        void'(scene.add(1, 16'h1E1E, window_start(6) + 0, 0.0, -70.0, 4000.0, 0.2));
        void'(scene.add(1, 16'h2D2D, window_start(6) + 150, 0.0, -70.0, 3600.0, 1.4));
        void'(scene.add(1, 16'h4B4B, window_start(6) + 300, 0.0, -70.0, 3200.0, 2.6));
        void'(scene.add(1, 16'h5A5A, window_start(6) + 450, 0.0, -70.0, 2800.0, 3.8));
        void'(scene.add(1, 16'hA5C3, window_start(6) + 1750, 0.0, -70.0, 5000.0, 0.9));

        // Saturation: a third tag at Doppler -20, 50 bins from the search,
        // takes the samples under the burst near full scale unseen.
        void'(scene.add(0, 16'h6B5E, window_start(7) + 750, 0.0, -70.0, 8000.0, 0.3));
        void'(scene.add(0, 16'hD2A7, window_start(7) + 1100, 0.0, -70.0, 14000.0, 1.1));
        void'(scene.add(0, 16'h0F0F, window_start(7) + 1360, 0.0, -20.0, 16000.0, 0.0));

        // Staging limit: the burst at 1,100 takes the first pass over the
        // tag at 100, and the loop ends before the tag's pass, so neither
        // that tag nor the one on hydrophone 1 is recorded. The tag at 950
        // lies under the burst in the next window. It and the burst end
        // among the samples staged at the capture setting.
        void'(scene.add(0, 16'h2B6C, window_start(11) + 100, 0.0, -70.0, 2500.0, 0.6));
        void'(scene.add(0, 16'h94E1, window_start(11) + 950, 0.0, -70.0, 3000.0, 1.9));
        void'(scene.add(0, 16'hE35A, window_start(11) + 1100, 0.0, -70.0, 5500.0, 3.1));
        void'(scene.add(1, 16'h4C71, window_start(11) + 500, 0.0, -70.0, 3000.0, 2.3));
        turn_back_tags();

        // THRESHOLD (9,100 at exponent 15) lies between the tag's peak and
        // the sidelobes of the burst and its image in the first pass.
        reset_chip();
        wait_ready();
        configure(9100, 15, 1, 2, '{-70 & 16'hFF});

        // Window 3
        case_line("L3", 3, "tag FB75 at lag 780 of hydrophone 0 under burst EFC6, 20 dB stronger, at 1,000");
        fill_window(2400);
        wait_loop_end(5000);
        expect_records(3, "L3", '{0}, '{780});
        expect_lookahead("L3", 1, saturated);

        // Window 4
        next_window(30000, 3);
        case_line("add-back at a miss", 4, "tag 7A15 at lag 400 of hydrophone 1, burst C82B at 1,100, L3 burst at 200 of hydrophone 0");
        fill_window(3200);
        wait_loop_end(5000);
        expect_records(4, "add-back at a miss", '{0, 1}, '{200, 400});
        expect_lookahead("add-back at a miss", 2, saturated);

        // Window 5
        next_window(30000, 1);
        case_line("L2, PASSES 1", 5, "tag 3CC3 at lag 700 of hydrophone 0, burst B39A at 1,100; burst C82B at 300 of hydrophone 1");
        fill_window(4000);
        wait_loop_end(5000);
        expect_records(5, "L2 at PASSES 1 and the add-back", '{0, 1}, '{700, 300});
        expect_lookahead("L2, PASSES 1", 2, saturated);

        // Window 6
        next_window(12000, 4);
        case_line("L2, PASSES 4", 6, "tags at lags 0, 150, 300 and 450 of hydrophone 1, burst A5C3 at 1,750");
        fill_window(4800);
        wait_loop_end(5000);
        expect_records(6, "L2 at PASSES 4", '{0, 1, 1, 1, 1}, '{300, 0, 150, 300, 450});
        expect_lookahead("L2, PASSES 4", 2, saturated);

        // Window 7
        next_window(20000, 2);
        case_line("saturation", 7, "tag 6B5E at lag 750 of hydrophone 0, burst D2A7 at 1,100 over tag 0F0F at -20 bins");
        fill_window(5600);
        wait_loop_end(5000);
        expect_records(7, "saturation", '{0}, '{750});
        expect_lookahead("saturation", 3, saturated);
        if (saturated == 0)
            fail("saturation: LOOKAHEAD counts no saturated position");

        // Windows 8 to 10 still hold the saturation case's bursts and are
        // not searched.
        spi_write(REG_CONV_PERIOD, 40);
        spi_write(REG_CTRL, CTRL_CAPTURE | CTRL_IRQ_EN);
        wait_accepted(8100);

        // Window 11. A sample arrives every 40 cycles from the close, so 448
        // are staged after 17,920 cycles, in the shift operation of the
        // first pass, which ends after about 33,000. The samples then slow
        // to 16 kS/s, and no more than 466 are staged, far from 512.
        next_window(15000, 2);
        case_line("staging limit", 11, "tag 2B6C at lag 100 of hydrophone 0 under burst E35A at 1,100, tag 4C71 at 500 of hydrophone 1");
        model.end_next_loop_at_staging_limit(1);
        spi_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE | CTRL_IRQ_EN);
        wait_accepted(8800 + 456);
        spi_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_EN);
        spi_write(REG_CONV_PERIOD, 250);
        wait_loop_end(5000);
        expect_records(11, "staging limit", none, none);
        expect_lookahead("staging limit", 4, saturated);

        // Window 12
        case_line("staging limit", 12, "burst E35A at lag 300 of hydrophone 0 over tag 94E1 at 150");
        fill_window(9600);
        wait_loop_end(5000);
        expect_records(12, "staging limit, next window", '{0, 0}, '{300, 150});
        expect_lookahead("ahead_loop", 4, saturated);
    endtask

    // ------------------------------------------------------------------
    // fingers: deep peak-list entries decide the fingers
    // ------------------------------------------------------------------
    // On hydrophone 0 a second burst five lags after the first peaks at
    // the next shift, so its lag must be held once, and a weak echo of the
    // first must be taken as a finger from entry 6. On hydrophone 1 the
    // neighbour in entry 1 (8,393 at exponent 15) lies just below the
    // threshold, so that record has one finger.
    //
    // The next window holds a look-ahead burst of five paths, four lags
    // apart from lag 900, over a tag at lag 700 of hydrophone 0, all 10
    // bins away from the shifts of the first window. The paths reach the
    // look-ahead list in lag order, and lag 912 passes entry 2 (lag 904)
    // by less than 256 with bit 8 set. The look-ahead pass must take
    // fingers 916, 908, 912 and 900, and the tag then keeps its ID.
    localparam int  AHEAD_PATHS            = 5;
    localparam real AHEAD_AMPLITUDE[5]     = '{1952.4, 1981.0, 1940.6, 1947.0, 2032.9};
    localparam real AHEAD_PHASE[5]         = '{0.28, 0.58, 0.62, 5.53, 1.13};
    localparam int  AHEAD_FINGERS[4]       = '{916, 908, 912, 900};
    localparam int  AHEAD_DOPPLER          = 10;

    task automatic run_fingers();
        int ids[$];
        int start = window_start(3);
        int next  = window_start(4);

        scene.noise = 150.0;
        void'(scene.add(0, 16'h6E6E, start + 300, 0.0, 0.0, 3000.0, 0.5));
        void'(scene.add(0, 16'h7E7E, start + 305, 0.0, 1.3, 2700.0, 0.1));
        void'(scene.add(0, 16'h6E6E, start + 311, 0.0, -0.5, 1050.0, 2.0));
        void'(scene.add(1, 16'h5D5D, start + 250, 0.0, -0.5, 1800.0, 0.8));
        void'(scene.add(0, 16'h2B4D, next + 700, 0.0, real'(AHEAD_DOPPLER), 1200.0, 0.3));
        for (int path = 0; path < AHEAD_PATHS; path++)
            void'(scene.add(0, 16'h9C31, next + 900 + 4 * path, 0.0, real'(AHEAD_DOPPLER), AHEAD_AMPLITUDE[path],
                            AHEAD_PHASE[path]));

        reset_chip();
        wait_ready();
        configure(4260, 16, 3, 1, '{-1 & 16'hFF, 0, 1});
        fill_window(2400);
        wait_loop_end(5000);
        read_records(2, ids);
        expect_id(ids, 16'h6E6E, 1, "burst with an echo");
        expect_id(ids, 16'h5D5D, 1, "burst with its neighbour below the threshold");

        // Look-ahead burst of five paths
        configure(3000, 16, 1, 2, '{AHEAD_DOPPLER});
        fill_window(3200);
        wait_loop_end(5000);
        begin
            int margin = model.lookahead_offered[912] - model.lookahead_offered[904];
            if (model.store.lag != AHEAD_FINGERS || margin <= 0 || margin >= 256
                || model.lookahead_offered[912][8] == 1'b0)
                fail($sformatf("look-ahead paths: the model gives fingers %0d %0d %0d %0d and magnitudes %0d at lag 904 and %0d at lag 912, not the case they were built for",
                               model.store.lag[0], model.store.lag[1], model.store.lag[2], model.store.lag[3],
                               model.lookahead_offered[904], model.lookahead_offered[912]));
        end
        read_records(1, ids);
        expect_id(ids, 16'h2B4D, 1, "tag under a look-ahead burst of five paths");
    endtask

    // ------------------------------------------------------------------
    // ties: equal magnitudes, before and after the exponent alignment
    // ------------------------------------------------------------------
    // Hydrophone 0 is silent. Every lag of every shift has magnitude 0,
    // so its list must hold lags 0 to 7 from shift 0, and its record has
    // fingers 0, 1, 3 and 4. The threshold exponent lies 22 above the
    // peak exponent.
    //
    // Hydrophone 1 holds a single ADC sample at position 19, which gives
    // lags 0 to 19 nearly equal magnitudes at every shift, and a burst at
    // lag 1,841, beyond both lists, that only the third shift (Doppler 40)
    // matches. That shift's exponent lies 3 above the others, so the
    // aligned list starts with 63 at lags 6, 10, 3 and 14, in that order.
    // The third shift then offers 63 at lags 0, 1 and 5. Lag 5 ties lags
    // 3 and 10 and must go between them, which leaves lags 0, 1, 3, 5, 6,
    // 10, 14 and 2 in the list and fingers 0, 1 and 5 in the record.
    localparam int TIE_SPIKE   = 19;
    localparam int TIE_BURST   = 1841;
    localparam int TIE_DOPPLER = 40;

    task automatic run_ties();
        int ids[$];
        int start = window_start(3);

        scene.noise = 0.0;
        raw_scale   = 0.0;
        spike[1][start + TIE_SPIKE] = 15008;
        void'(scene.add(1, 16'h7113, start + TIE_BURST, 0.0, real'(TIE_DOPPLER), 11203.0, 2.48));

        reset_chip();
        wait_ready();
        configure(0, 30, 3, 1, '{0, 0, TIE_DOPPLER});

        // The ties hold at one mixer phase only. Capture therefore starts
        // right after a decimated sample whose count is 2 modulo 8, and
        // before the next one is due.
        spi_write(REG_CONV_PERIOD, 40);
        do begin
            longint seen = model.accepted;
            while (model.accepted == seen)
                @(negedge clk);
        end while (model.accepted % 8 != 2);
        fill_window(2400);
        wait_loop_end(5000);

        // The window is built for this one list, so the model must still
        // see it before the chip is judged against the model.
        foreach (model.queue[k]) begin
            record_t expected = model.queue[k];
            if (expected.hydro == 1 && (expected.finger[0] != 0 || expected.finger[1] != 1 || expected.finger[2] != 5
                                        || expected.finger[3] != NO_FINGER || expected.mag != 63
                                        || expected.exponent != 18))
                fail($sformatf("tie case: the model gives fingers %0d %0d %0d %0d, mag %0d, exp %0d, not the list it was built for",
                               expected.finger[0], expected.finger[1], expected.finger[2], expected.finger[3],
                               expected.mag, expected.exponent));
        end

        read_records(2, ids);
        foreach (ids[k]) begin
            if (record_hydro[k] == 0 && ids[k] != 16'h0000)
                fail($sformatf("silent window: record id %04h, expected 0000", ids[k]));
            if (record_lag[k] != 0)
                fail($sformatf("hydrophone %0d: finger 0 at lag %0d, expected 0", record_hydro[k], record_lag[k]));
        end
    endtask

    // ------------------------------------------------------------------
    // adc_frame: conversion frame at every period, and test_mode
    // ------------------------------------------------------------------
    task automatic run_adc_frame();
        int periods[$] = '{40, 39, 0, 255, 100, 41, 77, 250};
        int value;

        quarter_checks = 1'b1;
        reset_chip();
        repeat (600) @(negedge clk);
        foreach (periods[k]) begin
            spi_write(REG_CONV_PERIOD, periods[k]);
            spi_write(REG_CTRL, (k % 2) ? CTRL_CAPTURE : 0);
            repeat (3 * 256 + k * 37) @(negedge clk);
        end

        // test_mode reaches the pins without a register, so it changes
        // away from the sampling edge of the pin checks.
        while (model.frame_count != 13)
            @(negedge clk);
        @(posedge clk);
        #1;
        test_mode = 1'b1;
        repeat (1000) @(posedge clk);
        #1;
        test_mode = 1'b0;
        repeat (600) @(negedge clk);

        reset_chip();
        spi_read(REG_CHIP_ID, value);
        spi_read(REG_CONV_PERIOD, value);
        repeat (700) @(negedge clk);
    endtask

    // ------------------------------------------------------------------
    // settings: settings rewritten in a pass, code split over a close
    // ------------------------------------------------------------------
    task automatic run_settings();
        int           ids[$];
        int           all_ids[$];
        int           doppler[$];
        logic [126:0] new_code;
        logic [30:0]  new_data_code;
        atr_signal_pkg::atr_tag tag;

        for (int chip = 0; chip < 127; chip++)
            new_code[chip] = default_pre_code()[(chip * 5 + 3) % 127] ^ chip[0];
        for (int chip = 0; chip < 31; chip++)
            new_data_code[chip] = default_data_code()[30 - chip];

        scene.noise = 150.0;
        void'(scene.add(0, 16'h1C1C, window_start(3) + 200, 0.0, 3.0, 3000.0, 0.5));
        void'(scene.add(0, 16'h2C2C, window_start(4) + 300, 0.0, 3.0, 3000.0, 1.5));
        tag = scene.add(0, 16'h3C3C, window_start(5) + 400, 0.0, -5.0, 3000.0, 2.5);
        tag.pre_code  = new_code;
        tag.data_code = new_data_code;

        reset_chip();
        wait_ready();
        configure(7500, 15, 2, 2, '{0, 3});
        fill_window(2400);

        // In the middle of the first pass: new table entry, threshold and
        // the first half of the code, without COMMIT.
        repeat (9000) @(negedge clk);
        spi_write(REG_DOPPLER + 1, -5 & 16'hFF);
        spi_write(REG_THRESHOLD, 7000);
        for (int word = 0; word < 4; word++)
            spi_write(REG_PRE_CODE + word, new_code[16 * word +: 16]);
        spi_write(REG_COMMIT, 1);
        spi_write(REG_COMMIT, 0);
        wait_loop_end(5000);
        read_records(1, ids);
        all_ids = ids;

        // The second window still uses the old settings. The second half
        // of the code and COMMIT follow its close.
        fill_window(3200);
        repeat (5000) @(negedge clk);
        for (int word = 4; word < 8; word++)
            spi_write(REG_PRE_CODE + word, (word == 7) ? {1'b0, new_code[126:112]} : new_code[16 * word +: 16]);
        spi_write_burst(REG_DATA_CODE, '{new_data_code[15:0], {1'b0, new_data_code[30:16]}});
        spi_write(REG_PASSES, 0);
        spi_write(REG_COMMIT, 1);
        wait_loop_end(5000);
        read_records(1, ids);
        all_ids = {all_ids, ids};

        fill_window(4000);
        wait_loop_end(5000);
        read_records(1, ids);
        all_ids = {all_ids, ids};

        expect_id(all_ids, 16'h1C1C, 1, "tag before the update");
        expect_id(all_ids, 16'h2C2C, 1, "tag in the window after the uncommitted update");
        expect_id(all_ids, 16'h3C3C, 1, "tag with the new preamble code");
    endtask

    // ------------------------------------------------------------------
    // pps: counted edge of either polarity, bursts across PPS edges
    // ------------------------------------------------------------------
    // The pulse is active low, as on the boards that count the falling
    // edge: pps idles high and falls for PPS_LOW cycles of every
    // PPS_PERIOD. The bench's seconds are short, so no interval comes near
    // the ceiling of the cycle count.
    localparam int PPS_PERIOD = 20000;
    localparam int PPS_LOW    = 2000;

    bit pps_running = 1'b0;

    task automatic start_pps_pulses();
        pps_running = 1'b1;
        fork
            while (pps_running) begin
                repeat (PPS_PERIOD - PPS_LOW) @(negedge clk);
                pps = 1'b0;
                repeat (PPS_LOW) @(negedge clk);
                pps = 1'b1;
            end
        join_none
    endtask

    // PPS_SECONDS and PPS_LEN are judged against the model. PPS_LEN must
    // also equal the interval that the pulses give (0 for none).
    task automatic read_time_base(string name, int expected_length);
        int words[$];
        int length;
        spi_read_burst(REG_PPS_SECONDS, 3, words);
        length = (words[1] << 16) | words[2];
        note($sformatf("%s: PPS_SECONDS %0d PPS_LEN %0d", name, words[0], length));
        if (expected_length > 0 && length != expected_length)
            fail($sformatf("%s: PPS_LEN %0d, the pulses give %0d", name, length, expected_length));
    endtask

    // The host reads PPS_SECONDS until it steps, for three periods at most.
    task automatic wait_seconds_step();
        int     first;
        int     value;
        longint give_up = cycle + 3 * PPS_PERIOD;
        spi_read(REG_PPS_SECONDS, first);
        do
            spi_read(REG_PPS_SECONDS, value);
        while (value == first && cycle < give_up);
        if (value == first)
            fail($sformatf("PPS_SECONDS still %0d after three periods of pulses", value));
    endtask

    // CTRL write that changes PPS_FALL, with pps at one level from the
    // start of the frame to its end, and CTRL read back
    task automatic write_pps_fall(int ctrl_value, logic level, string name);
        int value;
        note($sformatf("%s: CTRL %04h written with pps %b", name, ctrl_value, level));
        if (pps !== level)
            fail($sformatf("%s: pps %b at the start of the CTRL write, meant %b", name, pps, level));
        spi_write(REG_CTRL, ctrl_value);
        if (pps !== level)
            fail($sformatf("%s: pps %b at the end of the CTRL write, meant %b", name, pps, level));
        spi_read(REG_CTRL, value);
    endtask

    task automatic run_pps();
        int ids[$];
        int value;
        int start = window_start(3);
        int ctrl_rise = CTRL_RUN | CTRL_IRQ_EN;
        int ctrl_fall = CTRL_RUN | CTRL_IRQ_EN | CTRL_PPS_FALL;

        scene.noise = 150.0;
        void'(scene.add(0, 16'hB0B0, start + 100, 0.0, 0.0, 3000.0, 0.5));
        void'(scene.add(1, 16'hB1B1, start + 790, 0.0, 0.0, 3000.0, 1.5));

        // Reset with pps high, which is not an edge at the release
        pps = 1'b1;
        reset_chip();
        start_pps_pulses();
        wait_ready();
        configure(7500, 15, 1, 2, '{0});
        wait_seconds_step();
        read_time_base("rising edge after reset", 0);

        // 0 to 1 right after the seconds step, with pps high. The interval
        // runs from the last rising edge to the next falling edge.
        write_pps_fall(ctrl_fall, 1'b1, "PPS_FALL 0 to 1 after the step");
        wait_seconds_step();
        read_time_base("first falling edge", PPS_PERIOD - PPS_LOW);

        // Window 3 at the capture setting spans about four seconds, with
        // falling edges between the bursts and between the last burst
        // and the close.
        fill_window(2400, CTRL_IRQ_EN | CTRL_PPS_FALL);
        wait_loop_end(5000);
        read_time_base("falling edges", PPS_PERIOD);
        read_records(2, ids);
        expect_id(ids, 16'hB0B0, 1, "burst early in the window");
        expect_id(ids, 16'hB1B1, 1, "burst two falling edges later");

        // 1 to 0 right after the step, inside the pulse. The rising edge
        // that ends the pulse is counted.
        wait_seconds_step();
        write_pps_fall(ctrl_rise, 1'b0, "PPS_FALL 1 to 0 inside the pulse");
        wait_seconds_step();
        read_time_base("rising edge of the same pulse", PPS_LOW);

        // 0 to 1 inside the next pulse, against the host's sequence: its
        // rising edge is not counted, and the next falling edge is.
        @(negedge pps);
        repeat (100) @(negedge clk);
        write_pps_fall(ctrl_fall, 1'b0, "PPS_FALL 0 to 1 inside the pulse");
        wait_seconds_step();
        read_time_base("falling edge after a write inside the pulse", 2 * PPS_PERIOD - PPS_LOW);

        // 1 to 0 once the pulse has ended, with pps high
        @(posedge pps);
        repeat (100) @(negedge clk);
        write_pps_fall(ctrl_rise, 1'b1, "PPS_FALL 1 to 0 after the pulse");
        wait_seconds_step();
        read_time_base("rising edge after the pulse", PPS_PERIOD + PPS_LOW);

        // Reset with PPS_FALL set and pps high: CTRL reads 0 again and
        // the next rising edge is counted. rst_n falls 1 ns after the
        // falling clk edge, because the pin checks at that edge would race
        // the reset of an ADC frame in progress.
        write_pps_fall(ctrl_fall, 1'b1, "PPS_FALL 0 to 1 before a reset");
        repeat (1000) @(negedge clk);
        #1;
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        spi_read(REG_CTRL, value);
        wait_seconds_step();
        read_time_base("rising edge after the reset", 0);
        pps_running = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // reset: mid-pass, mid-frame and mid-SPI, then the first windows
    // ------------------------------------------------------------------
    // A frame that starts in the first cycle after the release must be
    // served.
    task automatic release_and_access();
        int value;
        int words[$];
        @(negedge clk);
        rst_n = 1'b1;
        spi_read_burst(REG_CHIP_ID, 2, words);
        if (words[0] != CHIP_ID)
            fail("CHIP_ID not read in the first frame after reset");
        spi_write(REG_THRESHOLD, 16'h0123);
        spi_read(REG_THRESHOLD, value);
    endtask

    // Writes to read-only and unused addresses, and a pop of the empty
    // queue, must change nothing. The search that follows uses only the
    // first four Doppler entries.
    task automatic check_reset_values();
        int words[$];
        spi_read_burst(REG_CHIP_ID, 15, words);
        spi_read_burst(REG_PRE_CODE, 10, words);
        spi_read_burst(REG_DOPPLER, 32, words);
        spi_read_burst(REG_REC, 12, words);
        spi_write_burst(REG_CHIP_ID, '{16'h1234, 16'hFFFF, 16'hFFFF});
        spi_write(REG_PPS_SECONDS, 16'hFFFF);
        spi_write(REG_DROPPED, 16'hFFFF);
        spi_write(7'h0F, 16'hFFFF);
        spi_write(7'h7F, 16'hFFFF);
        spi_write(REG_REC_POP, 0);
        spi_read_burst(7'h7E, 6, words);
        spi_read_burst(7'h0D, 3, words);
        spi_read_burst(REG_REC_POP, 5, words);

        // Every Doppler entry written and read back
        words = {};
        for (int entry = 0; entry < 32; entry++)
            words.push_back((37 * entry + 5) & 16'hFF);
        spi_write_burst(REG_DOPPLER, words);
        spi_read_burst(REG_DOPPLER, 32, words);
    endtask

    task automatic run_reset();
        int ids[$];
        int value;
        int status;

        scene.noise = 150.0;
        void'(scene.add(0, 16'hD00D, window_start(3) + 250, 0.0, 1.0, 3000.0, 0.5));

        // The preamble operation after a reset ends at its specified
        // length. STATUS bit 1 is still clear one edge before it is due,
        // and set at that edge after a later reset.
        reset_chip();
        read_status_at(model.ready_cycle - 1, status);
        wait_ready();
        configure(10000, 15, 4, 1, '{-1 & 16'hFF, 0, 1, 2});
        fill_window(2400);

        // Reset in the middle of a pass, while an ADC frame runs
        repeat (15000) @(negedge clk);
        rst_n = 1'b0;
        repeat (5) @(negedge clk);
        release_and_access();
        check_reset_values();

        // Reset in the middle of an ADC read strobe
        spi_write(REG_CONV_PERIOD, 40);
        repeat (400) @(negedge clk);
        while (model.frame_count != 13)
            @(negedge clk);
        #1;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        release_and_access();

        // Reset in the middle of an SPI write, whose remaining bits must
        // be ignored, and a write while the chip is in reset
        fork
            spi_frame(1'b1, REG_THRESHOLD, 1, '{16'h4321}, ids, 1'b0);
            begin
                repeat (12 * 12) @(negedge clk);
                rst_n = 1'b0;
                repeat (4) @(negedge clk);
                rst_n = 1'b1;
            end
        join
        spi_read(REG_THRESHOLD, value);
        rst_n = 1'b0;
        spi_write(REG_SHIFTS, 5);
        release_and_access();
        spi_read(REG_SHIFTS, value);
        spi_read(REG_THRESHOLD, value);
        read_status_at(model.ready_cycle, status);

        // First windows after reset: the first two closes are not
        // searched, so the burst that only they hold gives no record.
        scene.clear();
        void'(scene.add(0, 16'hE00E, 150, 0.0, 1.0, 3000.0, 0.5));
        void'(scene.add(1, 16'hF00F, window_start(3) + 300, 0.0, 1.0, 3000.0, 0.5));
        wait_ready();
        configure(10000, 15, 4, 1, '{-1 & 16'hFF, 0, 1, 2});
        spi_write(REG_CONV_PERIOD, 40);
        spi_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE | CTRL_IRQ_EN);
        wait_accepted(1700);
        read_status(status);
        if ((status & 16'h1F01) != 0 || irq !== 1'b0)
            fail($sformatf("STATUS %04h before the third close", status));
        wait_accepted(2400);
        spi_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_EN);
        spi_write(REG_CONV_PERIOD, 250);
        wait_loop_end(5000);
        spi_write(REG_CTRL, CTRL_RUN);
        read_records(1, ids);
        expect_id(ids, 16'hE00E, 0, "burst before the third close");
        expect_id(ids, 16'hF00F, 1, "burst of the first searched window");
    endtask


    // ------------------------------------------------------------------
    // thaw: samples in the cycle in which the window thaws
    // ------------------------------------------------------------------
    // Every searched window holds one tag on hydrophone 0, and is searched
    // with SHIFTS 1 and PASSES 1, so that each loop takes the same cycles.
    // During a loop the samples are decimated, until the capture setting
    // delivers one every 40 cycles for the last 7,000 cycles and on until
    // the next close. Frames of 41 cycles set their phase, so that in the
    // loops of closes 3, 4 and 5 one sample arrives one cycle before, in
    // and one cycle after the first cycle in which the window is no
    // longer frozen. The burst of the window two closes later starts 60
    // samples after each of these closes, so its preamble spans the
    // samples staged around the thaw, and its record shows each of them.
    //
    // The loop's cycles and the latencies between the freeze, STATUS and
    // the model's sample edges are those of the RTL, which the
    // specification leaves open. A STATUS read at the edge before the
    // thaw and one at the thaw judge them, so the run fails with its own
    // message where they change.
    localparam int THAW_AFTER_CLOSE = 58399;

    task automatic thaw_loop(int offset, int guard_offset, int close_index);
        longint thaw;
        longint target;
        longint first_slow;
        longint accepted_before;
        int     frames;
        int     status;

        while (!model.loop_active)
            @(negedge clk);
        thaw   = model.close_sample_cycle + THAW_AFTER_CLOSE;
        target = thaw + offset;
        spi_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_EN);

        // Frames of 41 cycles until the capture samples fall on target
        spi_write(REG_CONV_PERIOD, 41);
        while (!(model.frame_count == 0 && model.frame_period == 41))
            @(negedge clk);
        first_slow = cycle;
        frames = int'((target - first_slow - 37 - CAPTURE_DELAY) % 40);
        if (frames < 8)
            frames += 40;
        write_at(REG_CONV_PERIOD, 40, first_slow + 41 * (frames - 1) + 20);

        while (cycle < thaw - 7300)
            @(negedge clk);
        spi_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE | CTRL_IRQ_EN);

        fork
            begin
                while (cycle < target - 1)
                    @(negedge clk);
                accepted_before = model.accepted;
                @(negedge clk);
                if (model.accepted != accepted_before + 1 || cycle != target)
                    fail($sformatf("close %0d: no sample at edge %0d, %0d cycles from the thaw", close_index, target,
                                   offset));
            end
            begin
                read_status_at(thaw + guard_offset, status);
                if ((status & 1) != (guard_offset < 0 ? 1 : 0))
                    fail($sformatf("close %0d: STATUS bit 0 is %0d at edge %0d, %0d from the close, where the thaw is %0d from the close",
                                   close_index, status & 1, thaw + guard_offset,
                                   thaw + guard_offset - model.close_sample_cycle, THAW_AFTER_CLOSE));
            end
        join
        case_line("thaw", close_index, $sformatf("sample %0d cycles from the thaw", offset));
        if (model.loop_active)
            wait_loop_end(1000);
    endtask

    // A loop without a case, and the capture setting again once it ends
    task automatic plain_loop();
        while (!model.loop_active)
            @(negedge clk);
        spi_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_EN);
        wait_loop_end(3000);
        spi_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE | CTRL_IRQ_EN);
    endtask

    task automatic run_thaw();
        int ids[$];
        int offsets[3] = '{-1, 0, 1};

        scene.clear();
        scene.noise = 150.0;
        raw_scale   = 0.2;
        void'(scene.add(0, 16'h3A03, window_start(3) + 100, 0.0, 2.0, 3000.0, 0.4));
        void'(scene.add(0, 16'h4A04, window_start(4) + 560, 0.0, 2.0, 3000.0, 1.3));
        for (int k = 0; k < 3; k++)
            void'(scene.add(0, 16'hB003 + k, HOP * (3 + k) + 60, 0.0, 2.0, 3000.0, 0.8 * k));

        reset_chip();
        wait_ready();
        configure(10000, 15, 1, 1, '{2});
        spi_write(REG_CONV_PERIOD, 40);
        spi_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE | CTRL_IRQ_EN);

        // Closes 3 to 5 with a sample at the thaw, 6 and 7 for the records
        // of the last two
        for (int k = 0; k < 3; k++)
            thaw_loop(offsets[k], (k == 0) ? -1 : 0, 3 + k);
        plain_loop();
        plain_loop();

        read_records(5, ids);
        expect_id(ids, 16'h3A03, 1, "tag of close 3");
        expect_id(ids, 16'h4A04, 1, "tag of close 4");
        for (int k = 0; k < 3; k++) begin
            int found = 0;
            foreach (ids[e])
                if (ids[e] == 16'hB003 + k && record_hydro[e] == 0 && record_lag[e] == 508)
                    found++;
            if (found != 1)
                fail($sformatf("burst 60 samples after close %0d: %0d records %04h at lag 508 of close %0d, expected 1",
                               3 + k, found, 16'hB003 + k, 5 + k));
        end
    endtask

    // ------------------------------------------------------------------
    // starts: partition starts in the last busy cycle and at ctl_done
    // ------------------------------------------------------------------
    // The bench's own atr_corr runs four operations back to back, each
    // started in the ctl_done cycle of the one before, with a start of
    // another operation in the cycle before it, the last cycle of
    // ctl_busy. That start must be ignored after a preamble, a forward
    // and a shift operation alike. Each operation is judged by its
    // ctl_busy and ctl_done cycles, the memories and the window stream
    // it uses, its exponent, and at the end by both peak lists and the
    // spectrum and u_pre0 words against the model's correlator.
    localparam int OP_FORWARD  = 0;
    localparam int OP_PREAMBLE = 1;
    localparam int OP_SHIFT    = 2;

    // Cycles from ctl_start to ctl_done at one butterfly lane, with the
    // bench's window latency of 3 and an empty peak list before a shift
    function automatic int operation_cycles(int op);
        case (op)
            OP_FORWARD:  return 11356 + 3;
            OP_PREAMBLE: return PREAMBLE_OPERATION;
            default:     return 12384;
        endcase
    endfunction

    function automatic string operation_name(int op);
        case (op)
            OP_FORWARD:  return "forward";
            OP_PREAMBLE: return "preamble";
            OP_SHIFT:    return "shift";
            default:     return "reserved";
        endcase
    endfunction

    // Operations as the ports show them, from one ctl_done to the next
    typedef struct {
        longint rise;
        longint done;
        int     requests;
        int     requests_out_of_order;
        int     spec_reads;
        int     spec_writes;
        int     pre_reads;
        int     pre_writes;
        int     exponent;
    } operation_seen_t;

    operation_seen_t operations_seen[$];
    operation_seen_t operation_now   = '{default: 0};
    bit              busy_before     = 1'b0;
    longint          request_before  = -1;

    always @(negedge clk) begin
        if (corr_clock_on && corr_rst_n) begin
            if (corr_busy && !busy_before)
                operation_now.rise = cycle;
            if (corr_res_req) begin
                if (corr_res_index != operation_now.requests % 1024
                    || (operation_now.requests > 0 && request_before != cycle - 1))
                    operation_now.requests_out_of_order++;
                operation_now.requests++;
                request_before = cycle;
            end
            if (corr_spec_cs && corr_spec_we)
                operation_now.spec_writes++;
            if (corr_spec_cs && !corr_spec_we)
                operation_now.spec_reads++;
            if (corr_pre_cs && corr_pre_we)
                operation_now.pre_writes++;
            if (corr_pre_cs && !corr_pre_we)
                operation_now.pre_reads++;
            if (corr_done && corr_busy)
                fail("partition: ctl_done while ctl_busy is high");
            if (!corr_busy && busy_before && !corr_done)
                fail("partition: ctl_busy fell without ctl_done");
            if (corr_done) begin
                operation_now.done     = cycle;
                operation_now.exponent = corr_exp;
                operations_seen.push_back(operation_now);
                operation_now = '{default: 0};
            end
            busy_before = corr_busy;
        end
    end

    // Pulses on ctl_start in consecutive cycles from cycle first, one
    // operation each
    task automatic start_pulses(longint first, int ops[$], int doppler = 0, int shift = 0);
        while (cycle < first)
            @(negedge clk);
        if (cycle != first)
            fail($sformatf("partition start meant for cycle %0d", first));
        foreach (ops[k]) begin
            corr_start   = 1'b1;
            corr_op      = 2'(ops[k]);
            corr_doppler = 8'(doppler);
            corr_shift   = 5'(shift);
            @(negedge clk);
        end
        corr_start = 1'b0;
    endtask

    function automatic void expect_operation(int index, int op, longint start, int exponent);
        operation_seen_t seen;
        string           name;
        bit              uses_window;
        bit              reads_buffers;

        name = $sformatf("partition operation %0d, %s started in cycle %0d", index, operation_name(op), start);
        if (index >= operations_seen.size()) begin
            if (index == operations_seen.size() && operation_now.rise > start)
                fail($sformatf("%s: ctl_busy rose in cycle %0d, expected %0d, and no ctl_done by cycle %0d", name,
                               operation_now.rise, start + 2, cycle));
            else
                fail($sformatf("%s: no ctl_done by cycle %0d", name, cycle));
            return;
        end
        seen = operations_seen[index];
        if (seen.rise != start + 2)
            fail($sformatf("%s: ctl_busy rose in cycle %0d, expected %0d", name, seen.rise, start + 2));
        if (seen.done != start + operation_cycles(op))
            fail($sformatf("%s: ctl_done in cycle %0d, expected %0d", name, seen.done, start + operation_cycles(op)));
        uses_window   = op == OP_FORWARD;
        reads_buffers = op == OP_SHIFT;
        if (seen.requests != (uses_window ? 1024 : 0) || seen.requests_out_of_order != 0)
            fail($sformatf("%s: %0d window requests, %0d out of order, expected %0d in order", name, seen.requests,
                           seen.requests_out_of_order, uses_window ? 1024 : 0));
        if ((seen.spec_reads != 0) != reads_buffers || (seen.pre_reads != 0) != reads_buffers)
            fail($sformatf("%s: %0d spectrum and %0d preamble reads", name, seen.spec_reads, seen.pre_reads));
        if (seen.spec_writes != (op == OP_FORWARD ? 1024 : 0) || seen.pre_writes != (op == OP_PREAMBLE ? 512 : 0))
            fail($sformatf("%s: %0d spectrum and %0d preamble writes", name, seen.spec_writes, seen.pre_writes));
        if (seen.exponent != exponent)
            fail($sformatf("%s: ctl_exp %0d, expected %0d", name, seen.exponent, exponent));
        note($sformatf("%s: busy from cycle %0d, done in cycle %0d, %0d requests, spectrum %0d/%0d and preamble %0d/%0d reads/writes, exponent %0d",
                       name, seen.rise, seen.done, seen.requests, seen.spec_reads, seen.spec_writes, seen.pre_reads,
                       seen.pre_writes, seen.exponent));
    endfunction

    // Every entry of one peak list against the model's
    task automatic expect_list(atr_correlator expected, int list, string when);
        @(negedge clk);
        corr_list   = list[0];
        corr_select = 3'd0;
        repeat (3) @(negedge clk);
        if (corr_count != expected.peak_count[list] || corr_peak_exp != expected.peak_exp)
            fail($sformatf("partition list %0d %s: %0d entries at exponent %0d, expected %0d at %0d", list, when,
                           corr_count, corr_peak_exp, expected.peak_count[list], expected.peak_exp));
        for (int entry = 0; entry < expected.peak_count[list]; entry++) begin
            corr_select = 3'(entry);
            repeat (3) @(negedge clk);
            if (corr_lag != expected.peak_lag[list][entry] || corr_mag != expected.peak_mag[list][entry]
                || corr_peak_shift != expected.peak_shift[list][entry])
                fail($sformatf("partition list %0d %s, entry %0d: lag %0d mag %0d shift %0d, expected %0d %0d %0d",
                               list, when, entry, corr_lag, corr_mag, corr_peak_shift,
                               expected.peak_lag[list][entry], expected.peak_mag[list][entry],
                               expected.peak_shift[list][entry]));
        end
    endtask

    // Spectrum words {X[k + 1024], X[k]}, and u_pre0 words as the
    // correlator chapter packs them
    function automatic void expect_buffers(atr_correlator expected);
        int wrong_spec = 0;
        int wrong_pre  = 0;
        for (int k = 0; k < 1024; k++)
            if (corr_spec[k] !== {pack_sample(expected.spectrum[k + 1024]), pack_sample(expected.spectrum[k])})
                wrong_spec++;
        for (int j = 0; j < 512; j++) begin
            logic [63:0] word;
            if (j == 0)
                word = {expected.preamble[0].re[15:0], expected.preamble[1024].re[15:0],
                        pack_sample(expected.preamble[512])};
            else
                word = {pack_sample(expected.preamble[1024 - j]), pack_sample(expected.preamble[j])};
            if (corr_pre[j] !== word)
                wrong_pre++;
        end
        if (wrong_spec != 0 || wrong_pre != 0)
            fail($sformatf("partition buffers: %0d spectrum and %0d u_pre0 words differ from the model", wrong_spec,
                           wrong_pre));
    endfunction

    task automatic run_starts();
        atr_correlator expected = new();
        logic [126:0]  first_code;
        logic [126:0]  second_code;
        longint        start[4];
        int            exponent[4];
        int            doppler = -3;
        int            shift   = 5;

        // Window of a tag at lag 300 and Doppler -3, in noise
        scene.clear();
        scene.noise = 150.0;
        void'(scene.add(0, 16'h5A5A, 300, 0.0, real'(doppler), 3000.0, 0.7));
        for (int n = 0; n < WINDOW; n++) begin
            real re;
            real im;
            scene.baseband(0, n, re, im);
            corr_window[n].re = int'(re);
            corr_window[n].im = int'(im);
        end
        first_code  = default_pre_code();
        second_code = ~first_code;

        // The chip stays idle with CTRL 0. The partition is reset alone.
        reset_chip();
        corr_code     = first_code;
        corr_clock_on = 1'b1;
        corr_reset    = 1'b1;
        repeat (4) @(negedge clk);
        corr_reset = 1'b0;
        repeat (4) @(negedge clk);

        // Preamble, then forward, shift and preamble, each started in the
        // ctl_done cycle of the one before, after a start of another
        // operation in the cycle before it
        start[0] = cycle + 2;
        start_pulses(start[0], '{OP_PREAMBLE});
        expected.load_preamble(first_code);
        exponent[0] = expected.preamble_exp;

        start[1] = start[0] + operation_cycles(OP_PREAMBLE);
        start_pulses(start[1] - 1, '{OP_SHIFT, OP_FORWARD}, doppler, shift);
        expect_operation(0, OP_PREAMBLE, start[0], exponent[0]);
        expected.forward(corr_window);
        exponent[1] = expected.spectrum_exp;

        start[2] = start[1] + operation_cycles(OP_FORWARD);
        start_pulses(start[2] - 1, '{OP_PREAMBLE, OP_SHIFT}, doppler, shift);
        expect_operation(1, OP_FORWARD, start[1], exponent[1]);

        // The forward operation emptied both lists, and the shift
        // operation changes them only from its inverse stage 10.
        repeat (8) @(negedge clk);
        expect_list(expected, LIST_ACCEPTED, "before the shift operation");
        expect_list(expected, LIST_AHEAD, "before the shift operation");
        expected.shift(doppler, shift);
        exponent[2] = expected.current_exp;

        start[3] = start[2] + operation_cycles(OP_SHIFT);
        fork
            start_pulses(start[3] - 1, '{OP_FORWARD, OP_PREAMBLE});
            begin
                while (cycle < start[3])
                    @(negedge clk);
                corr_code = second_code;
            end
        join
        expected.load_preamble(second_code);
        exponent[3] = expected.preamble_exp;

        while (operations_seen.size() < 4 && cycle < start[3] + operation_cycles(OP_SHIFT) + 100)
            @(negedge clk);
        repeat (10) @(negedge clk);
        expect_operation(2, OP_SHIFT, start[2], exponent[2]);
        expect_operation(3, OP_PREAMBLE, start[3], exponent[3]);
        if (operations_seen.size() != 4)
            fail($sformatf("partition: %0d operations ran, expected 4", operations_seen.size()));

        // The preamble operation keeps the lists and the spectrum.
        expect_list(expected, LIST_ACCEPTED, "at the end");
        expect_list(expected, LIST_AHEAD, "at the end");
        expect_buffers(expected);
        corr_clock_on = 1'b0;
    endtask


    // A run may name several runs, separated by commas, which then
    // follow one another in one simulation, each from its own reset.
    function automatic void split_names(string text, output string names[$]);
        int first = 0;
        names = {};
        for (int k = 0; k <= text.len(); k++) begin
            if (k == text.len() || text[k] == ",") begin
                names.push_back(text.substr(first, k - 1));
                first = k + 1;
            end
        end
    endfunction

    // Stimulus settings of a run that follows another, as at time 0. The
    // chip enters reset away from the falling edge at which the pins are
    // judged, as the model resets at once.
    task automatic fresh_run();
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        scene.clear();
        scene.noise = 0.0;
        raw_scale   = 1.0;
        frame_index = 0;
        spike[0].delete();
        spike[1].delete();
        quarter_checks = 1'b0;
    endtask

    task automatic run_one(string name);
        case (name)
            "workload":    run_workload();
            "reset":       run_reset();
            "late_pass":   run_late_pass();
            "lags":        run_lags();
            "lookahead":   run_lookahead();
            "ahead_lists": run_ahead_lists();
            "ahead_loop":  run_ahead_loop();
            "adc_frame":   run_adc_frame();
            "settings":    run_settings();
            "pps":         run_pps();
            "fingers":     run_fingers();
            "ties":        run_ties();
            "starts":      run_starts();
            "thaw":        run_thaw();
            default:       fail($sformatf("unknown run %s", name));
        endcase
    endtask


    // Power-up reset. Registers behind a closed clock gate take their
    // asynchronous reset only from a falling edge of the synchronized
    // reset, and the synchronizer may start at 0, so rst_n falls before
    // the first clk edge and is pulsed once more after the synchronizer
    // has released. Nothing is judged before that second reset.
    bit powered = 1'b0;

    task automatic power_up();
        #1;
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        powered = 1'b1;
    endtask

    initial begin
        string names[$];
        $timeformat(-9, 1, " ns", 12);
        power_up();
        note($sformatf("run %s, period %.3f ns", test, period_ns));
        split_names(test, names);
        foreach (names[k]) begin
            if (k > 0) begin
                note($sformatf("run %s", names[k]));
                fresh_run();
            end
            run_one(names[k]);
        end
        repeat (10) @(negedge clk);
        note($sformatf("run %s ends after %0d cycles", test, cycle));
        if (model.errors > 0 && errors == 0)
            first_error = "reference model error";
        errors += model.errors;
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL run %s: %0d errors, the first: %s", test, errors, first_error);
        $finish;
    end

endmodule
