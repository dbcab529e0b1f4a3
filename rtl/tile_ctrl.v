// Tile input registers, stall gate, neighbor queue and schedule decode.
module tile_ctrl #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire [12*LANES-1:0] bc_weight,
    input  wire         [11:0] bc_bias,
    input  wire         [15:0] bc_sched,
    input  wire                bc_stall,
    input  wire                res_sel,
    input  wire                ld_valid,
    input  wire                ld_kind,
    input  wire          [2:0] ld_beat,
    input  wire        [127:0] ld_data,

    output wire                compute_clk,
    output reg                 reset_n,
    output reg                 stall,
    output reg  [12*LANES-1:0] weight,
    output reg          [11:0] bias,

    output wire                const_load,
    output wire                load_w1,
    output wire                load_b1,
    output wire                clear,
    output wire                flush,

    output reg                 lane_valid,
    output reg           [3:0] lane_op,
    output reg           [3:0] lane_index,
    output reg                 lane_parity,
    output reg                 tanh_valid,
    output reg           [1:0] tanh_op,
    output reg           [3:0] tanh_index,
    output reg                 tanh_parity,
    output reg                 capture,
    output reg                 capture_parity,
    output reg                 force_start,
    output reg                 force_capture,
    output reg                 start,
    output reg                 pass2,
    output reg           [7:0] read_row,

    output wire         [63:0] entry,
    output wire                load_valid,
    output wire          [2:0] load_row,
    output wire        [127:0] load_data,

    output wire                read_force,
    output wire                read_drain,
    output wire          [2:0] drain_beat
);

`include "sched_params.vh"

localparam OP_RUN1 = 3'd1;
localparam OP_RUN2 = 3'd2;
localparam OP_CLEAR = 3'd3;
localparam OP_LOADW = 3'd4;
localparam OP_CONST = 3'd5;
localparam OP_DRAIN = 3'd6;

// INPUT REGISTERS
reg  [15:0] sched;
reg         res_sel_q;
reg         ld_valid_q;
reg         ld_kind_q;
reg   [2:0] ld_beat_q;
reg [127:0] ld_data_q;

always @(posedge clk) begin
    reset_n <= rst_n;
end

always @(posedge clk) begin
    if (!reset_n) begin
        sched <= 16'd0;
        stall <= 1'b0;
        res_sel_q <= 1'b0;
        ld_valid_q <= 1'b0;
    end else begin
        sched <= bc_sched;
        stall <= bc_stall;
        res_sel_q <= res_sel;
        ld_valid_q <= ld_valid;
    end
end

always @(posedge clk) begin
    weight <= bc_weight;
    bias <= bc_bias;
    ld_kind_q <= ld_kind;
    ld_beat_q <= ld_beat;
    ld_data_q <= ld_data;
end

// COMPUTE CLOCK
// The gate stays open during reset so that the synchronous resets behind it take effect.
clock_gate compute_gate (
    .clk       (clk),
    .enable    (!stall || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (compute_clk)
);

// WORD DECODE
wire [2:0] op = sched[2:0];
wire [5:0] phase = sched[8:3];
wire [4:0] mask = sched[13:9];
wire       run = op == OP_RUN1 || op == OP_RUN2;

assign const_load = op == OP_CONST;
assign load_w1 = op == OP_LOADW && !phase[0];
assign load_b1 = op == OP_LOADW && phase[0];
assign clear = op == OP_CLEAR && !stall;
assign flush = op == OP_CLEAR;

wire [SCHED_ROM_WIDTH-1:0] rom_word;

sched_tile_rom rom (
    .pass2 (op == OP_RUN2),
    .phase (phase),
    .word  (rom_word)
);

wire [3:0] rom_lane_op;
wire [3:0] rom_lane_index;
wire [2:0] rom_lane_stage;
wire [1:0] rom_tanh_op;
wire [3:0] rom_tanh_index;
wire [2:0] rom_tanh_stage;
wire       rom_capture;
wire [2:0] rom_capture_stage;
wire       rom_force_start;
wire [2:0] rom_force_start_stage;
wire       rom_force_capture;
wire [2:0] rom_force_capture_stage;

assign {rom_lane_op, rom_lane_index, rom_lane_stage,
        rom_tanh_op, rom_tanh_index, rom_tanh_stage,
        rom_capture, rom_capture_stage,
        rom_force_start, rom_force_start_stage,
        rom_force_capture, rom_force_capture_stage} = rom_word;

// A stage above the mask width is never live.
wire [7:0] live = {3'b000, mask};

// SLOT PARITY
reg  period_parity;
wire next_parity = run && phase == 6'd0 ? !period_parity : period_parity;

always @(posedge compute_clk) begin
    if (!reset_n)
        period_parity <= 1'b0;
    else
        period_parity <= next_parity;
end

// DECODED WORD
wire lane_live = run && rom_lane_op != LANE_NONE && live[rom_lane_stage];
wire lane_reads_row = rom_lane_op == LANE_GG || rom_lane_op == LANE_GRB;

always @(posedge compute_clk) begin
    if (!reset_n) begin
        lane_valid <= 1'b0;
        tanh_valid <= 1'b0;
        capture <= 1'b0;
        force_start <= 1'b0;
        force_capture <= 1'b0;
        start <= 1'b0;
        read_row <= 8'd0;
    end else begin
        lane_valid <= lane_live;
        tanh_valid <= run && rom_tanh_op != TANH_NONE && live[rom_tanh_stage];
        capture <= run && rom_capture && live[rom_capture_stage];
        force_start <= run && rom_force_start && live[rom_force_start_stage];
        force_capture <= run && rom_force_capture && live[rom_force_capture_stage];
        start <= run && phase == 6'd0 && mask[0];
        read_row <= lane_live && lane_reads_row ? 8'd1 << rom_lane_index[2:0] : 8'd0;
    end
end

always @(posedge compute_clk) begin
    lane_op <= rom_lane_op;
    lane_index <= rom_lane_index;
    lane_parity <= next_parity ^ rom_lane_stage[0];
    tanh_op <= rom_tanh_op;
    tanh_index <= rom_tanh_index;
    tanh_parity <= next_parity ^ rom_tanh_stage[0];
    capture_parity <= next_parity ^ rom_capture_stage[0];
    pass2 <= op == OP_RUN2;
end

// NEIGHBOR QUEUE
// An entry that arrives into an empty queue in the cycle of its pop goes straight through.
reg [63:0] queue0;
reg [63:0] queue1;
reg        write_pointer;
reg        read_pointer;
reg  [1:0] count;

wire push = ld_valid_q && !ld_kind_q;
wire pop = start && !stall;
wire bypass = count == 2'd0;

assign entry = bypass ? ld_data_q[63:0] : read_pointer ? queue1 : queue0;

always @(posedge clk) begin
    if (!reset_n) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        count <= 2'd0;
    end else begin
        if (push && !(pop && bypass))
            write_pointer <= !write_pointer;
        if (pop && !bypass)
            read_pointer <= !read_pointer;
        count <= count + {1'b0, push} - {1'b0, pop};
    end
end

always @(posedge clk) begin
    if (push && !(pop && bypass) && !write_pointer)
        queue0 <= ld_data_q[63:0];
    if (push && !(pop && bypass) && write_pointer)
        queue1 <= ld_data_q[63:0];
end

// GRADIENT LOAD
assign load_valid = ld_valid_q && ld_kind_q;
assign load_row = ld_beat_q;
assign load_data = ld_data_q;

// RESULT READ
assign read_force = res_sel_q && op != OP_DRAIN;
assign read_drain = res_sel_q && op == OP_DRAIN;
assign drain_beat = phase[2:0];

endmodule
