// ------------------------------------------------------------------
// atr_host_tb.sv      Record queue and DROPPED count of the host
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module atr_host_tb;

    localparam real PERIOD_NS      = 8.333;
    localparam int  SPI_HALF       = 6;
    localparam int  QUEUE_SIZE     = 16;
    localparam int  TIMEOUT_CYCLES = 100000;

    localparam int CHIP_ID     = 16'hDA75;
    localparam int REG_CHIP_ID = 'h00;
    localparam int REG_STATUS  = 'h02;
    localparam int REG_FLAGS   = 'h03;
    localparam int REG_DROPPED = 'h0E;
    localparam int REG_REC_POP = 'h4B;

    // ------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------
    logic         clk      = 1'b0;
    logic         rst_n    = 1'b1;
    logic         spi_sck  = 1'b0;
    logic         spi_cs_n = 1'b1;
    logic         spi_mosi = 1'b0;
    logic         rec_push = 1'b0;
    logic [133:0] rec_data = '0;
    wire          spi_miso;
    wire          irq;

    atr_host dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .spi_sck             (spi_sck),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso),
        .pps                 (1'b0),
        .irq                 (irq),
        .cfg_run             (),
        .cfg_capture         (),
        .cfg_conv_period     (),
        .cfg_threshold       (),
        .cfg_thresh_exp      (),
        .cfg_shifts          (),
        .cfg_passes          (),
        .cfg_pre_code        (),
        .cfg_data_code       (),
        .cfg_code_changed    (),
        .acq_dop_index       (5'd0),
        .cfg_doppler         (),
        .pps_seconds         (),
        .pps_cycles          (),
        .pps_last_len        (),
        .win_close           (1'b0),
        .rec_push            (rec_push),
        .rec_data            (rec_data),
        .acq_busy            (1'b0),
        .acq_pre_ready       (1'b0),
        .ahead_done          (1'b0),
        .lookahead_saturated (2'b00)
    );

    initial begin
        #1;
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    // ------------------------------------------------------------------
    // Checks and watchdog
    // ------------------------------------------------------------------
    longint cycle  = 0;
    int     errors = 0;

    function automatic string column(string name);
        string padded = name;
        while (padded.len() < 18)
            padded = {padded, " "};
        return padded;
    endfunction

    function automatic void fail(string name, string text);
        errors++;
        $display("FAIL  %s %s", column(name), text);
    endfunction

    function automatic void pass(string name, string text);
        $display("PASS  %s %s", column(name), text);
    endfunction

    always @(posedge clk) begin
        cycle++;
        if (cycle > TIMEOUT_CYCLES) begin
            $display("HOST QUEUE FAIL watchdog after %0d cycles", cycle);
            $finish;
        end
    end

    // ------------------------------------------------------------------
    // Expected state
    // ------------------------------------------------------------------
    // Records queued, drops since reset (modulo 256) and OVERFLOW, as
    // the queue rules give them. A push is judged on the count at the
    // start of its cycle.
    int records  = 0;
    int drops    = 0;
    bit overflow = 1'b0;
    int serial   = 0;

    function automatic void count_push(bit pop);
        if (records == QUEUE_SIZE) begin
            drops    = (drops + 1) % 256;
            overflow = 1'b1;
        end else begin
            records++;
        end
        if (pop)
            records--;
    endfunction

    function automatic void clear_state();
        records  = 0;
        drops    = 0;
        overflow = 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // Pushes
    // ------------------------------------------------------------------
    // Inputs change on falling clk edges, so a push set at one falling
    // edge is taken at the next rising edge.
    task automatic push(int cycles);
        for (int k = 0; k < cycles; k++) begin
            @(negedge clk);
            rec_push = 1'b1;
            rec_data = 134'(serial++);
            count_push(1'b0);
        end
        @(negedge clk);
        rec_push = 1'b0;
    endtask

    // One push in the cycle that the host event of kind marks: the read
    // sample (the fetch cycle), the cycle before it, or the strobe of a
    // write to address. The queue must be full then, so that the push is
    // a drop.
    task automatic push_at(string kind, int address, string name);
        bit hit;
        do begin
            @(negedge clk);
            case (kind)
                "sample":        hit = dut.u_spi.fetch;
                "before_sample": hit = dut.u_spi.command_done;
                default:         hit = dut.reg_write && dut.reg_addr == 7'(address);
            endcase
        end while (!hit);
        if (dut.u_queue.count != 5'(QUEUE_SIZE))
            fail(name, $sformatf("queue holds %0d records at the timed push, the case needs 16", dut.u_queue.count));
        rec_push = 1'b1;
        rec_data = 134'(serial++);
        count_push(kind == "write" && address == REG_REC_POP);
        @(negedge clk);
        rec_push = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // SPI master
    // ------------------------------------------------------------------
    // Mode 0 at 10 MHz: spi_sck moves on falling clk edges, six cycles a
    // half period, and spi_miso is taken at each rising spi_sck edge.
    task automatic spi_frame(bit write, int address, int data, output int read_data);
        read_data = 0;
        @(negedge clk);
        spi_cs_n = 1'b0;
        for (int index = 7; index >= 0; index--) begin
            spi_mosi = (index == 7) ? write : address[index];
            repeat (SPI_HALF) @(negedge clk);
            spi_sck = 1'b1;
            repeat (SPI_HALF) @(negedge clk);
            spi_sck = 1'b0;
        end
        for (int index = 15; index >= 0; index--) begin
            spi_mosi = write ? data[index] : 1'b0;
            repeat (SPI_HALF) @(negedge clk);
            spi_sck = 1'b1;
            read_data[index] = spi_miso;
            repeat (SPI_HALF) @(negedge clk);
            spi_sck = 1'b0;
        end
        repeat (SPI_HALF) @(negedge clk);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        repeat (SPI_HALF) @(negedge clk);
    endtask

    task automatic spi_read(int address, output int data);
        spi_frame(1'b0, address, 0, data);
    endtask

    task automatic spi_write(int address, int data);
        int unused;
        spi_frame(1'b1, address, data, unused);
    endtask

    // ------------------------------------------------------------------
    // Register checks
    // ------------------------------------------------------------------
    task automatic expect_read(string name, int address, int expected);
        int value;
        spi_read(address, value);
        if (value != expected)
            fail(name, $sformatf("register %02h read %04h, expected %04h", address, value, expected));
        else
            pass(name, $sformatf("register %02h read %04h", address, value));
    endtask

    task automatic expect_dropped(string name);
        expect_read(name, REG_DROPPED, drops);
    endtask

    task automatic expect_status(string name);
        expect_read(name, REG_STATUS, (overflow ? 16'h2000 : 0) | (records << 8));
    endtask

    // A read with a drop timed into its sample cycle, or the cycle
    // before, returns the count that the sample point sees.
    task automatic read_with_drop(string name, string kind);
        int value;
        int expected;
        expected = (kind == "sample") ? drops : (drops + 1) % 256;
        fork
            spi_read(REG_DROPPED, value);
            push_at(kind, 0, name);
        join
        if (value != expected)
            fail(name, $sformatf("DROPPED read %04h with a drop in the %s cycle, expected %04h", value, kind,
                                 expected));
        else
            pass(name, $sformatf("DROPPED read %04h with a drop in the %s cycle", value, kind));
    endtask

    // A write frame with a drop in the cycle of its strobe
    task automatic write_with_drop(string name, int address, int data);
        fork
            spi_write(address, data);
            push_at("write", address, name);
        join
    endtask

    task automatic reset_host(int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
        clear_state();
        repeat (3) @(negedge clk);
    endtask

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------
    initial begin
        #2;
        reset_host(4);

        // Reset values
        expect_read("chip_id", REG_CHIP_ID, CHIP_ID);
        expect_dropped("reset");
        expect_status("reset");

        // Sixteen records fill the queue without a drop
        push(QUEUE_SIZE);
        expect_status("fill");
        expect_dropped("fill");

        // A push into the full queue is dropped, counted and sets OVERFLOW
        push(1);
        expect_status("drop");
        expect_dropped("drop");

        // OVERFLOW clears through FLAGS and the count stays. A drop in
        // the cycle of the clear keeps OVERFLOW set.
        spi_write(REG_FLAGS, 1);
        overflow = 1'b0;
        expect_read("flags_clear", REG_FLAGS, 0);
        expect_dropped("flags_clear");
        write_with_drop("clear_and_drop", REG_FLAGS, 1);
        expect_read("clear_and_drop", REG_FLAGS, 1);
        expect_dropped("clear_and_drop");

        // A drop with a pop in the same cycle counts, and the pop takes
        // the head. The push after it finds 15 records and is accepted.
        write_with_drop("drop_with_pop", REG_REC_POP, 0);
        expect_status("drop_with_pop");
        expect_dropped("drop_with_pop");
        push(1);
        expect_status("push_after_pop");
        expect_dropped("push_after_pop");

        // Drops on either side of the read's sample point
        read_with_drop("before_sample", "before_sample");
        read_with_drop("in_sample", "sample");
        expect_dropped("after_sample");

        // Writes to DROPPED change nothing, also in the cycle of a drop
        spi_write(REG_DROPPED, 16'hFFFF);
        expect_dropped("write");
        spi_write(REG_DROPPED, 16'h0000);
        expect_dropped("write");
        write_with_drop("write_and_drop", REG_DROPPED, 16'h0000);
        expect_dropped("write_and_drop");

        // Wrap from 255 to 0, with OVERFLOW still set by the drops
        spi_write(REG_FLAGS, 1);
        overflow = 1'b0;
        push(255 - drops);
        expect_dropped("count_255");
        push(1);
        expect_dropped("wrap");
        push(2);
        expect_dropped("after_wrap");
        expect_status("after_wrap");
        if (drops != 2)
            fail("after_wrap", $sformatf("the bench counts %0d drops modulo 256 here, the case is built for 2", drops));

        // Reset clears the count, which then counts again
        reset_host(4);
        expect_dropped("reset_again");
        expect_status("reset_again");
        push(QUEUE_SIZE + 1);
        expect_dropped("count_after_reset");
        expect_status("count_after_reset");

        $display("host queue: %0d cycles", cycle);
        if (errors == 0)
            $display("HOST QUEUE PASS");
        else
            $display("HOST QUEUE FAIL %0d errors", errors);
        $finish;
    end

endmodule
