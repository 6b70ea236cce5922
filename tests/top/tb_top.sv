`timescale 1ps/1ps

// The tx clock is probed read-only to count latency in tx cycles.
`ifndef TX_CLOCK
`define TX_CLOCK dut.tx_clk
`endif

`define POWER dut.output_path.power_meter

module tb_top;

    // TIMING
    // All rates are scaled by 8138.02/8136 so that every period is an exact
    // number of picoseconds and the link stays locked to the reference.
    localparam integer WORD_PS    = 8136;     // rx and tx cycle
    localparam integer QUARTER_PS = 1017;
    localparam integer CFG_HALF   = 20001;    // 25 MHz oscillator, 50 ppm slow

    // PINS
    reg        ref_clk_p     = 1'b0;
    reg        cfg_clk       = 1'b0;
    reg        board_reset_n = 1'b0;
    reg        link_clk_p    = 1'b0;
    wire [7:0] link_data_p;
    wire       link_frame_p;
    reg        spi_sclk      = 1'b0;
    reg        spi_cs_n      = 1'b1;
    reg        spi_mosi      = 1'b0;
    wire       spi_miso;
    wire       irq_n;
    wire       ref_alarm;
    wire [7:0] dac_a_data_p;
    wire [7:0] dac_b_data_p;
    wire       dac_a_frame_p;
    wire       dac_b_frame_p;
    wire       dac_a_clk_p;
    wire       dac_b_clk_p;
    wire       dac_a_txenable;
    wire       dac_b_txenable;

    // A shorter clock-monitor window keeps link-loss recovery within a short run.
`ifdef MONITOR_WINDOW
    burnisher_duc_top #(
        .MONITOR_WINDOW (`MONITOR_WINDOW)
    ) dut (
`else
    burnisher_duc_top dut (
`endif
        .ref_clk_p      (ref_clk_p),
        .link_clk_p     (link_clk_p),
        .link_data_p    (link_data_p),
        .link_frame_p   (link_frame_p),
        .dac_a_data_p   (dac_a_data_p),
        .dac_b_data_p   (dac_b_data_p),
        .dac_a_frame_p  (dac_a_frame_p),
        .dac_b_frame_p  (dac_b_frame_p),
        .dac_a_clk_p    (dac_a_clk_p),
        .dac_b_clk_p    (dac_b_clk_p),
        .cfg_clk        (cfg_clk),
        .board_reset_n  (board_reset_n),
        .spi_sclk       (spi_sclk),
        .spi_cs_n       (spi_cs_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .irq_n          (irq_n),
        .ref_alarm      (ref_alarm),
        .dac_a_txenable (dac_a_txenable),
        .dac_b_txenable (dac_b_txenable)
    );

    // LOG FILES
    reg [8*512-1:0] out_dir;
    reg [8*512-1:0] command_path;
    reg [8*512-1:0] words_path;
    integer event_fd;
    integer sent_fd;
    integer command_fd;
    integer words_fd;
    integer errors = 0;
    integer word_index = 0;                 // link words sent so far

    task automatic log_error(input [8*160-1:0] text);
        begin
            errors = errors + 1;
            $fwrite(event_fd, "ERROR %0t %0d %0s\n", $time, word_index, text);
            $fflush(event_fd);
        end
    endtask

    // REFERENCE AND CFG CLOCKS
    reg ref_running = 1'b1;
    always begin
        #(WORD_PS / 2);
        ref_clk_p = ref_running ? ~ref_clk_p : 1'b0;
    end

    always #(CFG_HALF) cfg_clk = ~cfg_clk;

    // TX GRID
    // A line is written only when the tx period changes, so the checker can
    // rebuild every tx edge time from a short log.
    integer tx_count = 0;
    time    tx_last = 0;
    time    tx_period = 0;

    always @(posedge `TX_CLOCK) begin
        if ($time - tx_last != tx_period || tx_count == 0) begin
            tx_period = $time - tx_last;
            $fwrite(event_fd, "TXGRID %0t %0d %0d\n", $time, tx_count, tx_period);
        end
        tx_last  = $time;
        tx_count = tx_count + 1;
    end

    // LINK TRANSMITTER
    reg        link_running = 1'b0;
    integer    link_phase = 0;              // ps after a reference-grid word boundary
    integer    wander_amplitude = 0;        // ps peak to peak
    integer    wander_step_bits = 0;        // bits per 1 ps step, 0 holds the phase
    integer    wander_offset = 0;
    integer    wander_direction = 1;
    integer    wander_count = 0;
    integer    wander_low = 0;
    integer    wander_high = 0;
    integer    clock_swallow = 0;           // forwarded-clock edges still to drop
    reg  [8:0] lane_delayed = 9'd0;         // lanes sent one bit late
    reg  [8:0] lane_previous = 9'd0;
    reg  [8:0] lane_drive = 9'd0;           // transmitter side of the lane lines

    // LANE LINES
    // Each lane reaches its pin through a board delay of its own, and each of
    // its transitions is moved by a uniform random amount within +-jitter.
    // The IDDRX2F model samples ideally and is left as it is, so a lane's eye
    // is one unit interval less twice the jitter wide: 2034 - 2 * 617 = 800 ps,
    // 32 taps of 25 ps.
    // The forwarded clock has no board delay and its edge sits half a unit
    // interval after the data change, so a lane whose board delay plus its
    // DELAYF taps make a whole number of unit intervals is sampled in the
    // centre of its eye. Its eye centres are therefore the taps
    // t = (k * 2034 - delay) / 25, where k is the number of bits by which the
    // lane is sampled late. With no delay and no jitter a lane drives its pin
    // at once, as before.
    localparam integer UNIT_PS = 2 * QUARTER_PS;
    localparam integer TAP_PS  = 25;
    integer    lane_board_ps  [0:8];
    integer    lane_jitter_ps [0:8];
    integer    lane_stuck     [0:8];         // 0 or 1 holds the pin, -1 lets it follow
    integer    jitter_seed = 1;
    wire [8:0] lane_pins;

    assign link_data_p  = lane_pins[7:0];
    assign link_frame_p = lane_pins[8];

    initial begin : lane_defaults
        integer lane;
        for (lane = 0; lane < 9; lane = lane + 1) begin
            lane_board_ps[lane]  = 0;
            lane_jitter_ps[lane] = 0;
            lane_stuck[lane]     = -1;
        end
        if (!$value$plusargs("jitter_seed=%d", jitter_seed))
            jitter_seed = 1;
    end

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 9; lane_index = lane_index + 1) begin : lane_line
            tb_lane_line #(
                .SEED (lane_index + 1)
            ) line (
                .seed_offset (jitter_seed),
                .board_ps    (lane_board_ps[lane_index]),
                .jitter_ps   (lane_jitter_ps[lane_index]),
                .stuck       (lane_stuck[lane_index]),
                .in          (lane_drive[lane_index]),
                .out         (lane_pins[lane_index])
            );
        end
    endgenerate

    // Eye centres of a lane in hundredths of a tap, one line each
    task automatic log_eyes(input integer lane);
        integer bits;
        integer centre;
        begin
            for (bits = 0; bits * UNIT_PS <= lane_board_ps[lane] + 128 * TAP_PS; bits = bits + 1) begin
                centre = (100 * (bits * UNIT_PS - lane_board_ps[lane]) + TAP_PS / 2) / TAP_PS;
                if (centre >= -50 && centre <= 12750)
                    $fwrite(event_fd, "EYE %0t %0d %0d %0d %0d\n", $time, word_index, lane, centre, bits);
            end
        end
    endtask

    task automatic align_to_grid;
        integer target;
        integer now_mod;
        begin
            target  = ((link_phase + wander_offset) % WORD_PS + WORD_PS) % WORD_PS;
            now_mod = $time % WORD_PS;
            #(((target - now_mod) % WORD_PS + WORD_PS) % WORD_PS);
        end
    endtask

    task automatic send_bit(input [8:0] bits);
        integer adjust;
        reg [8:0] out;
        integer lane;
        begin
            out = bits;
            for (lane = 0; lane < 9; lane = lane + 1)
                if (lane_delayed[lane])
                    out[lane] = lane_previous[lane];
            lane_previous = bits;
            lane_drive    = out;

            adjust = 0;
            if (wander_step_bits > 0) begin
                wander_count = wander_count + 1;
                if (wander_count >= wander_step_bits) begin
                    wander_count = 0;
                    if (2 * wander_offset >= wander_amplitude)
                        wander_direction = -1;
                    else if (2 * wander_offset <= -wander_amplitude)
                        wander_direction = 1;
                    wander_offset = wander_offset + wander_direction;
                    adjust = wander_direction;
                    if (wander_offset < wander_low)  wander_low  = wander_offset;
                    if (wander_offset > wander_high) wander_high = wander_offset;
                end
            end

            // clock edge centred on the data eye
            #(QUARTER_PS);
            if (clock_swallow > 0)
                clock_swallow = clock_swallow - 1;
            else
                link_clk_p = ~link_clk_p;
            #(QUARTER_PS + adjust);
        end
    endtask

    task automatic send_word(input [31:0] data, input [3:0] nibble);
        integer step;
        integer lane;
        reg [8:0] bits;
        begin
            $fwrite(sent_fd, "%0d %0t %08h %01h\n", word_index, $time, data, nibble);
            for (step = 0; step < 4; step = step + 1) begin
                for (lane = 0; lane < 8; lane = lane + 1)
                    bits[lane] = data[4 * lane + 3 - step];
                bits[8] = nibble[3 - step];
                send_bit(bits);
            end
            word_index = word_index + 1;
        end
    endtask

    // Requests are made in the middle of a word and applied at the start of
    // the next one, so they never race the transmitter.
    reg        stop_request = 1'b0;
    integer    swallow_request = 0;
    reg  [8:0] slip_request = 9'd0;
    reg  [8:0] restore_request = 9'd0;

    initial begin : transmitter
        reg [31:0] data;
        reg [3:0]  nibble;
        integer    count;
        wait (link_running);
        align_to_grid();
        $fwrite(event_fd, "LINKSTART %0t %0d %0d\n", $time, word_index, link_phase);
        forever begin
            if (stop_request) begin
                stop_request = 1'b0;
                link_running = 1'b0;
                link_clk_p   = 1'b0;
                lane_drive   = 9'd0;
                $fwrite(event_fd, "LINKSTOP %0t %0d\n", $time, word_index);
                wait (link_running);
                align_to_grid();
                $fwrite(event_fd, "LINKSTART %0t %0d %0d\n", $time, word_index, link_phase);
            end
            if (swallow_request > 0) begin
                clock_swallow = swallow_request;
                swallow_request = 0;
                $fwrite(event_fd, "FAULT %0t %0d clock_swallow %0d\n", $time, word_index, clock_swallow);
            end
            if (slip_request != 9'd0) begin
                lane_delayed = lane_delayed | slip_request;
                $fwrite(event_fd, "FAULT %0t %0d lane_slip %0d\n", $time, word_index, slip_request);
                slip_request = 9'd0;
            end
            if (restore_request != 9'd0) begin
                // The bit still held for the lane is never sent.
                lane_delayed = lane_delayed & ~restore_request;
                $fwrite(event_fd, "RESTORE %0t %0d lane %0d\n", $time, word_index, restore_request);
                restore_request = 9'd0;
            end
            count = $fscanf(words_fd, "%h %h\n", data, nibble);
            if (count != 2) begin
                log_error("link stimulus exhausted");
                link_clk_p   = 1'b0;
                lane_drive   = 9'd0;
                forever #(WORD_PS);
            end
            send_word(data, nibble);
        end
    end

    // SPI HOST
    integer sclk_high = 160000;
    integer sclk_low  = 160000;
    integer spi_gap   = 320000;
    reg     miso_unknown;
    reg [31:0] miso_raw;                    // as sampled, unknown bits kept

    reg spi_early = 1'b0;                   // first rising edge already timed by the caller

    task automatic spi_shift(input integer count, input [31:0] value, input check, output [31:0] result);
        integer bit_number;
        begin
            result = 32'd0;
            for (bit_number = count - 1; bit_number >= 0; bit_number = bit_number - 1) begin
                spi_mosi = value[bit_number];
                if (spi_early)
                    spi_early = 1'b0;
                else
                    #(sclk_low);
                spi_sclk = 1'b1;
                if (check && spi_miso !== 1'b0 && spi_miso !== 1'b1)
                    miso_unknown = 1'b1;
                result = {result[30:0], spi_miso === 1'b1};
                miso_raw = {miso_raw[30:0], spi_miso};
                #(sclk_high);
                spi_sclk = 1'b0;
            end
        end
    endtask

    // One SPIR line per word, tagged with its offset in the burst
    task automatic spi_read_burst(input [14:0] address, input integer words, input [8*40-1:0] tag);
        reg [31:0] ignored;
        reg [31:0] data;
        integer    offset;
        begin
            spi_cs_n = 1'b0;
            spi_shift(16, {16'd0, 1'b1, address}, 1'b0, ignored);
            for (offset = 0; offset < words; offset = offset + 1) begin
                miso_unknown = 1'b0;
                spi_shift(32, 32'd0, 1'b1, data);
                $fwrite(event_fd, "SPIR %0t %0d %03h %08h %0s_%0d %0d %b\n", $time, word_index,
                        address + offset[14:0], data, tag, offset, miso_unknown, miso_raw);
            end
            spi_end();
        end
    endtask

    task automatic spi_end;
        begin
            #(sclk_low);
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #(spi_gap);
        end
    endtask

    task automatic spi_write_word(input [14:0] address, input [31:0] data);
        reg [31:0] ignored;
        begin
            spi_cs_n = 1'b0;
            spi_shift(16, {17'd0, address}, 1'b0, ignored);
            spi_shift(31, data >> 1, 1'b0, ignored);
            spi_mosi = data[0];
            #(sclk_low);
            spi_sclk = 1'b1;
            $fwrite(event_fd, "SPIW %0t %0d %03h %08h\n", $time, word_index, address, data);
            #(sclk_high);
            spi_sclk = 1'b0;
            spi_end();
        end
    endtask

    task automatic spi_read_word(input [14:0] address, input [8*40-1:0] tag, output [31:0] data);
        reg [31:0] ignored;
        begin
            miso_unknown = 1'b0;
            spi_cs_n = 1'b0;
            spi_shift(16, {16'd0, 1'b1, address}, 1'b0, ignored);
            spi_shift(32, 32'd0, 1'b1, data);
            $fwrite(event_fd, "SPIR %0t %0d %03h %08h %0s %0d %b\n", $time, word_index, address, data, tag,
                    miso_unknown, miso_raw);
            spi_end();
        end
    endtask

    // CONTROL OUTPUTS
    // Used by the four-state run: every control output and DAC pin must be 0 or 1.
    // The XOR reduction is compared with x instead of calling $isunknown,
    // which Icarus 13 found true for a fully known concatenation.
    reg check_controls = 1'b0;

    always @(posedge cfg_clk)
        if (check_controls) begin
            if (^{irq_n, ref_alarm, dac_a_txenable, dac_b_txenable} === 1'bx)
                log_error("unknown control output");
            if (^{dac_a_frame_p, dac_b_frame_p, dac_a_clk_p, dac_b_clk_p, dac_a_data_p, dac_b_data_p} === 1'bx)
                log_error("unknown DAC pin");
            if (!spi_cs_n && spi_miso !== 1'b0 && spi_miso !== 1'b1 && spi_sclk)
                log_error("unknown spi_miso while selected");
        end

    // CONTROL PIN EDGES
    always @(ref_alarm)
        if (event_fd != 0) $fwrite(event_fd, "PIN %0t %0d ref_alarm %b\n", $time, word_index, ref_alarm);

    always @(irq_n)
        if (event_fd != 0) $fwrite(event_fd, "PIN %0t %0d irq_n %b\n", $time, word_index, irq_n);

    always @(dac_a_txenable)
        if (event_fd != 0) $fwrite(event_fd, "PIN %0t %0d dac_a_txenable %b\n", $time, word_index, dac_a_txenable);

    always @(dac_b_txenable)
        if (event_fd != 0) $fwrite(event_fd, "PIN %0t %0d dac_b_txenable %b\n", $time, word_index, dac_b_txenable);

    // DAC CAPTURE
    tb_dac_capture #(.NAME("a")) capture_a (
        .clk   (dac_a_clk_p),
        .data  (dac_a_data_p),
        .frame (dac_a_frame_p)
    );

    tb_dac_capture #(.NAME("b")) capture_b (
        .clk   (dac_b_clk_p),
        .data  (dac_b_data_p),
        .frame (dac_b_frame_p)
    );

    // TAP, TX RESET AND REGISTER PROBES
    // The tap of each antenna, the stream ahead of the gate, is logged in
    // every tx cycle, and tx_path's reset at each change, each sampled on the
    // falling tx edge, in the middle of the cycle that it names. cycle counts
    // the rising tx edges before that cycle, as the TXGRID lines do.
`ifdef RTL_DUT
    tb_tap_log tap_log (
        .clk   (`TX_CLOCK),
        .count (tx_count),
        .tap_a (dut.output_path.tap_a),
        .tap_b (dut.output_path.tap_b)
    );

    reg tx_reset_seen = 1'bx;

    always @(negedge `TX_CLOCK)
        if (event_fd != 0 && dut.output_path.tx_reset !== tx_reset_seen) begin
            tx_reset_seen = dut.output_path.tx_reset;
            $fwrite(event_fd, "TXRESET %0t %0d %0d %b\n", $time, word_index, tx_count - 1, tx_reset_seen);
        end

    // CFR PROBES
    // Each count pulse of a CFR unit and each anchor that CFR takes, with the
    // tx cycle that the pulse describes, for the count checks.
    always @(negedge `TX_CLOCK)
        if (event_fd != 0) begin
            if (dut.output_path.cfr_peak != 2'b00 || dut.output_path.cfr_drop != 2'b00)
                $fwrite(event_fd, "CFRCOUNT %0t %0d %0d %b %b\n", $time, word_index, tx_count - 1,
                        dut.output_path.cfr_peak, dut.output_path.cfr_drop);
            if (dut.output_path.cfr_anchor)
                $fwrite(event_fd, "CFRANCHOR %0t %0d %0d\n", $time, word_index, tx_count - 1);
        end

    // TX POWER PROBES
    // Each flag of the power unit describes the tap sample of its cycle. A
    // take is logged with the settings in force from its sample, a window end
    // with its words when they leave for cfg 20 cycles later, a trip at its
    // decision, and the gate at each change. A snapshot is logged when it
    // reaches cfg.
`ifdef POWER_PROBE
    reg gate_seen = 1'bx;

    always @(negedge `TX_CLOCK)
        if (event_fd != 0) begin
            if (`POWER.take)
                $fwrite(event_fd, "POWERTAKE %0t %0d %0d %0d %0d %08h %0d %b %b\n", $time, word_index, tx_count - 1,
                        `POWER.in_force[44:40], `POWER.in_force[39:36], `POWER.in_force[35:4],
                        `POWER.in_force[3:0], `POWER.settings_take, `POWER.opening);
            if (`POWER.meter_end_delay[20])
                $fwrite(event_fd, "POWERWINDOW %0t %0d %0d %04h %08h %08h %08h %08h %04h %04h\n", $time, word_index,
                        tx_count - 21, `POWER.end_sequence, `POWER.mean_word[0], `POWER.peak_word[0],
                        `POWER.mean_word[1], `POWER.peak_word[1], `POWER.end_settings_number,
                        `POWER.end_opening_number);
            if (`POWER.trip)
                $fwrite(event_fd, "POWERTRIP %0t %0d %0d %0d\n", $time, word_index, tx_count - 1, `POWER.trip_cause);
            if (`POWER.gate_a !== gate_seen) begin
                gate_seen = `POWER.gate_a;
                $fwrite(event_fd, "GATE %0t %0d %0d %b\n", $time, word_index, tx_count - 1, !gate_seen);
            end
            if (`POWER.gate_b !== `POWER.gate_a)
                log_error("the gates of the two antennas differ");
        end

    always @(negedge cfg_clk)
        if (event_fd != 0 && dut.output_path.power_snapshot_valid)
            $fwrite(event_fd, "SNAPSHOT %0t %0d %04h %08h %08h %08h %08h %08h\n", $time, word_index,
                    dut.output_path.power_snapshot[15:0], dut.output_path.power_snapshot[47:16],
                    dut.output_path.power_snapshot[79:48], dut.output_path.power_snapshot[111:80],
                    dut.output_path.power_snapshot[143:112], dut.output_path.power_snapshot[175:144]);

    always @(negedge cfg_clk)
        if (event_fd != 0 && dut.output_path.cfr_counts_valid)
            $fwrite(event_fd, "CFRSNAPSHOT %0t %0d %04h %08h %08h %08h %08h\n", $time, word_index,
                    dut.output_path.cfr_counts[15:0], dut.output_path.cfr_counts[47:16],
                    dut.output_path.cfr_counts[79:48], dut.output_path.cfr_counts[111:80],
                    dut.output_path.cfr_counts[143:112]);

    // The last window report, as its last tap cycle t and the rising edge
    // that starts t, and the last tx release
    integer report_cycle = -1;
    time    report_start = 0;
    time    tx_release_time = 0;

    always @(negedge `TX_CLOCK)
        if (`POWER.meter_end_delay[20]) begin
            report_cycle = tx_count - 21;
            report_start = tx_last - 20 * tx_period;
        end

    always @(negedge dut.output_path.tx_reset)
        tx_release_time = $time;
`endif

    // A power register write is logged at the cfg edge at which it takes effect,
    // the one after the bus strobe
    reg [14:0] power_write_address;
    reg [31:0] power_write_data;

    always @(negedge cfg_clk)
        if (event_fd != 0 && dut.control.spi.bus_write && dut.control.spi.bus_address >= 15'h090
            && dut.control.spi.bus_address <= 15'h094) begin
            power_write_address = dut.control.spi.bus_address;
            power_write_data    = dut.control.spi.bus_write_data;
            @(posedge cfg_clk);
            $fwrite(event_fd, "BUSWRITE %0t %0d %03h %08h\n", $time, word_index, power_write_address,
                    power_write_data);
        end
`endif

    always @(spi_cs_n)
        if (event_fd != 0) $fwrite(event_fd, "CS %0t %0d %b\n", $time, word_index, spi_cs_n);

    // RESET COPY
    // The schedulers gate their FIFO reads with a local copy of the eng reset,
    // released a cycle after it. A read in that cycle would be held off, so
    // every FIFO must still show empty. The cycles checked are counted, and
    // -1 means that the design under test has no such probes.
`ifdef RTL_DUT
    integer    copy_cycles  = 0;
    wire       copy_held    = !dut.eng_reset
                              && (dut.group0.scheduler.read_reset || dut.group1.scheduler.read_reset);
    wire [7:0] fifo_waiting = ~{dut.group1.scheduler.next_held_valid, dut.group0.scheduler.next_held_valid}
                              & ~{dut.group1.fifo_empty, dut.group0.fifo_empty};

    always @(posedge dut.eng_clk)
        if (copy_held) begin
            copy_cycles = copy_cycles + 1;
            if (|fifo_waiting)
                log_error("FIFO read held off by the reset copy of a scheduler");
        end
`else
    integer    copy_cycles  = -1;
`endif

    // TX SET WORD AND ANCHOR
    // The valid flag of tx's set word and tx's anchor, each logged at the tx
    // edge where it changes, so that the tx cycles between an ARM's word and
    // the anchor beside it can be counted.
`ifdef RTL_DUT
    always @(dut.tx_next_valid)
        if (event_fd != 0) $fwrite(event_fd, "TXVALID %0t %0d %b\n", $time, word_index, dut.tx_next_valid);

    always @(posedge dut.output_path.control.anchor)
        if (event_fd != 0) $fwrite(event_fd, "TXANCHOR %0t %0d\n", $time, word_index);

    // LINK STOPS
    // A stop that the link-clock monitor sees holds rx in reset at the end of
    // its window, and a stop of 10 to 19 cycles may or may not time out tx's
    // heartbeat. The model takes both from these lines.
    always @(negedge dut.control.link_good)
        if (event_fd != 0) $fwrite(event_fd, "LINKLOST %0t %0d\n", $time, word_index);

    always @(negedge dut.output_path.control.running)
        if (event_fd != 0) $fwrite(event_fd, "TXMUTE %0t %0d\n", $time, word_index);

    always @(negedge dut.receiver.deframer.framing)
        if (event_fd != 0) $fwrite(event_fd, "RXLOST %0t %0d\n", $time, word_index);
`endif

    // COMMIT NOTICE
    // +notice_delay_cycles=N hands tx the notice request N rx cycles late, by
    // forcing tx_path's input to a delayed copy of rx's request. Icarus merges
    // a forced input port with the net that drives it, so only a Verilator
    // build defines NOTICE_HOOK, and a build without it flags a requested delay.
    integer notice_delay = 0;

`ifdef NOTICE_HOOK
    reg [255:0] notice_line    = 256'd0;
    reg         notice_delayed = 1'b0;
    time        notice_changed = 0;

    always @(posedge dut.rx_clk) begin
        notice_line    <= {notice_line[254:0], dut.notice_request};
        notice_delayed <= notice_delay < 2 ? dut.notice_request : notice_line[notice_delay - 2];
    end

    always @(dut.notice_request)
        if (event_fd != 0) $fwrite(event_fd, "NOTICE %0t %0d rx %b\n", $time, word_index, dut.notice_request);

    // A forced expression is taken up by Verilator only at a later evaluation,
    // one rx cycle late, and a forced value wakes no event control. tx's input
    // is therefore forced to a constant at each change of the delayed copy,
    // which is logged, and the input is compared with it.
    always @(notice_delayed)
        if (event_fd != 0 && notice_delay > 0) begin
            notice_changed = $time;
            if (notice_delayed)
                force dut.output_path.notice_request = 1'b1;
            else
                force dut.output_path.notice_request = 1'b0;
            $fwrite(event_fd, "NOTICE %0t %0d tx %b\n", $time, word_index, notice_delayed);
            #(1);
            if (dut.output_path.notice_request !== notice_delayed)
                log_error("tx's notice input does not follow the delayed request");
        end

    always @(posedge `TX_CLOCK)
        if (notice_delay > 0 && $time > notice_changed + 1 && dut.output_path.notice_request !== notice_delayed)
            log_error("tx's notice input differs from the delayed request at a tx edge");

    task automatic delay_notice;
        begin
            if (notice_delay > 257)
                log_error("notice delay beyond the 257 rx cycles of the delay line");
            force dut.output_path.notice_request = 1'b0;
            $fwrite(event_fd, "NOTICEHOOK 0 0 %0d\n", notice_delay);
        end
    endtask
`else
    task automatic delay_notice;
        log_error("notice delay requested, but this build has no commit notice hook");
    endtask
`endif

    // LANE TRAINING HOST
    // The host procedure of the interface specification, over SPI. Pass 1
    // steps every lane together over the taps on the self-checks, pass 2
    // tries every slip on the cross-checks, and runs again with the frame
    // lane at its second run when a data lane finds no slip. A dwell that
    // ends with VOID set is repeated.
    localparam [14:0] LANE_DELAY_ADDRESS   = 15'h010;
    localparam [14:0] SOFT_RESET_ADDRESS   = 15'h007;
    localparam [14:0] TRAINING_CLEAR_ADDRESS = 15'h061;
    localparam [14:0] LANE_SLIP_ADDRESS    = 15'h062;
    localparam [14:0] TRAINING_STATUS_ADDRESS = 15'h070;
    localparam [14:0] CROSS_ERRORS_ADDRESS = 15'h07A;

    reg [31:0] host_words [0:17];
    reg [31:0] host_reads [0:17];
    integer    self_counts [0:127][0:8];
    integer    cross_counts [0:1][0:7][0:7];  // pass 2, and again at the frame lane's second run
    integer    chosen_tap [0:8];
    integer    chosen_run [0:8];              // length of the run each lane took
    integer    chosen_slip [0:1][0:7];
    integer    passing_slips [0:1][0:7];
    integer    slip_failures [0:1];
    integer    slips_missing [0:1];           // lanes with a tap but no passing slip
    integer    void_repeats = 0;

    task automatic spi_write_words(input [14:0] address, input integer count);
        reg [31:0] ignored;
        integer    k;
        begin
            spi_cs_n = 1'b0;
            spi_shift(16, {17'd0, address}, 1'b0, ignored);
            for (k = 0; k < count; k = k + 1) begin
                spi_shift(31, host_words[k] >> 1, 1'b0, ignored);
                spi_mosi = host_words[k][0];
                #(sclk_low);
                spi_sclk = 1'b1;
                $fwrite(event_fd, "SPIW %0t %0d %03h %08h\n", $time, word_index, address + k[14:0], host_words[k]);
                #(sclk_high);
                spi_sclk = 1'b0;
            end
            spi_end();
        end
    endtask

    task automatic spi_read_words(input [14:0] address, input integer count, input [8*40-1:0] tag);
        reg [31:0] ignored;
        integer    k;
        begin
            spi_cs_n = 1'b0;
            spi_shift(16, {16'd0, 1'b1, address}, 1'b0, ignored);
            for (k = 0; k < count; k = k + 1) begin
                miso_unknown = 1'b0;
                spi_shift(32, 32'd0, 1'b1, host_reads[k]);
                $fwrite(event_fd, "SPIR %0t %0d %03h %08h %0s_%0d %0d %b\n", $time, word_index,
                        address + k[14:0], host_reads[k], tag, k, miso_unknown, miso_raw);
            end
            spi_end();
        end
    endtask

    task automatic spi_write_one(input [14:0] address, input [31:0] data);
        begin
            host_words[0] = data;
            spi_write_words(address, 1);
        end
    endtask

    // Clear, dwell and read. A SOFT_RESET.RX is written `reset_after` ps into
    // the dwell when asked, and the dwell then runs on to its full length.
    task automatic dwell(input integer dwell_ps, input integer reset_after);
        time started;
        begin
            spi_write_one(TRAINING_CLEAR_ADDRESS, 32'd1);
            started = $time;
            if (reset_after >= 0) begin
                #(reset_after);
                spi_write_one(SOFT_RESET_ADDRESS, 32'd1);
                $fwrite(event_fd, "TRAIN %0t %0d reset_in_dwell\n", $time, word_index);
            end
            if ($time < started + dwell_ps)
                #(started + dwell_ps - $time);
        end
    endtask

    // Pass 2: every slip at the chosen taps, into cross_counts[round]
    task automatic slip_pass(input integer round, input integer dwell_ps, input integer repeat_limit);
        integer    lane;
        integer    slip;
        reg        done;
        reg [8*40-1:0] read_tag;
        begin
            for (slip = -4; slip <= 3; slip = slip + 1) begin
                done = 1'b0;
                while (!done) begin
                    for (lane = 0; lane < 8; lane = lane + 1)
                        host_words[lane] = slip & 7;
                    spi_write_words(LANE_SLIP_ADDRESS, 8);
                    dwell(dwell_ps, -1);
                    if (round == 0)
                        $sformat(read_tag, "status_slip%0d", slip + 4);
                    else
                        $sformat(read_tag, "again_status_slip%0d", slip + 4);
                    spi_read_words(TRAINING_STATUS_ADDRESS, 1, read_tag);
                    done = !host_reads[0][0];
                    if (round == 0)
                        $sformat(read_tag, "cross_slip%0d", slip + 4);
                    else
                        $sformat(read_tag, "again_cross_slip%0d", slip + 4);
                    spi_read_words(CROSS_ERRORS_ADDRESS, 8, read_tag);
                    if (done)
                        for (lane = 0; lane < 8; lane = lane + 1)
                            cross_counts[round][slip + 4][lane] = host_reads[lane];
                    else begin
                        $fwrite(event_fd, "TRAIN %0t %0d void slip %0d\n", $time, word_index, slip);
                        void_repeats = void_repeats + 1;
                        if (void_repeats > repeat_limit) begin
                            log_error("more VOID dwells than the sweep's repeat budget");
                            done = 1'b1;
                        end
                    end
                end
            end
        end
    endtask

    // The one slip with no cross-check error, per lane
    task automatic choose_slips(input integer round);
        integer lane;
        integer slip;
        begin
            slip_failures[round] = 0;
            slips_missing[round] = 0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                passing_slips[round][lane] = 0;
                chosen_slip[round][lane] = 0;
                for (slip = -4; slip <= 3; slip = slip + 1)
                    if (cross_counts[round][slip + 4][lane] == 0) begin
                        passing_slips[round][lane] = passing_slips[round][lane] + 1;
                        chosen_slip[round][lane] = slip;
                    end
                if (passing_slips[round][lane] != 1 || chosen_tap[lane] < 0 || chosen_tap[8] < 0) begin
                    chosen_slip[round][lane] = 0;
                    slip_failures[round] = slip_failures[round] + 1;
                    if (passing_slips[round][lane] == 0 && chosen_tap[lane] >= 0)
                        slips_missing[round] = slips_missing[round] + 1;
                end
            end
        end
    endtask

    task automatic training_sweep(input integer first_tap, input integer last_tap, input integer dwell_ps,
                                  input integer repeat_limit, input integer reset_tap, input integer reset_after);
        integer    tap;
        integer    lane;
        integer    run_start;
        integer    best_start;
        integer    best_length;
        integer    frame_first;
        integer    second_tap;
        integer    kept;
        reg        done;
        reg        reset_done;
        reg [8*40-1:0] read_tag;
        begin
            reset_done = 1'b0;

            // PASS 1
            for (tap = first_tap; tap <= last_tap; tap = tap + 1) begin
                done = 1'b0;
                while (!done) begin
                    for (lane = 0; lane < 9; lane = lane + 1)
                        host_words[lane] = tap;
                    spi_write_words(LANE_DELAY_ADDRESS, 9);
                    if (tap == reset_tap && !reset_done) begin
                        dwell(dwell_ps, reset_after);
                        reset_done = 1'b1;
                    end else
                        dwell(dwell_ps, -1);
                    $sformat(read_tag, "self_%0d", tap);
                    spi_read_words(TRAINING_STATUS_ADDRESS, 10, read_tag);
                    done = !host_reads[0][0];
                    if (done)
                        for (lane = 0; lane < 9; lane = lane + 1)
                            self_counts[tap][lane] = host_reads[1 + lane];
                    else begin
                        $fwrite(event_fd, "TRAIN %0t %0d void tap %0d\n", $time, word_index, tap);
                        void_repeats = void_repeats + 1;
                        if (void_repeats > repeat_limit) begin
                            log_error("more VOID dwells than the sweep's repeat budget");
                            done = 1'b1;
                        end
                    end
                end
            end

            // Widest run of error-free taps, ties to the lower, lower middle tap
            for (lane = 0; lane < 9; lane = lane + 1) begin
                best_start  = -1;
                best_length = 0;
                run_start   = -1;
                for (tap = first_tap; tap <= last_tap; tap = tap + 1)
                    if (self_counts[tap][lane] == 0) begin
                        if (run_start < 0)
                            run_start = tap;
                        if (tap - run_start + 1 > best_length) begin
                            best_length = tap - run_start + 1;
                            best_start  = run_start;
                        end
                    end else
                        run_start = -1;
                chosen_tap[lane] = best_length > 0 ? best_start + (best_length - 1) / 2 : -1;
                chosen_run[lane] = best_length;
                if (lane == 8)
                    frame_first = best_start;
                $fwrite(event_fd, "TRAIN %0t %0d tap %0d %0d\n", $time, word_index, lane, chosen_tap[lane]);
            end

            // PASS 2
            for (lane = 0; lane < 9; lane = lane + 1)
                host_words[lane] = chosen_tap[lane] < 0 ? 0 : chosen_tap[lane];
            spi_write_words(LANE_DELAY_ADDRESS, 9);
            slip_pass(0, dwell_ps, repeat_limit);
            choose_slips(0);
            kept = 0;

            // PASS 2 AT THE FRAME LANE'S SECOND RUN
            // Its widest run apart from the one taken, if no more than two
            // taps shorter. The data lanes keep their taps.
            second_tap = -1;
            if (slips_missing[0] > 0 && chosen_tap[8] >= 0) begin
                best_start  = -1;
                best_length = 0;
                run_start   = -1;
                for (tap = first_tap; tap <= last_tap; tap = tap + 1)
                    if (self_counts[tap][8] == 0 && (tap < frame_first || tap >= frame_first + chosen_run[8])) begin
                        if (run_start < 0)
                            run_start = tap;
                        if (tap - run_start + 1 > best_length) begin
                            best_length = tap - run_start + 1;
                            best_start  = run_start;
                        end
                    end else
                        run_start = -1;
                if (best_length > 0 && best_length + 2 >= chosen_run[8])
                    second_tap = best_start + (best_length - 1) / 2;
            end
            if (second_tap >= 0) begin
                $fwrite(event_fd, "TRAIN %0t %0d again %0d\n", $time, word_index, second_tap);
                spi_write_one(LANE_DELAY_ADDRESS + 15'd8, second_tap);
                slip_pass(1, dwell_ps, repeat_limit);
                choose_slips(1);
                if (slip_failures[1] < slip_failures[0])
                    kept = 1;
                else
                    spi_write_one(LANE_DELAY_ADDRESS + 15'd8, chosen_tap[8]);
            end
            $fwrite(event_fd, "TRAIN %0t %0d frame %0d\n", $time, word_index, kept ? second_tap : chosen_tap[8]);

            // Slips of the pass kept
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (chosen_tap[lane] < 0 || chosen_tap[8] < 0 || passing_slips[kept][lane] != 1)
                    $fwrite(event_fd, "TRAIN %0t %0d failed %0d %0d\n", $time, word_index, lane,
                            passing_slips[kept][lane]);
                else
                    $fwrite(event_fd, "TRAIN %0t %0d slip %0d %0d\n", $time, word_index, lane,
                            chosen_slip[kept][lane]);
                host_words[lane] = chosen_slip[kept][lane] & 7;
            end
            if (chosen_tap[8] < 0)
                $fwrite(event_fd, "TRAIN %0t %0d failed 8 0\n", $time, word_index);
            spi_write_words(LANE_SLIP_ADDRESS, 8);
        end
    endtask

    // FIRST ACCESS AFTER AN RX RESET
    // A transaction is shifted in up to its last bit while the link clock is
    // stopped, and that bit's rising edge is timed from the clock monitor so
    // that the bus strobe falls in the first cfg cycle after rx_held falls.
    // The edge comes 1 ns after the cfg edge at which the window count reaches
    // its last value: the pins take two cfg edges and the strobe one more, and
    // link_good, the sequencer and rx_held take one edge each.
    reg        held_access_read = 1'b0;
    reg        held_access_pending = 1'b0;
    reg [14:0] held_access_address = 15'd0;
    reg [31:0] held_access_value = 32'd0;

    task automatic spi_hold(input reg read, input [14:0] address, input [31:0] data);
        reg [31:0] ignored;
        begin
            held_access_pending = 1'b1;
            held_access_read    = read;
            held_access_address = address;
            held_access_value   = data;
            spi_cs_n = 1'b0;
            if (read) begin
                spi_shift(15, {16'd0, 1'b1, address} >> 1, 1'b0, ignored);
                spi_mosi = address[0];
            end else begin
                spi_shift(16, {17'd0, address}, 1'b0, ignored);
                spi_shift(31, data >> 1, 1'b0, ignored);
                spi_mosi = data[0];
            end
        end
    endtask

    // The arcs of snapshot_arcs, which the command reader fills in every build
    integer arc_count = 0;
    integer arc_budget = 0;                 // windows that may still be passed over
    integer arc_low [0:15];
    integer arc_high [0:15];
    reg     arc_used [0:15];

`ifdef RTL_DUT
    task automatic spi_release_after_rx_reset(input integer offset, input [8*40-1:0] tag);
        reg [31:0] data;
        integer    window;
        integer    minimum;
        integer    edges;
        reg        found;
        begin
            // The window end at which link_good rises releases rx two edges
            // later. An edge up to two before it is found by the count so
            // far, which only grows, and one or two after it by link_good
            // set while rx is still held. RX_MINIMUM is cfg_top's figure.
            window  = dut.MONITOR_WINDOW;
            minimum = window * 7200 / 25000;
            found   = 1'b0;
            for (edges = 0; edges < 4 * window && !found; edges = edges + 1) begin
                @(posedge cfg_clk);
                #(1);
                if (offset <= 0)
                    found = dut.control.monitor.window_count == window - 1 + offset
                            && dut.control.monitor.running[0] >= minimum && dut.control.rx_held;
                else
                    found = dut.control.monitor.window_count == offset - 1 && dut.control.monitor.link_good
                            && dut.control.rx_held;
            end
            if (!found)
                log_error("no rx release within four monitor windows of a held access");
            #(999);
            spi_sclk = 1'b1;
            if (!held_access_read)
                $fwrite(event_fd, "SPIW %0t %0d %03h %08h\n", $time, word_index, held_access_address,
                        held_access_value);
            #(sclk_high);
            spi_sclk = 1'b0;
            if (held_access_read) begin
                miso_unknown = 1'b0;
                spi_shift(32, 32'd0, 1'b1, data);
                $fwrite(event_fd, "SPIR %0t %0d %03h %08h %0s %0d %b\n", $time, word_index, held_access_address,
                        data, tag, miso_unknown, miso_raw);
            end
            spi_end();
            held_access_pending = 1'b0;
        end
    endtask

    // FIRST ACCESS AFTER A SOFT RESET
    // A soft reset of one domain holds it for 8 cfg cycles, shorter than a
    // transaction, so the pulse of the register file is forced while a held
    // access waits, and the access's last bit rises 1 ns after the cfg edge
    // from which its strobe lands `offset` cycles after the release. The
    // strobe takes three cfg edges after the bit (two pin flops and the
    // strobe). eng and tx are released the edge after their timer reaches
    // zero, and rx the edge after it enters RUN from START at the end of its
    // timer, which needs the link clock measured good.
    reg [2:0] soft_pulse = 3'b000;          // static, as a forced value must be

    task automatic spi_release_after_soft_reset(input integer domain, input integer offset,
                                                input [8*40-1:0] tag);
        reg [31:0] data;
        integer    edges;
        integer    steps;
        reg        found;
        begin
            steps = dut.control.sequencer.STEP_CYCLES;
            @(negedge cfg_clk);
            soft_pulse = 3'b001 << domain;
            force dut.control.soft_reset = soft_pulse;
            $fwrite(event_fd, "SOFTPULSE %0t %0d %0d\n", $time, word_index, domain);
            @(negedge cfg_clk);
            release dut.control.soft_reset;
            found = 1'b0;
            for (edges = 0; edges < 200 && !found; edges = edges + 1) begin
                @(posedge cfg_clk);
                #(1);
                case (domain)
                    0: found = dut.control.sequencer.rx_state == 2'd2 && dut.control.monitor.link_good
                               && dut.control.sequencer.rx_timer == steps - 2 + offset;
                    1: found = dut.control.sequencer.eng_timer == 2 - offset;
                    default: found = dut.control.sequencer.tx_soft_timer == 2 - offset;
                endcase
            end
            if (!found)
                log_error("no release within 200 cfg cycles of a forced soft reset");
            #(999);
            spi_sclk = 1'b1;
            if (!held_access_read)
                $fwrite(event_fd, "SPIW %0t %0d %03h %08h\n", $time, word_index, held_access_address,
                        held_access_value);
            #(sclk_high);
            spi_sclk = 1'b0;
            if (held_access_read) begin
                miso_unknown = 1'b0;
                spi_shift(32, 32'd0, 1'b1, data);
                $fwrite(event_fd, "SPIR %0t %0d %03h %08h %0s %0d %b\n", $time, word_index, held_access_address,
                        data, tag, miso_unknown, miso_raw);
            end
            spi_end();
            held_access_pending = 1'b0;
        end
    endtask

    // TX RESET AGAINST THE WINDOW GRID
    // The last bit of a held SOFT_RESET write is placed so that the tx reset
    // asserts inside an arc of snapshot_arcs, given in tenths of a tx cycle
    // from the rising edge that starts the last tap cycle t of a meter window.
    // tx_reset_request is a cfg flop that sets the tx reset asynchronously, so
    // the reset asserts at the cfg edge `edges` cycles after the one that the
    // spi_sclk edge follows by 1 ns, and only cfg edges can place it. Against
    // one window end they fall 4.9 tx cycles apart, so the task predicts the
    // window ends from the last report, 2^k cycles apart, and takes the first
    // window in which a cfg edge puts the reset inside an arc not yet hit. It
    // returns 0.6 us after the reset asserts.

`ifdef POWER_PROBE
    time tx_reset_rise = 0;

    always @(posedge dut.output_path.tx_reset)
        tx_reset_rise = $time;

    task automatic spi_release_in_arc(input integer edges, input [8*40-1:0] tag);
        time    period;
        time    base_start;
        time    window_end;
        time    earliest;
        time    edge_time;
        time    chosen_edge;
        time    sclk_time;
        integer base_cycle;
        integer length;
        integer window;
        integer arc;
        integer chosen;
        integer cycles;
        reg     searching;
        begin
            while (report_cycle < 0 || report_start < tx_release_time)
                @(negedge `TX_CLOCK);
            base_cycle = report_cycle;
            base_start = report_start;
            period     = tx_period;
            length     = 1 << `POWER.in_force[44:40];
            chosen      = -1;
            chosen_edge = 0;
            window_end  = 0;
            window      = 0;
            searching   = 1'b1;
            while (searching) begin
                window = window + 1;
                window_end = base_start + window * length * period;
                for (arc = 0; arc < arc_count; arc = arc + 1)
                    if (!arc_used[arc]) begin
                        earliest = window_end + (arc_low[arc] * period + 9) / 10 - edges * 2 * CFG_HALF;
                        if (earliest < $time + 2000)
                            earliest = $time + 2000;
                        edge_time = (earliest + CFG_HALF - 1) / (2 * CFG_HALF) * 2 * CFG_HALF + CFG_HALF;
                        if ((edge_time + edges * 2 * CFG_HALF - window_end) * 10 <= arc_high[arc] * period
                            && (chosen < 0 || edge_time < chosen_edge)) begin
                            chosen = arc;
                            chosen_edge = edge_time;
                        end
                    end
                if (chosen >= 0)
                    searching = 1'b0;
                else if (window_end > $time) begin
                    if (arc_budget <= 0)
                        searching = 1'b0;
                    else
                        arc_budget = arc_budget - 1;
                end
            end
            if (chosen < 0) begin
                log_error("no window within the arc budget places the tx reset in an open arc");
                chosen_edge = ($time + 2000 + CFG_HALF - 1) / (2 * CFG_HALF) * 2 * CFG_HALF + CFG_HALF;
            end else
                arc_used[chosen] = 1'b1;

            #(chosen_edge + 1000 - $time);
            spi_sclk = 1'b1;
            sclk_time = $time;
            $fwrite(event_fd, "SPIW %0t %0d %03h %08h\n", $time, word_index, held_access_address,
                    held_access_value);
            #(sclk_high);
            spi_sclk = 1'b0;
            spi_end();
            held_access_pending = 1'b0;
            for (cycles = 0; cycles < 20 && tx_reset_rise < sclk_time; cycles = cycles + 1)
                @(posedge cfg_clk);
            #(1);
            if (tx_reset_rise < sclk_time)
                log_error("no tx reset within 20 cfg cycles of a placed SOFT_RESET write");
            else if (tx_reset_rise != chosen_edge + edges * 2 * CFG_HALF)
                log_error("tx reset asserted at another cfg edge than the one placed");
            $fwrite(event_fd, "SNAPRESET %0t %0d %0d %0d %0d %0s\n", tx_reset_rise, word_index,
                    base_cycle + window * length, chosen, (tx_reset_rise - window_end) * 1000 / period, tag);
            if (tx_reset_rise + 600000 > $time)
                #(tx_reset_rise + 600000 - $time);
        end
    endtask
`else
    task automatic spi_release_in_arc(input integer edges, input [8*40-1:0] tag);
        log_error("a reset against the window grid needs the power probes");
    endtask
`endif

    // Releases of every domain as cfg sees them
    reg [2:0] held_seen = 3'b111;

    always @(posedge cfg_clk) begin
        if (held_seen[0] && !dut.control.rx_held)
            $fwrite(event_fd, "HELDRELEASE %0t %0d 0\n", $time, word_index);
        if (held_seen[1] && !dut.control.eng_held)
            $fwrite(event_fd, "HELDRELEASE %0t %0d 1\n", $time, word_index);
        if (held_seen[2] && !dut.control.tx_held)
            $fwrite(event_fd, "HELDRELEASE %0t %0d 2\n", $time, word_index);
        held_seen = {dut.control.tx_held, dut.control.eng_held, dut.control.rx_held};
    end

    // rx releases and the bus strobes of a held access, each logged at the
    // cfg edge that ends its cycle
    reg held_before = 1'b0;

    always @(posedge cfg_clk) begin
        if (held_before && !dut.control.rx_held)
            $fwrite(event_fd, "RXRELEASE %0t %0d\n", $time, word_index);
        held_before = dut.control.rx_held;
        if (held_access_pending && (dut.control.spi.bus_write || dut.control.spi.bus_read))
            $fwrite(event_fd, "RXSTROBE %0t %0d %0s %03h\n", $time, word_index,
                    dut.control.spi.bus_write ? "write" : "read", dut.control.spi.bus_address);
    end
`else
    task automatic spi_release_after_rx_reset(input integer offset, input [8*40-1:0] tag);
        log_error("the first access after an rx reset needs the RTL hierarchy");
    endtask

    task automatic spi_release_in_arc(input integer edges, input [8*40-1:0] tag);
        log_error("a reset against the window grid needs the RTL hierarchy");
    endtask

    task automatic spi_release_after_soft_reset(input integer domain, input integer offset,
                                                input [8*40-1:0] tag);
        log_error("the first access after a soft reset needs the RTL hierarchy");
    endtask
`endif

    // TRAINING AS RX SEES IT
`ifdef TRAINING_PROBE
    always @(dut.control.rx_training)
        if (event_fd != 0)
            $fwrite(event_fd, "RXTRAINING %0t %0d %b\n", $time, word_index, dut.control.rx_training);

    always @(dut.control.rx_lane_slip)
        if (event_fd != 0)
            $fwrite(event_fd, "RXSLIP %0t %0d %06h\n", $time, word_index, dut.control.rx_lane_slip);
`endif

    // COMMANDS
    task automatic release_board_reset(input integer hold, input integer offset);
        begin
            board_reset_n = 1'b0;
            $fwrite(event_fd, "RESET %0t %0d\n", $time, word_index);
            #(hold);
            release_only(offset);
        end
    endtask

    task automatic release_only(input integer offset);
        integer cycle;
        begin
            @(negedge cfg_clk);
            board_reset_n = 1'b1;
            $fwrite(event_fd, "RELEASE %0t %0d\n", $time, word_index);
            for (cycle = 0; cycle < offset; cycle = cycle + 1)
                @(posedge cfg_clk);
            #(1000);
        end
    endtask

    reg [8*40-1:0] op;
    reg [8*40-1:0] tag;
    reg [31:0] value [0:63];
    reg [31:0] read_data;
    integer count;
    integer index;
    integer reads;
    integer limit;
    time    wait_time;

    initial begin : commands
        if (!$value$plusargs("out=%s", out_dir) || !$value$plusargs("commands=%s", command_path)
            || !$value$plusargs("words=%s", words_path)) begin
            $display("tb_top: +out, +commands and +words are required");
            $fatal(1);
        end
        event_fd   = $fopen({out_dir, "/events.log"}, "w");
        sent_fd    = $fopen({out_dir, "/words_sent.log"}, "w");
        command_fd = $fopen(command_path, "r");
        words_fd   = $fopen(words_path, "r");
        if (event_fd == 0 || sent_fd == 0 || command_fd == 0 || words_fd == 0) begin
            $display("tb_top: cannot open %0s, %0s or %0s", out_dir, command_path, words_path);
            $fatal(1);
        end
        $fwrite(event_fd, "BEGIN 0 0\n");
        // A netlist keeps no parameter, so a netlist run logs no window and
        // fails any scenario that checks the clock monitors
`ifdef RTL_DUT
        $fwrite(event_fd, "WINDOW 0 0 %0d\n", dut.MONITOR_WINDOW);
`endif
`ifdef POWER_PROBE
        $fwrite(event_fd, "POWERPROBE 0 0 1\n");
`endif
        $fwrite(event_fd, "PIN 0 0 ref_alarm %b\nPIN 0 0 irq_n %b\n", ref_alarm, irq_n);
        $fwrite(event_fd, "PIN 0 0 dac_a_txenable %b\nPIN 0 0 dac_b_txenable %b\n", dac_a_txenable, dac_b_txenable);
        if ($value$plusargs("notice_delay_cycles=%d", notice_delay) && notice_delay > 0)
            delay_notice();

        forever begin
            count = $fscanf(command_fd, "%s", op);
            if (count != 1) begin
                log_error("command file ended without end");
                op = "end";
            end

            if (op == "end") begin
                $fwrite(event_fd, "WANDER %0t %0d %0d %0d\n", $time, word_index, wander_low, wander_high);
                $fwrite(event_fd, "RESETCOPY %0t %0d %0d\n", $time, word_index, copy_cycles);
                $fwrite(event_fd, "END %0t %0d %0d\n", $time, word_index, errors);
                $fclose(event_fd);
                $fclose(sent_fd);
                $finish;
            end else if (op == "wait_word") begin
                count = $fscanf(command_fd, "%d", limit);
                if (word_index > limit)
                    log_error("schedule overrun at wait_word");
                while (word_index < limit)
                    @(word_index);
            end else if (op == "wait_until") begin
                count = $fscanf(command_fd, "%d", wait_time);
                if ($time > wait_time)
                    log_error("schedule overrun at wait_until");
                else
                    #(wait_time - $time);
            end else if (op == "wait_ps") begin
                count = $fscanf(command_fd, "%d", wait_time);
                #(wait_time);
            end else if (op == "board_reset") begin
                count = $fscanf(command_fd, "%d", limit);
                release_board_reset(limit, 0);
            end else if (op == "board_reset_read") begin
                count = $fscanf(command_fd, "%d %d %h %s", limit, index, value[0], tag);
                release_board_reset(limit, index);
                spi_read_word(value[0][14:0], tag, read_data);
            end else if (op == "board_reset_early") begin
                // spi_cs_n falls during the reset and the first spi_sclk edge
                // comes `index` cfg cycles after the release.
                count = $fscanf(command_fd, "%d %d %d %h %h %s", limit, index, reads, value[0], value[1], tag);
                board_reset_n = 1'b0;
                $fwrite(event_fd, "RESET %0t %0d\n", $time, word_index);
                #(limit);
                @(negedge cfg_clk);
                spi_cs_n = 1'b0;
                spi_mosi = reads == 0;
                @(negedge cfg_clk);
                board_reset_n = 1'b1;
                $fwrite(event_fd, "RELEASE %0t %0d\n", $time, word_index);
                for (count = 0; count < index; count = count + 1)
                    @(posedge cfg_clk);
                #(1000);
                spi_early = 1'b1;
                if (reads == 0) begin
                    spi_shift(16, {16'd0, 1'b1, value[0][14:0]}, 1'b0, read_data);
                    spi_shift(32, 32'd0, 1'b1, read_data);
                    $fwrite(event_fd, "SPIR %0t %0d %03h %08h %0s %0d\n", $time, word_index, value[0][14:0],
                            read_data, tag, miso_unknown);
                end else begin
                    spi_shift(16, {17'd0, value[0][14:0]}, 1'b0, read_data);
                    spi_shift(32, value[1], 1'b0, read_data);
                    $fwrite(event_fd, "SPIW %0t %0d %03h %08h\n", $time, word_index, value[0][14:0], value[1]);
                end
                spi_end();
            end else if (op == "board_reset_write") begin
                count = $fscanf(command_fd, "%d %d %h %h", limit, index, value[0], value[1]);
                release_board_reset(limit, index);
                spi_write_word(value[0][14:0], value[1]);
            end else if (op == "link_start") begin
                count = $fscanf(command_fd, "%d", link_phase);
                link_running = 1'b1;
            end else if (op == "link_stop") begin
                #(WORD_PS / 2);
                stop_request = 1'b1;
                wait (!link_running);
            end else if (op == "wander") begin
                count = $fscanf(command_fd, "%d %d", wander_amplitude, wander_step_bits);
            end else if (op == "clock_swallow") begin
                count = $fscanf(command_fd, "%d", limit);
                #(WORD_PS / 2);
                swallow_request = limit;
            end else if (op == "lane_slip") begin
                count = $fscanf(command_fd, "%d", index);
                #(WORD_PS / 2);
                slip_request[index] = 1'b1;
            end else if (op == "lane_restore") begin
                count = $fscanf(command_fd, "%d", index);
                #(WORD_PS / 2);
                restore_request[index] = 1'b1;
            end else if (op == "ref_off") begin
                ref_running = 1'b0;
                $fwrite(event_fd, "REFSTOP %0t %0d\n", $time, word_index);
                $fwrite(event_fd, "FAULT %0t %0d ref_stop 0\n", $time, word_index);
            end else if (op == "ref_on") begin
                @(posedge cfg_clk);
                ref_running = 1'b1;
                $fwrite(event_fd, "REFSTART %0t %0d\n", $time, word_index);
            end else if (op == "board_reset_assert") begin
                board_reset_n = 1'b0;
                $fwrite(event_fd, "RESET %0t %0d\n", $time, word_index);
            end else if (op == "board_reset_release") begin
                // The next access starts `limit` cfg cycles after the release.
                count = $fscanf(command_fd, "%d", limit);
                release_only(limit);
            end else if (op == "spi_read_burst") begin
                count = $fscanf(command_fd, "%h %d %s", value[63], limit, tag);
                miso_unknown = 1'b0;
                spi_cs_n = 1'b0;
                spi_shift(16, {16'd0, 1'b1, value[63][14:0]}, 1'b0, read_data);
                for (index = 0; index < limit; index = index + 1) begin
                    miso_unknown = 1'b0;
                    spi_shift(32, 32'd0, 1'b1, read_data);
                    $fwrite(event_fd, "SPIR %0t %0d %03h %08h %0s_%0d %0d %b\n", $time, word_index,
                            value[63][14:0], read_data, tag, index, miso_unknown, miso_raw);
                end
                spi_end();
            end else if (op == "spi_timing") begin
                count = $fscanf(command_fd, "%d %d %d", sclk_high, sclk_low, spi_gap);
            end else if (op == "spi_write") begin
                count = $fscanf(command_fd, "%h %d", value[63], limit);
                for (index = 0; index < limit; index = index + 1)
                    count = $fscanf(command_fd, "%h", value[index]);
                if (limit == 1)
                    spi_write_word(value[63][14:0], value[0]);
                else begin
                    spi_cs_n = 1'b0;
                    spi_shift(16, {17'd0, value[63][14:0]}, 1'b0, read_data);
                    for (index = 0; index < limit; index = index + 1) begin
                        spi_shift(31, value[index] >> 1, 1'b0, read_data);
                        spi_mosi = value[index][0];
                        #(sclk_low);
                        spi_sclk = 1'b1;
                        // A burst steps the address, except at RAM_DATA and CFR_PULSE_DATA
                        $fwrite(event_fd, "SPIW %0t %0d %03h %08h\n", $time, word_index,
                                value[63][14:0] == 15'h042 || value[63][14:0] == 15'h0A5
                                ? value[63][14:0] : value[63][14:0] + index, value[index]);
                        #(sclk_high);
                        spi_sclk = 1'b0;
                    end
                    spi_end();
                end
            end else if (op == "spi_read") begin
                count = $fscanf(command_fd, "%h %s", value[63], tag);
                spi_read_word(value[63][14:0], tag, read_data);
            end else if (op == "spi_read_burst") begin
                count = $fscanf(command_fd, "%h %d %s", value[63], limit, tag);
                spi_read_burst(value[63][14:0], limit, tag);
            end else if (op == "spi_poll") begin
                count = $fscanf(command_fd, "%h %h %h %d %s", value[63], value[62], value[61], limit, tag);
                reads = 0;
                read_data = ~value[61];
                while (reads < limit && (read_data & value[62]) != value[61]) begin
                    spi_read_word(value[63][14:0], tag, read_data);
                    reads = reads + 1;
                end
                if ((read_data & value[62]) != value[61])
                    log_error("spi_poll found no match");
            end else if (op == "lane_timing") begin
                count = $fscanf(command_fd, "%d %d %d", index, limit, reads);
                if (limit < reads)
                    log_error("a lane's board delay is below its jitter");
                lane_board_ps[index]  = limit;
                lane_jitter_ps[index] = reads;
                $fwrite(event_fd, "LANETIMING %0t %0d %0d %0d %0d\n", $time, word_index, index, limit, reads);
                log_eyes(index);
            end else if (op == "lane_stuck") begin
                count = $fscanf(command_fd, "%d %d", index, limit);
                lane_stuck[index] = limit;
                $fwrite(event_fd, "STUCK %0t %0d %0d %0d\n", $time, word_index, index, limit);
            end else if (op == "training_sweep") begin
                count = $fscanf(command_fd, "%d %d %d %d %d %d", index, limit, wait_time, reads, value[0], value[1]);
                $fwrite(event_fd, "TRAIN %0t %0d sweep %0d %0d %0d\n", $time, word_index, index, limit, wait_time);
                training_sweep(index, limit, wait_time, reads, $signed(value[0]), $signed(value[1]));
                $fwrite(event_fd, "TRAIN %0t %0d end %0d\n", $time, word_index, void_repeats);
            end else if (op == "spi_hold") begin
                count = $fscanf(command_fd, "%d %h %h", index, value[0], value[1]);
                spi_hold(index != 0, value[0][14:0], value[1]);
            end else if (op == "spi_release_after_soft_reset") begin
                count = $fscanf(command_fd, "%d %d %s", index, limit, tag);
                spi_release_after_soft_reset(index, limit, tag);
            end else if (op == "snapshot_arcs") begin
                count = $fscanf(command_fd, "%d %d", arc_count, arc_budget);
                if (arc_count > 16)
                    log_error("more than 16 arcs");
                for (index = 0; index < arc_count && index < 16; index = index + 1) begin
                    count = $fscanf(command_fd, "%d %d", arc_low[index], arc_high[index]);
                    arc_used[index] = 1'b0;
                end
            end else if (op == "spi_release_in_arc") begin
                count = $fscanf(command_fd, "%d %s", index, tag);
                spi_release_in_arc(index, tag);
            end else if (op == "spi_release_after_rx_reset") begin
                count = $fscanf(command_fd, "%d %s", index, tag);
                spi_release_after_rx_reset(index, tag);
            end else if (op == "check_controls") begin
                count = $fscanf(command_fd, "%d", limit);
                check_controls = limit != 0;
            end else if (op == "mark") begin
                count = $fscanf(command_fd, "%s", tag);
                $fwrite(event_fd, "MARK %0t %0d %0s\n", $time, word_index, tag);
            end else begin
                $fwrite(event_fd, "ERROR %0t %0d unknown command %0s\n", $time, word_index, op);
                $fclose(event_fd);
                $finish;
            end
            $fflush(event_fd);
        end
    end

    // WATCHDOG
    initial begin : watchdog
        reg [63:0] limit_us;
        if (!$value$plusargs("max_us=%d", limit_us))
            limit_us = 64'd20000;
        #(limit_us * 64'd1000000);
        log_error("simulated time limit reached");
        $fwrite(event_fd, "TIMEOUT %0t %0d\n", $time, word_index);
        $fclose(event_fd);
        $finish;
    end

endmodule

module tb_dac_capture #(
    parameter NAME = "a"
) (
    input wire       clk,
    input wire [7:0] data,
    input wire       frame
);

    reg [8*512-1:0] out_dir;
    integer fd;
    integer transfer = -1;
    reg [31:0] sample;
    time first_edge;
    integer broken = 0;

    initial begin
        if (!$value$plusargs("out=%s", out_dir))
            out_dir = ".";
        fd = $fopen({out_dir, "/dac_", NAME, ".log"}, "w");
    end

    // Data change on the 0 degree edge clock and the DAC clock is centred
    // on them, so both clock edges sample settled data.
    // A DAC clock that stops (board reset, reference loss) can cut a
    // transfer short. The cut transfer is logged as STOPPED, not as a broken
    // pattern, and the checker decides whether the stop was allowed.
    time last_edge = 0;

    always @(posedge clk or negedge clk) begin
        if (last_edge != 0 && $time - last_edge > 20000) begin
            if (transfer >= 0 && transfer < 3)
                $fwrite(fd, "STOPPED %0t %0d\n", last_edge, transfer);
            transfer = -1;
        end
        last_edge = $time;
        if (frame === 1'b1) begin
            if (transfer >= 0 && transfer != 3 && broken < 10) begin
                $fwrite(fd, "BROKEN %0t %0d\n", $time, transfer);
                broken = broken + 1;
            end
            transfer   = 0;
            first_edge = $time;
            sample     = {data, 24'd0};
        end else if (frame === 1'b0 && transfer >= 0 && transfer < 3) begin
            transfer = transfer + 1;
            sample[31 - 8 * transfer -: 8] = data;
            if (^data === 1'bx)
                sample[31 - 8 * transfer -: 8] = 8'hxx;
            if (transfer == 3)
                $fwrite(fd, "%0t %08h\n", first_edge, sample);
        end else if (frame === 1'b0 && transfer == 3) begin
            if (broken < 10) begin
                $fwrite(fd, "BROKEN %0t %0d\n", $time, transfer);
                broken = broken + 1;
            end
            transfer = -1;
        end else if (frame !== 1'b0 && frame !== 1'b1) begin
            if (broken < 10) begin
                $fwrite(fd, "UNKNOWN %0t\n", $time);
                broken = broken + 1;
            end
            transfer = -1;
        end
    end

endmodule

module tb_lane_line #(
    parameter integer SEED = 1
) (
    input  wire [31:0] seed_offset,
    input  wire [31:0] board_ps,
    input  wire [31:0] jitter_ps,
    input  wire [31:0] stuck,
    input  wire        in,
    output reg         out
);

    // EDGE QUEUE
    // Transitions of one lane are at least a unit interval apart and the
    // jitter spans less than that, so they leave in the order they came.
    time    due   [0:63];
    reg     level [0:63];
    integer head = 0;
    integer tail = 0;
    integer seed;
    integer shift;
    event   pushed;

    initial begin
        out  = 1'b0;
        seed = SEED * 7919 + seed_offset;
    end

    // The testbench keeps board_ps at least jitter_ps, so no edge is due
    // before it is pushed.
    always @(in) begin
        shift = $signed(board_ps);
        if (jitter_ps != 0)
            shift = shift + $signed($unsigned($random(seed)) % (2 * jitter_ps + 1)) - $signed(jitter_ps);
        if (shift < 0)
            shift = 0;
        due[tail]   = $time + shift;
        level[tail] = in;
        tail        = (tail + 1) % 64;
        -> pushed;
    end

    always begin
        if (head == tail)
            @(pushed);
        else begin
            if (due[head] > $time)
                #(due[head] - $time);
            if ($signed(stuck) < 0)
                out = level[head];
            head = (head + 1) % 64;
        end
    end

    always @(stuck)
        if ($signed(stuck) >= 0)
            out = stuck[0];

endmodule

module tb_tap_log (
    input wire        clk,
    input wire [31:0] count,
    input wire [31:0] tap_a,
    input wire [31:0] tap_b
);

    reg [8*512-1:0] out_dir;
    integer fd;

    initial begin
        if (!$value$plusargs("out=%s", out_dir))
            out_dir = ".";
        fd = $fopen({out_dir, "/tap.log"}, "w");
    end

    always @(negedge clk)
        $fwrite(fd, "%0d %0h %0h\n", count - 1, tap_a, tap_b);

endmodule
