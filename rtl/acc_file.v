// Accumulator file of 64 saturating 24-bit entries, one row of eight per gated clock.
module acc_file #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                scan_en,
    input  wire                stall,
    input  wire                clear,

    input  wire                acc_valid,
    input  wire          [7:0] acc_row,
    input  wire [24*LANES-1:0] acc_data,

    input  wire                load_valid,
    input  wire          [2:0] load_row,
    input  wire [16*LANES-1:0] load_data,

    input  wire          [7:0] read_row,
    input  wire          [7:0] drain_row,
    output wire [24*LANES-1:0] row_data
);

// The accumulate row, the pass-2 read row and the drain row are never active together,
// so one AND-OR select serves all three.
wire [7:0] select = acc_row | read_row | drain_row;
wire [24*LANES*8-1:0] entries;

// NEXT ROW VALUE
wire [24*LANES-1:0] next_row;

genvar l;
genvar j;
generate
for (l = 0; l < LANES; l = l + 1) begin : lane
    reg [23:0] selected;
    integer k;

    always @(*) begin
        selected = 24'd0;
        for (k = 0; k < 8; k = k + 1)
            selected = selected | ({24{select[k]}} & entries[24*(LANES*k+l) +: 24]);
    end

    assign row_data[24*l +: 24] = selected;

    wire signed [23:0] current = selected;
    wire signed [23:0] product = acc_data[24*l +: 24];
    wire signed [24:0] sum = current + product;
    wire        [23:0] saturated = sum > 25'sd8388607 ? 24'h7fffff : sum < -25'sd8388608 ? 24'h800000 : sum[23:0];
    wire        [15:0] gradient = load_data[16*l +: 16];

    assign next_row[24*l +: 24] = load_valid ? {{8{gradient[15]}}, gradient} : clear ? 24'd0 : saturated;
end

// ROWS
for (j = 0; j < 8; j = j + 1) begin : row
    wire enable = (acc_valid && acc_row[j] && !stall) || (load_valid && load_row == j) || clear;
    wire row_clk;
    reg [24*LANES-1:0] value;

    clock_gate gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
    );

    always @(posedge row_clk) begin
        value <= next_row;
    end

    assign entries[24*LANES*j +: 24*LANES] = value;
end
endgenerate

endmodule
