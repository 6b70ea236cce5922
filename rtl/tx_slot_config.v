// Slot output configurations, their switch at the epoch change and the tag checks.
module tx_slot_config (
    input  wire         clk,
    input  wire         reset,
    input  wire         anchor,
    input  wire         field_anchor,       // copy of anchor for the output configuration
    input  wire [7:0]   slot_anchor,        // copies of anchor, one per slot
    input  wire [7:0]   ramp_anchor,        // copies of anchor, one per slot, high in reset
    input  wire         running,

    // BUFFER READ
    input  wire         check,              // tags and index hold a read
    input  wire [31:0]  tags,               // {epoch, index[11:9]} of slots 0..7
    input  wire [11:0]  index,              // held through the next cycle

    // CONFIGURATION
    input  wire [543:0] next_config,
    input  wire         next_valid,
    input  wire [543:0] committed_config,
    input  wire [9:0]   next_trim,          // {TRIM_B, TRIM_A}
    input  wire [9:0]   committed_trim,
    input  wire [559:0] next_ramp,          // 70 bits per slot
    input  wire [559:0] committed_ramp,
    input  wire [2:0]   next_ramp_length,
    input  wire [2:0]   committed_ramp_length,
    input  wire [99:0]  next_cfr,           // CFR sets {B, A}
    input  wire [99:0]  committed_cfr,
    output reg          applied,            // pulse, the armed set is in effect

    // OUTPUT CONFIGURATION, three cycles after the check
    output reg  [7:0]   enable,
    output reg  [7:0]   antenna,
    output reg  [255:0] frequency,
    output reg  [127:0] phase,
    output reg  [9:0]   trim,
    output reg          trim_loaded,        // trim and cfr were loaded in the previous cycle
    output reg  [99:0]  cfr,                // in effect from the switch, like trim
    output reg  [7:0]   start,              // switched on at this index
    output reg          missing,            // pulse, an enabled slot missed its entry

    // RAMP, pending until the switch and in effect from it
    output reg          switch_now,
    output reg  [175:0] up_op,              // in effect
    output reg  [7:0]   ramp_start,         // in effect
    output reg  [2:0]   up_length,          // in effect
    output reg  [175:0] down_op,            // pending
    output reg  [15:0]  down_class,         // pending
    output reg  [2:0]   down_length         // pending
);

    /* verilator lint_off UNUSEDPARAM */
    // The shared definitions serve every unit
    `include "duc_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    // The restart configuration switches in at this index, where the engines
    // start tagging with epoch 1
    localparam [31:0] RESTART_INDEX = SWITCH_DELAY;

    // CONFIGURATION FIELDS
    // Slot 2j+1 is off while slot 2j carries a 20 MHz carrier
    function [7:0] enables;
        input [543:0] config_bus;
        integer j;
        for (j = 0; j < 8; j = j + 2) begin
            enables[j]   = config_bus[68*j + CFG_ENABLE];
            enables[j+1] = config_bus[68*(j+1) + CFG_ENABLE]
                           && !(config_bus[68*j + CFG_ENABLE]
                                && config_bus[68*j + CFG_BANDWIDTH +: 2] == BW_20MHZ);
        end
    endfunction

    // INPUT STAGE
    // The sets from the cfg transfer pass one register before the pending
    // set, so that no load of the pending set reaches back to the transfer's
    // copy of the word. The register takes, for each slot, the half that a
    // load in the next cycle takes: a load follows an anchor by one cycle and
    // takes the committed set, and a load after an offer takes the armed set
    // (see PENDING SET LOAD). The choice is made by each slot's own copies of
    // the anchor, so no slot's fields wait for a strobe from the centre
    // before their load. The trims,
    // ramp lengths and the valid flag pass one register too, so the whole
    // word reaches the slot configuration one tx cycle later, as if the
    // transfer had taken a cycle more. The data has no reset: it is read only
    // at a load, and no load comes in the first cycles after a reset. The
    // flag keeps its reset, so that no offer is seen before the word is
    // known.
    reg [543:0] config_q;
    reg [375:0] ramp_q;                 // 47 bits per slot
    reg [9:0]   next_trim_q, committed_trim_q;
    reg [99:0]  next_cfr_q, committed_cfr_q;
    reg [2:0]   next_ramp_length_q, committed_ramp_length_q;
    reg         next_valid_q;

    // Each slot's ramp fields: the up step and start, the down step and the
    // down class. The restart set takes the committed word's restart step and
    // stops nothing.
    localparam RQ_UP    = 0;
    localparam RQ_START = 22;
    localparam RQ_DOWN  = 23;
    localparam RQ_CLASS = 45;
    localparam RQ_BITS  = 47;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : input_stage
            always @(posedge clk) begin
                config_q[68*g +: 68] <= slot_anchor[g] ? committed_config[68*g +: 68]
                                                       : next_config[68*g +: 68];
                ramp_q[RQ_BITS*g + RQ_UP +: 22] <= ramp_anchor[g]
                    ? committed_ramp[RAMP_WORD_BITS*g + RAMP_RESTART +: 22]
                    : next_ramp[RAMP_WORD_BITS*g + RAMP_UP +: 22];
                ramp_q[RQ_BITS*g + RQ_START] <= ramp_anchor[g]
                    ? committed_ramp[RAMP_WORD_BITS*g + RAMP_RESTART_RAMP]
                    : next_ramp[RAMP_WORD_BITS*g + RAMP_START];
                ramp_q[RQ_BITS*g + RQ_DOWN +: 22] <= next_ramp[RAMP_WORD_BITS*g + RAMP_DOWN +: 22];
                ramp_q[RQ_BITS*g + RQ_CLASS +: 2] <= ramp_anchor[g]
                    ? 2'd0 : next_ramp[RAMP_WORD_BITS*g + RAMP_DOWN_CLASS +: 2];
            end
        end
    endgenerate

    always @(posedge clk) begin
        next_trim_q             <= next_trim;
        committed_trim_q        <= committed_trim;
        next_cfr_q              <= next_cfr;
        committed_cfr_q         <= committed_cfr;
        next_ramp_length_q      <= next_ramp_length;
        committed_ramp_length_q <= committed_ramp_length;
    end

    always @(posedge clk or posedge reset)
        if (reset)
            next_valid_q <= 1'b0;
        else
            next_valid_q <= next_valid;

    // PENDING SET
    reg         pending_valid;
    reg         restart;            // the pending set is the restart set
    reg [7:0]   pending_enable;
    reg [7:0]   pending_antenna;
    reg [255:0] pending_frequency;
    reg [127:0] pending_phase;
    reg [9:0]   pending_trim;
    reg [99:0]  pending_cfr;
    reg [175:0] pending_up_op;
    reg [7:0]   pending_ramp_start;

    // Slots whose tags show the epoch change. A set that adds slots to an
    // empty output is seen on the added slots, whose entries start before Sw.
    // The mask is registered, so a check in the cycle after a load still
    // sees the previous set, which then has no slot on and takes no reference.
    reg [7:0] watched;

    always @(posedge clk or posedge reset)
        if (reset)
            watched <= 8'd0;
        else
            watched <= (|enable) ? enable : pending_enable;

    // TAG CHECK
    // The tags of a read are compared in the check cycle, the switch is
    // decided in the next, and it takes effect in the one after, because
    // the decision fans out to every configuration register
    wire [7:0] fresh;
    wire [7:0] epoch;
    generate
        for (g = 0; g < 8; g = g + 1) begin : tag_compare
            assign fresh[g] = tags[4*g +: 3] == index[11:9];
            assign epoch[g] = tags[4*g + 3];
        end
    endgenerate

    reg       decide;
    reg       at_restart;
    reg [7:0] fresh_seen, watched_seen, changed_seen, epoch_seen;
    reg       reference_valid;
    reg       reference_epoch;

    always @(posedge clk or posedge reset)
        if (reset) begin
            decide       <= 1'b0;
            at_restart   <= 1'b0;
            fresh_seen   <= 8'd0;
            watched_seen <= 8'd0;
            changed_seen <= 8'd0;
            epoch_seen   <= 8'd0;
        end else begin
            decide       <= check && !anchor;
            at_restart   <= index == RESTART_INDEX[11:0];
            fresh_seen   <= fresh;
            watched_seen <= fresh & watched;
            changed_seen <= fresh & watched & (epoch ^ {8{reference_epoch}});
            epoch_seen   <= epoch;
        end

    // SWITCH DECISION
    // The epoch of the first fresh entry after a set is taken becomes the
    // reference, and the first later fresh entry with the other epoch is Sw.
    // A set with no slot on before or after has nothing to show it and is
    // taken at once, but not within 256 cycles of the last switch. The trim
    // line takes a load 41 + D_cfr cycles late, so an empty set taken just
    // after a stop would move the stop's tail under the new trim.
    reg  [8:0] since_switch;
    wire       looking   = decide && !anchor && pending_valid;
    wire       empty_set = pending_valid && !restart && !(|enable) && !(|pending_enable) && since_switch[8];

    reg  judge;
    reg  miss_if_kept, miss_if_switched;
    wire switch_next = !anchor && !switch_now
                       && (looking && (restart ? at_restart : reference_valid && |changed_seen)
                           || empty_set);

    // The count restarts from the registered switch_now at 1, a cycle later
    // than a restart at 0 from switch_next would, so that the decision does
    // not reach the count's enables. The two counts differ only in the cycle
    // of switch_now, in which switch_next is low whatever the count.
    always @(posedge clk or posedge reset)
        if (reset)
            since_switch <= 9'd256;
        else if (switch_now)
            since_switch <= 9'd1;
        else if (!since_switch[8])
            since_switch <= since_switch + 1'b1;

    // switch_now is kept apart from the slots' copies below, with which
    // yosys would otherwise merge it and their loads
    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) begin
            switch_now       <= 1'b0;
            judge            <= 1'b0;
            miss_if_kept     <= 1'b0;
            miss_if_switched <= 1'b0;
        end else begin
            switch_now       <= switch_next;
            judge            <= decide && !anchor;
            miss_if_kept     <= |(enable & ~fresh_seen);
            miss_if_switched <= |(pending_enable & ~fresh_seen);
        end

    // PENDING SET LOAD
    // A rising next_valid offers a new armed set, which is taken once the
    // pending set is in effect. cfg drops next_valid at the commit, but keeps
    // next_config, so an offer is taken even when the commit came first.
    // The wide load runs a cycle after its decision from registered strobes,
    // so no logic sits before its enables.
    reg  next_valid_last;
    reg  next_offered;
    reg  load_pending;
    reg  load_committed;
    wire next_rising = next_valid_q && !next_valid_last;
    wire take_next   = next_offered && !pending_valid && !restart && !load_pending;

    // The load strobe has its next value here, so that every slot can load
    // from its own copies of it. A load in cycle t takes the committed set
    // exactly when the anchor was high in cycle t-1: an anchor loads it, and
    // a take clears load_committed_next. The input stage makes the same
    // choice from its anchor copies in cycle t-1.
    wire taken               = !anchor && !switch_now && take_next;
    wire load_pending_next   = anchor || taken;
    wire load_committed_next = anchor || (load_committed && !taken);

    always @(posedge clk or posedge reset)
        if (reset) begin
            pending_valid   <= 1'b0;
            restart         <= 1'b0;
            load_pending    <= 1'b0;
            load_committed  <= 1'b0;
            reference_valid <= 1'b0;
            reference_epoch <= 1'b0;
            next_valid_last <= 1'b0;
            next_offered    <= 1'b0;
            applied         <= 1'b0;
        end else begin
            applied         <= 1'b0;
            load_pending    <= load_pending_next;
            load_committed  <= load_committed_next;
            next_valid_last <= next_valid_q;
            if (next_rising)
                next_offered <= 1'b1;

            if (anchor) begin
                // An armed set not yet in effect is offered again after the
                // restart switch while it is still armed. Once committed, it
                // is part of the restart set. The flag is the one of the
                // anchor's own cycle, whose word the input stage takes for
                // the restart, not the registered flag of the cycle before.
                pending_valid  <= 1'b0;
                restart        <= 1'b1;
                next_offered   <= next_valid && (next_offered || next_rising
                                               || (pending_valid && !restart));
            end else if (load_pending) begin
                pending_valid   <= 1'b1;
                reference_valid <= 1'b0;
            end else if (switch_now) begin
                pending_valid <= 1'b0;
                restart       <= 1'b0;
                applied       <= !restart;
            end else if (take_next) begin
                next_offered   <= 1'b0;
            end else if (looking && !restart && !reference_valid && |watched_seen) begin
                reference_valid <= 1'b1;
                reference_epoch <= |(watched_seen & epoch_seen);
            end
        end

    // PER-SLOT LOADS
    // Each slot loads from its own copies of the strobe: one for the fields
    // beside its NCO (enable, antenna, frequency, phase), about fifty
    // flip-flops, and one for the fields beside its ramp accumulator (the
    // ramp steps, start and class), about fifty more. One copy for all of a
    // slot's fields reached from the NCO to the accumulator. The pending
    // fields are read only while pending_valid is set, which the same strobe
    // sets, so they have no reset. The output fields keep theirs, because
    // the NCO and ramp accumulator of a slot that is off still take them, and
    // an unknown value there would reach the DAC words in simulation.
    wire [7:0] source_enables = enables(config_q);

    // The gain travels in the ramp steps, each word carries the restart
    // fields that only the committed word supplies and the reverse
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_fields = ^{config_q, committed_ramp, next_ramp};
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (g = 0; g < 8; g = g + 1) begin : slot_load
            (* keep *) reg load, ramp_load, switch;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset) begin
                    load      <= 1'b0;
                    ramp_load <= 1'b0;
                    switch    <= 1'b0;
                end else begin
                    load      <= load_pending_next;
                    ramp_load <= load_pending_next;
                    switch    <= switch_next;
                end

            always @(posedge clk)
                if (load) begin
                    pending_enable[g]             <= source_enables[g];
                    pending_antenna[g]            <= config_q[68*g + CFG_ANTENNA];
                    pending_frequency[32*g +: 32] <= config_q[68*g + CFG_FREQUENCY +: 32];
                    pending_phase[16*g +: 16]     <= config_q[68*g + CFG_PHASE +: 16];
                end

            always @(posedge clk)
                if (ramp_load) begin
                    pending_up_op[22*g +: 22] <= ramp_q[RQ_BITS*g + RQ_UP +: 22];
                    pending_ramp_start[g]     <= ramp_q[RQ_BITS*g + RQ_START];
                    down_op[22*g +: 22]       <= ramp_q[RQ_BITS*g + RQ_DOWN +: 22];
                    down_class[2*g +: 2]      <= ramp_q[RQ_BITS*g + RQ_CLASS +: 2];
                end

            // OUTPUT CONFIGURATION
            // The fields load from the switch copy alone. An anchor clears
            // the enables, and the fields of a slot that is off do not
            // matter to the output.
            always @(posedge clk or posedge reset)
                if (reset) begin
                    antenna[g]            <= 1'b0;
                    frequency[32*g +: 32] <= 32'd0;
                    phase[16*g +: 16]     <= 16'd0;
                    up_op[22*g +: 22]     <= 22'd0;
                    ramp_start[g]         <= 1'b0;
                end else if (switch) begin
                    antenna[g]            <= pending_antenna[g];
                    frequency[32*g +: 32] <= pending_frequency[32*g +: 32];
                    phase[16*g +: 16]     <= pending_phase[16*g +: 16];
                    up_op[22*g +: 22]     <= pending_up_op[22*g +: 22];
                    ramp_start[g]         <= pending_ramp_start[g];
                end
        end
    endgenerate

    // TRIM
    // The committed trim applies from the anchor, so that it covers DAC
    // sample 0 of the acquisition. The anchor loads it from the word of its
    // own cycle at the port, ahead of the input stage, because the slots and
    // the restart's pending trim take that word too. A set with no slot on
    // before or after switches when it is taken, which only moves zeros.
    always @(posedge clk)
        if (load_pending) begin
            pending_trim <= load_committed ? committed_trim_q : next_trim_q;
            down_length  <= load_committed ? committed_ramp_length_q : next_ramp_length_q;
        end

    always @(posedge clk or posedge reset)
        if (reset)
            up_length <= 3'd0;
        else if (switch_now)
            up_length <= down_length;

    always @(posedge clk or posedge reset)
        if (reset) begin
            trim        <= 10'd0;
            trim_loaded <= 1'b0;
        end else begin
            trim_loaded <= field_anchor || switch_now;
            if (field_anchor)
                trim <= committed_trim;
            else if (switch_now)
                trim <= pending_trim;
        end

    // CFR SETS
    // Loaded as the trims, from copies of the load, select and switch
    // strobes of their own, one set per antenna, because 100 bits more would
    // take each strobe past 100 loads. The select copy follows the select's
    // own recurrence, so that yosys does not merge it with the select. The
    // anchor loads the word of its own cycle a cycle later from the input
    // stage, where no switch can follow it. The units take a set 42 cycles
    // after the trim shows its switch, at FHB output 2Sw. No other load
    // comes within 256 cycles of a switch but an anchor's, which loads the
    // committed set that the restart plays. The anchor load is set by the
    // reset, so the committed set is in place from the release.
    generate
        for (g = 0; g < 2; g = g + 1) begin : cfr_load
            (* keep *) reg load, from_committed, anchor_load, switch;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset) begin
                    load           <= 1'b0;
                    from_committed <= 1'b0;
                    anchor_load    <= 1'b1;
                    switch         <= 1'b0;
                end else begin
                    load           <= load_pending_next;
                    from_committed <= anchor || (from_committed && !taken);
                    anchor_load    <= field_anchor;
                    switch         <= switch_next;
                end

            always @(posedge clk)
                if (load)
                    pending_cfr[50*g +: 50] <= from_committed ? committed_cfr_q[50*g +: 50]
                                                              : next_cfr_q[50*g +: 50];

            always @(posedge clk)
                if (anchor_load)
                    cfr[50*g +: 50] <= committed_cfr_q[50*g +: 50];
                else if (switch)
                    cfr[50*g +: 50] <= pending_cfr[50*g +: 50];
        end
    endgenerate

    always @(posedge clk or posedge reset)
        if (reset) begin
            enable  <= 8'd0;
            start   <= 8'd0;
            missing <= 1'b0;
        end else begin
            missing <= judge && running && (switch_now ? miss_if_switched : miss_if_kept);
            if (field_anchor) begin
                enable <= 8'd0;
                start  <= 8'd0;
            end else if (switch_now) begin
                enable <= pending_enable;
                start  <= pending_enable & ~enable;
            end else if (judge) begin
                start <= 8'd0;
            end
        end

endmodule
