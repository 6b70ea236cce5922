// Ramp windows of the tx slots, from the commit notice and the configuration switch.
module tx_ramp_control (
    input  wire         clk,
    input  wire         reset,
    input  wire         anchor,

    // BUFFER READ
    input  wire         check,              // index holds a read, cycle R+3 of its read
    input  wire [7:0]   index,              // low bits

    // PENDING SET AND SWITCH
    input  wire         ramp_pending,
    input  wire [2:0]   ramp_length,
    input  wire [7:0]   ramp_start,
    input  wire [15:0]  down_class,
    input  wire         switching,          // cycle R+5 of the switch index

    // COMMIT NOTICE FROM RX
    input  wire         notice_request,
    input  wire [5:0]   notice_turn,
    output reg          notice_acknowledge,

    // RAMP STEPS, CYCLE R+5 OF EACH INDEX
    output reg  [7:0]   step,
    output reg  [6:0]   delta
);

    // NOTICE
    // A request that is already high after a tx reset is acknowledged
    // without being taken, because its commit may predate the restart.
    wire request;
    reg  stale;

    cdc_sync notice_sync (
        .clk   (clk),
        .reset (reset),
        .d     (notice_request),
        .q     (request)
    );

    wire take = request && !notice_acknowledge && !stale;

    always @(posedge clk or posedge reset)
        if (reset) begin
            notice_acknowledge <= 1'b0;
            stale              <= 1'b1;
        end else begin
            notice_acknowledge <= request;
            if (!request)
                stale <= 1'b0;
        end

    // RAMP IN PROGRESS
    // The ramp-downs of a commit at turn Tc lie between indices 4Tc - 63 and
    // 4Tc + 66. The notice arrives while tx reads 4Tc - 129 to 4Tc - 115, so
    // tx watches for index 4Tc - 64, turn Tc - 16, and the windows count from
    // there. The up window covers Sw + 1 to Sw + R.
    // The watch sits 16 turns before Tc, and each down counter starts from
    // the value that reaches 255 at B_off of its class
    localparam WATCH_TURNS = 16;
    localparam START0      = 191;
    localparam START44     = 147;
    localparam START66     = 125;

    reg       watching, descending, rising;
    reg [5:0] watch_turn;
    reg [1:0] k_code;                   // k - 3
    /* verilator lint_off PROCASSINIT */
    reg [6:0] rising_count = 7'd0;
    /* verilator lint_on PROCASSINIT */

    wire watch_hit = watching && check && index == {watch_turn, 2'b00};

    always @(posedge clk or posedge reset)
        if (reset) begin
            watching   <= 1'b0;
            descending <= 1'b0;
            rising     <= 1'b0;
            k_code     <= 2'd0;
        end else if (anchor) begin
            watching   <= 1'b0;
            descending <= 1'b0;
            rising     <= 1'b0;
        end else begin
            if (take && ramp_pending) begin
                watching   <= 1'b1;
                watch_turn <= notice_turn - WATCH_TURNS[5:0];
            end
            if (watch_hit) begin
                watching   <= 1'b0;
                descending <= 1'b1;
                k_code     <= ramp_length[1:0] - 2'd3;
            end
            if (switching) begin
                descending <= 1'b0;
                rising     <= ramp_length != 3'd0;
                k_code     <= ramp_length[1:0] - 2'd3;
            end else if (rising_count[6])
                rising <= 1'b0;
        end

    // WINDOW COUNTERS
    // Each down counter reaches 255 at B_off of its class, so its window is
    // the last R values, where bits 7 to k are ones. The up counter is 0 at
    // Sw + 1, and its window is where bits 6 to k are zero. The counters run
    // free and count only where the flags above look at them.
    reg [7:0] count0, count44, count66;

    always @(posedge clk)
        if (watch_hit) begin
            count0  <= START0[7:0];
            count44 <= START44[7:0];
            count66 <= START66[7:0];
        end else if (check) begin
            count0  <= count0 + 8'd1;
            count44 <= count44 + 8'd1;
            count66 <= count66 + 8'd1;
        end

    always @(posedge clk)
        if (switching)
            rising_count <= 7'd0;
        else if (check)
            rising_count <= rising_count + 7'd1;

    /* verilator lint_off UNUSEDSIGNAL */
    function last_values;               // bits 7 to k of a down counter are ones
        input [7:0] count;
        input [1:0] code;
        last_values = count[7] && count[6] && (count[5] || code == 2'd3) &&
                      (count[4] || code[1]) && (count[3] || code != 2'd0);
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire rising_window = !rising_count[6] && (!rising_count[5] || k_code == 2'd3) &&
                         (!rising_count[4] || k_code[1]) && (!rising_count[3] || k_code != 2'd0);

    // STEPS
    // Decided in cycle R+4 of an index from the counts it reached in R+3.
    // Window 1 serves class 1 while descending and the up window after Sw,
    // because the two never overlap.
    reg       decide;
    reg [3:0] window;

    always @(*) begin
        window[0] = 1'b0;
        window[1] = descending ? last_values(count0, k_code) : rising && rising_window;
        window[2] = descending && last_values(count44, k_code);
        window[3] = descending && last_values(count66, k_code);
    end

    always @(posedge clk or posedge reset)
        if (reset)
            decide <= 1'b0;
        else
            decide <= check && !anchor;

    // Slot codes: the down class until Sw, then 1 for a slot that the switch
    // starts with a ramp
    /* verilator lint_off PROCASSINIT */
    reg [15:0] code = 16'd0;
    /* verilator lint_on PROCASSINIT */
    integer slot;

    always @(posedge clk)
        for (slot = 0; slot < 8; slot = slot + 1)
            if (switching)
                code[2*slot +: 2] <= {1'b0, ramp_start[slot]};
            else if (watch_hit)
                code[2*slot +: 2] <= down_class[2*slot +: 2];

    function [6:0] step_size;
        input [1:0] code_k;
        step_size = 7'd8 >> code_k;
    endfunction

    integer g;

    always @(posedge clk or posedge reset)
        if (reset) begin
            step  <= 8'd0;
            delta <= 7'd0;
        end else begin
            delta <= descending ? 7'd0 - step_size(k_code) : step_size(k_code);
            for (g = 0; g < 8; g = g + 1)
                step[g] <= decide && window[code[2*g +: 2]];
        end

endmodule
