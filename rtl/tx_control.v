// Frame time, marker capture, read schedule, mute and resync of the output path.
module tx_control (
    input  wire        clk,
    input  wire        reset,

    // RX CROSSINGS
    input  wire        framing,             // rx level
    input  wire        heartbeat,           // rx toggle
    input  wire        marker_request,      // four-phase from rx
    output reg         marker_acknowledge,
    output reg         resync_request,      // four-phase to rx
    input  wire        resync_acknowledge,

    // SCHEDULE
    input  wire        missing,             // an enabled slot missed its entry
    output reg         read_anchor,         // copy of anchor at the buffer read registers
    output reg         switch_anchor,       // copy of anchor at the slot configuration switch
    output reg         field_anchor,        // copy of anchor at the output configuration
    output reg         output_anchor,       // copy of anchor at the output gate
    output wire        cfr_anchor,          // the anchor decision, a cycle ahead of the copies
    output wire [7:0]  slot_anchor,         // copies of anchor, one per slot NCO
    output wire [8:0]  ramp_clear,          // copies of anchor, high in reset: slot accumulators
                                            // 0 to 7, the ramp control 8
    output wire [7:0]  stage_anchor,        // copies of anchor, one per slot at the slot
                                            // configuration's input stage
    output wire [7:0]  stage_ramp_clear,    // the same for the slots' ramp fields, high in reset
    output reg         phase,               // 0 in the cycle an index is read
    output reg         buffer_read,
    output reg  [11:0] buffer_index,
    output reg         port_read,           // copy of buffer_read for the alignment buffers
    output reg  [11:0] port_index,          // copy of buffer_index for the alignment buffers
    output reg         running,             // anchored and not muted

    // OVER-POWER TRIP
    input  wire        trip_synced,         // cfg's trip flop, two flops set by the reset
    input  wire        trip_held,           // trip decided or its request in flight
    input  wire        opening,             // the output gate opens with this sample

    // STATUS
    output reg  [31:0] mutes_gray,
    output reg  [31:0] missing_samples_gray
);

    /* verilator lint_off UNUSEDPARAM */
    // The shared definitions serve every unit
    `include "duc_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    // SYNCHRONIZERS
    wire framing_synced;
    wire heartbeat_synced;
    wire resync_acknowledge_synced;

    cdc_sync #(.WIDTH(3)) level_sync (
        .clk   (clk),
        .reset (reset),
        .d     ({framing, heartbeat, resync_acknowledge}),
        .q     ({framing_synced, heartbeat_synced, resync_acknowledge_synced})
    );

    // The first marker flop takes the falling edge, so the anchor decision
    // sits half a cycle away from the rising edges that start output samples.
    // It has no reset, because the tx reset is released on a rising edge and
    // would reach it with half a cycle of recovery time across the output
    // path. The synchronizer behind it is reset and holds the marker low.
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) reg marker_captured = 1'b0;
    /* verilator lint_on PROCASSINIT */
    always @(negedge clk)
        marker_captured <= marker_request;

    wire marker_synced;
    cdc_sync marker_sync (
        .clk   (clk),
        .reset (reset),
        .d     (marker_captured),
        .q     (marker_synced)
    );

    // HEARTBEAT
    reg       heartbeat_last;
    reg [4:0] heartbeat_quiet;
    wire      heartbeat_lost = heartbeat_quiet[4];

    always @(posedge clk or posedge reset)
        if (reset) begin
            heartbeat_last  <= 1'b0;
            heartbeat_quiet <= 5'd0;
        end else begin
            heartbeat_last <= heartbeat_synced;
            if (heartbeat_synced != heartbeat_last)
                heartbeat_quiet <= 5'd0;
            else if (!heartbeat_lost)
                heartbeat_quiet <= heartbeat_quiet + 5'd1;
        end

    // RESYNC REQUEST
    // A tx reset asks for a resync, so the reset value of the wish is set.
    // A heartbeat loss asks too, because rx keeps framing through a clock
    // stop that its monitor does not see and would send no new marker.
    reg  tripped;               // from a trip to the opening that ends it
    reg  resync_wanted;
    wire resync_idle = !resync_wanted && !resync_request && !resync_acknowledge_synced;

    always @(posedge clk or posedge reset)
        if (reset) begin
            resync_wanted  <= 1'b1;
            resync_request <= 1'b0;
        end else begin
            if (resync_request && resync_acknowledge_synced) begin
                resync_request <= 1'b0;
            end else if (!resync_request && !resync_acknowledge_synced && resync_wanted) begin
                resync_request <= 1'b1;
                resync_wanted  <= 1'b0;
            end

            if (running && (missing || heartbeat_lost) || opening && tripped)
                resync_wanted <= 1'b1;
        end

    // MARKER HANDSHAKE
    // A request that is already high when the reset ends is acknowledged
    // without anchoring, because only a request seen low first can rise.
    reg [2:0] settled;
    reg       marker_seen_low;
    reg       marker_rose;
    reg       anchor;           // frame time restarts after this cycle

    // Framing is checked a cycle after the marker, because its own
    // synchronizer may resolve one cycle after the marker's
    wire anchor_next = marker_rose && framing_synced && !tripped;

    // CFR numbers the anchor by the sample that enters it in the anchor's
    // cycle and takes the pulse a cycle earlier, so it gets the decision
    // itself, one LUT behind three flops, into copies of its own
    assign cfr_anchor = anchor_next;

    always @(posedge clk or posedge reset)
        if (reset) begin
            settled            <= 3'b000;
            marker_seen_low    <= 1'b0;
            marker_acknowledge <= 1'b0;
            marker_rose        <= 1'b0;
        end else begin
            settled            <= {settled[1:0], 1'b1};
            marker_acknowledge <= marker_synced;
            if (settled[2] && !marker_synced)
                marker_seen_low <= 1'b1;

            marker_rose <= marker_synced && !marker_acknowledge && marker_seen_low && resync_idle
                           && !tripped;
        end

    // TRIP
    // A trip holds the mute and refuses anchors until the opening that ends
    // it, which asks for a resync. The reset sets the trip synchronizer,
    // which shows cfg's flop two cycles later, so it is read only once
    // settled and a reset alone is no trip.
    always @(posedge clk or posedge reset)
        if (reset)
            tripped <= 1'b0;
        else
            tripped <= trip_synced && settled[2] || trip_held || tripped && !opening;

    // ANCHOR COPIES
    // The read registers, the slot configuration, the output gate and each
    // slot NCO sit apart on the die, so each takes a copy of the anchor of
    // its own, loaded from anchor_next like the anchor itself. Every copy
    // then equals the anchor in every cycle, and the net that crosses the
    // die is anchor_next, with no logic behind it. The copies carry keep,
    // because yosys would merge equal flops into one.
    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) begin
            anchor        <= 1'b0;
            read_anchor   <= 1'b0;
            switch_anchor <= 1'b0;
            field_anchor  <= 1'b0;
            output_anchor <= 1'b0;
        end else begin
            anchor        <= anchor_next;
            read_anchor   <= anchor_next;
            switch_anchor <= anchor_next;
            field_anchor  <= anchor_next;
            output_anchor <= anchor_next;
        end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : anchor_copy
            (* keep *) reg copy, stage_copy;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset) begin
                    copy       <= 1'b0;
                    stage_copy <= 1'b0;
                end else begin
                    copy       <= anchor_next;
                    stage_copy <= anchor_next;
                end

            assign slot_anchor[g]  = copy;
            assign stage_anchor[g] = stage_copy;
        end
    endgenerate

    // The ramp accumulators and classes clear synchronously, so these copies
    // are also high through a tx reset. Each slot's accumulator has a copy of
    // its own, and the ramp control the ninth, because one copy for all 177
    // loads crossed the output path's multiplier row.
    // The slot configuration's input stage sits by the transfer's word, away
    // from the slots, so it chooses each slot's halves from copies of its own
    // (stage_anchor, and stage_ramp_clear with the reset value of the
    // accumulators' copies). A slot's copy drove both its NCO and its 68
    // input bits across the die.
    generate
        for (g = 0; g < 9; g = g + 1) begin : ramp_clear_copy
            (* keep *) reg copy;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    copy <= 1'b1;
                else
                    copy <= anchor_next;

            assign ramp_clear[g] = copy;
        end

        for (g = 0; g < 8; g = g + 1) begin : stage_ramp_copy
            (* keep *) reg copy;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    copy <= 1'b1;
                else
                    copy <= anchor_next;

            assign stage_ramp_clear[g] = copy;
        end
    endgenerate

    // READ SCHEDULE
    // Index frame_time - PLAYOUT_DELAY is read on phase 0 of every pair of
    // cycles, starting when it reaches zero
    localparam [31:0] FIRST_INDEX = 4096 - PLAYOUT_DELAY;

    reg reading;

    always @(posedge clk or posedge reset)
        if (reset) begin
            phase        <= 1'b0;
            buffer_index <= 12'd0;
            reading      <= 1'b0;
            buffer_read  <= 1'b0;
        end else if (anchor) begin
            phase        <= 1'b0;
            buffer_index <= FIRST_INDEX[11:0];
            reading      <= 1'b0;
            buffer_read  <= 1'b0;
        end else begin
            phase <= !phase;
            if (phase)
                buffer_index <= buffer_index + 12'd1;

            if (!running)
                reading <= 1'b0;
            else if (phase && &buffer_index)
                reading <= 1'b1;

            buffer_read <= phase && running && (reading || &buffer_index);
        end

    // READ PORT
    // The alignment buffers of both groups take the read strobe and index
    // from a copy of the schedule with its own anchor and phase, which the
    // placer can set between the two buffers. The copy steps as the
    // schedule above, so it equals it in every cycle. Only running and
    // reading reach it from here, through one LUT before a flop.
    (* keep *) reg port_anchor, port_phase;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset)
            port_anchor <= 1'b0;
        else
            port_anchor <= anchor_next;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) begin
            port_phase <= 1'b0;
            port_index <= 12'd0;
            port_read  <= 1'b0;
        end else if (port_anchor) begin
            port_phase <= 1'b0;
            port_index <= FIRST_INDEX[11:0];
            port_read  <= 1'b0;
        end else begin
            port_phase <= !port_phase;
            if (port_phase)
                port_index <= port_index + 12'd1;
            port_read <= port_phase && running && (reading || &port_index);
        end

    // MUTE
    wire mute_event = running && (!framing_synced || heartbeat_lost || missing || tripped);

    always @(posedge clk or posedge reset)
        if (reset)
            running <= 1'b0;
        else if (anchor)
            running <= 1'b1;
        else if (mute_event)
            running <= 1'b0;

    // COUNTERS
    // The events are registered before they step the counts, which keeps
    // the missing flag of the slot configuration off the enables of 64
    // counter flops. A count then steps one tx cycle later, which is well
    // inside the uncertainty of its crossing to cfg.
    reg        mute_seen, missing_seen;
    reg [31:0] mutes, missing_samples;

    always @(posedge clk or posedge reset)
        if (reset) begin
            mute_seen            <= 1'b0;
            missing_seen         <= 1'b0;
            mutes                <= 32'd0;
            missing_samples      <= 32'd0;
            mutes_gray           <= 32'd0;
            missing_samples_gray <= 32'd0;
        end else begin
            mute_seen    <= mute_event;
            missing_seen <= running && missing;
            if (mute_seen && ~&mutes)
                mutes <= mutes + 32'd1;
            if (missing_seen && ~&missing_samples)
                missing_samples <= missing_samples + 32'd1;
            mutes_gray           <= mutes ^ (mutes >> 1);
            missing_samples_gray <= missing_samples ^ (missing_samples >> 1);
        end

endmodule
