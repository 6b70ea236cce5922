// Link deframer: word alignment, framing, slot turns, commits and slot FIFO writes.
module link_deframer (
    input  wire                       rx_clk,
    input  wire                       rx_reset,
    input  wire                       rx_board_reset,       // board reset alone, kept through an rx reset
    input  wire                       rx_counter_reset,     // copy of rx_board_reset for the counts

    // LINK
    input  wire [35:0]                lane_bits,
    output reg                        align_word,

    // CONFIGURATION
    input  wire [8*68-1:0]            next_config,
    input  wire                       next_valid,
    input  wire [8*68-1:0]            committed_config,
    input  wire                       host_timed,
    input  wire [20:0]                frame_length,
    /* verilator lint_off PROCASSINIT */
    output reg                        commit_accepted = 1'b0,    // four-phase request to cfg, known before rx_clk runs
    /* verilator lint_on PROCASSINIT */
    input  wire                       commit_acknowledge,
    input  wire                       commit_handover,      // cfg level, committed set on its way
    input  wire                       eng_restart,          // cfg toggle, held in an rx register
    input  wire                       training,             // rx copy on the board reset, from a flop

    // SLOT FIFOS
    output reg                        fifo_flush,
    output reg  [7:0]                 write_sample,
    output reg  [35:0]                sample_entry,
    output reg  [7:0]                 write_control,
    output reg  [35:0]                control_entry,
    input  wire                       fifo_write_ready,
    input  wire                       fifo_overflow,

    // TX
    output reg                        framing,
    output reg                        heartbeat,
    output reg                        marker_request,
    input  wire                       marker_acknowledge,
    input  wire                       resync_request,
    output reg                        resync_acknowledge,
    output reg                        notice_request,       // four-phase, rises the cycle after a commit
    output reg  [5:0]                 notice_turn,          // Tc[5:0], held while the request is high
    input  wire                       notice_acknowledge,

    // STATUS
    output reg                        word_aligned,
    output wire [31:0]                parity_errors,        // Gray coded
    output wire [31:0]                position_errors,
    output wire [31:0]                framing_losses,
    output wire [31:0]                commits,
    output wire [31:0]                rate_errors,
    output wire [31:0]                commits_unarmed
);

    // Not every shared constant is used here
    /* verilator lint_off UNUSEDPARAM */
    `include "duc_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam ALIGN_WORDS   = 6'd63;    // 64 good words in a row, counted from zero
    localparam SLIP_SETTLE   = 4'd8;     // words ignored after a slip request
    localparam RESET_SETTLE  = 4'd3;     // reset values still in the input registers

    // INPUT WORD
    reg  [31:0] data;
    reg         start;
    reg         position_bit;
    reg         valid;
    reg         good;

    // The data bits and the entries built from them are read only beside a
    // flag or a write strobe that the reset clears, so they have no reset
    always @(posedge rx_clk)
        data <= lane_bits[31:0];

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            start        <= 1'b0;
            position_bit <= 1'b0;
            valid        <= 1'b0;
            good         <= 1'b0;
        end else begin
            start        <= lane_bits[35];
            position_bit <= lane_bits[34];
            valid        <= lane_bits[33];
            good         <= !(^lane_bits);
        end

    // HANDSHAKE INPUTS
    wire marker_acknowledge_synced;
    wire resync_request_synced;
    wire commit_acknowledge_synced;
    wire commit_handover_synced;

    cdc_sync marker_sync (
        .clk   (rx_clk),
        .reset (rx_reset),
        .d     (marker_acknowledge),
        .q     (marker_acknowledge_synced)
    );

    cdc_sync resync_sync (
        .clk   (rx_clk),
        .reset (rx_reset),
        .d     (resync_request),
        .q     (resync_request_synced)
    );

    // The commit handshake survives an rx reset, so a commit made just before
    // a link loss still reaches cfg.
    cdc_sync commit_sync (
        .clk   (rx_clk),
        .reset (rx_board_reset),
        .d     (commit_acknowledge),
        .q     (commit_acknowledge_synced)
    );

    cdc_sync handover_sync (
        .clk   (rx_clk),
        .reset (rx_board_reset),
        .d     (commit_handover),
        .q     (commit_handover_synced)
    );

    // ENG RELEASE
    // A change of the toggle from cfg is taken as a resync request, because
    // eng waits for a restart after its reset. The toggle is taken into a
    // local flop first, because its transfer register sits with the rest of
    // the set, away from the deframer. The change is registered beside it,
    // in the cycle in which the local copy takes it. Both run on the board
    // reset alone, as the toggle does.
    reg eng_restart_local;
    reg restart_event;

    always @(posedge rx_clk or posedge rx_board_reset)
        if (rx_board_reset) begin
            eng_restart_local <= 1'b0;
            restart_event     <= 1'b0;
        end else begin
            eng_restart_local <= eng_restart;
            restart_event     <= eng_restart != eng_restart_local;
        end

    // FRAMING STATE
    reg        framed;
    reg [5:0]  good_run;
    reg        run_full;         // good_run at ALIGN_WORDS
    reg [3:0]  settle;
    reg        settle_zero;      // settle at zero
    reg [20:0] remaining;        // words to the last word of the frame
    reg [20:0] last_position;
    reg        at_end;           // on the last word of the frame
    reg        at_start;
    reg [6:0]  position_sequence;
    reg [14:0] history;
    reg [1:0]  window;
    reg        first_frame;
    reg [2:0]  slot;
    reg [9:0]  turn;

    // CONFIGURATION STATE
    reg [7:0]  slot_enable;
    reg [15:0] slot_bandwidth;
    reg        epoch;
    reg        consumed;
    reg        armed;

    // WORD CHECKS AHEAD
    // The frame start and position checks are registered with the word,
    // against the frame state that the word will meet, so that the loss
    // decision takes flops only. Each flag equals the check on at_start and
    // the position sequence whenever the word is framed, because an
    // acquisition clears at_start and restarts the sequence.
    reg start_wrong;        // misplaced or missing frame start
    reg start_here;         // good frame start where one is due
    reg position_wrong;     // C differs from the position sequence
    reg word_error;         // parity or position error

    wire start_due    = framed && at_end;
    wire position_due = !framed || at_start || position_sequence[1];
    wire position_bad = !start_due && lane_bits[34] != position_due;

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            start_wrong    <= 1'b0;
            start_here     <= 1'b0;
            position_wrong <= 1'b0;
            word_error     <= 1'b0;
        end else begin
            start_wrong    <= !(^lane_bits) && lane_bits[35] != start_due;
            start_here     <= !(^lane_bits) && lane_bits[35] && start_due;
            position_wrong <= position_bad;
            word_error     <= (^lane_bits) || position_bad;
        end

    // WORD CHECKS
    // The window counts the errors of the last 15 words. It never exceeds two
    // while framed, so a third error in 16 words is a set window[1] and a
    // word error, with no adder in the path.
    // Idle words (zero data) still pass parity one bit late, where the frame
    // lane reads C, V, P, S. The false frame starts found there lose framing on
    // word errors within a frame, so such a loss also slips one bit.
    wire wrong_position = framed && position_wrong;
    wire too_many       = window[1] && word_error;
    wire resync_event   = (resync_request_synced && !resync_acknowledge) || restart_event;
    wire lost           = framed && (start_wrong || too_many || resync_event || fifo_overflow || training);
    wire slip_on_loss   = too_many && first_frame && !start_wrong && !resync_event && !fifo_overflow
                       && !training;

    // A frame start word with good parity can only be lost to a resync, an
    // overflow or training, which keeps the commit decision short. The anchor
    // never commits, because the output path cannot tell a commit at turn 0
    // from the restart. An armed set waits for a later frame start.
    // The hunt waits while a commit is on its way to cfg or cfg still hands the
    // committed set out, so the next acquisition restarts every domain on it.
    wire hunting        = word_aligned && !framed && !training && !commit_accepted && !commit_handover_synced;
    wire acquire        = hunting && good && start && fifo_write_ready;
    wire framed_start   = framed && start_here && !resync_event && !fifo_overflow && !training;
    wire frame_start    = framed_start || acquire;
    wire commit_now     = framed_start && armed && (host_timed || position_bit);
    wire unarmed_now    = frame_start && !armed && position_bit;

    // FRAMING FLAGS
    // Each flag is set apart from the frame state below, as a function of a
    // few flops, so that the loss decision reaches it through few levels.
    // The settle count is loaded in the cycle of the step and the count of
    // good words is held at zero while aligned, so neither waits for the
    // loss decision.
    wire settled   = settle_zero && !align_word;
    wire aligning  = !word_aligned && !training && settled;
    wire step      = (aligning && !good) || (lost && slip_on_loss);
    wire dropped   = lost || (word_aligned && !framed && training);
    wire run_clear = word_aligned || training || (settled && !good);
    wire run_step  = settled && !run_full;

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            framed       <= 1'b0;
            framing      <= 1'b0;
            word_aligned <= 1'b0;
            good_run     <= 6'd0;
            run_full     <= 1'b0;
            settle       <= RESET_SETTLE;
            settle_zero  <= 1'b0;
            align_word   <= 1'b0;
            fifo_flush   <= 1'b0;
        end else begin
            framed     <= framed ? !lost : acquire;
            framing    <= framed ? !lost : acquire;
            fifo_flush <= lost;
            align_word <= step;

            // WORD ALIGNMENT
            // Training holds the count of good words at zero and takes no
            // step. The training copy runs on the board reset and is already
            // set when an rx reset ends, inside RESET_SETTLE.
            if (aligning && good && run_full)
                word_aligned <= 1'b1;
            else if (dropped)
                word_aligned <= 1'b0;

            if (run_clear) begin
                good_run <= 6'd0;
                run_full <= 1'b0;
            end else if (run_step) begin
                good_run <= good_run + 1'b1;
                run_full <= good_run == ALIGN_WORDS - 1'b1;
            end

            if (align_word)
                settle <= SLIP_SETTLE - 1'b1;
            else if (!settle_zero)
                settle <= settle - 1'b1;
            settle_zero <= !align_word && settle <= 4'd1;
        end

    // FRAME STATE
    integer k;

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            remaining         <= 21'd0;
            last_position     <= 21'd0;
            at_end            <= 1'b0;
            at_start          <= 1'b0;
            position_sequence <= 7'h7F;
            history           <= 15'd0;
            window            <= 2'd0;
            first_frame       <= 1'b0;
            slot              <= 3'd0;
            turn              <= 10'd0;
            slot_enable       <= 8'd0;
            slot_bandwidth    <= 16'd0;
            epoch             <= 1'b0;
        end else if (acquire) begin
            remaining         <= frame_length - 21'd2;
            last_position     <= frame_length - 1'b1;
            at_end            <= 1'b0;
            at_start          <= 1'b0;
            position_sequence <= 7'h7F;
            history           <= 15'd0;
            window            <= 2'd0;
            first_frame       <= 1'b1;
            slot              <= 3'd1;
            turn              <= 10'd0;
            epoch             <= 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                slot_enable[k]           <= committed_config[68*k+CFG_ENABLE];
                slot_bandwidth[2*k +: 2] <= committed_config[68*k+CFG_BANDWIDTH +: 2];
            end
        end else if (framed) begin
            // The frame state steps on the word of a loss as well, because
            // that word is not routed and the next acquisition loads every
            // field again. Only the framing flags wait for the loss decision,
            // which keeps it off the enables of the counters.
            remaining         <= at_end ? last_position : remaining - 1'b1;
            at_end            <= !at_end && remaining == 21'd1;
            at_start          <= at_end;
            position_sequence <= at_start ? 7'h7F
                                          : {position_sequence[1] ^ position_sequence[0],
                                             position_sequence[6:1]};
            history           <= {history[13:0], word_error};
            window            <= window + word_error - history[14];
            slot              <= slot + 1'b1;
            if (slot == 3'd7)
                turn <= turn + 1'b1;

            // A frame start that commits cannot be a loss
            if (frame_start) begin
                first_frame <= 1'b0;
                if (commit_now) begin
                    epoch <= !epoch;
                    for (k = 0; k < 8; k = k + 1) begin
                        slot_enable[k]           <= next_config[68*k+CFG_ENABLE];
                        slot_bandwidth[2*k +: 2] <= next_config[68*k+CFG_BANDWIDTH +: 2];
                    end
                end
            end
        end

    // COMMIT HANDSHAKE
    always @(posedge rx_clk or posedge rx_board_reset)
        if (rx_board_reset) begin
            commit_accepted <= 1'b0;
            consumed        <= 1'b0;
            armed           <= 1'b0;
        end else begin
            armed <= next_valid && !consumed && !commit_accepted && !commit_acknowledge_synced
                  && !commit_now;
            if (commit_now)
                commit_accepted <= 1'b1;
            else if (commit_acknowledge_synced)
                commit_accepted <= 1'b0;
            if (commit_now)
                consumed <= 1'b1;
            else if (!next_valid)
                consumed <= 1'b0;
        end

    // COMMIT NOTICE
    // tx learns of each commit here, ahead of the first entry of the new
    // epoch, so that it can start a ramp-down in time. The turn runs on the
    // board reset alone and loads only as the request rises, so it never
    // moves while tx may sample it, not even when an rx reset drops the
    // request. A handshake takes about 20 cycles and commits come at least
    // a frame apart, so a commit never finds the last notice unfinished.
    wire notice_acknowledge_synced;
    wire notice_start = commit_now && !notice_request && !notice_acknowledge_synced;

    cdc_sync notice_acknowledge_sync (
        .clk   (rx_clk),
        .reset (rx_reset),
        .d     (notice_acknowledge),
        .q     (notice_acknowledge_synced)
    );

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset)
            notice_request <= 1'b0;
        else if (notice_start)
            notice_request <= 1'b1;
        else if (notice_acknowledge_synced)
            notice_request <= 1'b0;

    always @(posedge rx_clk or posedge rx_board_reset)
        if (rx_board_reset)
            notice_turn <= 6'd0;
        else if (notice_start)
            notice_turn <= turn[5:0];

    // TX HANDSHAKES AND HEARTBEAT
    reg [1:0] beat;

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            marker_request     <= 1'b0;
            resync_acknowledge <= 1'b0;
            heartbeat          <= 1'b0;
            beat               <= 2'd0;
        end else begin
            if (acquire && !marker_acknowledge_synced)
                marker_request <= 1'b1;
            else if (marker_acknowledge_synced)
                marker_request <= 1'b0;
            resync_acknowledge <= resync_request_synced;
            beat <= beat + 1'b1;
            if (beat == 2'd3)
                heartbeat <= !heartbeat;
        end

    // SAMPLE ROUTING
    // The configuration registers already hold a commit made on the frame
    // start word when that word is routed here, one cycle later.
    reg        route;
    reg        route_first;
    reg [31:0] route_data;
    reg        route_valid;
    reg [2:0]  route_slot;
    reg        route_odd;

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            route       <= 1'b0;
            route_first <= 1'b0;
            route_valid <= 1'b0;
            route_slot  <= 3'd0;
            route_odd   <= 1'b0;
        end else begin
            route       <= acquire || (framed && !lost);
            route_first <= acquire;
            route_valid <= valid;
            route_slot  <= acquire ? 3'd0 : slot;
            route_odd   <= acquire ? 1'b0 : turn[0];
        end

    always @(posedge rx_clk)
        route_data <= data;

    // Each FIFO's write is formed from its own slot's configuration and, for
    // an odd slot, from the 20 MHz carrier of the slot below, so that it
    // depends on a few flops and not on a selection over all eight slots.
    wire [7:0] take;
    wire [7:0] rate_hit;
    genvar s;

    generate
        for (s = 0; s < 8; s = s + 1) begin : route_target
            wire enabled = slot_enable[s] && route_slot == s;
            wire five    = slot_bandwidth[2*s +: 2] == BW_5MHZ;

            if (s % 2 == 0) begin : even_slot
                wire pair_words = slot_enable[s] && slot_bandwidth[2*s +: 2] == BW_20MHZ
                               && route_slot == s + 1;

                assign take[s]     = route && (pair_words || (enabled && !(five && route_odd)));
                assign rate_hit[s] = enabled && five;
            end else begin : odd_slot
                wire paired = slot_enable[s-1] && slot_bandwidth[2*(s-1) +: 2] == BW_20MHZ;

                assign take[s]     = route && enabled && !paired && !(five && route_odd);
                assign rate_hit[s] = enabled && five && !paired;
            end
        end
    endgenerate

    wire rate_error = route && route_odd && route_valid && |rate_hit;

    reg [7:0]  stage_write;
    reg [35:0] stage_entry;

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            stage_write  <= 8'd0;
            write_sample <= 8'd0;
        end else begin
            stage_write  <= take;
            write_sample <= stage_write;
        end

    always @(posedge rx_clk) begin
        stage_entry  <= {ENTRY_SAMPLE, epoch, 1'b0, route_valid ? route_data : 32'd0};
        sample_entry <= stage_entry;
    end

    // CONTROL ENTRIES
    // Samples reach the FIFOs three cycles after their word is checked. The
    // restart goes to every FIFO one cycle after the anchor. A commit goes to
    // FIFOs 0 to 5 two cycles after its frame start and to FIFOs 6 and 7 one
    // cycle later, after the last sample of turn Tc - 1 (slot 7, or slot 6 of a
    // 20 MHz pair) and before the first sample of turn Tc (slot 0).
    reg        commit_pending;
    reg        commit_late;
    reg [35:0] commit_entry;

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            write_control    <= 8'd0;
            commit_pending   <= 1'b0;
            commit_late      <= 1'b0;
        end else begin
            commit_pending   <= commit_now;
            commit_late      <= commit_pending;

            if (acquire)
                write_control <= 8'hFF;
            else if (commit_pending)
                write_control <= 8'h3F;
            else if (commit_late)
                write_control <= 8'hC0;
            else
                write_control <= 8'd0;
        end

    always @(posedge rx_clk) begin
        if (commit_now)
            commit_entry <= {ENTRY_COMMIT, !epoch, 1'b0, 22'd0, turn};

        if (acquire)
            control_entry <= {ENTRY_RESTART, 1'b0, 1'b0, 32'd0};
        else if (commit_pending)
            control_entry <= commit_entry;
    end

    // COUNTERS
    // The counters run on the board reset alone, so an rx reset neither clears
    // them nor makes their Gray copies jump. Rate errors of a turn count once
    // the turn is complete, and are fed in one a cycle.
    reg       was_framed;
    reg       rate_word;
    reg       rate_turn_end;
    reg       rate_first;
    reg [3:0] turn_rate_errors;
    reg [3:0] rate_backlog;

    wire       loss_event = was_framed && !framed;
    wire [3:0] turn_total = (rate_first ? 4'd0 : turn_rate_errors) + rate_word;

    always @(posedge rx_clk or posedge rx_board_reset)
        if (rx_board_reset) begin
            was_framed       <= 1'b0;
            rate_word        <= 1'b0;
            rate_turn_end    <= 1'b0;
            rate_first       <= 1'b0;
            turn_rate_errors <= 4'd0;
            rate_backlog     <= 4'd0;
        end else begin
            was_framed    <= framed;
            rate_word     <= rate_error;
            rate_turn_end <= route && route_slot == 3'd7;
            rate_first    <= route_first;
            if (rate_first || rate_word || rate_turn_end)
                turn_rate_errors <= rate_turn_end ? 4'd0 : turn_total;
            rate_backlog <= rate_backlog - (rate_backlog != 4'd0) + (rate_turn_end ? turn_total : 4'd0);
        end

    // The counts are read in cfg, so they are placed away from the rest of
    // the deframer and take a copy of the board reset of their own
    link_gray_counter parity_counter (
        .clk   (rx_clk),
        .reset (rx_counter_reset),
        .count (framed && !good),
        .gray  (parity_errors)
    );

    link_gray_counter position_counter (
        .clk   (rx_clk),
        .reset (rx_counter_reset),
        .count (wrong_position),
        .gray  (position_errors)
    );

    link_gray_counter loss_counter (
        .clk   (rx_clk),
        .reset (rx_counter_reset),
        .count (loss_event),
        .gray  (framing_losses)
    );

    link_gray_counter commit_counter (
        .clk   (rx_clk),
        .reset (rx_counter_reset),
        .count (commit_now),
        .gray  (commits)
    );

    link_gray_counter rate_counter (
        .clk   (rx_clk),
        .reset (rx_counter_reset),
        .count (rate_backlog != 4'd0),
        .gray  (rate_errors)
    );

    link_gray_counter unarmed_counter (
        .clk   (rx_clk),
        .reset (rx_counter_reset),
        .count (unarmed_now),
        .gray  (commits_unarmed)
    );

endmodule
