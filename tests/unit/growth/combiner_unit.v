// Slot gains with their ramp, antenna select, combiners, final half-bands and delay trim of tx_path, for out-of-context size.
module combiner_unit (
    input  wire           clk,
    input  wire           reset,

    // SLOT GAINS
    input  wire [7:0]     slot_rail,
    input  wire [7:0]     slot_zero,
    input  wire [127:0]   sample_i,
    input  wire [127:0]   sample_q,
    output wire [143:0]   scaled,

    // RAMP
    input  wire           ramp_clear,
    input  wire           notice_request,
    input  wire [5:0]     notice_turn,
    output wire           notice_acknowledge,
    input  wire           ramp_strobe,
    input  wire [5:0]     index_turn,
    input  wire           switch_now,
    input  wire [1:0]     down_length,
    input  wire [1:0]     up_length,
    input  wire [15:0]    down_class,
    input  wire [7:0]     ramp_start,
    input  wire [175:0]   up_op,
    input  wire [175:0]   down_op,

    // ANTENNA SELECT
    input  wire           antenna_rail,
    input  wire [7:0]     antenna,

    // COMBINERS AND FINAL HALF-BANDS
    input  wire [1:0]     combiner_a_rail,
    input  wire [1:0]     combiner_b_rail,
    input  wire [143:0]   x_rotated,
    input  wire [143:0]   y_rotated,
    input  wire           halfband_a_rail,
    input  wire           halfband_b_rail,

    // DELAY TRIM
    input  wire           line_live_next,
    input  wire [9:0]     trim,
    input  wire           trim_loaded,
    output wire [31:0]    trimmed_a,
    output wire           trimmed_a_live,
    output wire [31:0]    trimmed_b,
    output wire           trimmed_b_live
);

    // RAMP CONTROL
    wire [7:0] ramp_add;
    wire       ramp_select_up;

    tx_ramp_control ramp_control (
        .clk                (clk),
        .reset              (reset),
        .clear              (ramp_clear),
        .notice_request     (notice_request),
        .notice_turn        (notice_turn),
        .notice_acknowledge (notice_acknowledge),
        .strobe             (ramp_strobe),
        .index_turn         (index_turn),
        .switch_now         (switch_now),
        .down_length        (down_length),
        .up_length          (up_length),
        .down_class         (down_class),
        .ramp_start         (ramp_start),
        .add                (ramp_add),
        .select_up          (ramp_select_up)
    );

    // SLOT GAINS
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : slot
            tx_slot_gain slot_gain (
                .clk       (clk),
                .rail      (slot_rail[g]),
                .zero      (slot_zero[g]),
                .sample_i  (sample_i[16*g +: 16]),
                .sample_q  (sample_q[16*g +: 16]),
                .clear     (ramp_clear),
                .add       (ramp_add[g]),
                .select_up (ramp_select_up),
                .up_op     (up_op[22*g +: 22]),
                .down_op   (down_op[22*g +: 22]),
                .scaled    (scaled[18*g +: 18])
            );
        end
    endgenerate

    // ANTENNA SELECT
    reg [7:0] antenna_delay [0:13];
    integer k;
    always @(posedge clk)
        if (!antenna_rail) begin
            antenna_delay[0] <= antenna;
            for (k = 1; k < 14; k = k + 1)
                antenna_delay[k] <= antenna_delay[k-1];
        end

    // COMBINERS AND FINAL HALF-BANDS
    // The combiner of release 1.0 has a one-bit rail, and yosys connects
    // the low bit of these two-bit ports to it, so one wrapper serves both.
    wire signed [16:0] sum_a, sum_b;
    wire signed [15:0] fhb_a_i, fhb_a_q, fhb_b_i, fhb_b_q;

    combiner combiner_a (
        .clk       (clk),
        .rail      (combiner_a_rail),
        .select    (~antenna_delay[13]),
        .x_rotated (x_rotated),
        .y_rotated (y_rotated),
        .sum       (sum_a)
    );

    combiner combiner_b (
        .clk       (clk),
        .rail      (combiner_b_rail),
        .select    (antenna_delay[13]),
        .x_rotated (x_rotated),
        .y_rotated (y_rotated),
        .sum       (sum_b)
    );

    final_halfband halfband_a (
        .clk    (clk),
        .rail   (halfband_a_rail),
        .sample (sum_a),
        .out_i  (fhb_a_i),
        .out_q  (fhb_a_q)
    );

    final_halfband halfband_b (
        .clk    (clk),
        .rail   (halfband_b_rail),
        .sample (sum_b),
        .out_i  (fhb_b_i),
        .out_q  (fhb_b_q)
    );

    // DELAY TRIM
    reg line_live;

    always @(posedge clk or posedge reset)
        if (reset)
            line_live <= 1'b0;
        else
            line_live <= line_live_next;

    tx_trim_line trim_line (
        .clk            (clk),
        .reset          (reset),
        .live           (line_live),
        .trim           (trim),
        .trim_loaded    (trim_loaded),
        .sample_a       ({fhb_a_i, fhb_a_q}),
        .sample_b       ({fhb_b_i, fhb_b_q}),
        .delayed_a      (trimmed_a),
        .delayed_a_live (trimmed_a_live),
        .delayed_b      (trimmed_b),
        .delayed_b_live (trimmed_b_live)
    );

endmodule
