// Peak-cancellation crest factor reduction of one antenna's link path, with a fixed delay whether enabled or not.
module tx_cfr #(
    parameter GENERATORS        = 5,      // N
    parameter LENGTH            = 256,    // L, at most 256 so that two pages fit one DP16KD
    parameter WINDOW            = 3,      // W
    parameter STAGES            = 12,     // NC
    parameter GUARD             = 3,      // G
    parameter ERROR_FRACTION    = 0,      // EF
    parameter TAIL              = 24,
    parameter THREE_MULTIPLIERS = 1,      // 1 for three MULT18X18D per generator, 0 for four
    parameter INDEX_BITS        = 3       // generator number in the probe
) (
    input  wire                   tx_clk,
    input  wire                   tx_reset,

    // STREAM
    input  wire [15:0]            x_i,
    input  wire [15:0]            x_q,
    output wire [15:0]            y_i,               // y[n] in the cycle DELAY after x[n]
    output wire [15:0]            y_q,

    // SETTINGS, taken for the sample that enters with the take
    input  wire                   take,
    input  wire                   enable,
    input  wire [29:0]            threshold_squared,  // T^2
    input  wire [14+GUARD:0]      rotation_start,     // A
    input  wire                   page,
    input  wire                   anchor,             // in the cycle before sample a

    // STATUS
    output reg  [1:0]             page_busy,          // per page, tx domain
    output reg                    peak_cancelled,     // pulse per allocated peak
    output reg                    peak_dropped,       // pulse per peak that found no generator

    // ALLOCATION PROBE, one cycle after the offer
    output reg                    allocation_valid,
    output reg  [INDEX_BITS-1:0]  allocation_generator,
    output reg  [16+ERROR_FRACTION:0] allocation_error_i,
    output reg  [16+ERROR_FRACTION:0] allocation_error_q,
    output reg                    allocation_page,

    // PULSE WRITE PORT, one write to every generator
    input  wire                   cfg_clk,
    input  wire                   cfg_reset,
    input  wire                   pulse_write,
    input  wire [8:0]             pulse_address,      // {page, k}
    input  wire [31:0]            pulse_data          // {c_i, c_q}
);

    `include "tx_cfr_timing.vh"

    localparam ERROR_WIDTH   = 17 + ERROR_FRACTION;
    localparam OFFER         = cfr_offer_latency(WINDOW, STAGES);  // lambda
    localparam LEVELS        = cfr_sum_levels(GENERATORS);
    localparam DELAY         = cfr_delay(GENERATORS, LENGTH, WINDOW, STAGES);  // D_cfr
    localparam PRODUCT_WIDTH = ERROR_WIDTH + 17;
    localparam SUM_WIDTH     = PRODUCT_WIDTH + LEVELS;
    localparam SHIFT         = 14 + ERROR_FRACTION;
    localparam CORRECTION    = SUM_WIDTH - SHIFT;                    // width of s
    localparam PEAK_STAGE    = WINDOW + 7;
    localparam ERROR_STAGE   = STAGES + 4;

    // INPUT REGISTER AND SETTINGS IN FORCE
    // Stage 1 holds the sample of the previous cycle and its settings. The
    // delay line and the detector take kept copies of the sample, placed
    // beside each, and the CORDIC registers its own.
    reg [15:0]         sample_i, sample_q, detector_i, detector_q;
    reg                enable_force, page_force;
    reg [29:0]         squared_force;
    reg [14+GUARD:0]   rotation_force;

    (* keep *) always @(posedge tx_clk) {sample_i, sample_q}     <= {x_i, x_q};
    (* keep *) always @(posedge tx_clk) {detector_i, detector_q} <= {x_i, x_q};

    // The set of the inputs is the committed set while the reset is held. It
    // is taken until three cycles after the release, because the committed
    // word can land just before the release and reaches the inputs two
    // cycles later.
    reg [2:0] restart_steps;
    wire      restarting = restart_steps[2];

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            restart_steps <= 3'b111;
        else
            restart_steps <= {restart_steps[1:0], 1'b0};

    always @(posedge tx_clk)
        if (take || restarting) begin
            enable_force   <= enable;
            page_force     <= page;
            squared_force  <= threshold_squared;
            rotation_force <= rotation_start;
        end

    // DETECTION AND ERROR
    wire                          peak;
    wire signed [ERROR_WIDTH-1:0] error_i, error_q;

    tx_cfr_detector #(.WINDOW(WINDOW)) detector (
        .clk               (tx_clk),
        .sample_i          (detector_i),
        .sample_q          (detector_q),
        .enable            (enable_force),
        .threshold_squared (squared_force),
        .peak              (peak)
    );

    tx_cfr_cordic #(
        .STAGES         (STAGES),
        .GUARD          (GUARD),
        .ERROR_FRACTION (ERROR_FRACTION)
    ) cordic (
        .clk            (tx_clk),
        .x_i            (x_i),
        .x_q            (x_q),
        .rotation_start (rotation_force),
        .error_i        (error_i),
        .error_q        (error_q)
    );

    // ALIGNMENT TO THE OFFER
    // The later of the peak and the error waits for the other. The page
    // travels with every sample to the offer, and a page is in force while
    // a sample on its way there holds it, enabled or not.
    reg  [OFFER:2]                page_delay;
    wire [OFFER:1]                page_stage = {page_delay, page_force};
    wire                          offer_peak;
    wire [GENERATORS-1:0]         offer_peak_copy;     // one per generator's grant
    wire [2*ERROR_WIDTH-1:0]      offer_error;

    generate
        if (OFFER > PEAK_STAGE) begin : peak_wait
            reg [OFFER:PEAK_STAGE+1] peak_delay;
            integer s;
            always @(posedge tx_clk) begin
                peak_delay[PEAK_STAGE+1] <= peak;
                for (s = PEAK_STAGE + 2; s <= OFFER; s = s + 1)
                    peak_delay[s] <= peak_delay[s-1];
            end
            assign offer_peak = peak_delay[OFFER];

            // The generators sit in their own multiplier row, away from the
            // detector, so each grant takes a copy of the offer's peak
            // stage of its own
            wire [OFFER:PEAK_STAGE] peak_stage = {peak_delay, peak};
            (* keep *) reg [GENERATORS-1:0] peak_copy;

            (* keep *)
            always @(posedge tx_clk)
                peak_copy <= {GENERATORS{peak_stage[OFFER-1]}};

            assign offer_peak_copy = peak_copy;
        end else begin : peak_now
            assign offer_peak      = peak;
            assign offer_peak_copy = {GENERATORS{peak}};
        end

        if (OFFER > ERROR_STAGE) begin : error_wait
            reg [2*ERROR_WIDTH-1:0] error_delay [ERROR_STAGE+1:OFFER];
            integer s;
            always @(posedge tx_clk) begin
                error_delay[ERROR_STAGE+1] <= {error_i, error_q};
                for (s = ERROR_STAGE + 2; s <= OFFER; s = s + 1)
                    error_delay[s] <= error_delay[s-1];
            end
            assign offer_error = error_delay[OFFER];
        end else begin : error_now
            assign offer_error = {error_i, error_q};
        end
    endgenerate

    always @(posedge tx_clk)
        if (restarting)
            page_delay <= {(OFFER-1){page}};
        else
            page_delay <= page_stage[OFFER-1:1];

    wire signed [ERROR_WIDTH-1:0] offer_i = offer_error[2*ERROR_WIDTH-1:ERROR_WIDTH];
    wire signed [ERROR_WIDTH-1:0] offer_q = offer_error[ERROR_WIDTH-1:0];
    wire                          offer_page = page_stage[OFFER];

    // ANCHOR
    // age is the cycle count from sample a, 1 in the cycle in which a
    // enters. A tx reset acts as an anchor in the cycle before its release.
    // Peaks before a + TAIL are not offered, and the output is zero in the
    // DELAY + TAIL cycles from the anchor.
    //
    // anchor is tx's decision, which crosses the output path, so it reaches
    // flops here: anchored and output_anchored, each high in the cycle after
    // the decision, like the anchor copies of tx_control, a copy in each
    // generator, and allow, which gates every grant and so stays a register
    // of its own. age, hold, the output and each generator's play flag take
    // the decision's effect through logic behind the copies, equal in every
    // cycle to registers loaded from the decision itself. The copies carry
    // keep, because yosys would merge equal flops into one.
    localparam AGE_LIMIT = DELAY + TAIL;
    localparam AGE_BITS  = $clog2(AGE_LIMIT + 1);
    localparam integer OFFER_AGE = TAIL + OFFER;              // allow follows
    localparam integer HOLD_AGE  = DELAY + TAIL - 2;          // hold follows

    (* keep *) reg     anchored, output_anchored;
    reg [AGE_BITS-1:0] age_count;
    reg                allow, hold_age;

    (* keep *)
    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            anchored        <= 1'b0;
            output_anchored <= 1'b0;
        end else begin
            anchored        <= anchor;
            output_anchored <= anchor;
        end

    wire [AGE_BITS-1:0] age   = anchored ? {{(AGE_BITS-1){1'b0}}, 1'b1} : age_count;
    wire                hold  = anchored || hold_age;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            age_count <= {{(AGE_BITS-1){1'b0}}, 1'b1};
            allow     <= 1'b0;
            hold_age  <= 1'b1;
        end else begin
            if (age != AGE_LIMIT[AGE_BITS-1:0])
                age_count <= age + 1'b1;
            else
                age_count <= age;
            allow     <= !anchor && age >= OFFER_AGE[AGE_BITS-1:0];
            hold_age  <= age <= HOLD_AGE[AGE_BITS-1:0];
        end

    // ALLOCATION
    // The lowest-numbered free generator takes the peak
    wire                  offered = offer_peak && allow;
    wire [GENERATORS-1:0] free;
    wire [GENERATORS-1:0] grant;
    wire [GENERATORS:0]   taken;            // a lower generator is free
    wire [2*GENERATORS-1:0] reading;

    assign taken[0] = 1'b0;

    genvar g;
    generate
        for (g = 0; g < GENERATORS; g = g + 1) begin : choice
            assign grant[g]   = offer_peak_copy[g] && allow && free[g] && !taken[g];
            assign taken[g+1] = taken[g] || free[g];
        end
    endgenerate

    // The three-multiplier form takes e_i + e_q as an 18-bit operand. At
    // EF = 1 the sum needs the nineteenth bit only beyond |e| of
    // 2^16 sqrt(2), which |x| - T never reaches, so the top bit is dropped
    // and the simulation checks it.
    wire signed [ERROR_WIDTH:0] offer_sum = {offer_i[ERROR_WIDTH-1], offer_i} + {offer_q[ERROR_WIDTH-1], offer_q};
    wire signed [17:0]          error_sum = offer_sum[17:0];

    // GENERATORS
    wire [PRODUCT_WIDTH*GENERATORS-1:0] product_i, product_q;
    wire                     write = pulse_write && !cfg_reset;

    generate
        for (g = 0; g < GENERATORS; g = g + 1) begin : generator
            tx_cfr_generator #(
                .LENGTH            (LENGTH),
                .ERROR_WIDTH       (ERROR_WIDTH),
                .THREE_MULTIPLIERS (THREE_MULTIPLIERS)
            ) unit (
                .tx_clk        (tx_clk),
                .tx_reset      (tx_reset),
                .clear         (anchor),
                .grant         (grant[g]),
                .page          (offer_page),
                .error_i       (offer_i),
                .error_q       (offer_q),
                .error_sum     (error_sum),
                .free          (free[g]),
                .reading       (reading[2*g +: 2]),
                .product_i     (product_i[PRODUCT_WIDTH*g +: PRODUCT_WIDTH]),
                .product_q     (product_q[PRODUCT_WIDTH*g +: PRODUCT_WIDTH]),
                .cfg_clk       (cfg_clk),
                .pulse_write   (write),
                .pulse_address (pulse_address),
                .pulse_data    (pulse_data)
            );
        end
    endgenerate

    // EVENTS, PROBE AND PAGE USE
    integer n;
    reg [INDEX_BITS-1:0] granted;
    reg [1:0]            generator_pages;

    always @(*) begin
        granted         = {INDEX_BITS{1'b0}};
        generator_pages = 2'b00;
        for (n = GENERATORS - 1; n >= 0; n = n - 1) begin
            if (grant[n])
                granted = n[INDEX_BITS-1:0];
            generator_pages = generator_pages | reading[2*n +: 2];
        end
    end

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            peak_cancelled   <= 1'b0;
            peak_dropped     <= 1'b0;
            allocation_valid <= 1'b0;
            page_busy        <= 2'b00;
        end else begin
            peak_cancelled   <= offered && taken[GENERATORS];
            peak_dropped     <= offered && !taken[GENERATORS];
            allocation_valid <= offered && taken[GENERATORS];
            page_busy        <= generator_pages
                              | (restarting ? {page, !page} : {|page_stage, |(~page_stage)});
        end

    always @(posedge tx_clk) begin
        allocation_generator <= granted;
        allocation_error_i   <= offer_i;
        allocation_error_q   <= offer_q;
        allocation_page      <= offer_page;
    end

    // GENERATOR SUM
    // A registered adder tree with the rounding half as one more operand,
    // LEVELS cycles
    localparam SLOTS = 1 << LEVELS;
    localparam [SUM_WIDTH-1:0] HALF = 1 << (SHIFT - 1);

    wire [2*SLOTS*SUM_WIDTH-1:0] operand_i, operand_q;   // entry k at k * SUM_WIDTH
    reg  [SUM_WIDTH-1:0]         node_i [1:SLOTS-1];
    reg  [SUM_WIDTH-1:0]         node_q [1:SLOTS-1];

    generate
        for (g = 1; g < 2 * SLOTS; g = g + 1) begin : tree
            localparam LEAF = g - SLOTS;
            if (g < SLOTS) begin : node
                assign operand_i[SUM_WIDTH*g +: SUM_WIDTH] = node_i[g];
                assign operand_q[SUM_WIDTH*g +: SUM_WIDTH] = node_q[g];
            end else if (LEAF < GENERATORS) begin : product
                wire [PRODUCT_WIDTH-1:0] part_i = product_i[PRODUCT_WIDTH*LEAF +: PRODUCT_WIDTH];
                wire [PRODUCT_WIDTH-1:0] part_q = product_q[PRODUCT_WIDTH*LEAF +: PRODUCT_WIDTH];
                assign operand_i[SUM_WIDTH*g +: SUM_WIDTH] = {{LEVELS{part_i[PRODUCT_WIDTH-1]}}, part_i};
                assign operand_q[SUM_WIDTH*g +: SUM_WIDTH] = {{LEVELS{part_q[PRODUCT_WIDTH-1]}}, part_q};
            end else if (LEAF == GENERATORS) begin : rounding
                assign operand_i[SUM_WIDTH*g +: SUM_WIDTH] = HALF;
                assign operand_q[SUM_WIDTH*g +: SUM_WIDTH] = HALF;
            end else begin : empty
                assign operand_i[SUM_WIDTH*g +: SUM_WIDTH] = {SUM_WIDTH{1'b0}};
                assign operand_q[SUM_WIDTH*g +: SUM_WIDTH] = {SUM_WIDTH{1'b0}};
            end
        end
    endgenerate

    assign operand_i[SUM_WIDTH-1:0] = {SUM_WIDTH{1'b0}};
    assign operand_q[SUM_WIDTH-1:0] = {SUM_WIDTH{1'b0}};

    integer k;

    always @(posedge tx_clk)
        for (k = 1; k < SLOTS; k = k + 1) begin
            node_i[k] <= operand_i[SUM_WIDTH*2*k +: SUM_WIDTH] + operand_i[SUM_WIDTH*(2*k+1) +: SUM_WIDTH];
            node_q[k] <= operand_q[SUM_WIDTH*2*k +: SUM_WIDTH] + operand_q[SUM_WIDTH*(2*k+1) +: SUM_WIDTH];
        end

    // DELAY LINE
    // x[n] is written from stage 1 and read so that it meets s[n] in cycle
    // n + DELAY - 2. The read address trails the write address by DELAY - 5.
    localparam integer LAG = DELAY - 6;

    reg  [8:0]  write_address, read_address;
    wire [35:0] line;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            write_address <= 9'd0;
            read_address  <= 9'd0;
        end else begin
            write_address <= write_address + 9'd1;
            read_address  <= write_address - LAG[8:0];
        end

    block_ram_wide #(.OUTPUT_REGISTER(1)) delay_line (
        .write_clk     (tx_clk),
        .write_enable  (1'b1),
        .write_address (write_address),
        .write_data    ({4'd0, sample_i, sample_q}),
        .read_clk      (tx_clk),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     (line)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] unused_line_bits = line[35:32];
    /* verilator lint_on UNUSEDSIGNAL */

    // SUBTRACTION WITH SATURATION
    // s = (sum + 2^(SHIFT-1)) >> SHIFT, so the correction is the top bits
    // of the rounded sum
    wire signed [CORRECTION-1:0] correction_i = node_i[1][SUM_WIDTH-1:SHIFT];
    wire signed [CORRECTION-1:0] correction_q = node_q[1][SUM_WIDTH-1:SHIFT];
    wire signed [15:0]           delayed_i    = line[31:16];
    wire signed [15:0]           delayed_q    = line[15:0];

    reg signed [CORRECTION:0] difference_i, difference_q;

    always @(posedge tx_clk) begin
        difference_i <= {{(CORRECTION-15){delayed_i[15]}}, delayed_i} - {correction_i[CORRECTION-1], correction_i};
        difference_q <= {{(CORRECTION-15){delayed_q[15]}}, delayed_q} - {correction_q[CORRECTION-1], correction_q};
    end

    function [15:0] saturated;
        input signed [CORRECTION:0] value;
        saturated = value > 32767 ? 16'h7FFF : value < -32768 ? 16'h8000 : value[15:0];
    endfunction

    // The output is zero in the cycle after an anchor decision through
    // output_anchored, and from then on through hold
    reg [15:0] output_i, output_q;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            output_i <= 16'd0;
            output_q <= 16'd0;
        end else if (hold) begin
            output_i <= 16'd0;
            output_q <= 16'd0;
        end else begin
            output_i <= saturated(difference_i);
            output_q <= saturated(difference_q);
        end

    assign y_i = output_anchored ? 16'd0 : output_i;
    assign y_q = output_anchored ? 16'd0 : output_q;

    // PARAMETER LIMITS
    // Elaboration stops on a setting that the datapath does not hold
    generate
        if (LENGTH < 3 || LENGTH > 256 || LENGTH % 2 != 0 || WINDOW < 2 || TAIL < WINDOW || GUARD <= ERROR_FRACTION
            || ERROR_WIDTH > 18 || DELAY - 5 > 511 || GENERATORS > (1 << INDEX_BITS)
            || (!THREE_MULTIPLIERS && GENERATORS > 4) || (THREE_MULTIPLIERS && GENERATORS > 5)) begin : limits
            tx_cfr_parameters_out_of_range limit ();
        end
    endgenerate

`ifndef SYNTHESIS
    // Simulation assertion of the 18-bit error sum
    always @(posedge tx_clk)
        if (THREE_MULTIPLIERS && offered === 1'b1 && offer_sum[ERROR_WIDTH] !== offer_sum[17])
            $fatal(1, "tx_cfr: e_i + e_q = %0d does not fit 18 bits", offer_sum);
`endif

endmodule
