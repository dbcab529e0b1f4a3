// The kit's Liberty gives the clock gates no function, so simulations of netlists take these models.
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

reg enable_latch;

always @(*) begin
    if (!CLK) begin
        enable_latch = ENA | SE;
    end
end

assign GCLK = CLK & enable_latch;

endmodule

module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule

module ICGx1_ASAP7_75t_SL (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule
