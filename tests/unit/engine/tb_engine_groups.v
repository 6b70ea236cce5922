// Testbench of both engine groups: slot FIFOs from a stimulus file, logs of every buffer write and read.
`timescale 1ps/1ps

module tb_engine_groups;

    // CLOCKS
    reg eng_clk = 1'b0;
    reg tx_clk  = 1'b0;

    always #5425 eng_clk = !eng_clk;   // 92.16 MHz
    always #4069 tx_clk  = !tx_clk;    // 122.88 MHz

    reg eng_reset = 1'b1;
    reg tx_reset  = 1'b1;

    // FILES
    reg [1023:0] stimulus_name;
    reg [1023:0] log_name;
    integer stimulus_file;
    integer log_file;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
            $display("FATAL no +stimulus file");
            $finish;
        end
        if (!$value$plusargs("log=%s", log_name)) begin
            $display("FATAL no +log file");
            $finish;
        end
        stimulus_file = $fopen(stimulus_name, "r");
        log_file      = $fopen(log_name, "w");
        if (stimulus_file == 0 || log_file == 0) begin
            $display("FATAL cannot open the stimulus or the log");
            $finish;
        end
    end

    // SLOT FIFOS
    // Show-ahead, 1024 entries each. The testbench changes them on the
    // falling edge, so the groups see stable inputs at every rising edge.
    localparam FIFO_DEPTH = 1024;

    reg  [35:0] fifo_cells [0:8*FIFO_DEPTH-1];
    integer     fifo_head  [0:7];
    integer     fifo_tail  [0:7];
    reg  [7:0]  fifo_pop;
    wire [287:0] fifo_entry;
    wire [7:0]   fifo_empty;
    wire [7:0]   fifo_read;
    integer      fifo_peak [0:7];

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : fifo
            assign fifo_entry[36*g +: 36] = fifo_cells[g*FIFO_DEPTH + (fifo_head[g] % FIFO_DEPTH)];
            assign fifo_empty[g]          = fifo_head[g] == fifo_tail[g];
        end
    endgenerate

    // CONFIGURATION
    reg [543:0] next_config      = 544'd0;
    reg         next_valid       = 1'b0;
    reg [543:0] committed_config = 544'd0;

    // TX READ PORTS
    reg          buffer_read  = 1'b0;
    reg  [11:0]  buffer_index = 12'd0;
    wire [143:0] buffer_entries_0;
    wire [143:0] buffer_entries_1;

    // DEVICES UNDER TEST
    engine_group group0 (
        .eng_clk          (eng_clk),
        .eng_reset        (eng_reset),
        .fifo_entry       (fifo_entry[143:0]),
        .fifo_empty       (fifo_empty[3:0]),
        .fifo_read        (fifo_read[3:0]),
        .next_config      (next_config[271:0]),
        .next_valid       (next_valid),
        .committed_config (committed_config[271:0]),
        .tx_clk           (tx_clk),
        .tx_reset         (tx_reset),
        .buffer_read      (buffer_read),
        .buffer_index     (buffer_index),
        .buffer_entries   (buffer_entries_0)
    );

    engine_group group1 (
        .eng_clk          (eng_clk),
        .eng_reset        (eng_reset),
        .fifo_entry       (fifo_entry[287:144]),
        .fifo_empty       (fifo_empty[7:4]),
        .fifo_read        (fifo_read[7:4]),
        .next_config      (next_config[543:272]),
        .next_valid       (next_valid),
        .committed_config (committed_config[543:272]),
        .tx_clk           (tx_clk),
        .tx_reset         (tx_reset),
        .buffer_read      (buffer_read),
        .buffer_index     (buffer_index),
        .buffer_entries   (buffer_entries_1)
    );

    // STIMULUS
    // Each line: cycle, code, argument, value (hex). Codes: 0 FIFO entry
    // (argument slot), 1 next configuration (argument valid), 2 committed
    // configuration, 3 eng reset (argument level), 4 flush and mute,
    // 5 anchor, 6 tx reset (argument level), 7 start and 8 stop of the load
    // count, 9 end (argument drain cycles).
    integer      cycle = 0;
    integer      event_cycle;
    integer      event_code;
    integer      event_argument;
    reg [543:0]  event_value;
    integer      scanned;
    reg          stimulus_done = 1'b0;
    integer      drain_end = -1;
    reg          anchor_toggle = 1'b0;
    reg          mute_toggle   = 1'b0;
    reg          tx_reset_request = 1'b1;
    reg          measuring = 1'b0;
    integer      slot;
    integer      errors = 0;

    task read_event;
        begin
            scanned = $fscanf(stimulus_file, "%d %d %d %h\n", event_cycle, event_code,
                              event_argument, event_value);
            if (scanned != 4) begin
                $display("FATAL stimulus line not parsed after cycle %0d", cycle);
                $fwrite(log_file, "FATAL stimulus\n");
                $fclose(log_file);
                $finish;
            end
        end
    endtask

    initial begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
            fifo_head[slot] = 0;
            fifo_tail[slot] = 0;
            fifo_peak[slot] = 0;
        end
        fifo_pop = 8'd0;
        #1;
        read_event;
    end

    always @(posedge eng_clk) begin
        cycle    <= cycle + 1;
        fifo_pop <= fifo_read;
        if (eng_reset && fifo_read != 8'd0) begin
            $fwrite(log_file, "ASSERT fifo_read_in_reset %0d\n", cycle);
            errors = errors + 1;
        end
    end

    always @(negedge eng_clk) begin
        for (slot = 0; slot < 8; slot = slot + 1)
            if (fifo_pop[slot])
                fifo_head[slot] = fifo_head[slot] + 1;
        fifo_pop = 8'd0;

        while (!stimulus_done && event_cycle <= cycle) begin
            case (event_code)
                0: begin
                    fifo_cells[event_argument*FIFO_DEPTH + (fifo_tail[event_argument] % FIFO_DEPTH)] =
                        event_value[35:0];
                    fifo_tail[event_argument] = fifo_tail[event_argument] + 1;
                    if (fifo_tail[event_argument] - fifo_head[event_argument] > fifo_peak[event_argument])
                        fifo_peak[event_argument] = fifo_tail[event_argument] - fifo_head[event_argument];
                    if (fifo_tail[event_argument] - fifo_head[event_argument] >= FIFO_DEPTH) begin
                        $fwrite(log_file, "ASSERT fifo_overflow %0d %0d\n", cycle, event_argument);
                        errors = errors + 1;
                    end
                end
                1: begin
                    next_config = event_value;
                    next_valid  = event_argument[0];
                end
                2: committed_config = event_value;
                3: eng_reset = event_argument[0];
                4: begin
                    for (slot = 0; slot < 8; slot = slot + 1)
                        fifo_head[slot] = fifo_tail[slot];
                    mute_toggle = !mute_toggle;
                    $fwrite(log_file, "F %0d\n", cycle);
                end
                5: begin
                    anchor_toggle = !anchor_toggle;
                    $fwrite(log_file, "A %0d\n", cycle);
                end
                6: tx_reset_request = event_argument[0];
                7: measuring = 1'b1;
                8: measuring = 1'b0;
                9: begin
                    stimulus_done = 1'b1;
                    drain_end = cycle + event_argument;
                end
                default: begin
                    $display("FATAL unknown stimulus code %0d", event_code);
                    $finish;
                end
            endcase
            if (!stimulus_done)
                read_event;
        end

        if (stimulus_done && cycle >= drain_end) begin
            for (slot = 0; slot < 8; slot = slot + 1)
                $fwrite(log_file, "P %0d %0d\n", slot, fifo_peak[slot]);
            $fwrite(log_file, "L 0 %0d %0d %0d\n", measured_cycles, cf_tasks[0], hb_tasks[0]);
            $fwrite(log_file, "L 1 %0d %0d %0d\n", measured_cycles, cf_tasks[1], hb_tasks[1]);
            $fwrite(log_file, "E %0d\n", errors);
            $fclose(log_file);
            $finish;
        end
    end

    // BUFFER WRITES
    // W time cycle group bank address data, logged at the edge that writes.
    always @(posedge eng_clk) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (group0.buffer_write_enable[slot])
                $fwrite(log_file, "W %0t %0d 0 %0d %0d %h\n", $time, cycle, slot,
                        group0.buffer_write_address[9*slot +: 9], group0.buffer_write_data[36*slot +: 36]);
            if (group1.buffer_write_enable[slot])
                $fwrite(log_file, "W %0t %0d 1 %0d %0d %h\n", $time, cycle, slot,
                        group1.buffer_write_address[9*slot +: 9], group1.buffer_write_data[36*slot +: 36]);
        end
        if (group0.scheduler.restart_fire)
            $fwrite(log_file, "K %0d 0\n", cycle);
        if (group1.scheduler.restart_fire)
            $fwrite(log_file, "K %0d 1\n", cycle);
    end

    // LOAD
    integer measured_cycles = 0;
    integer cf_tasks [0:1];
    integer hb_tasks [0:1];

    initial begin
        cf_tasks[0] = 0;
        cf_tasks[1] = 0;
        hb_tasks[0] = 0;
        hb_tasks[1] = 0;
    end

    always @(posedge eng_clk)
        if (measuring) begin
            measured_cycles = measured_cycles + 1;
            if (group0.scheduler.cf_found) cf_tasks[0] = cf_tasks[0] + 1;
            if (group1.scheduler.cf_found) cf_tasks[1] = cf_tasks[1] + 1;
            if (|group0.scheduler.hb_grant) hb_tasks[0] = hb_tasks[0] + 1;
            if (|group1.scheduler.hb_grant) hb_tasks[1] = hb_tasks[1] + 1;
        end

    // HAZARD AND READY ASSERTIONS
    // A column gets no two CF tasks in consecutive cycles and no two
    // half-band grants within three cycles, no delay-line bank reads for a
    // task at an address written in that cycle, every grant is ready under
    // the state of its own cycle (the ready bits are computed ahead) and no
    // queue holds more than its eight places.
    //
    // The scheduler registers a stage early what its ready bits test. The
    // testbench counts each column's results from the pushes and the pops.
    // Every cycle, the fill flags must equal the tests of fill_left, the
    // occupancy thermometer must equal the count, the marker line must hold
    // the marker bits of the queued results from the head on, as a queue of
    // eight places kept here by the scheduler's own pointers holds them, and
    // a pushed result must land at the tail.
`define ASSERT(NAME, GROUP) begin $fwrite(log_file, "ASSERT %s %0d %0d\n", NAME, cycle, GROUP); errors = errors + 1; end

`define CHECK_BANK(BANK, READ, NAME, GROUP) \
    always @(posedge eng_clk) \
        if (READ && BANK.write_enable && BANK.write_address == BANK.read_address) \
            `ASSERT(NAME, GROUP)

`define CHECK_GROUP(G, GROUP) \
    reg       G``_cf_last = 1'b0; \
    reg [1:0] G``_cf_last_column = 2'd0; \
    reg       G``_hb_last = 1'b0; \
    reg [1:0] G``_hb_last_column = 2'd0; \
    reg       G``_hb_last2 = 1'b0; \
    reg [1:0] G``_hb_last2_column = 2'd0; \
    integer   G``_column; \
    integer   G``_place; \
    integer   G``_count [0:3]; \
    reg [7:0] G``_markers [0:3]; \
    wire      G``_hb_found = |G.scheduler.hb_grant; \
    wire [1:0] G``_hb_index = {G.scheduler.hb_grant[3] | G.scheduler.hb_grant[2], \
                               G.scheduler.hb_grant[3] | G.scheduler.hb_grant[1]}; \
    always @(posedge eng_clk) begin \
        if (G.cf_engine.task_valid && !G.cf_engine.task_marker && G``_cf_last && \
            G``_cf_last_column == G.cf_engine.task_column) \
            `ASSERT("cf_column_back_to_back", GROUP) \
        G``_cf_last        <= G.cf_engine.task_valid && !G.cf_engine.task_marker; \
        G``_cf_last_column <= G.cf_engine.task_column; \
        if (G``_hb_found && ((G``_hb_last && G``_hb_last_column == G``_hb_index) || \
                              (G``_hb_last2 && G``_hb_last2_column == G``_hb_index))) \
            `ASSERT("hb_column_within_three_cycles", GROUP) \
        G``_hb_last         <= G``_hb_found; \
        G``_hb_last_column  <= G``_hb_index; \
        G``_hb_last2        <= G``_hb_last; \
        G``_hb_last2_column <= G``_hb_last_column; \
        if (G.scheduler.cf_found && !G.scheduler.any_restart && \
            !(((|G.scheduler.grant_own)    && G.scheduler.want_own[G.scheduler.cf_index]) || \
              (G.scheduler.take_commit && G.scheduler.want_commit[G.scheduler.cf_index]))) \
            `ASSERT("cf_grant_not_ready", GROUP) \
        if (G``_hb_found && \
            !(((|G.scheduler.grant_fill)   && G.scheduler.want_fill[G``_hb_index]) || \
              (G.scheduler.pick_marker && G.scheduler.want_marker[G``_hb_index]) || \
              ((|G.scheduler.grant_chain)  && G.scheduler.want_chain[G``_hb_index]))) \
            `ASSERT("hb_grant_not_ready", GROUP) \
        for (G``_column = 0; G``_column < 4; G``_column = G``_column + 1) begin \
            if (G.scheduler.credit[G``_column] > 4'd8 || G``_count[G``_column] > 8) \
                `ASSERT("queue_overrun", GROUP) \
            if (!eng_reset && \
                (G.scheduler.fill_any[G``_column]   != (G.scheduler.fill_left[G``_column] != 7'd0) || \
                 G.scheduler.fill_mask[G``_column]  != ((G.scheduler.fill_left[G``_column] >= 7'd4) ? 4'b1111 : \
                     (4'b0001 << G.scheduler.fill_left[G``_column][1:0]) - 4'd1))) \
                `ASSERT("ready_flag_stale", GROUP) \
            for (G``_place = 1; G``_place <= 8; G``_place = G``_place + 1) \
                if (!eng_reset && G.scheduler.queue_filled[G``_column][G``_place] != (G``_count[G``_column] >= G``_place)) \
                    `ASSERT("queue_filled_stale", GROUP) \
            for (G``_place = 0; G``_place < 8; G``_place = G``_place + 1) \
                if (!eng_reset && G``_place < G``_count[G``_column] && \
                    G.scheduler.marker_line[G``_column][G``_place] !== \
                    G``_markers[G``_column][(G.scheduler.queue_head[G``_column] + G``_place) % 8]) \
                    `ASSERT("marker_line_stale", GROUP) \
        end \
        for (G``_column = 0; G``_column < 4; G``_column = G``_column + 1) \
            if (eng_reset || G.scheduler.restart_column[G``_column]) \
                G``_count[G``_column] <= 0; \
            else \
                G``_count[G``_column] <= G``_count[G``_column] + \
                    (G.scheduler.push && G.scheduler.cf_result_column == G``_column) - \
                    (G.scheduler.hb_grant[G``_column] ? G.scheduler.pop_amount[G``_column] : 0); \
        if (G.scheduler.push) begin \
            if (G.scheduler.push_place !== G.scheduler.queue_tail[G.scheduler.cf_result_column]) \
                `ASSERT("push_place_stale", GROUP) \
            G``_markers[G.scheduler.cf_result_column][G.scheduler.queue_tail[G.scheduler.cf_result_column]] <= \
                G.scheduler.cf_result_marker; \
        end \
    end

    `CHECK_GROUP(group0, 0)
    `CHECK_GROUP(group1, 1)

    generate
        for (g = 0; g < 17; g = g + 1) begin : cf_bank_check
            `CHECK_BANK(group0.cf_engine.bank[g].line, group0.cf_engine.task_valid, "cf_bank_collision", 0)
            `CHECK_BANK(group1.cf_engine.bank[g].line, group1.cf_engine.task_valid, "cf_bank_collision", 1)
        end
        for (g = 0; g < 5; g = g + 1) begin : hb_bank_check
            `CHECK_BANK(group0.hb_engine.hb1_bank[g].line, group0.hb_engine.task_valid, "hb1_bank_collision", 0)
            `CHECK_BANK(group1.hb_engine.hb1_bank[g].line, group1.hb_engine.task_valid, "hb1_bank_collision", 1)
            `CHECK_BANK(group0.hb_engine.hb2_bank[g].line, group0.hb_engine.valid[8], "hb2_bank_collision", 0)
            `CHECK_BANK(group1.hb_engine.hb2_bank[g].line, group1.hb_engine.valid[8], "hb2_bank_collision", 1)
        end
    endgenerate

    // TX READER
    // After an anchor, index b is read in tx cycle 2*(b + 128) + 16. While
    // tx_reset is asserted the reader asks for the next four indices, which
    // the port must not take. In the first cycle after the reset it reads
    // the next index (R) and two cycles later reads it again (X), which must
    // find it written back. D logs a read with the time of the edge that
    // took its address, B the edge that wrote it back.
    localparam PLAYOUT = 128;

    integer tx_cycle = 0;
    integer read_cycle = 0;
    integer read_number = 0;
    reg     anchor_seen = 1'b0;
    reg     mute_seen = 1'b0;
    reg     reading = 1'b0;
    reg     reset_seen = 1'b1;
    reg     first_read = 1'b0;
    reg     echo_due = 1'b0;
    reg     echo = 1'b0;
    reg     echo_1 = 1'b0;
    reg     echo_2 = 1'b0;
    reg     read_1 = 1'b0;
    reg     read_2 = 1'b0;
    integer    number_1;
    integer    number_2;
    reg [63:0] time_1;
    reg [63:0] time_2;

    always @(negedge tx_clk) begin
        tx_cycle = tx_cycle + 1;
        tx_reset = tx_reset_request;
        buffer_read = 1'b0;
        if (anchor_seen != anchor_toggle) begin
            anchor_seen = anchor_toggle;
            reading     = 1'b1;
            read_number = 0;
            read_cycle  = tx_cycle + 2 * PLAYOUT + 16;
        end
        if (mute_seen != mute_toggle) begin
            mute_seen = mute_toggle;
            reading   = 1'b0;
        end
        echo = 1'b0;
        if (reset_seen && !tx_reset && reading && read_cycle < tx_cycle) begin
            read_cycle = tx_cycle;
            first_read = 1'b1;
            $fwrite(log_file, "R %0d\n", read_number);
        end
        reset_seen = tx_reset;
        if (reading && tx_reset) begin
            buffer_read  = 1'b1;
            buffer_index = read_number + tx_cycle % 4;
        end
        if (reading && !tx_reset && tx_cycle == read_cycle) begin
            buffer_read = 1'b1;
            read_cycle  = read_cycle + 2;
            if (echo_due) begin
                buffer_index = read_number - 1;
                echo         = 1'b1;
                echo_due     = 1'b0;
            end else begin
                buffer_index = read_number;
                read_number  = read_number + 1;
                echo_due     = first_read;
            end
            first_read = 1'b0;
        end
    end

    always @(posedge tx_clk) begin
        if (read_1 && !tx_reset)
            $fwrite(log_file, "B %0t %0d\n", $time, number_1);
        if (read_2 && !tx_reset)
            $fwrite(log_file, "%s %0t %0d %h %h\n", echo_2 ? "X" : "D", time_2, number_2,
                    buffer_entries_0, buffer_entries_1);
        read_1   <= buffer_read && !tx_reset;
        echo_1   <= echo;
        echo_2   <= echo_1;
        number_1 <= read_number - 1;
        time_1   <= $time;
        read_2   <= read_1 && !tx_reset;
        number_2 <= number_1;
        time_2   <= time_1;
    end

endmodule
