// Piecewise-linear tanh and its derivative, one value per cycle.
module tanh_unit (
    input  wire               clk,
    input  wire signed [15:0] z,
    output reg  signed [15:0] t,
    output reg         [15:0] d
);

// INPUT
reg signed [15:0] z_q;

always @(posedge clk) begin
    z_q <= z;
end

// MAGNITUDE AND KNOT LOOKUP
wire        negative = z_q[15];
wire [16:0] magnitude = negative ? 17'd0 - {z_q[15], z_q} : {1'b0, z_q};
wire        flat = |magnitude[16:14];
wire  [4:0] knot = magnitude[13:9];

reg [11:0] knot_value;  // Y[i], Q.12
reg  [9:0] knot_step;   // Y[i+1] - Y[i]

always @(*) begin
    case (knot)
    5'd0:  begin knot_value = 12'd0;    knot_step = 10'd509; end
    5'd1:  begin knot_value = 12'd509;  knot_step = 10'd494; end
    5'd2:  begin knot_value = 12'd1003; knot_step = 10'd465; end
    5'd3:  begin knot_value = 12'd1468; knot_step = 10'd425; end
    5'd4:  begin knot_value = 12'd1893; knot_step = 10'd379; end
    5'd5:  begin knot_value = 12'd2272; knot_step = 10'd330; end
    5'd6:  begin knot_value = 12'd2602; knot_step = 10'd281; end
    5'd7:  begin knot_value = 12'd2883; knot_step = 10'd236; end
    5'd8:  begin knot_value = 12'd3119; knot_step = 10'd196; end
    5'd9:  begin knot_value = 12'd3315; knot_step = 10'd160; end
    5'd10: begin knot_value = 12'd3475; knot_step = 10'd129; end
    5'd11: begin knot_value = 12'd3604; knot_step = 10'd103; end
    5'd12: begin knot_value = 12'd3707; knot_step = 10'd83;  end
    5'd13: begin knot_value = 12'd3790; knot_step = 10'd66;  end
    5'd14: begin knot_value = 12'd3856; knot_step = 10'd52;  end
    5'd15: begin knot_value = 12'd3908; knot_step = 10'd41;  end
    5'd16: begin knot_value = 12'd3949; knot_step = 10'd32;  end
    5'd17: begin knot_value = 12'd3981; knot_step = 10'd25;  end
    5'd18: begin knot_value = 12'd4006; knot_step = 10'd20;  end
    5'd19: begin knot_value = 12'd4026; knot_step = 10'd15;  end
    5'd20: begin knot_value = 12'd4041; knot_step = 10'd12;  end
    5'd21: begin knot_value = 12'd4053; knot_step = 10'd10;  end
    5'd22: begin knot_value = 12'd4063; knot_step = 10'd7;   end
    5'd23: begin knot_value = 12'd4070; knot_step = 10'd6;   end
    5'd24: begin knot_value = 12'd4076; knot_step = 10'd4;   end
    5'd25: begin knot_value = 12'd4080; knot_step = 10'd4;   end
    5'd26: begin knot_value = 12'd4084; knot_step = 10'd2;   end
    5'd27: begin knot_value = 12'd4086; knot_step = 10'd3;   end
    5'd28: begin knot_value = 12'd4089; knot_step = 10'd1;   end
    5'd29: begin knot_value = 12'd4090; knot_step = 10'd1;   end
    5'd30: begin knot_value = 12'd4091; knot_step = 10'd1;   end
    default: begin knot_value = 12'd4092; knot_step = 10'd1; end
    endcase
end

reg        negative_a;
reg [11:0] value_a;
reg  [9:0] step_a;
reg  [8:0] fraction_a;

always @(posedge clk) begin
    negative_a <= negative;
    value_a <= flat ? 12'd4093 : knot_value;
    step_a <= flat ? 10'd0 : knot_step;
    fraction_a <= magnitude[8:0];
end

// SLOPE PRODUCT
reg        negative_b;
reg [11:0] value_b;
reg  [9:0] step_b;
reg [18:0] product_b;

always @(posedge clk) begin
    negative_b <= negative_a;
    value_b <= value_a;
    step_b <= step_a;
    product_b <= step_a * fraction_a;
end

// ROUND, ADD AND SIGN
wire        round_up = product_b[8] & ((|product_b[7:0]) | product_b[9]);
wire [12:0] sum = {1'b0, value_b} + {3'b0, product_b[18:9]} + {12'd0, round_up};

always @(posedge clk) begin
    t <= negative_b ? 16'sd0 - {3'b0, sum} : {3'b0, sum};
    d <= {3'b0, step_b, 3'b0};
end

endmodule
