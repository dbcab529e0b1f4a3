// Weight, constant, control and status registers, with the row read port.
module weight_store (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        acc_load,
    input  wire [15:0] acc_addr,    // held, taken only with acc_load
    input  wire        acc_valid,
    input  wire        acc_write,
    input  wire [31:0] acc_wdata,
    output reg  [31:0] acc_rdata,   // registered at the access edge

    input  wire        busy,
    input  wire        batch_done,
    output reg         enable,

    input  wire        issue_const,
    input  wire [19:0] issue_row,   // one-hot
    input  wire [3:0]  issue_bias,
    output reg  [95:0] row_data,    // cycle 0 of the broadcast
    output reg  [11:0] bias_data
);

localparam ADDR_CTRL   = 16'h0000;
localparam ADDR_STATUS = 16'h0001;
localparam ADDR_RC2    = 16'h0004;
localparam ADDR_RIN    = 16'h0005;
localparam ADDR_INVW   = 16'h0006;
localparam WEIGHTS     = 160;
localparam ROWS        = 20;
localparam LANES       = 8;
localparam B2_BASE     = 8'd144;

reg [11:0] weight [0:WEIGHTS-1];
reg [31:0] rc2;
reg [15:0] rin;
reg [15:0] invw;
reg        dropped;
reg [15:0] batches;
reg        write_open;

reg [ROWS-1:0]  access_row;     // one-hot weight row of the access
reg [LANES-1:0] access_lane;    // one-hot weight within the row
reg             access_ctrl;
reg             access_status;
reg             access_rc2;
reg             access_rin;
reg             access_invw;
reg             access_guarded;

reg [LANES*12-1:0] row_word;
reg [11:0]         lane_word;
reg [31:0]         register_word;
reg [95:0]         broadcast_row;

integer row;
integer lane;

reg        status_busy;    // busy one cycle late

wire stopped       = !enable && !busy;
wire write_access  = acc_valid && acc_write;
wire guarded_write = write_access && access_guarded;
wire store_write   = guarded_write && write_open;
wire drop_write    = guarded_write && !write_open;

// ACCESS DECODE
// The held address is decoded as the access is taken, one edge ahead of the access, so that
// the read mux and the write enables start from one-hot flops that each serve one row or one
// lane. Select trees from the address bits over all 160 weights took about 500 ps.
wire in_weights = (acc_addr[15:8] == 8'h01) && (acc_addr[7:0] < WEIGHTS);
wire in_rc2     = (acc_addr == ADDR_RC2);
wire in_rin     = (acc_addr == ADDR_RIN);
wire in_invw    = (acc_addr == ADDR_INVW);

always @(posedge clk) begin
    if (acc_load) begin
        for (row = 0; row < ROWS; row = row + 1) begin
            access_row[row] <= in_weights && (acc_addr[7:3] == row[4:0]);
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            access_lane[lane] <= (acc_addr[2:0] == lane[2:0]);
        end
        access_ctrl    <= (acc_addr == ADDR_CTRL);
        access_status  <= (acc_addr == ADDR_STATUS);
        access_rc2     <= in_rc2;
        access_rin     <= in_rin;
        access_invw    <= in_invw;
        access_guarded <= in_weights || in_rc2 || in_rin || in_invw;
    end
end

// Write permission follows stopped one cycle late, to keep the sequencer state off the
// 160 write enables. Setting enable takes an access of its own, so only a write in the
// cycle a batch ends sees the difference, and it is dropped.
always @(posedge clk) begin
    write_open <= stopped;
end

// CONTROL AND STATUS
// The count steps one edge after the sequencer's batch end, so the busy and stopped bits of
// STATUS follow busy one cycle late and every field changes at the same edge.
wire status_stopped = !enable && !status_busy;

always @(posedge clk) begin
    if (!rst_n) begin
        enable      <= 1'b0;
        dropped     <= 1'b0;
        batches     <= 16'd0;
        status_busy <= 1'b0;
    end else begin
        status_busy <= busy;
        if (write_access && access_ctrl) begin
            enable <= acc_wdata[0];
        end
        if (drop_write) begin
            dropped <= 1'b1;
        end else if (write_access && access_status && acc_wdata[1]) begin
            dropped <= 1'b0;
        end
        if (batch_done) begin
            batches <= batches + 1'b1;
        end
    end
end

// WEIGHTS AND CONSTANTS
always @(posedge clk) begin
    for (row = 0; row < ROWS; row = row + 1) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (store_write && access_row[row] && access_lane[lane]) begin
                weight[LANES*row + lane] <= acc_wdata[11:0];
            end
        end
    end
    if (store_write && access_rc2) begin
        rc2 <= acc_wdata;
    end
    if (store_write && access_rin) begin
        rin <= acc_wdata[15:0];
    end
    if (store_write && access_invw) begin
        invw <= acc_wdata[15:0];
    end
end

// REGISTER READ
// AND-OR of the selected row, then of the selected lane. The selects are one-hot, and all
// zero outside the weights, so the weight word is zero for every other address.
always @(*) begin
    row_word = {LANES*12{1'b0}};
    for (row = 0; row < ROWS; row = row + 1) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            row_word[12*lane +: 12] = row_word[12*lane +: 12] | ({12{access_row[row]}} & weight[LANES*row + lane]);
        end
    end
    lane_word = 12'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
        lane_word = lane_word | ({12{access_lane[lane]}} & row_word[12*lane +: 12]);
    end
end

always @(*) begin
    register_word = {{20{lane_word[11]}}, lane_word};
    register_word = register_word | ({32{access_ctrl}} & {31'd0, enable});
    register_word = register_word | ({32{access_status}} & {batches, 13'd0, status_stopped, dropped, status_busy});
    register_word = register_word | ({32{access_rc2}} & rc2);
    register_word = register_word | ({32{access_rin}} & {16'd0, rin});
    register_word = register_word | ({32{access_invw}} & {16'd0, invw});
end

always @(posedge clk) begin
    if (acc_valid) begin
        acc_rdata <= register_word;
    end
end

// ROW AND BIAS PORT
always @(*) begin
    broadcast_row = 96'd0;
    for (row = 0; row < ROWS; row = row + 1) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            broadcast_row[12*lane +: 12] = broadcast_row[12*lane +: 12] | ({12{issue_row[row]}} & weight[LANES*row + lane]);
        end
    end
end

always @(posedge clk) begin
    if (issue_const) begin
        row_data <= {32'd0, invw, rin, rc2};
    end else begin
        row_data <= broadcast_row;
    end
    bias_data <= weight[B2_BASE + {4'd0, issue_bias}];
end

endmodule
