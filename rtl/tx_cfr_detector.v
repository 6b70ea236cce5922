// Peak detection of the CFR input: |x|^2, the threshold compare and the local-maximum window.
module tx_cfr_detector #(
    parameter WINDOW = 4                  // samples either side of a peak
) (
    input  wire        clk,
    input  wire [15:0] sample_i,          // stage 1
    input  wire [15:0] sample_q,
    input  wire        enable,            // settings in force for the stage-1 sample
    input  wire [29:0] threshold_squared,
    output reg         peak               // stage WINDOW + 7
);

    // SQUARES
    // One MULT18X18D each, the product in stage 4
    wire [35:0] square_i, square_q;

    dsp_multiplier square_i_multiply (
        .clk     (clk),
        .a       ({{2{sample_i[15]}}, sample_i}),
        .b       ({{2{sample_i[15]}}, sample_i}),
        .product (square_i)
    );

    dsp_multiplier square_q_multiply (
        .clk     (clk),
        .a       ({{2{sample_q[15]}}, sample_q}),
        .b       ({{2{sample_q[15]}}, sample_q}),
        .product (square_q)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    // A square is at most 2^30
    wire [9:0] unused_square_bits = {square_i[35:31], square_q[35:31]};
    /* verilator lint_on UNUSEDSIGNAL */

    // SETTINGS TO STAGE 6
    reg [6:2]  enable_delay;
    reg [29:0] squared_delay [2:6];
    integer s, h, j, k;

    always @(posedge clk) begin
        enable_delay     <= {enable_delay[5:2], enable};
        squared_delay[2] <= threshold_squared;
        for (s = 3; s <= 6; s = s + 1)
            squared_delay[s] <= squared_delay[s-1];
    end

    // POWER
    // p = i^2 + q^2 reaches 2^31 at i = q = -32768, so it takes 32 bits
    reg [31:0] power;
    reg [31:0] history [1:WINDOW];        // p of the WINDOW samples before

    always @(posedge clk) begin
        power      <= {1'b0, square_i[30:0]} + {1'b0, square_q[30:0]};
        history[1] <= power;
        for (h = 2; h <= WINDOW; h = h + 1)
            history[h] <= history[h-1];
    end

    // COMPARES
    // Bit j - 1 of an entry is p[m] > p[m-j]. Its complement is p[m-j] >=
    // p[m], the later half of the window of sample m - j, so WINDOW
    // comparators serve both halves. Entry e is stage 6 + e.
    // The threshold compare takes p from a copy of its own in stage 6 and
    // its entry e is stage 7 + e, so that the squarers' sum need not reach
    // the settings pipeline across the unit in one cycle.
    reg [WINDOW-1:0]            compared;
    reg [WINDOW*(WINDOW+1)-1:0] greater;
    reg [WINDOW-1:0]            candidate;
    (* keep *) reg [31:0]       threshold_power;

    always @(*)
        for (j = 1; j <= WINDOW; j = j + 1)
            compared[j-1] = power > history[j];

    always @(posedge clk) begin
        greater         <= {greater[WINDOW*WINDOW-1:0], compared};
        threshold_power <= power;
        candidate       <= {candidate[WINDOW-2:0], enable_delay[6] && threshold_power > {2'b00, squared_delay[6]}};
    end

    // WINDOW
    // Sample n sits at entry WINDOW when sample n + j sits at WINDOW - j
    reg [WINDOW:1] later;

    always @(*)
        for (k = 1; k <= WINDOW; k = k + 1)
            later[k] = !greater[WINDOW*(WINDOW-k) + k - 1];

    always @(posedge clk)
        peak <= candidate[WINDOW-1] && &greater[WINDOW*WINDOW +: WINDOW] && &later;

endmodule
