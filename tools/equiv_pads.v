// ------------------------------------------------------------------
// equiv_pads.v      Logic of the kit's pad cells for the equivalence job
// ------------------------------------------------------------------
// The checker takes every pad cell of a library for a box, and holds
// constants at the top ports only, so scan_en = 0 would stop at its
// pad. Both designs read these modules in place of the pad cells,
// which makes the pads the buffers that the functions of the kit's
// Liberty (sg13g2_io) give: p2c = pad and pad = c2p. The supply pads
// have no signal pin.
module sg13g2_IOPadIn (input pad, output p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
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
