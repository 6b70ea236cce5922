`timescale 1ps / 1ps

// cfg_top power and protection registers against a tx stub of the trip request, the gate and the snapshots.
module tb_cfg_power;

    localparam integer CFG_HALF = 20000;
    localparam integer CYCLE    = 2 * CFG_HALF;
    localparam integer RX_HALF  = 4069;
    localparam integer TX_HALF  = 4069;
    localparam integer ENG_HALF = 5425;
    localparam integer REF_HALF = 4069;
    localparam integer WINDOW   = 500;
    localparam [31:0]  LATENCY  = 32'd301;
    localparam integer WRITE_BOUND = 5 * CYCLE;      // write to effect, from the interface specification
    localparam integer SNAPSHOT_PERIOD = 256 * 2 * TX_HALF;   // one meter window at k = 8
    localparam integer HISTORY  = 4096;

    localparam [14:0] STATUS           = 15'h003;
    localparam [14:0] EVENTS           = 15'h004;
    localparam [14:0] IRQ_MASK         = 15'h005;
    localparam [14:0] SOFT_RESET       = 15'h007;
    localparam [14:0] CONTROL          = 15'h001;
    localparam [14:0] POWER_WINDOW     = 15'h090;
    localparam [14:0] OVERPOWER_WINDOW = 15'h091;
    localparam [14:0] OVERPOWER_LEVEL  = 15'h092;
    localparam [14:0] OVERPOWER_COUNT  = 15'h093;
    localparam [14:0] OVERPOWER_CLEAR  = 15'h094;
    localparam [14:0] TRIP_MEAN_A      = 15'h095;
    localparam [14:0] POWER_SEQUENCE   = 15'h098;
    localparam [14:0] POWER_TAKEN      = 15'h09D;

    localparam [31:0] EVENT_A = 32'h200;
    localparam [31:0] EVENT_B = 32'h400;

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
    wire         rx_reset;
    wire         eng_reset;
    wire         tx_reset;
    wire         cfg_reset;

    wire [4:0]   power_window;
    wire [3:0]   overpower_window;
    wire [31:0]  overpower_level;
    wire [3:0]   overpower_count;
    wire         overpower_trip;
    wire         overpower_acknowledge;
    reg          overpower_request = 1'b0;
    reg  [1:0]   overpower_cause = 2'b00;
    reg  [63:0]  overpower_record = 64'd0;
    reg          gate_closed = 1'b1;
    reg          power_snapshot_valid = 1'b0;
    reg  [175:0] power_snapshot = 176'd0;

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
        .rx_next_valid         (),
        .rx_committed_config   (),
        .rx_host_timed         (),
        .rx_frame_length       (),
        .rx_lane_delay         (),
        .rx_lane_slip          (),
        .rx_lane_delay_load    (),
        .rx_training           (),
        .rx_commit_request     (1'b0),
        .rx_commit_acknowledge (),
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
        .tx_next_config        (),
        .tx_next_valid         (),
        .tx_committed_config   (),
        .tx_next_trim          (),
        .tx_committed_trim     (),
        .tx_next_ramp          (),
        .tx_committed_ramp     (),
        .tx_next_ramp_length   (),
        .tx_committed_ramp_length (),
        .tx_next_cfr           (),
        .tx_committed_cfr      (),
        .tx_applied            (1'b0),
        .tx_mutes              (32'd0),
        .tx_missing_samples    (32'd0),
        .tx_mute               (1'b1),
        .tx_capture_busy       (2'b00),
        .power_window          (power_window),
        .overpower_window      (overpower_window),
        .overpower_level       (overpower_level),
        .overpower_count       (overpower_count),
        .overpower_trip        (overpower_trip),
        .overpower_acknowledge (overpower_acknowledge),
        .overpower_request     (overpower_request),
        .overpower_cause       (overpower_cause),
        .overpower_record      (overpower_record),
        .gate_closed           (gate_closed),
        .power_snapshot_valid  (power_snapshot_valid),
        .power_snapshot        (power_snapshot),
        .cfr_page_busy         (4'd0),
        .cfr_pulse_write       (),
        .cfr_pulse_address     (),
        .cfr_pulse_data        (),
        .cfr_counts_valid      (1'b0),
        .cfr_counts            (144'd0),
        .playback_enable       (),
        .playback_length_a     (),
        .playback_length_b     (),
        .capture_start         (),
        .ram_select            (),
        .ram_address           (),
        .ram_write             (),
        .ram_write_data        (),
        .ram_read_data         (32'd0),
        .latency               (LATENCY)
    );

    // TX STUB: TRIP REQUEST
    // The request is a tx flop that only the tx copy of the board reset
    // clears. It rises on a call of raise_request, holds its cause and falls
    // once the acknowledge has passed two tx flops.
    reg [3:0] tx_board_chain = 4'hF;
    wire      tx_board_reset = tx_board_chain[3];

    always @(posedge tx_clk or negedge board_reset_n)
        if (!board_reset_n)
            tx_board_chain <= 4'hF;
        else
            tx_board_chain <= {tx_board_chain[2:0], 1'b0};

    reg [1:0] acknowledge_sync = 2'b00;
    reg       request_wanted = 1'b0;
    reg [1:0] request_cause = 2'b00;

    // Each request carries a record of its own, {B, A}, so that a read shows
    // which request cfg took last
    reg [31:0] requests = 32'd0;

    always @(posedge tx_clk or posedge tx_board_reset)
        if (tx_board_reset) begin
            acknowledge_sync  <= 2'b00;
            overpower_request <= 1'b0;
            overpower_cause   <= 2'b00;
            overpower_record  <= 64'd0;
        end else begin
            acknowledge_sync <= {acknowledge_sync[0], overpower_acknowledge};
            if (overpower_request && acknowledge_sync[1])
                overpower_request <= 1'b0;
            else if (request_wanted && !overpower_request && !acknowledge_sync[1]) begin
                overpower_request <= 1'b1;
                overpower_cause   <= request_cause;
                overpower_record  <= {32'hB000_0001 + requests, 32'h7A00_0001 + requests};
                requests          <= requests + 32'd1;
                request_wanted    <= 1'b0;
            end
        end

    // TX STUB: GATE
    // Closed by the tx reset, and while cfg's trip, the request or the
    // acknowledge is seen. gate_hold closes it for the STATUS case.
    reg [1:0] trip_sync = 2'b11;
    reg       gate_hold = 1'b0;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            trip_sync   <= 2'b11;
            gate_closed <= 1'b1;
        end else begin
            trip_sync   <= {trip_sync[0], overpower_trip};
            gate_closed <= gate_hold || trip_sync[1] || overpower_request || acknowledge_sync[1];
        end

    // SNAPSHOT SOURCE
    // One snapshot per window as a one-cycle cfg pulse, none while cfg or tx
    // is in reset, and the word held between pulses. The word is reset with
    // cfg, as the destination of the handshake is. Every word is worked out
    // from the sequence number, so a burst that mixes two snapshots shows.
    // sent_time is the cfg edge that samples the pulse.
    reg          snapshots_running = 1'b0;
    reg          manual_pending = 1'b0;
    reg  [175:0] manual_snapshot;
    reg  [15:0]  snapshot_number = 16'd1;
    time         next_snapshot_time = 0;
    integer      sent_count = 0;
    reg  [175:0] sent_value [0:HISTORY-1];
    time         sent_time [0:HISTORY-1];

    function [175:0] snapshot_of(input [15:0] number);
        snapshot_of = {number ^ 16'hA5A5, number ^ 16'h5A5A,
                       number ^ 16'h8888, number ^ 16'h7777,
                       number ^ 16'h4444, number ^ 16'hBBBB,
                       number ^ 16'h2222, number ^ 16'hDDDD,
                       number ^ 16'h1111, number ^ 16'hEEEE,
                       number};
    endfunction

    // Register word of 0x098 + index from a snapshot
    function [31:0] reading_of(input [175:0] snapshot, input integer index);
        case (index)
            0:       reading_of = {16'd0, snapshot[15:0]};
            1:       reading_of = snapshot[47:16];
            2:       reading_of = snapshot[79:48];
            3:       reading_of = snapshot[111:80];
            4:       reading_of = snapshot[143:112];
            default: reading_of = {snapshot[175:160], snapshot[159:144]};
        endcase
    endfunction

    always @(posedge cfg_clk or posedge cfg_reset)
        if (cfg_reset) begin
            power_snapshot_valid <= 1'b0;
            power_snapshot       <= 176'd0;
        end else begin
            power_snapshot_valid <= 1'b0;
            if (!tx_reset && manual_pending) begin
                power_snapshot       <= manual_snapshot;
                power_snapshot_valid <= 1'b1;
                sent_value[sent_count % HISTORY] = manual_snapshot;
                sent_time[sent_count % HISTORY]  = $time + CYCLE;
                sent_count     = sent_count + 1;
                manual_pending = 1'b0;
            end else if (!tx_reset && snapshots_running && $time >= next_snapshot_time) begin
                power_snapshot       <= snapshot_of(snapshot_number);
                power_snapshot_valid <= 1'b1;
                sent_value[sent_count % HISTORY] = snapshot_of(snapshot_number);
                sent_time[sent_count % HISTORY]  = $time + CYCLE;
                sent_count         = sent_count + 1;
                snapshot_number    = snapshot_number + 16'd1;
                next_snapshot_time = next_snapshot_time + SNAPSHOT_PERIOD;
            end
        end

    task start_snapshots(input [15:0] first);
        begin
            snapshot_number    = first;
            next_snapshot_time = $time;
            snapshots_running  = 1'b1;
        end
    endtask

    task stop_snapshots;
        begin
            snapshots_running = 1'b0;
            wait_cfg(4);
        end
    endtask

    task send_snapshot(input [175:0] value);
        begin
            manual_snapshot = value;
            manual_pending  = 1'b1;
            wait (!manual_pending);
            wait_cfg(4);
        end
    endtask

    // SPI HOST
    integer sclk_high = 160000;
    integer sclk_low  = 160000;
    integer cs_lead   = 160000;
    reg [31:0] words [0:63];
    time       cs_fall_time = 0;
    time       cs_rise_time = 0;
    time       sclk_rise_time = 0;

    always @(negedge spi_cs_n) cs_fall_time = $time;
    always @(posedge spi_cs_n) cs_rise_time = $time;
    always @(posedge spi_sclk) sclk_rise_time = $time;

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

    task expect_read(input [14:0] address, input [31:0] expected, input [8*100-1:0] text);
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

    // SETTINGS
    // The values that the four settings registers must hold, after the limits
    reg [31:0] setting [0:3];

    function [31:0] setting_after(input [14:0] address, input [31:0] data);
        begin
            case (address)
                POWER_WINDOW:
                    setting_after = data[4:0] < 5'd8 ? 32'd8 : data[4:0] > 5'd20 ? 32'd20 : {27'd0, data[4:0]};
                OVERPOWER_WINDOW:
                    setting_after = data[3:0] < 4'd4 ? 32'd4 : data[3:0] > 4'd12 ? 32'd12 : {28'd0, data[3:0]};
                OVERPOWER_LEVEL:
                    setting_after = data;
                default:
                    setting_after = data[3:0] == 4'd0 ? 32'd1 : {28'd0, data[3:0]};
            endcase
        end
    endfunction

    task reset_settings;
        begin
            setting[0] = 32'd16;
            setting[1] = 32'd8;
            setting[2] = 32'hFFFF_FFFF;
            setting[3] = 32'd4;
        end
    endtask

    task write_setting(input [14:0] address, input [31:0] data);
        begin
            spi_write(address, data);
            setting[address - POWER_WINDOW] = setting_after(address, data);
        end
    endtask

    task expect_settings(input [8*100-1:0] text);
        integer index;
        begin
            spi_read_burst(POWER_WINDOW, 4);
            for (index = 0; index < 4; index = index + 1)
                if (words[index] !== setting[index]) begin
                    errors = errors + 1;
                    $display("FAIL %0t: %0s: read 0x%08h at 0x%03h, expected 0x%08h", $time, text,
                             words[index], POWER_WINDOW + index, setting[index]);
                end
            if (power_window !== setting[0][4:0] || overpower_window !== setting[1][3:0] ||
                overpower_level !== setting[2] || overpower_count !== setting[3][3:0]) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: settings outputs %0d %0d 0x%08h %0d, expected %0d %0d 0x%08h %0d",
                         $time, text, power_window, overpower_window, overpower_level, overpower_count,
                         setting[0], setting[1], setting[2], setting[3]);
            end
        end
    endtask

    // Each change of a settings output is timed from the rising spi_sclk
    // edge of the 32nd bit of its write.
    time    setting_least = 0;
    time    setting_worst = 0;
    integer settings_timed = 0;

    always @(power_window or overpower_window or overpower_level or overpower_count)
        if (board_reset_n && !cfg_reset && $time > 0) begin
            settings_timed = settings_timed + 1;
            if (settings_timed == 1 || $time - sclk_rise_time < setting_least)
                setting_least = $time - sclk_rise_time;
            if ($time - sclk_rise_time > setting_worst)
                setting_worst = $time - sclk_rise_time;
            check($time - sclk_rise_time >= 3 * CYCLE && $time - sclk_rise_time <= WRITE_BOUND,
                  "settings output in effect 3 to 5 cfg cycles after its 32nd bit");
        end

    // READINGS
    reg [175:0] readings_expected = 176'd0;

    task expect_readings(input [175:0] snapshot, input [8*100-1:0] text);
        integer index;
        begin
            spi_read_burst(POWER_SEQUENCE, 6);
            for (index = 0; index < 6; index = index + 1)
                if (words[index] !== reading_of(snapshot, index)) begin
                    errors = errors + 1;
                    $display("FAIL %0t: %0s: read 0x%08h at 0x%03h, expected 0x%08h", $time, text,
                             words[index], POWER_SEQUENCE + index, reading_of(snapshot, index));
                end
        end
    endtask

    // HANDSHAKE EDGES
    time trip_rise_time = 0;
    time trip_fall_time = 0;
    time acknowledge_rise_time = 0;
    time acknowledge_fall_time = 0;
    time request_rise_time = 0;
    time request_fall_time = 0;
    time irq_fall_time = 0;
    integer trip_falls = 0;
    integer acknowledge_rises = 0;

    always @(posedge overpower_trip) trip_rise_time = $time;
    always @(negedge overpower_trip) begin
        trip_fall_time = $time;
        trip_falls     = trip_falls + 1;
    end
    always @(posedge overpower_acknowledge) begin
        acknowledge_rise_time = $time;
        acknowledge_rises     = acknowledge_rises + 1;
    end
    always @(negedge overpower_acknowledge) acknowledge_fall_time = $time;
    always @(posedge overpower_request) request_rise_time = $time;
    always @(negedge overpower_request) request_fall_time = $time;
    always @(negedge irq_n) irq_fall_time = $time;

    // Both txenable pins must be low at every cfg edge with the trip flop set.
    integer pins_while_tripped = 0;
    integer tripped_edges = 0;

    always @(posedge cfg_clk) begin
        #1;
        if (overpower_trip === 1'b1) begin
            tripped_edges = tripped_edges + 1;
            if (dac_a_txenable !== 1'b0 || dac_b_txenable !== 1'b0) begin
                if (pins_while_tripped == 0)
                    $display("FAIL %0t: a txenable pin high with the trip set", $time);
                pins_while_tripped = pins_while_tripped + 1;
            end
        end
    end

    // Starts a request at the next tx edge and waits until its handshake has ended.
    task raise_request(input [1:0] cause);
        begin
            request_cause  = cause;
            request_wanted = 1'b1;
            wait (overpower_request);
        end
    endtask

    task finish_handshake;
        begin
            wait (!overpower_request && !acknowledge_sync[1]);
            wait (!overpower_acknowledge);
            wait_cfg(4);
        end
    endtask

    task make_trip(input [1:0] cause);
        begin
            raise_request(cause);
            finish_handshake;
        end
    endtask

    // A fresh trip: the trip flop rises within two synchronizer flops and
    // itself, the acknowledge one cfg cycle after it, and the acknowledge
    // falls after the request, once cfg has seen it low.
    integer take_worst = 0;
    integer acknowledge_fall_worst = 0;

    task fresh_trip(input [1:0] cause, input [8*100-1:0] text);
        integer cycles;
        begin
            check(overpower_trip === 1'b0, "no trip before a fresh trip");
            raise_request(cause);

            // Every later step waits for a trip, so a request that sets none
            // ends the run here rather than at the time-out
            for (cycles = 0; cycles < 16 && overpower_trip !== 1'b1; cycles = cycles + 1)
                @(posedge cfg_clk);
            if (overpower_trip !== 1'b1)
                $fatal(1, "FAIL tb_cfg_power: %0s: the trip flop is not set 16 cfg cycles after the request", text);
            cycles = (trip_rise_time - request_rise_time + CYCLE - 1) / CYCLE;
            if (cycles > take_worst)
                take_worst = cycles;
            check(trip_rise_time - request_rise_time <= 4 * CYCLE, "trip flop set within 4 cfg cycles of the request");
            wait (overpower_acknowledge);
            if (acknowledge_rise_time - trip_rise_time != CYCLE) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: acknowledge at %0t, trip flop at %0t, expected one cfg cycle later",
                         $time, text, acknowledge_rise_time, trip_rise_time);
            end
            check(overpower_request === 1'b1, "request still high when the acknowledge rises");
            finish_handshake;
            check(acknowledge_fall_time > request_fall_time, "acknowledge falls after the request");
            cycles = (acknowledge_fall_time - request_fall_time + CYCLE - 1) / CYCLE;
            if (cycles > acknowledge_fall_worst)
                acknowledge_fall_worst = cycles;
            check(acknowledge_fall_time - request_fall_time <= 4 * CYCLE,
                  "acknowledge falls within 4 cfg cycles of the request");
            check(overpower_trip === 1'b1, "trip flop held after the handshake");
        end
    endtask

    task expect_trip(input expected, input [8*100-1:0] text);
        reg [31:0] value;
        begin
            spi_read(STATUS, value);
            if (overpower_trip !== expected || value[10] !== expected) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: trip flop %b, STATUS.OVERPOWER %b, expected %b", $time, text,
                         overpower_trip, value[10], expected);
            end
        end
    endtask

    task expect_events(input [31:0] expected, input [8*100-1:0] text);
        reg [31:0] value;
        begin
            spi_read(EVENTS, value);
            if ((value & 32'h600) !== expected) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: EVENTS 0x%03h, expected OVERPOWER bits 0x%03h", $time, text,
                         value, expected);
            end
        end
    endtask

    task expect_record(input [63:0] expected, input [8*100-1:0] text);
        begin
            spi_read_burst(TRIP_MEAN_A, 2);
            if (words[0] !== expected[31:0] || words[1] !== expected[63:32]) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: TRIP_MEAN_A 0x%08h, TRIP_MEAN_B 0x%08h, expected 0x%08h and 0x%08h",
                         $time, text, words[0], words[1], expected[31:0], expected[63:32]);
            end
        end
    endtask

    task clear_trip;
        begin
            spi_write(OVERPOWER_CLEAR, 32'd1);
            wait_cfg(4);
        end
    endtask

    // ACCESS AT A CHOSEN CFG EDGE
    // As in the training testbench: the strobe of an access is the cfg edge at
    // which the register bus writes or samples the register, the release is
    // the first cfg edge at which the domain's reset port reads low again
    // (0 rx, 1 eng, 2 tx), and the forced SOFT_RESET pulse is moved until the
    // strobe lands at the chosen offset from the release.
    reg  [14:0] target_address = 15'h7FFF;
    time        strobe_time  = 0;
    time        release_time = 0;
    integer     watched = 0;
    reg         reset_level;
    reg         reset_before = 1'b0;

    always @(posedge cfg_clk) begin
        if ((dut.bus_write || dut.bus_read) && dut.bus_address == target_address)
            strobe_time = $time;
        reset_level = watched == 0 ? rx_reset : watched == 1 ? eng_reset : tx_reset;
        if (reset_before && !reset_level && release_time == 0)
            release_time = $time;
        reset_before = reset_level;
    end

    integer start_to_strobe [0:1];
    integer force_to_release [0:2];

    task measure_strobe(input write);
        time       start;
        reg [31:0] ignored;
        begin
            @(negedge cfg_clk);
            start = $time;
            target_address = IRQ_MASK;
            if (write)
                spi_write(IRQ_MASK, 32'h0);
            else
                spi_read(IRQ_MASK, ignored);
            start_to_strobe[write] = (strobe_time - start + CFG_HALF) / CYCLE;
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
            force_to_release[kind] = (release_time - start + CFG_HALF) / CYCLE;
            wait_cfg(40);
        end
    endtask

    // A write that misses is undone, and a clear that misses is followed by
    // a new trip, so that only the access that lands is checked.
    task access_at_release(input integer kind, input write, input [14:0] address, input [31:0] data,
                           input [31:0] previous, output [31:0] value, output landed);
        integer attempt;
        integer lead;
        integer got;
        begin
            landed  = 1'b0;
            attempt = 0;
            while (!landed && attempt < 16) begin
                attempt = attempt + 1;
                if (address == OVERPOWER_CLEAR && !overpower_trip)
                    make_trip(2'b01);
                release_time   = 0;
                strobe_time    = 0;
                watched        = kind;
                target_address = address;
                lead = start_to_strobe[write] - force_to_release[kind];
                @(negedge cfg_clk);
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
                if (strobe_time >= release_time)
                    got = (strobe_time - release_time) / CYCLE;
                else
                    got = -((release_time - strobe_time) / CYCLE);
                if (got == 0)
                    landed = 1'b1;
                else if (got > 1 || got < -1 || attempt % 2 == 1)
                    force_to_release[kind] = force_to_release[kind] - got;
                if (!landed && write && address != OVERPOWER_CLEAR) begin
                    wait_cfg(20);
                    spi_write(address, previous);
                end
                target_address = 15'h7FFF;
                wait_cfg(60 + attempt);
            end
        end
    endtask

    // BURST CHECK
    // The six words must come from one snapshot. It must be the last one sent
    // before spi_cs_n fell, or, when a pulse came within 4 cfg cycles of that
    // edge, the one before it or one near the edge.
    integer bursts_strict = 0;
    integer bursts_near = 0;
    integer bursts_newer = 0;
    integer pulses_in_burst_least = 1000;

    function integer last_sent_before(input time limit);
        integer index;
        begin
            last_sent_before = -1;
            for (index = sent_count - 1; index >= 0 && index >= sent_count - HISTORY + 1 && last_sent_before < 0;
                 index = index - 1)
                if (sent_time[index % HISTORY] < limit)
                    last_sent_before = index;
        end
    endfunction

    task check_burst(input time cs_time, input [8*100-1:0] text);
        integer    index;
        integer    strict;
        integer    near;
        reg [15:0] number;
        reg        consistent;
        reg        acceptable;
        begin
            number = words[0][15:0];
            consistent = 1'b1;
            for (index = 0; index < 6; index = index + 1)
                if (words[index] !== reading_of(snapshot_of(number), index))
                    consistent = 1'b0;
            if (!consistent) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: burst words not of one snapshot: %h %h %h %h %h %h", $time, text,
                         words[0], words[1], words[2], words[3], words[4], words[5]);
            end
            strict = last_sent_before(cs_time - 4 * CYCLE);
            near = 0;
            acceptable = strict >= 0 && sent_value[strict % HISTORY][15:0] == number;
            for (index = strict + 1 > sent_count - HISTORY + 1 ? strict + 1 : sent_count - HISTORY + 1;
                 index < sent_count; index = index + 1)
                if (sent_time[index % HISTORY] <= cs_time + 4 * CYCLE) begin
                    near = near + 1;
                    if (sent_value[index % HISTORY][15:0] == number)
                        acceptable = 1'b1;
                end
            if (near == 0)
                bursts_strict = bursts_strict + 1;
            else
                bursts_near = bursts_near + 1;
            if (!acceptable) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: burst read sequence %0d, expected %0d%0s", $time, text, number,
                         strict >= 0 ? sent_value[strict % HISTORY][15:0] : -1,
                         near != 0 ? " or one sent within 4 cfg cycles of spi_cs_n falling" : "");
            end
        end
    endtask

    // Waits until the next pulse and then the given number of cfg cycles
    task after_pulse(input integer cycles);
        integer count;
        begin
            count = sent_count;
            wait (sent_count != count);
            @(posedge cfg_clk);
            repeat (cycles) @(posedge cfg_clk);
            @(negedge cfg_clk);
        end
    endtask

    // PHASES
    reg [31:0]  value;
    reg         landed;
    integer     i;
    integer     kind;
    integer     register;
    integer     index;
    integer     count;
    integer     accesses_landed = 0;
    integer     accesses_tried = 0;
    reg [14:0]  address;
    reg [31:0]  data;
    reg [175:0] snapshot;
    reg [63:0]  record;
    time        start_time;
    integer     take_cycles;
    integer     clear_cycles;
    integer     offset;
    integer     request_lead;
    integer     same_cycle_cases = 0;
    integer     race_cases = 0;
    integer     falls_before;
    integer     rises_before;
    time        clear_edge;
    time        take_edge;
    integer     difference;
    integer     margin;
    reg [15:0]  previous_number;
    integer     previous_sent;
    integer     host_count;
    integer     read_index;
    integer     long_intervals;
    integer     aliased_intervals;
    integer     pulses_before;

    integer interval [0:7];
    integer burst_offset [0:15];
    time    burst_end;
    reg     acceptable;
    integer expected_sent;
    reg     retripped;

    initial begin
        reset_settings;

        // BOARD RESET, AND A READ OF EVERY POWER REGISTER IN THE FIRST CYCLE AFTER IT
        #(1000000);
        @(negedge cfg_clk);
        board_reset_n = 1'b1;
        @(negedge cfg_reset);
        spi_read_burst(POWER_WINDOW, 14);
        check(words[0] === 32'd16, "POWER_WINDOW reset value, read in the first cycle after the board reset");
        check(words[1] === 32'd8, "OVERPOWER_WINDOW reset value, read in the first cycle after the board reset");
        check(words[2] === 32'hFFFF_FFFF, "OVERPOWER_LEVEL reset value, read in the first cycle after the board reset");
        check(words[3] === 32'd4, "OVERPOWER_COUNT reset value, read in the first cycle after the board reset");
        for (i = 5; i < 8; i = i + 1)
            check(words[i] === 32'd0, "TRIP_MEAN_A, TRIP_MEAN_B and 0x097 read zero after the board reset");
        for (i = 8; i < 14; i = i + 1)
            check(words[i] === 32'd0, "readings 0x098 to 0x09D zero after the board reset");
        check(power_window === 5'd16 && overpower_window === 4'd8 && overpower_level === 32'hFFFF_FFFF &&
              overpower_count === 4'd4, "settings outputs at their reset values");
        check(overpower_trip === 1'b0 && overpower_acknowledge === 1'b0, "no trip and no acknowledge after reset");
        expect_read(STATUS, 32'h892, "STATUS reset value before the PLL locks, tx gate closed");
        expect_read(EVENTS, 32'd0, "EVENTS reset value");

        // A burst write of the settings and the clear in the first cycle after the board reset
        @(negedge cfg_clk);
        board_reset_n = 1'b0;
        #(400000);
        board_reset_n = 1'b1;
        @(negedge cfg_reset);
        words[0] = 32'hFFFF_FF05;
        words[1] = 32'h0000_001D;
        words[2] = 32'h1234_5678;
        words[3] = 32'h0000_0020;
        words[4] = 32'h0000_0001;
        spi_write_burst(POWER_WINDOW, 5);
        setting[0] = 32'd8;
        setting[1] = 32'd12;
        setting[2] = 32'h1234_5678;
        setting[3] = 32'd1;
        expect_settings("settings written in a burst in the first cycle after the board reset");
        check(overpower_trip === 1'b0, "a clear with no trip does nothing");

        // START-UP
        pll_lock = 1'b1;
        wait (!tx_reset && !eng_reset && !rx_reset);
        wait_cfg(40);
        spi_read(STATUS, value);
        check(value[11:10] === 2'b00, "gate open and no trip after start-up");

        // SETTINGS: LIMITS, UNUSED BITS AND OUTPUTS
        reset_settings;
        @(negedge cfg_clk);
        board_reset_n = 1'b0;
        #(400000);
        board_reset_n = 1'b1;
        wait (!tx_reset && !eng_reset && !rx_reset);
        wait_cfg(20);
        expect_settings("settings after the board reset");
        for (i = 0; i < 12; i = i + 1) begin
            data = i == 0 ? 32'd0 : i == 1 ? 32'd7 : i == 2 ? 32'd8 : i == 3 ? 32'd9 : i == 4 ? 32'd20 :
                   i == 5 ? 32'd21 : i == 6 ? 32'd31 : i == 7 ? 32'hFFFF_FFFF : i == 8 ? 32'h0000_010C :
                   i == 9 ? 32'hFFFF_FFE0 : i == 10 ? 32'h0000_0013 : 32'd16;
            write_setting(POWER_WINDOW, data);
            expect_settings("POWER_WINDOW write with k taken between 8 and 20");
        end
        for (i = 0; i < 11; i = i + 1) begin
            data = i == 0 ? 32'd0 : i == 1 ? 32'd3 : i == 2 ? 32'd4 : i == 3 ? 32'd5 : i == 4 ? 32'd12 :
                   i == 5 ? 32'd13 : i == 6 ? 32'd15 : i == 7 ? 32'hFFFF_FFF7 : i == 8 ? 32'h0000_0010 :
                   i == 9 ? 32'hFFFF_FFFF : 32'd8;
            write_setting(OVERPOWER_WINDOW, data);
            expect_settings("OVERPOWER_WINDOW write with q taken between 4 and 12");
        end
        for (i = 0; i < 6; i = i + 1) begin
            data = i == 0 ? 32'd0 : i == 1 ? 32'h8000_0000 : i == 2 ? 32'h8000_0001 : i == 3 ? 32'hA5A5_5A5A :
                   i == 4 ? 32'h3FFF_0001 : 32'hFFFF_FFFF;
            write_setting(OVERPOWER_LEVEL, data);
            expect_settings("OVERPOWER_LEVEL write, all 32 bits");
        end
        for (i = 0; i < 7; i = i + 1) begin
            data = i == 0 ? 32'd0 : i == 1 ? 32'd1 : i == 2 ? 32'd15 : i == 3 ? 32'h0000_0010 :
                   i == 4 ? 32'hFFFF_FFF3 : i == 5 ? 32'hFFFF_FFF0 : 32'd4;
            write_setting(OVERPOWER_COUNT, data);
            expect_settings("OVERPOWER_COUNT write with 0 taken as 1");
        end
        for (i = 0; i < 5; i = i + 1)
            spi_write(i < 3 ? 15'h095 + i : 15'h09E + i - 3, 32'hFFFF_FFFF);
        spi_read_burst(15'h095, 3);
        check(words[0] === 32'd0 && words[1] === 32'd0 && words[2] === 32'd0,
              "TRIP_MEAN_A, TRIP_MEAN_B and 0x097 read zero after a write, before any trip");
        spi_read_burst(15'h09E, 2);
        check(words[0] === 32'd0 && words[1] === 32'd0, "0x09E and 0x09F read zero after a write");
        for (i = 0; i < 6; i = i + 1)
            spi_write(POWER_SEQUENCE + i, 32'hFFFF_FFFF);
        expect_readings(176'd0, "readings ignore writes");
        expect_settings("settings kept across writes to their neighbours");
        spi_write(IRQ_MASK, 32'hFFFF_FFFF);
        expect_read(IRQ_MASK, 32'hFFF, "IRQ_MASK has a bit for OVERPOWER_A, OVERPOWER_B and PULSE_REFUSED");
        spi_write(IRQ_MASK, 32'h0);

        // READINGS OF ONE SNAPSHOT
        send_snapshot({16'hFFFE, 16'h0001, 32'h8000_0000, 32'hFFFF_FFFF, 32'h8000_0000, 32'h3FFF_0001, 16'hBEEF});
        expect_readings({16'hFFFE, 16'h0001, 32'h8000_0000, 32'hFFFF_FFFF, 32'h8000_0000, 32'h3FFF_0001, 16'hBEEF},
                        "readings of a snapshot at full scale, 2^31 and all ones");
        send_snapshot(snapshot_of(16'h1234));
        expect_readings(snapshot_of(16'h1234), "readings of a second snapshot");
        spi_read(POWER_TAKEN, value);
        check(value === {16'h1234 ^ 16'hA5A5, 16'h1234 ^ 16'h5A5A},
              "POWER_TAKEN: settings take in bits 15:0, opening in bits 31:16");

        // BURSTS WHILE SNAPSHOTS ARRIVE AT K = 8
        // spi_cs_n falls at offsets across the window from a snapshot pulse.
        // A six-word burst at 320 ns a bit lasts about 31 windows.
        for (i = 0; i < 6; i = i + 1)
            burst_offset[i] = i;
        burst_offset[6] = 8;
        burst_offset[7] = 20;
        burst_offset[8] = 35;
        for (i = 9; i < 16; i = i + 1)
            burst_offset[i] = 37 + i;
        start_snapshots(16'd1);
        for (i = 0; i < 16; i = i + 1) begin
            after_pulse(burst_offset[i]);
            pulses_before = sent_count;
            spi_read_burst(POWER_SEQUENCE, 6);
            if (sent_count - pulses_before < pulses_in_burst_least)
                pulses_in_burst_least = sent_count - pulses_before;
            check_burst(cs_fall_time, "burst read while snapshots arrive");

            // The window that ended last during the burst is copied once
            // spi_cs_n has risen, so the next read sees it.
            burst_end = cs_rise_time;
            previous_number = words[0][15:0];
            spi_read(POWER_SEQUENCE, value);
            index = last_sent_before(burst_end);
            acceptable = value[15:0] == sent_value[index % HISTORY][15:0];
            for (count = index + 1; count < sent_count; count = count + 1)
                if (sent_time[count % HISTORY] <= cs_fall_time + 4 * CYCLE &&
                    value[15:0] == sent_value[count % HISTORY][15:0])
                    acceptable = 1'b1;
            if (!acceptable || value[15:0] == previous_number) begin
                errors = errors + 1;
                $display("FAIL %0t: read right after a burst: sequence %0d, the last window of the burst %0d",
                         $time, value[15:0], sent_value[index % HISTORY][15:0]);
            end

            // A later transaction sees a newer snapshot once one has arrived with spi_cs_n high.
            after_pulse(10);
            previous_number = words[0][15:0];
            spi_read_burst(POWER_SEQUENCE, 6);
            check_burst(cs_fall_time, "burst read after the last");
            if (words[0][15:0] != previous_number)
                bursts_newer = bursts_newer + 1;
        end
        check(bursts_newer == 16, "every later transaction sees a newer snapshot");
        check(pulses_in_burst_least >= 20, "at least 20 snapshots arrive during every six-word burst");
        $display("Burst reads of the readings: %0d with no pulse within 4 cfg cycles of spi_cs_n falling, %0d with one, at least %0d snapshots during each burst",
                 bursts_strict, bursts_near, pulses_in_burst_least);

        // SEQUENCE NUMBER ACROSS MORE THAN 256 WINDOWS
        // The host counts the windows between reads from the 16-bit
        // difference, across intervals longer than 256 windows and across the
        // 16-bit wrap.
        interval[0] = 300;
        interval[1] = 257;
        interval[2] = 1;
        interval[3] = 260;
        interval[4] = 256;
        interval[5] = 2;
        interval[6] = 300;
        interval[7] = 1;
        long_intervals = 0;
        aliased_intervals = 0;
        for (count = 0; count < 2; count = count + 1) begin
            stop_snapshots;
            start_snapshots(count == 0 ? 16'd1 : 16'hFD80);
            after_pulse(8);
            previous_sent = sent_count;
            spi_read(POWER_SEQUENCE, value);
            check(value === (count == 0 ? 32'd1 : 32'h0000_FD80), "first sequence number read");
            previous_number = value[15:0];
            host_count = 0;
            for (read_index = 0; read_index < 8; read_index = read_index + 1) begin
                expected_sent = previous_sent + interval[read_index] - 1;
                wait (sent_count >= expected_sent);
                after_pulse(8);
                expected_sent = sent_count;
                spi_read(POWER_SEQUENCE, value);
                check(value[31:16] === 16'd0, "POWER_SEQUENCE bits 31:16 zero");
                if (value[15:0] !== sent_value[(expected_sent - 1) % HISTORY][15:0]) begin
                    errors = errors + 1;
                    $display("FAIL %0t: POWER_SEQUENCE reads 0x%04h, the last window sent 0x%04h", $time,
                             value[15:0], sent_value[(expected_sent - 1) % HISTORY][15:0]);
                end
                difference = (value[15:0] - previous_number) & 16'hFFFF;
                host_count = host_count + difference;
                if (difference != expected_sent - previous_sent) begin
                    errors = errors + 1;
                    $display("FAIL %0t: host counts %0d windows between reads, %0d ended", $time, difference,
                             expected_sent - previous_sent);
                end
                if (expected_sent - previous_sent >= 256) begin
                    long_intervals = long_intervals + 1;
                    if (((value[15:0] - previous_number) & 16'hFF) != expected_sent - previous_sent)
                        aliased_intervals = aliased_intervals + 1;
                end
                previous_number = value[15:0];
                previous_sent   = expected_sent;
            end
            $display("Sequence numbers from 0x%04h: the host counted %0d windows, the last read 0x%04h",
                     count == 0 ? 16'd1 : 16'hFD80, host_count, previous_number);
        end
        check(long_intervals >= 8 && aliased_intervals >= 8,
              "intervals of 256 windows or more, which an 8-bit number would miscount");
        stop_snapshots;

        // STATUS.GATE_CLOSED
        spi_read(STATUS, value);
        check(value[11] === 1'b0, "GATE_CLOSED clear with the gate open");
        gate_hold = 1'b1;
        wait (gate_closed);
        wait_cfg(3);
        spi_read(STATUS, value);
        check(value[11] === 1'b1 && value[10] === 1'b0, "GATE_CLOSED follows the gate, without a trip");
        gate_hold = 1'b0;
        wait (!gate_closed);
        wait_cfg(3);
        spi_read(STATUS, value);
        check(value[11] === 1'b0, "GATE_CLOSED clear again");

        // TRIP BY ANTENNA A
        send_snapshot(snapshot_of(16'h0777));
        spi_write(CONTROL, 32'h306);
        wait_cfg(4);
        check(dac_a_txenable === 1'b1 && dac_b_txenable === 1'b1, "txenable pins high before the trip");
        spi_write(EVENTS, 32'h7FF);
        fresh_trip(2'b01, "trip with cause A");
        expect_trip(1'b1, "STATUS.OVERPOWER after a trip");
        expect_record(overpower_record, "trip record after a trip with cause A");
        spi_write(TRIP_MEAN_A, 32'h0);
        spi_write(TRIP_MEAN_A + 1, 32'h0);
        expect_record(overpower_record, "trip record ignores writes");
        expect_events(EVENT_A, "EVENTS after a trip with cause A");
        check(irq_n === 1'b1, "irq_n high with the events masked");
        check(dac_a_txenable === 1'b0 && dac_b_txenable === 1'b0, "txenable pins low while tripped");
        expect_read(CONTROL, 32'h306, "CONTROL keeps its value through a trip");
        spi_read(STATUS, value);
        check(value[11] === 1'b1, "GATE_CLOSED while tripped");
        spi_write(IRQ_MASK, EVENT_B);
        wait_cfg(3);
        check(irq_n === 1'b1, "irq_n high with OVERPOWER_A set and only OVERPOWER_B unmasked");
        spi_write(IRQ_MASK, EVENT_A);
        wait_cfg(3);
        check(irq_n === 1'b0, "irq_n low with OVERPOWER_A set and unmasked");
        spi_write(EVENTS, EVENT_A);
        wait_cfg(3);
        check(irq_n === 1'b1, "irq_n high once OVERPOWER_A is cleared");
        expect_events(32'd0, "OVERPOWER_A cleared by writing 1, the trip still set");
        expect_trip(1'b1, "trip kept when EVENTS is cleared");

        // Writes of 0 and of the other bits do not clear.
        spi_write(OVERPOWER_CLEAR, 32'd0);
        spi_write(OVERPOWER_CLEAR, 32'hFFFF_FFFE);
        wait_cfg(4);
        expect_trip(1'b1, "OVERPOWER_CLEAR without bit 0 leaves the trip");
        spi_write(CONTROL, 32'h300);
        wait_cfg(6);
        check(dac_a_txenable === 1'b0 && dac_b_txenable === 1'b0, "txenable pins low after a CONTROL write while tripped");

        // A second request while tripped, cause B, with OVERPOWER_B unmasked:
        // irq_n falls one cycle after the event bit, with the acknowledge.
        spi_write(IRQ_MASK, EVENT_B);
        rises_before = acknowledge_rises;
        make_trip(2'b10);
        check(acknowledge_rises == rises_before + 1, "a request while tripped is acknowledged");
        check(irq_fall_time == acknowledge_rise_time, "irq_n low one cfg cycle after the event, with the acknowledge");
        expect_events(EVENT_B, "EVENTS after a request with cause B while tripped");
        check(irq_n === 1'b0, "irq_n low with OVERPOWER_B set and unmasked");
        make_trip(2'b11);
        expect_events(EVENT_A | EVENT_B, "EVENTS after a request naming both antennas");
        expect_trip(1'b1, "trip after three requests");
        expect_record(overpower_record, "trip record of the third request");
        record = overpower_record;
        spi_write(CONTROL, 32'h100);
        wait_cfg(6);
        check(dac_a_txenable === 1'b0 && dac_b_txenable === 1'b0, "txenable pins low with TXENABLE_A while tripped");

        // CLEAR
        clear_trip;
        check(trip_fall_time - sclk_rise_time >= 3 * CYCLE && trip_fall_time - sclk_rise_time <= WRITE_BOUND,
              "clear in effect 3 to 5 cfg cycles after its 32nd bit");
        expect_trip(1'b0, "trip cleared by OVERPOWER_CLEAR");
        expect_record(record, "trip record kept by the clear");
        wait_cfg(4);
        check(dac_a_txenable === 1'b1 && dac_b_txenable === 1'b0, "txenable pins follow CONTROL after the clear");
        expect_events(EVENT_A | EVENT_B, "EVENTS kept by the clear");
        spi_write(EVENTS, EVENT_A | EVENT_B);
        expect_events(32'd0, "EVENTS cleared after the clear");
        check(irq_n === 1'b1, "irq_n high after the events are cleared");
        clear_trip;
        expect_trip(1'b0, "a clear with no trip does nothing");
        expect_events(32'd0, "a clear with no trip sets no event");
        wait (!gate_closed);

        // Trips by B and by both, each fresh
        spi_write(IRQ_MASK, EVENT_A | EVENT_B);
        fresh_trip(2'b10, "trip with cause B");
        check(overpower_record !== record, "a new record for the trip after the clear");
        expect_record(overpower_record, "trip record replaced by the trip after a clear");
        check(irq_fall_time == acknowledge_rise_time, "irq_n low one cfg cycle after a fresh trip");
        expect_events(EVENT_B, "EVENTS after a trip with cause B");
        clear_trip;
        spi_write(EVENTS, EVENT_A | EVENT_B);
        fresh_trip(2'b11, "trip with both causes");
        expect_events(EVENT_A | EVENT_B, "EVENTS after a trip naming both antennas");
        clear_trip;
        spi_write(EVENTS, EVENT_A | EVENT_B);
        spi_write(IRQ_MASK, 32'd0);

        // A request raised during a tx reset is taken.
        fork
            spi_write(SOFT_RESET, 32'd4);
            begin
                wait (tx_reset);
                raise_request(2'b01);
                check(tx_reset === 1'b1, "request raised with tx held in reset");
            end
        join
        wait (overpower_trip);
        check(tx_reset === 1'b1, "a request raised during a tx reset is taken before tx leaves reset");
        finish_handshake;
        expect_trip(1'b1, "a request raised during a tx reset is taken");
        expect_events(EVENT_A, "EVENTS of a request raised during a tx reset");

        // TRIP KEPT THROUGH RX, ENG AND TX RESETS
        write_setting(POWER_WINDOW, 32'd11);
        write_setting(OVERPOWER_WINDOW, 32'd6);
        write_setting(OVERPOWER_LEVEL, 32'h2000_0000);
        write_setting(OVERPOWER_COUNT, 32'd5);
        send_snapshot(snapshot_of(16'h4321));
        make_trip(2'b10);
        record = overpower_record;
        spi_write(CONTROL, 32'h300);
        for (kind = 0; kind < 3; kind = kind + 1) begin
            spi_write(SOFT_RESET, 32'd1 << kind);
            if (kind == 0)
                wait (rx_reset);
            else if (kind == 1)
                wait (eng_reset);
            else
                wait (tx_reset);
            wait (!rx_reset && !eng_reset && !tx_reset);
            wait_cfg(20);
            expect_trip(1'b1, kind == 0 ? "trip kept through SOFT_RESET.RX" : kind == 1 ?
                        "trip kept through SOFT_RESET.ENG" : "trip kept through SOFT_RESET.TX");
            expect_events(EVENT_A | EVENT_B, "EVENTS kept through a domain reset");
            check(dac_a_txenable === 1'b0 && dac_b_txenable === 1'b0, "txenable pins low after a domain reset while tripped");
            expect_settings("settings kept through a domain reset");
            expect_readings(snapshot_of(16'h4321), "readings kept through a domain reset");
            expect_record(record, "trip record kept through a domain reset");
        end
        clear_trip;
        expect_trip(1'b0, "clear after the domain resets");
        wait_cfg(4);
        check(dac_a_txenable === 1'b1 && dac_b_txenable === 1'b1, "txenable pins high after the clear");
        spi_write(EVENTS, EVENT_A | EVENT_B);

        // CLEAR AGAINST A REQUEST
        // The request is raised at the tx edge after a cfg falling edge, so
        // it is taken a fixed number of cfg edges later. The clear is written
        // from a cfg falling edge, so it takes effect a fixed number of edges
        // later. The request is moved around the clear's edge. The take is
        // the edge before the acknowledge rises. cfg sees the request until
        // it drops the acknowledge, so a clear at least two edges before that
        // loses and one after it wins.
        @(negedge cfg_clk);
        start_time = $time;
        raise_request(2'b01);

        // The wait ends on the edge itself, where the edge monitor may not
        // yet have stored its time
        wait (overpower_trip);
        take_cycles = ($time - start_time - CFG_HALF) / CYCLE;
        check(($time - start_time - CFG_HALF) % CYCLE == 0, "trip flop changes on a cfg edge");
        finish_handshake;
        @(negedge cfg_clk);
        start_time = $time;
        spi_write(OVERPOWER_CLEAR, 32'd1);
        clear_cycles = (trip_fall_time - start_time - CFG_HALF) / CYCLE;
        check(overpower_trip === 1'b0, "clear calibration");
        $display("Clear against a request: take %0d cfg edges after the first edge that samples the request, clear %0d edges after the start of its write",
                 take_cycles, clear_cycles);
        spi_write(EVENTS, EVENT_A | EVENT_B);
        make_trip(2'b10);
        spi_write(EVENTS, EVENT_A | EVENT_B);
        for (offset = -9; offset <= 4; offset = offset + 1) begin
            retripped = !overpower_trip;
            if (retripped)
                make_trip(2'b10);
            falls_before = trip_falls;
            rises_before = acknowledge_rises;
            request_lead = clear_cycles - take_cycles + offset;
            @(negedge cfg_clk);
            start_time = $time;
            fork
                spi_write(OVERPOWER_CLEAR, 32'd1);
                begin
                    repeat (request_lead) @(negedge cfg_clk);
                    request_cause  = 2'b01;
                    request_wanted = 1'b1;
                end
            join
            wait (acknowledge_rises == rises_before + 1);
            finish_handshake;
            wait_cfg(4);
            clear_edge = start_time + CFG_HALF + clear_cycles * CYCLE;
            take_edge  = acknowledge_rise_time - CYCLE;
            difference = (take_edge >= clear_edge) ? (take_edge - clear_edge) / CYCLE : -((clear_edge - take_edge) / CYCLE);
            margin     = (acknowledge_fall_time >= clear_edge) ? (acknowledge_fall_time - clear_edge) / CYCLE
                                                               : -((clear_edge - acknowledge_fall_time) / CYCLE);
            race_cases = race_cases + 1;
            check(acknowledge_rises == rises_before + 1, "one acknowledge for each request of the sweep");
            if (trip_falls != falls_before && trip_fall_time != clear_edge) begin
                errors = errors + 1;
                $display("FAIL %0t: the trip fell %0d ps from the calibrated clear edge", $time,
                         trip_fall_time - clear_edge);
            end
            if (difference > 0) begin
                // The clear comes first, then the request sets the trip again.
                check(trip_falls == falls_before + 1 && overpower_trip === 1'b1,
                      "a clear before the take clears, and the request sets the trip again");
            end else if (difference == 0 || margin >= 2) begin
                if (difference == 0)
                    same_cycle_cases = same_cycle_cases + 1;
                if (trip_falls != falls_before || overpower_trip !== 1'b1) begin
                    errors = errors + 1;
                    $display("FAIL %0t: clear %0d cfg cycles before the take and %0d before the acknowledge falls: trip fell %0d times and reads %b, expected the request to win",
                             $time, -difference, margin, trip_falls - falls_before, overpower_trip);
                end
            end else if (margin < 0) begin
                check(trip_falls == falls_before + 1 && overpower_trip === 1'b0,
                      "a clear after cfg has dropped the acknowledge clears");
            end
            $display("Clear against a request: take %0d cfg cycles after the clear, clear %0d cycles before the acknowledge falls, trip fell %0d times, ends %b",
                     difference, margin, trip_falls - falls_before, overpower_trip);
            expect_events(retripped ? EVENT_A | EVENT_B : EVENT_A, "EVENTS latched by the sweep's request");
            expect_record(overpower_record, "trip record of the sweep's request");
            spi_write(EVENTS, EVENT_A | EVENT_B);
        end
        check(same_cycle_cases >= 1, "a clear in the same cfg cycle as the take");
        if (overpower_trip)
            clear_trip;

        // ACCESS IN THE FIRST CFG CYCLE AFTER AN RX, ENG OR TX RESET
        // Each register in turn, the writes with new values and the clear with
        // the trip set, the reads of known values.
        measure_strobe(1'b0);
        measure_strobe(1'b1);
        measure_reset(0);
        measure_reset(1);
        measure_reset(2);
        for (kind = 0; kind < 3; kind = kind + 1) begin
            snapshot = snapshot_of(16'hC000 + kind);
            send_snapshot(snapshot);
            for (register = 0; register < 17; register = register + 1) begin
                if (register < 5) begin
                    address = POWER_WINDOW + register;
                    data = register == 0 ? (kind == 0 ? 32'd12 : kind == 1 ? 32'd3 : 32'h1F) :
                           register == 1 ? (kind == 0 ? 32'd5 : kind == 1 ? 32'hF : 32'd2) :
                           register == 2 ? 32'h0100_005A * (kind + 1) :
                           register == 3 ? (kind == 0 ? 32'd0 : kind == 1 ? 32'd9 : 32'd15) : 32'd1;
                    if (register < 4)
                        check(setting_after(address, data) != setting[register],
                              "a write in the first cfg cycle after a reset changes the register");
                    access_at_release(kind, 1'b1, address, data, register < 4 ? setting[register] : 32'd0,
                                      value, landed);
                    if (register < 4) begin
                        setting[register] = setting_after(address, data);
                        expect_settings("setting written in the first cfg cycle after a reset");
                    end else
                        expect_trip(1'b0, "OVERPOWER_CLEAR written in the first cfg cycle after a reset");
                    check(landed, "write placed in the first cfg cycle after the reset");
                end else begin
                    address = register < 9 ? POWER_WINDOW + register - 5 :
                              register < 15 ? POWER_SEQUENCE + register - 9 : TRIP_MEAN_A + register - 15;
                    access_at_release(kind, 1'b0, address, 32'd0, 32'd0, value, landed);
                    check(landed, "read placed in the first cfg cycle after the reset");
                    data = register < 9 ? setting[register - 5] :
                           register < 15 ? reading_of(snapshot, register - 9) :
                           register == 15 ? overpower_record[31:0] : overpower_record[63:32];
                    if (value !== data) begin
                        errors = errors + 1;
                        $display("FAIL %0t: read of 0x%03h in the first cfg cycle after the %0s reset: 0x%08h, expected 0x%08h",
                                 $time, address, kind == 0 ? "rx" : kind == 1 ? "eng" : "tx", value, data);
                    end
                end
                accesses_tried  = accesses_tried + 1;
                accesses_landed = accesses_landed + landed;
            end
        end
        $display("Accesses in the first cfg cycle after an rx, eng or tx reset: %0d of %0d placed",
                 accesses_landed, accesses_tried);

        // BOARD RESET DURING A TRIP
        write_setting(POWER_WINDOW, 32'd9);
        write_setting(OVERPOWER_LEVEL, 32'd1000);
        send_snapshot(snapshot_of(16'h0042));
        spi_write(IRQ_MASK, EVENT_A);
        make_trip(2'b01);
        check(irq_n === 1'b0, "irq_n low before the board reset");
        @(negedge cfg_clk);
        board_reset_n = 1'b0;
        #(400000);
        board_reset_n = 1'b1;
        @(negedge cfg_reset);
        check(overpower_trip === 1'b0 && overpower_acknowledge === 1'b0, "board reset clears the trip flop and the acknowledge");
        spi_read_burst(POWER_WINDOW, 14);
        reset_settings;
        for (i = 0; i < 4; i = i + 1)
            check(words[i] === setting[i], "settings at their reset values, read in the first cycle after the board reset");
        for (i = 8; i < 14; i = i + 1)
            check(words[i] === 32'd0, "readings zero after the board reset during a trip");
        check(words[5] === 32'd0 && words[6] === 32'd0,
              "TRIP_MEAN_A and TRIP_MEAN_B zero in the first cycle after the board reset during a trip");
        expect_trip(1'b0, "trip cleared by the board reset");
        expect_events(32'd0, "EVENTS cleared by the board reset");
        check(irq_n === 1'b1, "irq_n high after the board reset");
        wait (!tx_reset && !eng_reset && !rx_reset);
        wait (!gate_closed);
        wait_cfg(10);
        expect_trip(1'b0, "no trip after the board reset");

        check(pins_while_tripped == 0, "txenable pins low at every cfg edge with the trip set");
        $display("Trip flop set within %0d cfg cycles of the request, acknowledge down within %0d cfg cycles of the request; %0d edges tripped, %0d with a txenable pin high",
                 take_worst, acknowledge_fall_worst, tripped_edges, pins_while_tripped);
        $display("Clear against a request: %0d cases, %0d in the same cfg cycle as the take", race_cases, same_cycle_cases);
        $display("Settings outputs: %0d changes timed, %0d to %0d ns after the 32nd bit against %0d ns",
                 settings_timed, setting_least / 1000, setting_worst / 1000, WRITE_BOUND / 1000);

        if (errors != 0)
            $fatal(1, "FAIL tb_cfg_power, %0d errors", errors);
        $display("PASS tb_cfg_power");
        $finish;
    end

    initial begin
        #(40000000000);
        $fatal(1, "FAIL tb_cfg_power: time-out");
    end

endmodule
