// ------------------------------------------------------------------
// sg13g2_cells.v      Standard cell models for Verilator runs
// ------------------------------------------------------------------
// The kit's standard-cell models use UDPs and specify blocks that the
// simulator does not compile. These cover the cells that the RTL
// instantiates, with the pins of the kit's Liberty views.

module sg13g2_buf_16 (
    output wire X,
    input wire A
);
    assign X = A;
endmodule

// Clock gate with scan enable. The latch is transparent while CLK is
// low, so the enable seen at a rising edge is the one before it.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input wire GATE,
    input wire CLK,
    input wire SCE
);
    reg enable;

    always_latch
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;
endmodule
