// ------------------------------------------------------------------
// atr_pad_in.sv      Input pad wrapper
// ------------------------------------------------------------------
module atr_pad_in (
    input  wire  pad,
    output logic core
);

    sg13g2_IOPadIn u_io (
        .pad (pad),
        .p2c (core)
    );

endmodule
