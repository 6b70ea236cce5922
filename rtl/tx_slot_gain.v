// Slot gain with its ramp factor, one multiplier shared by the I and Q rails of a slot.
module tx_slot_gain (
    input  wire               clk,
    input  wire               rail,       // 1 takes I, 0 takes Q
    input  wire               enable,
    input  wire signed [15:0] sample_i,
    input  wire signed [15:0] sample_q,
    input  wire        [15:0] gain,       // g_eff

    // RAMP FACTOR F = f << (6 - k), 64 outside the ramps
    input  wire               switch,     // the slot configuration switches
    input  wire               ramp_start, // of the switching set
    input  wire               step,       // F takes one ramp step
    input  wire        [6:0]  delta,      // the step, or its negation in a ramp-down

    output reg  signed [17:0] scaled      // five cycles after its rail is taken
);

    // RAMP FACTOR
    // F changes on the edge that loads the slot's gain, so both rails of an
    // index see the same factor. g_ramp = (g_eff * F) >> 6 equals
    // (g_eff * f) >> k, and F = 64 gives g_eff exactly. F has no reset,
    // because every restart switch sets it before a slot can be on, and its
    // initial value keeps the product known in simulation.
    /* verilator lint_off PROCASSINIT */
    reg [6:0] factor = 7'd64;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk)
        if (switch)
            factor <= {!ramp_start, 6'd0};      // 0 at a ramped start, else 64
        else if (step)
            factor <= factor + delta;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] ramped;
    /* verilator lint_on UNUSEDSIGNAL */

    dsp_multiplier #(
        .PIPELINE (0)
    ) ramp_multiplier (
        .clk     (clk),
        .a       ({2'b00, gain}),
        .b       ({11'd0, factor}),
        .product (ramped)
    );

    // SAMPLE
    // The operand waits a cycle in the fabric so that it meets g_ramp at the
    // multiplier, which leaves out its pipeline register to keep the
    // product's latency.
    reg  signed [15:0] operand, operand_late;
    wire signed [35:0] product;

    always @(posedge clk) begin
        operand      <= enable ? (rail ? sample_i : sample_q) : 16'sd0;
        operand_late <= operand;
    end

    dsp_multiplier #(
        .PIPELINE (0)
    ) multiplier (
        .clk     (clk),
        .a       ({{2{operand_late[15]}}, operand_late}),
        .b       ({2'b00, ramped[21:6]}),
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
