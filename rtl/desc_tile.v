// Descriptor tile: one atom's pair unit, embedding net, accumulators and result port.
module desc_tile #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                test_mode,
    input  wire          [3:0] scan_in,
    output wire          [3:0] scan_out,

    input  wire [12*LANES-1:0] bc_weight,
    input  wire         [11:0] bc_bias,
    input  wire         [15:0] bc_sched,
    input  wire                bc_stall,
    input  wire                res_sel,

    input  wire                ld_valid,
    input  wire                ld_kind,
    input  wire          [2:0] ld_beat,
    input  wire        [127:0] ld_data,

    output wire                res_valid,
    output wire        [127:0] res_data
);

// Chains are stitched after synthesis.
assign scan_out = 4'd0;

// CONTROL
wire                compute_clk;
wire                reset_n;
wire                stall;
wire [12*LANES-1:0] weight;
wire         [11:0] bias;
wire                const_load;
wire                load_w1;
wire                load_b1;
wire                clear;
wire                flush;
wire                lane_valid;
wire          [3:0] lane_op;
wire          [3:0] lane_index;
wire                lane_parity;
wire                tanh_valid;
wire          [1:0] tanh_op;
wire          [3:0] tanh_index;
wire                tanh_parity;
wire                capture;
wire                capture_parity;
wire                force_start;
wire                force_capture;
wire                start;
wire                pass2;
wire          [7:0] read_row;
wire         [63:0] entry;
wire                load_valid;
wire          [2:0] load_row;
wire        [127:0] load_data;
wire                read_force;
wire                read_drain;
wire          [2:0] drain_beat;

tile_ctrl #(.LANES(LANES)) ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bc_weight      (bc_weight),
    .bc_bias        (bc_bias),
    .bc_sched       (bc_sched),
    .bc_stall       (bc_stall),
    .res_sel        (res_sel),
    .ld_valid       (ld_valid),
    .ld_kind        (ld_kind),
    .ld_beat        (ld_beat),
    .ld_data        (ld_data),
    .compute_clk    (compute_clk),
    .reset_n        (reset_n),
    .stall          (stall),
    .weight         (weight),
    .bias           (bias),
    .const_load     (const_load),
    .load_w1        (load_w1),
    .load_b1        (load_b1),
    .clear          (clear),
    .flush          (flush),
    .lane_valid     (lane_valid),
    .lane_op        (lane_op),
    .lane_index     (lane_index),
    .lane_parity    (lane_parity),
    .tanh_valid     (tanh_valid),
    .tanh_op        (tanh_op),
    .tanh_index     (tanh_index),
    .tanh_parity    (tanh_parity),
    .capture        (capture),
    .capture_parity (capture_parity),
    .force_start    (force_start),
    .force_capture  (force_capture),
    .start          (start),
    .pass2          (pass2),
    .read_row       (read_row),
    .entry          (entry),
    .load_valid     (load_valid),
    .load_row       (load_row),
    .load_data      (load_data),
    .read_force     (read_force),
    .read_drain     (read_drain),
    .drain_beat     (drain_beat)
);

// PAIR UNIT
wire signed [15:0] env_s;
wire signed [15:0] env_r1;
wire signed [15:0] env_r2;
wire signed [15:0] env_r3;
wire        [63:0] grad_r;
wire signed [15:0] grad_sn;
wire signed [23:0] fx;
wire signed [23:0] fy;
wire signed [23:0] fz;
wire        [14:0] f_idx;
wire               f_pad;

pair_unit pair (
    .clk         (compute_clk),
    .rst_n       (reset_n),
    .const_load  (const_load),
    .const_rc2   (weight[31:0]),
    .const_rin   (weight[47:32]),
    .const_invw  (weight[63:48]),
    .start       (start),
    .pass2       (pass2),
    .dx          (entry[15:0]),
    .dy          (entry[31:16]),
    .dz          (entry[47:32]),
    .idx         (entry[62:48]),
    .pad         (entry[63]),
    .force_start (force_start),
    .gr0         (grad_r[15:0]),
    .gr1         (grad_r[31:16]),
    .gr2         (grad_r[47:32]),
    .gr3         (grad_r[63:48]),
    .gsn         (grad_sn),
    .s           (env_s),
    .r1          (env_r1),
    .r2          (env_r2),
    .r3          (env_r3),
    .fx          (fx),
    .fy          (fy),
    .fz          (fz),
    .f_idx       (f_idx),
    .f_pad       (f_pad)
);

// NET DATAPATH
wire [24*LANES-1:0] row_data;
wire                acc_valid;
wire          [7:0] acc_row;
wire [24*LANES-1:0] acc_data;
wire signed  [15:0] tanh_z;
wire signed  [15:0] tanh_t;
wire         [15:0] tanh_d;

mac_array #(.LANES(LANES)) array (
    .clk            (compute_clk),
    .rst_n          (reset_n),
    .flush          (flush),
    .lane_valid     (lane_valid),
    .lane_op        (lane_op),
    .lane_index     (lane_index),
    .lane_parity    (lane_parity),
    .tanh_valid     (tanh_valid),
    .tanh_op        (tanh_op),
    .tanh_index     (tanh_index),
    .tanh_parity    (tanh_parity),
    .capture        (capture),
    .capture_parity (capture_parity),
    .weight         (weight),
    .bias           (bias),
    .load_w1        (load_w1),
    .load_b1        (load_b1),
    .env_s          (env_s),
    .env_r1         (env_r1),
    .env_r2         (env_r2),
    .env_r3         (env_r3),
    .grad_r         (grad_r),
    .grad_sn        (grad_sn),
    .row_data       (row_data),
    .acc_valid      (acc_valid),
    .acc_row        (acc_row),
    .acc_data       (acc_data),
    .tanh_z         (tanh_z),
    .tanh_t         (tanh_t),
    .tanh_d         (tanh_d)
);

tanh_unit activation (
    .clk (compute_clk),
    .z   (tanh_z),
    .t   (tanh_t),
    .d   (tanh_d)
);

// ACCUMULATORS
wire [7:0] drain_row;

acc_file #(.LANES(LANES)) accumulators (
    .clk        (clk),
    .scan_en    (scan_en),
    .stall      (stall),
    .clear      (clear),
    .acc_valid  (acc_valid),
    .acc_row    (acc_row),
    .acc_data   (acc_data),
    .load_valid (load_valid),
    .load_row   (load_row),
    .load_data  (load_data),
    .read_row   (read_row),
    .drain_row  (drain_row),
    .row_data   (row_data)
);

// RESULTS
tile_out #(.LANES(LANES)) results (
    .clk           (clk),
    .compute_clk   (compute_clk),
    .rst_n         (reset_n),
    .force_capture (force_capture),
    .fx            (fx),
    .fy            (fy),
    .fz            (fz),
    .f_idx         (f_idx),
    .f_pad         (f_pad),
    .read_force    (read_force),
    .read_drain    (read_drain),
    .drain_beat    (drain_beat),
    .drain_row     (drain_row),
    .row_data      (row_data),
    .res_valid     (res_valid),
    .res_data      (res_data)
);

endmodule
