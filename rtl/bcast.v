// Broadcast pipeline from the store output register to the hub register.
module bcast (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [15:0] issue_sched,
    input  wire        issue_stall,
    input  wire        issue_read,
    input  wire [3:0]  issue_tile,
    input  wire [95:0] row_data,
    input  wire [11:0] bias_data,

    output reg  [95:0] bc_weight,
    output reg  [11:0] bc_bias,
    output reg  [15:0] bc_sched,
    output reg         bc_stall,
    output reg  [15:0] res_sel
);

reg [15:0] word_sched;
reg        word_stall;
reg [15:0] word_sel;

integer tile;

// CYCLE 0 WORD
always @(posedge clk) begin
    if (!rst_n) begin
        word_sched <= 16'd0;
        word_stall <= 1'b0;
        word_sel   <= 16'd0;
    end else begin
        word_sched <= issue_sched;
        word_stall <= issue_stall;
        for (tile = 0; tile < 16; tile = tile + 1) begin
            word_sel[tile] <= issue_read && (issue_tile == tile[3:0]);
        end
    end
end

// CYCLE 1 HUB REGISTER
always @(posedge clk) begin
    if (!rst_n) begin
        bc_sched <= 16'd0;
        bc_stall <= 1'b0;
        res_sel  <= 16'd0;
    end else begin
        bc_sched <= word_sched;
        bc_stall <= word_stall;
        res_sel  <= word_sel;
    end
end

always @(posedge clk) begin
    bc_weight <= row_data;
    bc_bias   <= bias_data;
end

endmodule
