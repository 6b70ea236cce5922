// Cancellation error of every CFR input sample, e = x (1 - T / |x|), by a vectoring CORDIC that rotates the threshold back.
module tx_cfr_cordic #(
    parameter STAGES         = 12,
    parameter GUARD          = 3,
    parameter ERROR_FRACTION = 0,
    parameter ERROR_WIDTH    = 17 + ERROR_FRACTION
) (
    input  wire                          clk,
    input  wire signed [15:0]            x_i,             // stage 0, the unit's input
    input  wire signed [15:0]            x_q,
    input  wire        [14+GUARD:0]      rotation_start,  // A of the stage-1 sample
    output reg  signed [ERROR_WIDTH-1:0] error_i,         // stage STAGES + 4
    output reg  signed [ERROR_WIDTH-1:0] error_q
);

    localparam WIDTH = 18 + GUARD;

    // INPUT REGISTER
    // The first directions are decoded ahead of it: Y_0 < 0 where q < 0,
    // or where q > 0 and i < 0, because the fold negates the vector
    reg signed [15:0] sample_i, sample_q;
    reg               negative;

    (* keep *)
    always @(posedge clk) begin
        sample_i <= x_i;
        sample_q <= x_q;
        negative <= x_i[15] ? !x_q[15] && |x_q : x_q[15];
    end

    // QUADRANT FOLD
    // A vector with i < 0 is negated, and the rotated threshold is negated
    // back at the end. -(-32768) needs the seventeenth bit.
    wire fold = sample_i[15];

    wire signed [WIDTH-1:0] i_wide = {{(WIDTH-16){sample_i[15]}}, sample_i};
    wire signed [WIDTH-1:0] q_wide = {{(WIDTH-16){sample_q[15]}}, sample_q};

    // The negation is an inverted operand and a carry in, so each rail is
    // one carry chain
    wire [WIDTH-1:0] x_folded = (i_wide ^ {WIDTH{fold}}) + {{(WIDTH-1){1'b0}}, fold};
    wire [WIDTH-1:0] y_folded = (q_wide ^ {WIDTH{fold}}) + {{(WIDTH-1){1'b0}}, fold};

    reg signed [WIDTH-1:0] x_start, y_start;

    always @(posedge clk) begin
        x_start <= x_folded << GUARD;
        y_start <= y_folded << GUARD;
    end

    // DIRECTIONS
    // Each rail takes its own registered copy of d_k, kept so that
    // synthesis does not merge them, because one sign flop driving four
    // carry chains limits the clock. U and V run a cycle behind X and Y, so
    // that d_k has a whole cycle to reach their rails, which only the
    // directions tie to the others.
    reg [1:0] start_down;
    reg       start_direction;

    (* keep *) always @(posedge clk) start_down[0]   <= negative;
    (* keep *) always @(posedge clk) start_down[1]   <= negative;
    (* keep *) always @(posedge clk) start_direction <= negative;

    reg [14+GUARD:0] rotation_held;
    reg [WIDTH-1:0]  u_start;

    always @(posedge clk) begin
        rotation_held <= rotation_start;
        u_start       <= {{(WIDTH-15-GUARD){1'b0}}, rotation_held};
    end

    // VECTORING
    // Stage k turns (X, Y) by d_k toward the positive axis, in stage k + 3
    genvar k;
    generate
        for (k = 0; k < STAGES - 1; k = k + 1) begin : vector
            wire signed [WIDTH-1:0] x_prev, y_prev;
            wire        [1:0]       down;     // d_k = -1, one copy per rail
            if (k == 0) begin : first
                assign x_prev = x_start;
                assign y_prev = y_start;
                assign down   = start_down;
            end else begin : next
                assign x_prev = vector[k-1].rails.x;
                assign y_prev = vector[k-1].rails.y;
                assign down   = vector[k-1].rails.next_down;
            end

            wire signed [WIDTH-1:0] x_shifted = x_prev >>> k;
            wire signed [WIDTH-1:0] y_shifted = y_prev >>> k;

            // A subtraction is an inverted operand and a carry in, so each
            // rail is one carry chain
            /* verilator lint_off UNUSEDSIGNAL */
            // The last stage has no X rail
            wire [WIDTH-1:0] x_step = y_shifted ^ {WIDTH{down[0]}};
            /* verilator lint_on UNUSEDSIGNAL */
            wire [WIDTH-1:0] y_step = x_shifted ^ {WIDTH{!down[1]}};
            wire [WIDTH-1:0] y_next = y_prev + y_step + {{(WIDTH-1){1'b0}}, !down[1]};

            reg next_direction;
            (* keep *) always @(posedge clk) next_direction <= y_next[WIDTH-1];

            // The last stage gives only the last direction
            if (k < STAGES - 2) begin : rails
                (* keep *) reg signed [WIDTH-1:0] x, y;
                reg [1:0] next_down;

                (* keep *)
                always @(posedge clk) begin
                    x <= x_prev + x_step + {{(WIDTH-1){1'b0}}, down[0]};
                    y <= y_next;
                end

                (* keep *) always @(posedge clk) next_down[0] <= y_next[WIDTH-1];
                (* keep *) always @(posedge clk) next_down[1] <= y_next[WIDTH-1];
            end
        end
    endgenerate

    // ROTATION BACK
    // Stage k turns (U, V) by the same d_k the other way, in stage k + 4.
    // V starts at zero.
    generate
        for (k = 0; k < STAGES; k = k + 1) begin : rotate
            wire signed [WIDTH-1:0] u_prev, v_prev;
            wire                    direction;
            if (k == 0) begin : first
                assign u_prev    = u_start;
                assign v_prev    = {WIDTH{1'b0}};
                assign direction = start_direction;
            end else begin : next
                assign u_prev    = rotate[k-1].u;
                assign v_prev    = rotate[k-1].v;
                assign direction = vector[k-1].next_direction;
            end

            reg [1:0] down;
            (* keep *) always @(posedge clk) down[0] <= direction;
            (* keep *) always @(posedge clk) down[1] <= direction;

            wire signed [WIDTH-1:0] u_shifted = u_prev >>> k;
            wire signed [WIDTH-1:0] v_shifted = v_prev >>> k;

            wire [WIDTH-1:0] u_step = v_shifted ^ {WIDTH{!down[0]}};
            wire [WIDTH-1:0] v_step = u_shifted ^ {WIDTH{down[1]}};

            reg signed [WIDTH-1:0] u, v;
            always @(posedge clk) begin
                u <= u_prev + u_step + {{(WIDTH-1){1'b0}}, !down[0]};
                v <= v_prev + v_step + {{(WIDTH-1){1'b0}}, down[1]};
            end
        end
    endgenerate

    // SAMPLE DELAY
    // The sample waits beside the CORDIC for the error stage, and its sign
    // is the fold flag
    reg [31:0] sample_delay [2:STAGES+3];
    integer s;

    always @(posedge clk) begin
        sample_delay[2] <= {sample_i, sample_q};
        for (s = 3; s <= STAGES + 3; s = s + 1)
            sample_delay[s] <= sample_delay[s-1];
    end

    wire signed [15:0] late_i = sample_delay[STAGES+3][31:16];
    wire signed [15:0] late_q = sample_delay[STAGES+3][15:0];
    wire               unfold = late_i[15];

    // ERROR
    // e = (x << G) - (U, V), negated back where the sample was folded, and
    // rounded to EF fraction bits. The rounding half sits in the zero bits
    // below x << G.
    localparam SHIFT = GUARD - ERROR_FRACTION;
    localparam [WIDTH:0] HALF = 1 << (SHIFT - 1);

    wire [WIDTH:0] scaled_i = {{(WIDTH+1-16-GUARD){late_i[15]}}, late_i, {GUARD{1'b0}}} | HALF;
    wire [WIDTH:0] scaled_q = {{(WIDTH+1-16-GUARD){late_q[15]}}, late_q, {GUARD{1'b0}}} | HALF;

    wire [WIDTH:0] u_last = {rotate[STAGES-1].u[WIDTH-1], rotate[STAGES-1].u};
    wire [WIDTH:0] v_last = {rotate[STAGES-1].v[WIDTH-1], rotate[STAGES-1].v};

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
