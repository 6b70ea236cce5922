// Slot gain, one multiplier shared by the I and Q rails of a slot, with the ramp accumulator on its gain input.
module tx_slot_gain (
    input  wire               clk,
    input  wire               rail,       // 1 takes I, 0 takes Q
    input  wire               zero,       // the sample is not taken
    input  wire signed [15:0] sample_i,
    input  wire signed [15:0] sample_q,

    // RAMP ACCUMULATOR
    input  wire               clear,      // synchronous, anchor or tx reset
    input  wire               add,
    input  wire               select_up,
    input  wire        [21:0] up_op,
    input  wire        [21:0] down_op,

    output reg  signed [17:0] scaled      // five cycles after its rail is taken
);

    reg  signed [15:0] operand;
    wire signed [35:0] product;

    always @(posedge clk)
        if (zero)
            operand <= 16'sd0;
        else
            operand <= rail ? sample_i : sample_q;

    // RAMP ACCUMULATOR
    // A holds (g_eff * f) << (6 - k), so its bits 21:6 are g_ramp. It steps
    // on the edge that takes the I rail of its index into the operand, so
    // that the multiplier's input register takes the new value with both
    // rails.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] accumulator;
    /* verilator lint_on UNUSEDSIGNAL */

    tx_ramp_accumulator ramp (
        .clk         (clk),
        .clear       (clear),
        .add         (add),
        .select_up   (select_up),
        .up_op       (up_op),
        .down_op     (down_op),
        .accumulator (accumulator)
    );

    dsp_multiplier multiplier (
        .clk     (clk),
        .a       ({{2{operand[15]}}, operand}),
        .b       ({2'b00, accumulator[21:6]}),
        .product (product)
    );

    // ROUNDING
    // (x * g + 2^14) >> 15 is the top 18 bits plus bit 14
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] product_bits = product;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        scaled <= product_bits[32:15] + {17'd0, product_bits[14]};

endmodule
