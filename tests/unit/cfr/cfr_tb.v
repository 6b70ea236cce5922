// Testbench that streams samples, settings, anchors and resets through one CFR unit and logs every output cycle.
`timescale 1ns / 1ps
module cfr_tb;

    parameter GENERATORS        = 5;
    parameter LENGTH            = 256;
    parameter WINDOW            = 3;
    parameter STAGES            = 12;
    parameter GUARD             = 3;
    parameter ERROR_FRACTION    = 0;
    parameter TAIL              = 24;
    parameter THREE_MULTIPLIERS = 1;

    `include "tx_cfr_timing.vh"

    localparam ERROR_WIDTH = 17 + ERROR_FRACTION;

    // CLOCKS
    // tx at 122.88 MHz and cfg at 25 MHz
    reg tx_clk = 1'b0, cfg_clk = 1'b0;
    always #4.069 tx_clk = ~tx_clk;
    always #20 cfg_clk = ~cfg_clk;

    // STIMULUS
    // One word per tx cycle: {reset, take, enable, page, anchor, x_i, x_q,
    // T^2, A}. A pulse write is {tx cycle from which it may go, page, k,
    // c_i, c_q}.
    localparam STEP_BITS = 5 + 32 + 30 + 20;

    reg [STEP_BITS-1:0] steps [0:1048575];
    reg [63:0]          writes [0:65535];
    integer count, write_count, cycle, written, out;


    reg                  tx_reset = 1'b1, cfg_reset = 1'b1;
    reg                  take = 1'b0, enable = 1'b0, page = 1'b0, anchor = 1'b0;
    reg [15:0]           x_i = 16'd0, x_q = 16'd0;
    reg [29:0]           threshold_squared = 30'd0;
    reg [19:0]           rotation = 20'd0;
    reg                  pulse_write = 1'b0;
    reg [8:0]            pulse_address = 9'd0;
    reg [31:0]           pulse_data = 32'd0;

    wire [15:0]            y_i, y_q;
    wire [1:0]             page_busy;
    wire                   peak_cancelled, peak_dropped;
    wire                   allocation_valid, allocation_page;
    wire [2:0]             allocation_generator;
    wire [ERROR_WIDTH-1:0] allocation_error_i, allocation_error_q;

    // The netlist has the unit's own parameters
    tx_cfr
`ifndef NETLIST
    #(
        .GENERATORS        (GENERATORS),
        .LENGTH            (LENGTH),
        .WINDOW            (WINDOW),
        .STAGES            (STAGES),
        .GUARD             (GUARD),
        .ERROR_FRACTION    (ERROR_FRACTION),
        .TAIL              (TAIL),
        .THREE_MULTIPLIERS (THREE_MULTIPLIERS)
    )
`endif
    dut (
        .tx_clk               (tx_clk),
        .tx_reset             (tx_reset),
        .x_i                  (x_i),
        .x_q                  (x_q),
        .y_i                  (y_i),
        .y_q                  (y_q),
        .take                 (take),
        .enable               (enable),
        .threshold_squared    (threshold_squared),
        .rotation_start       (rotation[14+GUARD:0]),
        .page                 (page),
        .anchor               (anchor),
        .page_busy            (page_busy),
        .peak_cancelled       (peak_cancelled),
        .peak_dropped         (peak_dropped),
        .allocation_valid     (allocation_valid),
        .allocation_generator (allocation_generator),
        .allocation_error_i   (allocation_error_i),
        .allocation_error_q   (allocation_error_q),
        .allocation_page      (allocation_page),
        .cfg_clk              (cfg_clk),
        .cfg_reset            (cfg_reset),
        .pulse_write          (pulse_write),
        .pulse_address        (pulse_address),
        .pulse_data           (pulse_data)
    );

    // PULSE WRITES ON CFG
    // The first writes go before tx leaves reset, the others once tx has
    // reached the cycle of their own
    integer tx_cycle = -1, ahead;

    initial begin
        if (!$value$plusargs("writes=%d", write_count) || !$value$plusargs("ahead=%d", ahead)) begin
            $display("FAIL: no +writes or +ahead");
            $finish_and_return(1);
        end
        if (write_count > 0)
            $readmemh("writes.hex", writes);
        repeat (4) @(posedge cfg_clk);
        cfg_reset <= 1'b0;
        for (written = 0; written < write_count; written = written + 1) begin
            while (written >= ahead && tx_cycle < writes[written][63:41])
                @(posedge cfg_clk);
            pulse_write   <= 1'b1;
            pulse_address <= writes[written][40:32];
            pulse_data    <= writes[written][31:0];
            @(posedge cfg_clk);
            pulse_write   <= 1'b0;
        end
    end

    // SAMPLES ON TX
    // Line c of the log holds the outputs in tx cycle c, and the step of
    // cycle c is applied in it
    reg [STEP_BITS-1:0] step;

    initial begin
        written = 0;
        if (!$value$plusargs("count=%d", count)) begin
            $display("FAIL: no +count");
            $finish_and_return(1);
        end
        $readmemh("steps.hex", steps);
        out = $fopen("outputs.txt", "w");
        $fwrite(out, "delay %0d offer %0d\n", cfr_delay(GENERATORS, LENGTH, WINDOW, STAGES),
                cfr_offer_latency(WINDOW, STAGES));

        wait (written >= ahead);
        @(posedge tx_clk);
        #1;

        for (cycle = 0; cycle < count; cycle = cycle + 1) begin
            $fwrite(out, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", $signed(y_i), $signed(y_q), page_busy,
                    peak_cancelled, peak_dropped, allocation_valid, allocation_generator,
                    $signed(allocation_error_i), $signed(allocation_error_q), allocation_page);
            step = steps[cycle];
            {tx_reset, take, enable, page, anchor} = step[STEP_BITS-1 -: 5];
            {x_i, x_q}                             = step[81:50];
            threshold_squared                      = step[49:20];
            rotation                               = step[19:0];
            tx_cycle = cycle;
            @(posedge tx_clk);
            #1;
        end
        $fclose(out);
        $finish;
    end

endmodule
