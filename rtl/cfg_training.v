// Lane training status in cfg: the lane error counts, VOID and CHECKING.
module cfg_training (
    input  wire         clk,
    input  wire         reset,
    input  wire         training,           // LINK_CONTROL.TRAINING
    input  wire         clear,              // TRAINING_CLEAR write
    input  wire         rx_held,            // rx reset of any cause
    input  wire         rx_checking,
    input  wire [44:0]  rx_self_errors,     // Gray counts, lane L in 5L+4..5L, frame lane 8
    input  wire [39:0]  rx_cross_errors,    // Gray counts, data lane L in 5L+4..5L
    output wire [1:0]   status,             // {CHECKING, VOID}
    output wire [271:0] counts              // SELF_ERRORS0-8, then CROSS_ERRORS0-7
);

    // CHECKING
    wire checking;

    cdc_sync checking_sync (
        .clk   (clk),
        .reset (reset),
        .d     (rx_checking),
        .q     (checking)
    );

    // VOID
    // A cycle that sets VOID wins over a clear in the same cycle.
    reg dwell_void;

    always @(posedge clk or posedge reset)
        if (reset)
            dwell_void <= 1'b0;
        else
            dwell_void <= (dwell_void && !clear) || rx_held || (training && !checking);

    assign status = {checking, dwell_void};

    // LANE COUNTS
    wire [84:0] count_gray = {rx_cross_errors, rx_self_errors};

    genvar lane;
    generate
        for (lane = 0; lane < 17; lane = lane + 1) begin : lane_count
            cfg_lane_counter counter (
                .clk        (clk),
                .reset      (reset),
                .count_gray (count_gray[5*lane +: 5]),
                .clear      (clear),
                .count      (counts[16*lane +: 16])
            );
        end
    endgenerate

endmodule
