// ------------------------------------------------------------------
// atr_cancel_store.sv      Look-ahead store of one cancelled burst
// ------------------------------------------------------------------
module atr_cancel_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        gain_shift,
    input  logic [19:0] gain_head,
    output logic [19:0] gain_tail,
    output logic [15:0] bits,

    input  logic        burst_load,
    input  logic [9:0]  base_in,
    input  logic        odd_in,
    input  logic [5:0]  spread_in,
    input  logic [23:0] lags_in,
    input  logic [7:0]  doppler_in,
    output logic [9:0]  base,
    output logic        odd,
    output logic [5:0]  spread,
    output logic [23:0] lags,
    output logic [7:0]  doppler,

    input  logic        turn_load,
    input  logic [9:0]  turn_in,
    output logic [9:0]  turn,

    input  logic        fill,
    input  logic        empty,
    output logic        full
);

    // ==============================================================
    // Gain ring
    // ==============================================================

    // Component k (finger k / 2, Q when k is odd) rests in entry 7 - k,
    // gain in bits 17:0 and decided bits 2k and 2k + 1 in bits 19:18.
    // The ring is only ever shifted, so no entry but the head needs a
    // multiplexer. While the preamble gains are summed, bits 19:18
    // extend the sum instead.
    logic [19:0] ring [8];
    logic        ring_clk;

    atr_clock_gate u_ring_gate (
        .clk       (clk),
        .enable    (gain_shift),
        .scan_en   (scan_en),
        .gated_clk (ring_clk)
    );

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 8; k++) begin
                ring[k] <= 20'd0;
            end
        end else begin
            ring[0] <= gain_head;
            for (int k = 1; k < 8; k++) begin
                ring[k] <= ring[k - 1];
            end
        end
    end

    assign gain_tail = ring[7];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            bits[2*k +: 2] = ring[k][19:18];
        end
    end

    // ==============================================================
    // Burst geometry
    // ==============================================================

    logic burst_clk;

    atr_clock_gate u_burst_gate (
        .clk       (clk),
        .enable    (burst_load),
        .scan_en   (scan_en),
        .gated_clk (burst_clk)
    );

    always_ff @(posedge burst_clk or negedge rst_n) begin
        if (!rst_n) begin
            base    <= 10'd0;
            odd     <= 1'b0;
            spread  <= 6'd0;
            lags    <= 24'd0;
            doppler <= 8'd0;
        end else begin
            base    <= base_in;
            odd     <= odd_in;
            spread  <= spread_in;
            lags    <= lags_in;
            doppler <= doppler_in;
        end
    end

    // ==============================================================
    // Turn and state
    // ==============================================================

    logic turn_clk;

    atr_clock_gate u_turn_gate (
        .clk       (clk),
        .enable    (turn_load),
        .scan_en   (scan_en),
        .gated_clk (turn_clk)
    );

    always_ff @(posedge turn_clk or negedge rst_n) begin
        if (!rst_n) begin
            turn <= 10'd0;
        end else begin
            turn <= turn_in;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= 1'b0;
        end else if (fill) begin
            full <= 1'b1;
        end else if (empty) begin
            full <= 1'b0;
        end
    end

endmodule
