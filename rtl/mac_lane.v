// One 16x16 multiplier lane with a round-half-even product stage.
module mac_lane (
    input  wire               clk,
    input  wire signed [15:0] a,
    input  wire signed [15:0] b,
    input  wire         [1:0] shift,
    output reg  signed [23:0] p
);

localparam SHIFT_ACT = 2'd1;  // ACT x ACT, 12 bits
localparam SHIFT_ACC = 2'd2;  // G x R into the accumulators, 8 bits

// OPERANDS
reg signed [15:0] a_q;
reg signed [15:0] b_q;
reg         [1:0] shift_q;

always @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    shift_q <= shift;
end

// PARTIAL PRODUCTS
// The multiply is split into two 16x8 products that are summed in the rounding stage, so that
// the partial-product array and the final carry chain do not share one cycle.
reg signed [24:0] low_product;
reg signed [23:0] high_product;
reg         [1:0] shift_p;

always @(posedge clk) begin
    low_product <= a_q * $signed({1'b0, b_q[7:0]});
    high_product <= a_q * $signed(b_q[15:8]);
    shift_p <= shift_q;
end

// ROUND
wire signed [31:0] product = (high_product <<< 8) + low_product;

// The product is moved up so that every shift rounds at bit 12.
reg signed [35:0] aligned;

always @(*) begin
    case (shift_p)
    SHIFT_ACT: aligned = {{4{product[31]}}, product};
    SHIFT_ACC: aligned = {product, 4'b0000};
    default:   aligned = {product[31], product, 3'b000};  // weight x ACT, 9 bits
    endcase
end

wire round_up = aligned[11] & ((|aligned[10:0]) | aligned[12]);

always @(posedge clk) begin
    p <= aligned[35:12] + {23'd0, round_up};
end

endmodule
