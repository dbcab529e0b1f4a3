// Merge of the tile results into the descriptor and force queues.
module result_merge #(
    parameter GROUPS          = 5,
    parameter DESC_ADDR_BITS  = 4,
    parameter FORCE_ADDR_BITS = 3
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          port_open,

    input  wire [GROUPS-1:0]     group_valid,
    input  wire [128*GROUPS-1:0] group_data,

    output wire          desc_valid,
    input  wire          desc_ready,
    output wire [127:0]  desc_data,
    output wire          force_valid,
    input  wire          force_ready,
    output wire [127:0]  force_data,

    output reg           desc_taken,
    output reg           force_taken,
    output wire          expect_forces
);

reg [127:0] merged;
reg         merge_valid;
reg         merge_force;
reg [127:0] merge_data;
reg         forces;        // results are pair forces, else descriptor beats
reg [9:0]   beat;          // descriptor beat, or force slot and tile

integer group;

// MERGE OF THE CHANNEL GROUPS
// Every group register is zero while its valid bit is low, so a plain OR merges them.
always @(*) begin
    merged = 128'd0;
    for (group = 0; group < GROUPS; group = group + 1) begin
        merged = merged | group_data[128*group +: 128];
    end
end

wire any_valid = |group_valid;

assign expect_forces = forces;

// RESULT ORDER
always @(posedge clk) begin
    if (!rst_n) begin
        forces <= 1'b0;
        beat   <= 10'd0;
    end else if (any_valid) begin
        if (!forces && (beat == 10'd127)) begin
            forces <= 1'b1;
            beat   <= 10'd0;
        end else if (forces && (beat == 10'd1023)) begin
            forces <= 1'b0;
            beat   <= 10'd0;
        end else begin
            beat <= beat + 1'b1;
        end
    end
end

// MERGE REGISTER
always @(posedge clk) begin
    if (!rst_n) begin
        merge_valid <= 1'b0;
    end else begin
        merge_valid <= any_valid;
    end
end

always @(posedge clk) begin
    merge_force <= forces;
    if (forces) begin
        merge_data <= {30'd0, beat[9:4], beat[3:0], merged[87:0]};
    end else begin
        merge_data <= merged;
    end
end

// OUTPUT QUEUES
out_queue #(.WIDTH(128), .ADDR_BITS(DESC_ADDR_BITS)) u_desc_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (merge_valid && !merge_force),
    .push_data  (merge_data),
    .out_enable (port_open),
    .out_valid  (desc_valid),
    .out_ready  (desc_ready),
    .out_data   (desc_data)
);

out_queue #(.WIDTH(128), .ADDR_BITS(FORCE_ADDR_BITS)) u_force_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (merge_valid && merge_force),
    .push_data  (merge_data),
    .out_enable (port_open),
    .out_valid  (force_valid),
    .out_ready  (force_ready),
    .out_data   (force_data)
);

// CREDIT RETURN
always @(posedge clk) begin
    if (!rst_n) begin
        desc_taken  <= 1'b0;
        force_taken <= 1'b0;
    end else begin
        desc_taken  <= desc_valid && desc_ready;
        force_taken <= force_valid && force_ready;
    end
end

endmodule
