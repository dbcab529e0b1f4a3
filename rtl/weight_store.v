// Weight, constant, control and status registers, with the row read port.
module weight_store (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        acc_valid,
    input  wire        acc_write,
    input  wire [15:0] acc_addr,
    input  wire [31:0] acc_wdata,
    output reg  [31:0] acc_rdata,   // registered at the access edge

    input  wire        busy,
    input  wire        batch_done,
    output reg         enable,

    input  wire        issue_const,
    input  wire [4:0]  issue_row,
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
localparam B2_BASE     = 8'd144;

reg [11:0] weight [0:WEIGHTS-1];
reg [31:0] rc2;
reg [15:0] rin;
reg [15:0] invw;
reg        dropped;
reg [15:0] batches;
reg        write_open;
reg [31:0] read_word;

integer lane;

wire stopped       = !enable && !busy;
wire is_weight     = (acc_addr[15:8] == 8'h01) && (acc_addr[7:0] < WEIGHTS);
wire is_constant   = (acc_addr == ADDR_RC2) || (acc_addr == ADDR_RIN) || (acc_addr == ADDR_INVW);
wire write_access  = acc_valid && acc_write;
wire guarded_write = write_access && (is_weight || is_constant);
wire store_write   = guarded_write && write_open;
wire drop_write    = guarded_write && !write_open;

// Write permission follows stopped one cycle late, to keep the sequencer state off the
// 160 write enables. Setting enable takes an access of its own, so only a write in the
// cycle a batch ends sees the difference, and it is dropped.
always @(posedge clk) begin
    write_open <= stopped;
end

// CONTROL AND STATUS
always @(posedge clk) begin
    if (!rst_n) begin
        enable  <= 1'b0;
        dropped <= 1'b0;
        batches <= 16'd0;
    end else begin
        if (write_access && (acc_addr == ADDR_CTRL)) begin
            enable <= acc_wdata[0];
        end
        if (drop_write) begin
            dropped <= 1'b1;
        end else if (write_access && (acc_addr == ADDR_STATUS) && acc_wdata[1]) begin
            dropped <= 1'b0;
        end
        if (batch_done) begin
            batches <= batches + 1'b1;
        end
    end
end

// WEIGHTS AND CONSTANTS
always @(posedge clk) begin
    if (store_write && is_weight) begin
        weight[acc_addr[7:0]] <= acc_wdata[11:0];
    end
    if (store_write && (acc_addr == ADDR_RC2)) begin
        rc2 <= acc_wdata;
    end
    if (store_write && (acc_addr == ADDR_RIN)) begin
        rin <= acc_wdata[15:0];
    end
    if (store_write && (acc_addr == ADDR_INVW)) begin
        invw <= acc_wdata[15:0];
    end
end

// REGISTER READ
always @(*) begin
    read_word = 32'd0;
    if (is_weight) begin
        read_word = {{20{weight[acc_addr[7:0]][11]}}, weight[acc_addr[7:0]]};
    end else begin
        case (acc_addr)
            ADDR_CTRL:   read_word = {31'd0, enable};
            ADDR_STATUS: read_word = {batches, 13'd0, stopped, dropped, busy};
            ADDR_RC2:    read_word = rc2;
            ADDR_RIN:    read_word = {16'd0, rin};
            ADDR_INVW:   read_word = {16'd0, invw};
            default:     read_word = 32'd0;
        endcase
    end
end

always @(posedge clk) begin
    if (acc_valid) begin
        acc_rdata <= read_word;
    end
end

// ROW AND BIAS PORT
always @(posedge clk) begin
    if (issue_const) begin
        row_data <= {32'd0, invw, rin, rc2};
    end else begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            row_data[12*lane +: 12] <= weight[{issue_row, lane[2:0]}];
        end
    end
    bias_data <= weight[B2_BASE + {4'd0, issue_bias}];
end

endmodule
