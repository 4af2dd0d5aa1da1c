// ------------------------------------------------------------------
// atr_host.sv      Host registers, shadow settings, records and PPS
// ------------------------------------------------------------------
module atr_host (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         spi_sck,
    input  logic         spi_cs_n,
    input  logic         spi_mosi,
    output logic         spi_miso,
    input  logic         pps,
    output logic         irq,

    output logic         cfg_run,
    output logic         cfg_capture,
    output logic [7:0]   cfg_conv_period,
    output logic [15:0]  cfg_threshold,
    output logic [5:0]   cfg_thresh_exp,
    output logic [5:0]   cfg_shifts,
    output logic [3:0]   cfg_passes,
    output logic [126:0] cfg_pre_code,
    output logic [30:0]  cfg_data_code,
    output logic         cfg_code_changed,
    input  logic [4:0]   acq_dop_index,
    output logic [7:0]   cfg_doppler,

    output logic [15:0]  pps_seconds,
    output logic [26:0]  pps_cycles,
    output logic [26:0]  pps_last_len,

    input  logic         win_close,
    input  logic         rec_push,
    input  logic [133:0] rec_data,
    input  logic         acq_busy,
    input  logic         acq_pre_ready,
    input  logic         ahead_done,
    input  logic [1:0]   lookahead_saturated
);

    localparam logic [15:0]  CHIP_ID          = 16'hDA75;
    localparam logic [127:0] PRE_CODE_RESET   = 128'h0106_1479_1675_3E87_126D_6F63_4BB9_957F;
    localparam logic [31:0]  DATA_CODE_RESET  = 32'h0DD4_259F;
    localparam logic [15:0]  THRESHOLD_RESET  = 16'h0100;
    localparam logic [5:0]   SHIFTS_RESET     = 6'd32;
    localparam logic [3:0]   PASSES_RESET     = 4'd4;
    localparam logic [7:0]   PERIOD_RESET     = 8'd250;

    localparam logic [6:0] ADDR_CHIP_ID     = 7'h00;
    localparam logic [6:0] ADDR_CTRL        = 7'h01;
    localparam logic [6:0] ADDR_STATUS      = 7'h02;
    localparam logic [6:0] ADDR_FLAGS       = 7'h03;
    localparam logic [6:0] ADDR_CONV_PERIOD = 7'h04;
    localparam logic [6:0] ADDR_THRESHOLD   = 7'h05;
    localparam logic [6:0] ADDR_SHIFTS      = 7'h06;
    localparam logic [6:0] ADDR_PASSES      = 7'h07;
    localparam logic [6:0] ADDR_COMMIT      = 7'h08;
    localparam logic [6:0] ADDR_THRESH_EXP  = 7'h09;
    localparam logic [6:0] ADDR_PPS_SECONDS = 7'h0A;
    localparam logic [6:0] ADDR_PPS_LEN_HI  = 7'h0B;
    localparam logic [6:0] ADDR_PPS_LEN_LO  = 7'h0C;
    localparam logic [6:0] ADDR_LOOKAHEAD   = 7'h0D;
    localparam logic [6:0] ADDR_DROPPED     = 7'h0E;
    localparam logic [6:0] ADDR_REC_POP     = 7'h4B;

    logic [6:0]  reg_addr;
    logic        reg_write;
    logic [15:0] reg_wdata;
    logic [15:0] reg_rdata;
    logic        cfg_pps_fall;

    // ==============================================================
    // SPI slave and time base
    // ==============================================================

    atr_host_spi u_spi (
        .clk       (clk),
        .rst_n     (rst_n),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .reg_addr  (reg_addr),
        .reg_write (reg_write),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata)
    );

    atr_host_pps u_pps (
        .clk          (clk),
        .rst_n        (rst_n),
        .pps          (pps),
        .pps_fall     (cfg_pps_fall),
        .pps_seconds  (pps_seconds),
        .pps_cycles   (pps_cycles),
        .pps_last_len (pps_last_len)
    );

    // ==============================================================
    // Direct registers
    // ==============================================================

    logic irq_enable;
    logic commit_pending;
    logic overflow;
    logic load;

    assign load = win_close & commit_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_run         <= 1'b0;
            cfg_capture     <= 1'b0;
            irq_enable      <= 1'b0;
            cfg_pps_fall    <= 1'b0;
            cfg_conv_period <= PERIOD_RESET;
        end else if (reg_write) begin
            if (reg_addr == ADDR_CTRL) begin
                cfg_run      <= reg_wdata[0];
                cfg_capture  <= reg_wdata[1];
                irq_enable   <= reg_wdata[2];
                cfg_pps_fall <= reg_wdata[3];
            end
            if (reg_addr == ADDR_CONV_PERIOD) begin
                cfg_conv_period <= reg_wdata[7:0];
            end
        end
    end

    // A COMMIT write in the cycle of a load wins over the clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
        end else if (reg_write && (reg_addr == ADDR_COMMIT)) begin
            commit_pending <= reg_wdata[0];
        end else if (load) begin
            commit_pending <= 1'b0;
        end
    end

    // ==============================================================
    // Shadow settings
    // ==============================================================

    logic [15:0]  threshold_shadow;
    logic [5:0]   thresh_exp_shadow;
    logic [5:0]   shifts_shadow;
    logic [3:0]   passes_shadow;
    logic [126:0] pre_shadow;
    logic [30:0]  data_shadow;
    logic [7:0]   doppler_shadow [32];
    logic         pre_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_shadow  <= THRESHOLD_RESET;
            thresh_exp_shadow <= 6'd0;
            shifts_shadow     <= SHIFTS_RESET;
            passes_shadow     <= PASSES_RESET;
        end else if (reg_write) begin
            if (reg_addr == ADDR_THRESHOLD) begin
                threshold_shadow <= reg_wdata;
            end
            if (reg_addr == ADDR_THRESH_EXP) begin
                thresh_exp_shadow <= reg_wdata[5:0];
            end
            if (reg_addr == ADDR_SHIFTS) begin
                shifts_shadow <= reg_wdata[5:0];
            end
            if (reg_addr == ADDR_PASSES) begin
                passes_shadow <= reg_wdata[3:0];
            end
        end
    end

    // Preamble code, eight words at 0x10
    for (genvar word = 0; word < 8; word++) begin : g_pre
        localparam int BITS = (word == 7) ? 15 : 16;
        logic            word_clk;
        logic [BITS-1:0] value;

        atr_clock_gate u_gate (
            .clk       (clk),
            .enable    (reg_write && (reg_addr == 7'h10 + 7'(word))),
            .scan_en   (scan_en),
            .gated_clk (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= PRE_CODE_RESET[16*word +: BITS];
            end else begin
                value <= reg_wdata[BITS-1:0];
            end
        end

        assign pre_shadow[16*word +: BITS] = value;
    end

    // Data code, two words at 0x18
    for (genvar word = 0; word < 2; word++) begin : g_data
        localparam int BITS = (word == 1) ? 15 : 16;
        logic            word_clk;
        logic [BITS-1:0] value;

        atr_clock_gate u_gate (
            .clk       (clk),
            .enable    (reg_write && (reg_addr == 7'h18 + 7'(word))),
            .scan_en   (scan_en),
            .gated_clk (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= DATA_CODE_RESET[16*word +: BITS];
            end else begin
                value <= reg_wdata[BITS-1:0];
            end
        end

        assign data_shadow[16*word +: BITS] = value;
    end

    // Doppler table, 32 entries at 0x20. Entry k is stored XOR its
    // reset value k - 16, so every flop resets to 0, because the kit
    // has no flop that resets to 1. The XOR is undone after each read
    // multiplexer.
    for (genvar entry = 0; entry < 32; entry++) begin : g_doppler
        logic       entry_clk;
        logic [7:0] value;

        atr_clock_gate u_gate (
            .clk       (clk),
            .enable    (reg_write && (reg_addr == 7'h20 + 7'(entry))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= reg_wdata[7:0] ^ doppler_reset(5'(entry));
            end
        end

        assign doppler_shadow[entry] = value;
    end

    // A code write in the cycle of a load makes the next load count
    // as a change.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pre_written <= 1'b0;
        end else if (reg_write && (reg_addr[6:3] == 4'h2)) begin
            pre_written <= 1'b1;
        end else if (load) begin
            pre_written <= 1'b0;
        end
    end

    // ==============================================================
    // Active settings
    // ==============================================================

    logic [7:0] doppler_active [32];
    logic       active_clk;

    atr_clock_gate u_active_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_threshold  <= THRESHOLD_RESET;
            cfg_thresh_exp <= 6'd0;
            cfg_shifts     <= SHIFTS_RESET;
            cfg_passes     <= PASSES_RESET;
            cfg_pre_code   <= PRE_CODE_RESET[126:0];
            cfg_data_code  <= DATA_CODE_RESET[30:0];
            for (int entry = 0; entry < 32; entry++) begin
                doppler_active[entry] <= '0;
            end
        end else begin
            cfg_threshold  <= threshold_shadow;
            cfg_thresh_exp <= thresh_exp_shadow;
            cfg_shifts     <= limit(shifts_shadow, 6'd32);
            cfg_passes     <= 4'(limit({2'b00, passes_shadow}, 6'd4));
            cfg_pre_code   <= pre_shadow;
            cfg_data_code  <= data_shadow;
            doppler_active <= doppler_shadow;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_code_changed <= 1'b0;
        end else begin
            cfg_code_changed <= load & pre_written;
        end
    end

    assign cfg_doppler = doppler_active[acq_dop_index] ^ doppler_reset(acq_dop_index);

    // ==============================================================
    // Record queue, OVERFLOW and IRQ
    // ==============================================================

    logic [133:0] head;
    logic         head_valid;
    logic [4:0]   record_count;
    logic         dropped;
    logic         pop;

    assign pop = reg_write && (reg_addr == ADDR_REC_POP);

    atr_host_queue #(
        .WIDTH (134)
    ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (rec_push),
        .push_data  (rec_data),
        .pop        (pop),
        .head       (head),
        .head_valid (head_valid),
        .count      (record_count),
        .dropped    (dropped)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow <= 1'b0;
        end else if (dropped) begin
            overflow <= 1'b1;
        end else if (reg_write && (reg_addr == ADDR_FLAGS) && reg_wdata[0]) begin
            overflow <= 1'b0;
        end
    end

    // Dropped records, modulo 256, with no clear and no saturation
    logic [7:0] dropped_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= 8'd0;
        end else if (dropped) begin
            dropped_count <= dropped_count + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_enable & ((record_count != 5'd0) | overflow);
        end
    end

    // ==============================================================
    // Look-ahead counts
    // ==============================================================

    logic [7:0] ahead_count;
    logic [7:0] saturated_count;
    logic [8:0] saturated_sum;

    assign saturated_sum = {1'b0, saturated_count} + {7'd0, lookahead_saturated};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_count     <= 8'd0;
            saturated_count <= 8'd0;
        end else begin
            if (ahead_done) begin
                ahead_count <= ahead_count + 8'd1;
            end
            saturated_count <= saturated_sum[8] ? 8'hFF : saturated_sum[7:0];
        end
    end

    // ==============================================================
    // Read data
    // ==============================================================

    logic [15:0] record_word;
    logic [15:0] code_word;
    logic [7:0]  revision;

    // The low byte of CHIP_ID comes from tie cells, the high byte is
    // ordinary logic.
    atr_revision #(
        .VALUE (CHIP_ID[7:0])
    ) u_revision (
        .revision (revision)
    );

    always_comb begin
        case (reg_addr[3:0])
            4'h0:    record_word = head[133:118];
            4'h1:    record_word = {head[117], 7'd0, head[116:109]};
            4'h2:    record_word = head[108:93];
            4'h3:    record_word = {5'd0, head[92:82]};
            4'h4:    record_word = head[81:66];
            4'h5:    record_word = {5'd0, head[65:55]};
            4'h6:    record_word = {5'd0, head[54:44]};
            4'h7:    record_word = {5'd0, head[43:33]};
            4'h8:    record_word = {5'd0, head[32:22]};
            4'h9:    record_word = head[21:6];
            4'hA:    record_word = {10'd0, head[5:0]};
            default: record_word = 16'd0;
        endcase
    end

    always_comb begin
        case (reg_addr[3:0])
            4'h0:    code_word = pre_shadow[15:0];
            4'h1:    code_word = pre_shadow[31:16];
            4'h2:    code_word = pre_shadow[47:32];
            4'h3:    code_word = pre_shadow[63:48];
            4'h4:    code_word = pre_shadow[79:64];
            4'h5:    code_word = pre_shadow[95:80];
            4'h6:    code_word = pre_shadow[111:96];
            4'h7:    code_word = {1'b0, pre_shadow[126:112]};
            4'h8:    code_word = data_shadow[15:0];
            4'h9:    code_word = {1'b0, data_shadow[30:16]};
            default: code_word = 16'd0;
        endcase
    end

    always_comb begin
        reg_rdata = 16'd0;
        case (reg_addr[6:4])
            3'h0: begin
                case (reg_addr[3:0])
                    ADDR_CHIP_ID[3:0]:     reg_rdata = {CHIP_ID[15:8], revision};
                    ADDR_CTRL[3:0]:        reg_rdata = {12'd0, cfg_pps_fall, irq_enable, cfg_capture, cfg_run};
                    ADDR_STATUS[3:0]:      reg_rdata = {2'd0, overflow, record_count, 5'd0, commit_pending, acq_pre_ready, acq_busy};
                    ADDR_FLAGS[3:0]:       reg_rdata = {15'd0, overflow};
                    ADDR_CONV_PERIOD[3:0]: reg_rdata = {8'd0, cfg_conv_period};
                    ADDR_THRESHOLD[3:0]:   reg_rdata = threshold_shadow;
                    ADDR_SHIFTS[3:0]:      reg_rdata = {10'd0, shifts_shadow};
                    ADDR_PASSES[3:0]:      reg_rdata = {12'd0, passes_shadow};
                    ADDR_COMMIT[3:0]:      reg_rdata = {15'd0, commit_pending};
                    ADDR_THRESH_EXP[3:0]:  reg_rdata = {10'd0, thresh_exp_shadow};
                    ADDR_PPS_SECONDS[3:0]: reg_rdata = pps_seconds;
                    ADDR_PPS_LEN_HI[3:0]:  reg_rdata = {5'd0, pps_last_len[26:16]};
                    ADDR_PPS_LEN_LO[3:0]:  reg_rdata = pps_last_len[15:0];
                    ADDR_LOOKAHEAD[3:0]:   reg_rdata = {ahead_count, saturated_count};
                    ADDR_DROPPED[3:0]:     reg_rdata = {8'd0, dropped_count};
                    default:               reg_rdata = 16'd0;
                endcase
            end
            3'h1:    reg_rdata = code_word;
            3'h2:    reg_rdata = {8'd0, doppler_shadow[reg_addr[4:0]] ^ doppler_reset(reg_addr[4:0])};
            3'h3:    reg_rdata = {8'd0, doppler_shadow[reg_addr[4:0]] ^ doppler_reset(reg_addr[4:0])};
            3'h4:    reg_rdata = head_valid ? record_word : 16'd0;
            default: reg_rdata = 16'd0;
        endcase
    end

    // Reset value of Doppler entry k
    function automatic logic [7:0] doppler_reset(input logic [4:0] entry);
        doppler_reset = {3'd0, entry} - 8'd16;
    endfunction

    // Active SHIFTS and PASSES: 0 acts as 1, above the top as the top
    function automatic logic [5:0] limit(input logic [5:0] value, input logic [5:0] top);
        if (value == 6'd0) begin
            limit = 6'd1;
        end else if (value > top) begin
            limit = top;
        end else begin
            limit = value;
        end
    endfunction

endmodule
