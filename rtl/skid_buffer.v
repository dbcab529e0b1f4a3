// Two-entry input buffer whose room flag comes straight from a flop.
module skid_buffer #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_take,     // port handshake, only while in_room
    input  wire [WIDTH-1:0] in_data,
    output wire             in_room,
    output wire             out_valid,
    input  wire             out_take,
    output wire [WIDTH-1:0] out_data
);

reg             head_valid;
reg [WIDTH-1:0] head_data;
reg             skid_valid;
reg [WIDTH-1:0] skid_data;

wire head_free = !head_valid || out_take;

// VALID FLAGS
always @(posedge clk) begin
    if (!rst_n) begin
        head_valid <= 1'b0;
        skid_valid <= 1'b0;
    end else if (head_free) begin
        head_valid <= skid_valid || in_take;
        skid_valid <= 1'b0;
    end else if (in_take) begin
        skid_valid <= 1'b1;
    end
end

// DATA
always @(posedge clk) begin
    if (head_free) begin
        head_data <= skid_valid ? skid_data : in_data;
    end
    // Loaded whenever the skid is empty, to keep the port's valid off the data enables.
    if (in_room) begin
        skid_data <= in_data;
    end
end

assign in_room   = !skid_valid;
assign out_valid = head_valid;
assign out_data  = head_data;

endmodule
