// Testbench of the power meter and over-power protection of the output path.
`timescale 1ns / 1ps
module power_tb;

    // CLOCKS
    // tx at 8 ns, rx near it, cfg near 40 ns with its own start phase, so
    // that its edges drift against tx
    reg  tx_clk  = 1'b0;
    reg  rx_clk  = 1'b0;
    reg  cfg_clk = 1'b0;
    real rx_half, cfg_half, cfg_start;

    always #4 tx_clk = ~tx_clk;

    initial begin
        if (!$value$plusargs("rx_half=%f", rx_half))
            rx_half = 4.01;
        #(rx_half * 0.37);
        forever #(rx_half) rx_clk = ~rx_clk;
    end

    initial begin
        if (!$value$plusargs("cfg_half=%f", cfg_half))
            cfg_half = 20.0;
        if (!$value$plusargs("cfg_start=%f", cfg_start))
            cfg_start = 1.3;
        #(cfg_start);
        forever #(cfg_half) cfg_clk = ~cfg_clk;
    end

    // STIMULUS FILES
    localparam MAX_INDICES  = 8192;
    localparam MAX_EVENTS   = 256;
    localparam MAX_PLAYBACK = 8192;
    localparam CONFIG_BITS  = 3 + 560 + 10 + 544;

    reg [287:0] buffer_memory [0:MAX_INDICES-1];
    reg [CONFIG_BITS-1:0] configs [0:15];
    reg [31:0]  playback_words_a [0:MAX_PLAYBACK-1];
    reg [31:0]  playback_words_b [0:MAX_PLAYBACK-1];
    integer     event_cycle [0:MAX_EVENTS-1];
    integer     event_kind  [0:MAX_EVENTS-1];
    reg [31:0]  event_value [0:MAX_EVENTS-1];
    integer     event_count, indices, cycles, playback_count, reacquire_delay, dac_until, dac_from;
    integer     events_file, log_file, status;

    localparam EVENT_RESET_ON        = 0;
    localparam EVENT_RESET_OFF       = 1;
    localparam EVENT_MARKER          = 2;
    localparam EVENT_FRAMING         = 3;
    localparam EVENT_HEARTBEAT       = 4;
    localparam EVENT_BOARD_ON        = 10;
    localparam EVENT_BOARD_OFF       = 11;
    localparam EVENT_POWER_WINDOW    = 20;
    localparam EVENT_OVERPOWER_WINDOW = 21;
    localparam EVENT_OVERPOWER_LEVEL = 22;
    localparam EVENT_OVERPOWER_COUNT = 23;
    localparam EVENT_CLEAR           = 24;
    localparam EVENT_PLAYBACK        = 25;
    localparam EVENT_LENGTH_A        = 26;
    localparam EVENT_LENGTH_B        = 27;
    localparam EVENT_AUTO_CLEAR      = 30;   // clear this many tx cycles after each trip, 0 never
    localparam EVENT_RESET_AFTER     = 31;   // tx reset {hold, delay} after the next request

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            $display("FAIL: +cycles is required");
            $finish;
        end
        if (!$value$plusargs("indices=%d", indices))
            indices = 0;
        if (!$value$plusargs("playback=%d", playback_count))
            playback_count = 0;
        if (!$value$plusargs("reacquire=%d", reacquire_delay))
            reacquire_delay = 120;
        if (!$value$plusargs("dac_until=%d", dac_until))
            dac_until = -1;
        if (!$value$plusargs("dac_from=%d", dac_from))
            dac_from = -1;
        if (indices > 0) begin
            $readmemh("buffer.hex", buffer_memory, 0, indices - 1);
            $readmemh("configs.hex", configs);
            committed_config = configs[0];
        end
        if (playback_count > 0) begin
            $readmemh("playback_a.hex", playback_words_a, 0, playback_count - 1);
            $readmemh("playback_b.hex", playback_words_b, 0, playback_count - 1);
        end

        events_file = $fopen("events.txt", "r");
        if (events_file == 0) begin
            $display("FAIL: no events.txt");
            $finish;
        end
        event_count = 0;
        status = $fscanf(events_file, "%d %d %h\n", event_cycle[0], event_kind[0], event_value[0]);
        while (status == 3 && event_count < MAX_EVENTS) begin
            event_count = event_count + 1;
            status = $fscanf(events_file, "%d %d %h\n", event_cycle[event_count],
                             event_kind[event_count], event_value[event_count]);
        end
        $fclose(events_file);
        log_file = $fopen("log.txt", "w");
    end

    // DEVICE UNDER TEST
    // The resets rise just after time 0, so that every asynchronous reset
    // sees an edge in either simulator
    reg          tx_reset = 1'b0;
    reg          tx_board_reset = 1'b0;
    reg          cfg_reset = 1'b0;

    initial begin
        #0.5;
        tx_reset       = 1'b1;
        tx_board_reset = 1'b1;
        cfg_reset      = 1'b1;
    end
    reg          framing = 1'b0;
    reg          heartbeat = 1'b0;
    reg          marker_request = 1'b0;
    wire         marker_acknowledge;
    wire         resync_request;
    reg          resync_acknowledge = 1'b0;
    wire         buffer_read;
    wire [11:0]  buffer_index;
    reg  [287:0] entries_valid_cycle = 288'd0;
    reg  [CONFIG_BITS-1:0] committed_config = {CONFIG_BITS{1'b0}};
    wire         tx_applied;
    wire [39:0]  dac_a_bits, dac_b_bits;
    wire         mute;
    wire [1:0]   capture_busy;
    wire [31:0]  mutes_gray, missing_samples_gray, ram_read_data;
    wire         notice_acknowledge;

    reg  [1:0]   playback_enable = 2'b00;
    reg  [13:0]  playback_length_a = 14'd8192;
    reg  [13:0]  playback_length_b = 14'd8192;
    reg  [1:0]   ram_select = 2'd0;
    reg  [12:0]  ram_address = 13'd0;
    reg          ram_write = 1'b0;
    reg  [31:0]  ram_write_data = 32'd0;

    // cfg flops of the power settings and the trip, at their reset values
    reg  [4:0]   power_window = 5'd16;
    reg  [3:0]   overpower_window = 4'd8;
    reg  [31:0]  overpower_level = 32'hFFFFFFFF;
    reg  [3:0]   overpower_count = 4'd4;
    reg          overpower_trip = 1'b0;
    reg          overpower_acknowledge = 1'b0;
    wire         overpower_request;
    wire [1:0]   overpower_cause;
    wire [63:0]  overpower_record;
    wire         gate_closed;
    wire         power_snapshot_valid;
    wire [175:0] power_snapshot;

    tx_path dut (
        .tx_clk                   (tx_clk),
        .tx_reset                 (tx_reset),
        .framing                  (framing),
        .heartbeat                (heartbeat),
        .marker_request           (marker_request),
        .marker_acknowledge       (marker_acknowledge),
        .resync_request           (resync_request),
        .resync_acknowledge       (resync_acknowledge),
        .notice_request           (1'b0),
        .notice_turn              (6'd0),
        .notice_acknowledge       (notice_acknowledge),
        .buffer_read              (buffer_read),
        .buffer_index             (buffer_index),
        .group0_entries           (entries_valid_cycle[143:0]),
        .group1_entries           (entries_valid_cycle[287:144]),
        .tx_next_config           (committed_config[543:0]),
        .tx_next_valid            (1'b0),
        .tx_committed_config      (committed_config[543:0]),
        .tx_next_trim             (committed_config[553:544]),
        .tx_committed_trim        (committed_config[553:544]),
        .tx_next_ramp             (committed_config[1113:554]),
        .tx_committed_ramp        (committed_config[1113:554]),
        .tx_next_ramp_length      (committed_config[1116:1114]),
        .tx_committed_ramp_length (committed_config[1116:1114]),
        .tx_applied               (tx_applied),
        .dac_a_bits               (dac_a_bits),
        .dac_b_bits               (dac_b_bits),
        .mute                     (mute),
        .capture_busy             (capture_busy),
        .mutes_gray               (mutes_gray),
        .missing_samples_gray     (missing_samples_gray),
        .cfg_clk                  (cfg_clk),
        .cfg_reset                (cfg_reset),
        .playback_enable          (playback_enable),
        .playback_length_a        (playback_length_a),
        .playback_length_b        (playback_length_b),
        .capture_start            (2'b00),
        .ram_select               (ram_select),
        .ram_address              (ram_address),
        .ram_write                (ram_write),
        .ram_write_data           (ram_write_data),
        .ram_read_data            (ram_read_data),
        .tx_next_cfr              (100'd0),
        .tx_committed_cfr         (100'd0),
        .cfr_page_busy            (),
        .cfr_pulse_write          (1'b0),
        .cfr_pulse_address        (10'd0),
        .cfr_pulse_data           (32'd0),
        .cfr_counts_valid         (),
        .cfr_counts               (),
        .power_window             (power_window),
        .overpower_window         (overpower_window),
        .overpower_level          (overpower_level),
        .overpower_count          (overpower_count),
        .overpower_trip           (overpower_trip),
        .overpower_acknowledge    (overpower_acknowledge),
        .tx_board_reset           (tx_board_reset),
        .overpower_request        (overpower_request),
        .overpower_cause          (overpower_cause),
        .overpower_record         (overpower_record),
        .gate_closed              (gate_closed),
        .power_snapshot_valid     (power_snapshot_valid),
        .power_snapshot           (power_snapshot)
    );

    // PLAYBACK LOAD
    // One host write per cfg cycle before the timeline starts, while every
    // domain but cfg's RAM port is still in reset
    reg     loaded = 1'b0;
    integer load_word = 0;

    always @(posedge cfg_clk) begin
        if (!loaded) begin
            if (load_word < 2 * playback_count) begin
                ram_select     <= load_word < playback_count ? 2'd0 : 2'd1;
                ram_address    <= load_word % playback_count;
                ram_write_data <= load_word < playback_count ? playback_words_a[load_word]
                                : playback_words_b[load_word - playback_count];
                ram_write      <= 1'b1;
                load_word      <= load_word + 1;
            end else begin
                ram_write <= 1'b0;
                loaded    <= 1'b1;
            end
        end
    end

    // BUFFER READ SERVER
    // Entries of read index b come two cycles after the read, noise otherwise
    integer     read_count = 0;
    reg [287:0] entries_next = 288'd0;
    reg         read_pending = 1'b0;

    always @(posedge tx_clk) begin
        entries_valid_cycle <= read_pending ? entries_next
                             : {$random, $random, $random, $random, $random, $random, $random, $random, $random};
        read_pending <= buffer_read;
        if (buffer_read) begin
            entries_next <= read_count < indices ? buffer_memory[read_count] : 288'd0;
            read_count   <= read_count + 1;
        end
    end

    // TIMELINE
    integer cycle = 0;
    integer next_event = 0;
    reg     marker_go = 1'b0;
    reg     heartbeat_on = 1'b0;
    integer auto_clear = 0;
    integer clear_wait = -1;
    integer reset_delay = -1, reset_hold = 0, reset_wait = -1, reset_left = -1;
    reg     request_before = 1'b0;
    reg     trip_seen = 1'b0;

    // Register writes wait for the next cfg edge, as a write from the bus
    reg        write_power_window = 1'b0, write_overpower_window = 1'b0;
    reg        write_overpower_level = 1'b0, write_overpower_count = 1'b0;
    reg        write_clear = 1'b0, write_playback = 1'b0;
    reg        write_length_a = 1'b0, write_length_b = 1'b0;
    reg        board_on = 1'b0, board_off = 1'b0;
    reg [31:0] value_power_window, value_overpower_window, value_overpower_level;
    reg [31:0] value_overpower_count, value_playback, value_length_a, value_length_b;

    always @(posedge tx_clk) begin
        if (loaded)
            cycle <= cycle + 1;
        while (loaded && next_event < event_count && event_cycle[next_event] == cycle) begin
            case (event_kind[next_event])
                EVENT_RESET_ON:   tx_reset <= 1'b1;
                EVENT_RESET_OFF:  tx_reset <= 1'b0;
                EVENT_MARKER:     marker_go = 1'b1;
                EVENT_FRAMING:    framing <= event_value[next_event] != 0;
                EVENT_HEARTBEAT:  heartbeat_on <= event_value[next_event] != 0;
                EVENT_BOARD_ON: begin
                    tx_reset       <= 1'b1;
                    tx_board_reset <= 1'b1;
                    board_on = 1'b1;
                end
                EVENT_BOARD_OFF: begin
                    tx_reset       <= 1'b0;
                    tx_board_reset <= 1'b0;
                    board_off = 1'b1;
                end
                EVENT_POWER_WINDOW: begin
                    write_power_window = 1'b1;
                    value_power_window = event_value[next_event];
                end
                EVENT_OVERPOWER_WINDOW: begin
                    write_overpower_window = 1'b1;
                    value_overpower_window = event_value[next_event];
                end
                EVENT_OVERPOWER_LEVEL: begin
                    write_overpower_level = 1'b1;
                    value_overpower_level = event_value[next_event];
                end
                EVENT_OVERPOWER_COUNT: begin
                    write_overpower_count = 1'b1;
                    value_overpower_count = event_value[next_event];
                end
                EVENT_CLEAR:      write_clear = 1'b1;
                EVENT_PLAYBACK: begin
                    write_playback = 1'b1;
                    value_playback = event_value[next_event];
                end
                EVENT_LENGTH_A: begin
                    write_length_a = 1'b1;
                    value_length_a = event_value[next_event];
                end
                EVENT_LENGTH_B: begin
                    write_length_b = 1'b1;
                    value_length_b = event_value[next_event];
                end
                EVENT_AUTO_CLEAR: auto_clear = event_value[next_event];
                EVENT_RESET_AFTER: begin
                    reset_delay = event_value[next_event][15:0];
                    reset_hold  = event_value[next_event][31:16];
                end
                default: begin
                    $display("FAIL: unknown event kind %0d", event_kind[next_event]);
                    $finish;
                end
            endcase
            next_event = next_event + 1;
        end

        // Clears that follow each trip, and a tx reset that follows the
        // next rising request
        if (trip_seen) begin
            trip_seen = 1'b0;
            if (auto_clear > 0)
                clear_wait = auto_clear;
        end
        if (clear_wait == 0)
            write_clear = 1'b1;
        if (clear_wait >= 0)
            clear_wait = clear_wait - 1;

        if (overpower_request === 1'b1 && !request_before && reset_delay >= 0) begin
            reset_wait  = reset_delay;
            reset_delay = -1;
        end
        request_before = overpower_request === 1'b1;
        if (reset_wait == 0) begin
            tx_reset   <= 1'b1;
            reset_left = reset_hold;
        end
        if (reset_wait >= 0)
            reset_wait = reset_wait - 1;
        if (reset_left == 0)
            tx_reset <= 1'b0;
        if (reset_left >= 0)
            reset_left = reset_left - 1;

        if (cycle == cycles) begin
            $fwrite(log_file, "Y %0d\n", cycle);
            $fclose(log_file);
            $finish;
        end
    end

    // CFG SIDE
    // The trip flop takes a request seen through two cfg flops and latches
    // its cause, the acknowledge follows one cycle later and falls when the
    // request is seen low. A clear loses to a request seen in its cycle.
    reg [1:0] request_sync = 2'b00;
    reg [1:0] cause_first = 2'b00, cause_second = 2'b00;
    reg [1:0] gate_sync = 2'b00;
    reg       request_taken = 1'b0;
    reg [1:0] trip_cause = 2'b00;
    reg [63:0] record_first = 64'd0, record_second = 64'd0;

    always @(posedge cfg_clk) begin
        if (board_on) begin
            board_on = 1'b0;
            cfg_reset <= 1'b1;
        end else if (board_off) begin
            board_off = 1'b0;
            cfg_reset <= 1'b0;
        end
    end

    always @(posedge cfg_clk or posedge cfg_reset)
        if (cfg_reset) begin
            power_window          <= 5'd16;
            overpower_window      <= 4'd8;
            overpower_level       <= 32'hFFFFFFFF;
            overpower_count       <= 4'd4;
            overpower_trip        <= 1'b0;
            overpower_acknowledge <= 1'b0;
            request_sync          <= 2'b00;
            cause_first           <= 2'b00;
            cause_second          <= 2'b00;
            gate_sync             <= 2'b00;
            request_taken         <= 1'b0;
            trip_cause            <= 2'b00;
        end else begin
            request_sync <= {request_sync[0], overpower_request};
            cause_first  <= overpower_cause;
            cause_second <= cause_first;
            record_first  <= overpower_record;
            record_second <= record_first;
            gate_sync    <= {gate_sync[0], gate_closed};

            if (request_sync[1] && !request_taken) begin
                request_taken  <= 1'b1;
                overpower_trip <= 1'b1;
                trip_cause     <= cause_second;
                trip_seen      = 1'b1;
                $fwrite(log_file, "T %0d %0.3f 1 %0d %h\n", cycle, $realtime, cause_second, record_second);
            end
            if (write_clear) begin
                if (request_sync[1]) begin
                    $fwrite(log_file, "C %0d %0.3f 0\n", cycle, $realtime);
                end else begin
                    if (overpower_trip)
                        $fwrite(log_file, "T %0d %0.3f 0 0 0\n", cycle, $realtime);
                    overpower_trip <= 1'b0;
                    $fwrite(log_file, "C %0d %0.3f 1\n", cycle, $realtime);
                end
            end
            write_clear = 1'b0;

            if (request_taken && request_sync[1] && !overpower_acknowledge) begin
                overpower_acknowledge <= 1'b1;
                $fwrite(log_file, "K %0d %0.3f 1\n", cycle, $realtime);
            end else if (overpower_acknowledge && !request_sync[1]) begin
                overpower_acknowledge <= 1'b0;
                request_taken         <= 1'b0;
                $fwrite(log_file, "K %0d %0.3f 0\n", cycle, $realtime);
            end

            if (write_power_window) begin
                power_window <= value_power_window[4:0];
                $fwrite(log_file, "W %0d %0.3f 0 %h\n", cycle, $realtime, value_power_window);
            end
            if (write_overpower_window) begin
                overpower_window <= value_overpower_window[3:0];
                $fwrite(log_file, "W %0d %0.3f 1 %h\n", cycle, $realtime, value_overpower_window);
            end
            if (write_overpower_level) begin
                overpower_level <= value_overpower_level;
                $fwrite(log_file, "W %0d %0.3f 2 %h\n", cycle, $realtime, value_overpower_level);
            end
            if (write_overpower_count) begin
                overpower_count <= value_overpower_count[3:0];
                $fwrite(log_file, "W %0d %0.3f 3 %h\n", cycle, $realtime, value_overpower_count);
            end
            write_power_window     = 1'b0;
            write_overpower_window = 1'b0;
            write_overpower_level  = 1'b0;
            write_overpower_count  = 1'b0;
        end

    // Playback settings are cfg flops outside the power registers
    always @(posedge cfg_clk) begin
        if (write_playback)
            playback_enable <= value_playback[1:0];
        if (write_length_a)
            playback_length_a <= value_length_a[13:0];
        if (write_length_b)
            playback_length_b <= value_length_b[13:0];
        write_playback = 1'b0;
        write_length_a = 1'b0;
        write_length_b = 1'b0;
    end

    // Snapshots as cfg takes them
    always @(posedge cfg_clk)
        if (!cfg_reset && power_snapshot_valid === 1'b1)
            $fwrite(log_file, "P %0d %0.3f %h\n", cycle, $realtime, power_snapshot);
        else if (!cfg_reset && power_snapshot_valid !== 1'b0)
            $fwrite(log_file, "X %0d %0.3f snapshot_valid %b\n", cycle, $realtime, power_snapshot_valid);

    // RX SIDE
    // Heartbeat every 4 rx cycles, marker and resync four-phase handshakes,
    // framing dropped on a resync and acquired again after a delay
    reg [1:0] heartbeat_count = 2'd0;
    reg [1:0] acknowledge_sync = 2'b00;
    reg [1:0] resync_sync = 2'b00;
    reg       marker_busy = 1'b0;
    integer   reacquire_count = -1;

    always @(posedge rx_clk) begin
        heartbeat_count <= heartbeat_count + 2'd1;
        if (heartbeat_on && heartbeat_count == 2'd3)
            heartbeat <= ~heartbeat;

        acknowledge_sync <= {acknowledge_sync[0], marker_acknowledge};
        resync_sync      <= {resync_sync[0], resync_request};

        if (marker_go && !marker_busy && !acknowledge_sync[1]) begin
            marker_go      = 1'b0;
            marker_busy    <= 1'b1;
            marker_request <= 1'b1;
            read_count     <= 0;
            $fwrite(log_file, "R %0d\n", cycle);
        end else if (marker_busy && marker_request && acknowledge_sync[1]) begin
            marker_request <= 1'b0;
        end else if (marker_busy && !marker_request && !acknowledge_sync[1]) begin
            marker_busy <= 1'b0;
        end

        if (resync_sync[1] && !resync_acknowledge) begin
            resync_acknowledge <= 1'b1;
            framing            <= 1'b0;
            $fwrite(log_file, "S %0d\n", cycle);
        end else if (!resync_sync[1] && resync_acknowledge) begin
            resync_acknowledge <= 1'b0;
            if (reacquire_delay > 0 && indices > 0)
                reacquire_count <= reacquire_delay;
        end

        if (reacquire_count == 0) begin
            framing   <= 1'b1;
            marker_go = 1'b1;
        end
        if (reacquire_count >= 0)
            reacquire_count <= reacquire_count - 1;
    end

    // LOG
    // F marks the tx cycle whose falling edge first sees a marker request
    reg marker_seen = 1'b0;
    always @(negedge tx_clk)
        if (marker_request && !marker_seen) begin
            marker_seen = 1'b1;
            $fwrite(log_file, "F %0d\n", cycle);
        end else if (!marker_request) begin
            marker_seen = 1'b0;
        end

    // One D line per tx cycle: the formatter words, the tx flags
    // {tx_reset, mute, resync_request, gate_closed, cause, request} and the
    // tap words ahead of the gate
    reg [31:0] mutes_logged = 32'd0;
    always @(posedge tx_clk) begin
        #1;
        if (loaded && cycle == 1)
            $fwrite(log_file, "Z %0.3f\n", $realtime - 1.0);
        if (loaded) begin
            if (dut.control.anchor)
                $fwrite(log_file, "N %0d\n", cycle);
            // tx_power's flags of each cycle's tap sample: the last sample
            // of a meter window with its number, and the first of a take
            if (dut.power_meter.meter_end)
                $fwrite(log_file, "E %0d %0d\n", cycle, dut.power_meter.next_sequence);
            if (dut.power_meter.take)
                $fwrite(log_file, "G %0d %0d %0d\n", cycle, dut.power_meter.settings_take,
                        dut.power_meter.opening);
            // a settings word from cfg's handshake lands in this cycle
            if (dut.power_meter.settings_valid)
                $fwrite(log_file, "V %0d %h\n", cycle, dut.power_meter.settings);
            if (mutes_gray !== mutes_logged) begin
                mutes_logged = mutes_gray;
                $fwrite(log_file, "M %0d %h\n", cycle, mutes_gray);
            end
            // D lines of the cycles before dac_until and from dac_from only
            if (dac_until < 0 || cycle < dac_until || (dac_from >= 0 && cycle >= dac_from))
                $fwrite(log_file, "D %0d %h %h %b%b%b%b%b%b %h %h\n", cycle, dac_a_bits, dac_b_bits,
                        tx_reset, mute, resync_request, gate_closed, overpower_cause, overpower_request,
                        dut.tap_a, dut.tap_b);
        end
    end

endmodule
