// ------------------------------------------------------------------
// atr_rake_sine.sv      Sine table for burst rotation
// ------------------------------------------------------------------
module atr_rake_sine (
    input  logic [7:0] index,
    output logic [9:0] value
);

    logic [6:0] offset;
    logic [8:0] quarter;

    // fold the turn onto the first quarter
    always_comb begin
        case (index[7:6])
            2'd0:    offset = {1'b0, index[5:0]};
            2'd1:    offset = 7'd64 - {1'b0, index[5:0]};
            2'd2:    offset = {1'b0, index[5:0]};
            default: offset = 7'd64 - {1'b0, index[5:0]};
        endcase
    end

    // round(256 sin(2 pi k / 256))
    always_comb begin
        case (offset)
            7'd0  : quarter = 9'd0;
            7'd1  : quarter = 9'd6;
            7'd2  : quarter = 9'd13;
            7'd3  : quarter = 9'd19;
            7'd4  : quarter = 9'd25;
            7'd5  : quarter = 9'd31;
            7'd6  : quarter = 9'd38;
            7'd7  : quarter = 9'd44;
            7'd8  : quarter = 9'd50;
            7'd9  : quarter = 9'd56;
            7'd10 : quarter = 9'd62;
            7'd11 : quarter = 9'd68;
            7'd12 : quarter = 9'd74;
            7'd13 : quarter = 9'd80;
            7'd14 : quarter = 9'd86;
            7'd15 : quarter = 9'd92;
            7'd16 : quarter = 9'd98;
            7'd17 : quarter = 9'd104;
            7'd18 : quarter = 9'd109;
            7'd19 : quarter = 9'd115;
            7'd20 : quarter = 9'd121;
            7'd21 : quarter = 9'd126;
            7'd22 : quarter = 9'd132;
            7'd23 : quarter = 9'd137;
            7'd24 : quarter = 9'd142;
            7'd25 : quarter = 9'd147;
            7'd26 : quarter = 9'd152;
            7'd27 : quarter = 9'd157;
            7'd28 : quarter = 9'd162;
            7'd29 : quarter = 9'd167;
            7'd30 : quarter = 9'd172;
            7'd31 : quarter = 9'd177;
            7'd32 : quarter = 9'd181;
            7'd33 : quarter = 9'd185;
            7'd34 : quarter = 9'd190;
            7'd35 : quarter = 9'd194;
            7'd36 : quarter = 9'd198;
            7'd37 : quarter = 9'd202;
            7'd38 : quarter = 9'd206;
            7'd39 : quarter = 9'd209;
            7'd40 : quarter = 9'd213;
            7'd41 : quarter = 9'd216;
            7'd42 : quarter = 9'd220;
            7'd43 : quarter = 9'd223;
            7'd44 : quarter = 9'd226;
            7'd45 : quarter = 9'd229;
            7'd46 : quarter = 9'd231;
            7'd47 : quarter = 9'd234;
            7'd48 : quarter = 9'd237;
            7'd49 : quarter = 9'd239;
            7'd50 : quarter = 9'd241;
            7'd51 : quarter = 9'd243;
            7'd52 : quarter = 9'd245;
            7'd53 : quarter = 9'd247;
            7'd54 : quarter = 9'd248;
            7'd55 : quarter = 9'd250;
            7'd56 : quarter = 9'd251;
            7'd57 : quarter = 9'd252;
            7'd58 : quarter = 9'd253;
            7'd59 : quarter = 9'd254;
            7'd60 : quarter = 9'd255;
            7'd61 : quarter = 9'd255;
            7'd62 : quarter = 9'd256;
            7'd63 : quarter = 9'd256;
            7'd64 : quarter = 9'd256;
            default: quarter = 9'd256;
        endcase
    end

    assign value = index[7] ? -{1'b0, quarter} : {1'b0, quarter};

endmodule
