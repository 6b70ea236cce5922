// Cancellation error of every CFR input sample, e = x (1 - T / |x|), by a vectoring CORDIC that rotates the threshold back.
module tx_cfr_cordic #(
    parameter STAGES         = 14,
    parameter GUARD          = 4,
    parameter ERROR_FRACTION = 1,
    parameter ERROR_WIDTH    = 17 + ERROR_FRACTION
) (
    input  wire                          clk,
    input  wire signed [15:0]            sample_i,        // stage 1
    input  wire signed [15:0]            sample_q,
    input  wire        [14+GUARD:0]      rotation_start,  // A of the stage-1 sample
    output reg  signed [ERROR_WIDTH-1:0] error_i,         // stage STAGES + 3
    output reg  signed [ERROR_WIDTH-1:0] error_q
);

    localparam WIDTH = 18 + GUARD;

    // QUADRANT FOLD
    // A vector with i < 0 is negated, and the rotated threshold is negated
    // back at the end. -(-32768) needs the seventeenth bit.
    wire fold = sample_i[15];

    wire signed [WIDTH-1:0] i_wide = {{(WIDTH-16){sample_i[15]}}, sample_i};
    wire signed [WIDTH-1:0] q_wide = {{(WIDTH-16){sample_q[15]}}, sample_q};

    reg signed [WIDTH-1:0] x_start, y_start, u_start;

    always @(posedge clk) begin
        x_start <= (fold ? -i_wide : i_wide) <<< GUARD;
        y_start <= (fold ? -q_wide : q_wide) <<< GUARD;
        u_start <= {{(WIDTH-15-GUARD){1'b0}}, rotation_start};
    end

    // VECTORING AND ROTATION BACK
    // Stage k turns (X, Y) by d_k toward the positive axis and (U, V) by
    // the same d_k the other way. V starts at zero.
    genvar k;
    generate
        for (k = 0; k < STAGES; k = k + 1) begin : stage
            wire signed [WIDTH-1:0] x_prev, y_prev, u_prev, v_prev;
            if (k == 0) begin : first
                assign x_prev = x_start;
                assign y_prev = y_start;
                assign u_prev = u_start;
                assign v_prev = {WIDTH{1'b0}};
            end else begin : next
                assign x_prev = stage[k-1].x;
                assign y_prev = stage[k-1].y;
                assign u_prev = stage[k-1].u;
                assign v_prev = stage[k-1].v;
            end

            // d_k = +1 while Y_k >= 0. A subtraction is an inverted operand
            // and a carry in, so each rail is one carry chain.
            wire down = y_prev[WIDTH-1];

            wire signed [WIDTH-1:0] x_shifted = x_prev >>> k;
            wire signed [WIDTH-1:0] y_shifted = y_prev >>> k;
            wire signed [WIDTH-1:0] u_shifted = u_prev >>> k;
            wire signed [WIDTH-1:0] v_shifted = v_prev >>> k;

            wire [WIDTH-1:0] x_step = y_shifted ^ {WIDTH{down}};
            wire [WIDTH-1:0] y_step = x_shifted ^ {WIDTH{!down}};
            wire [WIDTH-1:0] u_step = v_shifted ^ {WIDTH{!down}};
            wire [WIDTH-1:0] v_step = u_shifted ^ {WIDTH{down}};

            /* verilator lint_off UNUSEDSIGNAL */
            // X and Y of the last stage are not used
            reg signed [WIDTH-1:0] x, y, u, v;
            /* verilator lint_on UNUSEDSIGNAL */
            always @(posedge clk) begin
                x <= x_prev + x_step + {{(WIDTH-1){1'b0}}, down};
                y <= y_prev + y_step + {{(WIDTH-1){1'b0}}, !down};
                u <= u_prev + u_step + {{(WIDTH-1){1'b0}}, !down};
                v <= v_prev + v_step + {{(WIDTH-1){1'b0}}, down};
            end
        end
    endgenerate

    // SAMPLE DELAY
    // The sample waits beside the CORDIC for the error stage, and its sign
    // is the fold flag
    reg [31:0] sample_delay [2:STAGES+2];
    integer s;

    always @(posedge clk) begin
        sample_delay[2] <= {sample_i, sample_q};
        for (s = 3; s <= STAGES + 2; s = s + 1)
            sample_delay[s] <= sample_delay[s-1];
    end

    wire signed [15:0] late_i = sample_delay[STAGES+2][31:16];
    wire signed [15:0] late_q = sample_delay[STAGES+2][15:0];
    wire               unfold = late_i[15];

    // ERROR
    // e = (x << G) - (U, V), negated back where the sample was folded, and
    // rounded to EF fraction bits. The rounding half sits in the zero bits
    // below x << G.
    localparam SHIFT = GUARD - ERROR_FRACTION;
    localparam [WIDTH:0] HALF = 1 << (SHIFT - 1);

    wire [WIDTH:0] scaled_i = {{(WIDTH+1-16-GUARD){late_i[15]}}, late_i, {GUARD{1'b0}}} | HALF;
    wire [WIDTH:0] scaled_q = {{(WIDTH+1-16-GUARD){late_q[15]}}, late_q, {GUARD{1'b0}}} | HALF;

    wire [WIDTH:0] u_last = {stage[STAGES-1].u[WIDTH-1], stage[STAGES-1].u};
    wire [WIDTH:0] v_last = {stage[STAGES-1].v[WIDTH-1], stage[STAGES-1].v};

    // e = scaled - U without the fold, scaled + U with it
    wire signed [WIDTH:0] full_i = scaled_i + (u_last ^ {(WIDTH+1){!unfold}}) + {{WIDTH{1'b0}}, !unfold};
    wire signed [WIDTH:0] full_q = scaled_q + (v_last ^ {(WIDTH+1){!unfold}}) + {{WIDTH{1'b0}}, !unfold};

    always @(posedge clk) begin
        error_i <= full_i[SHIFT +: ERROR_WIDTH];
        error_q <= full_q[SHIFT +: ERROR_WIDTH];
    end

`ifndef SYNTHESIS
    // Simulation assertion of the error range, which the model also checks
    wire signed [WIDTH:0] limit = 1 <<< (ERROR_WIDTH - 1);
    always @(posedge clk)
        if (^{full_i, full_q} !== 1'bx
            && ((full_i >>> SHIFT) >= limit || (full_i >>> SHIFT) < -limit
                || (full_q >>> SHIFT) >= limit || (full_q >>> SHIFT) < -limit))
            $fatal(1, "tx_cfr_cordic: error %0d, %0d does not fit %0d bits",
                   full_i >>> SHIFT, full_q >>> SHIFT, ERROR_WIDTH);
`endif

endmodule
