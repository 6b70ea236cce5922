// Lane training checkers: PRBS-15 self-check of every lane and cross-check of each data lane against the frame lane.
module link_lane_check (
    input  wire        rx_clk,
    input  wire        rx_reset,
    input  wire        rx_board_reset,
    input  wire [35:0] group_bits,        // IDDRX2F outputs, bit 4L+3 first in time
    input  wire [35:0] lane_bits,         // word register after the slip
    input  wire        word_late,         // lane_bits were taken with late set
    input  wire        training,          // registered rx copy
    input  wire        delay_busy,
    output reg         checking,
    output wire [44:0] self_errors,       // Gray coded, frame lane in 44:40
    output wire [39:0] cross_errors       // Gray coded
);

    localparam LANES      = 9;
    localparam DATA_LANES = 8;
    localparam FRAME      = 8;
    localparam COUNTS     = LANES + DATA_LANES;

    // RAW HISTORY
    // history1 and history2 are the same flops as the previous groups of the
    // word alignment, which synthesis merges.
    reg [4*LANES-1:0] history1;
    reg [4*LANES-1:0] history2;
    reg [4*LANES-1:0] history3;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [4*LANES-1:0] history4;           // bit 3 is read on the frame lane only
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            history1 <= {4*LANES{1'b0}};
            history2 <= {4*LANES{1'b0}};
            history3 <= {4*LANES{1'b0}};
            history4 <= {4*LANES{1'b0}};
        end else begin
            history1 <= group_bits;
            history2 <= history1;
            history3 <= history2;
            history4 <= history3;
        end

    // COUNTING ENABLE
    // delay_busy must have been low in the four cycles before a word, so
    // every history bit of a counted word was taken after the last DELAYF move.
    reg [3:0] quiet;

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            quiet    <= 4'd0;
            checking <= 1'b0;
        end else begin
            quiet    <= {quiet[2:0], !delay_busy};
            checking <= training && &quiet;
        end

    // SELF-CHECKS
    reg [LANES-1:0] sequence_error;
    reg [LANES-1:0] zero_run;

    genvar g;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : self_check
            // Bit 18 is the oldest, bit 0 the newest
            wire [18:0] stream = {history4[4*g +: 3], history3[4*g +: 4], history2[4*g +: 4],
                                  history1[4*g +: 4], group_bits[4*g +: 4]};

            always @(posedge rx_clk or posedge rx_reset)
                if (rx_reset) begin
                    sequence_error[g] <= 1'b0;
                    zero_run[g]       <= 1'b0;
                end else begin
                    sequence_error[g] <= stream[3:0] != (stream[17:14] ^ stream[18:15]);
                    zero_run[g]       <= stream[14:0] == 15'd0;
                end
        end
    endgenerate

    // CROSS-CHECKS
    // A data lane's bits at the fixed base (window bits 7 - slip down to
    // 4 - slip) are the word register itself, or with late set the word
    // register one bit older. They stand one cycle behind group_bits, as do
    // the self-check flags and the frame lane's history here.
    reg  [DATA_LANES-1:0] oldest_bit;
    wire [DATA_LANES-1:0] cross_error;
    wire [15:5]           frame = {history4[4*FRAME +: 4], history3[4*FRAME +: 4],
                                   history2[4*FRAME+1 +: 3]};

    integer lane;

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset)
            oldest_bit <= {DATA_LANES{1'b0}};
        else
            for (lane = 0; lane < DATA_LANES; lane = lane + 1)
                oldest_bit[lane] <= lane_bits[4*lane];

    generate
        for (g = 0; g < DATA_LANES; g = g + 1) begin : cross_check
            wire [3:0] data = word_late ? {oldest_bit[g], lane_bits[4*g+1 +: 3]} : lane_bits[4*g +: 4];

            // Lane g is g + 1 bits behind the frame lane
            assign cross_error[g] = data != frame[g+5 +: 4];
        end
    endgenerate

    // COUNTS
    // The counts run on the board reset alone, so an rx reset neither clears
    // them nor makes their Gray copies jump. Each steps at most once a cycle
    // and wraps.
    // The flops start at their values after configuration, so cfg reads
    // counts of zero while the clock has never run.
    /* verilator lint_off PROCASSINIT */
    reg [COUNTS-1:0]   hit   = {COUNTS{1'b0}};
    reg [5*COUNTS-1:0] value = {5*COUNTS{1'b0}};
    reg [5*COUNTS-1:0] gray  = {5*COUNTS{1'b0}};
    /* verilator lint_on PROCASSINIT */

    integer count;

    always @(posedge rx_clk or posedge rx_board_reset)
        if (rx_board_reset) begin
            hit   <= {COUNTS{1'b0}};
            value <= {5*COUNTS{1'b0}};
            gray  <= {5*COUNTS{1'b0}};
        end else begin
            hit <= {cross_error, sequence_error | zero_run} & {COUNTS{checking}};
            for (count = 0; count < COUNTS; count = count + 1) begin
                value[5*count +: 5] <= value[5*count +: 5] + {4'd0, hit[count]};
                gray[5*count +: 5]  <= value[5*count +: 5] ^ (value[5*count +: 5] >> 1);
            end
        end

    assign self_errors  = gray[5*LANES-1:0];
    assign cross_errors = gray[5*COUNTS-1:5*LANES];

endmodule
