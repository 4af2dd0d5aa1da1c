// ------------------------------------------------------------------
// atr_resbuf.sv      Residual buffer, staging store and port control
// ------------------------------------------------------------------
module atr_resbuf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,

    input  logic        fe0_valid,
    input  logic [31:0] fe0_sample,
    input  logic        fe1_valid,
    input  logic [31:0] fe1_sample,

    input  logic        acq_freeze,
    input  logic        acq_hydro,
    output logic        rb_accept,
    output logic        rb_idle,
    output logic [9:0]  rb_staged,

    input  logic        res_req,
    input  logic [9:0]  res_index,
    output logic        res_valid,
    output logic [63:0] res_data,

    input  logic        rake_rd,
    input  logic [9:0]  rake_word,
    input  logic        cancel_rd,
    input  logic        cancel_wr,
    input  logic [9:0]  cancel_word,
    input  logic [63:0] cancel_wdata,
    output logic [63:0] rb_rdata
);

    // ==============================================================
    // Pointer, freeze and clear
    // ==============================================================

    logic        clearing;
    logic [8:0]  clear_addr;
    logic [10:0] write_pointer;
    logic [9:0]  base_word;
    logic        freeze_seen;
    logic        moving;
    logic [9:0]  staged;
    logic        staging;
    logic        direct_write;
    logic        staged_write;

    // The move starts one cycle after the freeze ends, so freeze_seen
    // keeps a sample of that cycle in the staging store, behind the
    // others.
    assign staging      = acq_freeze | freeze_seen | moving;
    assign rb_accept    = fe0_valid & ~clearing & ~staged[9];
    assign direct_write = rb_accept & ~staging;
    assign staged_write = rb_accept & staging;
    assign rb_idle      = ~clearing & ~staging;
    assign rb_staged    = staged;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing   <= 1'b1;
            clear_addr <= 9'd0;
        end else if (clearing) begin
            clear_addr <= clear_addr + 9'd1;
            if (clear_addr == 9'd511) begin
                clearing <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 11'd0;
        end else if (rb_accept) begin
            write_pointer <= write_pointer + 11'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freeze_seen <= 1'b0;
            base_word   <= 10'd0;
        end else begin
            freeze_seen <= acq_freeze;
            if (acq_freeze && !freeze_seen) begin
                base_word <= write_pointer[10:1];
            end
        end
    end

    // ==============================================================
    // Staging and move
    // ==============================================================

    logic [9:0]  move_read;
    logic [8:0]  move_pair;
    logic        move_start;
    logic        move_busy;
    logic [2:0]  move_flight;
    logic [2:0]  move_parity;
    logic        move_even_back;
    logic        move_odd_back;
    logic        move_done;

    assign move_start     = moving & ~staged_write & (move_read != staged);
    assign move_even_back = move_flight[2] & ~move_parity[2];
    assign move_odd_back  = move_flight[2] & move_parity[2];
    assign move_busy      = |move_flight;
    assign move_done      = moving & ~rb_accept & ~move_busy & (move_read == staged) & ~staged[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            moving <= 1'b0;
        end else if (freeze_seen && !acq_freeze) begin
            moving <= 1'b1;
        end else if (move_done) begin
            moving <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged <= 10'd0;
        end else if (move_done) begin
            staged <= 10'd0;
        end else if (staged_write) begin
            staged <= staged + 10'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            move_read <= 10'd0;
            move_pair <= 9'd0;
        end else if (move_done) begin
            move_read <= 10'd0;
            move_pair <= 9'd0;
        end else begin
            if (move_start) begin
                move_read <= move_read + 10'd1;
            end
            if (move_odd_back) begin
                move_pair <= move_pair + 9'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            move_flight <= 3'd0;
            move_parity <= 3'd0;
        end else begin
            move_flight <= {move_flight[1:0], move_start};
            move_parity <= {move_parity[1:0], move_read[0]};
        end
    end

    // ==============================================================
    // Staging store u_pre1
    // ==============================================================

    logic        pre_cs;
    logic        pre_we;
    logic [8:0]  pre_addr;
    logic [63:0] pre_wdata;
    logic [63:0] pre_rdata;
    logic [63:0] pre_capture;
    logic        pre_wdata_clk;
    logic        pre_capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pre_cs   <= 1'b0;
            pre_we   <= 1'b0;
            pre_addr <= 9'd0;
        end else begin
            pre_cs <= staged_write | move_start;
            pre_we <= staged_write;
            if (staged_write) begin
                pre_addr <= staged[8:0];
            end else if (move_start) begin
                pre_addr <= move_read[8:0];
            end
        end
    end

    atr_clock_gate u_pre_wdata_gate (
        .clk       (clk),
        .enable    (staged_write),
        .scan_en   (scan_en),
        .gated_clk (pre_wdata_clk)
    );

    always_ff @(posedge pre_wdata_clk) begin
        pre_wdata <= {fe1_sample, fe0_sample};
    end

    atr_sram_1p512x64 u_pre1 (
        .clk       (clk),
        .test_mode (test_mode),
        .cs        (pre_cs),
        .we        (pre_we),
        .addr      (pre_addr),
        .wdata     (pre_wdata),
        .rdata     (pre_rdata)
    );

    atr_clock_gate u_pre_capture_gate (
        .clk       (clk),
        .enable    (move_flight[1]),
        .scan_en   (scan_en),
        .gated_clk (pre_capture_clk)
    );

    always_ff @(posedge pre_capture_clk) begin
        pre_capture <= pre_rdata;
    end

    // ==============================================================
    // Residual macro requests
    // ==============================================================

    logic        window_read;
    logic        word_read;
    logic        word_write;
    logic [9:0]  window_offset;
    logic [9:0]  window_word;
    logic [8:0]  res_addr;
    logic [3:0]  res_cs;
    logic        res_we;
    logic [3:0]  hydro_pair;

    assign window_read = res_req;
    assign word_read   = rake_rd | cancel_rd;
    assign word_write  = cancel_wr;

    always_comb begin
        if (move_odd_back) begin
            window_offset = {1'b0, move_pair};
        end else if (res_req) begin
            window_offset = {1'b0, res_index[9:1]};
        end else if (rake_rd) begin
            window_offset = rake_word;
        end else begin
            window_offset = cancel_word;
        end
    end

    assign window_word = base_word + window_offset;
    assign hydro_pair  = acq_hydro ? 4'b1100 : 4'b0011;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_addr <= 9'd0;
            res_cs   <= 4'd0;
            res_we   <= 1'b0;
        end else if (clearing) begin
            res_addr <= clear_addr;
            res_cs   <= 4'b1111;
            res_we   <= 1'b1;
        end else if (direct_write && write_pointer[0]) begin
            res_addr <= write_pointer[9:1];
            res_cs   <= write_pointer[10] ? 4'b1010 : 4'b0101;
            res_we   <= 1'b1;
        end else if (move_odd_back) begin
            res_addr <= window_word[8:0];
            res_cs   <= window_word[9] ? 4'b1010 : 4'b0101;
            res_we   <= 1'b1;
        end else if (window_read) begin
            res_addr <= window_word[8:0];
            res_cs   <= hydro_pair;
            res_we   <= 1'b0;
        end else if (word_read || word_write) begin
            res_addr <= window_word[8:0];
            res_cs   <= hydro_pair & (window_word[9] ? 4'b1010 : 4'b0101);
            res_we   <= word_write;
        end else begin
            res_cs   <= 4'd0;
            res_we   <= 1'b0;
        end
    end

    // ==============================================================
    // Residual write data
    // ==============================================================

    // The low and high halves load separately, so a word is assembled
    // from two samples before it is written, and the clear writes the
    // reset value of zero.
    logic        low_load;
    logic        high_load;
    logic        low_clk;
    logic        high_clk;
    logic [31:0] hydro0_low;
    logic [31:0] hydro0_high;
    logic [31:0] hydro1_low;
    logic [31:0] hydro1_high;

    assign low_load  = (direct_write & ~write_pointer[0]) | move_even_back | cancel_wr;
    assign high_load = (direct_write & write_pointer[0]) | move_odd_back | cancel_wr;

    atr_clock_gate u_low_gate (
        .clk       (clk),
        .enable    (low_load),
        .scan_en   (scan_en),
        .gated_clk (low_clk)
    );

    atr_clock_gate u_high_gate (
        .clk       (clk),
        .enable    (high_load),
        .scan_en   (scan_en),
        .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
            hydro0_low <= 32'd0;
            hydro1_low <= 32'd0;
        end else if (cancel_wr) begin
            hydro0_low <= cancel_wdata[31:0];
            hydro1_low <= cancel_wdata[31:0];
        end else if (moving) begin
            hydro0_low <= pre_capture[31:0];
            hydro1_low <= pre_capture[63:32];
        end else begin
            hydro0_low <= fe0_sample;
            hydro1_low <= fe1_sample;
        end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
            hydro0_high <= 32'd0;
            hydro1_high <= 32'd0;
        end else if (cancel_wr) begin
            hydro0_high <= cancel_wdata[63:32];
            hydro1_high <= cancel_wdata[63:32];
        end else if (moving) begin
            hydro0_high <= pre_capture[31:0];
            hydro1_high <= pre_capture[63:32];
        end else begin
            hydro0_high <= fe0_sample;
            hydro1_high <= fe1_sample;
        end
    end

    // ==============================================================
    // Residual macros and capture registers
    // ==============================================================

    logic [63:0] res_rdata [4];
    logic [63:0] res_capture [4];
    logic        capture_clk;
    logic [1:0]  read_flight;
    logic [2:0]  window_flight;
    logic [1:0]  upper_flight;
    logic [1:0]  odd_flight;
    logic        upper_hold;
    logic        odd_hold;

    atr_sram_1p512x64 u_res0 (
        .clk       (clk),
        .test_mode (test_mode),
        .cs        (res_cs[0]),
        .we        (res_we),
        .addr      (res_addr),
        .wdata     ({hydro0_high, hydro0_low}),
        .rdata     (res_rdata[0])
    );

    atr_sram_1p512x64 u_res1 (
        .clk       (clk),
        .test_mode (test_mode),
        .cs        (res_cs[1]),
        .we        (res_we),
        .addr      (res_addr),
        .wdata     ({hydro0_high, hydro0_low}),
        .rdata     (res_rdata[1])
    );

    atr_sram_1p512x64 u_res2 (
        .clk       (clk),
        .test_mode (test_mode),
        .cs        (res_cs[2]),
        .we        (res_we),
        .addr      (res_addr),
        .wdata     ({hydro1_high, hydro1_low}),
        .rdata     (res_rdata[2])
    );

    atr_sram_1p512x64 u_res3 (
        .clk       (clk),
        .test_mode (test_mode),
        .cs        (res_cs[3]),
        .we        (res_we),
        .addr      (res_addr),
        .wdata     ({hydro1_high, hydro1_low}),
        .rdata     (res_rdata[3])
    );

    // read pipeline: request, macro access, capture, use
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_flight   <= 2'd0;
            window_flight <= 3'd0;
            upper_flight  <= 2'd0;
            odd_flight    <= 2'd0;
        end else begin
            read_flight   <= {read_flight[0], window_read | word_read};
            window_flight <= {window_flight[1:0], window_read};
            upper_flight  <= {upper_flight[0], window_word[9]};
            odd_flight    <= {odd_flight[0], res_index[0]};
        end
    end

    atr_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_flight[1]),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        res_capture[0] <= res_rdata[0];
        res_capture[1] <= res_rdata[1];
        res_capture[2] <= res_rdata[2];
        res_capture[3] <= res_rdata[3];
    end

    // The selects hold with the capture registers, so read data stays
    // valid until the next read returns.
    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_hold <= 1'b0;
            odd_hold   <= 1'b0;
        end else begin
            upper_hold <= upper_flight[1];
            odd_hold   <= odd_flight[1];
        end
    end

    // ==============================================================
    // Read data to the users
    // ==============================================================

    logic [63:0] lower_word;
    logic [63:0] upper_word;
    logic [63:0] near_word;
    logic [63:0] far_word;

    assign lower_word = acq_hydro ? res_capture[2] : res_capture[0];
    assign upper_word = acq_hydro ? res_capture[3] : res_capture[1];
    assign near_word  = upper_hold ? upper_word : lower_word;
    assign far_word   = upper_hold ? lower_word : upper_word;

    assign rb_rdata  = near_word;
    assign res_valid = window_flight[2];
    assign res_data  = odd_hold ? {far_word[63:32], near_word[63:32]}
                                : {far_word[31:0], near_word[31:0]};

    // ==============================================================
    // Checks
    // ==============================================================

    // The front ends share the conversion frame, so their samples
    // arrive together and one pointer serves both hydrophones.
    assert property (@(posedge clk) disable iff (!rst_n) fe0_valid == fe1_valid);

    assert property (@(posedge clk) disable iff (!rst_n)
        $onehot0({clearing, direct_write & write_pointer[0], move_odd_back, window_read, rake_rd, cancel_rd, cancel_wr}));

endmodule
