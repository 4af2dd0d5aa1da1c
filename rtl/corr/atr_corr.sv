// ------------------------------------------------------------------
// atr_corr.sv      Correlator partition
// ------------------------------------------------------------------
module atr_corr #(
    parameter int LANES = 1
) (
    input  logic         clk,
    // rst_n also disables the bank access assertions.
    /* verilator lint_off SYNCASYNCNET */
    input  logic         rst_n,
    /* verilator lint_on SYNCASYNCNET */
    // Scan ports serve the chains inserted after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out,
    output logic [3:0]   bank_rd_en,
    output logic [35:0]  bank_rd_addr,
    input  logic [127:0] bank_rd_data,
    output logic [3:0]   bank_wr_en,
    output logic [35:0]  bank_wr_addr,
    output logic [127:0] bank_wr_data,
    output logic         spec_cs,
    output logic         spec_we,
    output logic [9:0]   spec_addr,
    output logic [63:0]  spec_wdata,
    input  logic [63:0]  spec_rdata,
    output logic         pre_cs,
    output logic         pre_we,
    output logic [8:0]   pre_addr,
    output logic [63:0]  pre_wdata,
    input  logic [63:0]  pre_rdata,
    output logic         res_req,
    output logic [9:0]   res_index,
    input  logic         res_valid,
    input  logic [63:0]  res_data,
    input  logic         ctl_start,
    input  logic [1:0]   ctl_op,
    input  logic [7:0]   ctl_doppler,
    input  logic [4:0]   ctl_shift,
    input  logic [126:0] ctl_code,
    output logic         ctl_busy,
    output logic         ctl_done,
    output logic [5:0]   ctl_exp,
    input  logic         pk_list,
    input  logic [2:0]   pk_sel,
    output logic [3:0]   pk_count,
    output logic [10:0]  pk_lag,
    output logic [4:0]   pk_shift,
    output logic [15:0]  pk_mag,
    output logic [5:0]   pk_exp
);

    localparam logic [2:0] KIND_WINDOW = 3'd0;
    localparam logic [2:0] KIND_CODE   = 3'd1;
    localparam logic [2:0] KIND_DIF    = 3'd2;
    localparam logic [2:0] KIND_SPEC   = 3'd3;
    localparam logic [2:0] KIND_PRE    = 3'd4;
    localparam logic [2:0] KIND_PROD   = 3'd5;
    localparam logic [2:0] KIND_DIT    = 3'd6;
    localparam logic [2:0] KIND_PEAK   = 3'd7;

    localparam logic [1:0] MODE_DIF  = 2'd0;
    localparam logic [1:0] MODE_DIT  = 2'd1;
    localparam logic [1:0] MODE_PROD = 2'd2;

    localparam logic [1:0] ROTATE_NONE  = 2'd0;
    localparam logic [1:0] ROTATE_MINUS = 2'd1;
    localparam logic [1:0] ROTATE_PLUS  = 2'd2;

    localparam logic [1:0] PRE_LOW        = 2'd0;
    localparam logic [1:0] PRE_HIGH       = 2'd1;
    localparam logic [1:0] PRE_HIGH_UPPER = 2'd2;
    localparam logic [1:0] PRE_HIGH_LOWER = 2'd3;

    function automatic logic [1:0] bank_of(input logic [10:0] position);
        bank_of[0] = position[0] ^ position[2] ^ position[4] ^ position[6] ^ position[8] ^ position[10];
        bank_of[1] = position[1] ^ position[3] ^ position[5] ^ position[7] ^ position[9];
    endfunction

    assign scan_out = 4'd0;

    // ----------------------------------------------------------------
    // Input port registers
    // ----------------------------------------------------------------
    logic [127:0] bank_data_q;
    logic [63:0]  spec_data_q;
    logic [63:0]  pre_data_q;
    logic [63:0]  res_data_q;
    logic         res_valid_q;
    logic         start_q;
    logic [1:0]   op_q;
    logic [7:0]   doppler_q;
    logic [4:0]   shift_q;
    logic [126:0] code_q;
    logic         list_q;
    logic [2:0]   select_q;

    always_ff @(posedge clk) begin
        bank_data_q <= bank_rd_data;
        spec_data_q <= spec_rdata;
        pre_data_q  <= pre_rdata;
        res_data_q  <= res_data;
        code_q      <= ctl_code;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid_q <= 1'b0;
            start_q     <= 1'b0;
            op_q        <= 2'd0;
            doppler_q   <= 8'd0;
            shift_q     <= 5'd0;
            list_q      <= 1'b0;
            select_q    <= 3'd0;
        end else begin
            res_valid_q <= res_valid;
            // The sequencer is idle when it sees a start of the last
            // busy cycle, so that start is dropped here.
            start_q     <= ctl_start & ~ctl_busy;
            op_q        <= ctl_op;
            doppler_q   <= ctl_doppler;
            shift_q     <= ctl_shift;
            list_q      <= pk_list;
            select_q    <= pk_sel;
        end
    end

    // ----------------------------------------------------------------
    // Sequencer
    // ----------------------------------------------------------------
    logic        issue;
    logic [2:0]  kind;
    logic [3:0]  stage;
    logic [10:0] read_count;
    logic [10:0] write_count;
    logic [1:0]  sigma;
    logic [7:0]  doppler;
    logic [4:0]  shift_index;
    logic        clear_peaks;
    logic        peak_stage_start;
    logic [5:0]  exponent_current;
    logic        aligning;
    logic        write_event;
    logic [1:0]  write_mask;

    atr_corr_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (start_q),
        .start_op         (op_q),
        .start_doppler    (doppler_q),
        .start_shift      (shift_q),
        .write_event      (write_event),
        .write_mask       (write_mask),
        .hold             (aligning),
        .issue            (issue),
        .kind             (kind),
        .stage            (stage),
        .read_count       (read_count),
        .write_count      (write_count),
        .sigma            (sigma),
        .doppler          (doppler),
        .shift_index      (shift_index),
        .clear_peaks      (clear_peaks),
        .peak_stage_start (peak_stage_start),
        .exponent_current (exponent_current),
        .ctl_busy         (ctl_busy),
        .ctl_done         (ctl_done),
        .ctl_exp          (ctl_exp)
    );

    logic paired_kind;
    logic two_lane_kind;
    logic bank_read_kind;
    logic bank_write_kind;
    logic forward_kind;

    assign paired_kind     = (kind == KIND_DIF) || (kind == KIND_DIT);
    assign two_lane_kind   = paired_kind || (kind == KIND_PEAK);
    assign bank_read_kind  = paired_kind || (kind == KIND_SPEC) || (kind == KIND_PRE) || (kind == KIND_PEAK);
    assign bank_write_kind = (kind == KIND_WINDOW) || (kind == KIND_CODE) || (kind == KIND_DIF)
                             || (kind == KIND_PROD) || (kind == KIND_DIT);
    assign forward_kind    = (kind == KIND_WINDOW) || (kind == KIND_CODE) || (kind == KIND_DIF)
                             || (kind == KIND_SPEC) || (kind == KIND_PRE);

    // ----------------------------------------------------------------
    // Read side: positions of the issued butterflies
    // ----------------------------------------------------------------
    logic [LANES-1:0] read_active;
    logic [10:0]      read_a [LANES];
    logic [10:0]      read_b [LANES];
    logic [9:0]       read_exponent [LANES];
    logic [9:0]       read_bin [LANES];
    logic [9:0]       read_index;
    logic             read_lane;

    // One lane runs the two butterflies of a pair one after the other.
    assign read_index = (LANES == 1 && paired_kind) ? read_count[10:1] : read_count[9:0];
    assign read_lane  = (LANES == 1) && paired_kind && read_count[0];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_read
        atr_corr_position u_position (
            .kind       (kind),
            .stage      (stage),
            .index      (read_index),
            .lane       ((lane == 1) || read_lane),
            .position_a (read_a[lane]),
            .position_b (read_b[lane]),
            .exponent   (read_exponent[lane]),
            .bin        (read_bin[lane])
        );

        assign read_active[lane] = issue && ((lane == 0) || two_lane_kind);
    end

    // ----------------------------------------------------------------
    // Read address registers and read crossbar selects
    // ----------------------------------------------------------------
    logic [1:0]  issue_bank_a [LANES];
    logic [1:0]  issue_bank_b [LANES];
    logic [3:0]  read_enable;
    logic [35:0] read_address;

    always_comb begin
        read_enable = 4'd0;
        read_address = 36'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            issue_bank_a[lane] = bank_of(read_a[lane]);
            issue_bank_b[lane] = bank_of(read_b[lane]);
            if (read_active[lane] && bank_read_kind) begin
                // Each bank is decoded with a constant slice: two writes
                // through variable slices of one vector in one process
                // are read differently by some tools.
                for (int bank = 0; bank < 4; bank++) begin
                    if (issue_bank_a[lane] == bank) begin
                        read_enable[bank] = 1'b1;
                        read_address[9*bank +: 9] = read_a[lane][10:2];
                    end
                    if (issue_bank_b[lane] == bank) begin
                        read_enable[bank] = 1'b1;
                        read_address[9*bank +: 9] = read_b[lane][10:2];
                    end
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_rd_en <= 4'd0;
            bank_rd_addr <= 36'd0;
        end else begin
            bank_rd_en <= read_enable;
            bank_rd_addr <= read_address;
        end
    end

    // Issue stage to lane input: two cycles for banks and code, four for
    // the spectrum and preamble stations.
    logic [LANES-1:0] near_valid [3];
    logic [1:0]       near_bank_a [3][LANES];
    logic [1:0]       near_bank_b [3][LANES];
    logic [LANES-1:0] near_rotate [3];
    logic [8:0]       near_table [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int step = 0; step < 3; step++) begin
                near_valid[step] <= '0;
            end
        end else begin
            near_valid[0] <= (kind == KIND_CODE) ? {{(LANES-1){1'b0}}, issue} : (read_active & {LANES{bank_read_kind}});
            near_valid[1] <= near_valid[0];
            near_valid[2] <= near_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            near_bank_a[0][lane] <= issue_bank_a[lane];
            near_bank_b[0][lane] <= issue_bank_b[lane];
            near_rotate[0][lane] <= read_exponent[lane][9];
        end
        near_table[0] <= read_exponent[0][8:0];
        near_bank_a[1] <= near_bank_a[0];
        near_bank_b[1] <= near_bank_b[0];
        near_rotate[1] <= near_rotate[0];
        near_table[1] <= near_table[0];
        near_bank_a[2] <= near_bank_a[1];
        near_bank_b[2] <= near_bank_b[1];
        near_rotate[2] <= near_rotate[1];
    end

    // ----------------------------------------------------------------
    // Product stage: spectrum and preamble reads
    // ----------------------------------------------------------------
    logic [9:0]  product_bin;
    logic        product_half;
    logic [10:0] spectrum_bin;
    logic [8:0]  preamble_word;
    logic [1:0]  preamble_first;
    logic [1:0]  preamble_second;
    logic        product_issue;

    assign product_bin   = (LANES == 1) ? read_count[10:1] : read_count[9:0];
    assign product_half  = (LANES == 1) && read_count[0];
    assign spectrum_bin  = {1'b0, product_bin} + {{3{doppler[7]}}, doppler};
    assign product_issue = issue && (kind == KIND_PROD);

    always_comb begin
        if (product_bin == 10'd0) begin
            preamble_word = 9'd0;
            preamble_first = PRE_HIGH_UPPER;
            preamble_second = PRE_HIGH_LOWER;
        end else if (product_bin == 10'd512) begin
            preamble_word = 9'd0;
            preamble_first = PRE_LOW;
            preamble_second = PRE_LOW;
        end else if (!product_bin[9]) begin
            preamble_word = product_bin[8:0];
            preamble_first = PRE_LOW;
            preamble_second = PRE_HIGH;
        end else begin
            preamble_word = 9'd0 - product_bin[8:0];
            preamble_first = PRE_HIGH;
            preamble_second = PRE_LOW;
        end
    end

    logic       far_valid [5];
    logic       far_swap [5];
    logic       far_half [5];
    logic [1:0] far_first [5];
    logic [1:0] far_second [5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int step = 0; step < 5; step++) begin
                far_valid[step] <= 1'b0;
            end
        end else begin
            far_valid[0] <= product_issue;
            for (int step = 1; step < 5; step++) begin
                far_valid[step] <= far_valid[step - 1];
            end
        end
    end

    // One lane takes the halves of a bin in turn, so the half is folded
    // into the swap and the preamble operand here. far_second serves
    // lane 1 alone.
    always_ff @(posedge clk) begin
        far_swap[0] <= spectrum_bin[10] ^ product_half;
        far_half[0] <= product_half;
        far_first[0] <= product_half ? preamble_second : preamble_first;
        far_second[0] <= preamble_second;
        for (int step = 1; step < 5; step++) begin
            far_swap[step] <= far_swap[step - 1];
            far_half[step] <= far_half[step - 1];
            far_first[step] <= far_first[step - 1];
            far_second[step] <= far_second[step - 1];
        end
    end

    // ----------------------------------------------------------------
    // Twiddle table and code samples
    // ----------------------------------------------------------------
    logic [9:0]  window_count;
    logic [9:0]  window_next;
    logic [8:0]  table_angle;
    logic        table_mirror;
    logic [8:0]  table_index;
    logic [14:0] table_cosine;
    logic [14:0] table_sine;
    logic [14:0] twiddle_cosine;
    logic [14:0] twiddle_sine;
    logic        twiddle_rotate;

    // The window stream has no fixed latency, so its twiddle is looked up
    // one cycle ahead for the sample that may arrive next.
    assign window_next = window_count + {9'd0, res_valid_q};
    assign table_angle = (kind == KIND_WINDOW) ? window_next[8:0] : near_table[1];

    // The table holds one octant. Angles past it read the mirrored entry
    // with cosine and sine swapped.
    assign table_mirror = table_angle[8];
    assign table_index  = table_mirror ? 9'd0 - table_angle : table_angle;

    atr_corr_twiddle u_twiddle (
        .index  (table_index),
        .cosine (table_cosine),
        .sine   (table_sine)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= 10'd0;
        end else if (kind != KIND_WINDOW) begin
            window_count <= 10'd0;
        end else begin
            window_count <= window_next;
        end
    end

    logic [127:0] code_padded;
    logic [9:0]   code_bin;
    logic         code_present;
    logic         code_negative;

    // Lane 0 reads the code bin through its twiddle exponent, which
    // equals the bin in the code stage and in the idle and finish cycles
    // before it.
    assign code_padded = {1'b0, code_q};
    assign code_bin    = {near_rotate[1][0], near_table[1]};

    assert property (@(posedge clk) disable iff (!rst_n)
                     (kind == KIND_CODE) |-> $past(read_bin[0] == read_exponent[0], 3));

    always_ff @(posedge clk) begin
        twiddle_cosine <= table_mirror ? table_sine : table_cosine;
        twiddle_sine <= table_mirror ? table_cosine : table_sine;
        twiddle_rotate <= window_next[9];
        code_present <= (code_bin < 10'd254);
        code_negative <= !code_padded[code_bin[7:1]];
    end

    // ----------------------------------------------------------------
    // Lane inputs
    // ----------------------------------------------------------------
    logic [31:0] spectrum_low;
    logic [31:0] spectrum_high;
    logic [31:0] preamble_low;
    logic [31:0] preamble_high;
    logic [31:0] code_sample;

    assign spectrum_low  = spec_data_q[31:0];
    assign spectrum_high = spec_data_q[63:32];
    assign preamble_low  = pre_data_q[31:0];
    assign preamble_high = pre_data_q[63:32];
    assign code_sample   = !code_present ? 32'd0 : (code_negative ? 32'hC000_0000 : 32'h4000_0000);

    function automatic logic [31:0] preamble_operand(input logic [1:0] choice, input logic [31:0] low,
                                                     input logic [31:0] high);
        case (choice)
            PRE_LOW        : preamble_operand = low;
            PRE_HIGH       : preamble_operand = high;
            PRE_HIGH_UPPER : preamble_operand = {high[31:16], 16'd0};
            default        : preamble_operand = {high[15:0], 16'd0};
        endcase
    endfunction

    logic [LANES-1:0] lane_valid;
    logic [LANES-1:0] lane_emit;
    logic [1:0]       lane_mode;
    logic [LANES-1:0] lane_conj;
    logic [1:0]       lane_rotate [LANES];
    logic [31:0]      lane_a [LANES];
    logic [31:0]      lane_b [LANES];
    logic [15:0]      lane_wx [LANES];
    logic [15:0]      lane_wy [LANES];

    always_comb begin
        case (kind)
            KIND_PROD           : lane_mode = MODE_PROD;
            KIND_DIT, KIND_PEAK : lane_mode = MODE_DIT;
            default             : lane_mode = MODE_DIF;
        endcase
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_valid[lane] = 1'b0;
            lane_emit[lane] = 1'b1;
            lane_conj[lane] = forward_kind;
            lane_rotate[lane] = ROTATE_NONE;
            lane_a[lane] = bank_data_q[32*near_bank_a[2][lane] +: 32];
            lane_b[lane] = bank_data_q[32*near_bank_b[2][lane] +: 32];
            lane_wx[lane] = {1'b0, twiddle_cosine};
            lane_wy[lane] = {1'b0, twiddle_sine};
            if (near_rotate[2][lane]) begin
                lane_rotate[lane] = forward_kind ? ROTATE_MINUS : ROTATE_PLUS;
            end
            case (kind)
                KIND_WINDOW : begin
                    lane_valid[lane] = (lane == 0) && res_valid_q;
                    lane_a[lane] = res_data_q[31:0];
                    lane_b[lane] = res_data_q[63:32];
                    lane_rotate[lane] = twiddle_rotate ? ROTATE_MINUS : ROTATE_NONE;
                end
                KIND_CODE : begin
                    lane_valid[lane] = near_valid[2][lane];
                    lane_a[lane] = code_sample;
                    lane_b[lane] = 32'd0;
                end
                KIND_PROD : begin
                    if (LANES == 1) begin
                        lane_valid[lane] = far_valid[4];
                        lane_emit[lane] = far_half[4];
                        lane_b[lane] = far_swap[4] ? spectrum_high : spectrum_low;
                        lane_conj[lane] = far_half[4];
                        {lane_wx[lane], lane_wy[lane]} = preamble_operand(far_first[4], preamble_low, preamble_high);
                    end else begin
                        lane_valid[lane] = far_valid[4];
                        lane_emit[lane] = (lane == 0);
                        lane_b[lane] = (far_swap[4] ^ (lane == 1)) ? spectrum_high : spectrum_low;
                        lane_conj[lane] = (lane == 1);
                        {lane_wx[lane], lane_wy[lane]} = preamble_operand((lane == 1) ? far_second[4] : far_first[4],
                                                                          preamble_low, preamble_high);
                    end
                end
                default : begin
                    lane_valid[lane] = near_valid[2][lane];
                end
            endcase
        end
    end

    // ----------------------------------------------------------------
    // Butterfly lanes
    // ----------------------------------------------------------------
    logic [LANES-1:0] out_valid;
    logic [31:0]      out_a [LANES];
    logic [31:0]      out_b [LANES];
    logic [65:0]      partner [LANES];
    logic [65:0]      partner_held;

    always_ff @(posedge clk) begin
        partner_held <= partner[0];
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        atr_corr_lane #(
            .COMBINE       (lane == 0),
            .PARTNER_FIRST (LANES == 1)
        ) u_lane (
            .clk         (clk),
            .rst_n       (rst_n),
            .in_valid    (lane_valid[lane]),
            .in_emit     (lane_emit[lane]),
            .in_mode     (lane_mode),
            .in_sigma    (sigma),
            .in_conj     (lane_conj[lane]),
            .in_rotate   (lane_rotate[lane]),
            .in_a        (lane_a[lane]),
            .in_b        (lane_b[lane]),
            .in_wx       (lane_wx[lane]),
            .in_wy       (lane_wy[lane]),
            .partner_in  ((LANES == 1) ? partner_held : partner[(lane + 1) % LANES]),
            .partner_out (partner[lane]),
            .out_valid   (out_valid[lane]),
            .out_a       (out_a[lane]),
            .out_b       (out_b[lane])
        );
    end

    // ----------------------------------------------------------------
    // Write side: positions of the finished butterflies
    // ----------------------------------------------------------------
    logic [10:0] write_a [LANES];
    logic [10:0] write_b [LANES];
    logic [9:0]  write_bin [LANES];
    logic [9:0]  write_index;
    logic        write_lane;

    assign write_event = out_valid[0];
    assign write_index = (LANES == 1 && paired_kind) ? write_count[10:1] : write_count[9:0];
    assign write_lane  = (LANES == 1) && paired_kind && write_count[0];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_write
        logic [9:0] unused_exponent;

        atr_corr_position u_position (
            .kind       (kind),
            .stage      (stage),
            .index      (write_index),
            .lane       ((lane == 1) || write_lane),
            .position_a (write_a[lane]),
            .position_b (write_b[lane]),
            .exponent   (unused_exponent),
            .bin        (write_bin[lane])
        );
    end

    logic [3:0]   write_enable;
    logic [35:0]  write_address;
    logic [127:0] write_data;
    logic [1:0]   mask;
    logic [1:0]   write_bank_a [LANES];
    logic [1:0]   write_bank_b [LANES];

    always_comb begin
        write_enable = 4'd0;
        write_address = 36'd0;
        write_data = 128'd0;
        mask = 2'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            write_bank_a[lane] = bank_of(write_a[lane]);
            write_bank_b[lane] = bank_of(write_b[lane]);
            if (out_valid[lane] && bank_write_kind) begin
                // Constant slices per bank, as on the read side.
                for (int bank = 0; bank < 4; bank++) begin
                    if (write_bank_a[lane] == bank) begin
                        write_enable[bank] = 1'b1;
                        write_address[9*bank +: 9] = write_a[lane][10:2];
                        write_data[32*bank +: 32] = out_a[lane];
                    end
                    if (write_bank_b[lane] == bank) begin
                        write_enable[bank] = 1'b1;
                        write_address[9*bank +: 9] = write_b[lane][10:2];
                        write_data[32*bank +: 32] = out_b[lane];
                    end
                end
                // Only bits 14 and 13 of the OR mask can change the next shift.
                mask[1] = mask[1] | (out_a[lane][30] ^ out_a[lane][31]) | (out_a[lane][14] ^ out_a[lane][15])
                          | (out_b[lane][30] ^ out_b[lane][31]) | (out_b[lane][14] ^ out_b[lane][15]);
                mask[0] = mask[0] | (out_a[lane][29] ^ out_a[lane][31]) | (out_a[lane][13] ^ out_a[lane][15])
                          | (out_b[lane][29] ^ out_b[lane][31]) | (out_b[lane][13] ^ out_b[lane][15]);
            end
        end
    end

    assign write_mask = mask;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_wr_en <= 4'd0;
            bank_wr_addr <= 36'd0;
        end else begin
            bank_wr_en <= write_enable;
            bank_wr_addr <= write_address;
        end
    end

    always_ff @(posedge clk) begin
        bank_wr_data <= write_data;
    end

    // ----------------------------------------------------------------
    // Spectrum and preamble ports
    // ----------------------------------------------------------------
    logic        spectrum_write;
    logic        preamble_write;
    logic [31:0] held_a;
    logic [15:0] held_b_re;
    logic [31:0] conj_current;
    logic [31:0] conj_held;

    function automatic logic [31:0] conjugate(input logic [31:0] sample);
        conjugate = {sample[31:16], (sample[15:0] == 16'h8000) ? 16'h7FFF : 16'd0 - sample[15:0]};
    endfunction

    assign spectrum_write = out_valid[0] && (kind == KIND_SPEC);
    assign preamble_write = out_valid[0] && (kind == KIND_PRE) && write_count[0];
    assign conj_current   = conjugate(out_a[0]);
    assign conj_held      = conjugate(held_a);

    always_ff @(posedge clk) begin
        if (out_valid[0] && (kind == KIND_PRE) && !write_count[0]) begin
            held_a <= out_a[0];
            held_b_re <= out_b[0][31:16];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spec_cs <= 1'b0;
            spec_we <= 1'b0;
            spec_addr <= 10'd0;
            pre_cs <= 1'b0;
            pre_we <= 1'b0;
            pre_addr <= 9'd0;
            res_req <= 1'b0;
            res_index <= 10'd0;
        end else begin
            spec_cs <= product_issue || spectrum_write;
            spec_we <= spectrum_write;
            spec_addr <= spectrum_write ? write_bin[0] : spectrum_bin[9:0];
            pre_cs <= product_issue || preamble_write;
            pre_we <= preamble_write;
            pre_addr <= preamble_write ? write_count[9:1] : preamble_word;
            res_req <= issue && (kind == KIND_WINDOW);
            res_index <= read_count[9:0];
        end
    end

    always_ff @(posedge clk) begin
        spec_wdata <= {out_b[0], out_a[0]};
        if (write_count[9:1] == 9'd0) begin
            pre_wdata <= {held_a[31:16], held_b_re, conj_current};
        end else begin
            pre_wdata <= {conj_current, conj_held};
        end
    end

    // ----------------------------------------------------------------
    // Peak search
    // ----------------------------------------------------------------
    logic [LANES-1:0]    candidate_valid;
    logic [32*LANES-1:0] candidate_value;
    logic [32*LANES-1:0] candidate_upper;
    logic [10*LANES-1:0] candidate_lag;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            candidate_valid[lane] = out_valid[lane] && (kind == KIND_PEAK);
            candidate_value[32*lane +: 32] = out_a[lane];
            candidate_upper[32*lane +: 32] = out_b[lane];
            candidate_lag[10*lane +: 10] = write_bin[lane];
        end
    end

    atr_corr_peak #(
        .LANES (LANES)
    ) u_peak (
        .clk              (clk),
        .rst_n            (rst_n),
        .clear            (clear_peaks),
        .stage_start      (peak_stage_start),
        .exponent_current (exponent_current),
        .shift_index      (shift_index),
        .candidate_valid  (candidate_valid),
        .candidate_value  (candidate_value),
        .candidate_upper  (candidate_upper),
        .candidate_lag    (candidate_lag),
        .aligning         (aligning),
        .list             (list_q),
        .select           (select_q),
        .pk_count         (pk_count),
        .pk_lag           (pk_lag),
        .pk_shift         (pk_shift),
        .pk_mag           (pk_mag),
        .pk_exp           (pk_exp)
    );

    // ----------------------------------------------------------------
    // Bank access checks
    // ----------------------------------------------------------------
    logic [2*LANES-1:0] read_bank_one_hot [4];
    logic [2*LANES-1:0] write_bank_one_hot [4];
    logic               read_conflict;
    logic               write_conflict;
    logic               same_address;
    logic               shared_twiddle;

    always_comb begin
        read_conflict = 1'b0;
        write_conflict = 1'b0;
        same_address = 1'b0;
        for (int bank = 0; bank < 4; bank++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                read_bank_one_hot[bank][2*lane] = read_active[lane] && (issue_bank_a[lane] == bank[1:0]);
                read_bank_one_hot[bank][2*lane+1] = read_active[lane] && (issue_bank_b[lane] == bank[1:0]);
                write_bank_one_hot[bank][2*lane] = out_valid[lane] && (write_bank_a[lane] == bank[1:0]);
                write_bank_one_hot[bank][2*lane+1] = out_valid[lane] && (write_bank_b[lane] == bank[1:0]);
            end
            read_conflict = read_conflict || (bank_read_kind && ((read_bank_one_hot[bank] & (read_bank_one_hot[bank] - 1'b1)) != '0));
            write_conflict = write_conflict || (bank_write_kind && ((write_bank_one_hot[bank] & (write_bank_one_hot[bank] - 1'b1)) != '0));
            same_address = same_address || (bank_rd_en[bank] && bank_wr_en[bank]
                                             && (bank_rd_addr[9*bank +: 9] == bank_wr_addr[9*bank +: 9]));
        end
        shared_twiddle = (LANES == 1) || !read_active[LANES-1]
                         || (read_exponent[LANES-1][8:0] == read_exponent[0][8:0]);
    end

    // Every read or write of one cycle reaches its own bank, no cycle reads
    // and writes one address of a bank, and both lanes share one twiddle.
    assert property (@(posedge clk) disable iff (!rst_n) !read_conflict);
    assert property (@(posedge clk) disable iff (!rst_n) !write_conflict);
    assert property (@(posedge clk) disable iff (!rst_n) !same_address);
    assert property (@(posedge clk) disable iff (!rst_n) shared_twiddle);

endmodule
