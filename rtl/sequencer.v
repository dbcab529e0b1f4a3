// Batch sequencer issuing the lockstep schedule, drain steps and result reads.
module sequencer #(
    parameter DESC_ENTRIES  = 17,
    parameter FORCE_ENTRIES = 9
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        enable,
    output wire        busy,
    output reg         batch_start,
    output reg         batch_done,

    input  wire        slot_ready,
    output wire        pop_now,
    input  wire        grad_done,
    output reg         atom_drained,
    input  wire        desc_taken,
    input  wire        force_taken,
    input  wire        merge_forces,  // the merge still counts force results

    output reg  [15:0] issue_sched,   // cycle -1 of the broadcast
    output reg         issue_stall,
    output reg         issue_const,
    output reg  [19:0] issue_row,     // one-hot
    output reg  [3:0]  issue_bias,
    output reg         issue_read,
    output reg  [3:0]  issue_tile
);

`include "sched_params.vh"

localparam OP_NOP   = 3'd0;
localparam OP_RUN1  = 3'd1;
localparam OP_RUN2  = 3'd2;
localparam OP_CLEAR = 3'd3;
localparam OP_LOADW = 3'd4;
localparam OP_CONST = 3'd5;
localparam OP_DRAIN = 3'd6;

localparam IDLE   = 3'd0;
localparam SETUP  = 3'd1;
localparam PASS1  = 3'd2;
localparam SETTLE = 3'd3;
localparam DRAIN  = 3'd4;
localparam PASS2  = 3'd5;

localparam SLOTS = 64;

// Pass geometry in periods and phases
localparam [6:0] LAST1      = SLOTS + SCHED_S1 - 2;
localparam [5:0] END1_PHASE = SCHED_C1 - 1;
localparam [5:0] END2_PHASE = SCHED_C2 - 1;
localparam [4:0] MASK1      = (1 << SCHED_S1) - 1;
localparam [4:0] MASK2      = (1 << SCHED_S2) - 1;

// The tile's force register takes a slot's force at the first accepted word after the
// force capture word, so reads of the previous slot must all go out before that word.
// Force capture is the last op of a slot, so pass 2 ends at the last slot's landing.
localparam       LAND       = SCHED_FORCE_STAGE * SCHED_C2 + SCHED_FORCE_PHASE + 1;
localparam [6:0] LAND_STAGE = LAND / SCHED_C2;
localparam [5:0] LAND_PHASE = LAND % SCHED_C2;
localparam [6:0] LAST2      = SLOTS - 1 + LAND / SCHED_C2;
localparam [6:0] LAST_SLOT  = SLOTS - 1;
localparam [6:0] LAND_LIMIT = SLOTS + LAND / SCHED_C2;

// No pass-2 op reads the gradient before the slot's environment row exists, so the
// first pass-2 words run while the fitting engine still returns gradients. The channel
// and group registers return every descriptor beat, and so every gradient, two cycles
// later, and the hold moves two words on to match. The tile reads its first gradient row
// only at SCHED_GRAD_LEAD, well after the held word.
localparam       RESULT_STAGES = 2;
localparam       GRAD_WORD     = SCHED_ENV_LATENCY + RESULT_STAGES;
localparam [6:0] GRAD_STAGE    = GRAD_WORD / SCHED_C2;
localparam [5:0] GRAD_PHASE    = GRAD_WORD % SCHED_C2;

reg [2:0] state;
reg [6:0] period;
reg [5:0] phase;
reg [4:0] mask;          // stage valid bits of the current period
reg [6:0] step;          // setup word, settle count or drain step
reg [4:0] desc_credit;
reg [4:0] force_credit;
reg       reading;       // a landed slot still has forces to read
reg       forces_due;    // merge_forces one cycle late
reg [3:0] read_tile;

wire [4:0] rom_row;
wire [3:0] rom_bias;

integer row;

// SCHEDULE ROM
sched_weight_rom u_weight_rom (
    .pass       (state == PASS2),
    .phase      (phase),
    .row        (rom_row),
    .bias_index (rom_bias)
);

// POSITION IN THE PASS
wire       in_pass    = (state == PASS1) || (state == PASS2);
wire       second     = (state == PASS2);
wire       period_end = second ? (phase == END2_PHASE) : (phase == END1_PHASE);
wire       pass_end   = second ? ((period == LAST2) && (phase == LAND_PHASE)) : ((period == LAST1) && period_end);
wire       new_slot   = (period < LAST_SLOT);
wire [4:0] next_mask  = {mask[3:0], new_slot} & (second ? MASK2 : MASK1);

// HOLDS
wire pop_word  = in_pass && (phase == 6'd0) && mask[0];
wire land_word = second && (phase == LAND_PHASE) && (period >= LAND_STAGE) && (period < LAND_LIMIT);
wire grad_word = second && (period == GRAD_STAGE) && (phase == GRAD_PHASE);
wire hold      = (pop_word && !slot_ready) || (land_word && reading) || (grad_word && !grad_done);
wire advance   = in_pass && !hold;

assign pop_now = pop_word && !hold;
assign busy    = (state != IDLE);

// READS
// The result merge tells descriptor beats from forces only by their count, so a drain step
// waits until the merge has taken the last force of the previous batch. The last slot's reads
// can still wait for queue credit when the next batch reaches its drain, or when a stopped
// engine restarts.
wire drain_go = (state == DRAIN) && (desc_credit != 5'd0) && !forces_due;
wire read_go  = reading && (force_credit != 5'd0);

// STATE
always @(posedge clk) begin
    if (!rst_n) begin
        state        <= IDLE;
        period       <= 7'd0;
        phase        <= 6'd0;
        mask         <= 5'd0;
        step         <= 7'd0;
        batch_start  <= 1'b0;
        batch_done   <= 1'b0;
        atom_drained <= 1'b0;
    end else begin
        batch_start  <= 1'b0;
        batch_done   <= 1'b0;
        atom_drained <= 1'b0;
        case (state)
            IDLE: begin
                if (enable) begin
                    state       <= SETUP;
                    step        <= 7'd0;
                    batch_start <= 1'b1;
                end
            end
            SETUP: begin
                step <= step + 1'b1;
                if (step == 7'd3) begin
                    state  <= PASS1;
                    period <= 7'd0;
                    phase  <= 6'd0;
                    mask   <= 5'd1;
                end
            end
            PASS1, PASS2: begin
                // The store is read-only while running, so a following batch needs only CLEAR.
                if (advance && pass_end && second) begin
                    batch_done  <= 1'b1;
                    batch_start <= enable;
                    state       <= enable ? SETUP : IDLE;
                    step        <= 7'd3;
                end else if (advance && pass_end) begin
                    state <= (SCHED_TAIL1 == 0) ? DRAIN : SETTLE;
                    step  <= 7'd0;
                end else if (advance && period_end) begin
                    period <= period + 1'b1;
                    phase  <= 6'd0;
                    mask   <= next_mask;
                end else if (advance) begin
                    phase <= phase + 1'b1;
                end
            end
            SETTLE: begin
                step <= step + 1'b1;
                if (step == SCHED_TAIL1 - 1) begin
                    state <= DRAIN;
                    step  <= 7'd0;
                end
            end
            DRAIN: begin
                if (drain_go) begin
                    step         <= step + 1'b1;
                    atom_drained <= (step[2:0] == 3'd7);
                    if (step == 7'd127) begin
                        state  <= PASS2;
                        period <= 7'd0;
                        phase  <= 6'd0;
                        mask   <= 5'd1;
                    end
                end
            end
            default: begin
                state <= IDLE;
            end
        endcase
    end
end

// FORCE READS AND CREDITS
always @(posedge clk) begin
    if (!rst_n) begin
        reading      <= 1'b0;
        read_tile    <= 4'd0;
        desc_credit  <= DESC_ENTRIES[4:0];
        force_credit <= FORCE_ENTRIES[4:0];
        forces_due   <= 1'b0;
    end else begin
        forces_due <= merge_forces;
        if (land_word && advance) begin
            reading   <= 1'b1;
            read_tile <= 4'd0;
        end else if (read_go) begin
            reading   <= (read_tile != 4'd15);
            read_tile <= read_tile + 1'b1;
        end
        desc_credit  <= desc_credit - drain_go + desc_taken;
        force_credit <= force_credit - read_go + force_taken;
    end
end

// ISSUED WORD
always @(posedge clk) begin
    if (!rst_n) begin
        issue_sched <= 16'd0;
        issue_stall <= 1'b0;
        issue_const <= 1'b0;
        issue_read  <= 1'b0;
    end else begin
        issue_stall <= 1'b0;
        issue_const <= 1'b0;
        issue_read  <= drain_go || read_go;
        case (state)
            SETUP: begin
                case (step[1:0])
                    2'd0: begin
                        issue_sched <= {13'd0, OP_CONST};
                        issue_const <= 1'b1;
                    end
                    2'd1: issue_sched <= {13'd0, OP_LOADW};
                    2'd2: issue_sched <= {12'd0, 1'b1, OP_LOADW};
                    default: issue_sched <= {13'd0, OP_CLEAR};
                endcase
            end
            PASS1, PASS2: begin
                if (hold) begin
                    issue_sched <= {13'd0, OP_NOP};
                    issue_stall <= 1'b1;
                end else if (mask != 5'd0) begin
                    issue_sched <= {2'b00, mask, phase, second ? OP_RUN2 : OP_RUN1};
                end else begin
                    issue_sched <= {13'd0, OP_NOP};
                end
            end
            DRAIN: begin
                if (drain_go) begin
                    issue_sched <= {10'd0, step[2:0], OP_DRAIN};
                end else begin
                    issue_sched <= {13'd0, OP_NOP};
                end
            end
            default: begin
                issue_sched <= {13'd0, OP_NOP};
            end
        endcase
    end
end

// The row goes out one-hot, so that each row select of the store's broadcast mux is a flop.
always @(posedge clk) begin
    for (row = 0; row < 20; row = row + 1) begin
        issue_row[row] <= (state == SETUP) ? ({4'd0, step[1]} == row[4:0]) : (rom_row == row[4:0]);
    end
    issue_bias <= rom_bias;
    issue_tile <= drain_go ? step[6:3] : read_tile;
end

endmodule
