// Three-operand adder of the pair unit with two carry inputs, a module of its own so that synthesis maps it alone.
module pair_sum #(
    parameter WIDTH = 34
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    input  wire             carry_a,
    input  wire             carry_b,
    output wire [WIDTH-1:0] sum
);

assign sum = a + b + c + {{(WIDTH-1){1'b0}}, carry_a} + {{(WIDTH-1){1'b0}}, carry_b};

endmodule
