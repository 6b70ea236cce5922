// Output path from the alignment buffers to the DAC words of both antennas.
module tx_path (
    input  wire         tx_clk,
    input  wire         tx_reset,

    // RX CROSSINGS
    input  wire         framing,
    input  wire         heartbeat,
    input  wire         marker_request,
    output wire         marker_acknowledge,
    output wire         resync_request,
    input  wire         resync_acknowledge,
    input  wire         notice_request,
    input  wire [5:0]   notice_turn,
    output wire         notice_acknowledge,

    // ALIGNMENT BUFFERS
    output wire         buffer_read,
    output wire [11:0]  buffer_index,
    input  wire [143:0] group0_entries,      // slots 0..3, two cycles after the read
    input  wire [143:0] group1_entries,      // slots 4..7

    // CONFIGURATION
    input  wire [543:0] tx_next_config,
    input  wire         tx_next_valid,
    input  wire [543:0] tx_committed_config,
    input  wire [9:0]   tx_next_trim,       // {TRIM_B, TRIM_A}
    input  wire [9:0]   tx_committed_trim,
    input  wire [559:0] tx_next_ramp,
    input  wire [559:0] tx_committed_ramp,
    input  wire [2:0]   tx_next_ramp_length,
    input  wire [2:0]   tx_committed_ramp_length,
    input  wire [99:0]  tx_next_cfr,            // CFR set of antenna A in 49:0
    input  wire [99:0]  tx_committed_cfr,
    output wire         tx_applied,

    // DAC WORDS
    output wire [39:0]  dac_a_bits,
    output wire [39:0]  dac_b_bits,

    // STATUS
    output wire         mute,
    output wire [1:0]   capture_busy,
    output wire [31:0]  mutes_gray,
    output wire [31:0]  missing_samples_gray,

    // POWER METER AND OVER-POWER PROTECTION
    input  wire         tx_board_reset,         // request side and settings in force
    input  wire [4:0]   power_window,           // cfg flops, k of 8 to 20
    input  wire [3:0]   overpower_window,       // q of 4 to 12
    input  wire [31:0]  overpower_level,
    input  wire [3:0]   overpower_count,        // 1 to 15
    input  wire         overpower_trip,         // cfg's trip flop
    input  wire         overpower_acknowledge,  // cfg flop, four-phase
    output wire         overpower_request,      // tx flop, four-phase
    output wire [1:0]   overpower_cause,        // {B, A}, held while the request is high
    output wire [63:0]  overpower_record,       // trip means {B, A}, held with the cause
    output wire         gate_closed,            // tx flop
    output wire         power_snapshot_valid,   // one cfg cycle
    output wire [175:0] power_snapshot,         // cfg flops, held until the next pulse

    // CREST FACTOR REDUCTION
    output wire [3:0]   cfr_page_busy,          // tx flops, page p of antenna a in bit 2a+p
    input  wire         cfr_pulse_write,        // cfg_clk, one cycle
    input  wire [9:0]   cfr_pulse_address,      // {antenna, page, k}
    input  wire [31:0]  cfr_pulse_data,
    output wire         cfr_counts_valid,       // one cfg cycle
    output wire [143:0] cfr_counts,             // cfg flops, held until the next pulse

    // HOST PORT
    input  wire         cfg_clk,
    input  wire         cfg_reset,
    input  wire [1:0]   playback_enable,
    input  wire [13:0]  playback_length_a,
    input  wire [13:0]  playback_length_b,
    input  wire [1:0]   capture_start,
    input  wire [1:0]   ram_select,
    input  wire [12:0]  ram_address,
    input  wire         ram_write,
    input  wire [31:0]  ram_write_data,
    output wire [31:0]  ram_read_data
);

    /* verilator lint_off UNUSEDPARAM */
    // The shared definitions serve every unit
    `include "duc_defs.vh"
    /* verilator lint_on UNUSEDPARAM */
    `include "tx_cfr_timing.vh"

    // Index b is read in cycle R (phase 0). Its entries are registered in
    // R+2, checked in R+3, the switch is decided in R+4 and takes effect in
    // R+5, and the samples are scaled from R+6. The rotations of slot pairs
    // enter in R+12 and R+13, the antenna sums leave in R+37 and R+38, FHB
    // outputs 2b and 2b+1 enter CFR in R+49 and R+50 and the trim line
    // D_cfr cycles later, and at trim 0 they reach the formatter register
    // in R+52+D_cfr and R+53+D_cfr.
    localparam CFR_DELAY    = cfr_delay(CFR_GENERATORS, CFR_LENGTH, CFR_WINDOW, CFR_STAGES);
    localparam OUTPUT_DELAY = 48 + CFR_DELAY;

    // SCHEDULE, MARKER AND MUTE
    wire read_anchor, switch_anchor, field_anchor, output_anchor, cfr_anchor;
    wire [7:0] slot_anchor, stage_anchor, stage_ramp_clear;
    wire [8:0] ramp_clear;
    wire phase;
    wire running;
    wire schedule_read;
    wire [11:0] schedule_index;
    wire missing;
    wire trip_synced, trip_held, opening;

    tx_control control (
        .clk                  (tx_clk),
        .reset                (tx_reset),
        .framing              (framing),
        .heartbeat            (heartbeat),
        .marker_request       (marker_request),
        .marker_acknowledge   (marker_acknowledge),
        .resync_request       (resync_request),
        .resync_acknowledge   (resync_acknowledge),
        .missing              (missing),
        .read_anchor          (read_anchor),
        .switch_anchor        (switch_anchor),
        .field_anchor         (field_anchor),
        .output_anchor        (output_anchor),
        .cfr_anchor           (cfr_anchor),
        .slot_anchor          (slot_anchor),
        .ramp_clear           (ramp_clear),
        .stage_anchor         (stage_anchor),
        .stage_ramp_clear     (stage_ramp_clear),
        .phase                (phase),
        .buffer_read          (schedule_read),
        .buffer_index         (schedule_index),
        .port_read            (buffer_read),
        .port_index           (buffer_index),
        .running              (running),
        .trip_synced          (trip_synced),
        .trip_held            (trip_held),
        .opening              (opening),
        .mutes_gray           (mutes_gray),
        .missing_samples_gray (missing_samples_gray)
    );

    assign mute = !running;

    // READ PIPELINE
    reg [3:1]   read_delay;
    reg [11:0]  index_read, index_check;
    reg [287:0] entries;
    reg [255:0] samples_read, samples;
    reg         entries_valid, samples_read_valid;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            read_delay <= 3'b000;
        else if (read_anchor)
            read_delay <= 3'b000;
        else
            read_delay <= {read_delay[2:1], schedule_read};

    // Nine copies of the phase load the read registers, each for one slot
    // pair of one stage or for the index and valid bits, so that no copy
    // reaches the entries of both groups. Each copy toggles on its own and returns to 0 on the
    // anchor, as the phase does, so it equals the phase in every cycle,
    // reset included, and needs no net from the read schedule.
    genvar g;
    wire [8:0] read_phase;

    generate
        for (g = 0; g < 9; g = g + 1) begin : read_copy
            (* keep *) reg copy;

            (* keep *)
            always @(posedge tx_clk or posedge tx_reset)
                if (tx_reset)
                    copy <= 1'b0;
                else
                    copy <= !read_anchor && !copy;

            assign read_phase[g] = copy;
        end
    endgenerate

    // An index that was not read leaves its entries and samples as they
    // were, and a valid bit travels beside them in place of a clear, so the
    // wide registers need no set/reset input. The tag checks look only at
    // reads, and the gain stage zeroes a sample that is not valid.
    wire [287:0] buffer_entries = {group1_entries, group0_entries};

    always @(posedge tx_clk)
        if (!read_phase[8]) begin
            index_read         <= schedule_index;
            index_check        <= index_read;
            entries_valid      <= read_delay[2];
            samples_read_valid <= entries_valid;
        end

    integer e;
    always @(posedge tx_clk)
        for (e = 0; e < 8; e = e + 1) begin
            if (!read_phase[e / 2])
                entries[36*e +: 36] <= buffer_entries[36*e +: 36];
            if (!read_phase[4 + e / 2])
                samples_read[32*e +: 32] <= entries[36*e +: 32];
        end

    // Later stages take their own copies of the phase, one and two cycles
    // late, which splits its fanout. Stages up to the rotator inputs run
    // one cycle later than the reads and follow phase_late, and the stages
    // after the rotators follow phase_rotated, a cycle later again.
    (* keep *) reg phase_late;

    (* keep *)
    always @(posedge tx_clk)
        phase_late <= phase;

    // SLOT CONFIGURATIONS
    wire [31:0] tags;
    generate
        for (g = 0; g < 8; g = g + 1) begin : tag
            assign tags[4*g +: 4] = entries[36*g + 32 +: 4];
        end
    endgenerate

    wire [7:0]   enable, antenna, start;
    wire [255:0] frequency;
    wire [127:0] phase_offset;
    wire [9:0]   trim;
    wire         trim_loaded;
    wire [99:0]  cfr_set;
    wire         switch_now;
    wire [175:0] up_op, down_op;
    wire [7:0]   ramp_start;
    wire [15:0]  down_class;
    wire [2:0]   up_length, down_length;

    tx_slot_config slot_config (
        .clk              (tx_clk),
        .reset            (tx_reset),
        .anchor           (switch_anchor),
        .field_anchor     (field_anchor),
        .slot_anchor      (stage_anchor),
        .ramp_anchor      (stage_ramp_clear),
        .running          (running),
        .check            (read_delay[3]),
        .tags             (tags),
        .index            (index_check),
        .next_config      (tx_next_config),
        .next_valid       (tx_next_valid),
        .committed_config (tx_committed_config),
        .next_trim        (tx_next_trim),
        .committed_trim   (tx_committed_trim),
        .next_ramp        (tx_next_ramp),
        .committed_ramp   (tx_committed_ramp),
        .next_ramp_length (tx_next_ramp_length),
        .committed_ramp_length (tx_committed_ramp_length),
        .next_cfr         (tx_next_cfr),
        .committed_cfr    (tx_committed_cfr),
        .applied          (tx_applied),
        .enable           (enable),
        .antenna          (antenna),
        .frequency        (frequency),
        .phase            (phase_offset),
        .trim             (trim),
        .trim_loaded      (trim_loaded),
        .cfr              (cfr_set),
        .start            (start),
        .missing          (missing),
        .switch_now       (switch_now),
        .up_op            (up_op),
        .ramp_start       (ramp_start),
        .up_length        (up_length),
        .down_op          (down_op),
        .down_class       (down_class),
        .down_length      (down_length)
    );

    // RAMP CONTROL
    // The add cycle of index b is R+6, the cycle before the rail of b is
    // taken, when index_check already holds b+1
    (* keep *) reg ramp_strobe;

    (* keep *)
    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            ramp_strobe <= 1'b0;
        else
            ramp_strobe <= phase;

    wire [7:0] ramp_add;
    wire       ramp_select_up;

    tx_ramp_control ramp_control (
        .clk                (tx_clk),
        .reset              (tx_reset),
        .clear              (ramp_clear[8]),
        .notice_request     (notice_request),
        .notice_turn        (notice_turn),
        .notice_acknowledge (notice_acknowledge),
        .strobe             (ramp_strobe),
        .index_turn         (index_check[7:2]),
        .switch_now         (switch_now),
        .down_length        (down_length[1:0]),
        .up_length          (up_length[1:0]),
        .down_class         (down_class),
        .ramp_start         (ramp_start),
        .add                (ramp_add),
        .select_up          (ramp_select_up)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    // R = 2^k is told apart by LENGTH[1:0] alone
    wire [1:0] unused_length_bits = {up_length[2], down_length[2]};
    /* verilator lint_on UNUSEDSIGNAL */

    // GAIN AND NCO PER SLOT
    wire [8*18-1:0] scaled;
    wire [8*32-1:0] theta;

    generate
        for (g = 0; g < 8; g = g + 1) begin : slot
            // Each slot keeps its own copies of phase_late, one for the
            // samples and the gain and one for the NCO, because the shared
            // one crossed the output path to reach every gain and NCO
            (* keep *) reg slot_phase, sample_phase;
            reg sample_valid;

            (* keep *)
            always @(posedge tx_clk) begin
                slot_phase   <= phase;
                sample_phase <= phase;
            end

            always @(posedge tx_clk)
                if (!sample_phase) begin
                    samples[32*g +: 32] <= samples_read[32*g +: 32];
                    sample_valid        <= samples_read_valid;
                end

            tx_slot_gain slot_gain (
                .clk       (tx_clk),
                .rail      (sample_phase),
                .zero      (!(enable[g] && sample_valid)),
                .sample_i  (samples[32*g + 16 +: 16]),
                .sample_q  (samples[32*g +: 16]),
                .clear     (ramp_clear[g]),
                .add       (ramp_add[g]),
                .select_up (ramp_select_up),
                .up_op     (up_op[22*g +: 22]),
                .down_op   (down_op[22*g +: 22]),
                .scaled    (scaled[18*g +: 18])
            );

            nco oscillator (
                .clk       (tx_clk),
                .reset     (tx_reset),
                .clear     (slot_anchor[g]),
                .step      (slot_phase),
                .start     (start[g]),
                .frequency (frequency[32*g +: 32]),
                .phase     (phase_offset[16*g +: 16]),
                .load      (!slot_phase),
                .theta     (theta[32*g +: 32])
            );
        end
    endgenerate

    // ROTATORS
    // Pipeline p takes slot 2p in phase_late 1 cycles and slot 2p+1 in
    // phase_late 0 cycles, so four pipelines serve the eight slots. The
    // rotations leave 19 cycles later, which is back on the read phase.
    wire [8*18-1:0] x_rotated, y_rotated;

    generate
        for (g = 0; g < 4; g = g + 1) begin : rotator
            reg  signed [17:0] i_even, i_odd, q_odd;
            reg  signed [17:0] x_even, y_even;
            reg  signed [17:0] x_first, y_first, x_second, y_second;
            wire signed [17:0] x_out, y_out;

            // Own copies of phase_late and phase_rotated, as for the slots.
            // The input registers and the pipeline's input select take
            // separate copies of phase_late.
            (* keep *) reg rotator_phase, rotator_select, rotator_phase_rotated;

            (* keep *)
            always @(posedge tx_clk) begin
                rotator_phase         <= phase;
                rotator_select        <= phase;
                rotator_phase_rotated <= rotator_phase;
            end

            always @(posedge tx_clk) begin
                if (!rotator_phase) begin
                    i_even <= scaled[18*(2*g) +: 18];
                    i_odd  <= scaled[18*(2*g+1) +: 18];
                end else begin
                    q_odd  <= scaled[18*(2*g+1) +: 18];
                end
            end

            cordic pipeline (
                .clk      (tx_clk),
                .x_in     (rotator_select ? i_even : i_odd),
                .y_in     (rotator_select ? scaled[18*(2*g) +: 18] : q_odd),
                .theta_in (rotator_select ? theta[32*(2*g) +: 32] : theta[32*(2*g+1) +: 32]),
                .x_out    (x_out),
                .y_out    (y_out)
            );

            always @(posedge tx_clk)
                if (rotator_phase_rotated) begin
                    x_even <= x_out;
                    y_even <= y_out;
                end else begin
                    x_first  <= x_even;
                    y_first  <= y_even;
                    x_second <= x_out;
                    y_second <= y_out;
                end

            assign x_rotated[18*(2*g) +: 18]   = x_first;
            assign y_rotated[18*(2*g) +: 18]   = y_first;
            assign x_rotated[18*(2*g+1) +: 18] = x_second;
            assign y_rotated[18*(2*g+1) +: 18] = y_second;
        end
    endgenerate

    // The antenna delay, each half of a combiner and each final half-band
    // take their own copy of phase_rotated
    (* keep *) reg antenna_rail;
    (* keep *) reg combiner_a_low, combiner_a_high, combiner_b_low, combiner_b_high;
    (* keep *) reg halfband_a_rail, halfband_b_rail;

    (* keep *)
    always @(posedge tx_clk) begin
        antenna_rail    <= phase_late;
        combiner_a_low  <= phase_late;
        combiner_a_high <= phase_late;
        combiner_b_low  <= phase_late;
        combiner_b_high <= phase_late;
        halfband_a_rail <= phase_late;
        halfband_b_rail <= phase_late;
    end

    // ANTENNA SELECT
    // The antenna of index b follows its samples to the combiner
    reg [7:0] antenna_delay [0:13];
    integer k;
    always @(posedge tx_clk)
        if (!antenna_rail) begin
            antenna_delay[0] <= antenna;
            for (k = 1; k < 14; k = k + 1)
                antenna_delay[k] <= antenna_delay[k-1];
        end

    // COMBINERS AND FINAL HALF-BANDS
    wire signed [16:0] sum_a, sum_b;
    wire signed [15:0] fhb_a_i, fhb_a_q, fhb_b_i, fhb_b_q;

    combiner combiner_a (
        .clk       (tx_clk),
        .rail      ({combiner_a_high, combiner_a_low}),
        .select    (~antenna_delay[13]),
        .x_rotated (x_rotated),
        .y_rotated (y_rotated),
        .sum       (sum_a)
    );

    combiner combiner_b (
        .clk       (tx_clk),
        .rail      ({combiner_b_high, combiner_b_low}),
        .select    (antenna_delay[13]),
        .x_rotated (x_rotated),
        .y_rotated (y_rotated),
        .sum       (sum_b)
    );

    final_halfband halfband_a (
        .clk    (tx_clk),
        .rail   (halfband_a_rail),
        .sample (sum_a),
        .out_i  (fhb_a_i),
        .out_q  (fhb_a_q)
    );

    final_halfband halfband_b (
        .clk    (tx_clk),
        .rail   (halfband_b_rail),
        .sample (sum_b),
        .out_i  (fhb_b_i),
        .out_q  (fhb_b_q)
    );

    // CREST FACTOR REDUCTION
    // The set loaded with the trim is taken 42 cycles after the slot
    // configuration shows it, in the cycle in which FHB output 2Sw enters
    // CFR, or 42 cycles after an anchor, long before FHB output 0. Each unit
    // takes its own copy of the last stage.
    reg  [40:0] cfr_take_wait;
    wire [1:0]  cfr_take;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            cfr_take_wait <= 41'd0;
        else
            cfr_take_wait <= {cfr_take_wait[39:0], trim_loaded};

    generate
        for (g = 0; g < 2; g = g + 1) begin : cfr_take_copy
            (* keep *) reg copy;

            (* keep *)
            always @(posedge tx_clk or posedge tx_reset)
                if (tx_reset)
                    copy <= 1'b0;
                else
                    copy <= cfr_take_wait[40];

            assign cfr_take[g] = copy;
        end
    endgenerate

    wire [31:0] cfr_in_a = {fhb_a_i, fhb_a_q};
    wire [31:0] cfr_in_b = {fhb_b_i, fhb_b_q};
    wire [63:0] cfr_out;                // {B, A}
    wire [1:0]  cfr_peak, cfr_drop;

    generate
        for (g = 0; g < 2; g = g + 1) begin : cfr
            wire [CFR_SET_BITS-1:0] set = cfr_set[CFR_SET_BITS*g +: CFR_SET_BITS];
            wire [31:0] sample = g == 0 ? cfr_in_a : cfr_in_b;

            /* verilator lint_off UNUSEDSIGNAL */
            // The allocation probe serves the testbenches
            wire                       allocation_valid, allocation_page;
            wire [2:0]                 allocation_generator;
            wire [16:0]                allocation_error_i, allocation_error_q;
            /* verilator lint_on UNUSEDSIGNAL */

            tx_cfr #(
                .GENERATORS (CFR_GENERATORS),
                .LENGTH     (CFR_LENGTH),
                .WINDOW     (CFR_WINDOW),
                .STAGES     (CFR_STAGES),
                .GUARD      (CFR_GUARD_BITS)
            ) unit (
                .tx_clk               (tx_clk),
                .tx_reset             (tx_reset),
                .x_i                  (sample[31:16]),
                .x_q                  (sample[15:0]),
                .y_i                  (cfr_out[32*g + 16 +: 16]),
                .y_q                  (cfr_out[32*g +: 16]),
                .take                 (cfr_take[g]),
                .enable               (set[CFR_SET_ENABLE]),
                .threshold_squared    (set[CFR_SET_SQUARED +: 30]),
                .rotation_start       (set[CFR_SET_ROTATION +: CFR_ROTATION_BITS]),
                .page                 (set[CFR_SET_PAGE]),
                .anchor               (cfr_anchor),
                .page_busy            (cfr_page_busy[2*g +: 2]),
                .peak_cancelled       (cfr_peak[g]),
                .peak_dropped         (cfr_drop[g]),
                .allocation_valid     (allocation_valid),
                .allocation_generator (allocation_generator),
                .allocation_error_i   (allocation_error_i),
                .allocation_error_q   (allocation_error_q),
                .allocation_page      (allocation_page),
                .cfg_clk              (cfg_clk),
                .cfg_reset            (cfg_reset),
                .pulse_write          (cfr_pulse_write && cfr_pulse_address[9] == (g == 1)),
                .pulse_address        (cfr_pulse_address[8:0]),
                .pulse_data           (cfr_pulse_data)
            );
        end
    endgenerate

    // Counts, taken at each power meter snapshot request
    wire        window_report;
    wire [15:0] window_sequence;

    tx_cfr_counts cfr_counts_snapshot (
        .tx_clk          (tx_clk),
        .tx_reset        (tx_reset),
        .peak            (cfr_peak),
        .drop            (cfr_drop),
        .window_report   (window_report),
        .window_sequence (window_sequence),
        .cfg_clk         (cfg_clk),
        .cfg_reset       (cfg_reset),
        .counts_valid    (cfr_counts_valid),
        .counts          (cfr_counts)
    );

    // OUTPUT 0
    // A read reaches the output gate OUTPUT_DELAY - 1 cycles after it was
    // made, and the first one marks FHB output 0 of an acquisition. The
    // late part of that delay spreads from the read registers to the gate,
    // so it has no anchor clear. The gate ignores it instead for the
    // LATE_DELAY cycles after each anchor, which hold exactly the reads that
    // the clear of every stage would have removed.
    localparam [31:0] LATE_DELAY = OUTPUT_DELAY - 4;
    localparam        AGE_BITS   = $clog2(LATE_DELAY + 1);

    reg [LATE_DELAY:1]   late_delay;
    reg [AGE_BITS-1:0]   anchor_age;     // cycles left to ignore
    reg                  anchor_quiet;   // anchor_age is zero

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            late_delay   <= {LATE_DELAY{1'b0}};
            anchor_age   <= {AGE_BITS{1'b0}};
            anchor_quiet <= 1'b1;
        end else begin
            late_delay   <= {late_delay[LATE_DELAY-1:1], read_delay[3]};
            anchor_quiet <= !output_anchor && anchor_age[AGE_BITS-1:1] == {(AGE_BITS-1){1'b0}};
            if (output_anchor)
                anchor_age <= LATE_DELAY[AGE_BITS-1:0];
            else if (!anchor_quiet)
                anchor_age <= anchor_age - 1'b1;
        end

    wire output_read = late_delay[LATE_DELAY] && anchor_quiet;

    // DELAY TRIM
    // The line takes CFR's outputs from FHB output 0 of an acquisition
    // onwards. The samples written before it read as zero at the mute
    // register, so the first TRIM samples after an anchor are zero.
    reg  live, open;
    reg  line_live;
    wire [31:0] trimmed_a, trimmed_b;
    wire        trimmed_a_live, trimmed_b_live;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            line_live <= 1'b0;
        else
            line_live <= !output_anchor && (live || output_read);

    tx_trim_line #(.LOAD_DELAY(41 + CFR_DELAY)) trim_line (
        .clk            (tx_clk),
        .reset          (tx_reset),
        .live           (line_live),
        .trim           (trim),
        .trim_loaded    (trim_loaded),
        .sample_a       (cfr_out[31:0]),
        .sample_b       (cfr_out[63:32]),
        .delayed_a      (trimmed_a),
        .delayed_a_live (trimmed_a_live),
        .delayed_b      (trimmed_b),
        .delayed_b_live (trimmed_b_live)
    );

    // OUTPUT SELECT AND MUTE
    // Both antennas open at the FHB output 0 of an anchor and close
    // together on a mute. The gate is a register of its own, so the mute
    // reaches the formatter one cycle after the running flag, whatever the
    // trim. The gate opens three cycles before the line delivers output 0,
    // while the line still reads samples from before output 0, which pass
    // as zero. Playback does not depend on the link, so the mute leaves it.
    wire open_next = running && !output_anchor && (live || output_read);
    wire gate_next;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            live <= 1'b0;
            open <= 1'b0;
        end else begin
            if (output_anchor)
                live <= 1'b0;
            else if (output_read)
                live <= 1'b1;
            open <= open_next;
        end

    // Copies of open that the output gate also closes, loaded from the
    // gate's next value
    (* keep *) reg link_open_a, link_open_b;

    (* keep *)
    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            link_open_a <= 1'b0;
            link_open_b <= 1'b0;
        end else begin
            link_open_a <= open_next && !gate_next;
            link_open_b <= open_next && !gate_next;
        end

    wire [1:0]  playback_active;
    wire [31:0] playback_a, playback_b;
    wire        pass_a = open && trimmed_a_live;
    wire        pass_b = open && trimmed_b_live;

    // The tap is the DAC-bound sample ahead of the output gate. The gated
    // select is formed beside it, not from it, with the gate folded into
    // the playback flag and into the copies of open, so that the trim
    // line's live bit still passes two LUTs to the formatter and the gate
    // adds no cycle.
    wire [31:0] tap_a = playback_active[0] ? playback_a
                      : pass_a ? trimmed_a : 32'd0;
    wire [31:0] tap_b = playback_active[1] ? playback_b
                      : pass_b ? trimmed_b : 32'd0;
    wire        gate_a_closed, gate_b_closed;

    wire [31:0] dac_a_sample = playback_active[0] && !gate_a_closed ? playback_a
                             : link_open_a && trimmed_a_live ? trimmed_a : 32'd0;
    wire [31:0] dac_b_sample = playback_active[1] && !gate_b_closed ? playback_b
                             : link_open_b && trimmed_b_live ? trimmed_b : 32'd0;

`ifndef SYNTHESIS
    // Simulation assertion of the gated select against the tap, once its
    // flags are known
    always @(posedge tx_clk)
        if (^{playback_active, open, link_open_a, link_open_b, gate_a_closed, gate_b_closed} !== 1'bx
            && (dac_a_sample !== (gate_a_closed ? 32'd0 : tap_a)
                || dac_b_sample !== (gate_b_closed ? 32'd0 : tap_b)))
            $fatal(1, "tx_path: gated sample differs from the gated tap (A %h tap %h, B %h tap %h, gate %b)",
                   dac_a_sample, tap_a, dac_b_sample, tap_b, gate_a_closed);
`endif

    dac_formatter formatter_a (
        .clk      (tx_clk),
        .reset    (tx_reset),
        .sample_i (dac_a_sample[31:16]),
        .sample_q (dac_a_sample[15:0]),
        .bits     (dac_a_bits)
    );

    dac_formatter formatter_b (
        .clk      (tx_clk),
        .reset    (tx_reset),
        .sample_i (dac_b_sample[31:16]),
        .sample_q (dac_b_sample[15:0]),
        .bits     (dac_b_bits)
    );

    // POWER METER AND GATE
    tx_power power_meter (
        .tx_clk                (tx_clk),
        .tx_reset              (tx_reset),
        .tx_board_reset        (tx_board_reset),
        .tap_a                 (tap_a),
        .tap_b                 (tap_b),
        .gate_a_closed         (gate_a_closed),
        .gate_b_closed         (gate_b_closed),
        .gate_closed           (gate_closed),
        .gate_next             (gate_next),
        .trip_synced           (trip_synced),
        .trip_held             (trip_held),
        .opening               (opening),
        .cfg_clk               (cfg_clk),
        .cfg_reset             (cfg_reset),
        .power_window          (power_window),
        .overpower_window      (overpower_window),
        .overpower_level       (overpower_level),
        .overpower_count       (overpower_count),
        .overpower_trip        (overpower_trip),
        .overpower_acknowledge (overpower_acknowledge),
        .overpower_request     (overpower_request),
        .overpower_cause       (overpower_cause),
        .overpower_record      (overpower_record),
        .power_snapshot_valid  (power_snapshot_valid),
        .power_snapshot        (power_snapshot),
        .window_report         (window_report),
        .window_sequence       (window_sequence)
    );

    // PLAYBACK AND CAPTURE
    playback_capture sample_rams (
        .tx_clk            (tx_clk),
        .tx_reset          (tx_reset),
        .dac_a_sample      (dac_a_sample),
        .dac_b_sample      (dac_b_sample),
        .playback_active   (playback_active),
        .playback_a        (playback_a),
        .playback_b        (playback_b),
        .capture_busy      (capture_busy),
        .cfg_clk           (cfg_clk),
        .cfg_reset         (cfg_reset),
        .playback_enable   (playback_enable),
        .playback_length_a (playback_length_a),
        .playback_length_b (playback_length_b),
        .capture_start     (capture_start),
        .ram_select        (ram_select),
        .ram_address       (ram_address),
        .ram_write         (ram_write),
        .ram_write_data    (ram_write_data),
        .ram_read_data     (ram_read_data)
    );

endmodule
