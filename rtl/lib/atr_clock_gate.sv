// ------------------------------------------------------------------
// atr_clock_gate.sv      Scan-enabled clock gate wrapper
// ------------------------------------------------------------------
module atr_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    // The kit's gate latches GATE or SCE while the clock is low, so
    // shift mode always passes the clock.
    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gated_clk)
    );

endmodule
