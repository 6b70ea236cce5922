// Host-side 16-bit copy of a 5-bit Gray-coded lane error count, saturating and cleared by the host.
module cfg_lane_counter (
    input  wire        clk,
    input  wire        reset,
    input  wire [4:0]  count_gray,      // rx, wraps, one step per rx cycle at most
    input  wire        clear,
    output reg  [15:0] count
);

    wire [4:0] gray_synced;

    cdc_sync #(
        .WIDTH (5)
    ) count_sync (
        .clk   (clk),
        .reset (reset),
        .d     (count_gray),
        .q     (gray_synced)
    );

    // GRAY TO BINARY
    reg [4:0] binary;
    integer   bit_index;

    always @(*)
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1)
            binary[bit_index] = ^(gray_synced >> bit_index);

    // STEPS SINCE THE LAST SAMPLE
    // A count steps at most five times in a cfg cycle, so the 5-bit
    // difference of two samples never wraps. An rx reset leaves the rx count
    // alone, so the copy needs no freeze.
    reg  [4:0]  binary_previous;
    wire [4:0]  delta = binary - binary_previous;
    wire [16:0] sum   = {1'b0, count} + {12'd0, delta};

    // Steps that arrive in the cycle of a clear are kept.
    always @(posedge clk or posedge reset)
        if (reset) begin
            binary_previous <= 5'd0;
            count           <= 16'd0;
        end else begin
            binary_previous <= binary;
            if (clear)
                count <= {11'd0, delta};
            else
                count <= sum[16] ? 16'hFFFF : sum[15:0];
        end

endmodule
