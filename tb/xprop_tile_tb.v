`timescale 1ns/1ps
module xprop_tile_tb;

localparam CLK_NS       = 0.888;
localparam RESET_CYCLES = 16;
localparam IDLE_CYCLES  = 300;
localparam PERIOD       = 25;
localparam STAGES       = 4;
localparam SLOTS        = 3;

localparam OP_NOP   = 3'd0;
localparam OP_RUN1  = 3'd1;
localparam OP_CLEAR = 3'd3;
localparam OP_LOADW = 3'd4;
localparam OP_CONST = 3'd5;
localparam OP_DRAIN = 3'd6;

reg          clk = 1'b0;
reg          rst_n = 1'b0;
reg  [95:0]  bc_weight = 96'd0;
reg  [11:0]  bc_bias = 12'd0;
reg  [15:0]  bc_sched = 16'd0;
reg          bc_stall = 1'b0;
reg          res_sel = 1'b0;
reg          ld_valid = 1'b0;
reg          ld_kind = 1'b0;
reg  [2:0]   ld_beat = 3'd0;
reg  [127:0] ld_data = 128'd0;
wire         res_valid;
wire [127:0] res_data;
wire [3:0]   scan_out;

desc_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .bc_weight (bc_weight),
    .bc_bias   (bc_bias),
    .bc_sched  (bc_sched),
    .bc_stall  (bc_stall),
    .res_sel   (res_sel),
    .ld_valid  (ld_valid),
    .ld_kind   (ld_kind),
    .ld_beat   (ld_beat),
    .ld_data   (ld_data),
    .res_valid (res_valid),
    .res_data  (res_data)
);

always #(CLK_NS / 2) clk = !clk;

// CONTROL OUTPUT
reg     checking = 1'b0;
integer unknowns = 0;
integer start_unknowns = 0;
integer cycles = 0;
integer results = 0;

always @(negedge clk) begin
    if (!checking && res_valid !== 1'b0 && res_valid !== 1'b1) begin
        start_unknowns = start_unknowns + 1;
    end
    if (checking) begin
        cycles = cycles + 1;
        if (res_valid === 1'b1) begin
            results = results + 1;
        end
        if (res_valid !== 1'b0 && res_valid !== 1'b1) begin
            unknowns = unknowns + 1;
            if (unknowns <= 10) begin
                $display("XPROP FAIL res_valid is %b at %0.3f ns", res_valid, $realtime);
            end
        end
    end
end

// SCHEDULE WORDS
task word(input [2:0] op, input [5:0] argument, input [4:0] mask, input select);
    begin
        bc_sched <= {2'b00, mask, argument, op};
        res_sel <= select;
        @(posedge clk);
        bc_sched <= 16'd0;
        res_sel <= 1'b0;
    end
endtask

task load_entry(input [15:0] dx, input [15:0] dy, input [15:0] dz);
    begin
        ld_valid <= 1'b1;
        ld_kind <= 1'b0;
        ld_data <= {64'd0, 1'b0, 15'd3, dz, dy, dx};
        @(posedge clk);
        ld_valid <= 1'b0;
    end
endtask

// SEQUENCE
integer period;
integer phase;
integer stage;
reg [4:0] mask;

initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    bc_weight <= {32'd0, 16'd4096, 16'd4096, 32'h0800_0000};
    word(OP_CONST, 6'd0, 5'd0, 1'b0);
    bc_weight <= {8{12'h0c8}};
    word(OP_LOADW, 6'd0, 5'd0, 1'b0);
    bc_weight <= {8{12'hff8}};
    word(OP_LOADW, 6'd1, 5'd0, 1'b0);
    word(OP_CLEAR, 6'd0, 5'd0, 1'b0);
    bc_weight <= {8{12'h03a}};
    bc_bias <= 12'h004;
    load_entry(16'd2048, 16'd1024, 16'hfc00);
    load_entry(16'd3072, 16'd0, 16'd512);

    for (period = 0; period < SLOTS + STAGES - 1; period = period + 1) begin
        mask = 5'd0;
        for (stage = 0; stage < STAGES; stage = stage + 1) begin
            if (period - stage >= 0 && period - stage < SLOTS) begin
                mask[stage] = 1'b1;
            end
        end
        if (period == 1) begin
            load_entry(16'h0c00, 16'h0400, 16'h0400);
        end
        for (phase = 0; phase < PERIOD; phase = phase + 1) begin
            word(OP_RUN1, phase, mask, 1'b0);
        end
    end

    for (phase = 0; phase < 8; phase = phase + 1) begin
        word(OP_DRAIN, phase, 5'd0, 1'b1);
        word(OP_NOP, 6'd0, 5'd0, 1'b0);
    end
    word(OP_NOP, 6'd0, 5'd0, 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("XPROP START %0d samples with an unknown res_valid before the reset ended", start_unknowns);
    $display("XPROP %0d cycles checked, %0d results", cycles, results);
    if (unknowns == 0) begin
        $display("XPROP PASS");
    end else begin
        $display("XPROP FAIL %0d unknown samples", unknowns);
    end
    $finish;
end

endmodule
