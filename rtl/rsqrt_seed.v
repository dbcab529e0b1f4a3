// Reciprocal square root seeds, round(2^15 / sqrt(c)) at each interval midpoint.
module rsqrt_seed (
    input  wire [5:0]  index,
    output reg  [14:0] seed
);

always @* begin
    case (index)
    6'd0 : seed = 15'd32515;
    6'd1 : seed = 15'd32026;
    6'd2 : seed = 15'd31558;
    6'd3 : seed = 15'd31111;
    6'd4 : seed = 15'd30682;
    6'd5 : seed = 15'd30270;
    6'd6 : seed = 15'd29874;
    6'd7 : seed = 15'd29494;
    6'd8 : seed = 15'd29127;
    6'd9 : seed = 15'd28774;
    6'd10: seed = 15'd28434;
    6'd11: seed = 15'd28105;
    6'd12: seed = 15'd27787;
    6'd13: seed = 15'd27480;
    6'd14: seed = 15'd27183;
    6'd15: seed = 15'd26895;
    6'd16: seed = 15'd26617;
    6'd17: seed = 15'd26346;
    6'd18: seed = 15'd26084;
    6'd19: seed = 15'd25830;
    6'd20: seed = 15'd25583;
    6'd21: seed = 15'd25342;
    6'd22: seed = 15'd25109;
    6'd23: seed = 15'd24882;
    6'd24: seed = 15'd24660;
    6'd25: seed = 15'd24445;
    6'd26: seed = 15'd24235;
    6'd27: seed = 15'd24031;
    6'd28: seed = 15'd23831;
    6'd29: seed = 15'd23637;
    6'd30: seed = 15'd23447;
    6'd31: seed = 15'd23262;
    6'd32: seed = 15'd22992;
    6'd33: seed = 15'd22646;
    6'd34: seed = 15'd22315;
    6'd35: seed = 15'd21999;
    6'd36: seed = 15'd21695;
    6'd37: seed = 15'd21404;
    6'd38: seed = 15'd21124;
    6'd39: seed = 15'd20855;
    6'd40: seed = 15'd20596;
    6'd41: seed = 15'd20346;
    6'd42: seed = 15'd20106;
    6'd43: seed = 15'd19873;
    6'd44: seed = 15'd19649;
    6'd45: seed = 15'd19431;
    6'd46: seed = 15'd19221;
    6'd47: seed = 15'd19018;
    6'd48: seed = 15'd18821;
    6'd49: seed = 15'd18630;
    6'd50: seed = 15'd18444;
    6'd51: seed = 15'd18264;
    6'd52: seed = 15'd18090;
    6'd53: seed = 15'd17920;
    6'd54: seed = 15'd17755;
    6'd55: seed = 15'd17594;
    6'd56: seed = 15'd17438;
    6'd57: seed = 15'd17285;
    6'd58: seed = 15'd17137;
    6'd59: seed = 15'd16992;
    6'd60: seed = 15'd16851;
    6'd61: seed = 15'd16714;
    6'd62: seed = 15'd16579;
    6'd63: seed = 15'd16448;
    endcase
end

endmodule
