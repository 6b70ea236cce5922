// One-bit word alignment step of the link lanes and the whole-bit slip of each data lane.
module link_bit_align #(
    parameter LANES = 9                       // data lanes and the frame lane, which is the last
) (
    input  wire                   rx_clk,
    input  wire                   rx_reset,
    input  wire [4*LANES-1:0]     group_bits,     // IDDRX2F outputs, bit 4L+3 first in time
    input  wire [3*LANES-4:0]     lane_slip,      // per data lane, -4 to +3 bits, positive takes later bits
    input  wire                   align_word,     // one-bit step request
    output reg  [4*LANES-1:0]     lane_bits,
    output reg                    word_late,      // lane_bits were taken with late set
    output reg                    divider_align   // to ALIGNWD of the rx CLKDIVF
);

    localparam DATA_LANES = LANES - 1;
    localparam FRAME      = DATA_LANES;

    // Each request moves the word boundary one bit later. Odd steps take the
    // word one bit later from the last two groups. Every second step instead
    // slips the rx clock divider by one edge-clock cycle, which is two bits, and
    // returns to the even window, so four requests visit every bit offset
    // whichever way the divider slips.
    reg [4*LANES-1:0]      previous;
    reg [4*DATA_LANES-1:0] previous2;
    reg                    late;

    wire late_next = align_word ? !late : late;

    // DATA LANE WINDOW OFFSETS
    // Data lane L takes window bits offset + 3 down to offset, with offset =
    // 4 - late - slip (0 to 8). The offset is registered from the next value
    // of late, so a step moves every lane in the same cycle as the frame lane.
    // It resets to 4, which is the zero slip.
    reg [3:0] offset [0:DATA_LANES-1];

    integer lane;

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            for (lane = 0; lane < DATA_LANES; lane = lane + 1)
                offset[lane] <= 4'd4;
        end else begin
            for (lane = 0; lane < DATA_LANES; lane = lane + 1)
                offset[lane] <= 4'd4 - {3'd0, late_next}
                              - {lane_slip[3*lane+2], lane_slip[3*lane +: 3]};
        end

    // WORD BITS
    wire [4*DATA_LANES-1:0] slipped;
    genvar g;

    generate
        for (g = 0; g < DATA_LANES; g = g + 1) begin : data_lane
            wire [11:0] window = {previous2[4*g +: 4], previous[4*g +: 4], group_bits[4*g +: 4]};

            assign slipped[4*g +: 4] = window[offset[g] +: 4];
        end
    endgenerate

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            previous      <= {4*LANES{1'b0}};
            previous2     <= {4*DATA_LANES{1'b0}};
            lane_bits     <= {4*LANES{1'b0}};
            late          <= 1'b0;
            word_late     <= 1'b0;
            divider_align <= 1'b0;
        end else begin
            previous      <= group_bits;
            previous2     <= previous[4*DATA_LANES-1:0];
            divider_align <= align_word && late;
            late          <= late_next;
            word_late     <= late;

            if (late)
                lane_bits[4*FRAME +: 4] <= {previous[4*FRAME +: 3], group_bits[4*FRAME+3]};
            else
                lane_bits[4*FRAME +: 4] <= previous[4*FRAME +: 4];

            lane_bits[4*DATA_LANES-1:0] <= slipped;
        end

endmodule
