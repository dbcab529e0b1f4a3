// Channel register stage between the hub and one group of tiles.
module channel_stage #(
    parameter TILES = 4,
    // Four tiles only: 0 merges the far pair into the near pair's gate (a chain, for a stage whose
    // result leaves past the near pair), 1 merges each pair at its own pins and joins the two pair
    // buses at the stage (for a stage that stands between its pairs).
    parameter PAIR_JOIN = 0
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

wire [127:0] merged;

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
// The OR is built in the order of the channel: tiles 0 and 1 face each other across it, and so do
// tiles 2 and 3, a row further from the stage or on its other side. With PAIR_JOIN at 0 the far
// pair is merged where its pins are, and that one bus is merged with the near pair where theirs are,
// so the channel carries one 128-bit result bus beside the broadcast instead of one for each tile.
// With PAIR_JOIN at 1 each pair is merged where its pins are and the two pair buses are joined at
// the stage, so that no pair's bus runs into the other pair's channel and back. The merge cells
// are kept as their own modules, or synthesis would fold them into one OR4 for each bit.
generate
    if (TILES == 4 && PAIR_JOIN != 0) begin : g_join
        wire [127:0] low_pair;
        wire [127:0] high_pair;
        result_or2 u_low (
            .a (res_data[0 +: 128]),
            .b (res_data[128 +: 128]),
            .y (low_pair)
        );
        result_or2 u_high (
            .a (res_data[256 +: 128]),
            .b (res_data[384 +: 128]),
            .y (high_pair)
        );
        result_or2 u_join (
            .a (low_pair),
            .b (high_pair),
            .y (merged)
        );
    end else if (TILES == 4) begin : g_four
        wire [127:0] far_pair;
        result_or2 u_far (
            .a (res_data[256 +: 128]),
            .b (res_data[384 +: 128]),
            .y (far_pair)
        );
        result_or3 u_near (
            .a (res_data[0 +: 128]),
            .b (res_data[128 +: 128]),
            .c (far_pair),
            .y (merged)
        );
    end else if (TILES == 2) begin : g_two
        result_or2 u_pair (
            .a (res_data[0 +: 128]),
            .b (res_data[128 +: 128]),
            .y (merged)
        );
    end else begin : g_any
        reg [127:0] any_merge;
        always @(*) begin
            any_merge = 128'd0;
            for (tile = 0; tile < TILES; tile = tile + 1) begin
                any_merge = any_merge | res_data[128*tile +: 128];
            end
        end
        assign merged = any_merge;
    end
endgenerate

always @(posedge clk) begin
    group_valid <= |res_valid;
    group_data  <= merged;
end

endmodule
