// ------------------------------------------------------------------
// atr_clkrst.sv      Clock root and reset synchronizer
// ------------------------------------------------------------------
module atr_clkrst (
    input  logic pad_clk,
    input  logic pad_rst_n,
    input  logic test_mode,
    output logic clk,
    output logic rst_n
);

    logic synced_rst_n;

    // Clock root
    (* keep *) sg13g2_buf_16 u_clk_root (
        .A (pad_clk),
        .X (clk)
    );

    // Reset release
    atr_sync2 #(
        .RESET_VALUE (1'b0)
    ) u_rst_sync (
        .clk   (clk),
        .rst_n (pad_rst_n),
        .d     (1'b1),
        .q     (synced_rst_n)
    );

    // Scan drives the reset pins straight from the pad. The select is
    // one kit multiplexer, kept as it is, so that synthesis cannot add
    // a consensus term that passes the raw reset in functional mode.
    (* keep *) sg13g2_mux2_2 u_rst_mux (
        .A0 (synced_rst_n),
        .A1 (pad_rst_n),
        .S  (test_mode),
        .X  (rst_n)
    );

endmodule
