// Lane operand select, multipliers, adder tree and the per-slot registers of the net.
module mac_array #(
    parameter LANES = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     flush,

    input  wire                     lane_valid,
    input  wire               [3:0] lane_op,
    input  wire               [3:0] lane_index,
    input  wire                     lane_parity,
    input  wire                     tanh_valid,
    input  wire               [1:0] tanh_op,
    input  wire               [3:0] tanh_index,
    input  wire                     tanh_parity,
    input  wire                     capture,
    input  wire                     capture_parity,

    input  wire      [12*LANES-1:0] weight,
    input  wire              [11:0] bias,
    input  wire                     load_w1,
    input  wire                     load_b1,

    input  wire signed       [15:0] env_s,
    input  wire signed       [15:0] env_r1,
    input  wire signed       [15:0] env_r2,
    input  wire signed       [15:0] env_r3,
    output wire              [63:0] grad_r,
    output reg  signed       [15:0] grad_sn,

    input  wire      [24*LANES-1:0] row_data,
    output reg                      acc_valid,
    output reg                [7:0] acc_row,
    output wire      [24*LANES-1:0] acc_data,

    output wire signed       [15:0] tanh_z,
    input  wire signed       [15:0] tanh_t,
    input  wire              [15:0] tanh_d
);

`include "sched_params.vh"

localparam SHIFT_WEIGHT = 2'd0;
localparam SHIFT_ACT = 2'd1;
localparam SHIFT_ACC = 2'd2;

// SLOT REGISTER VIEWS
wire [16*LANES-1:0] w1_all;
wire [16*LANES-1:0] z1_all;
wire [23*LANES-1:0] partial_all;
wire          [255:0] g_all;
wire          [255:0] d2_all;
wire          [255:0] gg_all;
wire          [255:0] gz2_all;

wire          [63:0] r_all;
reg           [63:0] r_even;
reg           [63:0] r_odd;
reg signed    [15:0] tree_lo;
reg signed    [15:0] tree_hi;

// CONTROL PIPELINE
reg        valid_2;
reg  [3:0] op_2;
reg  [3:0] index_2;
reg [11:0] bias_2;
reg        valid_3;
reg  [3:0] op_3;
reg  [3:0] index_3;
reg [11:0] bias_3;
reg        valid_4;
reg  [3:0] op_4;
reg  [3:0] index_4;
reg [11:0] bias_4;
reg        last_grb_5;
reg        last_gh_5;
reg        sum8_5;
reg        sum8_6;
reg        gg_write_5;
reg        gsn_write_5;
reg  [2:0] gg_row_5;
reg        gg_write_6;
reg        gsn_write_6;
reg  [2:0] gg_row_6;
reg        gg_write_7;
reg        gsn_write_7;
reg  [2:0] gg_row_7;

always @(posedge clk) begin
    if (!rst_n || flush) begin
        valid_2 <= 1'b0;
        valid_3 <= 1'b0;
        valid_4 <= 1'b0;
        last_grb_5 <= 1'b0;
        last_gh_5 <= 1'b0;
        gg_write_5 <= 1'b0;
        gsn_write_5 <= 1'b0;
        gg_write_6 <= 1'b0;
        gsn_write_6 <= 1'b0;
        gg_write_7 <= 1'b0;
        gsn_write_7 <= 1'b0;
    end else begin
        valid_2 <= lane_valid;
        valid_3 <= valid_2;
        valid_4 <= valid_3;
        last_grb_5 <= valid_4 && op_4 == LANE_GRB && index_4[2:0] == 3'd7;
        last_gh_5 <= valid_4 && op_4 == LANE_GH && index_4 == 4'd15;
        gg_write_5 <= valid_4 && op_4 == LANE_GG;
        gsn_write_5 <= valid_4 && op_4 == LANE_GSN;
        gg_write_6 <= gg_write_5;
        gsn_write_6 <= gsn_write_5;
        gg_write_7 <= gg_write_6;
        gsn_write_7 <= gsn_write_6;
    end
end

always @(posedge clk) begin
    op_2 <= lane_op;
    index_2 <= lane_index;
    bias_2 <= lane_op == LANE_L2 ? bias : 12'd0;
    op_3 <= op_2;
    index_3 <= index_2;
    bias_3 <= bias_2;
    op_4 <= op_3;
    index_4 <= index_3;
    bias_4 <= bias_3;
    sum8_5 <= op_4 != LANE_GG;
    sum8_6 <= sum8_5;
    gg_row_5 <= index_4[2:0];
    gg_row_6 <= gg_row_5;
    gg_row_7 <= gg_row_6;
end

// ACCUMULATOR FILE PORT
always @(posedge clk) begin
    if (!rst_n || flush)
        acc_valid <= 1'b0;
    else
        acc_valid <= valid_3 && op_3 == LANE_GR;
end

always @(posedge clk) begin
    if (valid_3 && op_3 == LANE_GR)
        acc_row <= 8'd1 << index_3[2:0];
    else
        acc_row <= 8'd0;
end

wire store_4 = valid_4 && op_4 == LANE_L1;
wire gz2_4 = valid_4 && op_4 == LANE_GZ2;
wire gz1_4 = valid_4 && op_4 == LANE_GZ1;
wire partial_4 = valid_4 && (op_4 == LANE_GRB || op_4 == LANE_GH);
wire partial_first_4 = index_4 == 4'd0;

// TANH TAGS
reg [4:1] tag_valid;
reg [4:1] tag_t2;
reg [4:1] tag_parity;
reg [3:0] tag_index_1;
reg [3:0] tag_index_2;
reg [3:0] tag_index_3;
reg [3:0] tag_index_4;

// The schedule places each z2 tanh op in the one cycle that the tree register holds its sum.
assign tanh_z = tanh_op == TANH_T1 ? z1_all[16*tanh_index[2:0] +: 16] : tree_lo;

always @(posedge clk) begin
    if (!rst_n || flush)
        tag_valid <= 4'd0;
    else
        tag_valid <= {tag_valid[3:1], tanh_valid};
end

always @(posedge clk) begin
    tag_t2 <= {tag_t2[3:1], tanh_op == TANH_T2};
    tag_parity <= {tag_parity[3:1], tanh_parity};
    tag_index_1 <= tanh_index;
    tag_index_2 <= tag_index_1;
    tag_index_3 <= tag_index_2;
    tag_index_4 <= tag_index_3;
end

wire hidden_write = tag_valid[4] && !tag_t2[4];
wire embed_write = tag_valid[4] && tag_t2[4];

// ENVIRONMENT ROW
always @(posedge clk) begin
    if (capture && !capture_parity)
        r_even <= {env_r3, env_r2, env_r1, env_s};
    if (capture && capture_parity)
        r_odd <= {env_r3, env_r2, env_r1, env_s};
end

assign r_all = lane_parity ? r_odd : r_even;

// LANES
wire [24*LANES-1:0] product_all;

assign acc_data = product_all;

genvar l;
generate
for (l = 0; l < LANES; l = l + 1) begin : lane
    localparam COLUMN = l % 4;
    localparam HALF = l / 4;

    reg signed [11:0] w1;
    reg signed [11:0] b1;
    reg signed [15:0] z1;
    reg signed [15:0] h_even;
    reg signed [15:0] h_odd;
    reg        [15:0] d1_even;
    reg        [15:0] d1_odd;
    reg signed [15:0] gh;
    reg signed [15:0] gz1;
    reg signed [22:0] partial;

    assign w1_all[16*l +: 16] = {{4{w1[11]}}, w1};
    assign z1_all[16*l +: 16] = z1;
    assign partial_all[23*l +: 23] = partial;

    // weights of layer 1
    always @(posedge clk) begin
        if (load_w1)
            w1 <= weight[12*l +: 12];
        if (load_b1)
            b1 <= weight[12*l +: 12];
    end

    // operand select
    wire        [3:0] g_index = {lane_index[2:0], 1'b0} + HALF;
    wire        [3:0] pair_index = {lane_index[0], 3'd0} + l;
    wire signed [15:0] r_column = r_all[16*COLUMN +: 16];
    wire signed [15:0] g_value = g_all[16*g_index +: 16];
    wire signed [15:0] row_value = row_data[24*l +: 16];
    reg  signed [15:0] a;
    reg  signed [15:0] b;
    reg         [1:0] shift;

    always @(*) begin
        case (lane_op)
        LANE_L1: begin
            a = env_s;
            b = w1_all[16*l +: 16];
            shift = SHIFT_WEIGHT;
        end
        LANE_L2: begin
            a = lane_parity ? h_odd : h_even;
            b = {{4{weight[12*l+11]}}, weight[12*l +: 12]};
            shift = SHIFT_WEIGHT;
        end
        LANE_GR: begin
            a = r_column;
            b = g_value;
            shift = SHIFT_ACC;
        end
        LANE_GG: begin
            a = row_value;
            b = r_column;
            shift = SHIFT_ACT;
        end
        LANE_GRB: begin
            a = row_value;
            b = g_value;
            shift = SHIFT_ACT;
        end
        LANE_GZ2: begin
            a = gg_all[16*pair_index +: 16];
            b = d2_all[16*pair_index +: 16];
            shift = SHIFT_ACT;
        end
        LANE_GH: begin
            a = gz2_all[16*lane_index +: 16];
            b = {{4{weight[12*l+11]}}, weight[12*l +: 12]};
            shift = SHIFT_WEIGHT;
        end
        LANE_GZ1: begin
            a = gh;
            b = lane_parity ? d1_odd : d1_even;
            shift = SHIFT_ACT;
        end
        default: begin
            a = gz1;
            b = w1_all[16*l +: 16];
            shift = SHIFT_WEIGHT;
        end
        endcase
    end

    wire signed [23:0] product;

    mac_lane multiplier (
        .clk   (clk),
        .a     (a),
        .b     (b),
        .shift (shift),
        .p     (product)
    );

    assign product_all[24*l +: 24] = product;

    // Products with a 9 or 12 bit shift fit in 20 bits, only G x R needs all 24.
    wire signed [19:0] p = product[19:0];

    // per-lane results
    wire signed [20:0] b1_term = {{6{b1[11]}}, b1, 3'b000};
    wire signed [20:0] z1_sum = p + b1_term;

    always @(posedge clk) begin
        if (store_4)
            z1 <= z1_sum > 21'sd32767 ? 16'sh7fff : z1_sum < -21'sd32768 ? 16'sh8000 : z1_sum[15:0];
        if (gz1_4)
            gz1 <= p > 20'sd32767 ? 16'sh7fff : p < -20'sd32768 ? 16'sh8000 : p[15:0];
    end

    // partial sums of gR and gh
    always @(posedge clk) begin
        if (partial_4)
            partial <= (partial_first_4 ? 23'sd0 : partial) + {{3{p[19]}}, p};
    end

    always @(posedge clk) begin
        if (last_gh_5)
            gh <= partial > 23'sd32767 ? 16'sh7fff : partial < -23'sd32768 ? 16'sh8000 : partial[15:0];
    end

    // hidden tanh results
    always @(posedge clk) begin
        if (hidden_write && tag_index_4[2:0] == l && !tag_parity[4]) begin
            h_even <= tanh_t;
            d1_even <= tanh_d;
        end
        if (hidden_write && tag_index_4[2:0] == l && tag_parity[4]) begin
            h_odd <= tanh_t;
            d1_odd <= tanh_d;
        end
    end
end
endgenerate

// EMBEDDING ROWS
genvar m;
generate
for (m = 0; m < 16; m = m + 1) begin : row
    localparam [3:0] INDEX = m;

    reg signed [15:0] g;
    reg        [15:0] d2;
    reg signed [15:0] gg;
    reg signed [15:0] gz2;

    assign g_all[16*m +: 16] = g;
    assign d2_all[16*m +: 16] = d2;
    assign gg_all[16*m +: 16] = gg;
    assign gz2_all[16*m +: 16] = gz2;

    wire signed [19:0] p = product_all[24*(m % 8) +: 20];

    always @(posedge clk) begin
        if (embed_write && tag_index_4 == INDEX) begin
            g <= tanh_t;
            d2 <= tanh_d;
        end
        if (gg_write_7 && gg_row_7 == INDEX[3:1])
            gg <= (m % 2 == 1) ? tree_hi : tree_lo;
        if (gz2_4 && index_4[0] == INDEX[3])
            gz2 <= p > 20'sd32767 ? 16'sh7fff : p < -20'sd32768 ? 16'sh8000 : p[15:0];
    end
end
endgenerate

// ADDER TREE
reg signed [21:0] level1_0;
reg signed [21:0] level1_1;
reg signed [21:0] level1_2;
reg signed [21:0] level1_3;
reg signed [22:0] level2_0;
reg signed [22:0] level2_1;

wire signed [21:0] p0 = {{2{product_all[19]}}, product_all[0 +: 20]};
wire signed [21:0] p1 = {{2{product_all[43]}}, product_all[24 +: 20]};
wire signed [21:0] p2 = {{2{product_all[67]}}, product_all[48 +: 20]};
wire signed [21:0] p3 = {{2{product_all[91]}}, product_all[72 +: 20]};
wire signed [21:0] p4 = {{2{product_all[115]}}, product_all[96 +: 20]};
wire signed [21:0] p5 = {{2{product_all[139]}}, product_all[120 +: 20]};
wire signed [21:0] p6 = {{2{product_all[163]}}, product_all[144 +: 20]};
wire signed [21:0] p7 = {{2{product_all[187]}}, product_all[168 +: 20]};
wire signed [21:0] bias_term = {{7{bias_4[11]}}, bias_4, 3'b000};
wire signed [23:0] sum8 = level2_0 + level2_1;

always @(posedge clk) begin
    level1_0 <= p0 + p1 + bias_term;
    level1_1 <= p2 + p3;
    level1_2 <= p4 + p5;
    level1_3 <= p6 + p7;
    level2_0 <= level1_0 + level1_1;
    level2_1 <= level1_2 + level1_3;
end

always @(posedge clk) begin
    if (sum8_6)
        tree_lo <= sum8 > 24'sd32767 ? 16'sh7fff : sum8 < -24'sd32768 ? 16'sh8000 : sum8[15:0];
    else
        tree_lo <= level2_0 > 23'sd32767 ? 16'sh7fff : level2_0 < -23'sd32768 ? 16'sh8000 : level2_0[15:0];
    tree_hi <= level2_1 > 23'sd32767 ? 16'sh7fff : level2_1 < -23'sd32768 ? 16'sh8000 : level2_1[15:0];
end

always @(posedge clk) begin
    if (gsn_write_7)
        grad_sn <= tree_lo;
end

// ENVIRONMENT GRADIENT
generate
for (m = 0; m < 4; m = m + 1) begin : column
    reg signed [15:0] gr;

    wire signed [22:0] even = partial_all[23*m +: 23];
    wire signed [22:0] odd = partial_all[23*(m+4) +: 23];
    wire signed [23:0] sum = even + odd;

    assign grad_r[16*m +: 16] = gr;

    always @(posedge clk) begin
        if (last_grb_5)
            gr <= sum > 24'sd32767 ? 16'sh7fff : sum < -24'sd32768 ? 16'sh8000 : sum[15:0];
    end
end
endgenerate

endmodule
