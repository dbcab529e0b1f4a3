// Output queue with its head in a register that drives the port.
module out_queue #(
    parameter WIDTH     = 128,
    parameter ADDR_BITS = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             out_enable,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

localparam SIZE = 1 << ADDR_BITS;

reg [WIDTH-1:0]     store [0:SIZE-1];
reg [ADDR_BITS-1:0] write_ptr;
reg [ADDR_BITS-1:0] read_ptr;
reg [ADDR_BITS:0]   fill;
reg                 head_valid;
reg [WIDTH-1:0]     head_data;

wire store_empty = (fill == {(ADDR_BITS+1){1'b0}});
wire take        = out_valid && out_ready;
wire head_load   = !head_valid || take;
wire bypass      = push && head_load && store_empty;
wire store_write = push && !bypass;
wire store_read  = head_load && !store_empty;

// POINTERS AND FILL
always @(posedge clk) begin
    if (!rst_n) begin
        write_ptr  <= {ADDR_BITS{1'b0}};
        read_ptr   <= {ADDR_BITS{1'b0}};
        fill       <= {(ADDR_BITS+1){1'b0}};
        head_valid <= 1'b0;
    end else begin
        if (store_write) begin
            write_ptr <= write_ptr + 1'b1;
        end
        if (store_read) begin
            read_ptr <= read_ptr + 1'b1;
        end
        if (store_write && !store_read) begin
            fill <= fill + 1'b1;
        end else if (store_read && !store_write) begin
            fill <= fill - 1'b1;
        end
        if (head_load) begin
            head_valid <= !store_empty || push;
        end
    end
end

// ENTRIES
// Every push writes the store, and only the write pointer waits for the bypass decision, so
// the port's ready reaches the pointers and the head but not the enables of the whole store.
// A bypassed entry stays behind the write pointer and the next push overwrites it.
always @(posedge clk) begin
    if (push) begin
        store[write_ptr] <= push_data;
    end
    if (store_read) begin
        head_data <= store[read_ptr];
    end else if (bypass) begin
        head_data <= push_data;
    end
end

assign out_valid = head_valid && out_enable;
assign out_data  = head_data;

endmodule
