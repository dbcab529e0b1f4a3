// Neighbor entries and gradient beats onto the tile load bus.
module load_dist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_open,

    input  wire         nbr_valid,
    output wire         nbr_ready,
    input  wire [63:0]  nbr_data,
    input  wire         grad_valid,
    output wire         grad_ready,
    input  wire [127:0] grad_data,

    input  wire         batch_start,
    input  wire         atom_drained,
    input  wire         pop_now,
    output wire         slot_ready,
    output wire         grad_done,

    output reg  [15:0]  ld_valid,
    output reg          ld_kind,
    output reg  [2:0]   ld_beat,
    output reg  [127:0] ld_data
);

// A pop leaves the sequencer POP_DELAY cycles before its queue place is reused, so the
// refill reaches the tile input register three cycles after the pop word does.
localparam POP_DELAY   = 4;
// Gradient beats of an atom are accepted only after its drain has passed the tile.
localparam DRAIN_DELAY = 4;

wire         nbr_room;
wire         nbr_head_valid;
wire [63:0]  nbr_head;
wire         grad_room;
wire         grad_head_valid;
wire [127:0] grad_head;

reg [3:0]             nbr_tile;     // tile of the next neighbor entry
reg [1:0]             started;      // slots begun in tile 0 and not yet popped there
reg [1:0]             complete;     // slots loaded in every tile and not yet popped
reg [POP_DELAY-1:0]   pop_pipe;
reg [7:0]             grad_sent;
reg [7:0]             grad_taken;
reg [4:0]             drained;
reg [DRAIN_DELAY-1:0] drain_pipe;
reg                   grad_allow;

integer tile;

// INPUT REGISTERS
assign nbr_ready  = nbr_room && port_open;
assign grad_ready = grad_room && grad_allow && port_open;

wire nbr_take  = nbr_valid && nbr_ready;
wire grad_take = grad_valid && grad_ready;

wire grad_go = grad_head_valid;
wire nbr_go  = nbr_head_valid && !grad_head_valid && ((nbr_tile != 4'd0) || (started != 2'd2));

skid_buffer #(.WIDTH(64)) u_nbr_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_take   (nbr_take),
    .in_data   (nbr_data),
    .in_room   (nbr_room),
    .out_valid (nbr_head_valid),
    .out_take  (nbr_go),
    .out_data  (nbr_head)
);

skid_buffer #(.WIDTH(128)) u_grad_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_take   (grad_take),
    .in_data   (grad_data),
    .in_room   (grad_room),
    .out_valid (grad_head_valid),
    .out_take  (grad_go),
    .out_data  (grad_head)
);

// NEIGHBOR QUEUE TRACKING
wire pop_done   = pop_pipe[POP_DELAY-1];
wire start_slot = nbr_go && (nbr_tile == 4'd0);
wire end_slot   = nbr_go && (nbr_tile == 4'd15);

always @(posedge clk) begin
    if (!rst_n) begin
        nbr_tile <= 4'd0;
        started  <= 2'd0;
        complete <= 2'd0;
        pop_pipe <= {POP_DELAY{1'b0}};
    end else begin
        if (nbr_go) begin
            nbr_tile <= nbr_tile + 1'b1;
        end
        if (start_slot && !pop_done) begin
            started <= started + 1'b1;
        end else if (pop_done && !start_slot) begin
            started <= started - 1'b1;
        end
        if (end_slot && !pop_now) begin
            complete <= complete + 1'b1;
        end else if (pop_now && !end_slot) begin
            complete <= complete - 1'b1;
        end
        pop_pipe <= {pop_pipe[POP_DELAY-2:0], pop_now};
    end
end

assign slot_ready = (complete != 2'd0);

// GRADIENT ADMISSION
wire [4:0] drained_next = drained + drain_pipe[DRAIN_DELAY-1];
wire [7:0] taken_next   = grad_taken + grad_take;

always @(posedge clk) begin
    if (!rst_n) begin
        grad_sent  <= 8'd0;
        grad_taken <= 8'd0;
        drained    <= 5'd0;
        drain_pipe <= {DRAIN_DELAY{1'b0}};
        grad_allow <= 1'b0;
    end else if (batch_start) begin
        grad_sent  <= 8'd0;
        grad_taken <= 8'd0;
        drained    <= 5'd0;
        drain_pipe <= {DRAIN_DELAY{1'b0}};
        grad_allow <= 1'b0;
    end else begin
        if (grad_go) begin
            grad_sent <= grad_sent + 1'b1;
        end
        grad_taken <= taken_next;
        drained    <= drained_next;
        drain_pipe <= {drain_pipe[DRAIN_DELAY-2:0], atom_drained};
        grad_allow <= (taken_next[7:3] < drained_next);
    end
end

assign grad_done = grad_sent[7];

// LOAD BUS HUB REGISTER
always @(posedge clk) begin
    if (!rst_n) begin
        ld_valid <= 16'd0;
    end else begin
        for (tile = 0; tile < 16; tile = tile + 1) begin
            ld_valid[tile] <= grad_go ? (grad_sent[6:3] == tile[3:0]) : (nbr_go && (nbr_tile == tile[3:0]));
        end
    end
end

always @(posedge clk) begin
    if (grad_go || nbr_go) begin
        ld_kind <= grad_go;
        ld_beat <= grad_sent[2:0];
        ld_data <= grad_go ? grad_head : {64'd0, nbr_head};
    end
end

endmodule
