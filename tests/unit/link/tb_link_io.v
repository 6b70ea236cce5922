// Link input testbench: serial lanes through the ECP5 cell models into link_io and the deframer.
`timescale 1ps / 1ps

module tb_link_io;

    localparam BIT_PS     = 2035;   // 491.52 Mb/s
    localparam ENG_HALF   = 5425;
    localparam MAX_WORDS  = 65536;
    localparam LANE_TAPS  = 7'd8;

    reg [35:0]  words   [0:MAX_WORDS-1];
    reg [543:0] configs [0:15];

    integer word_count;
    integer skew;
    integer frame_length_setting;
    integer log_file;
    integer edges = 0;
    integer bit_index;
    integer lane;

    // LINK PINS
    // Bits change a quarter clock period before each forwarded clock edge, so
    // both edges sample the middle of a bit. The stream starts `skew` bits
    // after an arbitrary bit of the divider phase.
    reg       link_clk  = 1'b0;
    reg [7:0] link_data = 8'd0;
    reg       link_frame = 1'b0;

    function lane_bit;
        input integer lane_number;
        input integer position;
        begin
            if (position < 0 || (position >> 2) >= word_count)
                lane_bit = 1'b0;
            else
                lane_bit = words[position >> 2][4*lane_number + 3 - (position & 3)];
        end
    endfunction

    // CLOCKING
    reg  eclk_stop      = 1'b1;
    reg  divider_reset  = 1'b1;
    reg  rx_reset       = 1'b1;
    reg  rx_board_reset = 1'b1;
    reg  eng_clk        = 1'b0;
    reg  eng_reset      = 1'b1;
    reg  cfg_clk        = 1'b0;
    wire rx_edge_clk;
    wire rx_clk;
    wire divider_align;

    always #ENG_HALF eng_clk = !eng_clk;
    always #20000 cfg_clk = !cfg_clk;

    ECLKSYNCB edge_sync (
        .ECLKI (link_clk),
        .STOP  (eclk_stop),
        .ECLKO (rx_edge_clk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) divider (
        .CLKI    (rx_edge_clk),
        .RST     (divider_reset),
        .ALIGNWD (divider_align),
        .CDIVX   (rx_clk)
    );

    // DUT
    wire [35:0]  group_bits;
    wire [35:0]  lane_bits;
    wire         align_word;
    wire         word_late;
    wire         delay_busy;
    wire         fifo_flush, fifo_write_ready, fifo_overflow;
    wire [7:0]   write_sample, write_control;
    wire [35:0]  sample_entry, control_entry;
    wire         framing, heartbeat, marker_request, resync_acknowledge, word_aligned;
    wire         commit_accepted;
    wire         notice_request;
    wire [5:0]   notice_turn;
    wire [31:0]  parity_errors, position_errors, framing_losses, commits, rate_errors,
                 commits_unarmed;
    wire [7:0]   fifo_read;
    wire [287:0] fifo_entry;
    wire [7:0]   fifo_empty;
    reg          marker_acknowledge = 1'b0;
    reg          lane_delay_load = 1'b0;

    link_io io (
        .rx_edge_clk     (rx_edge_clk),
        .rx_clk          (rx_clk),
        .rx_reset        (rx_reset),
        .io_reset        (divider_reset),
        .link_data       (link_data),
        .link_frame      (link_frame),
        .lane_delay      ({9{LANE_TAPS}}),
        .lane_delay_load (lane_delay_load),
        .group_bits      (group_bits),
        .delay_busy      (delay_busy)
    );

    link_bit_align bit_align (
        .rx_clk        (rx_clk),
        .rx_reset      (rx_reset),
        .group_bits    (group_bits),
        .lane_slip     (24'd0),
        .align_word    (align_word),
        .lane_bits     (lane_bits),
        .word_late     (word_late),
        .divider_align (divider_align)
    );

    link_deframer deframer (
        .rx_clk             (rx_clk),
        .rx_reset           (rx_reset),
        .rx_board_reset     (rx_board_reset),
        .rx_counter_reset   (rx_board_reset),
        .lane_bits          (lane_bits),
        .align_word         (align_word),
        .next_config        (544'd0),
        .next_valid         (1'b0),
        .committed_config   (configs[0]),
        .host_timed         (1'b0),
        .frame_length       (frame_length_setting[20:0]),
        .commit_accepted    (commit_accepted),
        .commit_acknowledge (1'b0),
        .commit_handover    (1'b0),
        .eng_restart        (1'b0),
        .training           (1'b0),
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
        .resync_request     (1'b0),
        .resync_acknowledge (resync_acknowledge),
        .notice_request     (notice_request),
        .notice_turn        (notice_turn),
        .notice_acknowledge (1'b0),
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
        .rx_reset       (rx_reset),
        .rx_board_reset (rx_board_reset),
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

    always @(posedge cfg_clk)
        marker_acknowledge <= marker_request;

    assign fifo_read = 8'hFF;

    integer slot;

    always @(posedge eng_clk)
        for (slot = 0; slot < 8; slot = slot + 1)
            if (!fifo_empty[slot])
                $fwrite(log_file, "P %0d %09h\n", slot, fifo_entry[36*slot +: 36]);

    // EVENTS
    reg previous_marker  = 1'b0;
    reg previous_framing = 1'b0;

    always @(posedge rx_clk) begin
        #1;
        edges = edges + 1;
        if (marker_request && !previous_marker)
            $fwrite(log_file, "A %0d\n", edges);
        if (notice_request)
            $fwrite(log_file, "N %0d %0d\n", edges, notice_turn);
        if (framing != previous_framing)
            $fwrite(log_file, "%s %0d\n", framing ? "F" : "L", edges);
        if (align_word)
            $fwrite(log_file, "S %0d\n", edges);
        if (divider_align)
            $fwrite(log_file, "D %0d\n", edges);
        previous_marker  = marker_request;
        previous_framing = framing;
    end

    function [31:0] gray_to_binary;
        input [31:0] gray;
        integer k;
        begin
            gray_to_binary[31] = gray[31];
            for (k = 30; k >= 0; k = k - 1)
                gray_to_binary[k] = gray_to_binary[k+1] ^ gray[k];
        end
    endfunction

    // RUN
    initial begin
        if (!$value$plusargs("words=%d", word_count) ||
            !$value$plusargs("skew=%d", skew) ||
            !$value$plusargs("frame_length=%d", frame_length_setting)) begin
            $display("FAIL missing plusargs");
            $finish_and_return(2);
        end
        $readmemh("words.hex", words);
        $readmemh("configs.hex", configs);
        log_file = $fopen("tb.log", "w");

        // Start-up: the edge clock is stopped while the divider and the
        // IDDRX2F cells leave reset, then runs
        fork
            begin
                #(20 * BIT_PS) divider_reset = 1'b0;
                #(4 * BIT_PS) eclk_stop = 1'b0;
                @(negedge rx_clk);
                @(negedge rx_clk);
                rx_reset       = 1'b0;
                rx_board_reset = 1'b0;
                @(negedge eng_clk) eng_reset = 1'b0;
            end
            begin
                for (bit_index = -32 - skew; bit_index < 4 * word_count; bit_index = bit_index + 1) begin
                    for (lane = 0; lane < 8; lane = lane + 1)
                        link_data[lane] = lane_bit(lane, bit_index);
                    link_frame = lane_bit(8, bit_index);
                    #(BIT_PS / 2) link_clk = !link_clk;
                    #(BIT_PS - BIT_PS / 2);
                end
            end
        join

        repeat (300) @(posedge eng_clk);
        $fwrite(log_file, "E %0d\n", edges);
        $fwrite(log_file, "C %0d %0d %0d %0d %0d %0d\n",
                gray_to_binary(parity_errors), gray_to_binary(position_errors),
                gray_to_binary(framing_losses), gray_to_binary(commits),
                gray_to_binary(rate_errors), gray_to_binary(commits_unarmed));
        $fclose(log_file);
        $finish;
    end

endmodule
