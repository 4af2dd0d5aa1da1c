// ------------------------------------------------------------------
// atr_pad_out.sv      Output pad wrapper, 16 mA driver
// ------------------------------------------------------------------
module atr_pad_out (
    input  logic core,
    output wire  pad
);

    sg13g2_IOPadOut16mA u_io (
        .c2p (core),
        .pad (pad)
    );

endmodule
