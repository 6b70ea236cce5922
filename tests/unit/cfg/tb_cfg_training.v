`timescale 1ps / 1ps

// cfg_top lane training registers against an rx stub of the lane counts and CHECKING.
module tb_cfg_training;

    localparam integer CFG_HALF = 20000;
    localparam integer RX_HALF  = 4069;
    localparam integer TX_HALF  = 4068;
    localparam integer ENG_HALF = 5425;
    localparam integer REF_HALF = 4069;
    localparam integer WINDOW   = 500;
    localparam [31:0]  LATENCY  = 32'd301;
    localparam integer LANES    = 17;        // SELF_ERRORS0-8, then CROSS_ERRORS0-7

    localparam [14:0] LINK_CONTROL    = 15'h060;
    localparam [14:0] TRAINING_CLEAR  = 15'h061;
    localparam [14:0] LANE_SLIP0      = 15'h062;
    localparam [14:0] TRAINING_STATUS = 15'h070;
    localparam [14:0] SELF_ERRORS0    = 15'h071;
    localparam [14:0] LANE_DELAY0     = 15'h010;
    localparam [14:0] SOFT_RESET      = 15'h007;

    integer errors = 0;

    task check(input condition, input [8*100-1:0] text);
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

    always #(CFG_HALF) cfg_clk = !cfg_clk;
    always #(RX_HALF)  rx_clk  = !rx_clk;
    always #(TX_HALF)  tx_clk  = !tx_clk;
    always #(ENG_HALF) eng_clk = !eng_clk;
    always #(REF_HALF) ref_clk = !ref_clk;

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
    wire [23:0]  rx_lane_slip;
    wire         rx_training;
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

    // RX STUB
    // Each count steps once per rx cycle while it has steps left, runs on the
    // rx board reset alone and is shown as a registered Gray code, as the
    // receiver's counts are. CHECKING falls in an rx reset.
    reg  [4:0]  lane_count [0:LANES-1];
    integer     steps_left [0:LANES-1];
    reg  [84:0] lane_gray = 85'd0;
    reg         checking_level = 1'b0;
    wire        rx_checking = checking_level && !rx_reset;
    integer     lane;

    initial
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            lane_count[lane] = 5'd0;
            steps_left[lane] = 0;
        end

    always @(posedge rx_clk or posedge rx_board_reset)
        if (rx_board_reset) begin
            for (lane = 0; lane < LANES; lane = lane + 1)
                lane_count[lane] <= 5'd0;
            lane_gray <= 85'd0;
        end else
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (steps_left[lane] > 0) begin
                    lane_count[lane] <= lane_count[lane] + 5'd1;
                    steps_left[lane] = steps_left[lane] - 1;
                end
                lane_gray[5*lane +: 5] <= lane_count[lane] ^ (lane_count[lane] >> 1);
            end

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
        .rx_lane_slip          (rx_lane_slip),
        .rx_training           (rx_training),
        .rx_commit_request     (1'b0),
        .rx_commit_acknowledge (rx_commit_acknowledge),
        .rx_commit_handover    (rx_commit_handover),
        .rx_eng_restart        (rx_eng_restart),
        .rx_parity_errors      (32'd0),
        .rx_position_errors    (32'd0),
        .rx_framing_losses     (32'd0),
        .rx_commits            (32'd0),
        .rx_rate_errors        (32'd0),
        .rx_commit_unarmed     (32'd0),
        .rx_word_aligned       (1'b0),
        .rx_framing            (1'b0),
        .rx_checking           (rx_checking),
        .rx_self_errors        (lane_gray[44:0]),
        .rx_cross_errors       (lane_gray[84:45]),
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
        .tx_applied            (1'b0),
        .tx_mutes              (32'd0),
        .tx_missing_samples    (32'd0),
        .tx_mute               (1'b1),
        .tx_capture_busy       (2'b00),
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
        .gate_closed           (1'b1),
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
        .ram_read_data         (32'd0),
        .latency               (LATENCY)
    );


    // SPI HOST
    integer sclk_high = 160000;
    integer sclk_low  = 160000;
    integer cs_lead   = 160000;
    reg [31:0] words [0:63];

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

    task wait_cfg(input integer cycles);
        repeat (cycles) @(posedge cfg_clk);
    endtask

    // EXPECTED COPIES
    integer expected_count [0:LANES-1];

    // Steps lane i by first + i * increment, then waits until cfg has them all.
    task step_lanes(input integer first, input integer increment);
        integer i;
        begin
            for (i = 0; i < LANES; i = i + 1) begin
                steps_left[i] = first + i * increment;
                expected_count[i] = expected_count[i] + first + i * increment;
                if (expected_count[i] > 65535)
                    expected_count[i] = 65535;
            end
            wait_steps;
        end
    endtask

    task wait_steps;
        integer i;
        integer busy;
        begin
            busy = 1;
            while (busy) begin
                @(posedge rx_clk);
                busy = 0;
                for (i = 0; i < LANES; i = i + 1)
                    if (steps_left[i] != 0)
                        busy = 1;
            end
            wait_cfg(8);
        end
    endtask

    task forget_counts;
        integer i;
        for (i = 0; i < LANES; i = i + 1)
            expected_count[i] = 0;
    endtask

    // Burst read from TRAINING_STATUS of the status and the 17 counts
    task expect_counts(input [1:0] status, input [8*64-1:0] text);
        integer i;
        begin
            spi_read_burst(TRAINING_STATUS, 18);
            if (words[0] !== {30'd0, status}) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: TRAINING_STATUS 0x%08h, expected 0x%08h", $time, text, words[0], status);
            end
            for (i = 0; i < LANES; i = i + 1)
                if (words[1 + i] !== expected_count[i]) begin
                    errors = errors + 1;
                    $display("FAIL %0t: %0s: %0s%0d reads %0d, expected %0d", $time, text,
                             i < 9 ? "SELF_ERRORS" : "CROSS_ERRORS", i < 9 ? i : i - 9, words[1 + i],
                             expected_count[i]);
                end
        end
    endtask

    // ACCESS AT A CHOSEN CFG EDGE
    // The strobe of an access is the cfg edge at which the register bus writes
    // or samples the register. The release of a reset is the first cfg edge
    // at which the domain's reset port reads low again (watched 0 rx, 1 eng,
    // 2 tx) or, for watched 3, at which cfg's count logic sees rx no longer held.
    // A SOFT_RESET pulse is forced at the cfg cycle that puts the strobe at a
    // chosen offset from the release, which the host cannot time, and moved
    // until it lands there.
    reg  [14:0] target_address = 15'h7FFF;
    time        strobe_time  = 0;
    time        clear_time   = 0;
    time        release_time = 0;
    integer     watched = 0;
    reg         reset_level;
    reg         reset_before = 1'b0;

    always @(posedge cfg_clk) begin
        if ((dut.bus_write || dut.bus_read) && dut.bus_address == target_address)
            strobe_time = $time;
        if (|dut.training_counters.clear)
            clear_time = $time;
        reset_level = watched == 0 ? rx_reset : watched == 1 ? eng_reset : watched == 2 ? tx_reset
                                   : dut.training_counters.rx_held;
        if (reset_before && !reset_level && release_time == 0)
            release_time = $time;
        reset_before = reset_level;
    end

    integer start_to_strobe [0:1];           // cfg cycles, read then write
    integer force_to_release [0:3];

    // Cycles from a cfg falling edge to the strobe of an access started there
    task measure_strobe(input write);
        time    start;
        reg [31:0] ignored;
        begin
            @(negedge cfg_clk);
            start = $time;
            target_address = 15'h005;
            if (write)
                spi_write(15'h005, 32'h0);
            else
                spi_read(15'h005, ignored);
            start_to_strobe[write] = (strobe_time - start + CFG_HALF) / (2 * CFG_HALF);
            target_address = 15'h7FFF;
        end
    endtask

    task force_reset(input integer kind);
        begin
            @(negedge cfg_clk);
            case (kind)
                1:       force dut.soft_reset = 3'b010;
                2:       force dut.soft_reset = 3'b100;
                default: force dut.soft_reset = 3'b001;
            endcase
            @(negedge cfg_clk);
            release dut.soft_reset;
        end
    endtask

    task measure_reset(input integer kind);
        time start;
        begin
            release_time = 0;
            watched = kind;
            @(negedge cfg_clk);
            start = $time;
            force_reset(kind);
            wait (release_time != 0);
            force_to_release[kind] = (release_time - start + CFG_HALF) / (2 * CFG_HALF);
            wait_cfg(40);
        end
    endtask

    // kind: 0 rx, 1 eng, 2 tx, 3 rx with the release seen by the count logic.
    // Returns the read value and whether the strobe landed at the offset.
    // A write that misses is undone, so that only the write that lands can
    // carry the new value.
    task access_at_release(input integer kind, input write, input [14:0] address, input [31:0] data,
                           input [31:0] previous, input integer offset, output [31:0] value,
                           output landed);
        integer attempt;
        integer lead;
        integer got;
        time    start;
        begin
            landed = 1'b0;
            attempt = 0;
            while (!landed && attempt < 16) begin
                attempt = attempt + 1;
                release_time = 0;
                strobe_time  = 0;
                clear_time   = 0;
                watched      = kind;
                target_address = address;
                lead = start_to_strobe[write] - force_to_release[kind] + offset;
                @(negedge cfg_clk);
                start = $time;
                fork
                    if (write)
                        spi_write(address, data);
                    else
                        spi_read(address, value);
                    begin
                        repeat (lead - 1) @(negedge cfg_clk);
                        force_reset(kind);
                    end
                join
                wait (release_time != 0);
                if (kind == 3 && address == TRAINING_CLEAR)
                    strobe_time = clear_time;
                if (strobe_time >= release_time)
                    got = (strobe_time - release_time) / (2 * CFG_HALF);
                else
                    got = -((release_time - strobe_time) / (2 * CFG_HALF));
                // The eng and tx releases move with the phase of their clock,
                // so a miss by one cycle is left to that phase every other try,
                // and the tries start at different phases.
                if (got == offset)
                    landed = 1'b1;
                else if (got - offset > 1 || offset - got > 1 || attempt % 2 == 1)
                    force_to_release[kind] = force_to_release[kind] + offset - got;
                if (!landed && write && address != TRAINING_CLEAR) begin
                    wait_cfg(20);
                    spi_write(address, previous);
                end
                target_address = 15'h7FFF;
                wait_cfg(60 + attempt);
            end
        end
    endtask

    // Expected read value of a training register
    reg [31:0] slip_written [0:7];
    reg        training_written = 1'b0;

    function [31:0] register_value(input [14:0] address, input [1:0] status);
        begin
            if (address == LINK_CONTROL)
                register_value = {31'd0, training_written};
            else if (address >= LANE_SLIP0 && address < LANE_SLIP0 + 8)
                register_value = {29'd0, slip_written[address - LANE_SLIP0][2:0]};
            else if (address == TRAINING_STATUS)
                register_value = {30'd0, status};
            else if (address > TRAINING_STATUS && address <= TRAINING_STATUS + LANES)
                register_value = expected_count[address - SELF_ERRORS0];
            else
                register_value = 32'd0;
        end
    endfunction

    function [23:0] slips_of(input integer dummy);
        integer s;
        begin
            for (s = 0; s < 8; s = s + 1)
                slips_of[3*s +: 3] = slip_written[s][2:0];
        end
    endfunction

    // The rx copies of TRAINING and the slips, checked once the transfers have had time
    task expect_rx_copies(input [8*64-1:0] text);
        begin
            wait_cfg(60);
            if (rx_training !== training_written || rx_lane_slip !== slips_of(0)) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: rx_training %b rx_lane_slip %h, expected %b and %h", $time, text,
                         rx_training, rx_lane_slip, training_written, slips_of(0));
            end
        end
    endtask

    task write_slip(input integer lane_number, input [31:0] data);
        begin
            spi_write(LANE_SLIP0 + lane_number, data);
            slip_written[lane_number] = data;
        end
    endtask

    task write_training(input [31:0] data);
        begin
            spi_write(LINK_CONTROL, data);
            training_written = data[0];
        end
    endtask

    task clear_counts(input [31:0] data);
        begin
            spi_write(TRAINING_CLEAR, data);
            forget_counts;
        end
    endtask

    // rx_training must hold through an rx reset
    integer training_drops = 0;
    always @(negedge rx_training)
        if (training_written && board_reset_n)
            training_drops = training_drops + 1;

    // PHASES
    reg [31:0] value;
    reg [31:0] data;
    reg        landed;
    integer    i;
    integer    kind;
    integer    register;
    reg [14:0] address;
    reg [1:0]  status;
    integer    accesses_landed = 0;
    integer    drops_before;

    initial begin
        for (i = 0; i < 8; i = i + 1)
            slip_written[i] = 32'd0;
        forget_counts;

        // START-UP
        #(1000000);
        @(negedge cfg_clk);
        board_reset_n = 1'b1;
        pll_lock = 1'b1;
        wait (!tx_reset && !eng_reset && !rx_reset);
        wait_cfg(20);

        // RESET VALUES, NEIGHBOURS AND READ-BACK
        spi_read_burst(15'h05A, 54);
        for (i = 0; i < 54; i = i + 1)
            check(words[i] === 32'd0 || i == 22, "training registers and their neighbours read zero after reset");
        check(words[22][31:2] === 30'd0 && words[22][1] === 1'b0, "TRAINING_STATUS after reset: CHECKING clear, no other bit");

        for (i = 0; i < 16; i = i + 1) begin
            address = i < 6 ? 15'h05A + i : 15'h06A + i - 6;
            spi_write(address, 32'hFFFF_FFFF);
        end
        for (i = 0; i < 14; i = i + 1)
            spi_write(15'h082 + i, 32'hFFFF_FFFF);
        spi_read_burst(15'h05A, 6);
        for (i = 0; i < 6; i = i + 1)
            check(words[i] === 32'd0, "unmapped 0x05A to 0x05F read zero after a write");
        spi_read_burst(15'h06A, 6);
        for (i = 0; i < 6; i = i + 1)
            check(words[i] === 32'd0, "unmapped 0x06A to 0x06F read zero after a write");
        spi_read_burst(15'h082, 14);
        for (i = 0; i < 14; i = i + 1)
            check(words[i] === 32'd0, "unmapped 0x082 to 0x08F read zero after a write");

        write_training(32'hFFFF_FFFF);
        expect_read(LINK_CONTROL, 32'h1, "LINK_CONTROL keeps bit 0 only");
        expect_rx_copies("TRAINING set reaches rx");
        write_training(32'hFFFF_FFFE);
        expect_read(LINK_CONTROL, 32'h0, "LINK_CONTROL cleared");
        expect_rx_copies("TRAINING clear reaches rx");
        for (i = 0; i < 8; i = i + 1)
            write_slip(i, 32'hFFFF_FFF8 | ((3 * i + 5) % 8));
        for (i = 0; i < 8; i = i + 1)
            expect_read(LANE_SLIP0 + i, (3 * i + 5) % 8, "LANE_SLIP keeps bits 2:0 only");
        expect_rx_copies("slips reach rx");
        words[0] = 32'h7; words[1] = 32'h4; words[2] = 32'h3;
        spi_write_burst(LANE_SLIP0 + 2, 3);
        slip_written[2] = 7; slip_written[3] = 4; slip_written[4] = 3;
        spi_read_burst(LINK_CONTROL, 10);
        check(words[0] === 32'd0 && words[1] === 32'd0, "LINK_CONTROL and TRAINING_CLEAR in a burst read");
        for (i = 0; i < 8; i = i + 1)
            check(words[2 + i] === {29'd0, slip_written[i][2:0]}, "LANE_SLIP0 to 7 in a burst read");
        expect_rx_copies("slips of a burst write reach rx");
        spi_write(LANE_DELAY0 + 3, 32'd77);
        wait_cfg(60);
        check(rx_lane_delay[27:21] === 7'd77 && rx_lane_slip === slips_of(0),
              "a LANE_DELAY write keeps the slips in rx");
        spi_write(TRAINING_CLEAR, 32'hFFFF_FFFF);
        expect_read(TRAINING_CLEAR, 32'd0, "TRAINING_CLEAR reads zero");

        // COUNTS, EXACT THROUGH MANY WRAPS OF THE RX COUNTS
        clear_counts(32'd0);
        step_lanes(100, 37);
        expect_counts(2'b00, "counts after 100 + 37 i steps");
        for (i = 0; i < LANES; i = i + 1)
            spi_write(SELF_ERRORS0 + i, 32'h0);
        spi_write(TRAINING_STATUS, 32'h3);
        expect_counts(2'b00, "writes to the counts and the status ignored");
        step_lanes(3, 1);
        expect_counts(2'b00, "counts after a few more steps");

        // CLEAR OF EVERY COPY AND VOID IN ONE CYCLE
        write_training(32'h1);
        wait_cfg(10);
        write_training(32'h0);
        spi_read(TRAINING_STATUS, value);
        check(value === 32'h1, "VOID set while TRAINING is set and CHECKING reads 0");
        fork
            clear_counts(32'hDEAD_BEEF);
            begin
                wait ((|dut.training_counters.clear) === 1'b1);
                check((&dut.training_counters.clear) === 1'b1, "every copy of the clear in the same cycle");
                check(dut.training_counters.status[0] === 1'b1, "VOID set before the clear");
                for (i = 0; i < LANES; i = i + 1)
                    check(dut.training_counters.counts[16*i +: 16] !== 16'd0, "every copy nonzero before the clear");
                @(posedge cfg_clk);
                #1;
                check(dut.training_counters.counts === 272'd0 && dut.training_counters.status[0] === 1'b0,
                      "TRAINING_CLEAR clears all 17 copies and VOID in the same cfg cycle");
            end
        join
        expect_counts(2'b00, "counts and VOID after TRAINING_CLEAR");

        // SATURATION
        step_lanes(40000, 0);
        expect_counts(2'b00, "counts at 40000");
        step_lanes(25545, 0);
        expect_counts(2'b00, "counts driven past 65535");
        step_lanes(200, 1);
        expect_counts(2'b00, "counts stay at 65535");
        clear_counts(32'd1);
        expect_counts(2'b00, "saturated counts cleared");
        step_lanes(5, 0);
        expect_counts(2'b00, "counts after the clear of saturated copies");

        // VOID
        // TRAINING clear: CHECKING low does not set it.
        checking_level = 1'b0;
        clear_counts(32'd0);
        wait_cfg(50);
        expect_counts(2'b00, "VOID clear with CHECKING low and TRAINING clear");

        // TRAINING set: CHECKING low sets it, high leaves it clear.
        write_training(32'h1);
        clear_counts(32'd0);
        wait_cfg(20);
        expect_counts(2'b01, "VOID set with CHECKING low and TRAINING set");
        checking_level = 1'b1;
        wait_cfg(10);
        clear_counts(32'd0);
        wait_cfg(50);
        expect_counts(2'b10, "VOID clear with CHECKING high and TRAINING set");
        @(posedge rx_clk) checking_level = 1'b0;
        repeat (100) @(posedge rx_clk);
        checking_level = 1'b1;
        wait_cfg(20);
        expect_counts(2'b11, "VOID set by CHECKING low for 100 rx cycles, and kept");
        write_training(32'h1);
        words[0] = 32'h5;
        spi_write_burst(LANE_SLIP0, 1);
        slip_written[0] = 32'h5;
        expect_counts(2'b11, "VOID kept across other writes");
        clear_counts(32'd0);
        wait_cfg(20);
        expect_counts(2'b10, "VOID cleared by TRAINING_CLEAR alone");

        // rx reset after a clear, TRAINING set and clear. rx keeps TRAINING.
        drops_before = training_drops;
        measure_reset(0);
        expect_counts(2'b11, "VOID set by an rx reset with TRAINING set");
        check(training_drops == drops_before, "rx_training held through an rx reset");
        expect_rx_copies("TRAINING and slips in rx after an rx reset");
        write_training(32'h0);
        clear_counts(32'd0);
        wait_cfg(20);
        expect_counts(2'b10, "VOID clear before an rx reset with TRAINING clear");
        measure_reset(0);
        expect_counts(2'b11, "VOID set by an rx reset with TRAINING clear");
        checking_level = 1'b0;

        // A clear in the last cfg cycle in which rx is held leaves VOID clear,
        // one a cycle earlier leaves it set.
        measure_strobe(1'b0);
        measure_strobe(1'b1);
        measure_reset(1);
        measure_reset(2);
        measure_reset(3);
        access_at_release(3, 1'b1, TRAINING_CLEAR, 32'd0, 32'd0, -1, value, landed);
        forget_counts;
        check(landed, "TRAINING_CLEAR placed in the last cfg cycle with rx held");
        check(clear_time == release_time - 2 * CFG_HALF, "clear taken in the last held cycle");
        expect_counts(2'b00, "VOID clear after a clear in the last held cycle");
        access_at_release(3, 1'b1, TRAINING_CLEAR, 32'd0, 32'd0, -2, value, landed);
        check(landed, "TRAINING_CLEAR placed a cycle before the last held cycle");
        expect_counts(2'b01, "VOID set after a clear one cycle before the last held cycle");

        // Writes of TRAINING and a slip in the last cfg cycles with rx held
        // and in the middle of the hold
        for (i = 0; i < 3; i = i + 1) begin
            data = 32'h3 + i;
            access_at_release(3, 1'b1, LANE_SLIP0 + 5, data, slip_written[5], i == 2 ? -10 : -1 - i, value, landed);
            slip_written[5] = data;
            check(landed, "LANE_SLIP5 written with rx held");
            expect_rx_copies("slip written with rx held reaches rx");
            data = {31'd0, !training_written};
            access_at_release(3, 1'b1, LINK_CONTROL, data, {31'd0, training_written}, i == 2 ? -10 : -1 - i, value,
                              landed);
            training_written = data[0];
            check(landed, "LINK_CONTROL written with rx held");
            expect_rx_copies("TRAINING written with rx held reaches rx");
        end

        // ACCESS IN THE FIRST CFG CYCLE AFTER AN RX, ENG OR TX RESET
        // Each register in turn, the writes with new values, the reads of
        // known values.
        measure_reset(0);
        for (kind = 0; kind < 3; kind = kind + 1) begin
            step_lanes(10 + kind, 3);
            for (register = 0; register < 28; register = register + 1) begin
                address = register < 10 ? LINK_CONTROL + register : TRAINING_STATUS + register - 10;
                if (register < 10) begin
                    // Writes
                    data = address == LINK_CONTROL ? {31'h0, !training_written}
                                                   : 32'hFFFF_FFF0 | (register * 5 + kind);
                    clear_counts(32'd0);
                    access_at_release(kind, 1'b1, address, data, register_value(address, 2'b00), 0, value, landed);
                    if (address == LINK_CONTROL)
                        training_written = data[0];
                    else if (address != TRAINING_CLEAR)
                        slip_written[address - LANE_SLIP0] = data;
                    check(landed, "write placed in the first cfg cycle after the reset");
                    expect_read(address, register_value(address, 2'b00),
                                "register written in the first cfg cycle after a reset");
                    expect_rx_copies("rx copies after a write in the first cfg cycle after a reset");
                    if (address == TRAINING_CLEAR) begin
                        step_lanes(0, 0);
                        expect_counts({1'b0, training_written}, "counts and VOID cleared in the first cfg cycle after a reset");
                        step_lanes(10 + kind, 3);
                    end
                end else begin
                    // Reads, with TRAINING clear so that VOID follows the reset alone
                    if (training_written)
                        write_training(32'h0);
                    spi_write(TRAINING_CLEAR, 32'd0);
                    access_at_release(kind, 1'b0, address, 32'd0, 32'd0, 0, value, landed);
                    check(landed, "read placed in the first cfg cycle after the reset");
                    status = {1'b0, kind == 0};
                    if (value !== register_value(address, status)) begin
                        errors = errors + 1;
                        $display("FAIL %0t: read of 0x%03h in the first cfg cycle after the %0s reset: 0x%08h, expected 0x%08h",
                                 $time, address, kind == 0 ? "rx" : kind == 1 ? "eng" : "tx", value,
                                 register_value(address, status));
                    end
                end
                accesses_landed = accesses_landed + landed;
            end
        end
        $display("Accesses in the first cfg cycle after an rx, eng or tx reset: %0d of 84 placed", accesses_landed);

        // ACCESS IN THE FIRST CFG CYCLE AFTER THE BOARD RESET
        // A transaction starts in the first cycle after cfg leaves reset: a
        // burst write of every writable training register, then a burst
        // read of all of them.
        for (i = 0; i < 2; i = i + 1) begin
            @(negedge cfg_clk);
            board_reset_n = 1'b0;
            #(400000);
            board_reset_n = 1'b1;
            for (lane = 0; lane < 8; lane = lane + 1)
                slip_written[lane] = 32'd0;
            training_written = 1'b0;
            forget_counts;
            @(negedge cfg_reset);
            if (i == 0) begin
                spi_read_burst(LINK_CONTROL, 34);
                for (register = 0; register < 34; register = register + 1)
                    check(words[register] === 32'd0 || register == 16,
                          "board reset returns the training registers to zero");
                check(words[16][31:1] === 31'd0, "TRAINING_STATUS after the board reset");
            end else begin
                words[0] = 32'h1;
                words[1] = 32'h0;
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    words[2 + lane] = 32'hABCD_0000 | (7 - lane);
                    slip_written[lane] = 7 - lane;
                end
                training_written = 1'b1;
                spi_write_burst(LINK_CONTROL, 10);
                spi_read_burst(LINK_CONTROL, 10);
                check(words[0] === 32'h1, "LINK_CONTROL written in the first cfg cycle after the board reset");
                for (lane = 0; lane < 8; lane = lane + 1)
                    check(words[2 + lane] === 7 - lane, "LANE_SLIP written in the first cfg cycle after the board reset");
                wait (!rx_reset);
                expect_rx_copies("rx copies after a write in the first cfg cycle after the board reset");
            end
        end

        if (errors != 0)
            $fatal(1, "FAIL tb_cfg_training, %0d errors", errors);
        $display("PASS tb_cfg_training");
        $finish;
    end

    initial begin
        #(40000000000);
        $fatal(1, "FAIL tb_cfg_training: time-out");
    end

endmodule
