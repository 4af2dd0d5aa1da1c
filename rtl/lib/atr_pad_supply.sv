// ------------------------------------------------------------------
// atr_pad_supply.sv      Core and I/O supply pad wrapper
// ------------------------------------------------------------------
module atr_pad_supply #(
    parameter string KIND = "vdd"
) ();

    // Supply pads have no signal pin, so synthesis would drop them
    // without the keep attribute.
    if (KIND == "vdd") begin : g_cell
        (* keep *) sg13g2_IOPadVdd u_io ();
    end else if (KIND == "vss") begin : g_cell
        (* keep *) sg13g2_IOPadVss u_io ();
    end else if (KIND == "iovdd") begin : g_cell
        (* keep *) sg13g2_IOPadIOVdd u_io ();
    end else begin : g_cell
        (* keep *) sg13g2_IOPadIOVss u_io ();
    end

endmodule
