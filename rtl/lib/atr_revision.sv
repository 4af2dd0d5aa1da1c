// ------------------------------------------------------------------
// atr_revision.sv      Metal-programmable revision from tie cells
// ------------------------------------------------------------------
module atr_revision #(
    parameter logic [7:0] VALUE = 8'h00
) (
    output logic [7:0] revision
);

    // Each bit has a tie cell of either value, and the one not read is
    // left open, so that a change of metal alone can set the bit. The
    // kept nets stop synthesis from folding the constant into the
    // readers and give both cells' outputs fixed names.
    for (genvar i = 0; i < 8; i++) begin : g_bit
        (* keep *) logic high;
        (* keep *) logic low;

        sg13g2_tiehi u_high (
            .L_HI (high)
        );

        sg13g2_tielo u_low (
            .L_LO (low)
        );

        assign revision[i] = VALUE[i] ? high : low;
    end

endmodule
