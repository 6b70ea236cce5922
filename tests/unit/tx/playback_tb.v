// Testbench of playback, capture and the host RAM port of the output path.
`timescale 1ns / 1ps
module playback_tb;

    reg tx_clk  = 1'b0;
    reg cfg_clk = 1'b0;
    always #4 tx_clk = ~tx_clk;
    always #20 cfg_clk = ~cfg_clk;

    // DEVICE UNDER TEST
    reg         tx_reset = 1'b1;
    reg         cfg_reset = 1'b1;
    reg  [1:0]  playback_enable = 2'b00;
    reg  [13:0] length_a = 14'd8192, length_b = 14'd8192;
    reg  [1:0]  capture_start = 2'b00;
    reg  [1:0]  ram_select = 2'd0;
    reg  [12:0] ram_address = 13'd0;
    reg         ram_write = 1'b0;
    reg  [31:0] ram_write_data = 32'd0;
    wire [31:0] ram_read_data;
    wire [39:0] dac_a_bits, dac_b_bits;
    wire [1:0]  capture_busy;
    wire        marker_acknowledge, resync_request, buffer_read, tx_applied, mute;
    wire [11:0] buffer_index;
    wire [31:0] mutes_gray, missing_samples_gray;

    tx_path dut (
        .tx_clk               (tx_clk),
        .tx_reset             (tx_reset),
        .framing              (1'b0),
        .heartbeat            (1'b0),
        .marker_request       (1'b0),
        .marker_acknowledge   (marker_acknowledge),
        .resync_request       (resync_request),
        .resync_acknowledge   (1'b0),
        .buffer_read          (buffer_read),
        .buffer_index         (buffer_index),
        .group0_entries       (144'd0),
        .group1_entries       (144'd0),
        .tx_next_config       (544'd0),
        .tx_next_valid        (1'b0),
        .tx_committed_config  (544'd0),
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
        .cfg_reset            (cfg_reset),
        .playback_enable      (playback_enable),
        .playback_length_a    (length_a),
        .playback_length_b    (length_b),
        .capture_start        (capture_start),
        .ram_select           (ram_select),
        .ram_address          (ram_address),
        .ram_write            (ram_write),
        .ram_write_data       (ram_write_data),
        .ram_read_data        (ram_read_data)
    );

    integer errors = 0;

    function [31:0] pattern;
        input integer antenna, address;
        pattern = (antenna == 0) ? (address * 32'h00010003 + 32'h11112222)
                                 : (address * 32'h0003FFF1 ^ 32'hA5A55A5A);
    endfunction

    function [31:0] unformat;
        input [39:0] bits;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                unformat[24+k] = bits[4*k];
                unformat[16+k] = bits[4*k+1];
                unformat[8+k]  = bits[4*k+2];
                unformat[k]    = bits[4*k+3];
            end
        end
    endfunction

    // OUTPUT RECORD
    localparam RECORD = 16384;
    reg [31:0] out_a [0:RECORD-1];
    reg [31:0] out_b [0:RECORD-1];
    integer cycle = 0;
    integer busy_cycles = 0;
    always @(posedge tx_clk) begin
        cycle <= cycle + 1;
        out_a[cycle % RECORD] <= unformat(dac_a_bits);
        out_b[cycle % RECORD] <= unformat(dac_b_bits);
        if (capture_busy[0])
            busy_cycles <= busy_cycles + 1;
        if (dac_a_bits[39:32] !== 8'h51 || dac_b_bits[39:32] !== 8'h51) begin
            if (!tx_reset) begin
                $display("FAIL: frame or clock bits %h %h", dac_a_bits[39:32], dac_b_bits[39:32]);
                errors = errors + 1;
            end
        end
    end

    // HOST ACCESS
    task host_write;
        input [1:0] select;
        input [12:0] address;
        input [31:0] data;
        begin
            @(posedge cfg_clk);
            ram_select     <= select;
            ram_address    <= address;
            ram_write_data <= data;
            ram_write      <= 1'b1;
            @(posedge cfg_clk);
            ram_write      <= 1'b0;
        end
    endtask

    task host_read;
        input  [1:0] select;
        input  [12:0] address;
        output [31:0] data;
        begin
            @(posedge cfg_clk);
            ram_select  <= select;
            ram_address <= address;
            @(posedge cfg_clk);
            @(posedge cfg_clk);
            #1 data = ram_read_data;
        end
    endtask

    // PLAYBACK CHECK
    // Antenna A repeats addresses 0..length_a-1 and B 0..length_b-1
    task check_playback;
        input integer first, last;
        integer c, k, phase_a, phase_b;
        begin
            phase_a = -1;
            phase_b = -1;
            for (k = 0; k < length_a; k = k + 1)
                if (out_a[first % RECORD] == pattern(0, k))
                    phase_a = k;
            for (k = 0; k < length_b; k = k + 1)
                if (out_b[first % RECORD] == pattern(1, k))
                    phase_b = k;
            if (phase_a < 0 || phase_b < 0) begin
                $display("FAIL: no playback at cycle %0d", first);
                errors = errors + 1;
            end else begin
                for (c = first; c < last; c = c + 1) begin
                    if (out_a[c % RECORD] != pattern(0, (phase_a + c - first) % length_a)
                            || out_b[c % RECORD] != pattern(1, (phase_b + c - first) % length_b)) begin
                        if (errors < 5)
                            $display("FAIL: playback word at cycle %0d", c);
                        errors = errors + 1;
                    end
                end
            end
        end
    endtask

    // PLAYBACK START
    // From the cfg edge that changes the settings to the first played word
    // in the formatter register, which the serializer puts on the pins three
    // tx cycles later. The bound is the start bound of the interface
    // specification less its write latency: one settings round trip of 8 cfg
    // cycles and 12 tx cycles.
    localparam START_BOUND = 8 * 40 + 12 * 8;
    time    enable_time = 0;
    reg     start_wanted = 1'b0;
    integer starts_timed = 0;

    always @(posedge tx_clk)
        if (start_wanted && unformat(dac_a_bits) == pattern(0, 0)) begin
            start_wanted = 1'b0;
            starts_timed = starts_timed + 1;
            $display("playback start: first word at the pins %0d ns after the settings change, bound %0d ns",
                     $time - 8 + 3 * 8 - enable_time, START_BOUND);
            if ($time - 8 + 3 * 8 - enable_time > START_BOUND) begin
                $display("FAIL: playback start beyond its bound");
                errors = errors + 1;
            end
        end

    integer k, start, offset;
    reg [31:0] data;

    initial begin
        #1000000000;
        $display("FAIL: time-out");
        $finish_and_return(1);
    end

    initial begin
        #100 cfg_reset = 1'b0;
        tx_reset = 1'b0;

        // RAM contents and read back
        for (k = 0; k < 300; k = k + 1) begin
            host_write(2'd0, k, pattern(0, k));
            host_write(2'd1, k, pattern(1, k));
        end
        host_write(2'd2, 13'd5, 32'hDEADBEEF);
        for (k = 0; k < 300; k = k + 37) begin
            host_read(2'd0, k, data);
            if (data != pattern(0, k)) begin
                $display("FAIL: playback A read back %h at %0d", data, k);
                errors = errors + 1;
            end
            host_read(2'd1, k, data);
            if (data != pattern(1, k)) begin
                $display("FAIL: playback B read back %h at %0d", data, k);
                errors = errors + 1;
            end
        end

        // Silent output before playback, then two loop lengths
        repeat (50) @(posedge tx_clk);
        if (out_a[(cycle - 1) % RECORD] != 0 || out_b[(cycle - 1) % RECORD] != 0) begin
            $display("FAIL: output before playback");
            errors = errors + 1;
        end
        length_a = 14'd37;
        length_b = 14'd300;
        @(posedge cfg_clk);
        playback_enable <= 2'b11;
        enable_time = $time;
        start_wanted = 1'b1;
        repeat (400) @(posedge tx_clk);
        start = cycle;
        repeat (1200) @(posedge tx_clk);
        check_playback(start, cycle - 2);

        // A shorter length while B plays beyond it ends that pass, and the
        // loop restarts from address 0 without playing on to 8191
        wait (out_b[(cycle - 1) % RECORD] == pattern(1, 200));
        length_b = 14'd40;
        repeat (400) @(posedge tx_clk);
        start = cycle;
        repeat (600) @(posedge tx_clk);
        check_playback(start, cycle - 2);
        length_b = 14'd300;
        repeat (400) @(posedge tx_clk);

        // Capture of both antennas while they play
        @(posedge cfg_clk) capture_start <= 2'b11;
        @(posedge cfg_clk) capture_start <= 2'b00;
        wait (capture_busy == 2'b11);
        start = cycle;
        wait (capture_busy == 2'b00);
        repeat (10) @(posedge tx_clk);
        if (busy_cycles != 8192) begin
            $display("FAIL: capture busy for %0d cycles", busy_cycles);
            errors = errors + 1;
        end
        // The first captured word is found in the output record next to the
        // start of busy, and every later one must follow it
        host_read(2'd2, 13'd0, data);
        offset = -100;
        for (k = -3; k <= 3; k = k + 1)
            if (offset == -100 && data == out_a[(start + k) % RECORD])
                offset = k;
        if (offset == -100) begin
            $display("FAIL: first capture word %h is not near the start of busy", data);
            errors = errors + 1;
            offset = 0;
        end
        for (k = 0; k < 8192; k = k + 97) begin
            host_read(2'd2, k, data);
            if (data != out_a[(start + offset + k) % RECORD]) begin
                if (errors < 5)
                    $display("FAIL: capture A word %0d is %h, output %h", k, data,
                             out_a[(start + offset + k) % RECORD]);
                errors = errors + 1;
            end
            host_read(2'd3, k, data);
            if (data != out_b[(start + offset + k) % RECORD]) begin
                if (errors < 5)
                    $display("FAIL: capture B word %0d is %h, output %h", k, data,
                             out_b[(start + offset + k) % RECORD]);
                errors = errors + 1;
            end
        end

        // The shortest loops, one and two words
        playback_enable = 2'b00;
        repeat (100) @(posedge tx_clk);
        length_a = 14'd1;
        length_b = 14'd2;
        repeat (100) @(posedge tx_clk);
        #7;
        @(posedge cfg_clk);
        playback_enable <= 2'b11;
        enable_time = $time;
        start_wanted = 1'b1;
        repeat (400) @(posedge tx_clk);
        start = cycle;
        repeat (100) @(posedge tx_clk);
        check_playback(start, cycle - 2);

        // Playback off returns the muted link output
        playback_enable = 2'b00;
        repeat (200) @(posedge tx_clk);
        if (out_a[(cycle - 1) % RECORD] != 0 || out_b[(cycle - 1) % RECORD] != 0) begin
            $display("FAIL: output after playback");
            errors = errors + 1;
        end

        if (starts_timed != 2) begin
            $display("FAIL: %0d playback starts timed, 2 expected", starts_timed);
            errors = errors + 1;
        end
        $display("capture busy %0d cycles, errors %0d", busy_cycles, errors);
        if (errors != 0)
            $finish_and_return(1);
        $finish;
    end

endmodule
