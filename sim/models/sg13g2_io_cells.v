// ------------------------------------------------------------------
// sg13g2_io_cells.v      Pad cell models for Verilator runs
// ------------------------------------------------------------------
// The kit's pad models declare the pad pin inout, which Verilator
// rejects when a chip input drives it. These follow the pins and
// directions of the kit's Liberty views instead.

module sg13g2_IOPadIn (
    input wire pad,
    output wire p2c
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
    output wire pad,
    input wire c2p
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
