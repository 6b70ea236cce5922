// Control unit: SPI register bus, arming, monitors, counters and reset sequencing.
module cfg_top #(
    parameter MONITOR_WINDOW = 25000,   // cfg cycles per clock measurement
    parameter LOCK_SETTLE    = 256
) (
    // CFG CLOCK AND BOARD RESET
    input  wire         cfg_clk,
    input  wire         board_reset_n,
    output wire         cfg_reset,              // copy for the cfg side of the output path

    // CONTROL PINS
    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,               // the top enables it while spi_cs_n is low
    output wire         irq_n,
    output wire         ref_alarm,
    output wire         dac_a_txenable,
    output wire         dac_b_txenable,

    // CLOCKING
    input  wire         pll_lock,
    input  wire         ref_clock,
    output wire         rx_io_reset,
    output wire         rx_stop_request,
    output wire         tx_io_reset,
    output wire         tx_stop_request,

    // RX
    input  wire         rx_clk,
    output wire         rx_reset,
    output wire [2:0]   rx_reset_units,         // link input, deframer, slot FIFOs
    output wire         rx_board_reset,         // board reset alone, in rx_clk
    output wire [2:0]   rx_board_reset_units,   // deframer, slot FIFOs, deframer counters
    output wire [543:0] rx_next_config,
    output wire         rx_next_valid,
    output wire [543:0] rx_committed_config,
    output wire         rx_host_timed,
    output wire [20:0]  rx_frame_length,
    output wire [62:0]  rx_lane_delay,
    output wire [23:0]  rx_lane_slip,           // data lane L in 3L+2..3L
    output wire         rx_lane_delay_load,
    output wire         rx_training,
    input  wire         rx_commit_request,
    output wire         rx_commit_acknowledge,  // cfg_clk level
    output wire         rx_commit_handover,     // cfg_clk level
    output wire         rx_eng_restart,         // toggles when eng leaves reset
    input  wire [31:0]  rx_parity_errors,       // Gray-coded counters
    input  wire [31:0]  rx_position_errors,
    input  wire [31:0]  rx_framing_losses,
    input  wire [31:0]  rx_commits,
    input  wire [31:0]  rx_rate_errors,
    input  wire [31:0]  rx_commit_unarmed,
    input  wire         rx_word_aligned,
    input  wire         rx_framing,
    input  wire         rx_checking,
    input  wire [44:0]  rx_self_errors,         // 5-bit Gray counts, frame lane in 44:40
    input  wire [39:0]  rx_cross_errors,

    // ENG
    input  wire         eng_clk,
    output wire         eng_reset,
    output wire [2:0]   eng_reset_units,        // group 0, group 1, slot FIFOs
    output wire [543:0] eng_next_config,
    output wire         eng_next_valid,
    output wire [543:0] eng_committed_config,

    // TX
    input  wire         tx_clk,
    output wire         tx_reset,
    output wire [3:0]   tx_reset_units,         // output path, DAC serializers, group 0, group 1
    output wire         tx_board_reset,         // board reset alone, in tx_clk, on a global
    output wire [543:0] tx_next_config,
    output wire         tx_next_valid,
    output wire [543:0] tx_committed_config,
    output wire [9:0]   tx_next_trim,           // {TRIM_B, TRIM_A}
    output wire [9:0]   tx_committed_trim,
    output wire [559:0] tx_next_ramp,           // eight ramp words, slot g at 70g
    output wire [559:0] tx_committed_ramp,
    output wire [2:0]   tx_next_ramp_length,    // RAMP.LENGTH codes
    output wire [2:0]   tx_committed_ramp_length,
    output wire [99:0]  tx_next_cfr,            // CFR set of antenna A in 49:0
    output wire [99:0]  tx_committed_cfr,
    input  wire         tx_applied,
    input  wire [31:0]  tx_mutes,               // Gray-coded counters
    input  wire [31:0]  tx_missing_samples,
    input  wire         tx_mute,
    input  wire [1:0]   tx_capture_busy,

    // POWER METER AND OVER-POWER PROTECTION
    output wire [4:0]   power_window,
    output wire [3:0]   overpower_window,
    output wire [31:0]  overpower_level,
    output wire [3:0]   overpower_count,
    output wire         overpower_trip,
    output reg          overpower_acknowledge,
    input  wire         overpower_request,      // tx flop, four-phase
    input  wire [1:0]   overpower_cause,        // {B, A}, held while the request is high
    input  wire [63:0]  overpower_record,       // trip means {B, A}, held with the cause
    input  wire         gate_closed,            // tx level
    input  wire         power_snapshot_valid,
    input  wire [175:0] power_snapshot,         // cfg flops, held between pulses

    // CREST FACTOR REDUCTION
    input  wire [3:0]   cfr_page_busy,          // tx levels, page p of antenna a in bit 2a+p
    output wire         cfr_pulse_write,        // one-cycle strobe
    output wire [9:0]   cfr_pulse_address,      // {antenna, page, k}
    output wire [31:0]  cfr_pulse_data,
    input  wire         cfr_counts_valid,
    input  wire [143:0] cfr_counts,             // cfg flops, held between pulses

    // PLAYBACK AND CAPTURE, CFG SIDE
    output wire [1:0]   playback_enable,
    output wire [13:0]  playback_length_a,
    output wire [13:0]  playback_length_b,
    output wire [1:0]   capture_start,          // one-cycle pulses
    output wire [1:0]   ram_select,
    output wire [12:0]  ram_address,
    output wire         ram_write,
    output wire [31:0]  ram_write_data,
    input  wire [31:0]  ram_read_data,          // two cycles after ram_address

    input  wire [31:0]  latency
);

    // RESET SYNCHRONIZERS
    wire ref_board_reset;
    wire rx_reset_request;
    wire eng_reset_request;
    wire tx_reset_request;
    wire rx_held;
    wire eng_held;
    wire tx_held;

    wire cfg_reset_root;
    wire rx_board_reset_root;
    wire eng_board_reset_root;
    wire tx_board_reset_root;
    wire rx_reset_root;
    wire eng_reset_root;
    wire tx_reset_root;

    // The cfg chain is two flops, so that with its copy the cfg logic still
    // leaves reset on the third cfg edge after board_reset_n rises. At 25 MHz
    // a single stage has 40 ns to settle.
    reset_sync #(
        .STAGES    (2),
        .START_SET (1)
    ) cfg_reset_sync (
        .clk       (cfg_clk),
        .reset_in  (!board_reset_n),
        .reset_out (cfg_reset_root)
    );

    reset_sync #(
        .START_SET (1)
    ) rx_board_reset_sync (
        .clk       (rx_clk),
        .reset_in  (!board_reset_n),
        .reset_out (rx_board_reset_root)
    );

    reset_sync #(
        .START_SET (1)
    ) eng_board_reset_sync (
        .clk       (eng_clk),
        .reset_in  (!board_reset_n),
        .reset_out (eng_board_reset_root)
    );

    reset_sync #(
        .START_SET (1)
    ) tx_board_reset_sync (
        .clk       (tx_clk),
        .reset_in  (!board_reset_n),
        .reset_out (tx_board_reset_root)
    );

    reset_sync #(
        .START_SET (1)
    ) ref_board_reset_sync (
        .clk       (ref_clock),
        .reset_in  (!board_reset_n),
        .reset_out (ref_board_reset)
    );

    reset_sync rx_reset_sync (
        .clk       (rx_clk),
        .reset_in  (rx_reset_request),
        .reset_out (rx_reset_root)
    );

    reset_sync eng_reset_sync (
        .clk       (eng_clk),
        .reset_in  (eng_reset_request),
        .reset_out (eng_reset_root)
    );

    reset_sync tx_reset_sync (
        .clk       (tx_clk),
        .reset_in  (tx_reset_request),
        .reset_out (tx_reset_root)
    );

    // RESET DISTRIBUTION
    // Each synchronizer drives only the copies of its reset_tree, and each
    // unit, or group of small units, takes its own copy. The copies of the
    // tx output path, of the tx slot-set transfer (tx board reset) and of
    // both engine groups each reach more than a thousand flops through one
    // reset port, so they go through DCCA cells onto globals 5 to 7, the
    // three that the five clocks leave for fabric loads.
    wire [21:0] cfg_copies;
    wire [2:0]  rx_copies;
    wire [4:0]  rx_board_copies;
    wire [1:0]  eng_copies;
    wire        eng_board_copy;
    wire [4:0]  tx_copies;
    wire        tx_board_copy;

    reset_tree #(.COPIES (22)) cfg_tree (
        .clk (cfg_clk), .root (cfg_reset_root), .copies (cfg_copies)
    );

    reset_tree #(.COPIES (3)) rx_tree (
        .clk (rx_clk), .root (rx_reset_root), .copies (rx_copies)
    );

    reset_tree #(.COPIES (5)) rx_board_tree (
        .clk (rx_clk), .root (rx_board_reset_root), .copies (rx_board_copies)
    );

    reset_tree #(.COPIES (2)) eng_tree (
        .clk (eng_clk), .root (eng_reset_root), .copies (eng_copies)
    );

    reset_tree #(.COPIES (1)) eng_board_tree (
        .clk (eng_clk), .root (eng_board_reset_root), .copies (eng_board_copy)
    );

    reset_tree #(.COPIES (5)) tx_tree (
        .clk (tx_clk), .root (tx_reset_root), .copies (tx_copies)
    );

    reset_tree #(.COPIES (1)) tx_board_tree (
        .clk (tx_clk), .root (tx_board_reset_root), .copies (tx_board_copy)
    );

    // cfg copies
    wire       spi_reset        = cfg_copies[0];
    wire       registers_reset  = cfg_copies[1];
    wire       monitor_reset    = cfg_copies[2];
    wire       sequencer_reset  = cfg_copies[3];    // with the level synchronizers and the event flops
    wire       slot_store_reset = cfg_copies[4];
    wire       arming_reset     = cfg_copies[5];
    wire [7:0] counter_reset    = cfg_copies[13:6];
    wire       transfer_reset   = cfg_copies[14];   // rx control and lane delays
    assign     cfg_reset        = cfg_copies[15];
    wire [5:0] training_reset   = cfg_copies[21:16];

    // Domain copies. The scalar outputs repeat a copy for logic that watches
    // the domain as a whole.
    wire eng_board_reset = eng_board_copy;
    wire tx_path_reset;
    wire groups_eng_reset;

    assign rx_reset_units       = rx_copies;
    assign rx_reset             = rx_copies[0];
    assign rx_board_reset       = rx_board_copies[0];        // control unit
    assign rx_board_reset_units = {rx_board_copies[4], rx_board_copies[2:1]};
    wire   lane_delay_reset     = rx_board_copies[3];        // beside the link input
    assign eng_reset_units      = {eng_copies[1], groups_eng_reset, groups_eng_reset};
    assign eng_reset            = groups_eng_reset;
    assign tx_reset             = tx_copies[0];              // control unit
    assign tx_reset_units       = {tx_copies[4:2], tx_path_reset};

    // A unit placed out of context has no global network to reach
`ifdef OUT_OF_CONTEXT
    assign tx_path_reset    = tx_copies[1];
    assign tx_board_reset   = tx_board_copy;
    assign groups_eng_reset = eng_copies[0];
`elsif SYNTHESIS
    DCCA tx_path_reset_buffer    (.CLKI (tx_copies[1]),  .CE (1'b1), .CLKO (tx_path_reset));
    DCCA tx_board_reset_buffer   (.CLKI (tx_board_copy), .CE (1'b1), .CLKO (tx_board_reset));
    DCCA groups_eng_reset_buffer (.CLKI (eng_copies[0]), .CE (1'b1), .CLKO (groups_eng_reset));
`else
    assign tx_path_reset    = tx_copies[1];
    assign tx_board_reset   = tx_board_copy;
    assign groups_eng_reset = eng_copies[0];
`endif

    // REGISTER BUS
    wire        bus_write;
    wire        bus_read;
    wire        ram_read_step;
    wire        bus_selected;
    wire [14:0] bus_address;
    wire [31:0] bus_write_data;
    wire [31:0] bus_read_data;

    spi_slave spi (
        .clk            (cfg_clk),
        .reset          (spi_reset),
        .spi_sclk       (spi_sclk),
        .spi_cs_n       (spi_cs_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .bus_write      (bus_write),
        .bus_read       (bus_read),
        .ram_read_step  (ram_read_step),
        .bus_selected   (bus_selected),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_read_data  (bus_read_data)
    );

    wire         slot_write;
    wire [2:0]   slot_select;
    wire [1:0]   slot_field;
    wire         slot_committed;
    wire [67:0]  slot_read_value;
    wire         arm_request;
    wire         host_timed;
    wire [1:0]   txenable;
    wire [20:0]  frame_length;
    wire [62:0]  lane_delay;
    wire         lane_delay_write;
    wire [2:0]   soft_reset;
    wire [11:0]  status;
    wire [10:0]  event_set;
    wire         overpower_request_synced;
    wire         overpower_take;
    wire [191:0] counter_values;
    wire [5:0]   counter_clear;
    wire [63:0]  clock_counts;
    wire [9:0]   trim_shadow;
    wire [9:0]   trim_committed;
    wire [2:0]   ramp_shadow;
    wire [2:0]   ramp_committed;
    wire         training;
    wire [2:0]   training_clear;
    wire [23:0]  lane_slip;
    wire         lane_slip_write;
    wire [1:0]   training_status;
    wire [271:0] training_counts;
    wire [1:0]   cfr_enable_shadow;
    wire [1:0]   cfr_page_shadow;
    wire [1:0]   cfr_threshold_write;
    wire [29:0]  cfr_threshold;
    wire [33:0]  cfr_committed;
    wire [3:0]   cfr_page_held;
    wire [3:0]   cfr_page_busy_synced;

    register_file registers (
        .clk                  (cfg_clk),
        .reset                (registers_reset),
        .bus_write            (bus_write),
        .bus_read             (bus_read),
        .ram_read_step        (ram_read_step),
        .bus_selected         (bus_selected),
        .bus_address          (bus_address),
        .bus_write_data       (bus_write_data),
        .bus_read_data        (bus_read_data),
        .slot_write           (slot_write),
        .slot_select          (slot_select),
        .slot_field           (slot_field),
        .slot_committed       (slot_committed),
        .slot_read_value      (slot_read_value),
        .arm_request          (arm_request),
        .host_timed           (host_timed),
        .playback_enable      (playback_enable),
        .txenable             (txenable),
        .frame_length         (frame_length),
        .lane_delay           (lane_delay),
        .lane_delay_write     (lane_delay_write),
        .soft_reset           (soft_reset),
        .playback_length_a    (playback_length_a),
        .playback_length_b    (playback_length_b),
        .capture_start        (capture_start),
        .ram_select           (ram_select),
        .ram_address          (ram_address),
        .ram_write            (ram_write),
        .ram_write_data       (ram_write_data),
        .ram_read_data        (ram_read_data),
        .status               (status),
        .event_set            (event_set),
        .irq_n                (irq_n),
        .counter_values       (counter_values),
        .counter_clear        (counter_clear),
        .clock_counts         (clock_counts),
        .latency              (latency),
        .trim_shadow          (trim_shadow),
        .trim_committed       (trim_committed),
        .ramp_shadow          (ramp_shadow),
        .ramp_committed       (ramp_committed),
        .training             (training),
        .training_clear       (training_clear),
        .lane_slip            (lane_slip),
        .lane_slip_write      (lane_slip_write),
        .training_status      (training_status),
        .training_counts      (training_counts),
        .power_window         (power_window),
        .overpower_window     (overpower_window),
        .overpower_level      (overpower_level),
        .overpower_count      (overpower_count),
        .overpower_trip       (overpower_trip),
        .overpower_request    (overpower_request_synced),
        .overpower_take       (overpower_take),
        .overpower_record     (overpower_record),
        .power_snapshot       (power_snapshot),
        .cfr_enable_shadow    (cfr_enable_shadow),
        .cfr_page_shadow      (cfr_page_shadow),
        .cfr_threshold_write  (cfr_threshold_write),
        .cfr_threshold        (cfr_threshold),
        .cfr_committed        (cfr_committed),
        .cfr_page_held        (cfr_page_held),
        .cfr_page_levels      (cfr_page_busy_synced),
        .cfr_pulse_write      (cfr_pulse_write),
        .cfr_pulse_address    (cfr_pulse_address),
        .cfr_counts           (cfr_counts)
    );

    assign cfr_pulse_data = ram_write_data;

    // The readings follow the held snapshot words, so their pulses are not needed
    wire unused_snapshot_valid = power_snapshot_valid || cfr_counts_valid;

    // CFR THRESHOLD TERMS
    // A write starts 16 cycles of formation, and the next register write,
    // an ARM included, comes at least 254 cfg cycles later: 32 spi_sclk
    // periods of 8 cfg cycles, less a cycle of synchronizer spread at each
    // end.
    wire [59:0] cfr_squared;
    wire [35:0] cfr_rotation;
    wire        cfr_forming;

    cfg_cfr_threshold cfr_threshold_terms (
        .clk       (cfg_clk),
        .reset     (registers_reset),
        .write     (cfr_threshold_write),
        .value     (bus_write_data[14:0]),
        .threshold (cfr_threshold),
        .squared   (cfr_squared),
        .rotation  (cfr_rotation),
        .busy      (cfr_forming)
    );

    // {page, A, T^2, enable} of each antenna
    wire [99:0] cfr_shadow = {cfr_page_shadow[1], cfr_rotation[35:18], cfr_squared[59:30], cfr_enable_shadow[1],
                              cfr_page_shadow[0], cfr_rotation[17:0], cfr_squared[29:0], cfr_enable_shadow[0]};

`ifndef SYNTHESIS
    always @(posedge cfg_clk)
        if (cfr_forming && (arm_request || cfr_threshold_write != 2'b00))
            $fatal(1, "cfg_top: %0s finds the CFR threshold terms in formation",
                   arm_request ? "an ARM" : "a threshold write");
`endif

    assign dac_a_txenable = txenable[0];
    assign dac_b_txenable = txenable[1];

    // CLOCK MONITORS AND RESET SEQUENCING
    wire link_good;
    wire ref_good;
    wire pll_locked;
    wire rx_freeze;
    wire tx_freeze;

    clock_monitor #(
        .WINDOW      (MONITOR_WINDOW),
        .RX_MINIMUM  (MONITOR_WINDOW * 7200 / 25000),
        .REF_MINIMUM (MONITOR_WINDOW * 7200 / 25000)
    ) monitor (
        .clk          (cfg_clk),
        .reset        (monitor_reset),
        .source_clock ({ref_clock, eng_clk, tx_clk, rx_clk}),
        .source_reset ({ref_board_reset, eng_board_reset, tx_board_reset, rx_board_reset}),
        .counts       (clock_counts),
        .link_good    (link_good),
        .ref_good     (ref_good)
    );

    reset_sequencer #(
        .LOCK_SETTLE (LOCK_SETTLE)
    ) sequencer (
        .clk               (cfg_clk),
        .reset             (sequencer_reset),
        .pll_lock          (pll_lock),
        .ref_good          (ref_good),
        .link_good         (link_good),
        .soft_reset        (soft_reset),
        .rx_reset_request  (rx_reset_request),
        .eng_reset_request (eng_reset_request),
        .tx_reset_request  (tx_reset_request),
        .rx_held           (rx_held),
        .eng_held          (eng_held),
        .tx_held           (tx_held),
        .rx_io_reset       (rx_io_reset),
        .rx_stop_request   (rx_stop_request),
        .tx_io_reset       (tx_io_reset),
        .tx_stop_request   (tx_stop_request),
        .pll_locked        (pll_locked),
        .ref_alarm         (ref_alarm),
        .rx_freeze         (rx_freeze),
        .tx_freeze         (tx_freeze)
    );

    // DOMAIN LEVELS
    wire       word_aligned_synced;
    wire       framing_synced;
    wire       mute_synced;
    wire [1:0] capture_busy_synced;
    wire       gate_closed_synced;

    cdc_sync #(
        .WIDTH (2)
    ) rx_level_sync (
        .clk   (cfg_clk),
        .reset (sequencer_reset),
        .d     ({rx_word_aligned, rx_framing}),
        .q     ({word_aligned_synced, framing_synced})
    );

    // The gate and the mute read closed and set until tx reports, as tx
    // holds both in its reset. The CFR page levels read free, as tx clears
    // them in its reset.
    cdc_sync #(
        .WIDTH       (8),
        .RESET_VALUE (8'b00001100)
    ) tx_level_sync (
        .clk   (cfg_clk),
        .reset (sequencer_reset),
        .d     ({cfr_page_busy, gate_closed, tx_mute, tx_capture_busy}),
        .q     ({cfr_page_busy_synced, gate_closed_synced, mute_synced, capture_busy_synced})
    );

    // OVER-POWER TRIP HANDSHAKE
    // The cause is held while the request is high, so it is taken without a
    // synchronizer at the first cycle of the synchronized request. The trip
    // flop is set in the same cycle (register file), and the acknowledge
    // follows a cycle later.
    reg  overpower_request_seen;
    assign overpower_take = overpower_request_synced && !overpower_request_seen;

    cdc_sync overpower_request_sync (
        .clk   (cfg_clk),
        .reset (sequencer_reset),
        .d     (overpower_request),
        .q     (overpower_request_synced)
    );

    always @(posedge cfg_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            overpower_request_seen <= 1'b0;
            overpower_acknowledge  <= 1'b0;
        end else begin
            overpower_request_seen <= overpower_request_synced;
            overpower_acknowledge  <= overpower_request_seen && overpower_request_synced;
        end

    // SLOT STORE
    wire        walking;
    wire [2:0]  walk_slot;
    wire [67:0] walk_value;
    wire        commit_takes;

    cfg_slot_store slot_store (
        .clk            (cfg_clk),
        .reset          (slot_store_reset),
        .host_write     (slot_write),
        .host_slot      (slot_select),
        .host_field     (slot_field),
        .host_data      (bus_write_data),
        .read_slot      (slot_select),
        .read_committed (slot_committed),
        .read_value     (slot_read_value),
        .walking        (walking),
        .walk_slot      (walk_slot),
        .walk_value     (walk_value),
        .commit         (commit_takes)
    );

    // ARMING AND DISTRIBUTION
    wire arm_pending;
    wire arm_ready;
    wire arm_refused;
    wire committed_event;

    cfg_arming arming (
        .clk                   (cfg_clk),
        .reset                 (arming_reset),
        .arm_request           (arm_request),
        .arm_pending           (arm_pending),
        .arm_ready             (arm_ready),
        .arm_refused           (arm_refused),
        .committed_event       (committed_event),
        .walking               (walking),
        .walk_slot             (walk_slot),
        .slot_shadow           (slot_read_value),
        .walk_value            (walk_value),
        .commit_takes          (commit_takes),
        .trim_shadow           (trim_shadow),
        .trim_committed        (trim_committed),
        .ramp_shadow           (ramp_shadow),
        .ramp_committed        (ramp_committed),
        .frame_length          (frame_length),
        .cfr_shadow            (cfr_shadow),
        .cfr_threshold_shadow  (cfr_threshold),
        .cfr_committed_registers (cfr_committed),
        .cfr_page_busy         (cfr_page_busy_synced),
        .cfr_page_held         (cfr_page_held),
        .rx_held               (rx_held),
        .eng_held              (eng_held),
        .tx_held               (tx_held),
        .tx_muted              (mute_synced || tx_held),
        .rx_clk                (rx_clk),
        .rx_board_reset        (rx_board_reset),
        .rx_next_config        (rx_next_config),
        .rx_next_valid         (rx_next_valid),
        .rx_committed_config   (rx_committed_config),
        .rx_commit_request     (rx_commit_request),
        .rx_commit_acknowledge (rx_commit_acknowledge),
        .rx_commit_handover    (rx_commit_handover),
        .rx_eng_restart        (rx_eng_restart),
        .eng_clk               (eng_clk),
        .eng_board_reset       (eng_board_reset),
        .eng_next_config       (eng_next_config),
        .eng_next_valid        (eng_next_valid),
        .eng_committed_config  (eng_committed_config),
        .tx_clk                (tx_clk),
        .tx_board_reset        (tx_board_reset),
        .tx_reset              (tx_reset),
        .tx_next_config        (tx_next_config),
        .tx_next_valid         (tx_next_valid),
        .tx_committed_config   (tx_committed_config),
        .tx_next_trim          (tx_next_trim),
        .tx_committed_trim     (tx_committed_trim),
        .tx_next_ramp          (tx_next_ramp),
        .tx_committed_ramp     (tx_committed_ramp),
        .tx_next_ramp_length   (tx_next_ramp_length),
        .tx_committed_ramp_length (tx_committed_ramp_length),
        .tx_next_cfr           (tx_next_cfr),
        .tx_committed_cfr      (tx_committed_cfr),
        .tx_applied            (tx_applied)
    );

    // COUNTERS
    wire        framing_loss_increment;
    wire        mute_increment;
    wire        unarmed_commit_increment;
    wire        missing_sample_increment;
    wire [3:0]  unused_increment;
    wire [63:0] unused_event_counts;    // kept only for their increments

    cfg_counter parity_counter (
        .clk (cfg_clk), .reset (counter_reset[0]), .count_gray (rx_parity_errors),
        .freeze (rx_freeze), .clear (counter_clear[0]),
        .count (counter_values[31:0]), .increment (unused_increment[0])
    );

    cfg_counter position_counter (
        .clk (cfg_clk), .reset (counter_reset[1]), .count_gray (rx_position_errors),
        .freeze (rx_freeze), .clear (counter_clear[1]),
        .count (counter_values[63:32]), .increment (unused_increment[1])
    );

    cfg_counter framing_loss_counter (
        .clk (cfg_clk), .reset (counter_reset[2]), .count_gray (rx_framing_losses),
        .freeze (rx_freeze), .clear (counter_clear[2]),
        .count (counter_values[95:64]), .increment (framing_loss_increment)
    );

    cfg_counter mute_counter (
        .clk (cfg_clk), .reset (counter_reset[3]), .count_gray (tx_mutes),
        .freeze (tx_freeze), .clear (counter_clear[3]),
        .count (counter_values[127:96]), .increment (mute_increment)
    );

    cfg_counter commit_counter (
        .clk (cfg_clk), .reset (counter_reset[4]), .count_gray (rx_commits),
        .freeze (rx_freeze), .clear (counter_clear[4]),
        .count (counter_values[159:128]), .increment (unused_increment[2])
    );

    cfg_counter rate_error_counter (
        .clk (cfg_clk), .reset (counter_reset[5]), .count_gray (rx_rate_errors),
        .freeze (rx_freeze), .clear (counter_clear[5]),
        .count (counter_values[191:160]), .increment (unused_increment[3])
    );

    cfg_counter unarmed_commit_counter (
        .clk (cfg_clk), .reset (counter_reset[6]), .count_gray (rx_commit_unarmed),
        .freeze (rx_freeze), .clear (1'b0),
        .count (unused_event_counts[31:0]), .increment (unarmed_commit_increment)
    );

    cfg_counter missing_sample_counter (
        .clk (cfg_clk), .reset (counter_reset[7]), .count_gray (tx_missing_samples),
        .freeze (tx_freeze), .clear (1'b0),
        .count (unused_event_counts[63:32]), .increment (missing_sample_increment)
    );

    // LANE TRAINING
    cfg_training training_counters (
        .clk             (cfg_clk),
        .reset           (training_reset),
        .training        (training),
        .clear           (training_clear),
        .rx_held         (rx_held),
        .rx_checking     (rx_checking),
        .rx_self_errors  (rx_self_errors),
        .rx_cross_errors (rx_cross_errors),
        .status          (training_status),
        .counts          (training_counts)
    );

    // EVENTS
    reg       ref_alarm_previous;
    reg       link_good_previous;
    reg [1:0] capture_busy_previous;

    always @(posedge cfg_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            ref_alarm_previous    <= 1'b1;
            link_good_previous    <= 1'b0;
            capture_busy_previous <= 2'b00;
        end else begin
            ref_alarm_previous    <= ref_alarm;
            link_good_previous    <= link_good;
            capture_busy_previous <= capture_busy_synced;
        end

    assign event_set = {
        overpower_take ? overpower_cause : 2'b00,                  // OVERPOWER_B, OVERPOWER_A
        unarmed_commit_increment,                                   // COMMIT_UNARMED
        |(capture_busy_previous & ~capture_busy_synced),        // CAPTURE_DONE
        missing_sample_increment,                                   // MISSING_SAMPLE
        link_good_previous && !link_good,                       // LINK_CLOCK_LOST
        ref_alarm && !ref_alarm_previous,                       // REF_LOST
        arm_refused,
        committed_event,
        mute_increment,                                   // MUTED
        framing_loss_increment                                    // FRAMING_LOST
    };

    assign status = {
        gate_closed_synced,
        overpower_trip,
        capture_busy_synced,
        ref_alarm,
        arm_ready,
        arm_pending,
        mute_synced,
        framing_synced,
        word_aligned_synced,
        link_good,
        pll_locked
    };

    // RX CONTROL
    reg  [22:0] rx_control_sent;
    wire        unused_rx_control_delivered;
    wire        unused_rx_control_valid;
    wire        unused_lane_delay_delivered;

    always @(posedge cfg_clk or posedge transfer_reset)
        if (transfer_reset)
            rx_control_sent <= 23'd0;
        else
            rx_control_sent <= {training, host_timed, frame_length};

    cfg_transfer #(
        .WIDTH (23)
    ) rx_control_transfer (
        .source_clk        (cfg_clk),
        .source_reset      (transfer_reset),
        .refresh           (rx_control_sent != {training, host_timed, frame_length} || rx_held),
        .source_data       ({training, host_timed, frame_length}),
        .delivered         (unused_rx_control_delivered),
        .destination_clk   (rx_clk),
        .destination_reset (rx_board_reset),
        .destination_valid (unused_rx_control_valid),
        .destination_data  ({rx_training, rx_host_timed, rx_frame_length})
    );

    // The lane slips travel with the lane delays, so rx takes both from one
    // stable word and keeps them across its own resets.
    cfg_transfer #(
        .WIDTH (87)
    ) lane_delay_transfer (
        .source_clk        (cfg_clk),
        .source_reset      (transfer_reset),
        .refresh           (lane_delay_write || lane_slip_write || rx_held),
        .source_data       ({lane_slip, lane_delay}),
        .delivered         (unused_lane_delay_delivered),
        .destination_clk   (rx_clk),
        .destination_reset (lane_delay_reset),
        .destination_valid (rx_lane_delay_load),
        .destination_data  ({rx_lane_slip, rx_lane_delay})
    );

endmodule
