// Testbench of the output path, driven by the files that run_tx_tests.py writes.
`timescale 1ns / 1ps
module tx_path_tb;

    // CLOCKS
    // tx at 8 ns, rx near it with its own period and start phase
    reg tx_clk  = 1'b0;
    reg rx_clk  = 1'b0;
    reg cfg_clk = 1'b0;
    real rx_half;

    always #4 tx_clk = ~tx_clk;
    always #20 cfg_clk = ~cfg_clk;

    initial begin
        if (!$value$plusargs("rx_half=%f", rx_half))
            rx_half = 4.01;
        #(rx_half * 0.37);
        forever #(rx_half) rx_clk = ~rx_clk;
    end

    // STIMULUS FILES
    localparam MAX_INDICES = 8192;
    localparam MAX_CONFIGS = 16;
    localparam MAX_EVENTS  = 64;

    reg [287:0] buffer_memory [0:MAX_INDICES-1];
    // {RAMP.LENGTH, ramp words, TRIM_B, TRIM_A, slots}
    localparam CONFIG_BITS = 3 + 560 + 10 + 544;
    reg [CONFIG_BITS-1:0] configs [0:MAX_CONFIGS-1];
    integer     event_cycle   [0:MAX_EVENTS-1];
    integer     event_kind    [0:MAX_EVENTS-1];
    integer     event_value   [0:MAX_EVENTS-1];
    integer     event_count;
    integer     index_event_acquisition [0:MAX_EVENTS-1];   // 0 in every acquisition
    integer     index_event_at [0:MAX_EVENTS-1];
    integer     index_event_config [0:MAX_EVENTS-1];        // -1 commits the offered set
    integer     index_event_count;
    integer     notice_acquisition [0:MAX_EVENTS-1];         // 0 in every acquisition
    integer     notice_at [0:MAX_EVENTS-1];
    integer     notice_value [0:MAX_EVENTS-1];
    integer     notice_count;
    integer     anchor_event_marker [0:MAX_EVENTS-1];        // 1 for the first marker
    integer     anchor_event_offset [0:MAX_EVENTS-1];        // tx cycles after the anchor
    integer     anchor_event_kind [0:MAX_EVENTS-1];
    integer     anchor_event_value [0:MAX_EVENTS-1];
    integer     anchor_event_count;
    integer     indices, cycles, miss_index, miss_slot, reacquire_delay;
    integer     events_file, log_file, status;

    localparam EVENT_RESET_ON   = 0;
    localparam EVENT_RESET_OFF  = 1;
    localparam EVENT_MARKER     = 2;
    localparam EVENT_FRAMING    = 3;
    localparam EVENT_HEARTBEAT  = 4;
    localparam EVENT_NEXT       = 5;
    localparam EVENT_COMMITTED  = 6;
    localparam EVENT_NOTICE     = 7;
    localparam EVENT_COMMIT     = 8;    // the commit's word: the set becomes committed, next_valid drops

    initial begin
        if (!$value$plusargs("indices=%d", indices) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("FAIL: +indices and +cycles are required");
            $finish_and_return(1);
        end
        if (!$value$plusargs("miss_index=%d", miss_index))
            miss_index = -1;
        if (!$value$plusargs("miss_slot=%d", miss_slot))
            miss_slot = 0;
        if (!$value$plusargs("reacquire=%d", reacquire_delay))
            reacquire_delay = 0;
        $readmemh("buffer.hex", buffer_memory, 0, indices - 1);
        $readmemh("configs.hex", configs);

        events_file = $fopen("events.txt", "r");
        if (events_file == 0) begin
            $display("FAIL: no events.txt");
            $finish_and_return(1);
        end
        event_count = 0;
        status = $fscanf(events_file, "%d %d %d\n", event_cycle[0], event_kind[0], event_value[0]);
        while (status == 3 && event_count < MAX_EVENTS) begin
            event_count = event_count + 1;
            status = $fscanf(events_file, "%d %d %d\n", event_cycle[event_count],
                             event_kind[event_count], event_value[event_count]);
        end
        $fclose(events_file);

        // Armed sets offered, and commits, when a read index is reached
        events_file = $fopen("index_events.txt", "r");
        index_event_count = 0;
        if (events_file != 0) begin
            status = $fscanf(events_file, "%d %d %d\n", index_event_acquisition[0],
                             index_event_at[0], index_event_config[0]);
            while (status == 3 && index_event_count < MAX_EVENTS) begin
                index_event_count = index_event_count + 1;
                status = $fscanf(events_file, "%d %d %d\n",
                                 index_event_acquisition[index_event_count],
                                 index_event_at[index_event_count],
                                 index_event_config[index_event_count]);
            end
            $fclose(events_file);
        end
        // Commit notices raised by rx when a read index is reached
        events_file = $fopen("notices.txt", "r");
        notice_count = 0;
        if (events_file != 0) begin
            status = $fscanf(events_file, "%d %d %d\n", notice_acquisition[0], notice_at[0],
                             notice_value[0]);
            while (status == 3 && notice_count < MAX_EVENTS) begin
                notice_count = notice_count + 1;
                status = $fscanf(events_file, "%d %d %d\n", notice_acquisition[notice_count],
                                 notice_at[notice_count], notice_value[notice_count]);
            end
            $fclose(events_file);
        end
        // Words aimed at a cycle of an anchor, as (marker, offset, kind, value)
        events_file = $fopen("anchor_events.txt", "r");
        anchor_event_count = 0;
        if (events_file != 0) begin
            status = $fscanf(events_file, "%d %d %d %d\n", anchor_event_marker[0], anchor_event_offset[0],
                             anchor_event_kind[0], anchor_event_value[0]);
            while (status == 4 && anchor_event_count < MAX_EVENTS) begin
                anchor_event_count = anchor_event_count + 1;
                status = $fscanf(events_file, "%d %d %d %d\n", anchor_event_marker[anchor_event_count],
                                 anchor_event_offset[anchor_event_count], anchor_event_kind[anchor_event_count],
                                 anchor_event_value[anchor_event_count]);
            end
            $fclose(events_file);
        end
        log_file = $fopen("log.txt", "w");
    end

    // DEVICE UNDER TEST
    reg          tx_reset = 1'b1;
    reg          framing = 1'b0;
    reg          heartbeat = 1'b0;
    reg          marker_request = 1'b0;
    wire         marker_acknowledge;
    wire         resync_request;
    reg          resync_acknowledge = 1'b0;
    wire         buffer_read;
    wire [11:0]  buffer_index;
    reg  [287:0] entries_valid_cycle;
    reg  [CONFIG_BITS-1:0] next_config = {CONFIG_BITS{1'b0}};
    reg          next_valid = 1'b0;
    reg  [CONFIG_BITS-1:0] committed_config = {CONFIG_BITS{1'b0}};
    reg          notice_request = 1'b0;
    reg  [5:0]   notice_turn = 6'd0;
    wire         notice_acknowledge;
    wire         tx_applied;
    wire [39:0]  dac_a_bits, dac_b_bits;
    wire         mute;
    wire [1:0]   capture_busy;
    wire [31:0]  mutes_gray, missing_samples_gray, ram_read_data;

    tx_path dut (
        .tx_clk               (tx_clk),
        .tx_reset             (tx_reset),
        .framing              (framing),
        .heartbeat            (heartbeat),
        .marker_request       (marker_request),
        .marker_acknowledge   (marker_acknowledge),
        .resync_request       (resync_request),
        .resync_acknowledge   (resync_acknowledge),
        .notice_request       (notice_request),
        .notice_turn          (notice_turn),
        .notice_acknowledge   (notice_acknowledge),
        .buffer_read          (buffer_read),
        .buffer_index         (buffer_index),
        .group0_entries       (entries_valid_cycle[143:0]),
        .group1_entries       (entries_valid_cycle[287:144]),
        .tx_next_config       (next_config[543:0]),
        .tx_next_valid        (next_valid),
        .tx_committed_config  (committed_config[543:0]),
        .tx_next_trim         (next_config[553:544]),
        .tx_committed_trim    (committed_config[553:544]),
        .tx_next_ramp         (next_config[1113:554]),
        .tx_committed_ramp    (committed_config[1113:554]),
        .tx_next_ramp_length  (next_config[1116:1114]),
        .tx_committed_ramp_length (committed_config[1116:1114]),
        .tx_applied           (tx_applied),
        .dac_a_bits           (dac_a_bits),
        .dac_b_bits           (dac_b_bits),
        .mute                 (mute),
        .capture_busy         (capture_busy),
        .mutes_gray           (mutes_gray),
        .missing_samples_gray (missing_samples_gray),
        .tx_board_reset       (tx_reset),
        .power_window         (5'd16),
        .overpower_window     (4'd8),
        .overpower_level      (32'hFFFFFFFF),
        .overpower_count      (4'd4),
        .overpower_trip       (1'b0),
        .overpower_acknowledge (1'b0),
        .overpower_request    (),
        .overpower_cause      (),
        .overpower_record     (),
        .gate_closed          (),
        .power_snapshot_valid (),
        .power_snapshot       (),
        .tx_next_cfr          (100'd0),
        .tx_committed_cfr     (100'd0),
        .cfr_page_busy        (),
        .cfr_pulse_write      (1'b0),
        .cfr_pulse_address    (10'd0),
        .cfr_pulse_data       (32'd0),
        .cfr_counts_valid     (),
        .cfr_counts           (),
        .cfg_clk              (cfg_clk),
        .cfg_reset            (tx_reset),
        .playback_enable      (2'b00),
        .playback_length_a    (14'd8192),
        .playback_length_b    (14'd8192),
        .capture_start        (2'b00),
        .ram_select           (2'd0),
        .ram_address          (13'd0),
        .ram_write            (1'b0),
        .ram_write_data       (32'd0),
        .ram_read_data        (ram_read_data)
    );

    // BUFFER READ SERVER
    // Entries of read index b come two cycles after the read, and other
    // cycles carry noise so that a wrong sampling cycle shows
    integer     read_count = 0;
    integer     acquisition = 0;
    integer     errors = 0;
    reg [287:0] entries_next;
    reg         read_pending = 1'b0;
    integer     offer;
    reg         notice_go = 1'b0;
    reg  [5:0]  notice_go_turn = 6'd0;

    always @(posedge tx_clk) begin
        entries_valid_cycle <= read_pending ? entries_next
                             : {$random, $random, $random, $random, $random, $random, $random, $random, $random};
        read_pending <= buffer_read;
        if (buffer_read) begin
            if (buffer_index !== read_count[11:0]) begin
                $display("FAIL: read of index %0d at buffer_index %0d", read_count, buffer_index);
                errors = errors + 1;
            end
            if (read_count < indices)
                entries_next <= buffer_memory[read_count];
            else
                entries_next <= 288'd0;
            if (acquisition == 1 && read_count == miss_index)
                entries_next[36*miss_slot + 32 +: 3] <= buffer_memory[read_count][36*miss_slot + 32 +: 3] ^ 3'd4;
            read_count <= read_count + 1;
            for (offer = 0; offer < notice_count; offer = offer + 1)
                if (notice_at[offer] == read_count
                    && (notice_acquisition[offer] == 0 || notice_acquisition[offer] == acquisition)) begin
                    notice_go      = 1'b1;
                    notice_go_turn = notice_value[offer][5:0];
                end
            // A commit retires the offered set and makes it the committed
            // one, as cfg does at the commit
            for (offer = 0; offer < index_event_count; offer = offer + 1)
                if (index_event_at[offer] == read_count
                    && (index_event_acquisition[offer] == 0
                        || index_event_acquisition[offer] == acquisition)) begin
                    if (index_event_config[offer] < 0) begin
                        next_valid       <= 1'b0;
                        committed_config <= next_config;
                    end else begin
                        next_config <= configs[index_event_config[offer]];
                        next_valid  <= 1'b1;
                    end
                end
        end
    end

    // CYCLE COUNT AND EVENTS
    integer cycle = 0;
    integer next_event = 0;
    reg     marker_go = 1'b0;
    integer applied_wait = -1;
    reg     heartbeat_on = 1'b0;
    integer aimed;
    integer marker_count = 0;
    integer marker_cycle = -100;

    always @(posedge tx_clk) begin
        cycle <= cycle + 1;
        while (next_event < event_count && event_cycle[next_event] == cycle) begin
            case (event_kind[next_event])
                EVENT_RESET_ON:  tx_reset <= 1'b1;
                EVENT_RESET_OFF: tx_reset <= 1'b0;
                EVENT_MARKER:    marker_go = 1'b1;
                EVENT_FRAMING:   framing <= event_value[next_event] != 0;
                EVENT_NEXT: begin
                    next_config <= configs[event_value[next_event]];
                    next_valid  <= 1'b1;
                end
                EVENT_COMMITTED: committed_config <= configs[event_value[next_event]];
                EVENT_HEARTBEAT: heartbeat_on <= event_value[next_event] != 0;
                EVENT_NOTICE: begin
                    notice_go      = 1'b1;
                    notice_go_turn = event_value[next_event][5:0];
                end
                EVENT_COMMIT: begin
                    committed_config <= configs[event_value[next_event]];
                    next_valid       <= 1'b0;
                end
                default: ;
            endcase
            next_event = next_event + 1;
        end

        // A word aimed at anchor + offset loads on the edge that starts that
        // cycle. The anchor is taken to follow the marker's F cycle by four,
        // and the log shows where both fell.
        for (aimed = 0; aimed < anchor_event_count; aimed = aimed + 1)
            if (anchor_event_marker[aimed] == marker_count
                && cycle == marker_cycle + 3 + anchor_event_offset[aimed])
                case (anchor_event_kind[aimed])
                    EVENT_NEXT: begin
                        next_config <= configs[anchor_event_value[aimed]];
                        next_valid  <= 1'b1;
                    end
                    EVENT_COMMITTED: committed_config <= configs[anchor_event_value[aimed]];
                    EVENT_COMMIT: begin
                        committed_config <= configs[anchor_event_value[aimed]];
                        next_valid       <= 1'b0;
                    end
                    default: ;
                endcase

        // The configuration side drops the armed set a few cycles after
        // the output path applied it, and keeps it as the committed set
        if (tx_applied) begin
            applied_wait <= 5;
            $fwrite(log_file, "A %0d\n", cycle);
        end else if (applied_wait == 0) begin
            next_valid       <= 1'b0;
            committed_config <= next_config;
            applied_wait     <= -1;
        end else if (applied_wait > 0) begin
            applied_wait <= applied_wait - 1;
        end

        if (cycle == cycles) begin
            $fclose(log_file);
            if (errors != 0)
                $finish_and_return(1);
            $finish;
        end
    end

    // RX SIDE
    // Heartbeat every 4 rx cycles, marker and resync four-phase handshakes,
    // framing dropped on a resync and acquired again after a delay
    reg [1:0] heartbeat_count = 2'd0;
    reg [1:0] acknowledge_sync = 2'b00;
    reg [1:0] resync_sync = 2'b00;
    reg       marker_busy = 1'b0;
    integer   reacquire_count = -1;
    reg [1:0] notice_sync = 2'b00;
    reg       notice_busy = 1'b0;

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
            acquisition    <= acquisition + 1;
            $fwrite(log_file, "R %0d\n", cycle);
        end else if (marker_busy && marker_request && acknowledge_sync[1]) begin
            marker_request <= 1'b0;
        end else if (marker_busy && !marker_request && !acknowledge_sync[1]) begin
            marker_busy <= 1'b0;
        end

        // Commit notice, four-phase: the turn is set with the request and
        // held until the acknowledge is seen
        notice_sync <= {notice_sync[0], notice_acknowledge};
        if (notice_go && !notice_busy && !notice_sync[1]) begin
            notice_go      = 1'b0;
            notice_busy    <= 1'b1;
            notice_request <= 1'b1;
            notice_turn    <= notice_go_turn;
            $fwrite(log_file, "Q %0d\n", cycle);
        end else if (notice_busy && notice_request && notice_sync[1]) begin
            notice_request <= 1'b0;
            $fwrite(log_file, "K %0d\n", cycle);
        end else if (notice_busy && !notice_request && !notice_sync[1]) begin
            notice_busy <= 1'b0;
        end

        // A heartbeat stop stands for a stopped link clock, so the resync
        // and the reacquisition wait for the clock to run again
        if (heartbeat_on) begin
            if (resync_sync[1] && !resync_acknowledge) begin
                resync_acknowledge <= 1'b1;
                framing            <= 1'b0;
                $fwrite(log_file, "S %0d\n", cycle);
            end else if (!resync_sync[1] && resync_acknowledge) begin
                resync_acknowledge <= 1'b0;
                if (reacquire_delay > 0)
                    reacquire_count <= reacquire_delay;
            end

            if (reacquire_count == 0) begin
                framing   <= 1'b1;
                marker_go = 1'b1;
            end
            if (reacquire_count >= 0)
                reacquire_count <= reacquire_count - 1;
        end
    end

    // LOG
    // F marks the tx cycle whose falling edge first sees a marker request
    reg marker_seen = 1'b0;
    always @(negedge tx_clk)
        if (marker_request && !marker_seen) begin
            marker_seen  = 1'b1;
            marker_count = marker_count + 1;
            marker_cycle = cycle;
            $fwrite(log_file, "F %0d\n", cycle);
        end else if (!marker_request) begin
            marker_seen = 1'b0;
        end

    // W marks the cycles in which the set word at the ports differs from
    // the cycle before
    reg [2*CONFIG_BITS:0] word_before = {(2*CONFIG_BITS+1){1'b0}};

    always @(posedge tx_clk) begin
        #1;
        if (dut.control.anchor)
            $fwrite(log_file, "N %0d\n", cycle);
        if ({next_valid, next_config, committed_config} !== word_before)
            $fwrite(log_file, "W %0d\n", cycle);
        word_before = {next_valid, next_config, committed_config};
        if (dut.ramp_control.take)
            $fwrite(log_file, "T %0d %0d\n", cycle, dut.buffer_index);
        if (dut.slot_config.trim_loaded)
            $fwrite(log_file, "L %0d %0d\n", cycle, dut.slot_config.trim);
        if (dut.cfr_take)
            $fwrite(log_file, "C %0d %0d\n", cycle, {dut.fhb_a_i, dut.fhb_a_q});
        $fwrite(log_file, "D %0d %h %h %0d %0d %0d\n", cycle, dac_a_bits, dac_b_bits,
                mute, buffer_read, resync_request);
    end

endmodule
