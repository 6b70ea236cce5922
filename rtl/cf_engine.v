// Channel-filter engine: 17 delay-line banks and 36 products of folded taps, one task per cycle.
module cf_engine (
    input  wire        eng_clk,
    input  wire        eng_reset,
    input  wire        kill,

    // TASK, REGISTERED BY THE SCHEDULER
    input  wire        task_valid,
    input  wire        task_marker,
    input  wire [1:0]  task_column,
    input  wire [31:0] task_payload,   // {I, Q}, or the marker fields
    input  wire [4:0]  task_pointer,   // input sample count modulo 32
    input  wire [4:0]  task_fill,      // past samples since the chain started, up to 17

    // RESULT, TEN CYCLES AFTER THE TASK
    output reg         result_valid,
    output reg         result_marker,
    output reg  [1:0]  result_column,
    output reg  [71:0] result_data,    // {y0 I, y0 Q, y1 I, y1 Q}, or the marker fields
    output wire [1:0]  next_column     // result_column of the next cycle, from flops
);

`include "filter_coefficients.vh"

    localparam TAPS     = 17;
    localparam ACC_BITS = 39;

    function signed [17:0] coefficient;
        input integer k;
        case (k)
            0:  coefficient = CF_COEF_0;
            1:  coefficient = CF_COEF_1;
            2:  coefficient = CF_COEF_2;
            3:  coefficient = CF_COEF_3;
            4:  coefficient = CF_COEF_4;
            5:  coefficient = CF_COEF_5;
            6:  coefficient = CF_COEF_6;
            7:  coefficient = CF_COEF_7;
            8:  coefficient = CF_COEF_8;
            9:  coefficient = CF_COEF_9;
            10: coefficient = CF_COEF_10;
            11: coefficient = CF_COEF_11;
            12: coefficient = CF_COEF_12;
            13: coefficient = CF_COEF_13;
            14: coefficient = CF_COEF_14;
            15: coefficient = CF_COEF_15;
            16: coefficient = CF_COEF_16;
            default: coefficient = CF_COEF_17;
        endcase
    endfunction

    // Round half up and saturate. The value fits when the bits above the
    // result all repeat its sign, a check without a comparator.
    // The bits below the rounding point are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    function [17:0] round_output;
        input signed [ACC_BITS-1:0] acc;
        reg [ACC_BITS-1:0] sum;
        begin
            sum = acc + 39'sd8192;
            if (sum[38:31] == {8{sum[38]}})
                round_output = sum[31:14];
            else
                round_output = sum[38] ? 18'h20000 : 18'h1ffff;
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // CONTROL PIPELINE
    // Stage numbers count cycles after the task register. The marker fields
    // travel in LUT RAM to the rounding stage.
    reg [9:1]      valid;
    wire           marker_9;
    wire [1:0]     column_9;
    wire [12:0]    fields_9;
    reg [31:0]     sample_1;
    reg [31:0]     sample_2;
    reg [4:0]      fill_1;
    reg [TAPS-1:0] live_2;

    integer tap, pair;

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset)
            valid <= 9'd0;
        else if (kill)
            valid <= 9'd0;
        else
            valid <= {valid[8:1], task_valid};

    engine_fixed_delay #(.WIDTH(16), .DELAY(9)) task_fields (
        .clk   (eng_clk),
        .reset (eng_reset),
        .d     ({task_marker, task_column, task_payload[12:0]}),
        .q     ({marker_9, column_9, fields_9})
    );

    always @(posedge eng_clk) begin
        sample_1 <= task_payload;
        sample_2 <= sample_1;
    end

    // Tap k holds x[n-1-k]. Taps older than the chain start read as zero.
    always @(posedge eng_clk) begin
        fill_1 <= task_fill;
        for (tap = 0; tap < TAPS; tap = tap + 1)
            live_2[tap] <= (tap < fill_1);
    end

    // DELAY LINES
    // Bank k keeps x[m] at address m+1+k (modulo 32), so a task reads one
    // address {column, n} in every bank and writes its sample where its own
    // read never looks. The write lands a cycle after the read, so the next
    // task of a column must come two cycles later at the earliest. The
    // scheduler never grants a column in consecutive cycles. The read data
    // leaves the block RAM output register at stage 2, and the fill count
    // zeroes it on the way into the stage 3 adders.
    reg            write_enable;
    reg [31:0]     write_sample;
    wire [31:0]    bank_data [0:TAPS-1];
    wire [31:0]    tap_2 [0:TAPS-1];

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset)
            write_enable <= 1'b0;
        else
            write_enable <= task_valid && !task_marker && !kill;

    always @(posedge eng_clk)
        write_sample <= task_payload;

    // Each bank keeps its own write address. Synthesis merged the equal bits
    // of the 17 addresses into a few flops that drove the whole EBR row.
    genvar k;
    generate
        for (k = 0; k < TAPS; k = k + 1) begin : bank
            (* keep *) reg [6:0] write_address;

            (* keep *)
            always @(posedge eng_clk)
                write_address <= {task_column, task_pointer + 5'd1 + k[4:0]};

            engine_delay_ram #(.WIDTH(32), .ADDRESS_BITS(7)) line (
                .clk           (eng_clk),
                .write_enable  (write_enable),
                .write_address (write_address),
                .write_data    (write_sample),
                .read_address  ({task_column, task_pointer}),
                .read_data     (bank_data[k])
            );

            assign tap_2[k] = live_2[k] ? bank_data[k] : 32'd0;
        end
    endgenerate

    // FOLDED TAPS
    // x[n-i] for i = 0..17, then the symmetric pairs of both phases.
    wire signed [15:0] history_i [0:TAPS];
    wire signed [15:0] history_q [0:TAPS];

    assign history_i[0] = sample_2[31:16];
    assign history_q[0] = sample_2[15:0];

    generate
        for (k = 1; k <= TAPS; k = k + 1) begin : history
            assign history_i[k] = tap_2[k-1][31:16];
            assign history_q[k] = tap_2[k-1][15:0];
        end
    endgenerate

    reg signed [16:0] even_i_3 [0:8];
    reg signed [16:0] even_q_3 [0:8];
    reg signed [16:0] odd_i_3  [0:8];
    reg signed [16:0] odd_q_3  [0:8];

    always @(posedge eng_clk) begin
        for (pair = 0; pair < 9; pair = pair + 1) begin
            even_i_3[pair] <= history_i[pair] + history_i[17-pair];
            even_q_3[pair] <= history_q[pair] + history_q[17-pair];
        end
        for (pair = 0; pair < 8; pair = pair + 1) begin
            odd_i_3[pair] <= history_i[pair] + history_i[16-pair];
            odd_q_3[pair] <= history_q[pair] + history_q[16-pair];
        end
        odd_i_3[8] <= {history_i[8][15], history_i[8]};
        odd_q_3[8] <= {history_q[8][15], history_q[8]};
    end

    // MULTIPLIERS
    // A MULT18X18D holds the operand in its input register (stage 4) and the
    // product in its output register (stage 5), so the routes into and out of
    // the block each have a whole cycle. The pipeline register is left out to
    // keep the latency. The ninth pair waits three cycles in LUT RAM and meets
    // the last adder level at stage 8, so its 35-bit product is not carried
    // down the tree.
    wire signed [16:0] centre_even_i_6;
    wire signed [16:0] centre_even_q_6;
    wire signed [16:0] centre_odd_i_6;
    wire signed [16:0] centre_odd_q_6;

    engine_fixed_delay #(.WIDTH(68), .DELAY(3)) centre_pair (
        .clk   (eng_clk),
        .reset (eng_reset),
        .d     ({even_i_3[8], even_q_3[8], odd_i_3[8], odd_q_3[8]}),
        .q     ({centre_even_i_6, centre_even_q_6, centre_odd_i_6, centre_odd_q_6})
    );

    // Product 4p + r takes pair p on rail r (even I, even Q, odd I, odd Q)
    wire [36*17-1:0] operands;
    wire [36*35-1:0] products;

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : pair_operands
            assign operands[68*m +: 68] = {odd_q_3[m], odd_i_3[m], even_q_3[m], even_i_3[m]};
        end
    endgenerate

    assign operands[68*8 +: 68] = {centre_odd_q_6, centre_odd_i_6, centre_even_q_6, centre_even_i_6};

    generate
        for (m = 0; m < 36; m = m + 1) begin : weight
            localparam signed [17:0] WEIGHT = coefficient(2 * (m / 4) + (m % 4) / 2);
            localparam [17:0] MAGNITUDE = WEIGHT < 0 ? -WEIGHT : WEIGHT;
            wire signed [16:0] operand = operands[17*m +: 17];

            // A power of two or zero needs no multiplier
            if ((MAGNITUDE & (MAGNITUDE - 18'd1)) == 18'd0) begin : shift
                reg signed [34:0] product_4, product_5;
                always @(posedge eng_clk) begin
                    product_4 <= operand * WEIGHT;
                    product_5 <= product_4;
                end
                assign products[35*m +: 35] = product_5;
            end else begin : multiply
                /* verilator lint_off UNUSEDSIGNAL */
                // A 17 by 18 bit product fits 35 bits
                wire [35:0] product_5;
                /* verilator lint_on UNUSEDSIGNAL */
                dsp_multiplier #(.PIPELINE(0)) multiplier (
                    .clk     (eng_clk),
                    .a       ({operand[16], operand}),
                    .b       (WEIGHT),
                    .product (product_5)
                );
                assign products[35*m +: 35] = product_5[34:0];
            end
        end
    endgenerate

    // ADDER TREES
    // Rail r sums products r, r + 4, ..., r + 28, and r + 32 joins late.
    wire [4*ACC_BITS-1:0] sums;

    generate
        for (m = 0; m < 4; m = m + 1) begin : tree
            engine_sum9 sum9 (
                .clk       (eng_clk),
                .term0     (products[35*(m+0)  +: 35]),
                .term1     (products[35*(m+4)  +: 35]),
                .term2     (products[35*(m+8)  +: 35]),
                .term3     (products[35*(m+12) +: 35]),
                .term4     (products[35*(m+16) +: 35]),
                .term5     (products[35*(m+20) +: 35]),
                .term6     (products[35*(m+24) +: 35]),
                .term7     (products[35*(m+28) +: 35]),
                .late_term (products[35*(m+32) +: 35]),
                .sum       (sums[ACC_BITS*m +: ACC_BITS])
            );
        end
    endgenerate

    // ROUNDING
    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset)
            result_valid <= 1'b0;
        else
            result_valid <= valid[9] && !kill;

    assign next_column = column_9;

    always @(posedge eng_clk) begin
        result_marker <= marker_9;
        result_column <= column_9;
        if (marker_9)
            result_data <= {59'd0, fields_9};
        else
            result_data <= {round_output(sums[0 +: ACC_BITS]), round_output(sums[ACC_BITS +: ACC_BITS]),
                            round_output(sums[2*ACC_BITS +: ACC_BITS]), round_output(sums[3*ACC_BITS +: ACC_BITS])};
    end

endmodule
