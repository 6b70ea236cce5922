// Commit notice receiver, ramp windows and the add strobes of the eight slot ramp accumulators.
module tx_ramp_control (
    input  wire        clk,
    input  wire        reset,
    input  wire        clear,               // anchor, or held in tx reset

    // COMMIT NOTICE FROM RX
    input  wire        notice_request,      // four-phase, rx level
    input  wire [5:0]  notice_turn,         // Tc[5:0], stable while requested
    output reg         notice_acknowledge,

    // SCHEDULE
    input  wire        strobe,              // high in the add cycle of every index
    input  wire [5:0]  index_turn,          // index[7:2] of the next index in the add cycle
    input  wire        switch_now,          // the cycle before the add cycle of Sw

    // CONFIGURATION
    input  wire [1:0]  down_length,         // RAMP.LENGTH[1:0] of the pending set
    input  wire [1:0]  up_length,           // RAMP.LENGTH[1:0] in effect
    input  wire [15:0] down_class,          // pending, two bits per slot
    input  wire [7:0]  ramp_start,          // in effect

    // ACCUMULATORS
    output wire [7:0]  add,
    output wire        select_up
);

    // NOTICE RECEIVER
    // A request that is already high when the reset ends is acknowledged
    // without being taken, because only a request seen low first can rise
    wire request_synced;

    cdc_sync request_sync (
        .clk   (clk),
        .reset (reset),
        .d     (notice_request),
        .q     (request_synced)
    );

    reg [2:0] settled;
    reg       seen_low;
    wire      take = request_synced && !notice_acknowledge && seen_low;

    always @(posedge clk or posedge reset)
        if (reset) begin
            settled            <= 3'b000;
            seen_low           <= 1'b0;
            notice_acknowledge <= 1'b0;
        end else begin
            settled            <= {settled[1:0], 1'b1};
            notice_acknowledge <= request_synced;
            if (settled[2] && !request_synced)
                seen_low <= 1'b1;
        end

    reg [5:0] turn;

    always @(posedge clk)
        if (take)
            turn <= notice_turn;

    // RAMP-DOWN START
    // Index 4Tc - 64 is the first of turn Tc - 16. tx reads 4Tc - 129 at the
    // earliest when the notice comes, so the next index with these eight low
    // bits is the right one. The match holds for the four indices of the turn,
    // which only lengthens pulses that the windows below use as edges.
    reg  armed;
    reg  [64:0] start_line;             // bit j: index 4Tc - 64 + j, j = 0..3 late

    // Each pair of bits is compared on its own net, so that the match
    // takes four LUT4
    (* keep *) wire match_high = index_turn[5:4] == turn[5:4] - 2'd1;
    (* keep *) wire match_middle = index_turn[3:2] == turn[3:2];
    (* keep *) wire match_low = index_turn[1:0] == turn[1:0];
    wire match = armed && match_high && match_middle && match_low;

    always @(posedge clk or posedge reset)
        if (reset) begin
            armed      <= 1'b0;
            start_line <= 65'd0;
        end else begin
            armed <= take || (armed && !start_line[8]);
            if (strobe)
                start_line <= {start_line[63:0], match};
        end

    // RAMP-DOWN WINDOWS
    // down_1 covers 4Tc - R + 1 to 4Tc, and down_2 and down_3 follow it by
    // 44 and 66 indices
    reg        down_1;
    reg [65:0] down_line;
    wire       down_2 = down_line[43];
    wire       down_3 = down_line[65];
    reg        down_begin;

    always @(*)
        case (down_length)
            2'b11:   down_begin = start_line[56];
            2'b00:   down_begin = start_line[48];
            2'b01:   down_begin = start_line[32];
            default: down_begin = start_line[0];
        endcase

    always @(posedge clk or posedge reset)
        if (reset) begin
            down_1    <= 1'b0;
            down_line <= 66'd0;
        end else if (strobe) begin
            down_1    <= down_begin || (down_1 && !start_line[64]);
            down_line <= {down_line[64:0], down_1};
        end

    // RAMP-UP WINDOW
    // up covers Sw + 1 to Sw + R
    reg        switched;
    reg [63:0] switch_line;
    reg        up;
    reg        up_end;

    always @(*)
        case (up_length)
            2'b11:   up_end = switch_line[7];
            2'b00:   up_end = switch_line[15];
            2'b01:   up_end = switch_line[31];
            default: up_end = switch_line[63];
        endcase

    always @(posedge clk or posedge reset)
        if (reset) begin
            switched    <= 1'b0;
            switch_line <= 64'd0;
            up          <= 1'b0;
        end else begin
            switched <= switch_now;
            if (strobe) begin
                switch_line <= {switch_line[62:0], switched};
                up          <= switched || (up && !up_end);
            end
        end

    // SHARED SELECT LINES
    // Each line holds its value in the add cycle alone and is cleared in the
    // others, so that every slot adds at most once per index. The first pair
    // picks G from 0, class bit 0, !ramp_start and ramp_start, the second the
    // function of G and class bit 1.
    reg line_up, line_g, line_pair, line_single;

    always @(posedge clk)
        if (strobe) begin
            line_up     <= 1'b0;
            line_g      <= 1'b0;
            line_pair   <= 1'b0;
            line_single <= 1'b0;
        end else begin
            line_up     <= up || switch_now;
            line_g      <= up || down_1 || (down_2 ^ down_3);
            line_pair   <= down_1 && down_2 || !down_1 && !down_2 && down_3;
            line_single <= !down_1 && (down_2 || down_3);
        end

    assign select_up = line_up;

    // SLOT CLASSES
    // The class of each stopping slot is taken with the notice and dropped
    // at the switch, so that the ramp-up lines see class 0
    reg [15:0] class_taken;

    always @(posedge clk)
        if (clear || switch_now)
            class_taken <= 16'd0;
        else if (take)
            class_taken <= down_class;

    // PER-SLOT ADD
    // Two LUT4 per slot: G from line_up, line_g, ramp_start and c0, then the
    // add from G, c1 and the pair lines. Only class 0 reaches the ramp-up
    // and the switch, where the pair lines are low and G alone decides.
    //   Open windows     line_up line_g pair single  G              add
    //   Sw               1       0      0    0       !ramp_start    G
    //   Sw+1 to Sw+R     1       1      0    0       ramp_start     G
    //   class 1 only     0       1      0    0       c0             G & !c1
    //   classes 1 and 2  0       1      1    0       c0             G ^ c1
    //   class 2 only     0       1      0    1       c0             !G & c1
    //   classes 2 and 3  0       0      0    1       0              c1
    //   class 3 only     0       1      1    1       c0             G & c1
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : slot
            wire c0 = class_taken[2*g];
            wire c1 = class_taken[2*g+1];
            wire term = line_up ? (line_g ? ramp_start[g] : !ramp_start[g])
                                : (line_g && c0);

            assign add[g] = line_pair ? (line_single ? term && c1 : term ^ c1)
                                      : (line_single ? !term && c1 : term && !c1);
        end
    endgenerate

endmodule
