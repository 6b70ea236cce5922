// Power meter, over-power protection and output gate of both antennas.
module tx_power (
    input  wire         tx_clk,
    input  wire         tx_reset,
    input  wire         tx_board_reset,      // request side and the settings in force

    // TAP AND GATE
    input  wire [31:0]  tap_a,               // {I, Q} ahead of the gate
    input  wire [31:0]  tap_b,
    output wire         gate_a_closed,       // select copies, equal in every cycle
    output wire         gate_b_closed,
    output wire         gate_closed,         // copy for STATUS.GATE_CLOSED
    output wire         gate_next,           // the copies' value in the next cycle

    // TRIP STATE FOR THE LINK PATH
    output wire         trip_synced,         // cfg's trip flop, set in the tx reset
    output wire         trip_held,           // trip decided, or its request in flight
    output reg          opening,             // the gate opens with this sample

    // CFG SIDE
    input  wire         cfg_clk,
    input  wire         cfg_reset,
    input  wire [4:0]   power_window,
    input  wire [3:0]   overpower_window,
    input  wire [31:0]  overpower_level,
    input  wire [3:0]   overpower_count,
    input  wire         overpower_trip,
    input  wire         overpower_acknowledge,
    // The names are kept for the crossing check, which classifies by them
    /* verilator lint_off PROCASSINIT */
    (* keep *) output reg         overpower_request = 1'b0, // four-phase, known before tx_clk runs
    (* keep *) output reg [1:0]   overpower_cause = 2'b00,  // held while the request is high
    (* keep *) output reg [63:0]  overpower_record = 64'd0, // {B, A} trip means, held as the cause
    /* verilator lint_on PROCASSINIT */
    output wire         power_snapshot_valid,
    output wire [175:0] power_snapshot,

    // CFR COUNT SNAPSHOT, taken with the power snapshot
    output wire         window_report,       // the cycle of the snapshot request
    output wire [15:0]  window_sequence      // that window's sequence number
);

    // SETTINGS TRANSFER
    // cfg sends its four settings over and over, so the last one received
    // is never older than one handshake
    wire        settings_valid;
    wire [44:0] settings;

    /* verilator lint_off PINCONNECTEMPTY */
    // A transfer that runs all the time needs no ready
    cdc_handshake #(.WIDTH(45)) settings_transfer (
        .source_clk        (cfg_clk),
        .source_reset      (cfg_reset),
        .source_valid      (1'b1),
        .source_ready      (),
        .source_data       ({power_window, overpower_window, overpower_level, overpower_count}),
        .destination_clk   (tx_clk),
        .destination_reset (tx_reset),
        .destination_valid (settings_valid),
        .destination_data  (settings)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // SETTINGS IN FORCE
    // They survive a tx reset, so only the board reset returns them to the
    // register reset values
    localparam [44:0] RESET_SETTINGS = {5'd16, 4'd8, 32'hFFFFFFFF, 4'd4};

    reg  [44:0] in_force;
    wire [4:0]  meter_shift      = in_force[44:40];
    wire [3:0]  protection_shift = in_force[39:36];
    wire [3:0]  limit            = in_force[3:0];

    // The masks follow the settings a cycle late. The first window after a
    // take ends at least 16 samples later, and the window end one sample
    // after a take is false at any mask.
    reg [19:1] meter_mask;          // bit 0 is always set
    reg [11:1] protection_mask;

    always @(posedge tx_clk or posedge tx_board_reset)
        if (tx_board_reset) begin
            meter_mask      <= 19'h07FFF;
            protection_mask <= 11'h07F;
        end else begin
            meter_mask      <= ~(19'h7FFFF << (meter_shift - 5'd1));
            protection_mask <= ~(11'h7FF << (protection_shift - 4'd1));
        end

    // TAKE DECISION
    // A settings take needs a set received since the tx reset that differs
    // from the set in force. The comparison is a register, so a take loads
    // the set that it compared, one cycle old, and a set landing in the
    // take's cycle waits for the next window start.
    reg        received, differ;
    reg [44:0] compared;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            received <= 1'b0;
            differ   <= 1'b0;
        end else begin
            received <= received || settings_valid;
            differ   <= (received || settings_valid) && settings != in_force;
        end

    always @(posedge tx_clk)
        compared <= settings;

    wire acknowledge_synced;
    reg  may_open;
    reg  protection_end;

    wire settings_wanted = differ;
    wire take_next       = protection_end && (settings_wanted || may_open);

    always @(posedge tx_clk or posedge tx_board_reset)
        if (tx_board_reset)
            in_force <= RESET_SETTINGS;
        else if (take_next && settings_wanted)
            in_force <= compared;

    // LEVEL * 2^q
    // The level loads from the set in force in the take's cycle and shifts
    // one bit per cycle, q cycles at most 12, which costs a LUT per bit
    // where a shifter would take three. It is complete 13 cycles after the
    // take's sample, before any window of the new settings reads it.
    reg [43:0] level_shifted;
    reg [3:0]  level_steps;
    reg        settings_take;

    always @(posedge tx_clk or posedge tx_board_reset)
        if (tx_board_reset) begin
            level_shifted <= {12'd0, 32'hFFFFFFFF} << 8;
            level_steps   <= 4'd0;
        end else if (settings_take) begin
            level_shifted <= {12'd0, in_force[35:4]};
            level_steps   <= protection_shift;
        end else if (level_steps != 4'd0) begin
            level_shifted <= level_shifted << 1;
            level_steps   <= level_steps - 4'd1;
        end

    // SAMPLE COUNT AND WINDOWS
    // Each flag describes the tap sample of its cycle. A take restarts C at
    // its own sample, so it always follows a protection window end.
    reg [19:0] count;
    reg        meter_start, meter_end, protection_start;
    reg        take;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            count            <= 20'd0;
            meter_start      <= 1'b1;
            meter_end        <= 1'b0;
            protection_start <= 1'b1;
            protection_end   <= 1'b0;
            take             <= 1'b0;
            settings_take    <= 1'b0;
            opening          <= 1'b0;
        end else begin
            count            <= take_next ? 20'd0 : count + 20'd1;
            meter_start      <= take_next || meter_end;
            protection_start <= protection_end;
            meter_end        <= !take_next && !count[0] && &(count[19:1] | ~meter_mask);
            protection_end   <= !take_next && !count[0] && &(count[11:1] | ~protection_mask);
            take             <= take_next;
            settings_take    <= take_next && settings_wanted;
            opening          <= take_next && may_open;
        end

    // SEQUENCE AND TAKE NUMBERS
    // A window gets its number when it ends, so a dropped window passes its
    // number on. The words of the snapshot are held from the window end.
    reg [15:0] next_sequence;
    reg [15:0] settings_number, opening_number;
    reg [15:0] end_sequence, end_settings_number, end_opening_number;
    reg [3:0]  end_offset;          // j = k - 8 of the window that ended
    wire [4:0] meter_offset = meter_shift - 5'd8;

    /* verilator lint_off UNUSEDSIGNAL */
    // k is at most 20
    wire unused_offset_bit = meter_offset[4];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            next_sequence       <= 16'd1;
            settings_number     <= 16'd0;
            opening_number      <= 16'd0;
            end_offset          <= 4'd0;
        end else begin
            if (settings_take)
                settings_number <= next_sequence;
            if (opening)
                opening_number <= next_sequence;
            if (meter_end) begin
                next_sequence       <= next_sequence + 16'd1;
                end_offset          <= meter_offset[3:0];
            end
        end

    // The snapshot sends these numbers with the readings, and cfg may load
    // them up to four cfg cycles after a tx reset has ended the request, so
    // the reset leaves them, like the readings. The first window end after a
    // reset comes at least 2^8 cycles after its release.
    always @(posedge tx_clk)
        if (meter_end) begin
            end_sequence        <= next_sequence;
            end_settings_number <= settings_number;
            end_opening_number  <= opening_number;
        end

    // GATE
    // The trip decision of the window ending at tap sample t is registered
    // in t + 8, and the gate copies close after t + 9, so the tap sample of
    // t + 10 is the first one held at zero. Each copy loads the same value.
    reg  trip;
    reg  [1:0] trip_cause;
    // cfg reads the status copy, so every copy is closed before tx_clk runs
    /* verilator lint_off PROCASSINIT */
    (* keep *) reg gate_a = 1'b1, gate_b = 1'b1, gate_status = 1'b1;
    /* verilator lint_on PROCASSINIT */

    assign gate_next = trip || (gate_status && !(take_next && may_open));

    (* keep *)
    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            gate_a      <= 1'b1;
            gate_b      <= 1'b1;
            gate_status <= 1'b1;
        end else begin
            gate_a      <= gate_next;
            gate_b      <= gate_next;
            gate_status <= gate_next;
        end

    assign gate_a_closed = gate_a;
    assign gate_b_closed = gate_b;
    assign gate_closed   = gate_status;

    // TRIP SYNCHRONIZER
    // The tx reset sets both flops, so tx sees a trip until cfg's flop has
    // been seen clear
    cdc_sync #(.RESET_VALUE(1)) trip_sync (
        .clk   (tx_clk),
        .reset (tx_reset),
        .d     (overpower_trip),
        .q     (trip_synced)
    );

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            may_open <= 1'b0;
        else
            may_open <= gate_status && !trip_synced && !overpower_request && !acknowledge_synced;

    // TRIP REQUEST
    // The request, its cause and the acknowledge synchronizer take the board
    // reset only, so a tx reset neither drops nor repeats a trip
    cdc_sync acknowledge_sync (
        .clk   (tx_clk),
        .reset (tx_board_reset),
        .d     (overpower_acknowledge),
        .q     (acknowledge_synced)
    );

    wire [31:0] trip_mean [0:1];

    always @(posedge tx_clk or posedge tx_board_reset)
        if (tx_board_reset) begin
            overpower_request <= 1'b0;
            overpower_cause   <= 2'b00;
            overpower_record  <= 64'd0;
        end else if (trip) begin
            overpower_request <= 1'b1;
            overpower_cause   <= trip_cause;
            overpower_record  <= {trip_mean[1], trip_mean[0]};
        end else if (overpower_request && acknowledge_synced) begin
            overpower_request <= 1'b0;
        end

    assign trip_held = trip || overpower_request || acknowledge_synced;

    // FLAG DELAY
    // The window flags follow the tap sample down the power pipeline, so
    // that stage t + n reads the flags of sample t from delay n
    reg [5:1]  meter_start_delay;
    reg [20:1] meter_end_delay;
    reg [14:1] protection_start_delay;
    reg [8:1]  protection_end_delay, take_delay, open_delay;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            meter_start_delay      <= 5'd0;
            meter_end_delay        <= 20'd0;
            protection_start_delay <= 14'd0;
            protection_end_delay   <= 8'd0;
            take_delay             <= 8'd0;
            open_delay             <= 8'd0;
        end else begin
            meter_start_delay      <= {meter_start_delay[4:1], meter_start};
            meter_end_delay        <= {meter_end_delay[19:1], meter_end};
            protection_start_delay <= {protection_start_delay[13:1], protection_start};
            protection_end_delay   <= {protection_end_delay[7:1], protection_end};
            take_delay             <= {take_delay[7:1], take};
            open_delay             <= {open_delay[7:1], !gate_status};
        end

    // WINDOW SETTINGS
    // The level, the count limit and q (a copy per antenna, below) of a
    // protection window load 14 cycles after its first sample, once the
    // window before it has been decided and the level shifted, so a take
    // never changes them under a decision in flight.
    reg [43:0] window_level;
    reg [3:0]  window_limit;        // OVERPOWER_COUNT - 1

    always @(posedge tx_clk)
        if (protection_start_delay[14]) begin
            window_level <= level_shifted;
            window_limit <= limit - 4'd1;
        end

    // MEAN SHIFT
    // Both antennas shift their sums in t + 8 to t + 7 + j, j = k - 8
    reg [3:0] shift_left;
    wire      shifting = shift_left != 4'd0;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            shift_left <= 4'd0;
        else if (meter_end_delay[7])
            shift_left <= end_offset;
        else if (shifting)
            shift_left <= shift_left - 4'd1;

    // POWER AND SUMS PER ANTENNA
    wire [31:0] mean_word [0:1];
    wire [31:0] peak_word [0:1];
    wire [1:0]  over;

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : antenna
            wire [31:0] sample = g == 0 ? tap_a : tap_b;

            // Tap register, then I^2 and Q^2 in one MULT18X18D each
            reg  [31:0] tap;
            wire [35:0] square_i, square_q;

            always @(posedge tx_clk)
                tap <= sample;

            dsp_multiplier square_i_multiply (
                .clk     (tx_clk),
                .a       ({{2{tap[31]}}, tap[31:16]}),
                .b       ({{2{tap[31]}}, tap[31:16]}),
                .product (square_i)
            );

            dsp_multiplier square_q_multiply (
                .clk     (tx_clk),
                .a       ({{2{tap[15]}}, tap[15:0]}),
                .b       ({{2{tap[15]}}, tap[15:0]}),
                .product (square_q)
            );

            /* verilator lint_off UNUSEDSIGNAL */
            // A square is at most 2^30
            wire [9:0] unused_square_bits = {square_i[35:31], square_q[35:31]};
            /* verilator lint_on UNUSEDSIGNAL */

            // p = I^2 + Q^2 of sample t in t + 4
            reg [31:0] power;

            always @(posedge tx_clk)
                power <= {1'b0, square_i[30:0]} + {1'b0, square_q[30:0]};

            // Each stage keeps copies of the window flags of its own, so
            // that no flag drives the sums of both antennas
            (* keep *) reg meter_first, meter_second, protection_first, protection_second, peak_first;

            (* keep *)
            always @(posedge tx_clk) begin
                meter_first       <= meter_start_delay[4];
                meter_second      <= meter_start_delay[5];
                protection_first  <= protection_start_delay[4];
                protection_second <= protection_start_delay[5];
                peak_first        <= meter_start_delay[5];
            end

            // Meter sum, 52 bits in two halves with a registered carry. The
            // low half of sample t adds in t + 5, the high half in t + 6.
            reg [25:0] meter_low, meter_high;
            reg [25:8] meter_low_held;
            reg [5:0]  meter_top;
            reg        meter_carry;

            always @(posedge tx_clk) begin
                {meter_carry, meter_low} <= {1'b0, meter_first ? 26'd0 : meter_low} + {1'b0, power[25:0]};
                meter_top      <= power[31:26];
                meter_high     <= (meter_second ? 26'd0 : meter_high) + {20'd0, meter_top} + {25'd0, meter_carry};
                meter_low_held <= meter_low[25:8];
            end

            // Peak, from a copy of p in t + 5 beside its compare, because p
            // itself sits at the squarers and the compare drives the
            // enables of all 32 peak bits. The borrow of one subtraction is
            // the comparison, so that it maps to a single carry chain.
            reg [31:0] peak_power, peak;

            /* verilator lint_off UNUSEDSIGNAL */
            wire [32:0] peak_margin = {1'b0, peak} - {1'b0, peak_power};
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge tx_clk) begin
                peak_power <= power;
                if (peak_first || peak_margin[32])
                    peak <= peak_power;
            end

            // Protection sum, 44 bits in two halves. The low half is
            // compared in t + 6 beside the high half's add, and the window
            // is over in t + 7 when sum >= level * 2^q.
            reg [21:0] protection_low, protection_high;
            reg [21:4] protection_low_held;
            reg [9:0]  protection_top;
            reg        protection_carry;
            reg        low_reached, window_over;

            always @(posedge tx_clk) begin
                {protection_carry, protection_low} <=
                    {1'b0, protection_first ? 22'd0 : protection_low} + {1'b0, power[21:0]};
                protection_top  <= power[31:22];
                protection_high <= (protection_second ? 22'd0 : protection_high)
                                 + {12'd0, protection_top} + {21'd0, protection_carry};
                protection_low_held <= protection_low[21:4];
                low_reached     <= protection_low >= window_level[21:0];
                window_over     <= protection_high > window_level[43:22]
                                || (protection_high == window_level[43:22] && low_reached);
            end

            assign over[g] = window_over;

            // Trip record, the window's mean beside its compare in t + 7.
            // It is held from t + 8 until the next window end, so the trip
            // decided in t + 8 loads it with the request in t + 9. q is at
            // least 4, so the low four bits of the sum never reach it.
            // The select of q is a copy per antenna, so that no register
            // drives the 64 mean bits of both antennas.
            wire [39:0] window_sum = {protection_high, protection_low_held};
            reg  [31:0] window_mean;
            (* keep *) reg [3:0] window_shift;     // q

            (* keep *)
            always @(posedge tx_clk)
                if (protection_start_delay[14])
                    window_shift <= protection_shift;

            always @(posedge tx_clk)
                if (protection_end_delay[7])
                    case (window_shift)
                        4'd4:    window_mean <= window_sum[31:0];
                        4'd5:    window_mean <= window_sum[32:1];
                        4'd6:    window_mean <= window_sum[33:2];
                        4'd7:    window_mean <= window_sum[34:3];
                        4'd8:    window_mean <= window_sum[35:4];
                        4'd9:    window_mean <= window_sum[36:5];
                        4'd10:   window_mean <= window_sum[37:6];
                        4'd11:   window_mean <= window_sum[38:7];
                        default: window_mean <= window_sum[39:8];
                    endcase

            assign trip_mean[g] = window_mean;

            // READING
            // The peak and the sum of a window ending at t are complete in
            // t + 7. The sum then shifts right one bit per cycle, k -
            // 8 times, so its low 32 bits end as the mean. A shifter would
            // cost four times the LUTs.
            (* keep *) reg peak_load, sum_load;
            reg [31:0] peak_held;
            reg [51:8] sum;

            (* keep *)
            always @(posedge tx_clk or posedge tx_reset)
                if (tx_reset) begin
                    peak_load <= 1'b0;
                    sum_load  <= 1'b0;
                end else begin
                    peak_load <= meter_end_delay[6];
                    sum_load  <= meter_end_delay[6];
                end

            always @(posedge tx_clk) begin
                if (peak_load)
                    peak_held <= peak;
                if (sum_load)
                    sum <= {meter_high, meter_low_held};
                else if (shifting)
                    sum <= sum >> 1;
            end

            assign mean_word[g] = sum[39:8];
            assign peak_word[g] = peak_held;
        end
    endgenerate

    // OVER COUNTS AND TRIP DECISION
    // Stage t + 8 of the last sample of a protection window. A take clears
    // both counts after the decision of the window before it.
    reg [3:0] over_count_a, over_count_b;

    wire reach_a = over[0] && over_count_a >= window_limit;
    wire reach_b = over[1] && over_count_b >= window_limit;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            over_count_a <= 4'd0;
            over_count_b <= 4'd0;
            trip         <= 1'b0;
            trip_cause   <= 2'b00;
        end else begin
            if (take_delay[8]) begin
                over_count_a <= 4'd0;
                over_count_b <= 4'd0;
            end else if (protection_end_delay[8]) begin
                over_count_a <= !over[0] ? 4'd0 : &over_count_a ? over_count_a : over_count_a + 4'd1;
                over_count_b <= !over[1] ? 4'd0 : &over_count_b ? over_count_b : over_count_b + 4'd1;
            end
            trip <= protection_end_delay[8] && open_delay[8] && (reach_a || reach_b);
            if (protection_end_delay[8])
                trip_cause <= {reach_b, reach_a};
        end

    // SNAPSHOT
    // The words are registers that change only at a window end, at least
    // 256 cycles apart and at least 256 cycles after a tx reset, which leaves
    // them as they are, so the handshake sends them without a copy of its
    // own. A window's snapshot leaves in t + 20, after the last shift. cfg
    // loads it from two copies of the strobe, each for 88 bits.
    wire snapshot_ready;
    wire report = meter_end_delay[20];

    assign window_report   = report;
    assign window_sequence = end_sequence;

    cdc_handshake #(.WIDTH(176), .HOLD(0), .LOAD_COPIES(2)) snapshot_transfer (
        .source_clk        (tx_clk),
        .source_reset      (tx_reset),
        .source_valid      (report),
        .source_ready      (snapshot_ready),
        .source_data       ({end_opening_number, end_settings_number, peak_word[1], mean_word[1],
                             peak_word[0], mean_word[0], end_sequence}),
        .destination_clk   (cfg_clk),
        .destination_reset (cfg_reset),
        .destination_valid (power_snapshot_valid),
        .destination_data  (power_snapshot)
    );

`ifndef SYNTHESIS
    // Simulation assertions of the snapshot timing and the gate copies
    always @(posedge tx_clk) begin
        if (report && !snapshot_ready)
            $fatal(1, "tx_power: window end %0d finds the snapshot handshake busy", end_sequence);
        if (gate_a !== gate_b || gate_a !== gate_status)
            $fatal(1, "tx_power: gate copies differ (A %b, B %b, status %b)", gate_a, gate_b, gate_status);
    end
`endif

endmodule
