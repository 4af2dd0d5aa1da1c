// ------------------------------------------------------------------
// clock_gate_enable.sv      Clock gate as a level, for the proofs
// ------------------------------------------------------------------
module atr_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    // prove_mutants.py clocks the gated registers by clk and loads
    // them only while this output is high
    assign gated_clk = enable || scan_en;

endmodule
