// Two-flop synchronizer for an active-low reset, assertion and release alike.
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

reg stage1;
reg stage2;

always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
end

assign rst_n_out = stage2;

endmodule
