// ------------------------------------------------------------------
// atr_corr_seq.sv      Operation and stage sequencer, block exponents
// ------------------------------------------------------------------
module atr_corr_seq #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [1:0]  start_op,
    input  logic [7:0]  start_doppler,
    input  logic [4:0]  start_shift,
    input  logic        write_event,
    input  logic [1:0]  write_mask,
    input  logic        hold,
    output logic        issue,
    output logic [2:0]  kind,
    output logic [3:0]  stage,
    output logic [10:0] read_count,
    output logic [10:0] write_count,
    output logic [1:0]  sigma,
    output logic [7:0]  doppler,
    output logic [4:0]  shift_index,
    output logic        clear_peaks,
    output logic        peak_stage_start,
    output logic [5:0]  exponent_current,
    output logic        ctl_busy,
    output logic        ctl_done,
    output logic [5:0]  ctl_exp
);

    localparam logic [1:0] OP_FORWARD  = 2'd0;
    localparam logic [1:0] OP_PREAMBLE = 2'd1;
    localparam logic [1:0] OP_SHIFT    = 2'd2;

    localparam logic [2:0] KIND_WINDOW = 3'd0;
    localparam logic [2:0] KIND_CODE   = 3'd1;
    localparam logic [2:0] KIND_DIF    = 3'd2;
    localparam logic [2:0] KIND_SPEC   = 3'd3;
    localparam logic [2:0] KIND_PRE    = 3'd4;
    localparam logic [2:0] KIND_PROD   = 3'd5;
    localparam logic [2:0] KIND_DIT    = 3'd6;
    localparam logic [2:0] KIND_PEAK   = 3'd7;

    localparam logic [1:0] STATE_IDLE   = 2'd0;
    localparam logic [1:0] STATE_RUN    = 2'd1;
    localparam logic [1:0] STATE_FINISH = 2'd2;

    localparam logic [11:0] PAIR_ISSUES = (LANES > 1) ? 12'd512 : 12'd1024;
    localparam logic [11:0] PROD_ISSUES = (LANES > 1) ? 12'd1024 : 12'd2048;
    localparam logic [11:0] PEAK_ISSUES = (LANES > 1) ? 12'd512 : 12'd1024;

    logic [1:0] state;
    logic [11:0] read_counter;
    logic [11:0] write_counter;
    logic [1:0] op;
    logic [1:0] finish_count;
    logic [4:0] exponent_op;
    logic [4:0] exponent_spectrum;
    logic [4:0] exponent_preamble;
    logic [1:0] mask;

    // ----------------------------------------------------------------
    // Stage kind and lengths
    // ----------------------------------------------------------------
    logic [11:0] read_total;
    logic [11:0] write_total;
    logic        last_stage;
    logic        stage_written;

    assign last_stage = (stage == 4'd10);

    always_comb begin
        if (stage == 4'd0) begin
            case (op)
                OP_FORWARD  : kind = KIND_WINDOW;
                OP_PREAMBLE : kind = KIND_CODE;
                default     : kind = KIND_PROD;
            endcase
        end else if (last_stage) begin
            case (op)
                OP_FORWARD  : kind = KIND_SPEC;
                OP_PREAMBLE : kind = KIND_PRE;
                default     : kind = KIND_PEAK;
            endcase
        end else begin
            kind = (op == OP_SHIFT) ? KIND_DIT : KIND_DIF;
        end
    end

    always_comb begin
        case (kind)
            KIND_DIF, KIND_DIT : read_total = PAIR_ISSUES;
            KIND_PROD          : read_total = PROD_ISSUES;
            KIND_PEAK          : read_total = PEAK_ISSUES;
            default            : read_total = 12'd1024;
        endcase
        write_total = (kind == KIND_PROD) ? 12'd1024 : read_total;
    end

    assign issue         = (state == STATE_RUN) && (read_counter != read_total) && !hold;
    assign stage_written = (state == STATE_RUN) && (write_counter == write_total);

    // Stage 0 always shifts by one bit. Later stages shift by two minus
    // the leading-zero count of the OR mask, and only its two top bits
    // decide that.
    logic [1:0] sigma_next;

    assign sigma_next = mask[1] ? 2'd2 : (mask[0] ? 2'd1 : 2'd0);

    // ----------------------------------------------------------------
    // Sequencer
    // ----------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            op <= OP_FORWARD;
            stage <= 4'd0;
            read_counter <= 12'd0;
            write_counter <= 12'd0;
            sigma <= 2'd1;
            mask <= 2'd0;
            exponent_op <= 5'd0;
            exponent_spectrum <= 5'd0;
            exponent_preamble <= 5'd0;
            doppler <= 8'd0;
            shift_index <= 5'd0;
            finish_count <= 2'd0;
            clear_peaks <= 1'b0;
            peak_stage_start <= 1'b0;
            ctl_busy <= 1'b0;
            ctl_done <= 1'b0;
            ctl_exp <= 6'd0;
        end else begin
            clear_peaks <= 1'b0;
            peak_stage_start <= 1'b0;
            ctl_done <= 1'b0;
            case (state)
                STATE_IDLE : begin
                    if (start && start_op != 2'd3) begin
                        state <= STATE_RUN;
                        op <= start_op;
                        stage <= 4'd0;
                        read_counter <= 12'd0;
                        write_counter <= 12'd0;
                        sigma <= 2'd1;
                        mask <= 2'd0;
                        exponent_op <= 5'd1;
                        doppler <= start_doppler;
                        shift_index <= start_shift;
                        clear_peaks <= (start_op == OP_FORWARD);
                        ctl_busy <= 1'b1;
                    end
                end
                STATE_RUN : begin
                    if (issue) begin
                        read_counter <= read_counter + 12'd1;
                    end
                    if (write_event) begin
                        write_counter <= write_counter + 12'd1;
                    end
                    mask <= mask | write_mask;
                    if (stage_written) begin
                        if (!last_stage) begin
                            stage <= stage + 4'd1;
                            read_counter <= 12'd0;
                            write_counter <= 12'd0;
                            sigma <= sigma_next;
                            mask <= 2'd0;
                            exponent_op <= exponent_op + {3'd0, sigma_next};
                            peak_stage_start <= (op == OP_SHIFT) && (stage == 4'd9);
                        end else begin
                            state <= STATE_FINISH;
                            finish_count <= 2'd2;
                        end
                    end
                end
                default : begin
                    if (finish_count != 2'd0) begin
                        finish_count <= finish_count - 2'd1;
                    end else begin
                        state <= STATE_IDLE;
                        ctl_busy <= 1'b0;
                        ctl_done <= 1'b1;
                        case (op)
                            OP_FORWARD : begin
                                exponent_spectrum <= exponent_op;
                                ctl_exp <= {1'b0, exponent_op};
                            end
                            OP_PREAMBLE : begin
                                exponent_preamble <= exponent_op;
                                ctl_exp <= {1'b0, exponent_op};
                            end
                            default : begin
                                ctl_exp <= exponent_current;
                            end
                        endcase
                    end
                end
            endcase
        end
    end

    assign exponent_current = {1'b0, exponent_spectrum} + {1'b0, exponent_preamble} + {1'b0, exponent_op};
    assign read_count       = read_counter[10:0];
    assign write_count      = write_counter[10:0];

endmodule
