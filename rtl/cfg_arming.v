// Arming, checking, distribution and commit bookkeeping of the slot configuration.
module cfg_arming (
    input  wire         clk,
    input  wire         reset,

    // HOST SIDE
    input  wire         arm_request,
    output reg          arm_pending,
    output reg          arm_ready,
    output reg          arm_refused,            // one-cycle event
    output reg          committed_event,        // one-cycle event

    // SLOT STORE
    output reg          walking,
    output reg  [2:0]   walk_slot,
    input  wire [67:0]  slot_shadow,            // shadow slot walk_slot, gain field holds G
    output wire [67:0]  walk_value,             // the slot as armed, gain field holds G
    output wire         commit_takes,

    // TRIM, {TRIM_B, TRIM_A}, AND RAMP.LENGTH
    input  wire [9:0]   trim_shadow,
    output reg  [9:0]   trim_committed,
    input  wire [2:0]   ramp_shadow,
    output reg  [2:0]   ramp_committed,
    input  wire [20:0]  frame_length,           // as held, for the ramp check at the ARM

    // CFR SETS, ANTENNA A IN 49:0
    input  wire [99:0]  cfr_shadow,
    input  wire [29:0]  cfr_threshold_shadow,   // {T_B, T_A}
    output wire [33:0]  cfr_committed_registers, // {PAGE, ENABLE, T_B, T_A}
    input  wire [3:0]   cfr_page_busy,          // tx levels, synchronized, page p of antenna a in bit 2a+p
    output wire [3:0]   cfr_page_held,

    // DOMAIN STATE SEEN FROM CFG
    input  wire         rx_held,                // domain reset requested
    input  wire         eng_held,
    input  wire         tx_held,
    input  wire         tx_muted,               // synchronized mute, or tx held in reset

    // RX
    input  wire         rx_clk,
    input  wire         rx_board_reset,
    output wire [543:0] rx_next_config,
    output wire         rx_next_valid,
    output wire [543:0] rx_committed_config,
    input  wire         rx_commit_request,      // rx flop, four-phase
    output reg          rx_commit_acknowledge,
    output wire         rx_commit_handover,     // level, the committed set is on its way to every domain
    output wire         rx_eng_restart,         // toggles when eng leaves reset

    // ENG
    input  wire         eng_clk,
    input  wire         eng_board_reset,
    output wire [543:0] eng_next_config,
    output wire         eng_next_valid,
    output wire [543:0] eng_committed_config,

    // TX
    input  wire         tx_clk,
    input  wire         tx_board_reset,
    input  wire         tx_reset,
    output wire [543:0] tx_next_config,
    output wire         tx_next_valid,
    output wire [543:0] tx_committed_config,
    output wire [9:0]   tx_next_trim,
    output wire [9:0]   tx_committed_trim,
    output wire [559:0] tx_next_ramp,
    output wire [559:0] tx_committed_ramp,
    output wire [2:0]   tx_next_ramp_length,
    output wire [2:0]   tx_committed_ramp_length,
    output wire [99:0]  tx_next_cfr,
    output wire [99:0]  tx_committed_cfr,
    input  wire         tx_applied              // one-cycle pulse in tx_clk
);

    // The shared definitions carry constants of every unit.
    /* verilator lint_off UNUSEDPARAM */
    `include "duc_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    // eng has no report of its commit entries, so ARM_PENDING, and with it
    // eng's next set, is held this long after a commit. It exceeds the
    // playout delay, by which eng has taken every entry of the commit turn.
    localparam [6:0] COMMIT_SETTLE = 7'd64;

    // LARGEST |FREQUENCY| PER BANDWIDTH
    localparam [32:0] TUNING_LIMIT_20MHZ = 33'd896462575;     // 12.824 MHz
    localparam [32:0] TUNING_LIMIT_10MHZ = 33'd1374473421;    // 19.662 MHz
    localparam [32:0] TUNING_LIMIT_5MHZ  = 33'd1600616311;    // 22.897 MHz

    // ARMED AND COMMITTED SETS, GAIN FIELDS HOLD g_eff
    // Two banks of eight slots in LUT RAM. A walk writes the bank that is not
    // committed, and a commit makes the armed bank the committed one.
    reg [SLOT_CONFIG_BITS-1:0] sets [0:15];
    reg                        armed_bank;
    reg                        committed_bank;

    // SLOT WALK
    // One slot per cycle in ascending order, so the even slot of a pair has
    // been seen when its odd partner is checked.
    reg       deciding;
    reg       walk_bad;
    reg       partner_is_20mhz;     // the slot just walked carries an enabled 20 MHz carrier

    wire        slot_enable    = slot_shadow[CFG_ENABLE];
    wire [1:0]  slot_bandwidth = slot_shadow[CFG_BANDWIDTH +: 2];
    wire [31:0] slot_frequency = slot_shadow[CFG_FREQUENCY +: 32];
    wire [15:0] slot_gain      = slot_shadow[CFG_GAIN +: 16];

    // Slot 2j+1 is off whenever slot 2j carries an enabled 20 MHz carrier.
    wire partner_off      = walk_slot[0] && partner_is_20mhz;
    wire enable_effective = slot_enable && !partner_off;

    wire [32:0] frequency_signed    = {slot_frequency[31], slot_frequency};
    wire [32:0] frequency_magnitude = slot_frequency[31] ? 33'd0 - frequency_signed
                                                         : frequency_signed;
    reg  [32:0] tuning_limit;

    always @(*)
        case (slot_bandwidth)
            BW_5MHZ:  tuning_limit = TUNING_LIMIT_5MHZ;
            BW_10MHZ: tuning_limit = TUNING_LIMIT_10MHZ;
            BW_20MHZ: tuning_limit = TUNING_LIMIT_20MHZ;
            default:  tuning_limit = 33'd0;
        endcase

    // A ramp needs frames of 1,024 words, so that no commit falls inside the
    // ramps of another
    wire ramp_reserved = ramp_shadow == 3'd1 || ramp_shadow == 3'd2 || ramp_shadow == 3'd7;
    wire ramp_refused  = ramp_reserved || (ramp_shadow != 3'd0 && frame_length < 21'd1024);

    wire slot_bad = enable_effective && (
                        slot_bandwidth == 2'd3 ||
                        (slot_bandwidth == BW_20MHZ && walk_slot[0]) ||
                        frequency_magnitude > tuning_limit);

    // CORDIC GAIN, G * 39797 IN CANONICAL SIGNED DIGITS
    // 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1, so no multiplier is used.
    wire [33:0] gain_wide = {18'd0, slot_gain};
    wire [33:0] gain_product = (gain_wide << 15) + (gain_wide << 13) - (gain_wide << 10)
                             - (gain_wide << 7) - (gain_wide << 4) + (gain_wide << 2)
                             + gain_wide;
    wire [33:0] gain_rounded = gain_product + 34'd32768;
    wire [15:0] gain_effective = gain_rounded[31:16];
    wire [17:0] unused_gain_bits = {gain_rounded[33:32], gain_rounded[15:0]};   // rounded away

    // HANDSHAKES SEEN FROM CFG
    wire rx_delivered;
    wire eng_delivered;
    wire tx_delivered;
    wire commit_request_synced;
    wire tx_applied_synced;

    reg  rx_valid;
    reg  eng_valid;
    reg  tx_valid;
    reg  committed_flag;            // commit accepted, output switch not yet seen
    reg  commit_busy;
    reg  tx_muted_previous;
    reg  applied_seen;              // tx switched to the pending set, before or after the commit
    reg  restart_seen;              // tx restarted on the committed set after the commit
    reg  [6:0] commit_age;

    // ENG RELEASE
    // eng drops every FIFO entry after its reset until a restart entry, and
    // with no slot on nothing else would make rx restart. Each release of eng
    // therefore toggles a bit of the rx word, and rx takes a change as a
    // resync. The toggle is sent after the release, so the restart that
    // follows always finds eng running.
    reg  eng_held_last;
    reg  eng_restart;
    wire eng_released = eng_held_last && !eng_held;

    always @(posedge clk or posedge reset)
        if (reset) begin
            eng_held_last <= 1'b1;
            eng_restart   <= 1'b0;
        end else begin
            eng_held_last <= eng_held;
            if (eng_released)
                eng_restart <= !eng_restart;
        end

    wire arm_accept   = deciding && !walk_bad;
    wire rx_release   = arm_pending && !committed_flag && !rx_valid && !arm_ready &&
                        eng_valid && tx_valid && eng_delivered && tx_delivered;
    wire commit_now   = commit_request_synced && !rx_commit_acknowledge && !commit_busy;

    // An eng or tx reset clears that domain's copy of the armed set, so rx
    // gives up its own copy, and rx_release sends it again once both hold
    // the set. The withdrawal reaches rx a few cfg cycles after the reset
    // asserts, and a commit in that gap ends in the reset's mute and restart.
    wire rx_withdraw  = rx_valid && (eng_held || tx_held);
    assign commit_takes = commit_now && arm_pending && !committed_flag;
    wire mute_ended   = tx_muted_previous && !tx_muted;
    wire pending_done = arm_pending && committed_flag && commit_age == COMMIT_SETTLE &&
                        (applied_seen || restart_seen);

    always @(posedge clk or posedge reset)
        if (reset) begin
            walking               <= 1'b0;
            deciding              <= 1'b0;
            walk_slot             <= 3'd0;
            walk_bad              <= 1'b0;
            partner_is_20mhz      <= 1'b0;
            armed_bank            <= 1'b1;
            committed_bank        <= 1'b0;
            arm_pending           <= 1'b0;
            arm_ready             <= 1'b0;
            arm_refused           <= 1'b0;
            committed_event       <= 1'b0;
            rx_valid              <= 1'b0;
            eng_valid             <= 1'b0;
            tx_valid              <= 1'b0;
            committed_flag        <= 1'b0;
            commit_busy           <= 1'b0;
            rx_commit_acknowledge <= 1'b0;
            tx_muted_previous     <= 1'b1;
            applied_seen          <= 1'b0;
            restart_seen          <= 1'b0;
            commit_age            <= 7'd0;
        end else begin
            arm_refused       <= 1'b0;
            committed_event   <= 1'b0;
            deciding          <= 1'b0;
            tx_muted_previous <= tx_muted;

            // ARM REQUEST
            if (arm_request && !walking && !deciding) begin
                if (arm_pending)
                    arm_refused <= 1'b1;
                else begin
                    walking    <= 1'b1;
                    walk_slot  <= 3'd0;
                    walk_bad   <= ramp_refused;
                    armed_bank <= !committed_bank;
                end
            end

            // WALK
            if (walking) begin
                partner_is_20mhz <= slot_enable && slot_bandwidth == BW_20MHZ;
                walk_bad  <= walk_bad || slot_bad;
                walk_slot <= walk_slot + 3'd1;
                if (walk_slot == 3'd7) begin
                    walking  <= 1'b0;
                    deciding <= 1'b1;
                end
            end

            if (deciding && walk_bad)
                arm_refused <= 1'b1;

            // DISTRIBUTION, ENG AND TX FIRST, RX ONCE BOTH HOLD THE SET
            if (arm_accept) begin
                arm_pending  <= 1'b1;
                eng_valid    <= 1'b1;
                tx_valid     <= 1'b1;
                applied_seen <= 1'b0;
                restart_seen <= 1'b0;
            end

            if (rx_release)
                rx_valid <= 1'b1;

            if (arm_pending && rx_valid && rx_delivered)
                arm_ready <= 1'b1;

            if (rx_withdraw) begin
                rx_valid  <= 1'b0;
                arm_ready <= 1'b0;
            end

            // COMMIT ACCEPTED BY RX
            if (commit_now)
                commit_busy <= 1'b1;

            // tx drops the set at the commit, so that a restart before Sw
            // leaves it on the committed set with nothing to wait for. eng
            // keeps it, because its commit entries are served only while
            // the next set is valid.
            if (commit_takes) begin
                committed_bank   <= armed_bank;
                committed_flag   <= 1'b1;
                rx_valid         <= 1'b0;
                tx_valid         <= 1'b0;
                committed_event  <= 1'b1;
                commit_age       <= 7'd0;
            end else if (committed_flag && commit_age != COMMIT_SETTLE)
                commit_age <= commit_age + 7'd1;

            if (arm_pending && tx_applied_synced)
                applied_seen <= 1'b1;
            if (committed_flag && mute_ended && tx_delivered)
                restart_seen <= 1'b1;

            // The acknowledge waits until every domain holds the committed set
            // and rx no longer holds it as armed. rx does not hunt for a frame
            // start before the acknowledge, so the next acquisition restarts
            // every domain on the same committed set.
            if (commit_busy && rx_delivered && eng_delivered && tx_delivered) begin
                commit_busy           <= 1'b0;
                rx_commit_acknowledge <= 1'b1;
            end else if (!commit_request_synced && !commit_busy)
                rx_commit_acknowledge <= 1'b0;

            // OUTPUT SWITCHED, OR RESTARTED ON THE COMMITTED SET
            if (pending_done) begin
                arm_pending    <= 1'b0;
                arm_ready      <= 1'b0;
                committed_flag <= 1'b0;
                eng_valid      <= 1'b0;
                applied_seen   <= 1'b0;
                restart_seen   <= 1'b0;
            end
        end

    // ARMED AND COMMITTED TRIM AND RAMP LENGTH
    // Both are copied at the start of the walk and committed with the slots.
    // Only tx uses them, so they travel in the flag bits of tx's word.
    reg [9:0] trim_armed;
    reg [2:0] ramp_armed;

    always @(posedge clk or posedge reset)
        if (reset) begin
            trim_armed     <= 10'd0;
            trim_committed <= 10'd0;
            ramp_armed     <= 3'd0;
            ramp_committed <= 3'd0;
        end else begin
            if (arm_request && !walking && !deciding && !arm_pending) begin
                trim_armed <= trim_shadow;
                ramp_armed <= ramp_shadow;
            end
            if (commit_takes) begin
                trim_committed <= trim_armed;
                ramp_committed <= ramp_armed;
            end
        end

    // ARMED AND COMMITTED CFR SETS
    // The sets travel beside the trims, and the thresholds stay in cfg for
    // the committed registers. The page that a commit leaves stays held
    // until the switch or a restart is seen.
    reg [99:0] cfr_armed;
    reg [99:0] cfr_committed;
    reg [29:0] cfr_threshold_armed;
    reg [29:0] cfr_threshold_committed;
    reg [1:0]  cfr_previous_page;

    always @(posedge clk or posedge reset)
        if (reset) begin
            cfr_armed               <= 100'd0;
            cfr_committed           <= 100'd0;
            cfr_threshold_armed     <= {2{15'd32767}};
            cfr_threshold_committed <= {2{15'd32767}};
            cfr_previous_page       <= 2'b00;
        end else begin
            if (arm_request && !walking && !deciding && !arm_pending) begin
                cfr_armed           <= cfr_shadow;
                cfr_threshold_armed <= cfr_threshold_shadow;
            end
            if (commit_takes) begin
                cfr_committed           <= cfr_armed;
                cfr_threshold_committed <= cfr_threshold_armed;
                cfr_previous_page       <= {cfr_committed[CFR_SET_BITS + CFR_SET_PAGE],
                                            cfr_committed[CFR_SET_PAGE]};
            end
        end

    // PAGE HOLDS
    wire switch_hold = committed_flag && !applied_seen && !restart_seen;
    wire [1:0] committed_pages;
    wire [1:0] committed_enables;

    genvar a;
    generate
        for (a = 0; a < 2; a = a + 1) begin : page_hold
            wire committed_page = cfr_committed[CFR_SET_BITS*a + CFR_SET_PAGE];
            wire armed_page     = cfr_armed[CFR_SET_BITS*a + CFR_SET_PAGE];
            wire [1:0] named    = {committed_page, !committed_page} |
                                  ({2{arm_pending}} & {armed_page, !armed_page}) |
                                  ({2{switch_hold}} & {cfr_previous_page[a], !cfr_previous_page[a]});

            assign cfr_page_held[2*a +: 2] = named | cfr_page_busy[2*a +: 2];
            assign committed_pages[a]      = committed_page;
            assign committed_enables[a]    = cfr_committed[CFR_SET_BITS*a + CFR_SET_ENABLE];
        end
    endgenerate

    assign cfr_committed_registers = {committed_pages, committed_enables, cfr_threshold_committed};

    // ARMED SLOT WRITES
    assign walk_value = {slot_gain, slot_shadow[CFG_GAIN-1:CFG_BANDWIDTH], enable_effective};

    wire [SLOT_CONFIG_BITS-1:0] walk_part = {gain_effective, walk_value[CFG_GAIN-1:0]};

    // RAMP WORDS
    // The word of each slot compares the slot as armed with the committed
    // slot of the same index, which the walk reads from the committed bank
    // in the same cycle. Steps are g_eff << (6 - k), or g_eff << 6 without a
    // ramp, so tx needs no shifter.
    reg [RAMP_WORD_BITS-1:0] ramps [0:15];

    function [21:0] step_of(input [15:0] gain, input [2:0] length);
        case (length)
            3'd3:    step_of = {3'd0, gain, 3'd0};
            3'd4:    step_of = {4'd0, gain, 2'd0};
            3'd5:    step_of = {5'd0, gain, 1'd0};
            3'd6:    step_of = {6'd0, gain};
            default: step_of = {gain, 6'd0};
        endcase
    endfunction

    wire [SLOT_CONFIG_BITS-1:0] committed_slot = sets[{committed_bank, walk_slot}];

    wire        old_on        = committed_slot[CFG_ENABLE];
    wire [1:0]  old_bandwidth = committed_slot[CFG_BANDWIDTH +: 2];
    wire [15:0] old_gain      = committed_slot[CFG_GAIN +: 16];
    wire        new_on        = enable_effective;
    wire        ramp_on       = ramp_armed != 3'd0;
    wire        bandwidth_changed = old_bandwidth != slot_bandwidth;
    wire        ramp_start    = ramp_on && new_on && (!old_on || bandwidth_changed);
    wire        ramp_stop     = ramp_on && old_on && (!new_on || bandwidth_changed);

    wire [21:0] new_step   = step_of(gain_effective, ramp_armed);
    wire [21:0] old_step   = step_of(old_gain, ramp_armed);
    wire [15:0] level_new  = new_on ? gain_effective : 16'd0;
    wire [15:0] level_old  = old_on && !ramp_stop ? old_gain : 16'd0;
    wire [15:0] level_step = level_new - level_old;

    // Offsets grow with the bandwidth code, so the smaller code gives the
    // smaller of o_old and o_new
    wire [1:0]  off_bandwidth = new_on && slot_bandwidth < old_bandwidth ? slot_bandwidth
                                                                         : old_bandwidth;

    wire [21:0] up_operand      = ramp_start ? new_step : {level_step, 6'd0};
    wire [21:0] down_operand    = ramp_stop ? 22'd0 - old_step : 22'd0;
    wire [21:0] restart_operand = new_on ? new_step : 22'd0;
    wire [1:0]  down_class      = ramp_stop ? off_bandwidth + 2'd1 : 2'd0;

    wire [RAMP_WORD_BITS-1:0] ramp_word = {down_class, ramp_on && new_on, ramp_start,
                                           restart_operand, down_operand, up_operand};

    // The banks start as the reset sets, bank 0 committed with unity gains
    // and bank 1 armed with zeros, written in the first 16 cycles.
    reg       initializing;
    reg [3:0] init_count;

    always @(posedge clk or posedge reset)
        if (reset) begin
            initializing <= 1'b1;
            init_count   <= 4'd0;
        end else if (initializing) begin
            init_count <= init_count + 4'd1;
            if (init_count == 4'd15)
                initializing <= 1'b0;
        end

    always @(posedge clk)
        if (initializing) begin
            sets[init_count]  <= init_count[3] ? {SLOT_CONFIG_BITS{1'b0}} : {16'd19899, 52'd0};
            ramps[init_count] <= {RAMP_WORD_BITS{1'b0}};
        end else if (walking) begin
            sets[{armed_bank, walk_slot}]  <= walk_part;
            ramps[{armed_bank, walk_slot}] <= ramp_word;
        end

    // TRANSFERS
    // Each transfer keeps its own held copy of both sets and follows the
    // walk. The set RAM is read to bring in the committed half after a
    // commit, and any half that a transfer missed while its word was in
    // flight.
    wire walk_start   = arm_request && !walking && !deciding && !arm_pending;
    wire sets_change  = walking || commit_takes || initializing;
    wire hold_off     = sets_change || arm_accept || pending_done || rx_release || rx_withdraw;

    wire [2:0] reload_wanted;
    wire [2:0] reload_committed;
    reg  [2:0] reload_owner;            // rx, eng, tx
    reg  [2:0] reload_step;
    // Every transfer that wants the same half as the first in line reloads
    // with it, as after a commit, when all three want the committed half.
    wire       first_half   = reload_wanted[0] ? reload_committed[0] :
                              reload_wanted[1] ? reload_committed[1] : reload_committed[2];
    wire [2:0] reload_start = (reload_owner != 3'd0 || sets_change) ? 3'd0 :
                              reload_wanted & ~(reload_committed ^ {3{first_half}});

    always @(posedge clk or posedge reset)
        if (reset) begin
            reload_owner <= 3'd0;
            reload_step  <= 3'd0;
        end else if (sets_change)
            reload_owner <= 3'd0;
        else if (reload_start != 3'd0) begin
            reload_owner <= reload_start;
            reload_step  <= 3'd0;
        end else if (reload_owner != 3'd0) begin
            reload_step <= reload_step + 3'd1;
            if (reload_step == 3'd7)
                reload_owner <= 3'd0;
        end

    wire       reload_bank = (|(reload_owner & reload_committed)) ? committed_bank : armed_bank;
    wire [SLOT_CONFIG_BITS-1:0] reload_part = sets[{reload_bank, reload_step}];
    wire [RAMP_WORD_BITS-1:0]   reload_ramp = ramps[{reload_bank, reload_step}];
    wire       reload_last = reload_step == 3'd7;

    wire [1089:0] rx_word;
    wire          unused_rx_arrival;
    wire          unused_eng_arrival;
    wire          unused_tx_arrival;
    wire          unused_applied_ready;
    wire          unused_applied_data;
    wire [1088:0] eng_word;
    wire [2434:0] tx_word;

    // The rx word also carries the eng restart toggle, so a release of eng
    // refreshes it and no send starts in the cycle the toggle changes
    cfg_set_transfer #(
        .FLAG_BITS (2)
    ) rx_transfer (
        .source_clk        (clk),
        .source_reset      (reset),
        .refresh           (rx_held || eng_released),
        .hold_off          (hold_off || eng_released),
        .sets_change       (sets_change),
        .flag              ({eng_restart, rx_valid}),
        .walk_start        (walk_start),
        .walking           (walking),
        .walk_last         (walk_slot == 3'd7),
        .walk_part         (walk_part),
        .commit            (commit_takes),
        .reload_wanted     (reload_wanted[0]),
        .reload_committed  (reload_committed[0]),
        .reload_start      (reload_start[0]),
        .reload_active     (reload_owner[0]),
        .reload_last       (reload_last),
        .reload_part       (reload_part),
        .delivered         (rx_delivered),
        .destination_clk   (rx_clk),
        .destination_reset (rx_board_reset),
        .destination_valid (unused_rx_arrival),
        .destination_data  (rx_word)
    );

    // The eng word loads from 32 copies of the strobe, 35 bits each, so that
    // the flops of each copy lie within one eng cycle of it out of context
    cfg_set_transfer #(
        .LOAD_COPIES (32)
    ) eng_transfer (
        .source_clk        (clk),
        .source_reset      (reset),
        .refresh           (eng_held),
        .hold_off          (hold_off),
        .sets_change       (sets_change),
        .flag              (eng_valid),
        .walk_start        (walk_start),
        .walking           (walking),
        .walk_last         (walk_slot == 3'd7),
        .walk_part         (walk_part),
        .commit            (commit_takes),
        .reload_wanted     (reload_wanted[1]),
        .reload_committed  (reload_committed[1]),
        .reload_start      (reload_start[1]),
        .reload_active     (reload_owner[1]),
        .reload_last       (reload_last),
        .reload_part       (reload_part),
        .delivered         (eng_delivered),
        .destination_clk   (eng_clk),
        .destination_reset (eng_board_reset),
        .destination_valid (unused_eng_arrival),
        .destination_data  (eng_word)
    );

    // Only tx takes the ramp words, beside each slot of both halves. The
    // trims, ramp lengths and CFR sets change only at a walk or a commit,
    // which hold the send off. The tx word is twice as wide as the others, and
    // it loads from 106 copies of the strobe, 23 bits each, six to a slot,
    // so that the flops of each copy lie within one tx cycle of it out of
    // context. The copies take the strobe from twelve roots, because the
    // acknowledge decision could not reach every copy across the output path
    // in one cycle.
    //
    // The tx copy of the word has no reset, because the board reset's single
    // net to its 2,435 flops limited tx out of context. Every reader of the
    // word sits in the tx domain, which the reset sequencer holds from the
    // board reset until LOCK_SETTLE + 3 * STEP_CYCLES cfg cycles after the
    // PLL is seen locked, while the first send leaves a few cfg cycles after
    // cfg's reset ends and loads about eight tx cycles after the tx board
    // reset ends. The word is therefore loaded before tx leaves its reset,
    // and the assertion below checks it in every simulation.
    cfg_set_transfer #(
        .PART_BITS       (SLOT_CONFIG_BITS + RAMP_WORD_BITS),
        .COMMITTED_RESET ({8{{RAMP_WORD_BITS{1'b0}}, 16'd19899, 52'd0}}),
        .FLAG_BITS       (227),
        .LOAD_COPIES     (106),
        .LOAD_ROOTS      (12),
        .DATA_RESET      (0)
    ) tx_transfer (
        .source_clk        (clk),
        .source_reset      (reset),
        .refresh           (tx_held),
        .hold_off          (hold_off),
        .sets_change       (sets_change),
        .flag              ({cfr_committed, cfr_armed, ramp_committed, ramp_armed, trim_committed,
                             trim_armed, tx_valid}),
        .walk_start        (walk_start),
        .walking           (walking),
        .walk_last         (walk_slot == 3'd7),
        .walk_part         ({ramp_word, walk_part}),
        .commit            (commit_takes),
        .reload_wanted     (reload_wanted[2]),
        .reload_committed  (reload_committed[2]),
        .reload_start      (reload_start[2]),
        .reload_active     (reload_owner[2]),
        .reload_last       (reload_last),
        .reload_part       ({reload_ramp, reload_part}),
        .delivered         (tx_delivered),
        .destination_clk   (tx_clk),
        .destination_reset (tx_board_reset),
        .destination_valid (unused_tx_arrival),
        .destination_data  (tx_word)
    );

    assign rx_next_config       = rx_word[543:0];
    assign rx_committed_config  = rx_word[1087:544];
    assign rx_next_valid        = rx_word[1088];
    assign rx_eng_restart       = rx_word[1089];
    assign eng_next_config      = eng_word[543:0];
    assign eng_committed_config = eng_word[1087:544];
    assign eng_next_valid       = eng_word[1088];
    // tx word {flag, committed half, armed half}, each half slot by slot
    localparam TX_PART = SLOT_CONFIG_BITS + RAMP_WORD_BITS;
    localparam TX_HALF = 8 * TX_PART;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : tx_slot
            assign tx_next_config[68*g +: 68]      = tx_word[TX_PART*g +: 68];
            assign tx_next_ramp[70*g +: 70]        = tx_word[TX_PART*g + 68 +: 70];
            assign tx_committed_config[68*g +: 68] = tx_word[TX_HALF + TX_PART*g +: 68];
            assign tx_committed_ramp[70*g +: 70]   = tx_word[TX_HALF + TX_PART*g + 68 +: 70];
        end
    endgenerate

    assign tx_next_valid            = tx_word[2*TX_HALF];
    assign tx_next_trim             = tx_word[2*TX_HALF + 1 +: 10];
    assign tx_committed_trim        = tx_word[2*TX_HALF + 11 +: 10];
    assign tx_next_ramp_length      = tx_word[2*TX_HALF + 21 +: 3];
    assign tx_committed_ramp_length = tx_word[2*TX_HALF + 24 +: 3];
    assign tx_next_cfr              = tx_word[2*TX_HALF + 27 +: 100];
    assign tx_committed_cfr         = tx_word[2*TX_HALF + 127 +: 100];

`ifndef SYNTHESIS
    // Checked at each release of tx from a reset that it was seen to enter,
    // so the unknown start of a four-state simulation is left out
    reg tx_word_loaded;
    reg tx_reset_seen;

    always @(posedge tx_clk or posedge tx_board_reset)
        if (tx_board_reset)
            tx_word_loaded <= 1'b0;
        else if (unused_tx_arrival)
            tx_word_loaded <= 1'b1;

    always @(posedge tx_reset)
        tx_reset_seen <= 1'b1;

    always @(negedge tx_reset)
        if (tx_reset_seen && !tx_word_loaded)
            $fatal(1, "cfg_arming: tx leaves reset before the tx set word is loaded");
`endif

    assign rx_commit_handover = commit_busy;

    // RX COMMIT REQUEST AND TX SWITCH PULSE
    cdc_sync commit_request_sync (
        .clk   (clk),
        .reset (reset),
        .d     (rx_commit_request),
        .q     (commit_request_synced)
    );

    cdc_handshake #(
        .WIDTH (1)
    ) applied_handshake (
        .source_clk        (tx_clk),
        .source_reset      (tx_reset),
        .source_valid      (tx_applied),
        .source_ready      (unused_applied_ready),
        .source_data       (1'b1),
        .destination_clk   (clk),
        .destination_reset (reset),
        .destination_valid (tx_applied_synced),
        .destination_data  (unused_applied_data)
    );

endmodule
