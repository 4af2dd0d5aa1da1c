// ------------------------------------------------------------------
// atr_corr_peak.sv      Peak search and peak list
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
    input  logic [10*LANES-1:0]  candidate_lag,
    output logic                 aligning,
    input  logic [2:0]           select,
    output logic [3:0]           pk_count,
    output logic [10:0]          pk_lag,
    output logic [4:0]           pk_shift,
    output logic [15:0]          pk_mag,
    output logic [5:0]           pk_exp
);

    logic        peak_valid [8];
    logic [15:0] peak_magnitude [8];
    logic [9:0]  peak_lag [8];
    logic [4:0]  peak_shift [8];

    // ----------------------------------------------------------------
    // Exponent alignment
    // ----------------------------------------------------------------
    logic [5:0] exponent_list;
    logic [4:0] candidate_shift;
    logic [4:0] align_count;
    logic [5:0] raise;
    logic [5:0] lower;

    assign raise = exponent_current - exponent_list;
    assign lower = exponent_list - exponent_current;

    // The list is shifted one bit a cycle, and the sequencer holds the
    // stage until that is done. An empty list needs no shift.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent_list <= 6'd0;
            candidate_shift <= 5'd0;
            align_count <= 5'd0;
        end else if (clear) begin
            exponent_list <= 6'd0;
            candidate_shift <= 5'd0;
            align_count <= 5'd0;
        end else if (stage_start) begin
            if (exponent_current > exponent_list) begin
                exponent_list <= exponent_current;
                candidate_shift <= 5'd0;
                if (!peak_valid[0]) begin
                    align_count <= 5'd0;
                end else if (raise > 6'd16) begin
                    align_count <= 5'd16;
                end else begin
                    align_count <= raise[4:0];
                end
            end else begin
                candidate_shift <= (lower > 6'd16) ? 5'd16 : lower[4:0];
                align_count <= 5'd0;
            end
        end else if (align_count != 5'd0) begin
            align_count <= align_count - 5'd1;
        end
    end

    assign aligning = stage_start || (align_count != 5'd0);

    // ----------------------------------------------------------------
    // Candidates: value, then aligned magnitude
    // ----------------------------------------------------------------
    localparam int LAST = LANES - 1;

    logic [LANES-1:0] value_valid;
    logic [31:0]      value [LANES];
    logic [9:0]       value_lag [LANES];
    logic [LANES-1:0] held_back;
    logic             decide_799;
    logic [15:0]      magnitude_799;
    logic [15:0]      magnitude_800;
    logic [LANES-1:0] insert_valid;
    logic [15:0]      insert_magnitude [LANES];
    logic [9:0]       insert_lag [LANES];

    // Lags 799 and 800 reach only the last lane, and nothing follows lag
    // 800 there. Both are held back, and lag 799 takes the free slot after
    // lag 800 so that the comparison runs between registers.
    always_comb begin
        held_back = '0;
        held_back[LAST] = (value_lag[LAST] >= 10'd799);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value_valid <= '0;
            decide_799 <= 1'b0;
            insert_valid <= '0;
        end else begin
            value_valid <= candidate_valid;
            decide_799 <= value_valid[LAST] && (value_lag[LAST] == 10'd800);
            insert_valid <= value_valid & ~held_back;
            if (decide_799) begin
                insert_valid[LAST] <= (magnitude_799 > magnitude_800);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            value[lane] <= candidate_value[32*lane +: 32];
            value_lag[lane] <= candidate_lag[10*lane +: 10];
            insert_magnitude[lane] <= magnitude(value[lane]) >> candidate_shift;
            insert_lag[lane] <= value_lag[lane];
        end
        if (value_valid[LAST] && (value_lag[LAST] == 10'd799)) begin
            magnitude_799 <= magnitude(value[LAST]);
        end
        if (value_valid[LAST] && (value_lag[LAST] == 10'd800)) begin
            magnitude_800 <= magnitude(value[LAST]);
        end
        if (decide_799) begin
            insert_magnitude[LAST] <= magnitude_799 >> candidate_shift;
            insert_lag[LAST] <= 10'd799;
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

    assert property (@(posedge clk) disable iff (!rst_n) decide_799 |-> !value_valid[LAST]);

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
            chain_valid[0][i] = peak_valid[i];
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 8; i++) begin
                peak_valid[i] <= 1'b0;
                peak_magnitude[i] <= 16'd0;
                peak_lag[i] <= 10'd0;
                peak_shift[i] <= 5'd0;
            end
        end else if (clear) begin
            for (int i = 0; i < 8; i++) begin
                peak_valid[i] <= 1'b0;
                peak_magnitude[i] <= 16'd0;
                peak_lag[i] <= 10'd0;
                peak_shift[i] <= 5'd0;
            end
        end else if (align_count != 5'd0) begin
            for (int i = 0; i < 8; i++) begin
                peak_magnitude[i] <= peak_magnitude[i] >> 1;
            end
        end else begin
            for (int i = 0; i < 8; i++) begin
                peak_valid[i] <= chain_valid[LANES][i];
                peak_magnitude[i] <= chain_magnitude[LANES][i];
                peak_lag[i] <= chain_lag[LANES][i];
                peak_shift[i] <= chain_shift[LANES][i];
            end
        end
    end

    // ----------------------------------------------------------------
    // Output registers
    // ----------------------------------------------------------------
    logic [3:0] count;

    always_comb begin
        count = 4'd0;
        for (int i = 0; i < 8; i++) begin
            count = count + {3'd0, peak_valid[i]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pk_count <= 4'd0;
            pk_lag <= 11'd0;
            pk_shift <= 5'd0;
            pk_mag <= 16'd0;
            pk_exp <= 6'd0;
        end else begin
            pk_count <= count;
            pk_lag <= {1'b0, peak_lag[select]};
            pk_shift <= peak_shift[select];
            pk_mag <= peak_magnitude[select];
            pk_exp <= exponent_list;
        end
    end

endmodule
