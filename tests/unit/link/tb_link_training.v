// Link receiver in lane training: checkers, lane slips and training mode, checked by training_cases.py.
`timescale 1ps / 1ps

// Word that the deframer takes from the bit alignment
`define FORMED_WORD(receiver) receiver.deframer.lane_bits

module tb_link_training;

    localparam RX_HALF    = 4069;    // 122.88 MHz
    localparam ENG_HALF   = 5425;    // 92.16 MHz
    localparam TX_HALF    = 4069;
    localparam MAX_CYCLES = 32768;
    localparam MAX_BITS   = 4 * MAX_CYCLES + 64;

    // STIMULUS
    // streams holds one bit of every lane per bit time, the lanes of the
    // receiver under test in bits 8:0 and those of the undelayed receiver in
    // bits 17:9. control holds one line per rx cycle.
    reg [17:0] streams [0:MAX_BITS-1];
    reg [31:0] control [0:MAX_CYCLES-1];

    integer cycles;
    integer phase;
    integer frame_length_setting;
    integer log_file;
    integer cycle;
    integer position_test;
    integer position_undelayed;

    // CLOCKS
    reg rx_clk  = 1'b0;
    reg eng_clk = 1'b0;
    reg tx_clk  = 1'b0;

    always #ENG_HALF eng_clk = !eng_clk;
    initial begin
        #1234;
        forever #TX_HALF tx_clk = !tx_clk;
    end

    // CONTROL LINE
    reg         training       = 1'b0;
    reg         delay_busy     = 1'b1;
    reg         rx_reset       = 1'b1;
    reg         rx_board_reset = 1'b1;
    reg         eng_reset      = 1'b1;
    reg         stall          = 1'b0;
    reg  [23:0] lane_slip      = 24'd0;

    // Every slot on at 10 MHz, so that each word of a turn goes to its own FIFO
    reg  [543:0] all_slots;
    integer      slot;

    initial begin
        all_slots = 544'd0;
        for (slot = 0; slot < 8; slot = slot + 1)
            all_slots[68*slot +: 3] = 3'b011;
    end

    // RECEIVERS
    reg  [35:0]  group_test       = 36'd0;
    reg  [35:0]  group_undelayed  = 36'd0;
    wire [1:0]   divider_align;
    wire [1:0]   checking;
    wire [44:0]  self_errors      [0:1];
    wire [39:0]  cross_errors     [0:1];
    wire [1:0]   framing;
    wire [1:0]   word_aligned;
    wire [1:0]   heartbeat;
    wire [1:0]   marker_request;
    reg  [1:0]   marker_acknowledge = 2'b00;
    wire [1:0]   resync_acknowledge;
    wire [1:0]   notice_request;
    wire [5:0]   notice_turn      [0:1];
    wire [1:0]   commit_accepted;
    wire [31:0]  parity_errors    [0:1];
    wire [31:0]  position_errors  [0:1];
    wire [31:0]  framing_losses   [0:1];
    wire [31:0]  commits          [0:1];
    wire [31:0]  rate_errors      [0:1];
    wire [31:0]  commits_unarmed  [0:1];
    wire [7:0]   fifo_read        [0:1];
    wire [287:0] fifo_entry       [0:1];
    wire [7:0]   fifo_empty       [0:1];

    link_receiver test (
        .rx_clk             (rx_clk),
        .rx_reset           (rx_reset),
        .rx_board_reset     (rx_board_reset),
        .rx_counter_reset   (rx_board_reset),
        .eng_clk            (eng_clk),
        .eng_reset          (eng_reset),
        .group_bits         (group_test),
        .divider_align      (divider_align[0]),
        .lane_slip          (lane_slip),
        .training           (training),
        .delay_busy         (delay_busy),
        .checking           (checking[0]),
        .self_errors        (self_errors[0]),
        .cross_errors       (cross_errors[0]),
        .next_config        (544'd0),
        .next_valid         (1'b0),
        .committed_config   (all_slots),
        .host_timed         (1'b0),
        .frame_length       (frame_length_setting[20:0]),
        .commit_accepted    (commit_accepted[0]),
        .commit_acknowledge (1'b0),
        .commit_handover    (1'b0),
        .eng_restart        (1'b0),
        .framing            (framing[0]),
        .heartbeat          (heartbeat[0]),
        .marker_request     (marker_request[0]),
        .marker_acknowledge (marker_acknowledge[0]),
        .resync_request     (1'b0),
        .resync_acknowledge (resync_acknowledge[0]),
        .notice_request     (notice_request[0]),
        .notice_turn        (notice_turn[0]),
        .notice_acknowledge (notice_request[0]),
        .word_aligned       (word_aligned[0]),
        .parity_errors      (parity_errors[0]),
        .position_errors    (position_errors[0]),
        .framing_losses     (framing_losses[0]),
        .commits            (commits[0]),
        .rate_errors        (rate_errors[0]),
        .commits_unarmed    (commits_unarmed[0]),
        .fifo_read          (fifo_read[0]),
        .fifo_entry         (fifo_entry[0]),
        .fifo_empty         (fifo_empty[0])
    );

    // The undelayed receiver runs with every slip at zero.
    link_receiver undelayed (
        .rx_clk             (rx_clk),
        .rx_reset           (rx_reset),
        .rx_board_reset     (rx_board_reset),
        .rx_counter_reset   (rx_board_reset),
        .eng_clk            (eng_clk),
        .eng_reset          (eng_reset),
        .group_bits         (group_undelayed),
        .divider_align      (divider_align[1]),
        .lane_slip          (24'd0),
        .training           (training),
        .delay_busy         (delay_busy),
        .checking           (checking[1]),
        .self_errors        (self_errors[1]),
        .cross_errors       (cross_errors[1]),
        .next_config        (544'd0),
        .next_valid         (1'b0),
        .committed_config   (all_slots),
        .host_timed         (1'b0),
        .frame_length       (frame_length_setting[20:0]),
        .commit_accepted    (commit_accepted[1]),
        .commit_acknowledge (1'b0),
        .commit_handover    (1'b0),
        .eng_restart        (1'b0),
        .framing            (framing[1]),
        .heartbeat          (heartbeat[1]),
        .marker_request     (marker_request[1]),
        .marker_acknowledge (marker_acknowledge[1]),
        .resync_request     (1'b0),
        .resync_acknowledge (resync_acknowledge[1]),
        .notice_request     (notice_request[1]),
        .notice_turn        (notice_turn[1]),
        .notice_acknowledge (notice_request[1]),
        .word_aligned       (word_aligned[1]),
        .parity_errors      (parity_errors[1]),
        .position_errors    (position_errors[1]),
        .framing_losses     (framing_losses[1]),
        .commits            (commits[1]),
        .rate_errors        (rate_errors[1]),
        .commits_unarmed    (commits_unarmed[1]),
        .fifo_read          (fifo_read[1]),
        .fifo_entry         (fifo_entry[1]),
        .fifo_empty         (fifo_empty[1])
    );

    // TX SIDE OF THE MARKER HANDSHAKES
    reg [1:0] marker_seen [0:1];

    initial begin
        marker_seen[0] = 2'b00;
        marker_seen[1] = 2'b00;
    end

    always @(posedge tx_clk) begin
        marker_seen[0]     <= {marker_seen[0][0], marker_request[0]};
        marker_seen[1]     <= {marker_seen[1][0], marker_request[1]};
        marker_acknowledge <= {marker_seen[1][1], marker_seen[0][1]};
    end

    // ENG SIDE
    // The receiver under test is read while stall is clear, the undelayed one
    // always. Every entry taken is logged with the rx cycle.
    assign fifo_read[0] = stall ? 8'h00 : ~fifo_empty[0];
    assign fifo_read[1] = ~fifo_empty[1];

    always @(posedge eng_clk)
        for (slot = 0; slot < 8; slot = slot + 1) begin
            if (fifo_read[0][slot] && !fifo_empty[0][slot])
                $fwrite(log_file, "p %0d %0d %09h\n", cycle, slot, fifo_entry[0][36*slot +: 36]);
            if (fifo_read[1][slot] && !fifo_empty[1][slot])
                $fwrite(log_file, "q %0d %0d %09h\n", cycle, slot, fifo_entry[1][36*slot +: 36]);
        end

    // GROUPS
    // Lane L takes bit 4L+3 first in time. A divider slip takes every later
    // group two bits later.
    function [35:0] group_at;
        input integer position;
        input integer side;
        integer lane, k;
        reg [17:0] bits;
        begin
            group_at = 36'd0;
            for (k = 0; k < 4; k = k + 1) begin
                bits = (position + k >= 0 && position + k < MAX_BITS) ? streams[position + k] : 18'd0;
                for (lane = 0; lane < 9; lane = lane + 1)
                    group_at[4*lane + 3 - k] = bits[9*side + lane];
            end
        end
    endfunction

    // RUN
    reg [31:0] line;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) ||
            !$value$plusargs("phase=%d", phase) ||
            !$value$plusargs("frame_length=%d", frame_length_setting)) begin
            $display("FAIL missing plusargs");
            $finish_and_return(2);
        end
        if (cycles > MAX_CYCLES) begin
            $display("FAIL %0d cycles, at most %0d", cycles, MAX_CYCLES);
            $finish_and_return(2);
        end
        $readmemh("streams.hex", streams);
        $readmemh("control.hex", control);
        log_file = $fopen("tb.log", "w");

        position_test      = phase;
        position_undelayed = phase;
        #(2 * RX_HALF);
        @(negedge eng_clk) eng_reset = 1'b0;

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            line           = control[cycle];
            training       = line[0];
            delay_busy     = line[1];
            rx_reset       = line[2];
            rx_board_reset = line[3];
            stall          = line[4];
            lane_slip      = line[31:8];
            group_test      = group_at(position_test, 0);
            group_undelayed = group_at(position_undelayed, 1);
            #(RX_HALF);
            rx_clk = 1'b1;
            #1;
            $fwrite(log_file, "c %0d %0d %0d %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                    cycle, position_test, position_undelayed, line, group_test, group_undelayed,
                    self_errors[0], cross_errors[0],
                    {commit_accepted[0], marker_request[1], divider_align[1], marker_request[0],
                     divider_align[0], word_aligned[0], framing[0], checking[0]},
                    framing_losses[0], parity_errors[0], position_errors[0], commits_unarmed[0],
                    `FORMED_WORD(test), `FORMED_WORD(undelayed), framing_losses[1]);
            position_test      = position_test + 4 + (divider_align[0] === 1'b1 ? 2 : 0);
            position_undelayed = position_undelayed + 4 + (divider_align[1] === 1'b1 ? 2 : 0);
            #(RX_HALF - 1) rx_clk = 1'b0;
        end

        // eng drains the FIFOs
        repeat (200) @(posedge eng_clk);
        $fwrite(log_file, "E %0d\n", cycles);
        $fclose(log_file);
        $finish;
    end

endmodule
