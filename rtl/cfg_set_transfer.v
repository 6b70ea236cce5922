// Keeps the armed and committed sets for one domain, following the walk, and sends them.
module cfg_set_transfer #(
    parameter         PART_BITS       = 68,     // one slot of a set
    parameter [8*PART_BITS-1:0] COMMITTED_RESET = {8{16'd19899, 52'd0}},
    parameter         FLAG_BITS       = 1,
    parameter         LOAD_COPIES     = 16,     // strobe copies of the destination load
    parameter         LOAD_ROOTS      = 0,      // root copies between the decision and the copies
    parameter         DATA_RESET      = 1       // 0: the destination word has no reset
) (
    // CFG SIDE
    input  wire           source_clk,
    input  wire           source_reset,
    input  wire           refresh,          // level, send again once idle
    input  wire           hold_off,         // the sets or the flag change at the next edge
    input  wire           sets_change,      // the set RAM or its banks change, a reload stops
    input  wire [FLAG_BITS-1:0] flag,       // sent above the sets

    input  wire           walk_start,       // the walk of an accepted ARM starts next cycle
    input  wire           walking,          // walk_part holds the armed slot of this cycle
    input  wire           walk_last,
    input  wire [PART_BITS-1:0] walk_part,
    input  wire           commit,           // the armed set becomes the committed set

    output wire           reload_wanted,
    output wire           reload_committed, // the half to reload
    input  wire           reload_start,     // the read port is ours from the next cycle
    input  wire           reload_active,    // reload_part holds the next slot
    input  wire           reload_last,
    input  wire [PART_BITS-1:0] reload_part,

    output wire           delivered,        // the destination holds the word last refreshed

    // DESTINATION SIDE
    input  wire           destination_clk,
    input  wire           destination_reset,
    output wire           destination_valid,
    output wire [16*PART_BITS+FLAG_BITS-1:0] destination_data  // {flag, committed set, armed set}
);

    localparam HALF = 8 * PART_BITS;

    // HELD WORD
    // Each half stays equal to its bank of the set RAM. An idle transfer
    // shifts in the walk as the walk writes the armed bank. A commit, and a
    // walk missed while the word was in flight, leave a half stale, and it is
    // reloaded from the RAM one slot a cycle once the transfer is idle. Both
    // halves are plain shift registers, so a bit costs no logic. The flag is
    // taken at the send, in a cycle in which nothing changes.
    reg  [2*HALF+FLAG_BITS-1:0] held;
    reg           dirty;
    reg           in_flight;
    reg           following;            // this transfer shifts in the walk
    reg           armed_current;
    reg           committed_current;
    reg           reloading;
    reg           reload_half;          // 1 committed, 0 armed
    wire          source_ready;

    wire idle    = source_ready && !in_flight && !reloading;
    wire current = armed_current && committed_current && !following;
    wire send    = dirty && idle && current && !hold_off && !walk_start;

    wire        reload_shift    = reload_active && !sets_change;
    wire        armed_shift     = (walking && following) || (reload_shift && !reload_half);
    wire        committed_shift = reload_shift && reload_half;
    wire [PART_BITS-1:0] armed_part = walking ? walk_part : reload_part;

    always @(posedge source_clk or posedge source_reset)
        if (source_reset) begin
            held              <= {{FLAG_BITS{1'b0}}, COMMITTED_RESET, {HALF{1'b0}}};
            dirty             <= 1'b1;
            in_flight         <= 1'b0;
            following         <= 1'b0;
            armed_current     <= 1'b1;
            committed_current <= 1'b1;
            reloading         <= 1'b0;
            reload_half       <= 1'b0;
        end else begin
            // SEND
            if (refresh || hold_off)
                dirty <= 1'b1;
            else if (send)
                dirty <= 1'b0;

            if (send) begin
                held[2*HALF +: FLAG_BITS] <= flag;
                in_flight  <= 1'b1;
            end else if (source_ready)
                in_flight <= 1'b0;

            // HALVES
            if (armed_shift)
                held[HALF-1:0] <= {armed_part, held[HALF-1:PART_BITS]};
            if (committed_shift)
                held[2*HALF-1:HALF] <= {reload_part, held[2*HALF-1:HALF+PART_BITS]};

            // WALK
            if (walk_start) begin
                following     <= idle;
                armed_current <= 1'b0;
            end
            if (walking && walk_last) begin
                following <= 1'b0;
                if (following)
                    armed_current <= 1'b1;
            end

            // COMMIT AND RELOAD
            if (commit)
                committed_current <= 1'b0;

            if (sets_change)
                reloading <= 1'b0;
            else if (reload_start) begin
                reloading   <= 1'b1;
                reload_half <= armed_current;
            end
            if (reload_shift && reload_last) begin
                reloading <= 1'b0;
                if (reload_half)
                    committed_current <= 1'b1;
                else
                    armed_current <= 1'b1;
            end
        end

    assign reload_wanted    = idle && !following && !sets_change && !walk_start &&
                              !(armed_current && committed_current);
    assign reload_committed = reloading ? reload_half : armed_current;
    assign delivered        = !dirty && !in_flight;

    // The word cannot change while it is in flight: only an idle transfer
    // follows the walk or starts a reload, and no send starts in a cycle of
    // walk_start or hold_off.
    cdc_handshake #(
        .WIDTH       (2 * HALF + FLAG_BITS),
        .HOLD        (0),
        .LOAD_COPIES (LOAD_COPIES),
        .LOAD_ROOTS  (LOAD_ROOTS),
        .DATA_RESET  (DATA_RESET)
    ) handshake (
        .source_clk        (source_clk),
        .source_reset      (source_reset),
        .source_valid      (send),
        .source_ready      (source_ready),
        .source_data       (held),
        .destination_clk   (destination_clk),
        .destination_reset (destination_reset),
        .destination_valid (destination_valid),
        .destination_data  (destination_data)
    );

endmodule
