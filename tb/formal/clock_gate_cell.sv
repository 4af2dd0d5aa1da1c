// ------------------------------------------------------------------
// clock_gate_cell.sv      Formal model of the kit's clock gate cell
// ------------------------------------------------------------------
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic open;

    always_latch begin
        if (!CLK) begin
            open = GATE | SCE;
        end
    end

    assign GCLK = CLK & open;

endmodule
