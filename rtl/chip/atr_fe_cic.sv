// ------------------------------------------------------------------
// atr_fe_cic.sv      Bit-serial third-order CIC decimator, one path
// ------------------------------------------------------------------
module atr_fe_cic (
    input  logic integ_clk,
    input  logic comb_clk,
    input  logic rst_n,

    input  logic first_bit,
    input  logic source_bit,
    input  logic negate,
    input  logic zero,
    input  logic fresh,
    input  logic comb_fresh,

    output logic y_bit
);

    localparam int WIDTH = 31;

    logic [WIDTH-1:0] integ [3];
    logic [WIDTH-1:0] delay [3];
    logic [2:0]       integ_carry;
    logic [2:0]       comb_carry;

    logic [2:0] integ_in;
    logic [2:0] integ_old;
    logic [2:0] integ_cin;
    logic [2:0] integ_sum;
    logic [2:0] integ_cout;

    logic [2:0] comb_in;
    logic [2:0] comb_old;
    logic [2:0] comb_cin;
    logic [2:0] comb_diff;
    logic [2:0] comb_cout;

    // ==============================================================
    // Integrators
    // ==============================================================

    // Each pass rotates every register once, LSB first. A negated
    // input adds its inverse with a carry into bit 0.
    assign integ_in[0]  = ~zero & (source_bit ^ negate);
    assign integ_in[1]  = integ_sum[0];
    assign integ_in[2]  = integ_sum[1];
    assign integ_cin[0] = first_bit ? (negate & ~zero) : integ_carry[0];
    assign integ_cin[1] = first_bit ? 1'b0 : integ_carry[1];
    assign integ_cin[2] = first_bit ? 1'b0 : integ_carry[2];

    for (genvar stage = 0; stage < 3; stage++) begin : g_integ
        assign integ_old[stage]  = ~fresh & integ[stage][0];
        assign integ_sum[stage]  = integ_old[stage] ^ integ_in[stage] ^ integ_cin[stage];
        assign integ_cout[stage] = (integ_old[stage] & integ_in[stage])
                                 | (integ_old[stage] & integ_cin[stage])
                                 | (integ_in[stage] & integ_cin[stage]);

        always_ff @(posedge integ_clk or negedge rst_n) begin
            if (!rst_n) begin
                integ[stage] <= '0;
            end else begin
                integ[stage] <= {integ_sum[stage], integ[stage][WIDTH-1:1]};
            end
        end
    end

    always_ff @(posedge integ_clk or negedge rst_n) begin
        if (!rst_n) begin
            integ_carry <= 3'b000;
        end else begin
            integ_carry <= integ_cout;
        end
    end

    // ==============================================================
    // Combs
    // ==============================================================

    assign comb_in[0] = integ_sum[2];
    assign comb_in[1] = comb_diff[0];
    assign comb_in[2] = comb_diff[1];

    for (genvar stage = 0; stage < 3; stage++) begin : g_comb
        assign comb_old[stage]  = ~(~comb_fresh & delay[stage][0]);
        assign comb_cin[stage]  = first_bit | comb_carry[stage];
        assign comb_diff[stage] = comb_in[stage] ^ comb_old[stage] ^ comb_cin[stage];
        assign comb_cout[stage] = (comb_in[stage] & comb_old[stage])
                                | (comb_in[stage] & comb_cin[stage])
                                | (comb_old[stage] & comb_cin[stage]);

        always_ff @(posedge comb_clk or negedge rst_n) begin
            if (!rst_n) begin
                delay[stage] <= '0;
            end else begin
                delay[stage] <= {comb_in[stage], delay[stage][WIDTH-1:1]};
            end
        end
    end

    always_ff @(posedge comb_clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_carry <= 3'b000;
        end else begin
            comb_carry <= comb_cout;
        end
    end

    assign y_bit = comb_diff[2];

endmodule
