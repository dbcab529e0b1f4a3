// Register port: four-phase handshake in reg_clk, accesses carried out in clk.
module reg_port (
    input  wire        reg_clk,
    input  wire        reg_sync_n,       // reg_rst_n in reg_clk
    input  wire        reg_core_sync_n,  // rst_n in reg_clk
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        clk,
    input  wire        core_reset_n,     // rst_n logic reset in clk
    input  wire        core_reg_sync_n,  // reg_rst_n in clk
    output wire        acc_load,         // an access is taken at this edge
    output wire [15:0] acc_addr,         // held from the request, qualified by acc_load
    output reg         acc_valid,
    output reg         acc_write,
    output reg  [31:0] acc_wdata,
    input  wire [31:0] acc_rdata
);

wire reg_run  = reg_sync_n && reg_core_sync_n;
wire core_run = core_reset_n && core_reg_sync_n;
wire req_sync;
wire ack_sync;

reg        req_level;
reg        ack_level_seen;
reg        cap_write;
reg [15:0] cap_addr;
reg [31:0] cap_wdata;
reg [31:0] rdata_hold;
reg        started;
reg        read_valid;
reg        ack_level;
reg [31:0] read_hold;

// REQUEST HALF (reg_clk)
wire req_start = !req_level && !ack_level_seen && !ack_sync && reg_req;
wire ack_rise  = reg_run && req_level && !ack_level_seen && ack_sync;

always @(posedge reg_clk) begin
    if (!reg_run) begin
        req_level      <= 1'b0;
        ack_level_seen <= 1'b0;
    end else begin
        if (req_start) begin
            req_level <= 1'b1;
        end else if (ack_level_seen && !reg_req) begin
            req_level <= 1'b0;
        end
        if (ack_rise) begin
            ack_level_seen <= 1'b1;
        end else if (!req_level && !ack_sync) begin
            ack_level_seen <= 1'b0;
        end
    end
end

// Address and data stay still from the request until the acknowledge falls.
always @(posedge reg_clk) begin
    if (req_start) begin
        cap_write <= reg_write;
        cap_addr  <= reg_addr;
        cap_wdata <= reg_wdata;
    end
    if (ack_rise) begin
        rdata_hold <= read_hold;
    end
end

// The read word and the acknowledge change only together, at an edge that finds both resets
// released; the edge after either reset reaches its synchronizer output clears the acknowledge.
assign reg_ack   = ack_level_seen;
assign reg_rdata = rdata_hold;

// SYNCHRONIZERS
sync_2ff u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
);

sync_2ff u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_sync)
);

// ACCESS HALF (clk)
wire access_start = req_sync && !started;

always @(posedge clk) begin
    if (!core_run) begin
        started    <= 1'b0;
        acc_valid  <= 1'b0;
        read_valid <= 1'b0;
        ack_level  <= 1'b0;
    end else begin
        started    <= req_sync && (started || access_start);
        acc_valid  <= access_start;
        read_valid <= acc_valid;
        if (!req_sync) begin
            ack_level <= 1'b0;
        end else if (read_valid) begin
            ack_level <= 1'b1;
        end
    end
end

// The store decodes the captured address as the access is taken, so the address crosses
// only into its select flops. It registers the read word at the access edge, and read_hold
// takes it one edge later with the acknowledge level, two reg_clk edges before the request
// half copies it.
assign acc_load = access_start;
assign acc_addr = cap_addr;

always @(posedge clk) begin
    if (access_start) begin
        acc_write <= cap_write;
        acc_wdata <= cap_wdata;
    end
    if (read_valid) begin
        read_hold <= acc_rdata;
    end
end

endmodule
