// Shadow CFR thresholds with their square and CORDIC start value, formed by shift and add.
module cfg_cfr_threshold #(
    parameter [14:0] THRESHOLD_RESET = 15'd32767
) (
    input  wire         clk,
    input  wire         reset,
    input  wire [1:0]   write,                  // one-cycle strobe per antenna
    input  wire [14:0]  value,
    output wire [29:0]  threshold,              // {T_B, T_A}
    output wire [59:0]  squared,                // {T_B^2, T_A^2}
    output wire [35:0]  rotation,               // {A_B, A_A}
    output wire         busy
);

    /* verilator lint_off UNUSEDPARAM */
    `include "duc_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam integer ROUND_SHIFT = 15 - CFR_GUARD_BITS;

    localparam [63:0] RESET_WIDE     = {49'd0, THRESHOLD_RESET};
    localparam [63:0] SQUARED_WIDE   = RESET_WIDE * RESET_WIDE;
    localparam [63:0] ROTATION_WIDE  = (RESET_WIDE * CFR_GAIN_INVERSE + (64'd1 << ROUND_SHIFT))
                                       >> (ROUND_SHIFT + 1);
    localparam [29:0] SQUARED_RESET  = SQUARED_WIDE[29:0];
    localparam [CFR_ROTATION_BITS-1:0] ROTATION_RESET = ROTATION_WIDE[CFR_ROTATION_BITS-1:0];

    localparam [15:0] GAIN_INVERSE = CFR_GAIN_INVERSE;

    // A write of 0 is taken as 1
    wire [14:0] limited = value == 15'd0 ? 15'd1 : value;

    // SHIFT-AND-ADD MULTIPLIERS
    // T * T and T * KINV, one bit of T per cycle, each with the product's
    // low bits shifting in above the multiplier bits still to be used.
    reg        running;
    reg        storing;
    reg        target;                      // antenna of the value in formation
    reg [3:0]  step;
    reg [14:0] multiplicand;
    reg [14:0] square_high;
    reg [14:0] square_low;
    reg [15:0] product_high;
    reg [14:0] product_low;

    wire        multiplier_bit = square_low[0];
    wire [15:0] square_sum     = {1'b0, square_high} + (multiplier_bit ? {1'b0, multiplicand} : 16'd0);
    wire [16:0] product_sum    = {1'b0, product_high} + (multiplier_bit ? {1'b0, GAIN_INVERSE} : 17'd0);

    always @(posedge clk or posedge reset)
        if (reset) begin
            running      <= 1'b0;
            storing      <= 1'b0;
            target       <= 1'b0;
            step         <= 4'd0;
            multiplicand <= 15'd0;
            square_high  <= 15'd0;
            square_low   <= 15'd0;
            product_high <= 16'd0;
            product_low  <= 15'd0;
        end else begin
            storing <= running && step == 4'd14;

            if (write != 2'b00) begin
                running      <= 1'b1;
                target       <= write[1];
                step         <= 4'd0;
                multiplicand <= limited;
                square_high  <= 15'd0;
                square_low   <= limited;
                product_high <= 16'd0;
                product_low  <= limited;
            end else if (running) begin
                square_high  <= square_sum[15:1];
                square_low   <= {square_sum[0], square_low[14:1]};
                product_high <= product_sum[16:1];
                product_low  <= {product_sum[0], product_low[14:1]};
                step         <= step + 4'd1;
                if (step == 4'd14)
                    running <= 1'b0;
            end
        end

    // SHADOW TERMS
    // A = (T * KINV + 2^(15 - G)) >> (16 - G), from the product's bits above
    // the rounding position.
    wire [30:0] product = {product_high, product_low};
    wire [CFR_ROTATION_BITS:0] rounded = product[30:ROUND_SHIFT] + 1'b1;

    reg [14:0] threshold_value [0:1];
    reg [29:0] squared_value [0:1];
    reg [CFR_ROTATION_BITS-1:0] rotation_value [0:1];

    always @(posedge clk or posedge reset)
        if (reset) begin
            threshold_value[0] <= THRESHOLD_RESET;
            threshold_value[1] <= THRESHOLD_RESET;
            squared_value[0]   <= SQUARED_RESET;
            squared_value[1]   <= SQUARED_RESET;
            rotation_value[0]  <= ROTATION_RESET;
            rotation_value[1]  <= ROTATION_RESET;
        end else begin
            if (write[0])
                threshold_value[0] <= limited;
            if (write[1])
                threshold_value[1] <= limited;
            if (storing) begin
                squared_value[target]  <= {square_high, square_low};
                rotation_value[target] <= rounded[CFR_ROTATION_BITS:1];
            end
        end

    assign threshold = {threshold_value[1], threshold_value[0]};
    assign squared   = {squared_value[1], squared_value[0]};
    assign rotation  = {rotation_value[1], rotation_value[0]};
    assign busy      = running || storing;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_product_bits = |{product[ROUND_SHIFT-1:0], rounded[0]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
