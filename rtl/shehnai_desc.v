// Shehnai-DESC top: sixteen descriptor tiles fed and drained by the hub logic.
module shehnai_desc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,

    input  wire         nbr_valid,
    output wire         nbr_ready,
    input  wire [63:0]  nbr_data,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    output wire         desc_valid,
    input  wire         desc_ready,
    output wire [127:0] desc_data,

    input  wire         grad_valid,
    output wire         grad_ready,
    input  wire [127:0] grad_data,

    output wire         force_valid,
    input  wire         force_ready,
    output wire [127:0] force_data,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

localparam DESC_ADDR_BITS  = 4;
localparam FORCE_ADDR_BITS = 3;
localparam GROUPS          = 5;

wire          core_sync_n;
wire          core_reg_sync_n;
wire          reg_sync_n;
wire          reg_core_sync_n;
wire          port_open;

wire          acc_load;
wire          acc_valid;
wire          acc_write;
wire [15:0]   acc_addr;
wire [31:0]   acc_wdata;
wire [31:0]   acc_rdata;

wire          enable;
wire          busy;
wire          batch_start;
wire          batch_done;
wire          slot_ready;
wire          pop_now;
wire          grad_done;
wire          atom_drained;
wire          desc_taken;
wire          force_taken;
wire          merge_forces;

wire [15:0]   issue_sched;
wire          issue_stall;
wire          issue_const;
wire [19:0]   issue_row;
wire [3:0]    issue_bias;
wire          issue_read;
wire [3:0]    issue_tile;
wire [95:0]   row_data;
wire [11:0]   bias_data;

wire [95:0]   hub_weight;
wire [11:0]   hub_bias;
wire [15:0]   hub_sched;
wire          hub_stall;
wire [15:0]   hub_sel;
wire [15:0]   hub_load_valid;
wire          hub_load_kind;
wire [2:0]    hub_load_beat;
wire [127:0]  hub_load_data;

wire [96*GROUPS-1:0]  bc_weight;
wire [12*GROUPS-1:0]  bc_bias;
wire [16*GROUPS-1:0]  bc_sched;
wire [GROUPS-1:0]     bc_stall;
wire [15:0]           res_sel;
wire [15:0]           ld_valid;
wire [GROUPS-1:0]     ld_kind;
wire [3*GROUPS-1:0]   ld_beat;
wire [128*GROUPS-1:0] ld_data;
wire [15:0]           res_valid;
wire [2047:0]         res_data;
wire [GROUPS-1:0]     group_valid;
wire [128*GROUPS-1:0] group_data;
wire [63:0]   tile_scan_out;
reg  [7:0]    scan_head;
reg  [7:0]    scan_link;

reg           core_reset_n;
reg           store_reset_n;
reg           sequencer_reset_n;
reg           broadcast_reset_n;
reg           load_reset_n;
reg           merge_reset_n;
reg           tile_rst_n;
reg  [2:0]    open_pipe;

// RESET SYNCHRONIZERS
reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_sync_n)
);

reset_sync u_core_reg_reset (
    .clk       (clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (core_reg_sync_n)
);

reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_sync_n)
);

reset_sync u_reg_core_reset (
    .clk       (reg_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reg_core_sync_n)
);

// RESET RELEASE
// Each hub unit gets its own copy of the logic reset, so that no single flop drives the
// whole hub. The copies are kept, or synthesis merges them back into one.
(* keep *)
always @(posedge clk) begin
    core_reset_n      <= core_sync_n;
    store_reset_n     <= core_sync_n;
    sequencer_reset_n <= core_sync_n;
    broadcast_reset_n <= core_sync_n;
    load_reset_n      <= core_sync_n;
    merge_reset_n     <= core_sync_n;
end

always @(posedge clk) begin
    tile_rst_n <= core_reset_n;
end

always @(posedge clk) begin
    if (!core_reset_n) begin
        open_pipe <= 3'd0;
    end else begin
        open_pipe <= {open_pipe[1:0], 1'b1};
    end
end

// Ports close straight from the synchronizer output and open two cycles after the tile
// reset is released.
assign port_open = core_sync_n && open_pipe[2];

// REGISTER PORT
reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reg_sync_n      (reg_sync_n),
    .reg_core_sync_n (reg_core_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .core_reg_sync_n (core_reg_sync_n),
    .acc_load        (acc_load),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata)
);

// STORE AND SEQUENCER
weight_store u_weight_store (
    .clk         (clk),
    .rst_n       (store_reset_n),
    .acc_load    (acc_load),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (acc_rdata),
    .busy        (busy),
    .batch_done  (batch_done),
    .enable      (enable),
    .issue_const (issue_const),
    .issue_row   (issue_row),
    .issue_bias  (issue_bias),
    .row_data    (row_data),
    .bias_data   (bias_data)
);

sequencer #(
    .DESC_ENTRIES  ((1 << DESC_ADDR_BITS) + 1),
    .FORCE_ENTRIES ((1 << FORCE_ADDR_BITS) + 1)
) u_sequencer (
    .clk          (clk),
    .rst_n        (sequencer_reset_n),
    .enable       (enable),
    .busy         (busy),
    .batch_start  (batch_start),
    .batch_done   (batch_done),
    .slot_ready   (slot_ready),
    .pop_now      (pop_now),
    .grad_done    (grad_done),
    .atom_drained (atom_drained),
    .desc_taken   (desc_taken),
    .force_taken  (force_taken),
    .merge_forces (merge_forces),
    .issue_sched  (issue_sched),
    .issue_stall  (issue_stall),
    .issue_const  (issue_const),
    .issue_row    (issue_row),
    .issue_bias   (issue_bias),
    .issue_read   (issue_read),
    .issue_tile   (issue_tile)
);

// BROADCAST
bcast u_bcast (
    .clk         (clk),
    .rst_n       (broadcast_reset_n),
    .issue_sched (issue_sched),
    .issue_stall (issue_stall),
    .issue_read  (issue_read),
    .issue_tile  (issue_tile),
    .row_data    (row_data),
    .bias_data   (bias_data),
    .bc_weight   (hub_weight),
    .bc_bias     (hub_bias),
    .bc_sched    (hub_sched),
    .bc_stall    (hub_stall),
    .res_sel     (hub_sel)
);

// LOADS
load_dist u_load_dist (
    .clk          (clk),
    .rst_n        (load_reset_n),
    .port_open    (port_open),
    .nbr_valid    (nbr_valid),
    .nbr_ready    (nbr_ready),
    .nbr_data     (nbr_data),
    .grad_valid   (grad_valid),
    .grad_ready   (grad_ready),
    .grad_data    (grad_data),
    .batch_start  (batch_start),
    .atom_drained (atom_drained),
    .pop_now      (pop_now),
    .slot_ready   (slot_ready),
    .grad_done    (grad_done),
    .ld_valid     (hub_load_valid),
    .ld_kind      (hub_load_kind),
    .ld_beat      (hub_load_beat),
    .ld_data      (hub_load_data)
);

// RESULTS
// The southwest group's bus joins the northwest group's beside the northwest stage, so that one
// result bus crosses column 1, in the channel below row 2, instead of one in each channel.
wire [127:0] west_data;

result_or2 u_west_merge (
    .a (group_data[127:0]),
    .b (group_data[255:128]),
    .y (west_data)
);

result_merge #(
    .GROUPS          (GROUPS - 1),
    .DESC_ADDR_BITS  (DESC_ADDR_BITS),
    .FORCE_ADDR_BITS (FORCE_ADDR_BITS)
) u_result_merge (
    .clk         (clk),
    .rst_n       (merge_reset_n),
    .port_open   (port_open),
    .group_valid ({group_valid[GROUPS-1:2], |group_valid[1:0]}),
    .group_data  ({group_data[128*GROUPS-1:256], west_data}),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .force_valid (force_valid),
    .force_ready (force_ready),
    .force_data  (force_data),
    .desc_taken    (desc_taken),
    .force_taken   (force_taken),
    .expect_forces (merge_forces)
);

// CHANNEL STAGES
// Every tile gets exactly one channel register on each broadcast, load and result path,
// so all tiles keep the same depth. Each stage serves the tiles around one channel crossing.
// Tiles 6 and 7 are this stage's near pair: its result goes north to the west merge, so tiles 0
// and 1 are merged first, beside their pins, and their bus runs up the channel once.
channel_stage #(.TILES(4)) u_channel_southwest (
    .clk            (clk),
    .hub_weight     (hub_weight),
    .hub_bias       (hub_bias),
    .hub_sched      (hub_sched),
    .hub_stall      (hub_stall),
    .hub_sel        ({hub_sel[1], hub_sel[0], hub_sel[7], hub_sel[6]}),
    .hub_load_valid ({hub_load_valid[1], hub_load_valid[0], hub_load_valid[7], hub_load_valid[6]}),
    .hub_load_kind  (hub_load_kind),
    .hub_load_beat  (hub_load_beat),
    .hub_load_data  (hub_load_data),
    .bc_weight      (bc_weight[95:0]),
    .bc_bias        (bc_bias[11:0]),
    .bc_sched       (bc_sched[15:0]),
    .bc_stall       (bc_stall[0]),
    .res_sel        ({res_sel[1], res_sel[0], res_sel[7], res_sel[6]}),
    .ld_valid       ({ld_valid[1], ld_valid[0], ld_valid[7], ld_valid[6]}),
    .ld_kind        (ld_kind[0]),
    .ld_beat        (ld_beat[2:0]),
    .ld_data        (ld_data[127:0]),
    .res_valid      ({res_valid[1], res_valid[0], res_valid[7], res_valid[6]}),
    .res_data       ({res_data[255:128], res_data[127:0], res_data[1023:896], res_data[895:768]}),
    .group_valid    (group_valid[0]),
    .group_data     (group_data[127:0])
);

channel_stage #(.TILES(4)) u_channel_northwest (
    .clk            (clk),
    .hub_weight     (hub_weight),
    .hub_bias       (hub_bias),
    .hub_sched      (hub_sched),
    .hub_stall      (hub_stall),
    .hub_sel        ({hub_sel[14], hub_sel[13], hub_sel[11], hub_sel[10]}),
    .hub_load_valid ({hub_load_valid[14], hub_load_valid[13], hub_load_valid[11], hub_load_valid[10]}),
    .hub_load_kind  (hub_load_kind),
    .hub_load_beat  (hub_load_beat),
    .hub_load_data  (hub_load_data),
    .bc_weight      (bc_weight[191:96]),
    .bc_bias        (bc_bias[23:12]),
    .bc_sched       (bc_sched[31:16]),
    .bc_stall       (bc_stall[1]),
    .res_sel        ({res_sel[14], res_sel[13], res_sel[11], res_sel[10]}),
    .ld_valid       ({ld_valid[14], ld_valid[13], ld_valid[11], ld_valid[10]}),
    .ld_kind        (ld_kind[1]),
    .ld_beat        (ld_beat[5:3]),
    .ld_data        (ld_data[255:128]),
    .res_valid      ({res_valid[14], res_valid[13], res_valid[11], res_valid[10]}),
    .res_data       ({res_data[1919:1792], res_data[1791:1664], res_data[1535:1408], res_data[1407:1280]}),
    .group_valid    (group_valid[1]),
    .group_data     (group_data[255:128])
);

channel_stage #(.TILES(2)) u_channel_north (
    .clk            (clk),
    .hub_weight     (hub_weight),
    .hub_bias       (hub_bias),
    .hub_sched      (hub_sched),
    .hub_stall      (hub_stall),
    .hub_sel        ({hub_sel[15], hub_sel[12]}),
    .hub_load_valid ({hub_load_valid[15], hub_load_valid[12]}),
    .hub_load_kind  (hub_load_kind),
    .hub_load_beat  (hub_load_beat),
    .hub_load_data  (hub_load_data),
    .bc_weight      (bc_weight[287:192]),
    .bc_bias        (bc_bias[35:24]),
    .bc_sched       (bc_sched[47:32]),
    .bc_stall       (bc_stall[2]),
    .res_sel        ({res_sel[15], res_sel[12]}),
    .ld_valid       ({ld_valid[15], ld_valid[12]}),
    .ld_kind        (ld_kind[2]),
    .ld_beat        (ld_beat[8:6]),
    .ld_data        (ld_data[383:256]),
    .res_valid      ({res_valid[15], res_valid[12]}),
    .res_data       ({res_data[2047:1920], res_data[1663:1536]}),
    .group_valid    (group_valid[2]),
    .group_data     (group_data[383:256])
);

channel_stage #(.TILES(2)) u_channel_south (
    .clk            (clk),
    .hub_weight     (hub_weight),
    .hub_bias       (hub_bias),
    .hub_sched      (hub_sched),
    .hub_stall      (hub_stall),
    .hub_sel        ({hub_sel[3], hub_sel[2]}),
    .hub_load_valid ({hub_load_valid[3], hub_load_valid[2]}),
    .hub_load_kind  (hub_load_kind),
    .hub_load_beat  (hub_load_beat),
    .hub_load_data  (hub_load_data),
    .bc_weight      (bc_weight[383:288]),
    .bc_bias        (bc_bias[47:36]),
    .bc_sched       (bc_sched[63:48]),
    .bc_stall       (bc_stall[3]),
    .res_sel        ({res_sel[3], res_sel[2]}),
    .ld_valid       ({ld_valid[3], ld_valid[2]}),
    .ld_kind        (ld_kind[3]),
    .ld_beat        (ld_beat[11:9]),
    .ld_data        (ld_data[511:384]),
    .res_valid      ({res_valid[3], res_valid[2]}),
    .res_data       ({res_data[511:384], res_data[383:256]}),
    .group_valid    (group_valid[3]),
    .group_data     (group_data[511:384])
);

// The east stage stands in the channel between its pairs, on the hub side of the crossing, and its
// result leaves west from there: each pair is merged at its own pins and the two buses are joined at
// the stage, so that the lower pair's channel, whose result pins lie at its mouth, carries one
// result bus and not the upper pair's bus down and the merged bus back up.
channel_stage #(.TILES(4), .PAIR_JOIN(1)) u_channel_east (
    .clk            (clk),
    .hub_weight     (hub_weight),
    .hub_bias       (hub_bias),
    .hub_sched      (hub_sched),
    .hub_stall      (hub_stall),
    .hub_sel        ({hub_sel[9], hub_sel[8], hub_sel[5], hub_sel[4]}),
    .hub_load_valid ({hub_load_valid[9], hub_load_valid[8], hub_load_valid[5], hub_load_valid[4]}),
    .hub_load_kind  (hub_load_kind),
    .hub_load_beat  (hub_load_beat),
    .hub_load_data  (hub_load_data),
    .bc_weight      (bc_weight[479:384]),
    .bc_bias        (bc_bias[59:48]),
    .bc_sched       (bc_sched[79:64]),
    .bc_stall       (bc_stall[4]),
    .res_sel        ({res_sel[9], res_sel[8], res_sel[5], res_sel[4]}),
    .ld_valid       ({ld_valid[9], ld_valid[8], ld_valid[5], ld_valid[4]}),
    .ld_kind        (ld_kind[4]),
    .ld_beat        (ld_beat[14:12]),
    .ld_data        (ld_data[639:512]),
    .res_valid      ({res_valid[9], res_valid[8], res_valid[5], res_valid[4]}),
    .res_data       ({res_data[1279:1152], res_data[1151:1024], res_data[767:640], res_data[639:512]}),
    .group_valid    (group_valid[4]),
    .group_data     (group_data[639:512])
);

// SCAN LINKS
// Each clk chain enters through a head register beside its scan_in pin and a link register that the
// floorplan holds halfway to its first tile, then runs through the four chains of two facing tiles,
// in the order below; layout stitches the top's own flops behind the second tile, up to scan_out. The
// links stand here so that the tiles' scan inputs are the same in the RTL and in the layout. The link
// register splits the way across the die: from the head straight to tile 4 the func path missed by
// 197 ps, and with the link register beside tile 4 the head-to-link half missed by 167 ps.
//   chain 0: T13, T14   chain 1: T10, T11   chain 2: T6, T7    chain 3: T0, T1
//   chain 4: T12, T15   chain 5: T2, T3     chain 6: T8, T9    chain 7: T4, T5
always @(posedge clk) begin
    scan_head <= scan_in[7:0];
    scan_link <= scan_head;
end

// TILES
desc_tile u_tile0 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[2:0], scan_link[3]}),
    .scan_out  (tile_scan_out[3:0]),
    .bc_weight (bc_weight[95:0]),
    .bc_bias   (bc_bias[11:0]),
    .bc_sched  (bc_sched[15:0]),
    .bc_stall  (bc_stall[0]),
    .res_sel   (res_sel[0]),
    .ld_valid  (ld_valid[0]),
    .ld_kind   (ld_kind[0]),
    .ld_beat   (ld_beat[2:0]),
    .ld_data   (ld_data[127:0]),
    .res_valid (res_valid[0]),
    .res_data  (res_data[127:0])
);

desc_tile u_tile1 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[6:4], tile_scan_out[3]}),
    .scan_out  (tile_scan_out[7:4]),
    .bc_weight (bc_weight[95:0]),
    .bc_bias   (bc_bias[11:0]),
    .bc_sched  (bc_sched[15:0]),
    .bc_stall  (bc_stall[0]),
    .res_sel   (res_sel[1]),
    .ld_valid  (ld_valid[1]),
    .ld_kind   (ld_kind[0]),
    .ld_beat   (ld_beat[2:0]),
    .ld_data   (ld_data[127:0]),
    .res_valid (res_valid[1]),
    .res_data  (res_data[255:128])
);

desc_tile u_tile2 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[10:8], scan_link[5]}),
    .scan_out  (tile_scan_out[11:8]),
    .bc_weight (bc_weight[383:288]),
    .bc_bias   (bc_bias[47:36]),
    .bc_sched  (bc_sched[63:48]),
    .bc_stall  (bc_stall[3]),
    .res_sel   (res_sel[2]),
    .ld_valid  (ld_valid[2]),
    .ld_kind   (ld_kind[3]),
    .ld_beat   (ld_beat[11:9]),
    .ld_data   (ld_data[511:384]),
    .res_valid (res_valid[2]),
    .res_data  (res_data[383:256])
);

desc_tile u_tile3 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[14:12], tile_scan_out[11]}),
    .scan_out  (tile_scan_out[15:12]),
    .bc_weight (bc_weight[383:288]),
    .bc_bias   (bc_bias[47:36]),
    .bc_sched  (bc_sched[63:48]),
    .bc_stall  (bc_stall[3]),
    .res_sel   (res_sel[3]),
    .ld_valid  (ld_valid[3]),
    .ld_kind   (ld_kind[3]),
    .ld_beat   (ld_beat[11:9]),
    .ld_data   (ld_data[511:384]),
    .res_valid (res_valid[3]),
    .res_data  (res_data[511:384])
);

desc_tile u_tile4 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[18:16], scan_link[7]}),
    .scan_out  (tile_scan_out[19:16]),
    .bc_weight (bc_weight[479:384]),
    .bc_bias   (bc_bias[59:48]),
    .bc_sched  (bc_sched[79:64]),
    .bc_stall  (bc_stall[4]),
    .res_sel   (res_sel[4]),
    .ld_valid  (ld_valid[4]),
    .ld_kind   (ld_kind[4]),
    .ld_beat   (ld_beat[14:12]),
    .ld_data   (ld_data[639:512]),
    .res_valid (res_valid[4]),
    .res_data  (res_data[639:512])
);

desc_tile u_tile5 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[22:20], tile_scan_out[19]}),
    .scan_out  (tile_scan_out[23:20]),
    .bc_weight (bc_weight[479:384]),
    .bc_bias   (bc_bias[59:48]),
    .bc_sched  (bc_sched[79:64]),
    .bc_stall  (bc_stall[4]),
    .res_sel   (res_sel[5]),
    .ld_valid  (ld_valid[5]),
    .ld_kind   (ld_kind[4]),
    .ld_beat   (ld_beat[14:12]),
    .ld_data   (ld_data[639:512]),
    .res_valid (res_valid[5]),
    .res_data  (res_data[767:640])
);

desc_tile u_tile6 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[26:24], scan_link[2]}),
    .scan_out  (tile_scan_out[27:24]),
    .bc_weight (bc_weight[95:0]),
    .bc_bias   (bc_bias[11:0]),
    .bc_sched  (bc_sched[15:0]),
    .bc_stall  (bc_stall[0]),
    .res_sel   (res_sel[6]),
    .ld_valid  (ld_valid[6]),
    .ld_kind   (ld_kind[0]),
    .ld_beat   (ld_beat[2:0]),
    .ld_data   (ld_data[127:0]),
    .res_valid (res_valid[6]),
    .res_data  (res_data[895:768])
);

desc_tile u_tile7 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[30:28], tile_scan_out[27]}),
    .scan_out  (tile_scan_out[31:28]),
    .bc_weight (bc_weight[95:0]),
    .bc_bias   (bc_bias[11:0]),
    .bc_sched  (bc_sched[15:0]),
    .bc_stall  (bc_stall[0]),
    .res_sel   (res_sel[7]),
    .ld_valid  (ld_valid[7]),
    .ld_kind   (ld_kind[0]),
    .ld_beat   (ld_beat[2:0]),
    .ld_data   (ld_data[127:0]),
    .res_valid (res_valid[7]),
    .res_data  (res_data[1023:896])
);

desc_tile u_tile8 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[34:32], scan_link[6]}),
    .scan_out  (tile_scan_out[35:32]),
    .bc_weight (bc_weight[479:384]),
    .bc_bias   (bc_bias[59:48]),
    .bc_sched  (bc_sched[79:64]),
    .bc_stall  (bc_stall[4]),
    .res_sel   (res_sel[8]),
    .ld_valid  (ld_valid[8]),
    .ld_kind   (ld_kind[4]),
    .ld_beat   (ld_beat[14:12]),
    .ld_data   (ld_data[639:512]),
    .res_valid (res_valid[8]),
    .res_data  (res_data[1151:1024])
);

desc_tile u_tile9 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[38:36], tile_scan_out[35]}),
    .scan_out  (tile_scan_out[39:36]),
    .bc_weight (bc_weight[479:384]),
    .bc_bias   (bc_bias[59:48]),
    .bc_sched  (bc_sched[79:64]),
    .bc_stall  (bc_stall[4]),
    .res_sel   (res_sel[9]),
    .ld_valid  (ld_valid[9]),
    .ld_kind   (ld_kind[4]),
    .ld_beat   (ld_beat[14:12]),
    .ld_data   (ld_data[639:512]),
    .res_valid (res_valid[9]),
    .res_data  (res_data[1279:1152])
);

desc_tile u_tile10 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[42:40], scan_link[1]}),
    .scan_out  (tile_scan_out[43:40]),
    .bc_weight (bc_weight[191:96]),
    .bc_bias   (bc_bias[23:12]),
    .bc_sched  (bc_sched[31:16]),
    .bc_stall  (bc_stall[1]),
    .res_sel   (res_sel[10]),
    .ld_valid  (ld_valid[10]),
    .ld_kind   (ld_kind[1]),
    .ld_beat   (ld_beat[5:3]),
    .ld_data   (ld_data[255:128]),
    .res_valid (res_valid[10]),
    .res_data  (res_data[1407:1280])
);

desc_tile u_tile11 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[46:44], tile_scan_out[43]}),
    .scan_out  (tile_scan_out[47:44]),
    .bc_weight (bc_weight[191:96]),
    .bc_bias   (bc_bias[23:12]),
    .bc_sched  (bc_sched[31:16]),
    .bc_stall  (bc_stall[1]),
    .res_sel   (res_sel[11]),
    .ld_valid  (ld_valid[11]),
    .ld_kind   (ld_kind[1]),
    .ld_beat   (ld_beat[5:3]),
    .ld_data   (ld_data[255:128]),
    .res_valid (res_valid[11]),
    .res_data  (res_data[1535:1408])
);

desc_tile u_tile12 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[50:48], scan_link[4]}),
    .scan_out  (tile_scan_out[51:48]),
    .bc_weight (bc_weight[287:192]),
    .bc_bias   (bc_bias[35:24]),
    .bc_sched  (bc_sched[47:32]),
    .bc_stall  (bc_stall[2]),
    .res_sel   (res_sel[12]),
    .ld_valid  (ld_valid[12]),
    .ld_kind   (ld_kind[2]),
    .ld_beat   (ld_beat[8:6]),
    .ld_data   (ld_data[383:256]),
    .res_valid (res_valid[12]),
    .res_data  (res_data[1663:1536])
);

desc_tile u_tile13 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[54:52], scan_link[0]}),
    .scan_out  (tile_scan_out[55:52]),
    .bc_weight (bc_weight[191:96]),
    .bc_bias   (bc_bias[23:12]),
    .bc_sched  (bc_sched[31:16]),
    .bc_stall  (bc_stall[1]),
    .res_sel   (res_sel[13]),
    .ld_valid  (ld_valid[13]),
    .ld_kind   (ld_kind[1]),
    .ld_beat   (ld_beat[5:3]),
    .ld_data   (ld_data[255:128]),
    .res_valid (res_valid[13]),
    .res_data  (res_data[1791:1664])
);

desc_tile u_tile14 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[58:56], tile_scan_out[55]}),
    .scan_out  (tile_scan_out[59:56]),
    .bc_weight (bc_weight[191:96]),
    .bc_bias   (bc_bias[23:12]),
    .bc_sched  (bc_sched[31:16]),
    .bc_stall  (bc_stall[1]),
    .res_sel   (res_sel[14]),
    .ld_valid  (ld_valid[14]),
    .ld_kind   (ld_kind[1]),
    .ld_beat   (ld_beat[5:3]),
    .ld_data   (ld_data[255:128]),
    .res_valid (res_valid[14]),
    .res_data  (res_data[1919:1792])
);

desc_tile u_tile15 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_out[62:60], tile_scan_out[51]}),
    .scan_out  (tile_scan_out[63:60]),
    .bc_weight (bc_weight[287:192]),
    .bc_bias   (bc_bias[35:24]),
    .bc_sched  (bc_sched[47:32]),
    .bc_stall  (bc_stall[2]),
    .res_sel   (res_sel[15]),
    .ld_valid  (ld_valid[15]),
    .ld_kind   (ld_kind[2]),
    .ld_beat   (ld_beat[8:6]),
    .ld_data   (ld_data[383:256]),
    .res_valid (res_valid[15]),
    .res_data  (res_data[2047:1920])
);

// SCAN
assign scan_out = 9'd0;

endmodule
