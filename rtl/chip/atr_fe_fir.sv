// ------------------------------------------------------------------
// atr_fe_fir.sv      Serial five-tap FIR shared by I and Q
// ------------------------------------------------------------------
module atr_fe_fir (
    input  logic        comb_clk,
    input  logic        ring_i_clk,
    input  logic        ring_q_clk,
    input  logic        acc_clk,
    input  logic        rst_n,

    input  logic        y_bit_i,
    input  logic        y_bit_q,
    input  logic        insert,
    input  logic        path_q,
    input  logic [2:0]  tap,
    input  logic [3:0]  coef_bit,
    input  logic        tap_valid,

    input  logic        capture_step,
    input  logic [16:0] source,
    input  logic        source_negate,
    input  logic        source_zero,

    output logic [15:0] result
);

    localparam int ACC_WIDTH = 28;

    logic [15:0]          z_i;
    logic [15:0]          z_q;
    logic [15:0]          ring_i [5];
    logic [15:0]          ring_q [5];
    logic [ACC_WIDTH-1:0] acc;

    // ==============================================================
    // CIC outputs
    // ==============================================================

    // The registers shift for all 31 bits of a decimating pass and so
    // end holding y[30:15].
    always_ff @(posedge comb_clk or negedge rst_n) begin
        if (!rst_n) begin
            z_i <= '0;
            z_q <= '0;
        end else begin
            z_i <= {y_bit_i, z_i[15:1]};
            z_q <= {y_bit_q, z_q[15:1]};
        end
    end

    // ==============================================================
    // Delay rings
    // ==============================================================

    // An insert shifts the new sample in. Each multiply step rotates
    // the ring in use, so the word to multiply is always word 4.
    always_ff @(posedge ring_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int word = 0; word < 5; word++) begin
                ring_i[word] <= '0;
            end
        end else begin
            ring_i[0] <= insert ? z_i : ring_i[4];
            for (int word = 1; word < 5; word++) begin
                ring_i[word] <= ring_i[word-1];
            end
        end
    end

    always_ff @(posedge ring_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int word = 0; word < 5; word++) begin
                ring_q[word] <= '0;
            end
        end else begin
            ring_q[0] <= insert ? z_q : ring_q[4];
            for (int word = 1; word < 5; word++) begin
                ring_q[word] <= ring_q[word-1];
            end
        end
    end

    // ==============================================================
    // Multiply-accumulate
    // ==============================================================

    logic [15:0]          coef;
    logic [15:0]          word;
    logic                 term_on;
    logic                 negate;
    logic                 round_in;
    logic                 start;
    logic                 double;
    logic [ACC_WIDTH-1:0] base;
    logic [ACC_WIDTH-1:0] value;
    logic [ACC_WIDTH-1:0] operand;

    // Taps h0..h4, symmetric, 13-bit two's complement
    always_comb begin
        case (tap)
            3'd0, 3'd4: coef = 16'd125;
            3'd1, 3'd3: coef = 16'h1D90;
            default:    coef = 16'd3046;
        endcase
    end

    // Horner over the coefficient bits, MSB first, for I and then Q.
    // Bit 12 carries the negative weight. The rounding constant 512
    // enters as a carry at bit 9 and is scaled by the nine doublings
    // that follow. A capture step adds the mixed sample times 1024
    // instead, so the output scaling below serves both.
    assign word     = path_q ? ring_q[4] : ring_i[4];
    assign start    = capture_step | ((coef_bit == 4'd12) && (tap == 3'd0));
    assign double   = ~start & (tap == 3'd0);
    assign round_in = ~capture_step & (coef_bit == 4'd9) & (tap == 3'd0);

    always_comb begin
        if (capture_step) begin
            value   = {source[16], source, 10'd0};
            term_on = ~source_zero;
            negate  = source_negate;
        end else begin
            value   = {{(ACC_WIDTH-16){word[15]}}, word};
            term_on = tap_valid & coef[coef_bit];
            negate  = (coef_bit == 4'd12);
        end
    end

    always_comb begin
        if (start) begin
            base = '0;
        end else if (double) begin
            base = {acc[ACC_WIDTH-2:0], 1'b0};
        end else begin
            base = acc;
        end
    end

    assign operand = term_on ? (value ^ {ACC_WIDTH{negate}}) : '0;

    always_ff @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= '0;
        end else begin
            acc <= base + operand + {{(ACC_WIDTH-1){1'b0}}, (term_on & negate) | round_in};
        end
    end

    // ==============================================================
    // Scaling and saturation
    // ==============================================================

    logic [17:0] scaled;

    assign scaled = acc[ACC_WIDTH-1:10];

    always_comb begin
        if ((scaled[17:15] == 3'b000) || (scaled[17:15] == 3'b111)) begin
            result = scaled[15:0];
        end else if (scaled[17]) begin
            result = 16'h8000;
        end else begin
            result = 16'h7FFF;
        end
    end

endmodule
