// ------------------------------------------------------------------
// known_outputs_pads.v      Bond pad of a layout netlist, no logic
// ------------------------------------------------------------------
module bondpad_70x70 (
    inout wire pad
);
endmodule
