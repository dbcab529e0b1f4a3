// Pair unit that turns each neighbor slot into its environment row and pass-2 pair force.
module pair_unit (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               const_load,
    input  wire        [31:0] const_rc2,
    input  wire        [15:0] const_rin,
    input  wire        [15:0] const_invw,
    input  wire               start,
    input  wire               pass2,
    input  wire        [15:0] dx,
    input  wire        [15:0] dy,
    input  wire        [15:0] dz,
    input  wire        [14:0] idx,
    input  wire               pad,
    input  wire               force_start,
    input  wire        [15:0] gr0,
    input  wire        [15:0] gr1,
    input  wire        [15:0] gr2,
    input  wire        [15:0] gr3,
    input  wire        [15:0] gsn,
    output reg         [15:0] s,
    output reg         [15:0] r1,
    output reg         [15:0] r2,
    output reg         [15:0] r3,
    output reg         [23:0] fx,
    output reg         [23:0] fy,
    output reg         [23:0] fz,
    output reg         [14:0] f_idx,
    output reg                f_pad
);

localparam PAIR_ENV_LATENCY = 46;
localparam PAIR_FORCE_LATENCY = 32;
localparam PAIR_DEPTH = 4;

localparam FRONT_LAST = 25;
localparam BACK_LAST = PAIR_ENV_LATENCY - FRONT_LAST - 1;
localparam FORCE_LAST = PAIR_FORCE_LATENCY - 1;

// CONSTANTS
reg [31:0] rc2;
reg [15:0] rin;
reg [15:0] invw;

always @(posedge clk) begin
    if (const_load) begin
        rc2 <= const_rc2;
        rin <= const_rin;
        invw <= const_invw;
    end
end

// FRONT SEQUENCE
reg [4:0] front_step;

always @(posedge clk) begin
    if (!rst_n)
        front_step <= 5'd0;
    else if (start)
        front_step <= 5'd1;
    else if (front_step == FRONT_LAST[4:0])
        front_step <= 5'd0;
    else if (front_step != 5'd0)
        front_step <= front_step + 5'd1;
end

// SLOT CAPTURE
reg signed [15:0] front_dx;
reg signed [15:0] front_dy;
reg signed [15:0] front_dz;
reg        [14:0] front_idx;
reg               front_pad;
reg               front_pass2;

always @(posedge clk) begin
    if (start) begin
        front_dx <= dx;
        front_dy <= dy;
        front_dz <= dz;
        front_idx <= idx;
        front_pad <= pad;
        front_pass2 <= pass2;
    end
end

// FRONT MULTIPLIER
reg        [16:0] front_mul_a;
reg        [17:0] front_mul_b;
wire       [26:0] front_low_full;
wire       [25:0] front_high_full;
reg        [16:0] front_result;
reg        [14:0] y0;
reg        [15:0] mant;
reg        [15:0] front_r;
reg signed [15:0] square_in;

always @* begin
    case (front_step)
    5'd1: square_in = front_dx;
    5'd2: square_in = front_dy;
    default: square_in = front_dz;
    endcase
end

wire [16:0] distance_over = {1'b0, front_r} - {1'b0, rin};

always @(posedge clk) begin
    case (front_step)
    5'd1, 5'd2, 5'd3: begin  // squares, signed
        front_mul_a <= {square_in[15], square_in};
        front_mul_b <= {{2{square_in[15]}}, square_in};
    end
    5'd9: begin  // t1
        front_mul_a <= {2'b0, y0};
        front_mul_b <= {3'b0, y0};
    end
    5'd12: begin  // t2
        front_mul_a <= {1'b0, mant};
        front_mul_b <= {1'b0, front_result};
    end
    5'd15: begin  // y1
        front_mul_a <= {2'b0, y0};
        front_mul_b <= {1'b0, 17'd98304 - front_result};
    end
    5'd18: begin  // r
        front_mul_a <= {1'b0, mant};
        front_mul_b <= {1'b0, front_result};
    end
    5'd22: begin  // u
        front_mul_a <= distance_over[16] ? 17'd0 : {1'b0, distance_over[15:0]};
        front_mul_b <= {2'b0, invw};
    end
    default: begin
    end
    endcase
end

// The multiply is split into two partial products that the next stage adds. Multipliers and wide
// adders of this unit are small modules of their own, because synthesis maps them into much slower
// logic inside this large module. Squares are taken of the signed components, to keep a negate off
// the operand path.
pair_product #(
    .A_WIDTH (17),
    .B_WIDTH (10)
) front_low_multiplier (
    .clk (clk),
    .a   (front_mul_a),
    .b   ({1'b0, front_mul_b[8:0]}),
    .p   (front_low_full)
);

pair_product #(
    .A_WIDTH (17),
    .B_WIDTH (9)
) front_high_multiplier (
    .clk (clk),
    .a   (front_mul_a),
    .b   (front_mul_b[17:9]),
    .p   (front_high_full)
);

wire [24:0] front_low = front_low_full[24:0];
wire [23:0] front_high = front_high_full[23:0];
wire [32:0] front_product;

pair_sum #(
    .WIDTH (33)
) front_product_sum (
    .a       ({front_high, 9'd0}),
    .b       ({8'd0, front_low}),
    .c       (33'd0),
    .carry_a (1'b0),
    .carry_b (1'b0),
    .sum     (front_product)
);

// SQUARED DISTANCE
// The partial products of a square can be negative, so the low one is sign-extended here. Every
// other product of the front engine has unsigned operands and positive partial products.
reg [31:0] dist2;

wire [31:0] dist2_base = (front_step == 5'd3) ? 32'd0 : dist2;
wire [31:0] dist2_next;

pair_sum #(
    .WIDTH (32)
) dist2_sum (
    .a       (dist2_base),
    .b       ({front_high[22:0], 9'd0}),
    .c       ({{5{front_low_full[26]}}, front_low_full}),
    .carry_a (1'b0),
    .carry_b (1'b0),
    .sum     (dist2_next)
);

always @(posedge clk) begin
    if (front_step == 5'd3 || front_step == 5'd4 || front_step == 5'd5)
        dist2 <= dist2_next;
end

// CUTOFF AND EXPONENT
// The stages from here to the distance load every cycle without an enable. Each result is read
// while its inputs are still those of the current slot, which the 25-cycle start spacing ensures.
reg       front_live;
reg [3:0] front_e;
reg [3:0] lead_pairs;
integer   p;

// Counting zero bit pairs above bit 1 gives floor(lz32(max(r2, 1)) / 2) for every r2, zero included.
always @* begin
    lead_pairs = 4'd15;
    for (p = 1; p < 16; p = p + 1) begin
        if (dist2[2*p +: 2] != 2'b00)
            lead_pairs = 4'd15 - p[3:0];
    end
end

always @(posedge clk) begin
    front_live <= !front_pad && (dist2 < rc2);
    front_e <= lead_pairs;
end

// NORMALIZE
reg  [31:0] norm;
wire [31:0] dist2_floor = (dist2 == 32'd0) ? 32'd1 : dist2;

always @(posedge clk) begin
    norm <= dist2_floor << {front_e, 1'b0};
end

// SEED AND MANTISSA
wire [5:0]  seed_index = norm[31] ? {1'b1, norm[30:26]} : {1'b0, norm[29:25]};
wire [14:0] seed_value;
wire        mant_up = norm[15] & (norm[16] | (|norm[14:0]));
wire [16:0] mant_sum = {1'b0, norm[31:16]} + {16'd0, mant_up};

rsqrt_seed seed_table (
    .index (seed_index),
    .seed  (seed_value)
);

always @(posedge clk) begin
    y0 <= seed_value;
    mant <= mant_sum[16] ? 16'hffff : mant_sum[15:0];
end

// FRONT ROUNDING
// Round half to even at bit k is done as (product + 2^(k-1) - 1 + product[k]) >> k, so that the
// partial products and the rounding share one adder. Bits 16 to 9 of the product come from a short
// add of the partial products, because the low partial product alone fills bits 8 to 0.
// The rounding point is decoded one step ahead and registered, to keep the decode off the adder.
reg         front_shift15;
reg         front_shift14;
reg         front_shift16;

always @(posedge clk) begin
    front_shift15 <= !start && (front_step == 5'd10);
    front_shift14 <= !start && (front_step == 5'd13);
    front_shift16 <= !start && (front_step == 5'd16);
end

wire [7:0]  front_middle = front_high[7:0] + front_low[16:9];
reg  [15:0] front_bias;
reg         front_odd;

always @* begin
    if (front_shift15) begin
        front_bias = 16'h3fff;
        front_odd = front_middle[6];
    end else if (front_shift14) begin
        front_bias = 16'h1fff;
        front_odd = front_middle[5];
    end else if (front_shift16) begin
        front_bias = 16'h7fff;
        front_odd = front_middle[7];
    end else begin
        front_bias = 16'h03ff;
        front_odd = front_middle[2];
    end
end

// This adder stays in the unit, because front_odd arrives late and the carry chain must be built for it.
wire [33:0] front_biased = {1'b0, front_high, 9'd0} + {9'd0, front_low} + {18'd0, front_bias} + {33'd0, front_odd};
reg  [21:0] front_rounded;

always @* begin
    if (front_shift15)
        front_rounded = {3'd0, front_biased[33:15]};
    else if (front_shift14)
        front_rounded = {2'd0, front_biased[33:14]};
    else if (front_shift16)
        front_rounded = {4'd0, front_biased[33:16]};
    else
        front_rounded = front_biased[32:11];
end

always @(posedge clk) begin
    case (front_step)
    5'd11, 5'd14, 5'd17:
        front_result <= front_rounded[16:0];
    5'd24:
        front_result <= (front_rounded > 22'd4096) ? 17'd4096 : front_rounded[16:0];
    default: begin
    end
    endcase
end

// INVERSE DISTANCE
reg  [29:0] inv_shifted;
reg  [14:0] front_inv_r;
wire [22:0] inv_quotient = inv_shifted[29:7];
wire        inv_up = inv_shifted[6] & (inv_quotient[0] | (|inv_shifted[5:0]));
wire [22:0] inv_rounded = inv_quotient + {22'd0, inv_up};

always @(posedge clk) begin
    inv_shifted <= {15'd0, front_result[14:0]} << front_e;
    front_inv_r <= (inv_rounded > 23'd32767) ? 15'h7fff : inv_rounded[14:0];
end

// DISTANCE
reg  [32:0] r_shifted;
reg         r_low_sticky;
wire [15:0] r_low_mask = (16'd1 << front_e) - 16'd1;
wire [18:0] r_quotient = r_shifted[32:14];
wire        r_up = r_shifted[13] & (r_quotient[0] | r_low_sticky | (|r_shifted[12:0]));
wire [18:0] r_rounded = r_quotient + {18'd0, r_up};

always @(posedge clk) begin
    r_shifted <= front_product >> front_e;
    r_low_sticky <= |(front_product[15:0] & r_low_mask);
    front_r <= (r_rounded > 19'd65535) ? 16'hffff : r_rounded[15:0];
end

// BACK SEQUENCE
reg [4:0] back_step;

always @(posedge clk) begin
    if (!rst_n)
        back_step <= 5'd0;
    else if (front_step == FRONT_LAST[4:0])
        back_step <= 5'd1;
    else if (back_step == BACK_LAST[4:0])
        back_step <= 5'd0;
    else if (back_step != 5'd0)
        back_step <= back_step + 5'd1;
end

// HANDOFF
reg        [12:0] back_u;
reg        [14:0] back_inv_r;
reg signed [15:0] back_dx;
reg signed [15:0] back_dy;
reg signed [15:0] back_dz;
reg        [14:0] back_idx;
reg               back_pad;
reg               back_pass2;
reg               back_live;

always @(posedge clk) begin
    if (front_step == FRONT_LAST[4:0]) begin
        back_u <= front_result[12:0];
        back_inv_r <= front_inv_r;
        back_dx <= front_dx;
        back_dy <= front_dy;
        back_dz <= front_dz;
        back_idx <= front_idx;
        back_pad <= front_pad;
        back_pass2 <= front_pass2;
        back_live <= front_live;
    end
end

// BACK MULTIPLIER
reg        [14:0] back_mul_a;
reg signed [17:0] back_mul_b;
wire       [26:0] back_low_full;
wire       [25:0] back_high_full;
reg signed [15:0] back_result;
reg        [12:0] back_u2;
reg signed [17:0] poly_sw;
reg signed [17:0] poly_dsw;

always @(posedge clk) begin
    if (front_step == FRONT_LAST[4:0]) begin  // u2
        back_mul_a <= {2'd0, front_result[12:0]};
        back_mul_b <= {5'd0, front_result[12:0]};
    end else begin
        case (back_step)
        5'd3: begin  // u3
            back_mul_a <= back_result[14:0];
            back_mul_b <= {5'd0, back_u};
        end
        5'd6: begin  // sw
            back_mul_a <= back_result[14:0];
            back_mul_b <= poly_sw;
        end
        5'd7: begin  // dsw
            back_mul_a <= {2'd0, back_u2};
            back_mul_b <= poly_dsw;
        end
        5'd9: begin  // s
            back_mul_a <= back_live ? back_result[14:0] : 15'd0;
            back_mul_b <= {3'd0, back_inv_r};
        end
        5'd12: begin  // q
            back_mul_a <= back_result[14:0];
            back_mul_b <= {3'd0, back_inv_r};
        end
        5'd15: begin  // R1 to R3
            back_mul_a <= back_result[14:0];
            back_mul_b <= {{2{back_dx[15]}}, back_dx};
        end
        5'd16: begin
            back_mul_b <= {{2{back_dy[15]}}, back_dy};
        end
        5'd17: begin
            back_mul_b <= {{2{back_dz[15]}}, back_dz};
        end
        default: begin
        end
        endcase
    end
end

pair_product #(
    .A_WIDTH (9),
    .B_WIDTH (18)
) back_low_multiplier (
    .clk (clk),
    .a   ({1'b0, back_mul_a[7:0]}),
    .b   (back_mul_b),
    .p   (back_low_full)
);

pair_product #(
    .A_WIDTH (8),
    .B_WIDTH (18)
) back_high_multiplier (
    .clk (clk),
    .a   ({1'b0, back_mul_a[14:8]}),
    .b   (back_mul_b),
    .p   (back_high_full)
);

wire [25:0] back_low = back_low_full[25:0];
wire [24:0] back_high = back_high_full[24:0];

// SWITCH POLYNOMIALS
// The dsw constant term goes in as 4 * (15u - 30720), so that no partial sum leaves 18 bits.
wire signed [17:0] u_wide = {5'd0, back_u};
wire signed [17:0] u2_wide = {5'd0, back_u2};
wire signed [17:0] sw_linear = (u_wide <<< 4) - u_wide - 18'sd40960;
wire signed [17:0] dsw_linear = ((u_wide <<< 4) - u_wide - 18'sd30720) <<< 2;
wire signed [17:0] sw_full = poly_sw - (u2_wide <<< 2) - (u2_wide <<< 1);
wire signed [17:0] dsw_full = poly_dsw - (((u2_wide <<< 4) - u2_wide) <<< 1);

always @(posedge clk) begin
    case (back_step)
    5'd1: begin
        poly_sw <= sw_linear;
        poly_dsw <= dsw_linear;
    end
    5'd4: begin
        poly_sw <= sw_full;
        poly_dsw <= dsw_full;
    end
    default: begin
    end
    endcase
end

always @(posedge clk) begin
    if (back_step == 5'd3)
        back_u2 <= back_result[12:0];
end

// BACK ROUNDING
// Rounded as in the front engine, with the sw offset of 4096 added above the rounding bit.
reg back_shift11;
reg back_offset;

always @(posedge clk) begin
    back_shift11 <= (front_step != FRONT_LAST[4:0]) && (back_step >= 5'd16) && (back_step <= 5'd18);
    back_offset <= (front_step != FRONT_LAST[4:0]) && (back_step == 5'd7);
end

wire        [4:0]  back_middle = back_high[4:0] + back_low[12:8];
wire               back_odd = back_shift11 ? back_middle[3] : back_middle[4];
wire        [35:0] back_bias = back_offset ? 36'h10007ff : back_shift11 ? 36'h3ff : 36'h7ff;
wire        [35:0] back_biased = {{3{back_high[24]}}, back_high, 8'd0} + {{10{back_low[25]}}, back_low} + back_bias + {35'd0, back_odd};

wire signed [22:0] back_rounded = back_shift11 ? back_biased[33:11] : back_biased[34:12];

always @(posedge clk) begin
    case (back_step)
    5'd2, 5'd5, 5'd9:
        back_result <= back_rounded[15:0];
    5'd8:
        if (back_rounded < 23'sd0)
            back_result <= 16'sd0;
        else if (back_rounded > 23'sd4096)
            back_result <= 16'sd4096;
        else
            back_result <= back_rounded[15:0];
    5'd11, 5'd14, 5'd17, 5'd18, 5'd19:
        if (back_rounded > 23'sd32767)
            back_result <= 16'sd32767;
        else if (back_rounded < -23'sd32768)
            back_result <= -16'sd32768;
        else
            back_result <= back_rounded[15:0];
    default: begin
    end
    endcase
end

// ENVIRONMENT ROW
reg signed [13:0] back_dsw;
reg        [14:0] back_s;
reg signed [15:0] back_r1;
reg signed [15:0] back_r2;

always @(posedge clk) begin
    case (back_step)
    5'd10:
        back_dsw <= back_live ? back_result[13:0] : 14'sd0;
    5'd12:
        back_s <= back_result[14:0];
    5'd18:
        back_r1 <= back_result;
    5'd19:
        back_r2 <= back_result;
    default: begin
    end
    endcase
end

always @(posedge clk) begin
    if (back_step == BACK_LAST[4:0]) begin
        s <= {1'b0, back_s};
        r1 <= back_r1;
        r2 <= back_r2;
        r3 <= back_result;
    end
end

// SLOT BUFFER
reg        [1:0]  write_slot;
reg        [1:0]  read_slot;
reg        [1:0]  force_slot;
reg        [14:0] slot_inv_r [0:PAIR_DEPTH-1];
reg        [14:0] slot_s     [0:PAIR_DEPTH-1];
reg signed [13:0] slot_dsw   [0:PAIR_DEPTH-1];
reg signed [15:0] slot_dx    [0:PAIR_DEPTH-1];
reg signed [15:0] slot_dy    [0:PAIR_DEPTH-1];
reg signed [15:0] slot_dz    [0:PAIR_DEPTH-1];
reg        [14:0] slot_idx   [0:PAIR_DEPTH-1];
reg               slot_pad   [0:PAIR_DEPTH-1];
wire              slot_write = (back_step == BACK_LAST[4:0]) && back_pass2;

always @(posedge clk) begin
    if (slot_write) begin
        slot_inv_r[write_slot] <= back_inv_r;
        slot_s[write_slot] <= back_s;
        slot_dsw[write_slot] <= back_dsw;
        slot_dx[write_slot] <= back_dx;
        slot_dy[write_slot] <= back_dy;
        slot_dz[write_slot] <= back_dz;
        slot_idx[write_slot] <= back_idx;
        slot_pad[write_slot] <= back_pad;
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        write_slot <= 2'd0;
        read_slot <= 2'd0;
    end else begin
        if (slot_write)
            write_slot <= write_slot + 2'd1;
        if (force_start)
            read_slot <= read_slot + 2'd1;
    end
end

// The force engine reads its entry in place after freeing it. A later slot can reuse the entry
// only PAIR_ENV_LATENCY cycles after its own start, which is after the force has finished.
always @(posedge clk) begin
    if (force_start)
        force_slot <= read_slot;
end

wire        [14:0] entry_inv_r = slot_inv_r[force_slot];
wire        [14:0] entry_s = slot_s[force_slot];
wire signed [13:0] entry_dsw = slot_dsw[force_slot];
wire signed [15:0] entry_dx = slot_dx[force_slot];
wire signed [15:0] entry_dy = slot_dy[force_slot];
wire signed [15:0] entry_dz = slot_dz[force_slot];
wire        [14:0] entry_idx = slot_idx[force_slot];
wire               entry_pad = slot_pad[force_slot];

// FORCE SEQUENCE
reg [5:0] force_step;

always @(posedge clk) begin
    if (!rst_n)
        force_step <= 6'd0;
    else if (force_start)
        force_step <= 6'd1;
    else if (force_step == FORCE_LAST[5:0])
        force_step <= 6'd0;
    else if (force_step != 6'd0)
        force_step <= force_step + 6'd1;
end

// GRADIENT CAPTURE
reg signed [16:0] force_gs;
reg signed [15:0] force_gr1;
reg signed [15:0] force_gr2;
reg signed [15:0] force_gr3;

always @(posedge clk) begin
    if (force_start) begin
        force_gs <= {gr0[15], gr0} + {gsn[15], gsn};
        force_gr1 <= gr1;
        force_gr2 <= gr2;
        force_gr3 <= gr3;
    end
end

// FORCE MULTIPLIER
// The 24-bit operands gve, B and C go through the multiplier in two passes, the upper 12 bits
// first and then the lower 12 bits unsigned, to keep it at 17x19 like the other stages.
reg signed [16:0] force_mul_a;
reg signed [18:0] force_mul_b;
wire       [27:0] force_low_full;
wire       [25:0] force_high;
reg signed [13:0] ex;
reg signed [13:0] ey;
reg signed [13:0] ez;
reg signed [17:0] a_value;
reg        [14:0] q_value;
reg signed [23:0] gve_value;
reg signed [23:0] b_value;
reg signed [23:0] c_value;

wire signed [18:0] inv_r_wide = {4'd0, entry_inv_r};
reg  signed [18:0] a_minus_s;
reg  signed [18:0] a_minus_2s;
wire signed [16:0] gve_high = {{5{gve_value[23]}}, gve_value[23:12]};
wire signed [16:0] gve_low = {5'd0, gve_value[11:0]};
wire signed [16:0] b_high = {{5{b_value[23]}}, b_value[23:12]};
wire signed [16:0] b_low = {5'd0, b_value[11:0]};
wire signed [16:0] c_high = {{5{c_value[23]}}, c_value[23:12]};
wire signed [16:0] c_low = {5'd0, c_value[11:0]};

// The B factors are registered a step ahead of their use at steps 9 and 11, which keeps the
// subtract off the operand path. a_value is written at step 7 and read-only after that.
always @(posedge clk) begin
    a_minus_s <= {a_value[17], a_value} - {4'd0, entry_s};
    a_minus_2s <= {a_value[17], a_value} - {3'd0, entry_s, 1'b0};
end

always @(posedge clk) begin
    case (force_step)
    6'd1: begin  // ex, ey, ez
        force_mul_a <= {entry_dx[15], entry_dx};
        force_mul_b <= inv_r_wide;
    end
    6'd2: begin
        force_mul_a <= {entry_dy[15], entry_dy};
        force_mul_b <= inv_r_wide;
    end
    6'd3: begin
        force_mul_a <= {entry_dz[15], entry_dz};
        force_mul_b <= inv_r_wide;
    end
    6'd4: begin  // a
        force_mul_a <= {{3{entry_dsw[13]}}, entry_dsw};
        force_mul_b <= {3'd0, invw};
    end
    6'd5: begin  // gve
        force_mul_a <= {force_gr1[15], force_gr1};
        force_mul_b <= {{5{ex[13]}}, ex};
    end
    6'd6: begin
        force_mul_a <= {force_gr2[15], force_gr2};
        force_mul_b <= {{5{ey[13]}}, ey};
    end
    6'd7: begin
        force_mul_a <= {force_gr3[15], force_gr3};
        force_mul_b <= {{5{ez[13]}}, ez};
    end
    6'd8: begin  // q
        force_mul_a <= {2'd0, entry_s};
        force_mul_b <= inv_r_wide;
    end
    6'd9: begin  // B
        force_mul_a <= force_gs;
        force_mul_b <= a_minus_s;
    end
    6'd11: begin
        force_mul_a <= gve_high;
        force_mul_b <= a_minus_2s;
    end
    6'd12: begin
        force_mul_a <= gve_low;
    end
    6'd16: begin  // C
        force_mul_a <= b_high;
        force_mul_b <= inv_r_wide;
    end
    6'd17: begin
        force_mul_a <= b_low;
    end
    6'd18: begin  // Fx
        force_mul_a <= {force_gr1[15], force_gr1};
        force_mul_b <= {4'd0, q_value};
    end
    6'd21: begin
        force_mul_a <= c_high;
        force_mul_b <= {{5{ex[13]}}, ex};
    end
    6'd22: begin
        force_mul_a <= c_low;
    end
    6'd23: begin  // Fy
        force_mul_a <= {force_gr2[15], force_gr2};
        force_mul_b <= {4'd0, q_value};
    end
    6'd24: begin
        force_mul_a <= c_high;
        force_mul_b <= {{5{ey[13]}}, ey};
    end
    6'd25: begin
        force_mul_a <= c_low;
    end
    6'd26: begin  // Fz
        force_mul_a <= {force_gr3[15], force_gr3};
        force_mul_b <= {4'd0, q_value};
    end
    6'd27: begin
        force_mul_a <= c_high;
        force_mul_b <= {{5{ez[13]}}, ez};
    end
    6'd28: begin
        force_mul_a <= c_low;
    end
    default: begin
    end
    endcase
end

pair_product #(
    .A_WIDTH (17),
    .B_WIDTH (11)
) force_low_multiplier (
    .clk (clk),
    .a   (force_mul_a),
    .b   ({1'b0, force_mul_b[9:0]}),
    .p   (force_low_full)
);

pair_product #(
    .A_WIDTH (17),
    .B_WIDTH (9)
) force_high_multiplier (
    .clk (clk),
    .a   (force_mul_a),
    .b   (force_mul_b[18:10]),
    .p   (force_high)
);

wire [26:0] force_low = force_low_full[26:0];

// ACCUMULATE CONTROL
// The controls are decoded one step ahead and registered, to keep the decode off the accumulator path.
reg sum_enable;
reg sum_load;
reg sum_negate;
reg sum_exact;
reg sum_low;
reg sum_round11;

always @(posedge clk) begin
    sum_enable <= 1'b0;
    sum_load <= 1'b0;
    sum_negate <= 1'b0;
    sum_exact <= 1'b0;
    sum_low <= 1'b0;
    sum_round11 <= 1'b0;
    if (rst_n && !force_start) begin
        case (force_step)
        6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd9, 6'd10: begin
            sum_enable <= 1'b1;
            sum_load <= 1'b1;
        end
        6'd7, 6'd8: begin
            sum_enable <= 1'b1;
        end
        6'd12: begin
            sum_enable <= 1'b1;
            sum_exact <= 1'b1;
        end
        6'd13, 6'd18: begin
            sum_enable <= 1'b1;
            sum_low <= 1'b1;
        end
        6'd17: begin
            sum_enable <= 1'b1;
            sum_load <= 1'b1;
            sum_exact <= 1'b1;
        end
        6'd19, 6'd24, 6'd27: begin
            sum_enable <= 1'b1;
            sum_load <= 1'b1;
            sum_negate <= 1'b1;
        end
        6'd22, 6'd25, 6'd28: begin
            sum_enable <= 1'b1;
            sum_negate <= 1'b1;
            sum_exact <= 1'b1;
        end
        6'd23, 6'd26, 6'd29: begin
            sum_enable <= 1'b1;
            sum_negate <= 1'b1;
            sum_low <= 1'b1;
        end
        default: begin
        end
        endcase
        sum_round11 <= (force_step >= 6'd2) && (force_step <= 6'd4);
    end
end

// ROUND AND ACCUMULATE
// The product is high * 2^10 + low. A rounded quotient enters the accumulator as the two partial
// quotients plus the carry out of the bits below the rounding point and the rounding increment.
// A subtracted term is added inverted with both carries inverted too, which gives
// -(quotient + round_up) in one adder.
// An upper-half product is added exactly and leaves its LSB in high_parity, because the tie of
// the lower half must round to even on the whole quotient.
reg  signed [33:0] force_sum;
reg                high_parity;
wire        [2:0]  low_fraction = {1'b0, force_high[1:0]} + {1'b0, force_low[11:10]};
wire               low_sticky = |force_low[9:0];
wire               carry11 = force_high[0] & force_low[10];
wire               guard11 = force_high[0] ^ force_low[10];
wire               quotient_lsb = sum_round11 ? (force_high[1] ^ force_low[11] ^ carry11) : (force_high[2] ^ force_low[12] ^ low_fraction[2]);
wire               quotient_odd = quotient_lsb ^ (sum_low & high_parity);
wire               force_guard = sum_round11 ? guard11 : low_fraction[1];
wire               force_sticky = sum_round11 ? low_sticky : (low_fraction[0] | low_sticky);
wire               round_up = !sum_exact & force_guard & (force_sticky | quotient_odd);
wire               low_carry = !sum_exact & (sum_round11 ? carry11 : low_fraction[2]);
reg         [33:0] high_term;
reg         [33:0] low_term;

always @* begin
    if (sum_exact) begin
        high_term = {force_high[23:0], 10'd0};
        low_term = {{7{force_low[26]}}, force_low};
    end else if (sum_round11) begin
        high_term = {{9{force_high[25]}}, force_high[25:1]};
        low_term = {{18{force_low[26]}}, force_low[26:11]};
    end else begin
        high_term = {{10{force_high[25]}}, force_high[25:2]};
        low_term = {{19{force_low[26]}}, force_low[26:12]};
    end
end

wire        [33:0] high_addend = sum_negate ? ~high_term : high_term;
wire        [33:0] low_addend = sum_negate ? ~low_term : low_term;
wire        [33:0] sum_base = sum_load ? 34'd0 : force_sum;
wire        [33:0] force_plain;
wire        [33:0] force_plus_one;
wire        [33:0] force_plus_two;
wire               first_carry = sum_negate ^ low_carry;
wire               second_carry = sum_negate ^ round_up;

// The two carries come late from the low partial bits, so the three possible sums are formed in
// parallel from the early operands and the carries only select one of them.
pair_sum #(
    .WIDTH (34)
) force_plain_sum (
    .a       (sum_base),
    .b       (high_addend),
    .c       (low_addend),
    .carry_a (1'b0),
    .carry_b (1'b0),
    .sum     (force_plain)
);

pair_sum #(
    .WIDTH (34)
) force_one_sum (
    .a       (sum_base),
    .b       (high_addend),
    .c       (low_addend),
    .carry_a (1'b1),
    .carry_b (1'b0),
    .sum     (force_plus_one)
);

pair_sum #(
    .WIDTH (34)
) force_two_sum (
    .a       (sum_base),
    .b       (high_addend),
    .c       (low_addend),
    .carry_a (1'b1),
    .carry_b (1'b1),
    .sum     (force_plus_two)
);

wire        [33:0] force_next = (first_carry & second_carry) ? force_plus_two :
                                (first_carry | second_carry) ? force_plus_one : force_plain;

always @(posedge clk) begin
    if (sum_enable)
        force_sum <= force_next;
    if (sum_exact)
        high_parity <= force_low[0];
end

// FORCE SATURATE
wire signed [23:0] force_sat = (force_sum > 34'sd8388607) ? 24'sh7fffff :
                               (force_sum < -34'sd8388608) ? -24'sh800000 :
                               force_sum[23:0];

// Direction cosines stay within +-4113 for every input, because inv_r is at most 0.5 % above
// 1/r, so 14 bits hold the saturated value exactly. Fx and Fy wait in the gve and B registers,
// which are free once C has been issued.
always @(posedge clk) begin
    case (force_step)
    6'd4:
        ex <= force_sat[13:0];
    6'd5:
        ey <= force_sat[13:0];
    6'd6:
        ez <= force_sat[13:0];
    6'd7:
        a_value <= force_sat[17:0];
    6'd10, 6'd25:
        gve_value <= force_sat;
    6'd11:
        q_value <= (force_sum > 34'sd32767) ? 15'h7fff : force_sum[14:0];
    6'd15, 6'd28:
        b_value <= force_sat;
    6'd20:
        c_value <= force_sat;
    default: begin
    end
    endcase
end

always @(posedge clk) begin
    if (force_step == FORCE_LAST[5:0]) begin
        fx <= gve_value;
        fy <= b_value;
        fz <= force_sat;
        f_idx <= entry_idx;
        f_pad <= entry_pad;
    end
end

endmodule
