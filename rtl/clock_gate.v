// Integrated clock gate wrapper around the ASAP7 ICG cell.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
);

endmodule
