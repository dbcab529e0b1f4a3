`timescale 1ns/1ps
module xprop_tb;

localparam CLK_NS         = 0.888;
localparam REG_NS         = 4.0;
localparam RESET_MIN_CLK  = 16;
localparam RESET_MIN_REG  = 4;
localparam IDLE_CYCLES    = 400;
localparam TRAFFIC_CYCLES = 3000;
localparam WEIGHTS        = 160;
localparam ENTRIES        = 1024;
localparam BEATS          = 128;

reg          clk = 1'b0;
reg          reg_clk = 1'b0;
reg          rst_n = 1'b0;
reg          reg_rst_n = 1'b0;
reg          nbr_valid = 1'b0;
reg  [63:0]  nbr_data = 64'd0;
reg          reg_req = 1'b0;
reg          reg_write = 1'b0;
reg  [15:0]  reg_addr = 16'd0;
reg  [31:0]  reg_wdata = 32'd0;
reg          desc_ready = 1'b0;
reg          grad_valid = 1'b0;
reg  [127:0] grad_data = 128'd0;
reg          force_ready = 1'b0;
wire         nbr_ready;
wire         reg_ack;
wire [31:0]  reg_rdata;
wire         desc_valid;
wire [127:0] desc_data;
wire         grad_ready;
wire         force_valid;
wire [127:0] force_data;
wire [8:0]   scan_out;

shehnai_desc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .nbr_valid   (nbr_valid),
    .nbr_ready   (nbr_ready),
    .nbr_data    (nbr_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .grad_valid  (grad_valid),
    .grad_ready  (grad_ready),
    .grad_data   (grad_data),
    .force_valid (force_valid),
    .force_ready (force_ready),
    .force_data  (force_data),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
);

// CLOCKS
// The register clock is offset so that its edges never meet the core clock's.
always #(CLK_NS / 2) clk = !clk;

initial begin
    #0.7;
    forever #(REG_NS / 2) reg_clk = !reg_clk;
end

// CONTROL OUTPUTS
reg     checking = 1'b0;
integer unknowns = 0;
integer start_unknowns = 0;
integer core_cycles = 0;
integer descriptors = 0;
integer forces = 0;

task report_unknown(input [8*12-1:0] name, input value);
    begin
        if (value !== 1'b0 && value !== 1'b1) begin
            unknowns = unknowns + 1;
            if (unknowns <= 10) begin
                $display("XPROP FAIL %0s is %b at %0.3f ns", name, value, $realtime);
            end
        end
    end
endtask

always @(negedge clk) begin
    if (!checking && ^{nbr_ready, grad_ready, desc_valid, force_valid, reg_ack} === 1'bx) begin
        start_unknowns = start_unknowns + 1;
    end
    if (checking) begin
        core_cycles = core_cycles + 1;
        report_unknown("nbr_ready", nbr_ready);
        report_unknown("grad_ready", grad_ready);
        report_unknown("desc_valid", desc_valid);
        report_unknown("force_valid", force_valid);
    end
end

always @(negedge reg_clk) begin
    if (checking) begin
        report_unknown("reg_ack", reg_ack);
    end
end

// CASE DATA
reg [11:0]  weight_mem [0:WEIGHTS-1];
reg [31:0]  const_mem [0:2];
reg [63:0]  nbr_mem [0:ENTRIES-1];
reg [127:0] grad_mem [0:BEATS-1];

initial begin
    $readmemh("tests/cases/single/weights.hex", weight_mem);
    $readmemh("tests/cases/single/consts.hex", const_mem);
    $readmemh("tests/cases/single/nbr.hex", nbr_mem);
    $readmemh("tests/cases/single/grad.hex", grad_mem);
end

// NEIGHBOR FEED AND FITTING ENGINE
reg     feeding = 1'b0;
integer feed_position = 0;
integer grad_position = 0;

always @(posedge clk) begin
    if (nbr_valid && nbr_ready === 1'b1) begin
        feed_position = feed_position + 1;
    end
    if (feeding && feed_position < 2 * ENTRIES) begin
        nbr_valid <= 1'b1;
        nbr_data <= nbr_mem[feed_position % ENTRIES];
    end else begin
        nbr_valid <= 1'b0;
    end

    if (desc_valid === 1'b1 && desc_ready) begin
        descriptors = descriptors + 1;
    end
    if (force_valid === 1'b1 && force_ready) begin
        forces = forces + 1;
    end

    if (grad_valid && grad_ready === 1'b1) begin
        grad_position = grad_position + 1;
    end
    if (feeding && grad_position < descriptors / 8 * 8 && grad_position < BEATS) begin
        grad_valid <= 1'b1;
        grad_data <= grad_mem[grad_position];
    end else begin
        grad_valid <= 1'b0;
    end
end

// REGISTER PORT
task register_access(input write, input [15:0] address, input [31:0] data);
    begin
        @(posedge reg_clk);
        reg_req <= 1'b1;
        reg_write <= write;
        reg_addr <= address;
        reg_wdata <= data;
        @(posedge reg_clk);
        while (reg_ack !== 1'b1) @(posedge reg_clk);
        reg_req <= 1'b0;
        @(posedge reg_clk);
        while (reg_ack !== 1'b0) @(posedge reg_clk);
    end
endtask

// SEQUENCE
integer index;
real    reset_ns;

initial begin
    reset_ns = RESET_MIN_CLK * CLK_NS;
    if (RESET_MIN_REG * REG_NS > reset_ns) begin
        reset_ns = RESET_MIN_REG * REG_NS;
    end
    #(reset_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    register_access(1'b0, 16'h0001, 32'd0);
    for (index = 0; index < 3; index = index + 1) begin
        register_access(1'b1, 16'h0004 + index, const_mem[index]);
    end
    for (index = 0; index < WEIGHTS; index = index + 1) begin
        register_access(1'b1, 16'h0100 + index, {{20{weight_mem[index][11]}}, weight_mem[index]});
    end
    desc_ready = 1'b1;
    force_ready = 1'b1;
    feeding = 1'b1;
    register_access(1'b1, 16'h0000, 32'd1);
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    register_access(1'b0, 16'h0001, 32'd0);

    $display("XPROP START %0d samples with an unknown control output before the resets ended", start_unknowns);
    $display("XPROP %0d core cycles checked, %0d entries fed, %0d descriptor beats, %0d gradient beats, %0d forces",
             core_cycles, feed_position, descriptors, grad_position, forces);
    if (unknowns == 0) begin
        $display("XPROP PASS");
    end else begin
        $display("XPROP FAIL %0d unknown samples", unknowns);
    end
    $finish;
end

endmodule
