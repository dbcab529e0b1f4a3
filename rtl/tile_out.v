// Pair-force register and the result read port of the tile.
module tile_out #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                compute_clk,
    input  wire                rst_n,

    input  wire                force_capture,
    input  wire signed  [23:0] fx,
    input  wire signed  [23:0] fy,
    input  wire signed  [23:0] fz,
    input  wire         [14:0] f_idx,
    input  wire                f_pad,

    input  wire                read_force,
    input  wire                read_drain,
    input  wire          [2:0] drain_beat,
    output reg           [7:0] drain_row,
    input  wire [24*LANES-1:0] row_data,

    output reg                 res_valid,
    output reg         [127:0] res_data
);

// FORCE REGISTER
reg [87:0] force_word;

always @(posedge compute_clk) begin
    if (force_capture)
        force_word <= {f_pad, f_idx, fz, fy, fx};
end

// READ SELECT
reg read_force_q;
reg read_drain_q;

always @(posedge clk) begin
    if (!rst_n) begin
        read_force_q <= 1'b0;
        read_drain_q <= 1'b0;
        drain_row <= 8'd0;
    end else begin
        read_force_q <= read_force;
        read_drain_q <= read_drain;
        drain_row <= read_drain ? 8'd1 << drain_beat : 8'd0;
    end
end

// DESCRIPTOR ROUNDING
wire [16*LANES-1:0] descriptor;

genvar l;
generate
for (l = 0; l < LANES; l = l + 1) begin : lane
    wire signed [23:0] value = row_data[24*l +: 24];
    wire signed [15:0] shifted = value[23:8];
    wire signed [16:0] round_up = {16'd0, value[7] & ((|value[6:0]) | value[8])};
    wire signed [16:0] rounded = shifted + round_up;

    assign descriptor[16*l +: 16] = rounded > 17'sd32767 ? 16'h7fff : rounded[15:0];
end
endgenerate

// RESULT
always @(posedge clk) begin
    if (!rst_n) begin
        res_valid <= 1'b0;
        res_data <= 128'd0;
    end else begin
        res_valid <= read_force_q || read_drain_q;
        res_data <= read_force_q ? {40'd0, force_word} : read_drain_q ? descriptor : 128'd0;
    end
end

endmodule
