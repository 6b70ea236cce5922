// Lane training status in cfg: the lane error counts, VOID and CHECKING.
module cfg_training (
    input  wire         clk,
    input  wire [5:0]   reset,              // copies, lanes 3c to 3c+2 on copy c
    input  wire         training,           // LINK_CONTROL.TRAINING
    input  wire [2:0]   clear,              // TRAINING_CLEAR write, lanes 6c to 6c+5 on copy c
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
        .reset (reset[5]),
        .d     (rx_checking),
        .q     (checking)
    );

    // VOID
    // A clear wins over a set in the same cycle, and VOID is set again from
    // the next cycle in which its condition holds.
    reg dwell_void;

    always @(posedge clk or posedge reset[5])
        if (reset[5])
            dwell_void <= 1'b0;
        else
            dwell_void <= !clear[2] && (dwell_void || rx_held || (training && !checking));

    assign status = {checking, dwell_void};

    // LANE COUNTS
    wire [84:0] count_gray = {rx_cross_errors, rx_self_errors};

    genvar lane;
    generate
        for (lane = 0; lane < 17; lane = lane + 1) begin : lane_count
            cfg_lane_counter counter (
                .clk        (clk),
                .reset      (reset[lane / 3]),
                .count_gray (count_gray[5*lane +: 5]),
                .clear      (clear[lane / 6]),
                .count      (counts[16*lane +: 16])
            );
        end
    endgenerate

endmodule
