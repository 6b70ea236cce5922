// Link receiver: word alignment, lane slips, training checkers, deframer and slot FIFOs.
module link_receiver #(
    parameter RESET_COPIES = 1      // 2: the deframer and the FIFOs take a copy each
) (
    input  wire            rx_clk,
    input  wire [RESET_COPIES-1:0] rx_reset,
    input  wire [RESET_COPIES-1:0] rx_board_reset,
    input  wire            rx_counter_reset,     // copy of the board reset for the deframer's counts
    input  wire            eng_clk,
    input  wire            eng_reset,

    // LINK
    input  wire [35:0]     group_bits,           // IDDRX2F outputs, bit 4L+3 first in time
    output wire            divider_align,        // to ALIGNWD of the rx CLKDIVF
    input  wire            delay_busy,

    // TRAINING
    input  wire [23:0]     lane_slip,            // three bits per data lane
    input  wire            training,             // rx copy, on the board reset
    output wire            checking,
    output wire [44:0]     self_errors,          // Gray coded, five bits per lane, frame lane last
    output wire [39:0]     cross_errors,         // Gray coded, five bits per data lane

    // CONFIGURATION
    input  wire [543:0]    next_config,
    input  wire            next_valid,
    input  wire [543:0]    committed_config,
    input  wire            host_timed,
    input  wire [20:0]     frame_length,
    output wire            commit_accepted,
    input  wire            commit_acknowledge,
    input  wire            commit_handover,      // cfg level
    input  wire            eng_restart,          // cfg toggle, held in an rx register

    // TX
    output wire            framing,
    output wire            heartbeat,
    output wire            marker_request,
    input  wire            marker_acknowledge,
    input  wire            resync_request,
    output wire            resync_acknowledge,
    output wire            notice_request,       // commit notice, four-phase
    output wire [5:0]      notice_turn,          // Tc[5:0]
    input  wire            notice_acknowledge,

    // STATUS
    output wire            word_aligned,
    output wire [31:0]     parity_errors,
    output wire [31:0]     position_errors,
    output wire [31:0]     framing_losses,
    output wire [31:0]     commits,
    output wire [31:0]     rate_errors,
    output wire [31:0]     commits_unarmed,

    // ENG
    input  wire [7:0]      fifo_read,
    output wire [287:0]    fifo_entry,
    output wire [7:0]      fifo_empty
);

    // WORD ALIGNMENT AND SLIPS
    wire [35:0] lane_bits;
    wire        word_late;
    wire        align_word;

    link_bit_align bit_align (
        .rx_clk        (rx_clk),
        .rx_reset      (rx_reset[0]),
        .group_bits    (group_bits),
        .lane_slip     (lane_slip),
        .align_word    (align_word),
        .lane_bits     (lane_bits),
        .word_late     (word_late),
        .divider_align (divider_align)
    );

    // TRAINING
    // The local copy runs on the board reset like its transfer register, so
    // it holds through an rx reset.
    reg training_seen;

    always @(posedge rx_clk or posedge rx_board_reset[0])
        if (rx_board_reset[0])
            training_seen <= 1'b0;
        else
            training_seen <= training;

    link_lane_check lane_check (
        .rx_clk         (rx_clk),
        .rx_reset       (rx_reset[0]),
        .rx_board_reset (rx_board_reset[0]),
        .group_bits     (group_bits),
        .lane_bits      (lane_bits),
        .word_late      (word_late),
        .training       (training),
        .delay_busy     (delay_busy),
        .checking       (checking),
        .self_errors    (self_errors),
        .cross_errors   (cross_errors)
    );

    // DEFRAMER AND SLOT FIFOS
    wire        fifo_flush;
    wire [7:0]  write_sample;
    wire [35:0] sample_entry;
    wire [7:0]  write_control;
    wire [35:0] control_entry;
    wire        fifo_write_ready;
    wire        fifo_overflow;

    link_deframer deframer (
        .rx_clk             (rx_clk),
        .rx_reset           (rx_reset[0]),
        .rx_board_reset     (rx_board_reset[0]),
        .rx_counter_reset   (rx_counter_reset),
        .lane_bits          (lane_bits),
        .align_word         (align_word),
        .next_config        (next_config),
        .next_valid         (next_valid),
        .committed_config   (committed_config),
        .host_timed         (host_timed),
        .frame_length       (frame_length),
        .commit_accepted    (commit_accepted),
        .commit_acknowledge (commit_acknowledge),
        .commit_handover    (commit_handover),
        .eng_restart        (eng_restart),
        .training           (training_seen),
        .fifo_flush         (fifo_flush),
        .write_sample       (write_sample),
        .sample_entry       (sample_entry),
        .write_control      (write_control),
        .control_entry      (control_entry),
        .fifo_write_ready   (fifo_write_ready),
        .fifo_overflow      (fifo_overflow),
        .framing            (framing),
        .heartbeat          (heartbeat),
        .marker_request     (marker_request),
        .marker_acknowledge (marker_acknowledge),
        .resync_request     (resync_request),
        .resync_acknowledge (resync_acknowledge),
        .notice_request     (notice_request),
        .notice_turn        (notice_turn),
        .notice_acknowledge (notice_acknowledge),
        .word_aligned       (word_aligned),
        .parity_errors      (parity_errors),
        .position_errors    (position_errors),
        .framing_losses     (framing_losses),
        .commits            (commits),
        .rate_errors        (rate_errors),
        .commits_unarmed    (commits_unarmed)
    );

    slot_fifo fifos (
        .rx_clk         (rx_clk),
        .rx_reset       (rx_reset[RESET_COPIES-1]),
        .rx_board_reset (rx_board_reset[RESET_COPIES-1]),
        .flush          (fifo_flush),
        .write_sample   (write_sample),
        .sample_entry   (sample_entry),
        .write_control  (write_control),
        .control_entry  (control_entry),
        .write_ready    (fifo_write_ready),
        .overflow       (fifo_overflow),
        .eng_clk        (eng_clk),
        .eng_reset      (eng_reset),
        .fifo_read      (fifo_read),
        .fifo_entry     (fifo_entry),
        .fifo_empty     (fifo_empty)
    );

endmodule
