// Channel register stage between the hub and one group of tiles.
module channel_stage #(
    parameter TILES = 4
) (
    input  wire                 clk,

    input  wire [95:0]          hub_weight,
    input  wire [11:0]          hub_bias,
    input  wire [15:0]          hub_sched,
    input  wire                 hub_stall,
    input  wire [TILES-1:0]     hub_sel,
    input  wire [TILES-1:0]     hub_load_valid,
    input  wire                 hub_load_kind,
    input  wire [2:0]           hub_load_beat,
    input  wire [127:0]         hub_load_data,

    output reg  [95:0]          bc_weight,
    output reg  [11:0]          bc_bias,
    output reg  [15:0]          bc_sched,
    output reg                  bc_stall,
    output reg  [TILES-1:0]     res_sel,
    output reg  [TILES-1:0]     ld_valid,
    output reg                  ld_kind,
    output reg  [2:0]           ld_beat,
    output reg  [127:0]         ld_data,

    input  wire [TILES-1:0]     res_valid,
    input  wire [128*TILES-1:0] res_data,
    output reg                  group_valid,
    output reg  [127:0]         group_data
);

reg [127:0] merged;

integer tile;

// BROADCAST AND LOAD BUS
// No reset here: the hub registers ahead are reset, and they clear these one cycle later,
// while the tiles are still held in reset. The stages all register the same hub outputs,
// so the block is kept, or synthesis would merge them into one register for the die.
(* keep *)
always @(posedge clk) begin
    bc_weight <= hub_weight;
    bc_bias   <= hub_bias;
    bc_sched  <= hub_sched;
    bc_stall  <= hub_stall;
    res_sel   <= hub_sel;
    ld_valid  <= hub_load_valid;
    ld_kind   <= hub_load_kind;
    ld_beat   <= hub_load_beat;
    ld_data   <= hub_load_data;
end

// GROUP MERGE
// A tile holds res_data at zero while res_valid is low, so a plain OR merges the group.
always @(*) begin
    merged = 128'd0;
    for (tile = 0; tile < TILES; tile = tile + 1) begin
        merged = merged | res_data[128*tile +: 128];
    end
end

always @(posedge clk) begin
    group_valid <= |res_valid;
    group_data  <= merged;
end

endmodule
