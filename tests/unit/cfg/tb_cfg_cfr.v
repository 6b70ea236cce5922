`timescale 1ps / 1ps

// cfg_top CFR registers against stubs of rx and of tx's page use, with the tx count snapshot module.
module tb_cfg_cfr;

    localparam integer CFG_HALF = 20000;
    localparam integer CYCLE    = 2 * CFG_HALF;
    localparam integer RX_HALF  = 4069;
    localparam integer TX_HALF  = 4069;
    localparam integer ENG_HALF = 5425;
    localparam integer REF_HALF = 4069;
    localparam integer WINDOW   = 500;
    localparam integer STAGES   = 12;           // NC of the error CORDIC
    localparam integer GUARD    = 3;            // G
    localparam integer REPORT_PERIOD = 256;     // tx cycles of the shortest meter window
    localparam integer FORMATION_CYCLES = 16;

    localparam [14:0] ARM               = 15'h002;
    localparam [14:0] STATUS            = 15'h003;
    localparam [14:0] EVENTS            = 15'h004;
    localparam [14:0] IRQ_MASK          = 15'h005;
    localparam [14:0] CFR_ENABLE        = 15'h0A0;
    localparam [14:0] CFR_THRESHOLD_A   = 15'h0A1;
    localparam [14:0] CFR_THRESHOLD_B   = 15'h0A2;
    localparam [14:0] CFR_PAGE          = 15'h0A3;
    localparam [14:0] CFR_PULSE_ADDRESS = 15'h0A4;
    localparam [14:0] CFR_PULSE_DATA    = 15'h0A5;
    localparam [14:0] CFR_PAGE_BUSY     = 15'h0A6;
    localparam [14:0] CFR_SEQUENCE      = 15'h0A7;
    localparam [14:0] CFR_ENABLE_COMMITTED = 15'h0B0;

    localparam [31:0] REFUSED = 32'h800;

    integer errors = 0;

    // Shadow, armed and committed values as the host wrote them
    reg [14:0] threshold_now [0:1];
    reg [1:0]  enable_now;
    reg [1:0]  page_now;
    reg [14:0] threshold_armed [0:1];
    reg [1:0]  enable_armed;
    reg [1:0]  page_armed;
    reg [14:0] threshold_committed [0:1];
    reg [1:0]  enable_committed = 2'b00;
    reg [1:0]  page_committed = 2'b00;

    initial begin
        threshold_committed[0] = 15'd32767;
        threshold_committed[1] = 15'd32767;
    end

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
    reg          pll_lock = 1'b1;
    wire         spi_miso;
    wire         irq_n;
    wire         rx_reset;
    wire         eng_reset;
    wire         tx_reset;
    wire         cfg_reset;
    wire         rx_next_valid;
    reg          rx_commit_request = 1'b0;
    wire         rx_commit_acknowledge;
    reg          tx_applied = 1'b0;
    wire [99:0]  tx_next_cfr;
    wire [99:0]  tx_committed_cfr;
    reg  [3:0]   cfr_page_busy = 4'd0;
    wire         cfr_pulse_write;
    wire [9:0]   cfr_pulse_address;
    wire [31:0]  cfr_pulse_data;
    wire         cfr_counts_valid;
    wire [143:0] cfr_counts;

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
        .ref_alarm             (),
        .dac_a_txenable        (),
        .dac_b_txenable        (),
        .pll_lock              (pll_lock),
        .ref_clock             (ref_clk),
        .rx_io_reset           (),
        .rx_stop_request       (),
        .tx_io_reset           (),
        .tx_stop_request       (),
        .rx_clk                (rx_clk),
        .rx_reset              (rx_reset),
        .rx_reset_units        (),
        .rx_board_reset        (),
        .rx_board_reset_units  (),
        .rx_next_config        (),
        .rx_next_valid         (rx_next_valid),
        .rx_committed_config   (),
        .rx_host_timed         (),
        .rx_frame_length       (),
        .rx_lane_delay         (),
        .rx_lane_slip          (),
        .rx_lane_delay_load    (),
        .rx_training           (),
        .rx_commit_request     (rx_commit_request),
        .rx_commit_acknowledge (rx_commit_acknowledge),
        .rx_commit_handover    (),
        .rx_eng_restart        (),
        .rx_parity_errors      (32'd0),
        .rx_position_errors    (32'd0),
        .rx_framing_losses     (32'd0),
        .rx_commits            (32'd0),
        .rx_rate_errors        (32'd0),
        .rx_commit_unarmed     (32'd0),
        .rx_word_aligned       (1'b0),
        .rx_framing            (1'b0),
        .rx_checking           (1'b0),
        .rx_self_errors        (45'd0),
        .rx_cross_errors       (40'd0),
        .eng_clk               (eng_clk),
        .eng_reset             (eng_reset),
        .eng_reset_units       (),
        .eng_next_config       (),
        .eng_next_valid        (),
        .eng_committed_config  (),
        .tx_clk                (tx_clk),
        .tx_reset              (tx_reset),
        .tx_reset_units        (),
        .tx_board_reset        (),
        .tx_next_config        (),
        .tx_next_valid         (),
        .tx_committed_config   (),
        .tx_next_trim          (),
        .tx_committed_trim     (),
        .tx_next_ramp          (),
        .tx_committed_ramp     (),
        .tx_next_ramp_length   (),
        .tx_committed_ramp_length (),
        .tx_next_cfr           (tx_next_cfr),
        .tx_committed_cfr      (tx_committed_cfr),
        .tx_applied            (tx_applied),
        .tx_mutes              (32'd0),
        .tx_missing_samples    (32'd0),
        .tx_mute               (1'b0),
        .tx_capture_busy       (2'b00),
        .power_window          (),
        .overpower_window      (),
        .overpower_level       (),
        .overpower_count       (),
        .overpower_trip        (),
        .overpower_acknowledge (),
        .overpower_request     (1'b0),
        .overpower_cause       (2'b00),
        .gate_closed           (1'b0),
        .power_snapshot_valid  (1'b0),
        .power_snapshot        (176'd0),
        .cfr_page_busy         (cfr_page_busy),
        .cfr_pulse_write       (cfr_pulse_write),
        .cfr_pulse_address     (cfr_pulse_address),
        .cfr_pulse_data        (cfr_pulse_data),
        .cfr_counts_valid      (cfr_counts_valid),
        .cfr_counts            (cfr_counts),
        .playback_enable       (),
        .playback_length_a     (),
        .playback_length_b     (),
        .capture_start         (),
        .ram_select            (),
        .ram_address           (),
        .ram_write             (),
        .ram_write_data        (),
        .ram_read_data         (32'd0),
        .latency               (32'd0)
    );

    `include "spi_host.vh"

    // COUNT SNAPSHOTS FROM TX
    // A window report every REPORT_PERIOD tx cycles, numbered from 1 after
    // each tx reset. The counts that each snapshot must carry are kept by
    // its number.
    reg [1:0]   peak = 2'b00;
    reg [1:0]   drop = 2'b00;
    reg         window_report = 1'b0;
    reg [15:0]  window_sequence = 16'd0;
    integer     report_timer = 0;
    reg [127:0] tally = 128'd0;             // {DROPS_B, PEAKS_B, DROPS_A, PEAKS_A}
    reg [127:0] reported [0:65535];

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            window_report   <= 1'b0;
            window_sequence <= 16'd0;
            report_timer    =  0;
            tally           <= 128'd0;
        end else begin
            if (window_report)
                reported[window_sequence] = tally;
            tally <= tally + {{31'd0, drop[1]}, 32'd0, 32'd0, 32'd0}
                           + {32'd0, {31'd0, peak[1]}, 32'd0, 32'd0}
                           + {32'd0, 32'd0, {31'd0, drop[0]}, 32'd0}
                           + {32'd0, 32'd0, 32'd0, {31'd0, peak[0]}};
            report_timer  = report_timer + 1;
            window_report <= report_timer % REPORT_PERIOD == 0;
            if (report_timer % REPORT_PERIOD == 0)
                window_sequence <= window_sequence + 16'd1;
        end

    tx_cfr_counts counts (
        .tx_clk          (tx_clk),
        .tx_reset        (tx_reset),
        .peak            (peak),
        .drop            (drop),
        .window_report   (window_report),
        .window_sequence (window_sequence),
        .cfg_clk         (cfg_clk),
        .cfg_reset       (cfg_reset),
        .counts_valid    (cfr_counts_valid),
        .counts          (cfr_counts)
    );

    // RX STUB
    // The commit request is an rx flop that only the board reset clears. A
    // commit is requested only while rx holds an armed set.
    reg [1:0] acknowledge_sync = 2'b00;
    reg       commit_wanted = 1'b0;

    always @(posedge rx_clk or negedge board_reset_n)
        if (!board_reset_n) begin
            acknowledge_sync  <= 2'b00;
            rx_commit_request <= 1'b0;
        end else begin
            acknowledge_sync <= {acknowledge_sync[0], rx_commit_acknowledge};
            if (acknowledge_sync[1] && rx_commit_request)
                rx_commit_request <= 1'b0;
            else if (commit_wanted && rx_next_valid && !rx_commit_request && !acknowledge_sync[1]) begin
                rx_commit_request <= 1'b1;
                commit_wanted     <= 1'b0;
            end
        end

    time commit_time = 0;

    always @(posedge cfg_clk)
        if (dut.commit_takes)
            commit_time = $time;

    task expect_committed(input [8*100-1:0] text);
        begin
            spi_transfer(1'b1, CFR_ENABLE_COMMITTED, 4);
            if (words[0] !== enable_committed || words[1] !== threshold_committed[0] ||
                words[2] !== threshold_committed[1] || words[3] !== page_committed) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: committed registers %0h %0d %0d %0h, expected %0h %0d %0d %0h", $time,
                         text, words[0], words[1], words[2], words[3], enable_committed,
                         threshold_committed[0], threshold_committed[1], page_committed);
            end
        end
    endtask

    task commit;
        begin
            commit_wanted = 1'b1;
            wait (rx_commit_request);
            threshold_committed[0] = threshold_armed[0];
            threshold_committed[1] = threshold_armed[1];
            enable_committed = enable_armed;
            page_committed   = page_armed;
            wait (!rx_commit_request);
            wait_cfg(4);
            expect_committed("committed registers after a commit");
        end
    endtask

    // TX STUB OF PAGE USE
    // The level of a page is set while it is in force or while pulses play
    // it. A switch puts the new pages in force and raises tx_applied on the
    // same edge, and the pages it leaves keep playing for play_cycles.
    // levels_silent holds every level low, as a tx that has not reported.
    reg [1:0] in_force = 2'b00;
    reg [3:0] playing = 4'd0;
    reg       levels_silent = 1'b0;
    time      applied_time = 0;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            cfr_page_busy <= 4'd0;
        else
            cfr_page_busy <= levels_silent ? 4'd0
                           : {in_force[1], !in_force[1], in_force[0], !in_force[0]} | playing;

    task tx_switch(input [1:0] pages, input integer play_cycles);
        begin
            @(posedge tx_clk);
            playing    <= {in_force[1] != pages[1] && in_force[1], in_force[1] != pages[1] && !in_force[1],
                           in_force[0] != pages[0] && in_force[0], in_force[0] != pages[0] && !in_force[0]};
            in_force   <= pages;
            tx_applied <= 1'b1;
            applied_time = $time;
            @(posedge tx_clk);
            tx_applied <= 1'b0;
            fork
                begin
                    repeat (play_cycles) @(posedge tx_clk);
                    playing <= 4'd0;
                end
            join_none
        end
    endtask

    // NO GAP BETWEEN THE HOLDS
    // A tx level that has been high for three cfg edges must be held in cfg.
    integer level_age [0:3];
    integer gap_edges = 0;
    integer page;

    initial
        for (page = 0; page < 4; page = page + 1)
            level_age[page] = 0;

    always @(posedge cfg_clk) begin
        #1;
        for (page = 0; page < 4; page = page + 1) begin
            level_age[page] = cfr_page_busy[page] ? level_age[page] + 1 : 0;
            if (level_age[page] >= 3 && !cfg_reset && dut.cfr_page_held[page] !== 1'b1) begin
                if (gap_edges == 0)
                    $display("FAIL %0t: tx uses page %0d of antenna %s and cfg does not hold it", $time,
                             page % 2, page < 2 ? "A" : "B");
                gap_edges = gap_edges + 1;
            end
        end
    end

    // WRITE PORT
    integer    strobes = 0;
    reg [9:0]  strobe_address;
    reg [31:0] strobe_data;

    always @(posedge cfg_clk)
        if (cfr_pulse_write === 1'b1) begin
            strobes        = strobes + 1;
            strobe_address = cfr_pulse_address;
            strobe_data    = cfr_pulse_data;
        end

    // Writes one word to a page and checks the strobe or the refusal.
    task pulse_write(input antenna, input page_number, input [7:0] k, input [31:0] data,
                     input refused, input [8*100-1:0] text);
        integer    strobes_before;
        reg [31:0] value;
        begin
            spi_write(EVENTS, REFUSED);
            spi_write(CFR_PULSE_ADDRESS, {19'd0, antenna, 3'd0, page_number, k});
            strobes_before = strobes;
            spi_write(CFR_PULSE_DATA, data);
            spi_read(EVENTS, value);
            if (refused) begin
                if (strobes != strobes_before || value[11] !== 1'b1) begin
                    errors = errors + 1;
                    $display("FAIL %0t: %0s: %0d strobes and PULSE_REFUSED %b, expected a refusal", $time,
                             text, strobes - strobes_before, value[11]);
                end
            end else if (strobes != strobes_before + 1 || value[11] !== 1'b0 ||
                         strobe_address !== {antenna, page_number, k} || strobe_data !== data) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: %0d strobes at 0x%03h with 0x%08h, PULSE_REFUSED %b, expected one at 0x%03h with 0x%08h",
                         $time, text, strobes - strobes_before, strobe_address, strobe_data, value[11],
                         {antenna, page_number, k}, data);
            end
            expect_read(CFR_PULSE_ADDRESS, {19'd0, antenna, 3'd0, page_number, k + 8'd1},
                        "k steps after the data write");
        end
    endtask

    // THRESHOLD TERMS
    // KINV from the product of the CORDIC stage gains, so the constant of
    // the RTL is checked too
    integer gain_inverse;

    initial begin : gain
        real    product;
        integer stage;
        product = 1.0;
        for (stage = 0; stage < STAGES; stage = stage + 1)
            product = product * $sqrt(1.0 + 2.0 ** (-2.0 * stage));
        gain_inverse = $rtoi(65536.0 / product + 0.5);
    end

    function [29:0] squared_of(input [14:0] threshold);
        reg [63:0] wide;
        begin
            wide = threshold;
            wide = wide * wide;
            squared_of = wide[29:0];
        end
    endfunction

    function [17:0] rotation_of(input [14:0] threshold);
        reg [63:0] wide;
        begin
            wide = threshold;
            wide = (wide * gain_inverse + (64'd1 << (15 - GUARD))) >> (16 - GUARD);
            rotation_of = wide[17:0];
        end
    endfunction

    function [49:0] set_of(input enable, input [14:0] threshold, input page_number);
        set_of = {page_number, rotation_of(threshold), squared_of(threshold), enable};
    endfunction

    task expect_terms(input [8*100-1:0] text);
        integer antenna;
        begin
            for (antenna = 0; antenna < 2; antenna = antenna + 1)
                if (dut.cfr_squared[30*antenna +: 30] !== squared_of(threshold_now[antenna]) ||
                    dut.cfr_rotation[18*antenna +: 18] !== rotation_of(threshold_now[antenna])) begin
                    errors = errors + 1;
                    $display("FAIL %0t: %0s: antenna %0d T %0d gives T^2 %0d and A %0d, expected %0d and %0d",
                             $time, text, antenna, threshold_now[antenna], dut.cfr_squared[30*antenna +: 30],
                             dut.cfr_rotation[18*antenna +: 18], squared_of(threshold_now[antenna]),
                             rotation_of(threshold_now[antenna]));
                end
        end
    endtask

    task write_threshold(input antenna, input [14:0] threshold);
        begin
            spi_write(antenna ? CFR_THRESHOLD_B : CFR_THRESHOLD_A, {17'd0, threshold});
            threshold_now[antenna] = threshold == 15'd0 ? 15'd1 : threshold;
        end
    endtask

    // Formation time, from the write strobe to the last busy cycle
    integer forming = 0;
    integer forming_worst = 0;
    integer formations = 0;

    always @(posedge cfg_clk) begin
        if (dut.cfr_threshold_write != 2'b00)
            formations = formations + 1;
        if (dut.cfr_forming) begin
            forming = forming + 1;
            if (forming > forming_worst)
                forming_worst = forming;
        end else
            forming = 0;
    end

    // SETS IN THE TX WORD
    task expect_tx_set(input committed, input [8*100-1:0] text);
        reg [99:0] expected;
        reg [99:0] got;
        begin
            expected = committed ? {set_of(enable_committed[1], threshold_committed[1], page_committed[1]),
                                    set_of(enable_committed[0], threshold_committed[0], page_committed[0])}
                                 : {set_of(enable_armed[1], threshold_armed[1], page_armed[1]),
                                    set_of(enable_armed[0], threshold_armed[0], page_armed[0])};
            got = committed ? tx_committed_cfr : tx_next_cfr;
            if (got !== expected) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: tx %s CFR set %h, expected %h", $time, text,
                         committed ? "committed" : "next", got, expected);
            end
        end
    endtask

    task arm_pages(input [1:0] pages);
        reg [31:0] value;
        begin
            spi_write(CFR_PAGE, {30'd0, pages});
            page_now = pages;
            spi_write(ARM, 32'd1);
            threshold_armed[0] = threshold_now[0];
            threshold_armed[1] = threshold_now[1];
            enable_armed = enable_now;
            page_armed   = page_now;
            wait_cfg(60);
            spi_read(STATUS, value);
            check(value[5] === 1'b1 && value[6] === 1'b1, "ARM accepted and ready");
        end
    endtask

    // Bits 3:0 against the holds expected, bits 7:4 against tx's levels
    task expect_held(input [3:0] expected, input [8*100-1:0] text);
        begin
            expect_read(CFR_PAGE_BUSY, {24'd0, cfr_page_busy, expected}, text);
        end
    endtask

    // Waits until ARM_PENDING clears
    task wait_pending_done;
        reg [31:0] value;
        begin
            value = 32'hFFFF_FFFF;
            while (value[5] !== 1'b0)
                spi_read(STATUS, value);
        end
    endtask

    // ACCESS IN THE FIRST CFG CYCLE AFTER A DOMAIN RESET
    // The strobe is the cfg edge at which the bus writes or samples the
    // register, the release the first cfg edge at which the domain's reset
    // port of cfg_top reads low. The SOFT_RESET pulse is forced earlier or
    // later until the two meet.
    reg  [14:0] target_address = 15'h7FFF;
    time        strobe_time  = 0;
    time        release_time = 0;
    integer     watched = 0;
    reg         reset_before = 1'b0;
    wire        watched_reset = watched == 0 ? rx_reset : watched == 1 ? eng_reset : tx_reset;

    always @(posedge cfg_clk) begin
        if ((dut.bus_write || dut.bus_read) && dut.bus_address == target_address)
            strobe_time = $time;
        if (reset_before && !watched_reset && release_time == 0)
            release_time = $time;
        reset_before = watched_reset;
    end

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

    integer    lead [0:2];
    integer    attempts_used;
    reg [31:0] pulse_pointer;           // written before each attempt of a CFR_PULSE_DATA access

    task access_at_release(input integer kind, input write, input [14:0] address, input [31:0] data,
                           output [31:0] value, output landed);
        integer attempt;
        integer offset;
        begin
            landed  = 1'b0;
            attempt = 0;
            while (!landed && attempt < 12) begin
                attempt        = attempt + 1;
                if (address == CFR_PULSE_DATA)
                    spi_write(CFR_PULSE_ADDRESS, pulse_pointer);
                release_time   = 0;
                strobe_time    = 0;
                watched        = kind;
                target_address = address;
                @(negedge cfg_clk);
                fork
                    if (write)
                        spi_write(address, data);
                    else
                        spi_read(address, value);
                    begin
                        repeat (lead[kind]) @(negedge cfg_clk);
                        force_reset(kind);
                    end
                join
                wait (release_time != 0);
                offset = strobe_time >= release_time ? (strobe_time - release_time) / CYCLE
                                                     : -((release_time - strobe_time) / CYCLE);
                if (offset == 0)
                    landed = 1'b1;
                else
                    lead[kind] = lead[kind] + offset;
                target_address = 15'h7FFF;
                wait_cfg(60);
            end
            attempts_used = attempt;
        end
    endtask

    // COUNTS
    integer sent [0:3];

    task send_counts(input integer peaks_a, input integer drops_a, input integer peaks_b,
                     input integer drops_b);
        integer step;
        integer longest;
        begin
            longest = peaks_a;
            if (drops_a > longest) longest = drops_a;
            if (peaks_b > longest) longest = peaks_b;
            if (drops_b > longest) longest = drops_b;
            for (step = 0; step < longest; step = step + 1) begin
                @(posedge tx_clk);
                peak <= {step < peaks_b, step < peaks_a};
                drop <= {step < drops_b, step < drops_a};
                @(posedge tx_clk);
                peak <= 2'b00;
                drop <= 2'b00;
            end
            sent[0] = sent[0] + peaks_a;
            sent[1] = sent[1] + drops_a;
            sent[2] = sent[2] + peaks_b;
            sent[3] = sent[3] + drops_b;
        end
    endtask

    // A burst from CFR_SEQUENCE must carry the counts reported with its number
    function burst_matches(input integer dummy);
        reg [127:0] expected;
        begin
            expected = reported[words[0][15:0]];
            burst_matches = words[0][31:16] === 16'd0 && words[1] === expected[31:0] &&
                            words[2] === expected[63:32] && words[3] === expected[95:64] &&
                            words[4] === expected[127:96];
        end
    endfunction

    // Once the pulses have stopped and two windows have ended, a burst reads
    // every count sent
    task expect_counts(input [8*100-1:0] text);
        integer index;
        begin
            repeat (2 * REPORT_PERIOD + 40) @(posedge tx_clk);
            spi_transfer(1'b1, CFR_SEQUENCE, 5);
            check(burst_matches(0), "counts burst equal to the snapshot of its sequence number");
            for (index = 0; index < 4; index = index + 1)
                if (words[index + 1] !== sent[index]) begin
                    errors = errors + 1;
                    $display("FAIL %0t: %0s: read %0d at 0x%03h, expected %0d", $time, text, words[index + 1],
                             CFR_SEQUENCE + index + 1, sent[index]);
                end
        end
    endtask

    // PHASES
    reg [31:0] value;
    reg        landed;
    integer    i;
    integer    kind;
    integer    bursts_equal;
    integer    placed = 0;
    integer    tried = 0;
    reg [14:0] threshold;
    reg [31:0] previous_word;
    time       start;

    initial begin
        threshold_now[0] = 15'd32767;
        threshold_now[1] = 15'd32767;
        enable_now = 2'b00;
        page_now   = 2'b00;
        for (i = 0; i < 4; i = i + 1)
            sent[i] = 0;

`ifdef FORMATION_NEGATIVE
        // An ARM inside the formation must stop the simulation
        #(1000000);
        @(negedge cfg_clk);
        board_reset_n = 1'b1;
        @(negedge cfg_reset);
        wait_cfg(10);
        spi_write(CFR_THRESHOLD_A, 32'd1000);
        wait (dut.cfr_forming);
        @(negedge cfg_clk);
        force dut.arm_request = 1'b1;
        @(negedge cfg_clk);
        release dut.arm_request;
        wait_cfg(10);
        $display("FAIL tb_cfg_cfr: an ARM inside the formation was not caught");
        $finish;
`endif

        // READ OF EVERY CFR REGISTER IN THE FIRST CYCLE AFTER THE BOARD RESET
        #(1000000);
        @(negedge cfg_clk);
        board_reset_n = 1'b1;
        @(negedge cfg_reset);
        spi_transfer(1'b1, CFR_ENABLE, 12);
        check(words[0] === 32'd0, "CFR_ENABLE reset value");
        check(words[1] === 32'd32767 && words[2] === 32'd32767, "CFR_THRESHOLD reset values");
        check(words[3] === 32'd0, "CFR_PAGE reset value");
        check(words[4] === 32'd0, "CFR_PULSE_ADDRESS reset value");
        check(words[5] === 32'd0, "CFR_PULSE_DATA reads zero");
        check(words[6] === 32'h5 || words[6] === 32'h55,
              "CFR_PAGE_BUSY holds page 0 of both antennas after the board reset");
        for (i = 7; i < 12; i = i + 1)
            check(words[i] === 32'd0, "sequence and counts zero after the board reset");
        expect_terms("reset values of the threshold terms");
        spi_transfer(1'b1, CFR_ENABLE_COMMITTED, 4);
        check(words[0] === 32'd0 && words[1] === 32'd32767 && words[2] === 32'd32767 && words[3] === 32'd0,
              "committed registers at their reset values after the board reset");

        // WRITE OF EVERY CFR REGISTER IN THE FIRST CYCLE AFTER THE BOARD RESET
        @(negedge cfg_clk);
        board_reset_n = 1'b0;
        #(400000);
        board_reset_n = 1'b1;
        @(negedge cfg_reset);
        words[0] = 32'h3;
        words[1] = 32'd1000;
        words[2] = 32'd23170;
        words[3] = 32'h2;
        words[4] = 32'h117F;
        words[5] = 32'h1234_5678;
        spi_transfer(1'b0, CFR_ENABLE, 6);
        threshold_now[0] = 15'd1000;
        threshold_now[1] = 15'd23170;
        enable_now = 2'b11;
        page_now   = 2'b10;
        check(strobes == 1 && strobe_address === 10'h37F && strobe_data === 32'h1234_5678,
              "pulse write to page 1 of antenna B in the first burst after the board reset");
        spi_transfer(1'b1, CFR_ENABLE, 7);
        check(words[0] === 32'h3 && words[1] === 32'd1000 && words[2] === 32'd23170 && words[3] === 32'h2,
              "shadow registers written in the first cycle after the board reset");
        check(words[4] === 32'h1180, "CFR_PULSE_ADDRESS stepped by the data write");
        check(words[6][3:0] === 4'h5, "CFR_PAGE_BUSY unchanged by shadow writes");
        expect_terms("terms of the first burst");

        wait (!tx_reset && !eng_reset && !rx_reset);
        wait_cfg(20);

        // THRESHOLD TERMS
        // Limits, powers of two and their neighbours, then random values
        for (i = 0; i < 40; i = i + 1) begin
            case (i)
                0: threshold = 15'd0;
                1: threshold = 15'd1;
                2: threshold = 15'd2;
                3: threshold = 15'd3;
                4: threshold = 15'd255;
                5: threshold = 15'd256;
                6: threshold = 15'd4095;
                7: threshold = 15'd16383;
                8: threshold = 15'd16384;
                9: threshold = 15'd23170;
                10: threshold = 15'd32766;
                11: threshold = 15'd32767;
                12: threshold = 15'h5555;
                13: threshold = 15'h2AAA;
                default: threshold = $random;
            endcase
            write_threshold(i % 2, threshold);
            wait_cfg(FORMATION_CYCLES);
            expect_terms("threshold terms");
            expect_read(i % 2 ? CFR_THRESHOLD_B : CFR_THRESHOLD_A, {17'd0, threshold_now[i % 2]},
                        "threshold read back");
        end
        check(forming_worst <= FORMATION_CYCLES, "formation within 16 cfg cycles");

        // A write with every unused bit set keeps only the bits of the register
        spi_write(CFR_THRESHOLD_A, 32'hFFFF_8123);
        threshold_now[0] = 15'h0123;
        spi_write(CFR_ENABLE, 32'hFFFF_FFFE);
        enable_now = 2'b10;
        spi_write(CFR_PAGE, 32'hFFFF_FFFC);
        spi_transfer(1'b1, CFR_ENABLE, 4);
        check(words[0] === 32'h2 && words[1] === 32'h123 && words[3] === 32'h0, "unused bits of a write ignored");
        expect_terms("terms after a write with unused bits set");

        // THE SET ARMED AND COMMITTED IN THE TX WORD
        // A threshold write and an ARM at the shortest spi_sclk period; the
        // ARM finds the formation done, or cfg_top stops the simulation.
        sclk_high = 120000;
        sclk_low  = 200000;
        cs_lead   = 120000;
        write_threshold(1, 15'd9000);
        arm_pages(2'b00);
        sclk_high = 160000;
        sclk_low  = 160000;
        cs_lead   = 160000;
        expect_tx_set(1'b0, "armed set in tx");
        expect_held(4'h5, "no other page named by a set on page 0");
        commit;
        wait_cfg(20);
        expect_tx_set(1'b1, "committed set in tx");
        tx_switch(2'b00, 0);
        wait_pending_done;

        // REFUSAL AND FLAG
        spi_write(IRQ_MASK, REFUSED);
        pulse_write(1'b0, 1'b0, 8'd10, 32'hA5A5_0001, 1'b1, "write to the committed page of A");
        check(irq_n === 1'b0, "irq_n low after a refusal with PULSE_REFUSED unmasked");
        spi_write(EVENTS, REFUSED);
        wait_cfg(2);
        check(irq_n === 1'b1, "irq_n high after PULSE_REFUSED is cleared");
        spi_write(IRQ_MASK, 32'd0);
        pulse_write(1'b0, 1'b1, 8'd255, 32'hA5A5_0003, 1'b0, "write to page 1 of A, k wraps");
        pulse_write(1'b1, 1'b0, 8'd0, 32'hA5A5_0004, 1'b1, "write to the committed page of B");
        pulse_write(1'b1, 1'b1, 8'd7, 32'hA5A5_0005, 1'b0, "write to page 1 of B");

        // tx's level alone
        @(posedge tx_clk);
        playing <= 4'b0010;
        wait_cfg(4);
        expect_held(4'h7, "page 1 of A held by tx's level");
        pulse_write(1'b0, 1'b1, 8'd1, 32'hA5A5_0006, 1'b1, "write to a page that tx's level holds");
        @(posedge tx_clk);
        playing <= 4'b0000;
        wait_cfg(4);
        pulse_write(1'b0, 1'b1, 8'd1, 32'hA5A5_0007, 1'b0, "write once tx's level fell");

        // THE PAGE RULE THROUGH A COMMIT THAT MOVES A TO PAGE 1
        arm_pages(2'b01);
        expect_held(4'h7, "armed page 1 of A held");
        pulse_write(1'b0, 1'b1, 8'd2, 32'hA5A5_0008, 1'b1, "write to the armed page");
        commit;
        expect_tx_set(1'b1, "committed set with A on page 1");
        expect_held(4'h7, "old page 0 of A held after the commit");
        pulse_write(1'b0, 1'b0, 8'd3, 32'hA5A5_0009, 1'b1, "write to the old page after the commit, before Sw");
        wait_cfg(400);
        expect_held(4'h7, "old page held 400 cycles after the commit without Sw");
        // Page 0 plays on through the reads and the refused write below
        tx_switch(2'b01, 20000);
        wait_pending_done;
        expect_held(4'h7, "old page held by tx's level after the switch is seen");
        pulse_write(1'b0, 1'b0, 8'd4, 32'hA5A5_000A, 1'b1, "write to the old page while its pulses play");
        wait (playing == 4'd0);
        wait_cfg(4);
        expect_held(4'h6, "old page free once its pulses end");
        pulse_write(1'b0, 1'b0, 8'd5, 32'hA5A5_000B, 1'b0, "write to the old page once free");

        // cfg's own hold with tx silent: A back to page 0, held until the switch is seen
        levels_silent = 1'b1;
        arm_pages(2'b00);
        commit;
        start = commit_time;
        wait_cfg(300);
        expect_held(4'h7, "old page 1 held by cfg alone until the switch is seen");
        pulse_write(1'b0, 1'b1, 8'd6, 32'hA5A5_000C, 1'b1, "write to the old page with tx silent");
        tx_switch(2'b00, 0);
        wait (dut.cfr_page_held[1] === 1'b0);
        check($time > applied_time, "hold released only after the switch");
        check($time - applied_time <= 8 * CYCLE, "hold released within 8 cfg cycles of the switch");
        expect_held(4'h5, "old page free after the switch is seen");

        // The switch before the commit, as with no slot on: the switch has
        // been seen, so the commit leaves the old page free
        arm_pages(2'b01);
        tx_switch(2'b01, 0);
        wait_cfg(20);
        expect_held(4'h7, "old page held by the committed set after an early switch");
        commit_wanted = 1'b1;
        wait (dut.commit_takes);
        start = $time;
        page_committed = 2'b01;
        wait (dut.cfr_page_held[0] === 1'b0);
        check($time - start <= 2 * CYCLE, "old page free at the commit after an early switch");
        wait (!rx_commit_request);
        wait_pending_done;
        expect_committed("committed registers after an early switch");
        levels_silent = 1'b0;
        wait_cfg(8);
        expect_held(4'h6, "A on page 1 after the early switch");

        // COUNTS
        send_counts(5, 0, 0, 0);
        expect_counts("peaks of A");
        send_counts(0, 7, 11, 13);
        expect_counts("peaks and drops of both antennas");

        // One snapshot per burst: every count steps in every tx cycle, and
        // every burst must equal the snapshot of its own window
        bursts_equal = 0;
        @(posedge tx_clk);
        peak <= 2'b11;
        drop <= 2'b11;
        previous_word = 0;
        for (i = 0; i < 8; i = i + 1) begin
            spi_transfer(1'b1, CFR_SEQUENCE, 5);
            if (burst_matches(0) && words[0] > previous_word)
                bursts_equal = bursts_equal + 1;
            else
                $display("FAIL %0t: burst of counts not the snapshot of window %0d: %0d %0d %0d %0d", $time,
                         words[0], words[1], words[2], words[3], words[4]);
            previous_word = words[0];
        end
        check(bursts_equal == 8, "every burst of counts from the snapshot of its window");
        @(posedge tx_clk);
        peak <= 2'b00;
        drop <= 2'b00;

        // A tx reset restarts the counts
        force_reset(2);
        wait (tx_reset);
        wait (!tx_reset);
        for (i = 0; i < 4; i = i + 1)
            sent[i] = 0;
        send_counts(3, 2, 1, 4);
        expect_counts("counts after a tx reset");

        // ACCESSES IN THE FIRST CFG CYCLE AFTER AN RX, ENG OR TX RESET
        // The lead from the SOFT_RESET pulse to the access is found per domain.
        for (kind = 0; kind < 3; kind = kind + 1)
            lead[kind] = 0;
        for (kind = 0; kind < 3; kind = kind + 1) begin
            start = $time;
            release_time = 0;
            watched = kind;
            force_reset(kind);
            wait (release_time != 0);
            lead[kind] = (release_time - start) / CYCLE;
            wait_cfg(60);
            target_address = CFR_PAGE_BUSY;
            strobe_time = 0;
            @(negedge cfg_clk);
            start = $time;
            spi_read(CFR_PAGE_BUSY, value);
            lead[kind] = (strobe_time - start) / CYCLE - lead[kind];
            target_address = 15'h7FFF;
            wait_cfg(20);
        end

        // The calibration reset tx, so the counts start again
        for (i = 0; i < 4; i = i + 1)
            sent[i] = 0;
        send_counts(2, 3, 5, 7);
        expect_counts("counts before the accesses at a reset");

        for (kind = 0; kind < 3; kind = kind + 1) begin
            access_at_release(kind, 1'b0, CFR_PAGE_BUSY, 0, value, landed);
            // tx's levels are low in a tx reset and reach cfg 2 or 3 cycles after it
            check(landed && value === (kind == 2 ? 32'h06 : 32'h66),
                  "CFR_PAGE_BUSY read in the first cycle after a domain reset");
            tried = tried + 1;
            placed = placed + landed;

            access_at_release(kind, 1'b1, CFR_THRESHOLD_B, 1234 + kind, value, landed);
            threshold_now[1] = 1234 + kind;
            wait_cfg(FORMATION_CYCLES);
            expect_terms("threshold written in the first cycle after a domain reset");
            expect_read(CFR_THRESHOLD_B, 1234 + kind, "threshold written in the first cycle after a domain reset");
            tried = tried + 1;
            placed = placed + landed;

            pulse_pointer = 32'h0000_0040;
            i = strobes;
            access_at_release(kind, 1'b1, CFR_PULSE_DATA, 32'h600D_0000 + kind, value, landed);
            check(strobes == i + attempts_used && strobe_address === 10'h040 && strobe_data === 32'h600D_0000 + kind,
                  "pulse written to a free page in the first cycle after a domain reset");
            tried = tried + 1;
            placed = placed + landed;

            pulse_pointer = 32'h0000_0140;
            spi_write(EVENTS, REFUSED);
            i = strobes;
            access_at_release(kind, 1'b1, CFR_PULSE_DATA, 32'hBAD0_0000 + kind, value, landed);
            spi_read(EVENTS, value);
            check(strobes == i && value[11] === 1'b1,
                  "pulse refused on the committed page in the first cycle after a domain reset");
            tried = tried + 1;
            placed = placed + landed;

            if (kind == 2)
                for (i = 0; i < 4; i = i + 1)
                    sent[i] = 0;
            access_at_release(kind, 1'b0, CFR_SEQUENCE + 3, 0, value, landed);
            if (value !== sent[2]) begin
                errors = errors + 1;
                $display("FAIL %0t: CFR_PEAKS_B read %0d in the first cycle after the %0s reset, expected %0d",
                         $time, value, kind == 0 ? "rx" : kind == 1 ? "eng" : "tx", sent[2]);
            end
            tried = tried + 1;
            placed = placed + landed;
        end
        check(placed == tried, "every access placed in the first cycle after its reset");
        $display("Accesses in the first cfg cycle after an rx, eng or tx reset: %0d of %0d placed", placed, tried);

        check(gap_edges == 0, "no cfg edge with a tx level up for three edges and its page free in cfg");
        $display("Threshold terms: %0d formations, the longest %0d cfg cycles; KINV %0d", formations,
                 forming_worst, gain_inverse);

        if (errors != 0)
            $fatal(1, "FAIL tb_cfg_cfr, %0d errors", errors);
        $display("PASS tb_cfg_cfr");
        $finish;
    end

    initial begin
        #(20000000000);
        $fatal(1, "FAIL tb_cfg_cfr: time-out");
    end

endmodule
