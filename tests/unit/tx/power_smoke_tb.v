`timescale 1ns / 1ps
// Smoke case of tx_power: opening after a reset, readings, a trip at the bound, clear and tx reset.
module power_smoke_tb;

    reg tx_clk = 1'b0;
    reg cfg_clk = 1'b0;
    always #4.069 tx_clk = !tx_clk;
    always #20 cfg_clk = !cfg_clk;

    // DEVICE UNDER TEST
    reg          tx_reset = 1'b1;
    reg          board_reset = 1'b1;
    reg  [15:0]  amplitude_a = 16'd0, amplitude_b = 16'd0;
    reg  [31:0]  tap_a = 32'd0, tap_b = 32'd0;
    reg  [4:0]   power_window = 5'd16;
    reg  [3:0]   overpower_window = 4'd8;
    reg  [31:0]  overpower_level = 32'hFFFFFFFF;
    reg  [3:0]   overpower_count = 4'd4;
    reg          overpower_trip = 1'b0;
    reg          overpower_acknowledge = 1'b0;
    wire         overpower_request;
    wire [1:0]   overpower_cause;
    wire         gate_a_closed, gate_b_closed, gate_closed;
    wire         trip_synced, trip_held, opening;
    wire         snapshot_valid;
    wire [175:0] snapshot;

    tx_power dut (
        .tx_clk                (tx_clk),
        .tx_reset              (tx_reset),
        .tx_board_reset        (board_reset),
        .tap_a                 (tap_a),
        .tap_b                 (tap_b),
        .gate_a_closed         (gate_a_closed),
        .gate_b_closed         (gate_b_closed),
        .gate_closed           (gate_closed),
        .gate_next             (),
        .trip_synced           (trip_synced),
        .trip_held             (trip_held),
        .opening               (opening),
        .cfg_clk               (cfg_clk),
        .cfg_reset             (board_reset),
        .power_window          (power_window),
        .overpower_window      (overpower_window),
        .overpower_level       (overpower_level),
        .overpower_count       (overpower_count),
        .overpower_trip        (overpower_trip),
        .overpower_acknowledge (overpower_acknowledge),
        .overpower_request     (overpower_request),
        .overpower_cause       (overpower_cause),
        .overpower_record      (),
        .power_snapshot_valid  (snapshot_valid),
        .power_snapshot        (snapshot)
    );

    // CFG SIDE
    // The trip flop is set by a synchronized request, the acknowledge a
    // cycle later, and a clear loses to a request that cfg sees
    reg [1:0] request_sync = 2'b00;
    reg       clear = 1'b0;
    reg [1:0] cause_seen = 2'b00;

    always @(posedge cfg_clk or posedge board_reset)
        if (board_reset) begin
            request_sync          <= 2'b00;
            overpower_trip        <= 1'b0;
            overpower_acknowledge <= 1'b0;
        end else begin
            request_sync <= {request_sync[0], overpower_request};
            if (request_sync[1] && !overpower_acknowledge && !overpower_trip) begin
                overpower_trip <= 1'b1;
                cause_seen     <= overpower_cause;
            end else if (clear && !request_sync[1])
                overpower_trip <= 1'b0;
            overpower_acknowledge <= request_sync[1] && overpower_trip;
        end

    // Antenna B carries noise below the level, so that its peaks and means
    // depend on every sample's cycle
    reg [31:0] noise;

    always @(posedge tx_clk) begin
        noise = $random;
        tap_a <= {amplitude_a, 16'd0};
        tap_b <= amplitude_b == 16'd0 ? 32'd0
               : {{4{noise[31]}}, noise[31:20], {4{noise[15]}}, noise[15:4]};
    end

    // REFERENCE
    // Runs on the falling edge on the tap sample of the cycle, with the
    // takes and the settings in force read from the unit
    integer cycle = 0;                  // tx cycles since the last release
    integer count = 0;                  // C
    integer errors = 0;
    reg [63:0] meter_sum [0:1];
    reg [31:0] meter_peak [0:1];
    reg [63:0] protection_sum [0:1];
    integer    over_count [0:1];
    integer    sequence_number = 1;
    integer    settings_number = 0, opening_number = 0;
    integer    expected_zero = -1;      // first gated tap cycle of a trip
    integer    trips = 0, openings = 0, last_opening = -1, reports = 0;
    reg        gate_expected = 1'b1;    // closed
    reg [175:0] expected [0:63];
    integer    expected_count = 0, checked_count = 0;
    integer    antenna, k, q, limit;
    reg [31:0] p;
    reg [31:0] level;
    reg [1:0]  reached;
    reg [63:0] mean_a, mean_b;
    integer    last_end = -1000;

    function [31:0] square(input signed [15:0] rail);
        square = rail * rail;
    endfunction

    always @(negedge tx_clk)
        if (tx_reset) begin
            cycle = 0;
            count = 0;
            sequence_number = 1;
            settings_number = 0;
            opening_number = 0;
            over_count[0] = 0;
            over_count[1] = 0;
            expected_zero = -1;
            gate_expected = 1'b1;
        end else begin
            if (dut.take)
                count = 0;
            k = dut.in_force[44:40];
            q = dut.in_force[39:36];
            level = dut.in_force[35:4];
            limit = dut.in_force[3:0];
            if (dut.settings_take)
                settings_number = sequence_number;
            if (opening) begin
                opening_number = sequence_number;
                openings = openings + 1;
                last_opening = cycle;
                if (gate_expected !== 1'b1) begin
                    $display("FAIL: opening at cycle %0d with the gate open", cycle);
                    errors = errors + 1;
                end
                gate_expected = 1'b0;
                over_count[0] = 0;
                over_count[1] = 0;
            end else if (dut.take) begin
                over_count[0] = 0;
                over_count[1] = 0;
            end
            if (cycle == expected_zero)
                gate_expected = 1'b1;
            if (gate_a_closed !== gate_expected || gate_b_closed !== gate_expected) begin
                $display("FAIL: cycle %0d gate %b %b, expected %b", cycle, gate_a_closed, gate_b_closed,
                         gate_expected);
                errors = errors + 1;
            end

            reached = 2'b00;
            for (antenna = 0; antenna < 2; antenna = antenna + 1) begin
                p = antenna == 0 ? square(tap_a[31:16]) + square(tap_a[15:0])
                                 : square(tap_b[31:16]) + square(tap_b[15:0]);
                if (count % (1 << q) == 0)
                    protection_sum[antenna] = 0;
                protection_sum[antenna] = protection_sum[antenna] + p;
                if (count % (1 << q) == (1 << q) - 1) begin
                    if (protection_sum[antenna] >= ({32'd0, level} << q))
                        over_count[antenna] = over_count[antenna] < 15 ? over_count[antenna] + 1 : 15;
                    else
                        over_count[antenna] = 0;
                    if (over_count[antenna] >= limit && over_count[antenna] > 0)
                        reached[antenna] = 1'b1;
                end
                if (count % (1 << k) == 0) begin
                    meter_sum[antenna] = 0;
                    meter_peak[antenna] = 0;
                end
                meter_sum[antenna] = meter_sum[antenna] + p;
                if (p > meter_peak[antenna])
                    meter_peak[antenna] = p;
            end
            if (reached != 2'b00 && !gate_expected) begin
                expected_zero = cycle + 10;
                trips = trips + 1;
            end
            if (count % (1 << k) == (1 << k) - 1) begin
                mean_a = meter_sum[0] >> k;
                mean_b = meter_sum[1] >> k;
                expected[expected_count % 64] = {opening_number[15:0], settings_number[15:0],
                    meter_peak[1], mean_b[31:0], meter_peak[0], mean_a[31:0], sequence_number[15:0]};
                expected_count = expected_count + 1;
                last_end = cycle;
                sequence_number = sequence_number + 1;
            end
            count = (count + 1) % (1 << 20);
            cycle = cycle + 1;
        end

    // SNAPSHOTS
    always @(posedge cfg_clk)
        if (snapshot_valid) begin
            reports = reports + 1;
            if (checked_count >= expected_count) begin
                $display("FAIL: snapshot %h with none expected", snapshot);
                errors = errors + 1;
            end else begin
                if (snapshot !== expected[checked_count % 64]) begin
                    $display("FAIL: snapshot %h, expected %h", snapshot, expected[checked_count % 64]);
                    errors = errors + 1;
                end
                checked_count = checked_count + 1;
            end
        end

    // SCENARIO
    task tx_cycles(input integer n);
        integer i;
        for (i = 0; i < n; i = i + 1)
            @(negedge tx_clk);
    endtask

    // The release follows a rising edge, so that edge's cycle is C = 0
    task release_tx;
        begin
            @(posedge tx_clk);
            #1 tx_reset = 1'b0;
        end
    endtask

    task cfg_clear;
        begin
            @(posedge cfg_clk);
            clear <= 1'b1;
            @(posedge cfg_clk);
            clear <= 1'b0;
        end
    endtask

    task check(input condition, input [8*64-1:0] what);
        if (!condition) begin
            $display("FAIL: %0s", what);
            errors = errors + 1;
        end
    endtask

    integer trips_before;

    initial begin
        tx_cycles(10);
        board_reset = 1'b0;
        tx_cycles(3);
        release_tx;

        // Opening after the reset at the first window start, 2^8 samples
        tx_cycles(300);
        check(openings == 1 && last_opening == 256, "opening 256 samples after the release");
        check(!gate_closed, "gate open after the first window");

        // Short windows, a level above the power, then a settings take
        amplitude_a = 16'd3000;
        amplitude_b = 16'd1000;
        @(negedge cfg_clk);
        power_window = 5'd8;
        overpower_window = 4'd4;
        overpower_level = 32'd20000000;
        overpower_count = 4'd2;
        tx_cycles(4000);
        check(dut.in_force == {5'd8, 4'd4, 32'd20000000, 4'd2}, "settings taken");
        check(reports >= 10, "snapshots at k = 8");

        // Antenna A above the level trips after two over windows
        trips_before = trips;
        amplitude_a = 16'd5000;
        tx_cycles(200);
        check(trips == trips_before + 1, "one trip");
        check(gate_closed, "gate closed after the trip");
        tx_cycles(200);
        check(overpower_trip && cause_seen == 2'b01, "cfg trip with cause A");
        check(!overpower_request, "request dropped after the acknowledge");

        // A tx reset during the trip keeps the gate closed. It falls well
        // after a window end, so that window's snapshot has been sent.
        @(posedge dut.meter_end);
        tx_cycles(100);
        tx_reset = 1'b1;
        tx_cycles(5);
        release_tx;
        tx_cycles(600);
        check(gate_closed, "gate closed after a tx reset in a trip");
        check(dut.in_force == {5'd8, 4'd4, 32'd20000000, 4'd2}, "settings kept through the tx reset");

        // A clear with the power still high opens and trips again
        trips_before = trips;
        cfg_clear;
        tx_cycles(300);
        check(trips == trips_before + 1, "trip again after a clear with the power high");
        check(gate_closed, "gate closed again");

        // Power lowered, clear, the gate stays open
        amplitude_a = 16'd1000;
        tx_cycles(100);
        trips_before = trips;
        cfg_clear;
        tx_cycles(2000);
        check(trips == trips_before && !gate_closed, "open after a clear at low power");

        // Longer windows: the mean shifts by k - 8 = 3, the level by q = 6
        @(negedge cfg_clk);
        power_window = 5'd11;
        overpower_window = 4'd6;
        tx_cycles(7000);
        check(dut.in_force == {5'd11, 4'd6, 32'd20000000, 4'd2}, "second settings taken");
        check(dut.window_level == 44'd20000000 << 6, "level shifted by q");

        tx_cycles(600);
        if (checked_count != expected_count && checked_count + 1 != expected_count) begin
            $display("FAIL: %0d snapshots checked of %0d windows", checked_count, expected_count);
            errors = errors + 1;
        end
        $display("%0d windows, %0d snapshots, %0d trips, %0d openings", expected_count, reports, trips,
                 openings);
        if (errors == 0)
            $display("PASS power_smoke");
        else
            $display("FAIL power_smoke, %0d errors", errors);
        $finish;
    end

endmodule
