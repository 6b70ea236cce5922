`timescale 1ps / 1ps

// cfg_top against stub domains: register bus, arming, commit, monitors and resets.
module tb_cfg_top #(
    parameter integer ARM_READY_BOUND = 1480000,   // ps, from the interface specification
    parameter integer WRITE_BOUND     = 200000     // ps, 5 cfg cycles, from the interface specification
);

    localparam integer CFG_HALF = 20000;
    localparam integer RX_HALF  = 4069;
    localparam integer TX_HALF  = 4068;
    localparam integer ENG_HALF = 5425;
    localparam integer REF_HALF = 4069;
    localparam integer WINDOW   = 500;
    localparam [31:0]  LATENCY  = 32'd301;

    localparam [32:0] LIMIT_20MHZ = 33'd896462575;
    localparam [32:0] LIMIT_10MHZ = 33'd1374473421;
    localparam [32:0] LIMIT_5MHZ  = 33'd1600616311;

    integer errors = 0;

    task check(input condition, input [8*96-1:0] text);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t: %0s", $time, text);
        end
    endtask

    // CLOCKS
    reg cfg_clk = 1'b0;
    reg rx_clk  = 1'b0;
    reg tx_clk  = 1'b0;
    reg eng_clk = 1'b0;
    reg ref_clk = 1'b0;
    reg rx_running  = 1'b1;
    reg ref_running = 1'b1;

    always #(CFG_HALF) cfg_clk = !cfg_clk;
    always #(RX_HALF)  rx_clk  = rx_running ? !rx_clk : 1'b0;
    always #(TX_HALF)  tx_clk  = !tx_clk;
    always #(ENG_HALF) eng_clk = !eng_clk;
    always #(REF_HALF) ref_clk = ref_running ? !ref_clk : 1'b0;

    // DESIGN UNDER TEST
    reg          board_reset_n = 1'b0;
    reg          spi_sclk = 1'b0;
    reg          spi_cs_n = 1'b1;
    reg          spi_mosi = 1'b0;
    reg          pll_lock = 1'b0;
    wire         spi_miso;
    wire         irq_n;
    wire         ref_alarm;
    wire         dac_a_txenable;
    wire         dac_b_txenable;
    wire         rx_io_reset;
    wire         rx_stop_request;
    wire         tx_io_reset;
    wire         tx_stop_request;
    wire         rx_reset;
    wire         eng_reset;
    wire         tx_reset;
    wire [543:0] rx_next_config;
    wire         rx_next_valid;
    wire [543:0] rx_committed_config;
    wire         rx_host_timed;
    wire [20:0]  rx_frame_length;
    wire [62:0]  rx_lane_delay;
    wire         rx_lane_delay_load;
    wire         rx_commit_acknowledge;
    wire         rx_commit_handover;
    wire         rx_eng_restart;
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
    wire         cfg_reset;
    wire         rx_board_reset;
    wire [1:0]   playback_enable;
    wire [13:0]  playback_length_a;
    wire [13:0]  playback_length_b;
    wire [1:0]   capture_start;
    wire [1:0]   ram_select;
    wire [12:0]  ram_address;
    wire         ram_write;
    wire [31:0]  ram_write_data;
    reg  [31:0]  ram_read_data;

    reg          rx_commit_request = 1'b0;
    reg  [31:0]  rx_parity_count = 32'd0;
    reg  [31:0]  rx_commit_count = 32'd0;
    reg  [31:0]  rx_unarmed_count = 32'd0;
    reg  [31:0]  rx_framing_loss_count = 32'd0;
    reg          rx_word_aligned = 1'b0;
    reg          rx_framing = 1'b0;
    reg          tx_applied = 1'b0;
    reg  [31:0]  tx_mute_count = 32'd0;
    reg  [31:0]  tx_missing_count = 32'd0;
    reg          tx_mute = 1'b1;
    reg  [1:0]   tx_capture_busy = 2'b00;
    reg          tx_gate_closed;

    function [31:0] gray(input [31:0] value);
        gray = value ^ (value >> 1);
    endfunction

    cfg_top #(
        .MONITOR_WINDOW (WINDOW),
        .LOCK_SETTLE    (16)
    ) dut (
        .cfg_clk               (cfg_clk),
        .board_reset_n         (board_reset_n),
        .cfg_reset             (cfg_reset),
        .spi_sclk              (spi_sclk),
        .spi_cs_n              (spi_cs_n),
        .spi_mosi              (spi_mosi),
        .spi_miso              (spi_miso),
        .irq_n                 (irq_n),
        .ref_alarm             (ref_alarm),
        .dac_a_txenable        (dac_a_txenable),
        .dac_b_txenable        (dac_b_txenable),
        .pll_lock              (pll_lock),
        .ref_clock             (ref_clk),
        .rx_io_reset           (rx_io_reset),
        .rx_stop_request       (rx_stop_request),
        .tx_io_reset           (tx_io_reset),
        .tx_stop_request       (tx_stop_request),
        .rx_clk                (rx_clk),
        .rx_reset              (rx_reset),
        .rx_board_reset        (rx_board_reset),
        .rx_next_config        (rx_next_config),
        .rx_next_valid         (rx_next_valid),
        .rx_committed_config   (rx_committed_config),
        .rx_host_timed         (rx_host_timed),
        .rx_frame_length       (rx_frame_length),
        .rx_lane_delay         (rx_lane_delay),
        .rx_lane_delay_load    (rx_lane_delay_load),
        .rx_lane_slip          (),
        .rx_training           (),
        .rx_commit_request     (rx_commit_request),
        .rx_commit_acknowledge (rx_commit_acknowledge),
        .rx_commit_handover    (rx_commit_handover),
        .rx_eng_restart        (rx_eng_restart),
        .rx_parity_errors      (gray(rx_parity_count)),
        .rx_position_errors    (gray(32'd0)),
        .rx_framing_losses     (gray(rx_framing_loss_count)),
        .rx_commits            (gray(rx_commit_count)),
        .rx_rate_errors        (gray(32'd0)),
        .rx_commit_unarmed     (gray(rx_unarmed_count)),
        .rx_word_aligned       (rx_word_aligned),
        .rx_framing            (rx_framing),
        .rx_checking           (1'b0),
        .rx_self_errors        (45'd0),
        .rx_cross_errors       (40'd0),
        .eng_clk               (eng_clk),
        .eng_reset             (eng_reset),
        .eng_next_config       (eng_next_config),
        .eng_next_valid        (eng_next_valid),
        .eng_committed_config  (eng_committed_config),
        .tx_clk                (tx_clk),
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
        .tx_next_cfr           (),
        .tx_committed_cfr      (),
        .tx_applied            (tx_applied),
        .tx_mutes              (gray(tx_mute_count)),
        .tx_missing_samples    (gray(tx_missing_count)),
        .tx_mute               (tx_mute),
        .tx_capture_busy       (tx_capture_busy),
        .tx_board_reset        (),
        .power_window          (),
        .overpower_window      (),
        .overpower_level       (),
        .overpower_count       (),
        .overpower_trip        (),
        .overpower_acknowledge (),
        .overpower_request     (1'b0),
        .overpower_cause       (2'b00),
        .overpower_record      (64'd0),
        .gate_closed           (tx_gate_closed),
        .power_snapshot_valid  (1'b0),
        .power_snapshot        (176'd0),
        .cfr_page_busy         (4'd0),
        .cfr_pulse_write       (),
        .cfr_pulse_address     (),
        .cfr_pulse_data        (),
        .cfr_counts_valid      (1'b0),
        .cfr_counts            (144'd0),
        .playback_enable       (playback_enable),
        .playback_length_a     (playback_length_a),
        .playback_length_b     (playback_length_b),
        .capture_start         (capture_start),
        .ram_select            (ram_select),
        .ram_address           (ram_address),
        .ram_write             (ram_write),
        .ram_write_data        (ram_write_data),
        .ram_read_data         (ram_read_data),
        .latency               (LATENCY)
    );

    // RX STUB
    // The commit request is an rx flop that only the board reset clears.
    reg [1:0] acknowledge_sync = 2'b00;
    reg       acknowledge_seen_valid = 1'b0;
    reg       commit_pulse = 1'b0;
    integer   parity_pending = 0;

    always @(posedge rx_clk or negedge board_reset_n)
        if (!board_reset_n) begin
            acknowledge_sync  <= 2'b00;
            rx_commit_request <= 1'b0;
        end else begin
            acknowledge_sync <= {acknowledge_sync[0], rx_commit_acknowledge};
            if (acknowledge_sync[1] && rx_commit_request) begin
                rx_commit_request <= 1'b0;
                if (rx_next_valid)
                    acknowledge_seen_valid <= 1'b1;
            end
            if (commit_pulse && !rx_reset) begin
                if (rx_next_valid && !rx_commit_request && !acknowledge_sync[1])
                    rx_commit_request <= 1'b1;
            end
        end

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            rx_parity_count  <= 32'd0;
            rx_commit_count  <= 32'd0;
            rx_unarmed_count <= 32'd0;
            parity_pending   =  0;
        end else begin
            if (commit_pulse) begin
                if (rx_next_valid && !rx_commit_request && !acknowledge_sync[1])
                    rx_commit_count <= rx_commit_count + 32'd1;
                else
                    rx_unarmed_count <= rx_unarmed_count + 32'd1;
            end
            if (parity_pending > 0) begin
                rx_parity_count <= rx_parity_count + 32'd1;
                parity_pending  =  parity_pending - 1;
            end
        end

    task rx_commit;
        begin
            @(posedge rx_clk);
            commit_pulse <= 1'b1;
            @(posedge rx_clk);
            commit_pulse <= 1'b0;
            @(negedge rx_clk);
        end
    endtask

    // TX STUB
    // The gate is closed in the tx reset and opens on its release.
    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            tx_gate_closed <= 1'b1;
        else
            tx_gate_closed <= 1'b0;

    integer capture_pulses = 0;
    reg [1:0] capture_bits = 2'b00;

    always @(posedge cfg_clk)
        if (capture_start != 2'b00) begin
            capture_pulses = capture_pulses + 1;
            capture_bits   = capture_start;
        end

    task tx_apply;
        begin
            @(posedge tx_clk);
            tx_applied <= 1'b1;
            @(posedge tx_clk);
            tx_applied <= 1'b0;
        end
    endtask

    integer lane_loads = 0;
    always @(posedge rx_clk)
        if (rx_lane_delay_load)
            lane_loads = lane_loads + 1;

    // PLAYBACK AND CAPTURE RAM, READ DATA TWO CYCLES AFTER THE ADDRESS
    reg [31:0] ram [0:32767];
    reg [14:0] ram_read_address;

    always @(posedge cfg_clk) begin
        ram_read_address <= {ram_select, ram_address};
        ram_read_data    <= ram[ram_read_address];
        if (ram_write)
            ram[{ram_select, ram_address}] <= ram_write_data;
    end

    // SPI HOST
    integer sclk_high = 160000;
    integer sclk_low  = 160000;
    integer cs_lead   = 160000;
    integer miso_unknown = 0;
    reg [31:0] words [0:63];

    always @(posedge spi_sclk)
        if (!spi_cs_n && spi_miso !== 1'b0 && spi_miso !== 1'b1)
            miso_unknown = miso_unknown + 1;

    task spi_bits(input integer count, input [31:0] value, output [31:0] result);
        integer index;
        begin
            result = 32'd0;
            for (index = count - 1; index >= 0; index = index - 1) begin
                spi_mosi = value[index];
                #(sclk_low);
                spi_sclk = 1'b1;
                result = {result[30:0], spi_miso === 1'b1};
                #(sclk_high);
                spi_sclk = 1'b0;
            end
        end
    endtask

    task spi_begin;
        begin
            spi_cs_n = 1'b0;
            if (cs_lead > sclk_low)
                #(cs_lead - sclk_low);
        end
    endtask

    task spi_end;
        begin
            #(sclk_low);
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #(200000);
        end
    endtask

    task spi_write_burst(input [14:0] address, input integer count);
        reg [31:0] ignored;
        integer    word;
        begin
            spi_begin;
            spi_bits(16, {17'd0, address}, ignored);
            for (word = 0; word < count; word = word + 1)
                spi_bits(32, words[word], ignored);
            spi_end;
        end
    endtask

    task spi_read_burst(input [14:0] address, input integer count);
        reg [31:0] ignored;
        integer    word;
        begin
            spi_begin;
            spi_bits(16, {16'd0, 1'b1, address}, ignored);
            for (word = 0; word < count; word = word + 1)
                spi_bits(32, 32'd0, words[word]);
            spi_end;
        end
    endtask

    task spi_write(input [14:0] address, input [31:0] data);
        begin
            words[0] = data;
            spi_write_burst(address, 1);
        end
    endtask

    task spi_read(input [14:0] address, output [31:0] data);
        begin
            spi_read_burst(address, 1);
            data = words[0];
        end
    endtask

    task expect_read(input [14:0] address, input [31:0] expected, input [8*64-1:0] text);
        reg [31:0] value;
        begin
            spi_read(address, value);
            if (value !== expected) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: read 0x%08h at 0x%03h, expected 0x%08h",
                         $time, text, value, address, expected);
            end
        end
    endtask

    // SLOT FIELDS
    function [67:0] slot_of(input [543:0] bus, input integer slot);
        slot_of = bus[68*slot +: 68];
    endfunction

    function [15:0] gain_effective(input [15:0] gain);
        reg [47:0] product;
        begin
            product = gain * 48'd39797 + 48'd32768;
            gain_effective = product[31:16];
        end
    endfunction

    task write_slot(input integer slot, input [3:0] control, input [31:0] frequency,
                    input [15:0] phase, input [15:0] gain);
        begin
            words[0] = {28'd0, control};
            words[1] = frequency;
            words[2] = {16'd0, phase};
            words[3] = {16'd0, gain};
            spi_write_burst(15'h100 + 16 * slot, 4);
        end
    endtask

    task clear_slots;
        integer slot;
        for (slot = 0; slot < 8; slot = slot + 1)
            write_slot(slot, 4'd0, 32'd0, 16'd0, 16'h8000);
    endtask

    task wait_cfg(input integer cycles);
        repeat (cycles) @(posedge cfg_clk);
    endtask

    task read_status(output [31:0] value);
        spi_read(15'h003, value);
    endtask

    task clear_events;
        spi_write(15'h004, 32'h1FF);
    endtask

    // ARM and read the outcome. Returns 1 when accepted.
    task arm(output accepted);
        reg [31:0] status;
        reg [31:0] events;
        begin
            clear_events;
            spi_write(15'h002, 32'd1);
            read_status(status);
            spi_read(15'h004, events);
            accepted = !events[3];
            if (accepted && !status[5]) begin
                errors = errors + 1;
                $display("FAIL %0t: ARM neither refused nor pending", $time);
            end
        end
    endtask

    // Commit through the rx stub and switch tx, leaving nothing pending.
    task commit_and_apply;
        reg [31:0] status;
        begin
            rx_commit;
            wait (!rx_commit_request);
            wait_cfg(8);
            tx_apply;
            wait_cfg(8);
            read_status(status);
            check(!status[5] && !status[6], "ARM_PENDING and ARM_READY clear after tx_applied");
        end
    endtask

    // RAMP WORDS
    // The expected word of a slot is worked out from the formulas of the ramp
    // interface, with the slot registers as written and the committed set as
    // read back over SPI before the first case and then as last committed.
    // Offsets are taken in buffer indices.
    reg [3:0]  ramp_control [0:7];          // SLOT_CONTROL as written
    reg [15:0] ramp_gain [0:7];             // GAIN as written
    reg        old_enable [0:7];
    reg [1:0]  old_bandwidth [0:7];
    reg [15:0] old_gain_effective [0:7];
    reg [69:0] expected_ramp [0:7];
    integer    ramp_words_checked = 0;
    integer    ramp_starts_seen = 0;
    integer    ramp_stops_seen [1:3];
    integer    ramp_level_falls = 0;        // up_op below zero, no ramp-up
    integer    ramp_steps_without_ramp = 0;  // a start or stop of a commit without a ramp

    function integer offset_of(input [1:0] bandwidth);
        offset_of = bandwidth == 2'd0 ? 0 : bandwidth == 2'd1 ? 44 : 66;
    endfunction

    function [69:0] ramp_word_of(input old_on, input [1:0] old_bw, input [15:0] g_old,
                                 input new_on, input [1:0] new_bw, input [15:0] g_new,
                                 input [2:0] length);
        integer    k;
        integer    step;
        integer    level_new;
        integer    level_old;
        integer    off_offset;
        reg        ramp;
        reg        starts;
        reg        stops;
        reg [21:0] up_op;
        reg [21:0] down_op;
        reg [21:0] restart_op;
        reg [1:0]  down_class;
        begin
            k      = length;
            ramp   = k != 0;
            step   = ramp ? 1 << (6 - k) : 64;
            starts = new_on && (!old_on || old_bw != new_bw);
            stops  = old_on && (!new_on || old_bw != new_bw);

            level_new = new_on ? g_new * 64 : 0;
            level_old = old_on && !(ramp && stops) ? g_old * 64 : 0;
            up_op      = ramp && starts ? g_new * step : level_new - level_old;
            down_op    = ramp && stops ? 0 - g_old * step : 0;
            restart_op = new_on ? g_new * step : 0;

            off_offset = offset_of(old_bw);
            if (new_on && old_bw != new_bw && offset_of(new_bw) < off_offset)
                off_offset = offset_of(new_bw);
            down_class = !(ramp && stops) ? 2'd0 : off_offset == 0 ? 2'd1 : off_offset == 44 ? 2'd2 : 2'd3;

            ramp_word_of = {down_class, ramp && new_on, ramp && starts, restart_op, down_op, up_op};
        end
    endfunction

    task ramp_slot(input integer slot, input [3:0] control, input [15:0] gain);
        begin
            write_slot(slot, control, 32'd0, 16'd0, gain);
            ramp_control[slot] = control;
            ramp_gain[slot]    = gain;
        end
    endtask

    // Arms the slots as written with RAMP.LENGTH, checks every ramp word in
    // tx's armed half, commits and checks the committed half.
    task read_committed_slots;
        integer slot;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            spi_read_burst(15'h108 + 16 * slot, 4);
            old_enable[slot]         = words[0][0];
            old_bandwidth[slot]      = words[0][2:1];
            old_gain_effective[slot] = gain_effective(words[3][15:0]);
        end
    endtask

    task ramp_case(input [2:0] length);
        integer    slot;
        reg        new_on [0:7];
        reg        odd_taken;
        reg        ramp_accepted;
        reg [69:0] word;
        begin
            for (slot = 0; slot < 8; slot = slot + 1) begin
                odd_taken = slot % 2 == 1 && ramp_control[slot - 1][0] && ramp_control[slot - 1][2:1] == 2'd2;
                new_on[slot] = ramp_control[slot][0] && !odd_taken;
                expected_ramp[slot] = ramp_word_of(old_enable[slot], old_bandwidth[slot],
                                                   old_gain_effective[slot], new_on[slot],
                                                   ramp_control[slot][2:1],
                                                   gain_effective(ramp_gain[slot]), length);
            end
            spi_write(15'h050, {29'd0, length});
            arm(ramp_accepted);
            check(ramp_accepted, "ARM of a ramp case accepted");
            wait (rx_next_valid);
            check(tx_next_ramp_length === length, "armed RAMP.LENGTH in tx");
            for (slot = 0; slot < 8; slot = slot + 1) begin
                word = tx_next_ramp[70*slot +: 70];
                ramp_words_checked = ramp_words_checked + 1;
                if (word !== expected_ramp[slot]) begin
                    errors = errors + 1;
                    $display("FAIL %0t: RAMP.LENGTH %0d slot %0d armed ramp word %h, expected %h",
                             $time, length, slot, word, expected_ramp[slot]);
                end
                if (expected_ramp[slot][66])
                    ramp_starts_seen = ramp_starts_seen + 1;
                if (expected_ramp[slot][69:68] != 2'd0)
                    ramp_stops_seen[expected_ramp[slot][69:68]] = ramp_stops_seen[expected_ramp[slot][69:68]] + 1;
                if (!expected_ramp[slot][66] && expected_ramp[slot][21])
                    ramp_level_falls = ramp_level_falls + 1;
                if (length == 3'd0 && expected_ramp[slot][21:0] != 22'd0)
                    ramp_steps_without_ramp = ramp_steps_without_ramp + 1;
            end
            commit_and_apply;
            check(tx_committed_ramp_length === length, "committed RAMP.LENGTH in tx");
            for (slot = 0; slot < 8; slot = slot + 1)
                if (tx_committed_ramp[70*slot +: 70] !== expected_ramp[slot]) begin
                    errors = errors + 1;
                    $display("FAIL %0t: RAMP.LENGTH %0d slot %0d committed ramp word %h, expected %h",
                             $time, length, slot, tx_committed_ramp[70*slot +: 70], expected_ramp[slot]);
                end
            expect_read(15'h058, {29'd0, length}, "committed RAMP readback");
            for (slot = 0; slot < 8; slot = slot + 1) begin
                old_enable[slot]         = new_on[slot];
                old_bandwidth[slot]      = ramp_control[slot][2:1];
                old_gain_effective[slot] = gain_effective(ramp_gain[slot]);
            end
        end
    endtask

    // PHASES
    reg [31:0] value;
    reg [31:0] value2;
    reg        accepted;
    integer    i;
    integer    slot;
    time       eng_valid_time;
    time       tx_valid_time;
    time       rx_valid_time;

    integer      first_eng;
    integer      first_tx;
    integer      arrived_first;
    integer      arrived_later;
    reg  [543:0] pending_before;
    reg  [31:0]  commits_before;
    integer      rx_reset_edges = 0;
    integer      eng_reset_edges = 0;
    integer      tx_reset_edges = 0;
    integer      edges_before [0:2];

    integer      tx_edge_changes = 0;
    integer      withdraw_domain = -1;
    time         reset_start_time;
    time         withdraw_time;
    time         release_time;
    time         arrival_time;

    // Arrivals of the set at the domain whose reset withdraws rx's copy
    always @(posedge dut.arming.tx_transfer.destination_valid)
        if (withdraw_domain == 0)
            arrival_time = $time;
    always @(posedge dut.arming.eng_transfer.destination_valid)
        if (withdraw_domain == 1)
            arrival_time = $time;

    always @(tx_io_reset or tx_stop_request) tx_edge_changes = tx_edge_changes + 1;
    always @(posedge rx_reset)  rx_reset_edges  = rx_reset_edges + 1;
    always @(posedge eng_reset) eng_reset_edges = eng_reset_edges + 1;
    always @(posedge tx_reset)  tx_reset_edges  = tx_reset_edges + 1;

    // RELEASE ORDER AT START-UP
    // eng leaves reset before tx, so that the restart which the tx release
    // asks for finds eng running. The requests are compared in cfg cycles.
    time eng_release_time = 0;
    time tx_release_time  = 0;
    always @(negedge dut.sequencer.eng_reset_request) if (eng_release_time == 0) eng_release_time = $time;
    always @(negedge dut.sequencer.tx_reset_request)  if (tx_release_time == 0)  tx_release_time  = $time;

    // ENG RESTART TOGGLE
    integer eng_restart_changes = 0;
    reg     eng_restart_in_reset = 1'b0;
    always @(rx_eng_restart) begin
        eng_restart_changes = eng_restart_changes + 1;
        if (eng_reset || dut.sequencer.eng_reset_request)
            eng_restart_in_reset = 1'b1;
    end

    always @(posedge eng_next_valid) eng_valid_time = $time;
    always @(posedge tx_next_valid)  tx_valid_time  = $time;
    always @(posedge rx_next_valid)  rx_valid_time  = $time;

    // ARM TO ARM_READY
    // An ARM is timed from the rising spi_sclk edge of its 32nd bit. It is
    // left untimed when a clock stops or a domain is held in reset before the
    // bound, and when rx commits the set before cfg has seen its handshake end,
    // which leaves ARM_READY clear.
    time    sclk_rise_time  = 0;
    time    arm_word_time   = 0;
    time    arm_ready_time  = 0;
    time    arm_ready_worst = 0;
    integer arms_timed      = 0;
    integer arms_untimed    = 0;
    integer arms_committed  = 0;
    reg     arm_disturbed;

    always @(posedge spi_sclk) sclk_rise_time = $time;
    always @(posedge dut.arm_ready) arm_ready_time = $time;

    always @(posedge dut.arm_request) begin
        arm_word_time = sclk_rise_time;
        check($time - sclk_rise_time <= 10 * CFG_HALF, "ARM request within 5 cfg cycles of its 32nd bit");
    end

    // FIRST CYCLE AFTER AN ENG OR TX RESET
    // The copies of the sets that eng and tx read are taken at the first
    // rising edge at which the unit's eng_reset or tx_reset port is low.
    reg          eng_reset_seen = 1'b1;
    reg          tx_reset_seen  = 1'b1;
    integer      eng_first_cycles = 0;
    integer      tx_first_cycles  = 0;
    reg [1088:0] eng_first_word;
    reg [1088:0] tx_first_word;
    reg [1088:0] eng_word_before;
    reg [1088:0] tx_word_before;
    wire [1088:0] eng_word = {eng_next_valid, eng_committed_config, eng_next_config};
    wire [1088:0] tx_word  = {tx_next_valid, tx_committed_config, tx_next_config};

    always @(posedge eng_clk) begin
        if (eng_reset_seen && !eng_reset) begin
            eng_first_cycles = eng_first_cycles + 1;
            eng_first_word   = eng_word;
        end
        eng_reset_seen = eng_reset;
    end

    always @(posedge tx_clk) begin
        if (tx_reset_seen && !tx_reset) begin
            tx_first_cycles = tx_first_cycles + 1;
            tx_first_word   = tx_word;
        end
        tx_reset_seen = tx_reset;
    end

    task snapshot_words(output integer eng_count, output integer tx_count);
        begin
            eng_word_before = eng_word;
            tx_word_before  = tx_word;
            eng_count       = eng_first_cycles;
            tx_count        = tx_first_cycles;
        end
    endtask

    // WRITE TO EFFECT
    // CONTROL and CAPTURE writes are timed from the rising spi_sclk edge of
    // their 32nd bit to the change at the ports of the unit. The bound allows
    // the pin synchronizer a third edge, which a simulation never takes, so
    // a simulated write must also land a cycle inside it.
    time    write_least = 0;
    time    write_worst = 0;
    integer writes_timed = 0;

    task time_write;
        time delay;
        begin
            delay = $time - sclk_rise_time;
            writes_timed = writes_timed + 1;
            if (writes_timed == 1 || delay < write_least)
                write_least = delay;
            if (delay > write_worst)
                write_worst = delay;
            check(delay >= 6 * CFG_HALF && delay <= WRITE_BOUND - 2 * CFG_HALF,
                  "CONTROL or CAPTURE write in effect 3 to 4 cfg cycles after its 32nd bit in simulation");
        end
    endtask

    always @(dac_a_txenable or dac_b_txenable or playback_enable)
        if (board_reset_n && !cfg_reset)
            time_write;
    always @(capture_start)
        if (capture_start != 2'b00)
            time_write;

    always @(posedge dut.arm_pending) begin
        arm_disturbed = 1'b0;
        while (!dut.arm_ready && !dut.arming.committed_flag && $time <= arm_word_time + ARM_READY_BOUND) begin
            arm_disturbed = arm_disturbed || !rx_running || !ref_running || !pll_lock ||
                            dut.rx_held || dut.eng_held || dut.tx_held;
            @(negedge cfg_clk);
        end
        if (arm_disturbed)
            arms_untimed = arms_untimed + 1;
        else if (!dut.arm_ready && dut.arming.committed_flag)
            arms_committed = arms_committed + 1;
        else begin
            arms_timed = arms_timed + 1;
            check(dut.arm_ready === 1'b1 && arm_ready_time - arm_word_time <= ARM_READY_BOUND,
                  "ARM_READY within the bound of the ARM word");
            if (!dut.arm_ready) begin
                wait (dut.arm_ready || !dut.arm_pending);
                arm_ready_time = $time;
            end
            if (dut.arm_ready && arm_ready_time - arm_word_time > arm_ready_worst)
                arm_ready_worst = arm_ready_time - arm_word_time;
        end
    end

`ifdef WORD_NEGATIVE
    // A tx set word that never leaves cfg must stop the simulation when tx
    // leaves its reset
    initial force dut.arming.tx_transfer.hold_off = 1'b1;
`endif

    initial begin
        for (i = 0; i < 32768; i = i + 1)
            ram[i] = 32'd0;

        // RESET, AND AN ACCESS IN THE FIRST CFG CYCLE AFTER IT
        #(1000000);
        @(negedge cfg_clk);
        board_reset_n = 1'b1;
        @(negedge cfg_reset);
        #(1000);
        spi_read(15'h000, value);
        check(value === 32'hB0DC0001, "ID read in the first cycle after reset");
        @(negedge cfg_clk);
        board_reset_n = 1'b0;
        #(400000);
        board_reset_n = 1'b1;
        @(negedge cfg_reset);
        spi_write(15'h005, 32'h155);
        expect_read(15'h005, 32'h155, "IRQ_MASK written in the first cycle after reset");
        spi_write(15'h005, 32'h000);

        // START-UP
        #(2000000);
        expect_read(15'h003, 32'h892, "STATUS before the PLL locks");
        pll_lock = 1'b1;
        wait (!tx_reset && !eng_reset && !rx_reset);
        check(ref_alarm === 1'b0, "ref_alarm low once locked");
        check(tx_io_reset === 1'b0 && tx_stop_request === 1'b0, "tx edge clocks started");
        check(eng_release_time != 0 && tx_release_time - eng_release_time == 24 * 2 * CFG_HALF,
              "eng released 24 cfg cycles before tx at start-up");
        check(rx_io_reset === 1'b0 && rx_stop_request === 1'b0, "rx edge clock started");
        wait_cfg(40);
        check(eng_next_valid === 1'b0 && tx_next_valid === 1'b0 && rx_next_valid === 1'b0,
              "nothing armed after reset");
        check(slot_of(tx_committed_config, 3) === {16'd19899, 52'd0},
              "default committed set in tx, all slots off with unity gain");
        check(slot_of(rx_committed_config, 7) === {16'd19899, 52'd0},
              "default committed set in rx");

        // READ-ONLY AND READ-WRITE REGISTERS
        expect_read(15'h000, 32'hB0DC0001, "ID");
        expect_read(15'h00E, LATENCY, "LATENCY");
        expect_read(15'h006, 32'd122880, "FRAME_LENGTH reset value");
        expect_read(15'h030, 32'd8192, "PLAYBACK_LENGTH_A reset value");
        expect_read(15'h031, 32'd8192, "PLAYBACK_LENGTH_B reset value");
        expect_read(15'h001, 32'd0, "CONTROL reset value");
        expect_read(15'h0FF, 32'd0, "unmapped address");
        expect_read(15'h183, 32'd0, "slot address beyond slot 7");

        spi_write(15'h001, 32'hFFFF_FFFF);
        expect_read(15'h001, 32'h0000_0307, "CONTROL keeps its defined bits");
        wait_cfg(10);
        check(dac_a_txenable === 1'b1 && dac_b_txenable === 1'b1, "TXENABLE pins follow CONTROL");
        check(rx_host_timed === 1'b1, "HOST_TIMED reaches rx");
        check(playback_enable === 2'b11, "PLAYBACK bits");
        spi_write(15'h001, 32'h0000_0100);
        wait_cfg(10);
        check(dac_a_txenable === 1'b1 && dac_b_txenable === 1'b0, "TXENABLE_B cleared");
        check(rx_host_timed === 1'b0 && playback_enable === 2'b00, "CONTROL cleared");

        spi_write(15'h006, 32'd1000);
        expect_read(15'h006, 32'd992, "FRAME_LENGTH low four bits cleared");
        spi_write(15'h006, 32'd100);
        expect_read(15'h006, 32'd256, "FRAME_LENGTH raised to 256");
        spi_write(15'h006, 32'd2048);
        wait_cfg(10);
        check(rx_frame_length === 21'd2048, "FRAME_LENGTH reaches rx");

        spi_write(15'h030, 32'd100);
        expect_read(15'h030, 32'd100, "PLAYBACK_LENGTH_A written");
        spi_write(15'h030, 32'd0);
        expect_read(15'h030, 32'd1, "PLAYBACK_LENGTH_A raised to 1");
        spi_write(15'h031, 32'd9000);
        expect_read(15'h031, 32'd8192, "PLAYBACK_LENGTH_B held to 8192");
        spi_write(15'h030, 32'd4000);
        wait_cfg(10);
        check(playback_length_a === 14'd4000 && playback_length_b === 14'd8192,
              "playback lengths");

        i = lane_loads;
        spi_write(15'h013, 32'hFFFF_FF55);
        spi_write(15'h018, 32'h7F);
        expect_read(15'h013, 32'h55, "LANE_DELAY3 keeps seven bits");
        expect_read(15'h018, 32'h7F, "LANE_DELAY8");
        expect_read(15'h010, 32'h00, "LANE_DELAY0 untouched");
        wait_cfg(10);
        check(rx_lane_delay[27:21] === 7'h55 && rx_lane_delay[62:56] === 7'h7F, "lane delays reach rx");
        check(lane_loads == i + 2, "one load pulse per lane delay write");

        i = capture_pulses;
        spi_write(15'h032, 32'd2);
        wait_cfg(10);
        check(capture_pulses == i + 1 && capture_bits == 2'b10, "CAPTURE B start pulse");

        // CLOCK MONITORS, NOMINAL 153.6 FOR RX, TX AND REF AND 115.2 FOR ENG
        wait_cfg(2 * WINDOW);
        spi_read(15'h020, value);
        check(value >= 152 && value <= 155, "CLOCK_RX");
        spi_read(15'h021, value);
        check(value >= 152 && value <= 155, "CLOCK_TX");
        spi_read(15'h022, value);
        check(value >= 114 && value <= 117, "CLOCK_ENG");
        spi_read(15'h023, value);
        check(value >= 152 && value <= 155, "CLOCK_REF");

        // STATUS LEVELS
        rx_word_aligned = 1'b1;
        rx_framing      = 1'b1;
        tx_mute         = 1'b0;
        tx_capture_busy = 2'b10;
        wait_cfg(4);
        read_status(value);
        check(value === 32'h20F, "STATUS with PLL, link clock, alignment, framing and capture B");
        tx_capture_busy = 2'b00;
        wait_cfg(4);
        spi_read(15'h004, value);
        check(value[7] === 1'b1, "CAPTURE_DONE on the end of a capture");

        // EVENTS, W1C AND IRQ
        clear_events;
        expect_read(15'h004, 32'd0, "EVENTS cleared");
        check(irq_n === 1'b1, "irq_n high with no events");
        spi_write(15'h005, 32'h008);
        spi_write(15'h002, 32'd0);
        expect_read(15'h004, 32'd0, "ARM with bit 0 clear does nothing");
        spi_write(15'h0108, 32'hFFFF);
        expect_read(15'h108, 32'd0, "committed slot register ignores writes");

        // SHADOW SLOT REGISTERS
        for (slot = 0; slot < 8; slot = slot + 1)
            write_slot(slot, slot[3:0] ^ 4'hA, 32'h1000_0000 * slot + 32'h123, 16'h111 * slot,
                       16'h8000 + slot);
        for (slot = 0; slot < 8; slot = slot + 1) begin
            spi_read_burst(15'h100 + 16 * slot, 12);
            check(words[0] === {28'd0, slot[3:0] ^ 4'hA}, "SLOT_CONTROL readback");
            check(words[1] === 32'h1000_0000 * slot + 32'h123, "FREQUENCY readback");
            check(words[2] === {16'd0, 16'h111 * slot[15:0]}, "PHASE readback");
            check(words[3] === {16'd0, 16'h8000 + slot[15:0]}, "GAIN readback");
            check(words[4] === 32'd0 && words[7] === 32'd0, "gap in the slot block reads zero");
            check(words[8] === 32'd0 && words[11] === 32'h8000, "committed values unchanged by shadow writes");
        end
        clear_slots;

        // BURSTS
        words[0] = 32'h0000_0001;
        words[1] = 32'h0000_0003;       // ARM at 0x002 is written as part of the burst
        words[2] = 32'hFFFF_FFFF;       // STATUS is read-only
        words[3] = 32'h0000_0000;       // EVENTS, nothing to clear
        words[4] = 32'h0000_00AA;       // IRQ_MASK
        words[5] = 32'd4096;            // FRAME_LENGTH
        spi_write_burst(15'h001, 6);
        spi_read_burst(15'h000, 7);
        check(words[0] === 32'hB0DC0001, "burst read ID");
        check(words[1] === 32'h1, "burst read CONTROL");
        check(words[3][5] === 1'b1, "burst ARM of an all-off set accepted");
        check(words[5] === 32'hAA, "burst read IRQ_MASK");
        check(words[6] === 32'd4096, "burst read FRAME_LENGTH");
        wait (rx_next_valid);
        commit_and_apply;
        spi_write(15'h001, 32'd0);
        spi_write(15'h005, 32'd0);

        // RAM_DATA STEPPING, WITH THE POINTER WRAPPING
        spi_write(15'h040, 32'd2);
        spi_write(15'h041, 32'd8190);
        for (i = 0; i < 5; i = i + 1)
            words[i] = 32'hCAFE_0000 + i;
        spi_write_burst(15'h042, 5);
        check(ram[{2'd2, 13'd8190}] === 32'hCAFE_0000 && ram[{2'd2, 13'd8191}] === 32'hCAFE_0001 &&
              ram[{2'd2, 13'd0}] === 32'hCAFE_0002 && ram[{2'd2, 13'd2}] === 32'hCAFE_0004,
              "RAM_DATA write burst steps the pointer and wraps");
        expect_read(15'h041, 32'd3, "RAM_ADDRESS after a five-word write burst");
        for (i = 0; i < 8; i = i + 1)
            ram[{2'd1, 13'd100 + i[12:0]}] = 32'h5A5A_0000 + i;
        spi_write(15'h040, 32'd1);
        spi_write(15'h041, 32'd100);
        spi_read_burst(15'h042, 6);
        for (i = 0; i < 6; i = i + 1)
            check(words[i] === 32'h5A5A_0000 + i, "RAM_DATA read burst");
        expect_read(15'h041, 32'd106, "RAM_ADDRESS after a six-word read burst");
        spi_read_burst(15'h040, 4);
        check(words[0] === 32'd1 && words[1] === 32'd106, "burst from RAM_SELECT reads select and pointer");
        check(words[2] === 32'h5A5A_0006 && words[3] === 32'h5A5A_0007, "then the RAM data");
        expect_read(15'h041, 32'd108, "pointer after two RAM_DATA words in a burst");

        // A word cut short writes nothing and does not step.
        spi_begin;
        spi_bits(16, 32'h0042, value);
        spi_bits(20, 32'hFFFFF, value);
        spi_end;
        check(ram[{2'd1, 13'd108}] === 32'd0, "cut-short RAM_DATA write writes nothing");
        expect_read(15'h041, 32'd108, "cut-short RAM_DATA write does not step");
        spi_begin;
        spi_bits(16, 32'h8042, value);
        spi_bits(32, 32'd0, value);
        spi_bits(12, 32'd0, value2);
        spi_end;
        expect_read(15'h041, 32'd109, "a read cut short after one word steps once");

        // COUNTERS
        parity_pending = 5;
        wait_cfg(10);
        expect_read(15'h008, 32'd5, "PARITY_ERRORS counts");
        spi_write(15'h008, 32'd0);
        expect_read(15'h008, 32'd0, "PARITY_ERRORS cleared by a write");
        parity_pending = 3;
        wait_cfg(10);
        expect_read(15'h008, 32'd3, "PARITY_ERRORS after the clear");

        // A read while the counter runs returns one value between the ends.
        parity_pending = 2000;
        wait_cfg(20);
        spi_read(15'h008, value);
        wait (parity_pending == 0);
        wait_cfg(10);
        check(value > 3 && value < 2003, "PARITY_ERRORS snapshot while counting");
        expect_read(15'h008, 32'd2003, "PARITY_ERRORS after the run");

        // The host count survives an rx reset, which clears the rx counter.
        spi_write(15'h007, 32'd1);
        wait (rx_reset);
        wait (!rx_reset);
        check(rx_parity_count === 32'd0, "rx counter cleared by its reset");
        parity_pending = 4;
        wait_cfg(10);
        expect_read(15'h008, 32'd2007, "PARITY_ERRORS kept across an rx reset");

        dut.parity_counter.count = 32'hFFFF_FFFD;
        parity_pending = 6;
        wait_cfg(10);
        expect_read(15'h008, 32'hFFFF_FFFF, "PARITY_ERRORS saturates");
        spi_write(15'h008, 32'd0);

        // SOFT RESETS, ONE DOMAIN EACH
        edges_before[0] = rx_reset_edges;
        edges_before[1] = eng_reset_edges;
        edges_before[2] = tx_reset_edges;
        wait_cfg(20);
        i = eng_restart_changes;
        eng_restart_in_reset = 1'b0;
        snapshot_words(first_eng, first_tx);
        spi_write(15'h007, 32'd2);
        wait_cfg(40);
        check(eng_first_cycles == first_eng + 1 && eng_first_word === eng_word_before,
              "eng copies hold both sets in the first eng cycle after SOFT_RESET.ENG");
        check(eng_reset_edges == edges_before[1] + 1 && !eng_reset, "SOFT_RESET.ENG pulses eng");
        check(eng_restart_changes == i + 1 && !eng_restart_in_reset,
              "SOFT_RESET.ENG toggles the eng restart bit in rx once, after the eng release");
        check(rx_reset_edges == edges_before[0] && tx_reset_edges == edges_before[2],
              "SOFT_RESET.ENG leaves rx and tx alone");
        spi_write(15'h007, 32'd4);
        wait (tx_reset);
        check(tx_io_reset === 1'b0 && tx_stop_request === 1'b0 && eng_reset === 1'b0 && rx_reset === 1'b0,
              "SOFT_RESET.TX holds the tx domain alone, its edge clocks and serializers running");
        tx_edge_changes = 0;
        wait (!tx_reset);
        check(tx_edge_changes == 0, "tx edge clocks and serializers never stopped through SOFT_RESET.TX");
        wait_cfg(4);
        check(tx_first_cycles == first_tx + 1 && tx_first_word === tx_word_before,
              "tx copies hold both sets in the first tx cycle after SOFT_RESET.TX");

        // ARM ACCEPTED
        // Slot 3 is the odd half of the 20 MHz pair on slot 2, so its reserved
        // bandwidth is ignored and it is switched off in the armed set.
        write_slot(0, 4'b0011, 32'd1000000000, 16'h1234, 16'h8000);
        write_slot(2, 4'b1101, LIMIT_20MHZ[31:0], 16'h0001, 16'h4000);
        write_slot(3, 4'b0111, 32'd5, 16'h0002, 16'h0003);
        write_slot(5, 4'b0001, 32'd0 - LIMIT_5MHZ[31:0], 16'hFFFF, 16'hFFFF);
        spi_write(15'h051, 32'hFFFFFFFF);
        expect_read(15'h051, 32'h00001F1F, "TRIM keeps bits 12:8 and 4:0");
        expect_read(15'h059, 32'h0, "committed TRIM zero before a commit");
        arm(accepted);
        check(accepted, "ARM of a valid set accepted");
        wait (rx_next_valid);
        wait_cfg(10);
        read_status(value);
        check(value[5] && value[6], "ARM_PENDING and ARM_READY once rx holds the set");
        check(eng_valid_time < rx_valid_time && tx_valid_time < rx_valid_time,
              "eng and tx hold the set before rx");
        check(slot_of(tx_next_config, 0) === {gain_effective(16'h8000), 16'h1234, 32'd1000000000, 4'b0011},
              "slot 0 in tx");
        check(slot_of(eng_next_config, 2) === {gain_effective(16'h4000), 16'h0001, LIMIT_20MHZ[31:0], 4'b1101},
              "slot 2 in eng");
        check(slot_of(rx_next_config, 3) === {gain_effective(16'h0003), 16'h0002, 32'd5, 4'b0110},
              "slot 3 switched off under the 20 MHz pair");
        check(slot_of(tx_next_config, 5) === {gain_effective(16'hFFFF), 16'hFFFF, 32'd0 - LIMIT_5MHZ[31:0], 4'b0001},
              "slot 5 at the negative 5 MHz limit");
        check(tx_next_trim === 10'h3FF, "TRIM in tx's armed set");
        check(gain_effective(16'h8000) === 16'd19899 && gain_effective(16'hFFFF) === 16'd39796,
              "g_eff of unity and full gain");

        // A second ARM while the set is pending is refused.
        pending_before = tx_next_config;
        write_slot(1, 4'b0001, 32'd0, 16'd0, 16'h8000);
        spi_write(15'h051, 32'h00000102);
        arm(accepted);
        check(!accepted, "ARM while pending refused");
        wait_cfg(20);
        check(tx_next_config === pending_before && rx_next_config === pending_before,
              "pending set unchanged by the refused ARM");
        check(tx_next_trim === 10'h3FF, "armed TRIM unchanged by the refused ARM");

        // COMMIT
        clear_events;
        spi_read(15'h00C, commits_before);
        rx_commit;
        wait (rx_commit_handover);
        check(!rx_commit_acknowledge, "handover level before the acknowledge");
        wait (rx_commit_acknowledge);
        @(negedge cfg_clk);
        check(!rx_commit_handover, "handover level down once every domain holds the committed set");
        wait (!rx_commit_request);
        check(!acknowledge_seen_valid, "rx never sees the acknowledge while its set is still valid");
        check(rx_next_valid === 1'b0, "rx set retired at the commit");
        wait_cfg(20);
        check(eng_next_valid && !tx_next_valid, "eng keeps the set until the switch, tx drops it at the commit");
        check(slot_of(rx_committed_config, 2) === slot_of(eng_next_config, 2) &&
              slot_of(tx_committed_config, 5) === slot_of(tx_next_config, 5),
              "committed set distributed");
        check(tx_committed_trim === 10'h3FF, "committed TRIM in tx");
        expect_read(15'h059, 32'h00001F1F, "committed TRIM readback");
        spi_write(15'h059, 32'h0);
        expect_read(15'h059, 32'h00001F1F, "committed TRIM ignores writes");
        expect_read(15'h051, 32'h00000102, "shadow TRIM keeps the write after the refused ARM");
        expect_read(15'h050, 32'h0, "RAMP reset value");
        expect_read(15'h058, 32'h0, "committed RAMP reset value");
        check(tx_next_ramp_length === 3'd0 && tx_committed_ramp_length === 3'd0,
              "no ramp length in tx's sets after reset");
        spi_read_burst(15'h128, 4);
        check(words[0] === 32'hD && words[1] === LIMIT_20MHZ[31:0] && words[2] === 32'h1 && words[3] === 32'h4000,
              "committed slot 2 readback");
        spi_read(15'h138, value);
        check(value === 32'h6, "committed slot 3 readback shows it switched off");
        spi_read(15'h004, value);
        check(value[2] === 1'b1, "EVENTS.COMMITTED");
        expect_read(15'h00C, commits_before + 32'd1, "COMMITS");
        read_status(value);
        check(value[5] && value[6], "still pending until the output switch");
        tx_apply;
        wait_cfg(10);
        read_status(value);
        check(!value[5] && !value[6], "pending cleared by tx_applied");
        check(!eng_next_valid && !tx_next_valid, "eng and tx sets retired");

        // SWITCH REPORT BEFORE THE COMMIT
        // A set with no slot on before or after is applied by tx as soon as it
        // holds it. ARM_PENDING waits for the commit as well, and then for
        // the settling time after it.
        clear_slots;
        arm(accepted);
        check(accepted, "ARM of an empty set");
        wait (rx_next_valid);
        tx_apply;
        wait_cfg(100);
        read_status(value);
        check(value[5] && value[6], "pending after the switch report, until the commit");
        rx_commit;
        wait (dut.arming.committed_flag);
        wait_cfg(60);
        check(!tx_next_valid, "tx set retired at the commit");
        check(dut.arm_pending === 1'b1 && eng_next_valid, "pending and eng set held while the commit settles");
        wait_cfg(10);
        check(dut.arm_pending === 1'b0, "pending cleared after the commit, the report seen before it");
        wait_cfg(10);
        check(!eng_next_valid && !tx_next_valid, "eng and tx sets retired after the early report");

        // A commit flag with nothing armed commits nothing and is counted.
        clear_events;
        rx_commit;
        wait_cfg(10);
        spi_read(15'h004, value);
        check(value[8] === 1'b1 && value[2] === 1'b0, "COMMIT_UNARMED and no COMMITTED");
        check(!rx_commit_request, "no request for an unarmed commit flag");

        // ARM REFUSED
        clear_slots;
        write_slot(3, 4'b0101, 32'd0, 16'd0, 16'h8000);
        arm(accepted);
        check(!accepted, "20 MHz on an odd slot refused");
        clear_slots;
        write_slot(4, 4'b0111, 32'd0, 16'd0, 16'h8000);
        arm(accepted);
        check(!accepted, "reserved bandwidth refused");
        clear_slots;
        write_slot(6, 4'b0011, LIMIT_10MHZ[31:0] + 32'd1, 16'd0, 16'h8000);
        arm(accepted);
        check(!accepted, "10 MHz one above its tuning limit refused");
        clear_slots;
        write_slot(6, 4'b0101, 32'd0 - LIMIT_20MHZ[31:0] - 32'd1, 16'd0, 16'h8000);
        arm(accepted);
        check(!accepted, "20 MHz one below its negative tuning limit refused");
        clear_slots;
        write_slot(7, 4'b0001, 32'h8000_0000, 16'd0, 16'h8000);
        arm(accepted);
        check(!accepted, "most negative frequency refused");
        check(!rx_next_valid && !eng_next_valid && !tx_next_valid, "refused sets are not distributed");

        // Disabled slots are not checked.
        clear_slots;
        write_slot(7, 4'b0110, 32'h8000_0000, 16'd0, 16'h8000);
        write_slot(6, 4'b0011, LIMIT_10MHZ[31:0], 16'd0, 16'h8000);
        arm(accepted);
        check(accepted, "disabled slot with a bad setting and a slot at its limit accepted");
        wait (rx_next_valid);
        commit_and_apply;

        // COMMIT WITH AN RX RESET IN THE MIDDLE OF THE HANDSHAKE
        clear_slots;
        write_slot(1, 4'b1011, 32'd12345, 16'd7, 16'h2000);
        arm(accepted);
        check(accepted, "ARM before the interrupted commit");
        wait (rx_next_valid);
        wait_cfg(4);
        clear_events;
        spi_read(15'h00C, commits_before);
        tx_mute = 1'b0;
        rx_commit;
        rx_running = 1'b0;              // link clock lost right after the commit
        wait (rx_reset);
        tx_mute = 1'b1;                 // the output mutes on the link loss
        check(rx_commit_request === 1'b1, "request held while rx has no clock");
        check(rx_commit_acknowledge === 1'b0, "acknowledge waits until rx holds the retired set");
        spi_read_burst(15'h118, 4);
        check(words[0] === 32'hB && words[1] === 32'd12345, "commit reached cfg across the link loss");
        read_status(value);
        check(value[5] && !value[1], "still pending, link clock lost");
        spi_read(15'h004, value);
        check(value[5] === 1'b1 && value[2] === 1'b1, "LINK_CLOCK_LOST and COMMITTED");
        rx_running = 1'b1;
        wait (rx_commit_acknowledge);
        wait (!rx_commit_request);
        wait (!rx_reset);
        wait_cfg(10);
        check(!acknowledge_seen_valid, "rx never sees the acknowledge while its set is still valid");
        check(!rx_commit_acknowledge, "acknowledge dropped after the request");
        check(rx_next_valid === 1'b0, "rx does not get the committed set back as armed");
        check(slot_of(rx_committed_config, 1) === {gain_effective(16'h2000), 16'd7, 32'd12345, 4'b1011},
              "rx holds the committed set after its reset");
        expect_read(15'h00C, commits_before + 32'd1, "COMMITS counted once across the rx reset");
        read_status(value);
        check(value[5], "pending until tx restarts");
        tx_mute = 1'b0;                 // tx anchors on the committed set
        wait_cfg(10);
        read_status(value);
        check(!value[5] && !value[6], "pending cleared by the tx restart");
        check(!eng_next_valid && !tx_next_valid, "eng and tx sets retired after the restart");

        // COMMIT WITH A SOFT RX RESET LANDING IN THE HANDSHAKE
        write_slot(1, 4'b0011, 32'd777, 16'd0, 16'h8000);
        arm(accepted);
        check(accepted, "ARM before the commit with a soft rx reset");
        wait (rx_next_valid);
        spi_read(15'h00C, commits_before);
        rx_commit;
        @(posedge cfg_clk);
        force dut.soft_reset = 3'b001;
        @(posedge cfg_clk);
        release dut.soft_reset;
        wait (rx_reset);
        check(rx_commit_request === 1'b1, "request kept through the rx reset");
        wait (!rx_commit_request);
        wait (!rx_reset);
        wait_cfg(10);
        check(!acknowledge_seen_valid, "no acknowledge with the set valid, soft rx reset");
        check(rx_next_valid === 1'b0, "rx set retired across the soft rx reset");
        spi_read_burst(15'h118, 2);
        check(words[0] === 32'h3 && words[1] === 32'd777, "commit across the soft rx reset");
        expect_read(15'h00C, commits_before + 32'd1, "COMMITS once across the soft rx reset");
        tx_apply;
        wait_cfg(10);
        read_status(value);
        check(!value[5], "pending cleared after the commit across the soft rx reset");

        // AN ARMED SET SURVIVES AN RX RESET
        write_slot(1, 4'b0000, 32'd0, 16'd0, 16'h8000);
        arm(accepted);
        wait (rx_next_valid);
        spi_write(15'h007, 32'd1);
        wait (rx_reset);
        wait (!rx_reset);
        wait_cfg(10);
        check(rx_next_valid === 1'b1, "armed set still valid in rx after its reset");
        commit_and_apply;

        // COMMIT BEFORE ARM_READY
        // rx commits as soon as it holds the set, before cfg has seen the end
        // of the handshake, so ARM_READY never rises for this set.
        write_slot(1, 4'b0011, 32'd555, 16'd0, 16'h8000);
        clear_events;
        spi_write(15'h002, 32'd1);
        wait (rx_next_valid);
        rx_commit;
        wait (dut.arming.committed_flag);
        check(!dut.arm_ready, "ARM_READY clear when rx commits before the handshake ends");
        wait (!rx_commit_request);
        tx_apply;
        wait_cfg(80);
        read_status(value);
        check(!value[5] && !value[6], "pending cleared after a commit before ARM_READY");
        spi_read(15'h004, value);
        check(value[2] === 1'b1 && value[3] === 1'b0, "COMMITTED set for the commit before ARM_READY");

        // ARM WHILE THE LINK CLOCK IS STOPPED
        // rx resends its word on the link loss and cannot finish, so it misses
        // the walk and reloads its armed half once its clock is back.
        pending_before = rx_committed_config;
        write_slot(4, 4'b0011, 32'd4321, 16'd9, 16'h1000);
        rx_running = 1'b0;
        wait (rx_reset);
        wait_cfg(20);
        arm(accepted);
        check(accepted, "ARM with the link clock stopped");
        wait_cfg(100);
        read_status(value);
        check(value[5] && !value[6], "pending and not ready while rx has no clock");
        check(slot_of(tx_next_config, 4) === {gain_effective(16'h1000), 16'd9, 32'd4321, 4'b0011},
              "tx holds the set armed without rx");
        rx_running = 1'b1;
        wait (rx_next_valid);
        check(slot_of(rx_next_config, 4) === {gain_effective(16'h1000), 16'd9, 32'd4321, 4'b0011},
              "rx reloaded the armed set that it missed");
        check(rx_committed_config === pending_before, "rx committed set kept across the missed walk");
        wait (!rx_reset);
        wait_cfg(40);
        read_status(value);
        check(value[5] && value[6], "ready once rx holds the set after its clock returns");
        commit_and_apply;

        // SWITCH REPORT IN A TX RESET AND IN THE FIRST CYCLE AFTER IT
        // tx stays muted through its resets, so that no end of a mute stands
        // for the switch. A report while tx_reset is asserted is ignored, and
        // one in the first tx cycle after it ends is taken.
        clear_slots;
        write_slot(2, 4'b0011, 32'd2468, 16'd0, 16'h8000);
        arm(accepted);
        check(accepted, "ARM before the switch reports around a tx reset");
        wait (rx_next_valid);
        tx_mute = 1'b1;
        rx_commit;
        wait (!rx_commit_request);
        wait_cfg(80);
        spi_write(15'h007, 32'd4);
        wait (tx_reset);
        @(posedge tx_clk);
        tx_applied <= 1'b1;
        @(posedge tx_clk);
        tx_applied <= 1'b0;
        check(tx_reset === 1'b1, "switch report sent while tx_reset is asserted");
        wait (!tx_reset);
        wait_cfg(100);
        read_status(value);
        check(value[5] === 1'b1, "switch report while tx is in reset ignored");
        spi_write(15'h007, 32'd4);
        wait (tx_reset);
        @(negedge tx_reset);
        tx_applied <= 1'b1;
        @(posedge tx_clk);
        check(tx_reset === 1'b0, "switch report in the first tx cycle after the reset");
        tx_applied <= 1'b0;
        wait_cfg(100);
        read_status(value);
        check(value[5] === 1'b0 && value[6] === 1'b0, "switch report in the first tx cycle after the reset taken");
        tx_mute = 1'b0;
        wait_cfg(10);

        // A SET ARRIVING AS ENG AND TX LEAVE RESET
        // The SOFT_RESET pulse of eng and tx is forced at a chosen cfg cycle
        // after the ARM request, which the host cannot time, so that the
        // armed set reaches eng and tx before, in and after the first cycle
        // after their release. Each first-cycle copy is the whole old or the
        // whole new word, and the new set is taken in the end.
        arrived_first = 0;
        arrived_later = 0;
        for (i = 0; i < 14; i = i + 1) begin
            write_slot(6, 4'b0011, 32'd1000 + i, 16'd0, 16'h8000);
            snapshot_words(first_eng, first_tx);
            fork
                spi_write(15'h002, 32'd1);
                begin
                    @(posedge dut.arm_request);
                    repeat (i + 1) @(negedge cfg_clk);
                    force dut.soft_reset = 3'b110;
                    @(negedge cfg_clk);
                    release dut.soft_reset;
                end
            join
            wait (rx_next_valid);
            wait_cfg(40);
            check(eng_next_valid && slot_of(eng_next_config, 6) === {16'd19899, 16'd0, 32'd1000 + i, 4'b0011} &&
                  tx_next_valid && slot_of(tx_next_config, 6) === {16'd19899, 16'd0, 32'd1000 + i, 4'b0011},
                  "set armed across an eng and tx reset reaches both");
            check(eng_first_cycles == first_eng + 1 && tx_first_cycles == first_tx + 1,
                  "one release of eng and tx for each forced pulse");
            check(eng_first_word === eng_word_before || eng_first_word === eng_word,
                  "eng copy in its first cycle is the whole old or new word");
            check(tx_first_word === tx_word_before || tx_first_word === tx_word,
                  "tx copy in its first cycle is the whole old or new word");
            if (eng_first_word === eng_word && tx_first_word === tx_word)
                arrived_first = arrived_first + 1;
            if (eng_first_word === eng_word_before || tx_first_word === tx_word_before)
                arrived_later = arrived_later + 1;
            commit_and_apply;
        end
        $display("Set arriving at the eng and tx release: %0d of 14 by the first cycle, %0d after it",
                 arrived_first, arrived_later);
        check(arrived_first > 0 && arrived_later > 0, "armed sets reach eng and tx on both sides of their release");

        // ARMED SET WITHDRAWN FROM RX BY AN ENG OR A TX RESET
        // rx gives up its copy while the reset has cleared that of eng or tx,
        // and gets it back only after the set has reached that domain again.
        // A commit flag in between finds nothing armed.
        for (i = 0; i < 2; i = i + 1) begin
            write_slot(1, 4'b0011, 32'd900 + i, 16'd0, 16'h8000);
            arm(accepted);
            check(accepted, "ARM before the withdrawal");
            wait (rx_next_valid);
            wait_cfg(20);
            read_status(value);
            check(value[5] && value[6], "ready before the withdrawal");
            withdraw_domain = i;
            withdraw_time   = 0;
            release_time    = 0;
            arrival_time    = 0;
            spi_read(15'h00C, commits_before);
            clear_events;
            fork
                begin
                    @(negedge cfg_clk);
                    if (i == 0)
                        force dut.soft_reset = 3'b100;
                    else
                        force dut.soft_reset = 3'b010;
                    @(negedge cfg_clk);
                    release dut.soft_reset;
                end
                begin
                    wait (i == 0 ? tx_reset : eng_reset);
                    reset_start_time = $time;
                    wait (!rx_next_valid);
                    withdraw_time = $time;
                    check(dut.arm_pending && !dut.arm_ready, "pending and not ready while rx's copy is withdrawn");
                    rx_commit;
                end
                begin
                    wait (i == 0 ? tx_reset : eng_reset);
                    wait (i == 0 ? !tx_reset : !eng_reset);
                    release_time = $time;
                    check(!rx_next_valid, "rx holds no armed set when eng or tx leaves reset");
                end
            join
            $display("Withdrawal by a%0s reset: rx set cleared %0d ns after the reset asserts",
                     i == 0 ? " tx" : "n eng", (withdraw_time - reset_start_time) / 1000);
            wait_cfg(10);
            spi_read(15'h004, value);
            check(value[8] === 1'b1 && value[2] === 1'b0 && !rx_commit_request,
                  "a commit flag with rx's copy withdrawn commits nothing");
            wait (rx_next_valid);
            rx_valid_time = $time;
            check(arrival_time > release_time && arrival_time < rx_valid_time,
                  "rx gets the set back after it has reached eng or tx again");
            wait_cfg(20);
            read_status(value);
            check(value[5] && value[6], "ready again after the withdrawal");
            expect_read(15'h00C, commits_before, "no commit counted while withdrawn");
            commit_and_apply;
        end

        // RAMP REGISTER AND REFUSALS
        spi_write(15'h050, 32'hFFFF_FFFF);
        expect_read(15'h050, 32'h7, "RAMP keeps bits 2:0");
        spi_write(15'h058, 32'h5);
        expect_read(15'h058, 32'h0, "committed RAMP ignores writes");
        clear_slots;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            ramp_control[slot] = 4'd0;
            ramp_gain[slot]    = 16'h8000;
        end
        spi_write(15'h006, 32'd4096);
        for (i = 0; i < 3; i = i + 1) begin
            spi_write(15'h050, i == 0 ? 32'd1 : i == 1 ? 32'd2 : 32'd7);
            arm(accepted);
            check(!accepted, "reserved RAMP.LENGTH refused");
        end
        spi_write(15'h006, 32'd1008);
        expect_read(15'h006, 32'd1008, "FRAME_LENGTH one step below 1,024");
        for (i = 3; i <= 6; i = i + 1) begin
            spi_write(15'h050, i);
            arm(accepted);
            check(!accepted, "ramp with FRAME_LENGTH below 1,024 refused");
        end
        wait_cfg(40);
        check(!rx_next_valid && !eng_next_valid && !tx_next_valid, "refused ramp sets are not distributed");
        spi_write(15'h006, 32'd256);

        // RAMP WORDS
        // Each case arms every slot. Starts and stops at every bandwidth and
        // every R, bandwidth changes both ways, a 20 MHz carrier taking and
        // leaving slot 2j+1, gain changes with and without a ramp, and no ramp.
        for (i = 1; i <= 3; i = i + 1)
            ramp_stops_seen[i] = 0;
        read_committed_slots;
        ramp_case(3'd0);                    // FRAME_LENGTH 256 without a ramp
        spi_write(15'h006, 32'd1024);

        ramp_slot(0, 4'b0001, 16'h8000);    // starts at 5, 10 and 20 MHz
        ramp_slot(1, 4'b0011, 16'h4000);
        ramp_slot(2, 4'b0101, 16'h1234);
        ramp_slot(3, 4'b0001, 16'h2222);    // under the 20 MHz pair
        ramp_slot(4, 4'b1011, 16'hFFFF);
        ramp_slot(5, 4'b0001, 16'h0001);
        ramp_slot(7, 4'b0001, 16'h7FFF);
        ramp_case(3'd6);

        ramp_slot(0, 4'b0011, 16'h9000);    // 5 to 10 MHz
        ramp_slot(1, 4'b0001, 16'h4000);    // 10 to 5 MHz
        ramp_slot(2, 4'b0011, 16'h1234);    // 20 to 10 MHz, slot 3 starts
        ramp_slot(4, 4'b0101, 16'hFFFF);    // 10 to 20 MHz, slot 5 stops
        ramp_slot(7, 4'b0000, 16'h7FFF);    // 5 MHz stops
        ramp_case(3'd3);

        ramp_slot(0, 4'b0101, 16'h9000);    // 10 to 20 MHz, slot 1 stops
        ramp_slot(2, 4'b0001, 16'h1000);    // 10 to 5 MHz
        ramp_slot(3, 4'b0011, 16'h2222);    // 5 to 10 MHz
        ramp_slot(4, 4'b0001, 16'hFFFF);    // 20 to 5 MHz, slot 5 starts
        ramp_slot(5, 4'b0001, 16'h0100);
        ramp_slot(6, 4'b0011, 16'h3000);
        ramp_case(3'd4);

        ramp_slot(0, 4'b0001, 16'h9000);    // 20 to 5 MHz, slot 1 starts
        ramp_slot(1, 4'b0011, 16'h4000);
        ramp_slot(2, 4'b0101, 16'h1000);    // 5 to 20 MHz, slot 3 stops
        ramp_slot(4, 4'b0011, 16'hFFFF);    // 5 to 10 MHz
        ramp_slot(5, 4'b0000, 16'h0100);    // 5 MHz stops
        ramp_slot(6, 4'b0101, 16'h3000);    // 10 to 20 MHz
        ramp_slot(7, 4'b0001, 16'h0040);    // under the 20 MHz pair
        ramp_case(3'd5);

        ramp_slot(0, 4'b0001, 16'h8000);    // gain down and up with a ramp
        ramp_slot(1, 4'b0011, 16'h5000);
        ramp_slot(2, 4'b0000, 16'h1000);    // 20 MHz stops, slot 3 starts
        ramp_slot(6, 4'b0000, 16'h3000);    // 20 MHz stops, slot 7 starts
        ramp_case(3'd6);

        ramp_slot(0, 4'b0011, 16'h6000);    // without a ramp: bandwidth change,
        ramp_slot(1, 4'b0000, 16'h5000);    // stop, start and gain change
        ramp_slot(2, 4'b0001, 16'h7000);
        ramp_slot(3, 4'b0011, 16'h1111);
        ramp_slot(5, 4'b0001, 16'h0010);
        ramp_case(3'd0);

        ramp_slot(0, 4'b0000, 16'h8000);    // stops and a gain change with a
        ramp_slot(3, 4'b0011, 16'h3333);    // ramp, of carriers started without
        ramp_slot(5, 4'b0000, 16'h0010);    // one
        ramp_case(3'd3);

        $display("Ramp words: %0d checked, %0d ramped starts, ramped stops %0d at offset 0, %0d at 44, %0d at 66, %0d level falls, %0d steps without a ramp",
                 ramp_words_checked, ramp_starts_seen, ramp_stops_seen[1], ramp_stops_seen[2],
                 ramp_stops_seen[3], ramp_level_falls, ramp_steps_without_ramp);
        check(ramp_starts_seen >= 6 && ramp_stops_seen[1] >= 2 && ramp_stops_seen[2] >= 2 &&
              ramp_stops_seen[3] >= 2 && ramp_level_falls >= 1 && ramp_steps_without_ramp >= 6,
              "ramp cases reach every start, stop class and step kind");
        spi_write(15'h050, 32'd4);
        clear_slots;
        arm(accepted);
        wait (rx_next_valid);
        commit_and_apply;
        expect_read(15'h058, 32'd4, "committed RAMP before the board reset");

        // REFERENCE LOSS
        snapshot_words(first_eng, first_tx);
        clear_events;
        ref_running = 1'b0;
        pll_lock    = 1'b0;
        wait (ref_alarm);
        wait_cfg(4);
        check(eng_reset === 1'b1 && tx_reset === 1'b1 && tx_stop_request === 1'b1 && tx_io_reset === 1'b1,
              "eng and tx held with the reference lost");
        read_status(value);
        check(value[7] === 1'b1 && value[0] === 1'b0, "STATUS.REF_ALARM without PLL_LOCK");
        spi_read(15'h004, value);
        check(value[4] === 1'b1, "EVENTS.REF_LOST");
        spi_write(15'h005, 32'h010);
        wait_cfg(3);
        check(irq_n === 1'b0, "irq_n low on a masked event");
        spi_write(15'h004, 32'h010);
        wait_cfg(3);
        check(irq_n === 1'b1, "irq_n high once the event is cleared");
        ref_running = 1'b1;
        #(3000000);
        pll_lock = 1'b1;
        wait (!ref_alarm);
        wait (!tx_reset && !eng_reset);
        check(tx_stop_request === 1'b0, "tx restarted after relock");
        wait_cfg(4);
        check(eng_first_cycles == first_eng + 1 && eng_first_word === eng_word_before &&
              tx_first_cycles == first_tx + 1 && tx_first_word === tx_word_before,
              "eng and tx copies hold both sets in the first cycle after a reference loss");

        // SPI AT THE SHORTEST HIGH AND LOW TIMES, AT MANY PHASES
        for (i = 0; i < 12; i = i + 1) begin
            sclk_high = (i % 2) ? 120000 : 200000;
            sclk_low  = (i % 2) ? 200000 : 120000;
            cs_lead   = 120000 + 3333 * i;
            #(1777 * i);
            spi_write(15'h005, 32'h100 + i);
            expect_read(15'h005, 32'h100 + i, "IRQ_MASK at 120 ns high or low time");
            spi_write(15'h001, {22'd0, i[1:0], 5'd0, i[3:2], 1'b0});
            spi_write(15'h032, {30'd0, i[1:0] | 2'b01});
            expect_read(15'h000, 32'hB0DC0001, "ID at 120 ns high or low time");
        end

        check(miso_unknown == 0, "spi_miso known at every sampling edge");

        $display("ARM to ARM_READY: %0d ARMs timed, worst %0d ns against %0d ns, %0d untimed with a clock stopped or a domain in reset, %0d committed first",
                 arms_timed, arm_ready_worst / 1000, ARM_READY_BOUND / 1000, arms_untimed, arms_committed);
        check(arms_timed >= 1, "at least one ARM timed to ARM_READY");
        $display("Write to effect: %0d CONTROL and CAPTURE writes timed, %0d to %0d ns against %0d ns",
                 writes_timed, write_least / 1000, write_worst / 1000, WRITE_BOUND / 1000);
        check(writes_timed >= 20, "CONTROL and CAPTURE writes timed at every SPI phase");

        // BOARD RESET CLEARS BOTH RAMP VALUES
        @(negedge cfg_clk);
        board_reset_n = 1'b0;
        #(400000);
        board_reset_n = 1'b1;
        @(negedge cfg_reset);
        expect_read(15'h050, 32'd0, "RAMP cleared by the board reset");
        expect_read(15'h058, 32'd0, "committed RAMP cleared by the board reset");
        check(tx_next_ramp_length === 3'd0 && tx_committed_ramp_length === 3'd0 &&
              tx_committed_ramp === 560'd0, "tx's ramp lengths and committed words cleared by the board reset");

        if (errors != 0)
            $fatal(1, "FAIL tb_cfg_top, %0d errors", errors);
        $display("PASS tb_cfg_top");
        $finish;
    end

    initial begin
        #(40000000000);
        $fatal(1, "FAIL tb_cfg_top: time-out");
    end

endmodule
