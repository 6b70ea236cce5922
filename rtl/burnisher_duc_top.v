// Two-antenna, eight-carrier transmit up-converter: link in, two engine groups, two dual DACs out.
module burnisher_duc_top #(
    parameter MONITOR_WINDOW = 25000,   // cfg cycles per clock measurement, 1 ms
    parameter LOCK_SETTLE    = 256      // cfg cycles of steady PLL lock before eng and tx start
) (
    // LINK, BANK 6
    input  wire       ref_clk_p,
    input  wire       link_clk_p,
    input  wire [7:0] link_data_p,
    input  wire       link_frame_p,

    // DACS, BANKS 2 AND 3
    output wire [7:0] dac_a_data_p,
    output wire [7:0] dac_b_data_p,
    output wire       dac_a_frame_p,
    output wire       dac_b_frame_p,
    output wire       dac_a_clk_p,
    output wire       dac_b_clk_p,

    // CONTROL, BANKS 0 AND 1
    input  wire       cfg_clk,
    input  wire       board_reset_n,
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       irq_n,
    output wire       ref_alarm,
    output wire       dac_a_txenable,
    output wire       dac_b_txenable
);

    // The shared definitions carry constants of every unit.
    /* verilator lint_off UNUSEDPARAM */
    `include "duc_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    `include "tx_cfr_timing.vh"

    // Nominal latency L0 = 2P + D in tx cycles. D is the depth of the link
    // input, the marker synchronizer and the tx output path, as measured by
    // the top-level testbench, with CFR's fixed delay D_cfr.
    localparam [31:0] PIPELINE_DEPTH = 32'd63
                                     + cfr_delay(CFR_GENERATORS, CFR_LENGTH, CFR_WINDOW, CFR_STAGES);
    localparam [31:0] NOMINAL_LATENCY = 2 * PLAYOUT_DELAY + PIPELINE_DEPTH;

    // CLOCKS AND RESETS
    wire pll_lock;
    wire ref_clock;
    wire eng_clk;
    wire tx_clk;
    wire tx_edge_clk_bank2;
    wire tx_edge_clk_bank3;
    wire tx_edge_clk90;
    wire rx_edge_clk;
    wire rx_clk;
    wire       cfg_reset;
    wire [2:0] rx_reset;               // link input, deframer, slot FIFOs
    wire [2:0] rx_board_reset;         // deframer, slot FIFOs, deframer counters
    wire [2:0] eng_reset;              // group 0, group 1, slot FIFOs
    wire [3:0] tx_reset;               // output path, DAC serializers, group 0, group 1
    wire       tx_board_reset;         // tx slot set, power meter request side
    wire       unused_rx_reset;        // single copies, not used at this level
    wire       unused_rx_board_reset;
    wire       unused_eng_reset;
    wire       unused_tx_reset;
    wire rx_io_reset;
    wire rx_stop_request;
    wire tx_io_reset;
    wire tx_stop_request;
    wire divider_align;

    clock_generator clocks (
        .ref_clk_p         (ref_clk_p),
        .link_clk_p        (link_clk_p),
        .rx_io_reset       (rx_io_reset),
        .rx_stop_request   (rx_stop_request),
        .tx_io_reset       (tx_io_reset),
        .tx_stop_request   (tx_stop_request),
        .rx_align_word     (divider_align),
        .pll_lock          (pll_lock),
        .ref_clock         (ref_clock),
        .eng_clk           (eng_clk),
        .tx_clk            (tx_clk),
        .tx_edge_clk_bank2 (tx_edge_clk_bank2),
        .tx_edge_clk_bank3 (tx_edge_clk_bank3),
        .tx_edge_clk90     (tx_edge_clk90),
        .rx_edge_clk       (rx_edge_clk),
        .rx_clk            (rx_clk)
    );

    // CONTROL
    wire [543:0] rx_next_config;
    wire         rx_next_valid;
    wire [543:0] rx_committed_config;
    wire         rx_host_timed;
    wire [20:0]  rx_frame_length;
    wire [62:0]  rx_lane_delay;
    wire         rx_lane_delay_load;
    wire [23:0]  rx_lane_slip;
    wire         rx_training;
    wire         rx_commit_request;
    wire         rx_commit_acknowledge;
    wire         rx_commit_handover;
    wire         rx_eng_restart;
    wire [31:0]  rx_parity_errors;
    wire [31:0]  rx_position_errors;
    wire [31:0]  rx_framing_losses;
    wire [31:0]  rx_commits;
    wire [31:0]  rx_rate_errors;
    wire [31:0]  rx_commits_unarmed;
    wire         rx_word_aligned;
    wire         rx_framing;
    wire         rx_checking;
    wire [44:0]  rx_self_errors;
    wire [39:0]  rx_cross_errors;
    wire [543:0] eng_next_config;
    wire         eng_next_valid;
    wire [543:0] eng_committed_config;
    wire [543:0] tx_next_config;
    wire         tx_next_valid;
    wire [543:0] tx_committed_config;
    wire [9:0]   tx_next_trim;
    wire [9:0]   tx_committed_trim;
    wire [559:0] tx_next_ramp;
    wire [559:0] tx_committed_ramp;
    wire [2:0]   tx_next_ramp_length;
    wire [2:0]   tx_committed_ramp_length;
    wire         notice_request;
    wire [5:0]   notice_turn;
    wire         notice_acknowledge;
    wire         tx_applied;
    wire [31:0]  tx_mutes;
    wire [31:0]  tx_missing_samples;
    wire         tx_mute;
    wire [1:0]   tx_capture_busy;
    wire [1:0]   playback_enable;
    wire [13:0]  playback_length_a;
    wire [13:0]  playback_length_b;
    wire [1:0]   capture_start;
    wire [1:0]   ram_select;
    wire [12:0]  ram_address;
    wire         ram_write;
    wire [31:0]  ram_write_data;
    wire [31:0]  ram_read_data;
    wire [4:0]   power_window;
    wire [3:0]   overpower_window;
    wire [31:0]  overpower_level;
    wire [3:0]   overpower_count;
    wire         overpower_trip;
    wire         overpower_acknowledge;
    wire         overpower_request;
    wire [1:0]   overpower_cause;
    wire [63:0]  overpower_record;
    wire         gate_closed;
    wire         power_snapshot_valid;
    wire [175:0] power_snapshot;
    wire [99:0]  tx_next_cfr;
    wire [99:0]  tx_committed_cfr;
    wire [3:0]   cfr_page_busy;
    wire         cfr_pulse_write;
    wire [9:0]   cfr_pulse_address;
    wire [31:0]  cfr_pulse_data;
    wire         cfr_counts_valid;
    wire [143:0] cfr_counts;
    wire         miso_data;

    cfg_top #(
        .MONITOR_WINDOW (MONITOR_WINDOW),
        .LOCK_SETTLE    (LOCK_SETTLE)
    ) control (
        .cfg_clk               (cfg_clk),
        .board_reset_n         (board_reset_n),
        .cfg_reset             (cfg_reset),
        .spi_sclk              (spi_sclk),
        .spi_cs_n              (spi_cs_n),
        .spi_mosi              (spi_mosi),
        .spi_miso              (miso_data),
        .irq_n                 (irq_n),
        .ref_alarm             (ref_alarm),
        .dac_a_txenable        (dac_a_txenable),
        .dac_b_txenable        (dac_b_txenable),
        .pll_lock              (pll_lock),
        .ref_clock             (ref_clock),
        .rx_io_reset           (rx_io_reset),
        .rx_stop_request       (rx_stop_request),
        .tx_io_reset           (tx_io_reset),
        .tx_stop_request       (tx_stop_request),
        .rx_clk                (rx_clk),
        .rx_reset              (unused_rx_reset),
        .rx_reset_units        (rx_reset),
        .rx_board_reset        (unused_rx_board_reset),
        .rx_board_reset_units  (rx_board_reset),
        .rx_next_config        (rx_next_config),
        .rx_next_valid         (rx_next_valid),
        .rx_committed_config   (rx_committed_config),
        .rx_host_timed         (rx_host_timed),
        .rx_frame_length       (rx_frame_length),
        .rx_lane_delay         (rx_lane_delay),
        .rx_lane_delay_load    (rx_lane_delay_load),
        .rx_lane_slip          (rx_lane_slip),
        .rx_training           (rx_training),
        .rx_commit_request     (rx_commit_request),
        .rx_commit_acknowledge (rx_commit_acknowledge),
        .rx_commit_handover    (rx_commit_handover),
        .rx_eng_restart        (rx_eng_restart),
        .rx_parity_errors      (rx_parity_errors),
        .rx_position_errors    (rx_position_errors),
        .rx_framing_losses     (rx_framing_losses),
        .rx_commits            (rx_commits),
        .rx_rate_errors        (rx_rate_errors),
        .rx_commit_unarmed     (rx_commits_unarmed),
        .rx_word_aligned       (rx_word_aligned),
        .rx_framing            (rx_framing),
        .rx_checking           (rx_checking),
        .rx_self_errors        (rx_self_errors),
        .rx_cross_errors       (rx_cross_errors),
        .eng_clk               (eng_clk),
        .eng_reset             (unused_eng_reset),
        .eng_reset_units       (eng_reset),
        .eng_next_config       (eng_next_config),
        .eng_next_valid        (eng_next_valid),
        .eng_committed_config  (eng_committed_config),
        .tx_clk                (tx_clk),
        .tx_reset              (unused_tx_reset),
        .tx_reset_units        (tx_reset),
        .tx_board_reset        (tx_board_reset),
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
        .tx_applied            (tx_applied),
        .tx_mutes              (tx_mutes),
        .tx_missing_samples    (tx_missing_samples),
        .tx_mute               (tx_mute),
        .tx_capture_busy       (tx_capture_busy),
        .power_window          (power_window),
        .overpower_window      (overpower_window),
        .overpower_level       (overpower_level),
        .overpower_count       (overpower_count),
        .overpower_trip        (overpower_trip),
        .overpower_acknowledge (overpower_acknowledge),
        .overpower_request     (overpower_request),
        .overpower_cause       (overpower_cause),
        .overpower_record      (overpower_record),
        .gate_closed           (gate_closed),
        .power_snapshot_valid  (power_snapshot_valid),
        .power_snapshot        (power_snapshot),
        .cfr_page_busy         (cfr_page_busy),
        .cfr_pulse_write       (cfr_pulse_write),
        .cfr_pulse_address     (cfr_pulse_address),
        .cfr_pulse_data        (cfr_pulse_data),
        .cfr_counts_valid      (cfr_counts_valid),
        .cfr_counts            (cfr_counts),
        .playback_enable       (playback_enable),
        .playback_length_a     (playback_length_a),
        .playback_length_b     (playback_length_b),
        .capture_start         (capture_start),
        .ram_select            (ram_select),
        .ram_address           (ram_address),
        .ram_write             (ram_write),
        .ram_write_data        (ram_write_data),
        .ram_read_data         (ram_read_data),
        .latency               (NOMINAL_LATENCY)
    );

    // The host's read data is driven only while the slave is selected.
    assign spi_miso = spi_cs_n ? 1'bz : miso_data;

    // LINK INPUT
    wire [35:0] group_bits;
    wire        delay_busy;

    link_io link_input (
        .rx_edge_clk     (rx_edge_clk),
        .rx_clk          (rx_clk),
        .rx_reset        (rx_reset[0]),
        .io_reset        (rx_io_reset),
        .link_data       (link_data_p),
        .link_frame      (link_frame_p),
        .lane_delay      (rx_lane_delay),
        .lane_delay_load (rx_lane_delay_load),
        .group_bits      (group_bits),
        .delay_busy      (delay_busy)
    );

    // DEFRAMER AND SLOT FIFOS
    wire         framing;
    wire         heartbeat;
    wire         marker_request;
    wire         marker_acknowledge;
    wire         resync_request;
    wire         resync_acknowledge;
    wire [7:0]   fifo_read;
    wire [287:0] fifo_entry;
    wire [7:0]   fifo_empty;

    link_receiver #(
        .RESET_COPIES (2)
    ) receiver (
        .rx_clk             (rx_clk),
        .rx_reset           (rx_reset[2:1]),
        .rx_board_reset     (rx_board_reset[1:0]),
        .rx_counter_reset   (rx_board_reset[2]),
        .eng_clk            (eng_clk),
        .eng_reset          (eng_reset[2]),
        .group_bits         (group_bits),
        .divider_align      (divider_align),
        .lane_slip          (rx_lane_slip),
        .training           (rx_training),
        .delay_busy         (delay_busy),
        .checking           (rx_checking),
        .self_errors        (rx_self_errors),
        .cross_errors       (rx_cross_errors),
        .next_config        (rx_next_config),
        .next_valid         (rx_next_valid),
        .committed_config   (rx_committed_config),
        .host_timed         (rx_host_timed),
        .frame_length       (rx_frame_length),
        .commit_accepted    (rx_commit_request),
        .commit_acknowledge (rx_commit_acknowledge),
        .commit_handover    (rx_commit_handover),
        .notice_request     (notice_request),
        .notice_turn        (notice_turn),
        .notice_acknowledge (notice_acknowledge),
        .eng_restart        (rx_eng_restart),
        .framing            (framing),
        .heartbeat          (heartbeat),
        .marker_request     (marker_request),
        .marker_acknowledge (marker_acknowledge),
        .resync_request     (resync_request),
        .resync_acknowledge (resync_acknowledge),
        .word_aligned       (rx_word_aligned),
        .parity_errors      (rx_parity_errors),
        .position_errors    (rx_position_errors),
        .framing_losses     (rx_framing_losses),
        .commits            (rx_commits),
        .rate_errors        (rx_rate_errors),
        .commits_unarmed    (rx_commits_unarmed),
        .fifo_read          (fifo_read),
        .fifo_entry         (fifo_entry),
        .fifo_empty         (fifo_empty)
    );

    assign rx_framing = framing;

    // ENGINE GROUPS, SLOTS 0 TO 3 AND 4 TO 7
    wire         buffer_read;
    wire [11:0]  buffer_index;
    wire [143:0] group0_entries;
    wire [143:0] group1_entries;

    engine_group group0 (
        .eng_clk          (eng_clk),
        .eng_reset        (eng_reset[0]),
        .fifo_entry       (fifo_entry[143:0]),
        .fifo_empty       (fifo_empty[3:0]),
        .fifo_read        (fifo_read[3:0]),
        .next_config      (eng_next_config[271:0]),
        .next_valid       (eng_next_valid),
        .committed_config (eng_committed_config[271:0]),
        .tx_clk           (tx_clk),
        .tx_reset         (tx_reset[2]),
        .buffer_read      (buffer_read),
        .buffer_index     (buffer_index),
        .buffer_entries   (group0_entries)
    );

    engine_group group1 (
        .eng_clk          (eng_clk),
        .eng_reset        (eng_reset[1]),
        .fifo_entry       (fifo_entry[287:144]),
        .fifo_empty       (fifo_empty[7:4]),
        .fifo_read        (fifo_read[7:4]),
        .next_config      (eng_next_config[543:272]),
        .next_valid       (eng_next_valid),
        .committed_config (eng_committed_config[543:272]),
        .tx_clk           (tx_clk),
        .tx_reset         (tx_reset[3]),
        .buffer_read      (buffer_read),
        .buffer_index     (buffer_index),
        .buffer_entries   (group1_entries)
    );

    // OUTPUT PATH
    wire [39:0] dac_a_bits;
    wire [39:0] dac_b_bits;

    tx_path output_path (
        .tx_clk               (tx_clk),
        .tx_reset             (tx_reset[0]),
        .framing              (framing),
        .heartbeat            (heartbeat),
        .marker_request       (marker_request),
        .marker_acknowledge   (marker_acknowledge),
        .resync_request       (resync_request),
        .resync_acknowledge   (resync_acknowledge),
        .buffer_read          (buffer_read),
        .buffer_index         (buffer_index),
        .group0_entries       (group0_entries),
        .group1_entries       (group1_entries),
        .tx_next_config       (tx_next_config),
        .tx_next_valid        (tx_next_valid),
        .tx_committed_config  (tx_committed_config),
        .tx_next_trim         (tx_next_trim),
        .tx_committed_trim    (tx_committed_trim),
        .tx_next_ramp         (tx_next_ramp),
        .tx_committed_ramp    (tx_committed_ramp),
        .tx_next_ramp_length  (tx_next_ramp_length),
        .tx_committed_ramp_length (tx_committed_ramp_length),
        .tx_next_cfr          (tx_next_cfr),
        .tx_committed_cfr     (tx_committed_cfr),
        .notice_request       (notice_request),
        .notice_turn          (notice_turn),
        .notice_acknowledge   (notice_acknowledge),
        .tx_applied           (tx_applied),
        .dac_a_bits           (dac_a_bits),
        .dac_b_bits           (dac_b_bits),
        .mute                 (tx_mute),
        .capture_busy         (tx_capture_busy),
        .mutes_gray           (tx_mutes),
        .missing_samples_gray (tx_missing_samples),
        .tx_board_reset       (tx_board_reset),
        .power_window         (power_window),
        .overpower_window     (overpower_window),
        .overpower_level      (overpower_level),
        .overpower_count      (overpower_count),
        .overpower_trip       (overpower_trip),
        .overpower_acknowledge (overpower_acknowledge),
        .overpower_request    (overpower_request),
        .overpower_cause      (overpower_cause),
        .overpower_record     (overpower_record),
        .gate_closed          (gate_closed),
        .power_snapshot_valid (power_snapshot_valid),
        .power_snapshot       (power_snapshot),
        .cfr_page_busy        (cfr_page_busy),
        .cfr_pulse_write      (cfr_pulse_write),
        .cfr_pulse_address    (cfr_pulse_address),
        .cfr_pulse_data       (cfr_pulse_data),
        .cfr_counts_valid     (cfr_counts_valid),
        .cfr_counts           (cfr_counts),
        .cfg_clk              (cfg_clk),
        .cfg_reset            (cfg_reset),
        .playback_enable      (playback_enable),
        .playback_length_a    (playback_length_a),
        .playback_length_b    (playback_length_b),
        .capture_start        (capture_start),
        .ram_select           (ram_select),
        .ram_address          (ram_address),
        .ram_write            (ram_write),
        .ram_write_data       (ram_write_data),
        .ram_read_data        (ram_read_data)
    );

    // DAC SERIALIZERS
    // The serializers are released from reset with the edge clocks stopped,
    // so they take tx_io_reset, not the tx domain reset.
    dac_io dac_output (
        .tx_clk        (tx_clk),
        .tx_edge_clk   (tx_edge_clk_bank3),
        .tx_edge_clk_bank2 (tx_edge_clk_bank2),
        .tx_edge_clk90 (tx_edge_clk90),
        .tx_reset      (tx_reset[1]),
        .serializer_reset (tx_io_reset),
        .dac_a_bits    (dac_a_bits),
        .dac_b_bits    (dac_b_bits),
        .dac_a_data_p  (dac_a_data_p),
        .dac_a_frame_p (dac_a_frame_p),
        .dac_a_clk_p   (dac_a_clk_p),
        .dac_b_data_p  (dac_b_data_p),
        .dac_b_frame_p (dac_b_frame_p),
        .dac_b_clk_p   (dac_b_clk_p)
    );

endmodule
