// ------------------------------------------------------------------
// atr_host_pps.sv      PPS seconds and cycle counters
// ------------------------------------------------------------------
module atr_host_pps (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pps,
    input  logic        pps_fall,

    output logic [15:0] pps_seconds,
    output logic [26:0] pps_cycles,
    output logic [26:0] pps_last_len
);

    logic        pps_sync;
    logic        pps_last;
    logic        pps_edge;
    logic [26:0] next_cycles;

    // Like the SPI inputs, pps is sampled through reset. pps_last
    // starts high, so a pulse already high at the release is not
    // taken as an edge while the rising edge is counted (pps_fall 0,
    // its reset value).
    atr_sync2 #(
        .RESET_VALUE (1'b0)
    ) u_pps_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (pps),
        .q     (pps_sync)
    );

    // pps_fall selects the counted edge: 0 the rising edge of pps,
    // 1 the falling edge. The synchronized level and its copy of one
    // cycle earlier pass through the same select, so a write of
    // pps_fall makes no edge by itself, whatever level pps has.
    assign pps_edge    = (pps_sync ^ pps_fall) & ~(pps_last ^ pps_fall);
    assign next_cycles = (&pps_cycles) ? pps_cycles : pps_cycles + 27'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pps_last     <= 1'b1;
            pps_seconds  <= 16'd0;
            pps_cycles   <= 27'd0;
            pps_last_len <= 27'd0;
        end else begin
            pps_last <= pps_sync;
            if (pps_edge) begin
                pps_seconds  <= pps_seconds + 16'd1;
                pps_cycles   <= 27'd0;
                pps_last_len <= next_cycles;
            end else begin
                pps_cycles <= next_cycles;
            end
        end
    end

endmodule
