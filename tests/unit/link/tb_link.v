// Link unit testbench: bit-level lanes, word alignment, deframer and slot FIFOs.
`timescale 1ps / 1ps

module tb_link;

    localparam RX_HALF    = 4069;    // 122.88 MHz
    localparam ENG_HALF   = 5425;    // 92.16 MHz
    localparam CFG_HALF   = 20000;   // 25 MHz
    localparam TX_HALF    = 4069;
    localparam MAX_WORDS  = 65536;
    localparam MAX_SLOTS  = 65536;
    localparam TAIL_CYCLES = 300;    // eng cycles after the stimulus

    // STIMULUS
    reg [35:0]  words   [0:MAX_WORDS-1];
    reg [15:0]  control [0:MAX_SLOTS-1];
    reg [543:0] configs [0:15];

    integer slots;
    integer frame_length_setting;
    integer host_timed_setting;
    integer restart_setting;
    integer acknowledge_delay;   // cfg cycles from the request to the acknowledge
    integer handover_cycles;     // cfg cycles of the handover level from the request
    integer notice_delay;        // tx cycles from the synchronized notice to its acknowledge
    integer phase;
    integer log_file;
    integer slot_index;
    integer edges;               // rx edges that took a link word
    integer bit_position;

    // CLOCKS AND RESETS
    reg rx_clk    = 1'b0;
    reg eng_clk   = 1'b0;
    reg cfg_clk   = 1'b0;
    reg tx_clk    = 1'b0;
    reg rx_reset        = 1'b1;
    reg rx_board_reset  = 1'b1;
    reg eng_reset       = 1'b1;

    always #ENG_HALF eng_clk = !eng_clk;
    always #CFG_HALF cfg_clk = !cfg_clk;
    initial begin
        #1234;
        forever #TX_HALF tx_clk = !tx_clk;
    end

    // DUT
    reg  [35:0]  group_bits = 36'd0;
    wire [35:0]  lane_bits;
    wire         align_word;
    wire         word_late;
    wire         divider_align;

    reg  [543:0] next_config = 544'd0;
    reg          next_valid  = 1'b0;
    reg  [543:0] committed_config = 544'd0;
    wire         commit_accepted;
    reg          commit_acknowledge = 1'b0;
    reg          commit_handover = 1'b0;
    reg          eng_restart = 1'b0;

    wire         fifo_flush;
    wire [7:0]   write_sample;
    wire [35:0]  sample_entry;
    wire [7:0]   write_control;
    wire [35:0]  control_entry;
    wire         fifo_write_ready;
    wire         fifo_overflow;

    wire         framing;
    wire         heartbeat;
    wire         marker_request;
    reg          marker_acknowledge = 1'b0;
    reg          resync_request = 1'b0;
    wire         resync_acknowledge;
    wire         notice_request;
    wire [5:0]   notice_turn;
    reg          notice_acknowledge = 1'b0;
    wire         word_aligned;
    wire [31:0]  parity_errors, position_errors, framing_losses, commits, rate_errors,
                 commits_unarmed;

    wire [7:0]   fifo_read;
    wire [287:0] fifo_entry;
    wire [7:0]   fifo_empty;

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
        .next_config        (next_config),
        .next_valid         (next_valid),
        .committed_config   (committed_config),
        .host_timed         (host_timed_setting[0]),
        .frame_length       (frame_length_setting[20:0]),
        .commit_accepted    (commit_accepted),
        .commit_acknowledge (commit_acknowledge),
        .commit_handover    (commit_handover),
        .eng_restart        (eng_restart),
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

    // LANE BITS
    // Lane L carries bit 4L+3 of each word first. A divider slip takes every
    // later group two bits later.
    function [35:0] group_at;
        input integer position;
        integer lane, k, bit_index;
        begin
            group_at = 36'd0;
            for (lane = 0; lane < 9; lane = lane + 1)
                for (k = 0; k < 4; k = k + 1) begin
                    bit_index = position + k;
                    group_at[4*lane + 3 - k] = words[bit_index >> 2][4*lane + 3 - (bit_index & 3)];
                end
        end
    endfunction

    // CFG SIDE OF THE COMMIT HANDSHAKE
    // cfg takes the set at once, acknowledges after acknowledge_delay cycles
    // and holds its handover level for handover_cycles. The two are set apart
    // so that each of the two holds on the hunt is seen alone.
    reg [1:0] commit_seen = 2'd0;
    reg       commit_busy = 1'b0;
    integer   commit_age = 0;

    always @(posedge cfg_clk) begin
        commit_seen <= {commit_seen[0], commit_accepted};
        if (commit_seen[1] && !commit_acknowledge && !commit_busy) begin
            commit_busy      <= 1'b1;
            commit_age       <= 0;
            commit_handover  <= handover_cycles > 0;
            committed_config <= next_config;
            next_valid       <= 1'b0;
        end else if (commit_busy) begin
            commit_age <= commit_age + 1;
            if (commit_age + 1 >= handover_cycles)
                commit_handover <= 1'b0;
            if (commit_age >= acknowledge_delay && !commit_acknowledge)
                commit_acknowledge <= 1'b1;
            if (commit_acknowledge && !commit_handover && !commit_seen[1]) begin
                commit_acknowledge <= 1'b0;
                commit_busy        <= 1'b0;
            end
        end
    end

    // TX SIDE OF THE MARKER AND RESYNC HANDSHAKES
    reg [1:0] marker_seen = 2'd0;
    reg [1:0] resync_seen = 2'd0;

    always @(posedge tx_clk) begin
        marker_seen        <= {marker_seen[0], marker_request};
        marker_acknowledge <= marker_seen[1];
        resync_seen        <= {resync_seen[0], resync_acknowledge};
        if (resync_seen[1])
            resync_request <= 1'b0;
    end

    // TX SIDE OF THE COMMIT NOTICE
    // tx takes the turn on the synchronized rising request and acknowledges
    // notice_delay cycles later. Each step of the four phases is checked
    // here, and a broken one is logged as a violation.
    reg [1:0] notice_seen = 2'd0;
    integer   notice_wait = 0;

    always @(posedge tx_clk) begin
        notice_seen <= {notice_seen[0], notice_request};
        if (notice_seen[1] && !notice_acknowledge) begin
            if (notice_wait >= notice_delay)
                notice_acknowledge <= 1'b1;
            notice_wait = notice_wait + 1;
        end else if (!notice_seen[1]) begin
            notice_acknowledge <= 1'b0;
            notice_wait = 0;
        end
    end

    always @(posedge notice_request) begin
        if (notice_acknowledge)
            $fwrite(log_file, "V %0d notice raised with the acknowledge high\n", edges);
        if (rx_reset)
            $fwrite(log_file, "V %0d notice raised in an rx reset\n", edges);
    end

    reg notice_high = 1'b0;

    always @(notice_request) begin
        if (notice_request === 1'b0 && notice_high) begin
            if (!notice_acknowledge && !rx_reset)
                $fwrite(log_file, "V %0d notice dropped without its acknowledge\n", edges);
            else
                $fwrite(log_file, "n %0d %0d\n", edges, rx_reset);
        end
        notice_high = notice_request === 1'b1;
    end

    reg       notice_sampled = 1'b0;
    reg [5:0] notice_turn_sampled;

    always @(negedge rx_clk) begin
        if (notice_request && notice_sampled && notice_turn !== notice_turn_sampled)
            $fwrite(log_file, "V %0d notice turn changed with the request high\n", edges);
        notice_sampled      = notice_request;
        notice_turn_sampled = notice_turn;
    end

    always @(posedge rx_clk)
        if (rx_reset && notice_request)
            $fwrite(log_file, "V %0d notice high in an rx reset\n", edges);

    // ENG SIDE
    reg [15:0] random = 16'hACE1;
    reg        stall  = 1'b0;
    integer    slot;

    // Every empty FIFO is read in every cycle, eng reset included, and none of
    // these reads may take an entry.
    assign fifo_read = (~fifo_empty & {8{!stall}} & random[7:0]) | fifo_empty;

    always @(posedge eng_clk) begin
        random <= {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]};
        for (slot = 0; slot < 8; slot = slot + 1)
            if (fifo_read[slot] && !fifo_empty[slot])
                $fwrite(log_file, "P %0d %09h\n", slot, fifo_entry[36*slot +: 36]);
    end

    // EVENTS
    reg previous_marker  = 1'b0;
    reg previous_framing = 1'b0;
    reg previous_notice  = 1'b0;

    task log_edge;
        begin
            if (marker_request && !previous_marker)
                $fwrite(log_file, "A %0d\n", edges);
            if (notice_request && !previous_notice)
                $fwrite(log_file, "N %0d %0d\n", edges, notice_turn);
            if (framing != previous_framing)
                $fwrite(log_file, "%s %0d\n", framing ? "F" : "L", edges);
            if (align_word)
                $fwrite(log_file, "S %0d\n", edges);
            if (divider_align)
                $fwrite(log_file, "D %0d\n", edges);
            if ((^{framing, marker_request, commit_accepted, fifo_write_ready, write_sample,
                   write_control, fifo_empty, heartbeat, notice_request, notice_turn}) === 1'bx)
                $fwrite(log_file, "X %0d unknown control output\n", edges);
            previous_marker  = marker_request;
            previous_framing = framing;
            previous_notice  = notice_request;
        end
    endtask

    function [31:0] gray_to_binary;
        input [31:0] gray;
        integer bit_index;
        begin
            gray_to_binary[31] = gray[31];
            for (bit_index = 30; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index+1] ^ gray[bit_index];
        end
    endfunction

    // RUN
    reg [15:0] line;

    initial begin
        if (!$value$plusargs("slots=%d", slots) ||
            !$value$plusargs("frame_length=%d", frame_length_setting) ||
            !$value$plusargs("host_timed=%d", host_timed_setting) ||
            !$value$plusargs("restart=%d", restart_setting) ||
            !$value$plusargs("phase=%d", phase)) begin
            $display("FAIL missing plusargs");
            $finish_and_return(2);
        end
        if (!$value$plusargs("acknowledge_delay=%d", acknowledge_delay))
            acknowledge_delay = 0;
        if (!$value$plusargs("handover=%d", handover_cycles))
            handover_cycles = 0;
        if (!$value$plusargs("notice_delay=%d", notice_delay))
            notice_delay = 0;
        $readmemh("words.hex", words);
        $readmemh("control.hex", control);
        $readmemh("configs.hex", configs);
        log_file = $fopen("tb.log", "w");
        committed_config = configs[restart_setting];

        // Board reset over four rx cycles, released before the first word
        repeat (4) begin
            #RX_HALF rx_clk = 1'b1;
            #RX_HALF rx_clk = 1'b0;
        end
        @(negedge eng_clk) eng_reset = 1'b0;

        edges = 0;
        bit_position = phase;
        for (slot_index = 0; slot_index < slots; slot_index = slot_index + 1) begin
            line = control[slot_index];
            rx_reset       = line[1];
            rx_board_reset = 1'b0;
            stall          = line[5];
            if (line[7])
                eng_reset = 1'b1;
            else if (eng_reset && edges > 0)
                @(negedge eng_clk) eng_reset = 1'b0;
            if (line[2]) begin
                next_config = configs[line[11:8]];
                next_valid  = 1'b1;
            end
            if (line[3])
                resync_request = 1'b1;
            if (line[12])
                eng_restart = !eng_restart;
            if (line[4])
                $fwrite(log_file, "W %0d %0d\n", fifos.slot[0].write_pointer,
                        fifos.slot[0].read_pointer);
            group_bits = group_at(bit_position);
            #1;
            if (previous_framing && !framing) begin
                $fwrite(log_file, "R %0d\n", edges);
                previous_framing = framing;
            end

            if (line[6])
                group_bits = 36'd0;
            #(RX_HALF - 1);
            if (line[6]) begin
                rx_clk = 1'b1;
                #RX_HALF rx_clk = 1'b0;
            end else if (!line[0]) begin
                rx_clk = 1'b1;
                #1;
                edges = edges + 1;
                bit_position = bit_position + 4;
                log_edge;
                if (divider_align)
                    bit_position = bit_position + 2;
                #(RX_HALF - 1) rx_clk = 1'b0;
            end else begin
                #RX_HALF;
            end
        end

        // The link clock stops, eng drains the FIFOs
        stall = 1'b0;
        repeat (TAIL_CYCLES) @(posedge eng_clk);
        $fwrite(log_file, "E %0d\n", edges);
        $fwrite(log_file, "C %0d %0d %0d %0d %0d %0d\n",
                gray_to_binary(parity_errors), gray_to_binary(position_errors),
                gray_to_binary(framing_losses), gray_to_binary(commits),
                gray_to_binary(rate_errors), gray_to_binary(commits_unarmed));
        $fclose(log_file);
        $finish;
    end

endmodule
