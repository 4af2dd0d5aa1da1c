// ------------------------------------------------------------------
// atr_host_spi.sv      Oversampled SPI slave, mode 0
// ------------------------------------------------------------------
module atr_host_spi (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    output logic [6:0]  reg_addr,
    output logic        reg_write,
    output logic [15:0] reg_wdata,
    input  logic [15:0] reg_rdata
);

    logic        sck_sync;
    logic        cs_n_sync;
    logic        mosi_sync;
    logic        sck_last;
    logic        sck_rise;
    logic        sck_fall;
    logic        armed;
    logic        active;
    logic [3:0]  bit_count;
    logic        data_phase;
    logic        write_frame;
    logic [14:0] shift_in;
    logic        command_done;
    logic        word_done;
    logic        fetch;
    logic [15:0] shift_out;

    // ==============================================================
    // Synchronizers
    // ==============================================================

    // These run through reset, so a spi_cs_n that is high at the
    // release arms the interface at the first active edge.
    atr_sync2 #(
        .RESET_VALUE (1'b0)
    ) u_sck_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (spi_sck),
        .q     (sck_sync)
    );

    atr_sync2 #(
        .RESET_VALUE (1'b1)
    ) u_cs_n_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (spi_cs_n),
        .q     (cs_n_sync)
    );

    atr_sync2 #(
        .RESET_VALUE (1'b0)
    ) u_mosi_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (spi_mosi),
        .q     (mosi_sync)
    );

    // ==============================================================
    // Frame and bit counting
    // ==============================================================

    assign sck_rise     = sck_sync & ~sck_last;
    assign sck_fall     = ~sck_sync & sck_last;
    assign active       = armed & ~cs_n_sync;
    assign command_done = active & sck_rise & ~data_phase & (bit_count == 4'd7);
    assign word_done    = active & sck_rise & data_phase & (bit_count == 4'd15);

    assign reg_write = word_done & write_frame;
    assign reg_wdata = {shift_in, mosi_sync};

    // A frame cut by reset leaves spi_cs_n low, and the interface
    // stays disarmed until it rises.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sck_last <= 1'b0;
            armed    <= 1'b0;
        end else begin
            sck_last <= sck_sync;
            armed    <= armed | cs_n_sync;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count   <= 4'd0;
            data_phase  <= 1'b0;
            write_frame <= 1'b0;
            shift_in    <= '0;
            reg_addr    <= 7'd0;
        end else if (!active) begin
            bit_count  <= 4'd0;
            data_phase <= 1'b0;
        end else if (sck_rise) begin
            shift_in <= {shift_in[13:0], mosi_sync};
            if (command_done) begin
                write_frame <= shift_in[6];
                reg_addr    <= {shift_in[5:0], mosi_sync};
                data_phase  <= 1'b1;
                bit_count   <= 4'd0;
            end else if (word_done) begin
                reg_addr  <= reg_addr + 7'd1;
                bit_count <= 4'd0;
            end else begin
                bit_count <= bit_count + 4'd1;
            end
        end
    end

    // ==============================================================
    // Read data
    // ==============================================================

    // The word is fetched one cycle after its address is set, well
    // before the falling spi_sck edge that shows its first bit.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch     <= 1'b0;
            shift_out <= '0;
            spi_miso  <= 1'b0;
        end else begin
            fetch <= command_done | word_done;
            if (fetch) begin
                shift_out <= reg_rdata;
            end else if (active & data_phase & sck_fall) begin
                shift_out <= {shift_out[14:0], 1'b0};
            end
            if (!active) begin
                spi_miso <= 1'b0;
            end else if (data_phase & sck_fall) begin
                spi_miso <= shift_out[15];
            end
        end
    end

endmodule
