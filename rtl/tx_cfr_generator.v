// Cancellation pulse generator of the CFR unit: its own two-page pulse RAM, the play counter and the complex product with the peak's error.
module tx_cfr_generator #(
    parameter LENGTH            = 256,    // pulse words played per peak, at most 256
    parameter ERROR_WIDTH       = 17,
    parameter THREE_MULTIPLIERS = 1,      // 0 for four MULT18X18D
    parameter PRODUCT_WIDTH     = ERROR_WIDTH + 17
) (
    input  wire                            tx_clk,
    input  wire                            tx_reset,
    input  wire                            clear,          // anchor decision, every generator is freed

    // ALLOCATION
    input  wire                            grant,
    input  wire                            page,
    input  wire signed [ERROR_WIDTH-1:0]   error_i,
    input  wire signed [ERROR_WIDTH-1:0]   error_q,
    input  wire signed [17:0]              error_sum,      // e_i + e_q, three-multiplier form only
    output wire                            free,
    output wire [1:0]                      reading,        // a page is addressed, per page

    // PRODUCT e * c[k], 7 cycles after word k is addressed
    output reg  signed [PRODUCT_WIDTH-1:0] product_i,
    output reg  signed [PRODUCT_WIDTH-1:0] product_q,

    // PULSE WRITE PORT
    input  wire                            cfg_clk,
    input  wire                            pulse_write,
    input  wire [8:0]                      pulse_address,  // {page, k}
    input  wire [31:0]                     pulse_data      // {c_i, c_q}
);

    localparam integer LAST = LENGTH - 1;

    // PLAY COUNTER
    // The generator is free again in the cycle that addresses its last word,
    // so a peak L samples after the one before takes it without a gap. The
    // clear reaches only the flop cleared, and playing is low in the cycle
    // after it, as a play flag cleared by it would be. free leaves the clear
    // out, because the unit makes no grant in that cycle. free is a register
    // loaded with !play || last of the next cycle, because the unit's grant
    // chain reads the free flags of all generators.
    (* keep *) reg cleared;
    reg       play, last, page_held, free_flag;
    reg [7:0] step;
    reg [3:1] first;                  // the peak's first word is addressed at 1
    reg [2:1] valid;                  // playing, delayed
    wire      playing = play && !cleared;

    (* keep *)
    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            cleared <= 1'b0;
        else
            cleared <= clear;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            play      <= 1'b0;
            last      <= 1'b0;
            free_flag <= 1'b1;
            page_held <= 1'b0;
            step      <= 8'd0;
            first     <= 3'b000;
            valid     <= 2'b00;
        end else begin
            if (grant)
                play <= 1'b1;
            else if (last)
                play <= 1'b0;
            else
                play <= playing;
            if (grant)
                page_held <= page;
            step  <= grant ? 8'd0 : step + 8'd1;
            last  <= !grant && step == LAST[7:0] - 8'd1;
            free_flag <= !grant && (last || !playing || step == LAST[7:0] - 8'd1);
            first <= {first[2:1], grant};
            valid <= {valid[1], playing};
        end

    assign free    = free_flag;
    assign reading = {playing && page_held, playing && !page_held};

    // PEAK ERROR
    // The error is held from the grant and passed to the multipliers with
    // the peak's first word, so a peak that follows without a gap does not
    // change it under the last words of the one before
    reg signed [ERROR_WIDTH-1:0] pending_i, pending_q, active_i, active_q;
    reg signed [17:0]            pending_sum, active_sum;

    always @(posedge tx_clk)
        if (grant) begin
            pending_i   <= error_i;
            pending_q   <= error_q;
            pending_sum <= error_sum;
        end

    always @(posedge tx_clk)
        if (!valid[2]) begin
            active_i   <= {ERROR_WIDTH{1'b0}};
            active_q   <= {ERROR_WIDTH{1'b0}};
            active_sum <= 18'd0;
        end else if (first[3]) begin
            active_i   <= pending_i;
            active_q   <= pending_q;
            active_sum <= pending_sum;
        end

    // PULSE RAM
    // Page p holds c[k] at {p, k}, written on cfg and read on tx
    wire [35:0] word;

    block_ram_wide #(.OUTPUT_REGISTER(1)) pulse (
        .write_clk     (cfg_clk),
        .write_enable  (pulse_write),
        .write_address (pulse_address),
        .write_data    ({4'd0, pulse_data}),
        .read_clk      (tx_clk),
        .read_enable   (1'b1),
        .read_address  ({page_held, step}),
        .read_data     (word)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] unused_word_bits = word[35:32];
    /* verilator lint_on UNUSEDSIGNAL */

    wire signed [15:0] pulse_i = word[31:16];
    wire signed [15:0] pulse_q = word[15:0];

    // COMPLEX PRODUCT
    // Operands in the cycle after the word, products 3 cycles later
    wire signed [17:0] a_i = {{(18-ERROR_WIDTH){active_i[ERROR_WIDTH-1]}}, active_i};
    wire signed [17:0] a_q = {{(18-ERROR_WIDTH){active_q[ERROR_WIDTH-1]}}, active_q};

    generate
        if (THREE_MULTIPLIERS) begin : three
            // k0 = c_i (e_i + e_q), k1 = e_i (c_q - c_i), k2 = e_q (c_i + c_q),
            // real = k0 - k2, imaginary = k0 + k1
            reg signed [16:0] pulse_real, pulse_difference, pulse_sum;

            always @(posedge tx_clk) begin
                pulse_real       <= {pulse_i[15], pulse_i};
                pulse_difference <= pulse_q - pulse_i;
                pulse_sum        <= pulse_i + pulse_q;
            end

            /* verilator lint_off UNUSEDSIGNAL */
            // The top bit of each product is a sign copy
            wire signed [35:0] k0, k1, k2;
            /* verilator lint_on UNUSEDSIGNAL */

            dsp_multiplier multiply_0 (
                .clk     (tx_clk),
                .a       ({pulse_real[16], pulse_real}),
                .b       (active_sum),
                .product (k0)
            );

            dsp_multiplier multiply_1 (
                .clk     (tx_clk),
                .a       (a_i),
                .b       ({pulse_difference[16], pulse_difference}),
                .product (k1)
            );

            dsp_multiplier multiply_2 (
                .clk     (tx_clk),
                .a       (a_q),
                .b       ({pulse_sum[16], pulse_sum}),
                .product (k2)
            );

            always @(posedge tx_clk) begin
                product_i <= k0[PRODUCT_WIDTH-1:0] - k2[PRODUCT_WIDTH-1:0];
                product_q <= k0[PRODUCT_WIDTH-1:0] + k1[PRODUCT_WIDTH-1:0];
            end
        end else begin : four
            reg signed [15:0] pulse_real, pulse_imaginary;

            always @(posedge tx_clk) begin
                pulse_real      <= pulse_i;
                pulse_imaginary <= pulse_q;
            end

            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [35:0] k0, k1, k2, k3;
            /* verilator lint_on UNUSEDSIGNAL */

            dsp_multiplier multiply_0 (
                .clk     (tx_clk),
                .a       (a_i),
                .b       ({{2{pulse_real[15]}}, pulse_real}),
                .product (k0)
            );

            dsp_multiplier multiply_1 (
                .clk     (tx_clk),
                .a       (a_q),
                .b       ({{2{pulse_imaginary[15]}}, pulse_imaginary}),
                .product (k1)
            );

            dsp_multiplier multiply_2 (
                .clk     (tx_clk),
                .a       (a_i),
                .b       ({{2{pulse_imaginary[15]}}, pulse_imaginary}),
                .product (k2)
            );

            dsp_multiplier multiply_3 (
                .clk     (tx_clk),
                .a       (a_q),
                .b       ({{2{pulse_real[15]}}, pulse_real}),
                .product (k3)
            );

            always @(posedge tx_clk) begin
                product_i <= k0[PRODUCT_WIDTH-1:0] - k1[PRODUCT_WIDTH-1:0];
                product_q <= k2[PRODUCT_WIDTH-1:0] + k3[PRODUCT_WIDTH-1:0];
            end

            /* verilator lint_off UNUSEDSIGNAL */
            wire [17:0] unused_sum = active_sum;
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

endmodule
