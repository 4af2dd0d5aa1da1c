// ------------------------------------------------------------------
// atr_corr_peak.sv      Peak search, accepted and look-ahead lists
// ------------------------------------------------------------------
module atr_corr_peak #(
    parameter int LANES = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 clear,
    input  logic                 stage_start,
    input  logic [5:0]           exponent_current,
    input  logic [4:0]           shift_index,
    input  logic [LANES-1:0]     candidate_valid,
    input  logic [32*LANES-1:0]  candidate_value,
    input  logic [32*LANES-1:0]  candidate_upper,
    input  logic [10*LANES-1:0]  candidate_lag,
    output logic                 aligning,
    input  logic                 list,
    input  logic [2:0]           select,
    output logic [3:0]           pk_count,
    output logic [10:0]          pk_lag,
    output logic [4:0]           pk_shift,
    output logic [15:0]          pk_mag,
    output logic [5:0]           pk_exp
);

    // Valid entries form a prefix of each list, so a count stands for
    // their valid bits.
    logic [3:0]  peak_count;
    logic [15:0] peak_magnitude [8];
    logic [9:0]  peak_lag [8];
    logic [4:0]  peak_shift [8];

    // The look-ahead list keeps lag - 800, so that 10 bits cover lags 800
    // to 1,794.
    logic [2:0]  ahead_count;
    logic [15:0] ahead_magnitude [4];
    logic [9:0]  ahead_lag [4];
    logic [4:0]  ahead_shift [4];

    // ----------------------------------------------------------------
    // Exponent alignment
    // ----------------------------------------------------------------
    logic       cleared;
    logic       started;
    logic       higher;
    logic [5:0] raise;
    logic [5:0] lower;
    logic [5:0] exponent_list;
    logic [4:0] candidate_shift;
    logic [4:0] align_count;

    // pk_exp holds the list exponent of the cycle before. Only a clear or
    // a stage start changes the exponent, and never two cycles in a row,
    // so pk_exp is the exponent whenever it is compared.
    assign higher = exponent_current > pk_exp;
    assign raise  = exponent_current - pk_exp;
    assign lower  = pk_exp - exponent_current;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cleared <= 1'b0;
            started <= 1'b0;
        end else begin
            cleared <= clear;
            started <= stage_start && !clear;
        end
    end

    always_comb begin
        if (cleared) begin
            exponent_list = 6'd0;
        end else if (started && higher) begin
            exponent_list = exponent_current;
        end else begin
            exponent_list = pk_exp;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) (clear || stage_start) |=> !(clear || stage_start));

    // The candidates of a stage follow its alignment, and the exponents
    // stay until the next operation.
    assign candidate_shift = higher ? 5'd0 : ((lower > 6'd16) ? 5'd16 : lower[4:0]);

    // Both lists are shifted one bit a cycle, and the sequencer holds the
    // stage until that is done. Empty lists need no shift.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align_count <= 5'd0;
        end else if (clear) begin
            align_count <= 5'd0;
        end else if (stage_start) begin
            if (!higher || (peak_count == 4'd0 && ahead_count == 3'd0)) begin
                align_count <= 5'd0;
            end else if (raise > 6'd16) begin
                align_count <= 5'd16;
            end else begin
                align_count <= raise[4:0];
            end
        end else if (align_count != 5'd0) begin
            align_count <= align_count - 5'd1;
        end
    end

    assign aligning = stage_start || (align_count != 5'd0);

    // ----------------------------------------------------------------
    // Candidates: magnitude, then aligned magnitude
    // ----------------------------------------------------------------
    localparam int LAST = LANES - 1;

    logic [9:0]       lag [LANES];
    logic [15:0]      magnitude_lower [LANES];
    logic [15:0]      magnitude_upper [LANES];
    logic [15:0]      magnitude_ahead [LANES];
    logic [15:0]      accepted_raw [LANES];
    logic [15:0]      ahead_raw [LANES];
    logic [LANES-1:0] accepted;
    logic [LANES-1:0] ahead;
    logic [15:0]      magnitude_held;
    logic             held_wins;
    logic             at_800;
    logic             at_771;
    logic [LANES-1:0] insert_valid;
    logic [15:0]      insert_magnitude [LANES];
    logic [9:0]       insert_lag [LANES];
    logic [LANES-1:0] ahead_insert_valid;
    logic [15:0]      ahead_insert_magnitude [LANES];
    logic [9:0]       ahead_insert_lag [LANES];

    // Output A of butterfly L gives lag L and output B lag L + 1024. The
    // accepted list takes A below 800, the look-ahead list B below 771
    // and A from 800 on.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lag[lane] = candidate_lag[10*lane +: 10];
            magnitude_lower[lane] = magnitude(candidate_value[32*lane +: 32]);
            magnitude_upper[lane] = magnitude(candidate_upper[32*lane +: 32]);
            magnitude_ahead[lane] = (lag[lane] >= 10'd800) ? magnitude_lower[lane] : magnitude_upper[lane];
            accepted[lane] = candidate_valid[lane] && (lag[lane] < 10'd800);
            ahead[lane] = candidate_valid[lane] && ((lag[lane] < 10'd771) || (lag[lane] >= 10'd800));
        end
        accepted[LAST] = candidate_valid[LAST] && (lag[LAST] < 10'd799);
        ahead[LAST] = candidate_valid[LAST] && ((lag[LAST] < 10'd770) || (lag[LAST] >= 10'd800));
    end

    // Lags 799 and 800, and 1,794 and 1,795 (butterflies 770 and 771),
    // reach only the last lane. The first of each pair is held back in
    // one register for both lists and takes the slot of the second, which
    // its own list never takes, so that the comparison runs between a
    // register and the candidate of the same cycle. magnitude_ahead holds
    // the partner of both rules, output A at 800 and output B at 771.
    assign at_800    = candidate_valid[LAST] && (lag[LAST] == 10'd800);
    assign at_771    = candidate_valid[LAST] && (lag[LAST] == 10'd771);
    assign held_wins = magnitude_held > magnitude_ahead[LAST];

    always_ff @(posedge clk) begin
        if (candidate_valid[LAST] && (lag[LAST] == 10'd799)) begin
            magnitude_held <= magnitude_lower[LAST];
        end
        if (candidate_valid[LAST] && (lag[LAST] == 10'd770)) begin
            magnitude_held <= magnitude_upper[LAST];
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            accepted_raw[lane] = magnitude_lower[lane];
            ahead_raw[lane] = magnitude_ahead[lane];
        end
        if (at_800) begin
            accepted_raw[LAST] = magnitude_held;
        end
        if (at_771) begin
            ahead_raw[LAST] = magnitude_held;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            insert_valid <= '0;
            ahead_insert_valid <= '0;
        end else begin
            insert_valid <= accepted;
            ahead_insert_valid <= ahead;
            if (at_800) begin
                insert_valid[LAST] <= held_wins;
            end
            if (at_771) begin
                ahead_insert_valid[LAST] <= held_wins;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            insert_magnitude[lane] <= accepted_raw[lane] >> candidate_shift;
            ahead_insert_magnitude[lane] <= ahead_raw[lane] >> candidate_shift;
            insert_lag[lane] <= lag[lane];
        end
        if (at_800) begin
            insert_lag[LAST] <= 10'd799;
        end
    end

    // lag - 800 is L - 800 for output A and L + 224 for output B, the
    // same value modulo 1,024. The two held slots are told apart by
    // insert_lag alone: it holds 799 only in the slot of lag 800, when
    // this list takes lag 800, and in the slot of lag 799, when it takes
    // nothing. In the slot of butterfly 771 this list takes lag 1,794.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            ahead_insert_lag[lane] = insert_lag[lane] + 10'd224;
        end
        if (insert_lag[LAST] == 10'd799) begin
            ahead_insert_lag[LAST] = 10'd0;
        end
        if (insert_lag[LAST] == 10'd771) begin
            ahead_insert_lag[LAST] = 10'd994;
        end
    end

    function automatic logic [15:0] magnitude(input logic [31:0] sample);
        logic [15:0] part_re;
        logic [15:0] part_im;
        part_re = sample[31] ? 16'd0 - sample[31:16] : sample[31:16];
        part_im = sample[15] ? 16'd0 - sample[15:0] : sample[15:0];
        if (part_re > part_im) begin
            magnitude = part_re + (part_im >> 1);
        end else begin
            magnitude = part_im + (part_re >> 1);
        end
    endfunction

    logic [10:0] ahead_candidate_lag [LANES];
    logic        ahead_outside;

    always_comb begin
        ahead_outside = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            ahead_candidate_lag[lane] = (lag[lane] >= 10'd800) ? {1'b0, lag[lane]} : {1'b1, lag[lane]};
            ahead_outside = ahead_outside || (ahead[lane] && ((ahead_candidate_lag[lane] < 11'd800)
                                                              || (ahead_candidate_lag[lane] > 11'd1794)));
        end
    end

    // Every candidate that the mask admits to the look-ahead list lies at
    // lags 800 to 1,794. Lag 1,794 itself enters through the rule.
    assert property (@(posedge clk) disable iff (!rst_n) !ahead_outside);

    // ----------------------------------------------------------------
    // Insertion, one candidate after the other
    // ----------------------------------------------------------------
    logic        chain_valid [LANES+1][8];
    logic [15:0] chain_magnitude [LANES+1][8];
    logic [9:0]  chain_lag [LANES+1][8];
    logic [4:0]  chain_shift [LANES+1][8];
    logic [7:0]  beaten [LANES];
    logic [7:0]  kept [LANES];
    logic [7:0]  same_lag [LANES];
    logic        behind_same;

    // Equal magnitudes are ordered by the lower lag. A lag holds one entry,
    // which a new value replaces only if it is strictly stronger, and the
    // entries behind that lag stay put.
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            chain_valid[0][i] = (peak_count > 4'(i));
            chain_magnitude[0][i] = peak_magnitude[i];
            chain_lag[0][i] = peak_lag[i];
            chain_shift[0][i] = peak_shift[i];
        end
        for (int lane = 0; lane < LANES; lane++) begin
            behind_same = 1'b0;
            for (int i = 0; i < 8; i++) begin
                beaten[lane][i] = !chain_valid[lane][i]
                                  || ({insert_magnitude[lane], ~insert_lag[lane]}
                                      > {chain_magnitude[lane][i], ~chain_lag[lane][i]});
                same_lag[lane][i] = chain_valid[lane][i] && (chain_lag[lane][i] == insert_lag[lane]);
                kept[lane][i] = behind_same;
                behind_same = behind_same || same_lag[lane][i];
            end
            for (int i = 0; i < 8; i++) begin
                chain_valid[lane + 1][i] = chain_valid[lane][i];
                chain_magnitude[lane + 1][i] = chain_magnitude[lane][i];
                chain_lag[lane + 1][i] = chain_lag[lane][i];
                chain_shift[lane + 1][i] = chain_shift[lane][i];
                if (insert_valid[lane] && beaten[lane][i] && !kept[lane][i]) begin
                    if (i == 0 || !beaten[lane][(i + 7) % 8]) begin
                        chain_valid[lane + 1][i] = 1'b1;
                        chain_magnitude[lane + 1][i] = insert_magnitude[lane];
                        chain_lag[lane + 1][i] = insert_lag[lane];
                        chain_shift[lane + 1][i] = shift_index;
                    end else begin
                        chain_valid[lane + 1][i] = chain_valid[lane][(i + 7) % 8];
                        chain_magnitude[lane + 1][i] = chain_magnitude[lane][(i + 7) % 8];
                        chain_lag[lane + 1][i] = chain_lag[lane][(i + 7) % 8];
                        chain_shift[lane + 1][i] = chain_shift[lane][(i + 7) % 8];
                    end
                end
            end
        end
    end

    logic [3:0] chain_count;

    always_comb begin
        chain_count = 4'd0;
        for (int i = 0; i < 8; i++) begin
            if (chain_valid[LANES][i]) begin
                chain_count = 4'(i + 1);
            end
        end
    end

    // ----------------------------------------------------------------
    // Lag order of equal magnitudes
    // ----------------------------------------------------------------
    logic       sort_phase;
    logic [6:0] peak_unordered;
    logic [6:0] peak_swap;
    logic [9:0] sorted_lag [8];
    logic [4:0] sorted_shift [8];

    // The alignment can make neighbours equal with the higher lag first,
    // which the insertion above does not expect. In every cycle without a
    // candidate, the pairs from even and from odd entries are exchanged in
    // turn where they tie out of lag order. Eight such rounds sort eight
    // entries, and the first candidate of a shift operation reaches the
    // list eight cycles after the alignment ends.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sort_phase <= 1'b0;
        end else begin
            sort_phase <= !sort_phase;
        end
    end

    always_comb begin
        for (int i = 0; i < 7; i++) begin
            peak_unordered[i] = (peak_count > 4'(i + 1))
                                && (peak_magnitude[i] == peak_magnitude[i + 1])
                                && (peak_lag[i] > peak_lag[i + 1]);
            peak_swap[i] = peak_unordered[i] && (i[0] == sort_phase);
        end
        for (int i = 0; i < 8; i++) begin
            sorted_lag[i] = peak_lag[i];
            sorted_shift[i] = peak_shift[i];
            if (i < 7 && peak_swap[i % 7]) begin
                sorted_lag[i] = peak_lag[(i + 1) % 8];
                sorted_shift[i] = peak_shift[(i + 1) % 8];
            end
            if (i > 0 && peak_swap[(i + 6) % 7]) begin
                sorted_lag[i] = peak_lag[(i + 7) % 8];
                sorted_shift[i] = peak_shift[(i + 7) % 8];
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) (insert_valid != '0) |-> (peak_unordered == '0));

    // Eight rounds lie between the last shift and the first candidate.
    assert property (@(posedge clk) disable iff (!rst_n)
                     ((insert_valid != '0) || (ahead_insert_valid != '0))
                     |-> ($past(align_count, 1) != 5'd1) && ($past(align_count, 2) != 5'd1)
                         && ($past(align_count, 3) != 5'd1) && ($past(align_count, 4) != 5'd1)
                         && ($past(align_count, 5) != 5'd1) && ($past(align_count, 6) != 5'd1)
                         && ($past(align_count, 7) != 5'd1) && ($past(align_count, 8) != 5'd1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_count <= 4'd0;
            for (int i = 0; i < 8; i++) begin
                peak_magnitude[i] <= 16'd0;
                peak_lag[i] <= 10'd0;
                peak_shift[i] <= 5'd0;
            end
        end else if (clear) begin
            peak_count <= 4'd0;
            for (int i = 0; i < 8; i++) begin
                peak_magnitude[i] <= 16'd0;
                peak_lag[i] <= 10'd0;
                peak_shift[i] <= 5'd0;
            end
        end else if (align_count != 5'd0) begin
            for (int i = 0; i < 8; i++) begin
                peak_magnitude[i] <= peak_magnitude[i] >> 1;
            end
        end else if (insert_valid != '0) begin
            peak_count <= chain_count;
            for (int i = 0; i < 8; i++) begin
                peak_magnitude[i] <= chain_magnitude[LANES][i];
                peak_lag[i] <= chain_lag[LANES][i];
                peak_shift[i] <= chain_shift[LANES][i];
            end
        end else begin
            for (int i = 0; i < 8; i++) begin
                peak_lag[i] <= sorted_lag[i];
                peak_shift[i] <= sorted_shift[i];
            end
        end
    end

    // ----------------------------------------------------------------
    // Look-ahead insertion
    // ----------------------------------------------------------------
    logic        ahead_chain_valid [LANES+1][4];
    logic [15:0] ahead_chain_magnitude [LANES+1][4];
    logic [9:0]  ahead_chain_lag [LANES+1][4];
    logic [4:0]  ahead_chain_shift [LANES+1][4];
    logic [3:0]  ahead_beaten [LANES];
    logic [3:0]  ahead_kept [LANES];
    logic [3:0]  ahead_same_lag [LANES];
    logic        ahead_behind_same;

    // The order and the rule for one lag are those of the accepted list.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            ahead_chain_valid[0][i] = (ahead_count > 3'(i));
            ahead_chain_magnitude[0][i] = ahead_magnitude[i];
            ahead_chain_lag[0][i] = ahead_lag[i];
            ahead_chain_shift[0][i] = ahead_shift[i];
        end
        for (int lane = 0; lane < LANES; lane++) begin
            ahead_behind_same = 1'b0;
            for (int i = 0; i < 4; i++) begin
                ahead_beaten[lane][i] = !ahead_chain_valid[lane][i]
                                        || ({ahead_insert_magnitude[lane], ~ahead_insert_lag[lane]}
                                            > {ahead_chain_magnitude[lane][i], ~ahead_chain_lag[lane][i]});
                ahead_same_lag[lane][i] = ahead_chain_valid[lane][i]
                                          && (ahead_chain_lag[lane][i] == ahead_insert_lag[lane]);
                ahead_kept[lane][i] = ahead_behind_same;
                ahead_behind_same = ahead_behind_same || ahead_same_lag[lane][i];
            end
            for (int i = 0; i < 4; i++) begin
                ahead_chain_valid[lane + 1][i] = ahead_chain_valid[lane][i];
                ahead_chain_magnitude[lane + 1][i] = ahead_chain_magnitude[lane][i];
                ahead_chain_lag[lane + 1][i] = ahead_chain_lag[lane][i];
                ahead_chain_shift[lane + 1][i] = ahead_chain_shift[lane][i];
                if (ahead_insert_valid[lane] && ahead_beaten[lane][i] && !ahead_kept[lane][i]) begin
                    if (i == 0 || !ahead_beaten[lane][(i + 3) % 4]) begin
                        ahead_chain_valid[lane + 1][i] = 1'b1;
                        ahead_chain_magnitude[lane + 1][i] = ahead_insert_magnitude[lane];
                        ahead_chain_lag[lane + 1][i] = ahead_insert_lag[lane];
                        ahead_chain_shift[lane + 1][i] = shift_index;
                    end else begin
                        ahead_chain_valid[lane + 1][i] = ahead_chain_valid[lane][(i + 3) % 4];
                        ahead_chain_magnitude[lane + 1][i] = ahead_chain_magnitude[lane][(i + 3) % 4];
                        ahead_chain_lag[lane + 1][i] = ahead_chain_lag[lane][(i + 3) % 4];
                        ahead_chain_shift[lane + 1][i] = ahead_chain_shift[lane][(i + 3) % 4];
                    end
                end
            end
        end
    end

    logic [2:0] ahead_chain_count;

    always_comb begin
        ahead_chain_count = 3'd0;
        for (int i = 0; i < 4; i++) begin
            if (ahead_chain_valid[LANES][i]) begin
                ahead_chain_count = 3'(i + 1);
            end
        end
    end

    logic [2:0] ahead_unordered;
    logic [2:0] ahead_swap;
    logic [9:0] ahead_sorted_lag [4];
    logic [4:0] ahead_sorted_shift [4];

    // Four rounds sort the look-ahead list.
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            ahead_unordered[i] = (ahead_count > 3'(i + 1))
                                 && (ahead_magnitude[i] == ahead_magnitude[i + 1])
                                 && (ahead_lag[i] > ahead_lag[i + 1]);
            ahead_swap[i] = ahead_unordered[i] && (i[0] == sort_phase);
        end
        for (int i = 0; i < 4; i++) begin
            ahead_sorted_lag[i] = ahead_lag[i];
            ahead_sorted_shift[i] = ahead_shift[i];
            if (i < 3 && ahead_swap[i % 3]) begin
                ahead_sorted_lag[i] = ahead_lag[(i + 1) % 4];
                ahead_sorted_shift[i] = ahead_shift[(i + 1) % 4];
            end
            if (i > 0 && ahead_swap[(i + 2) % 3]) begin
                ahead_sorted_lag[i] = ahead_lag[(i + 3) % 4];
                ahead_sorted_shift[i] = ahead_shift[(i + 3) % 4];
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) (ahead_insert_valid != '0) |-> (ahead_unordered == '0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_count <= 3'd0;
            for (int i = 0; i < 4; i++) begin
                ahead_magnitude[i] <= 16'd0;
                ahead_lag[i] <= 10'd0;
                ahead_shift[i] <= 5'd0;
            end
        end else if (clear) begin
            ahead_count <= 3'd0;
            for (int i = 0; i < 4; i++) begin
                ahead_magnitude[i] <= 16'd0;
                ahead_lag[i] <= 10'd0;
                ahead_shift[i] <= 5'd0;
            end
        end else if (align_count != 5'd0) begin
            for (int i = 0; i < 4; i++) begin
                ahead_magnitude[i] <= ahead_magnitude[i] >> 1;
            end
        end else if (ahead_insert_valid != '0) begin
            ahead_count <= ahead_chain_count;
            for (int i = 0; i < 4; i++) begin
                ahead_magnitude[i] <= ahead_chain_magnitude[LANES][i];
                ahead_lag[i] <= ahead_chain_lag[LANES][i];
                ahead_shift[i] <= ahead_chain_shift[LANES][i];
            end
        end else begin
            for (int i = 0; i < 4; i++) begin
                ahead_lag[i] <= ahead_sorted_lag[i];
                ahead_shift[i] <= ahead_sorted_shift[i];
            end
        end
    end

    // ----------------------------------------------------------------
    // Output registers
    // ----------------------------------------------------------------
    logic        ahead_shown;
    logic [10:0] ahead_shown_lag;

    // Entries 4 to 7 of the look-ahead list do not exist.
    assign ahead_shown     = !select[2] && (ahead_count > {1'b0, select[1:0]});
    assign ahead_shown_lag = ahead_shown ? {1'b0, ahead_lag[select[1:0]]} + 11'd800 : 11'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pk_count <= 4'd0;
            pk_lag <= 11'd0;
            pk_shift <= 5'd0;
            pk_mag <= 16'd0;
            pk_exp <= 6'd0;
        end else if (!list) begin
            pk_count <= peak_count;
            pk_lag <= {1'b0, peak_lag[select]};
            pk_shift <= peak_shift[select];
            pk_mag <= peak_magnitude[select];
            pk_exp <= exponent_list;
        end else begin
            pk_count <= {1'b0, ahead_count};
            pk_lag <= ahead_shown_lag;
            pk_shift <= select[2] ? 5'd0 : ahead_shift[select[1:0]];
            pk_mag <= select[2] ? 16'd0 : ahead_magnitude[select[1:0]];
            pk_exp <= exponent_list;
        end
    end

endmodule
