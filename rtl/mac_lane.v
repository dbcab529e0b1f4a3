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

// MULTIPLY
reg signed [31:0] product;
reg         [1:0] shift_p;

always @(posedge clk) begin
    product <= a_q * b_q;
    shift_p <= shift_q;
end

// ROUND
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
