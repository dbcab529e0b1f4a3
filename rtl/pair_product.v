// Registered signed product of the pair unit, a module of its own so that synthesis maps it alone.
module pair_product #(
    parameter A_WIDTH = 17,
    parameter B_WIDTH = 10
) (
    input  wire                       clk,
    input  wire [A_WIDTH-1:0]         a,
    input  wire [B_WIDTH-1:0]         b,
    output reg  [A_WIDTH+B_WIDTH-1:0] p
);

always @(posedge clk) begin
    p <= $signed(a) * $signed(b);
end

endmodule
