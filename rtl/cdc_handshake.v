// Four-phase handshake carrying a word that is held stable until acknowledged.
module cdc_handshake #(
    parameter WIDTH       = 32,
    parameter HOLD        = 1,  // 0: the source keeps source_data stable itself
    parameter LOAD_COPIES = 0,  // above 0: a wide word loads a cycle later from copies of the strobe
    parameter LOAD_ROOTS  = 0,  // above 0: the copies take the strobe a cycle later from this many
                                // root copies, so the word loads two cycles after the acknowledge
    parameter DATA_RESET  = 1   // 0: the copied word has no reset, only destination_valid
) (
    // SOURCE
    input  wire             source_clk,
    input  wire             source_reset,
    input  wire             source_valid,
    output wire             source_ready,
    input  wire [WIDTH-1:0] source_data,

    // DESTINATION
    input  wire             destination_clk,
    input  wire             destination_reset,
    output reg              destination_valid,   // one-cycle pulse
    output reg  [WIDTH-1:0] destination_data
);

    // SOURCE SIDE
    reg              request;
    wire [WIDTH-1:0] held;
    wire             acknowledge_synced;

    always @(posedge source_clk or posedge source_reset)
        if (source_reset)
            request <= 1'b0;
        else if (!request && !acknowledge_synced && source_valid)
            request <= 1'b1;
        else if (request && acknowledge_synced)
            request <= 1'b0;

    assign source_ready = !request && !acknowledge_synced;

    // A word that the destination may still take does not change until it
    // is loaded. A source reset ends the request, but the destination may
    // already have seen it and load the word up to four of its cycles later
    // (two with a direct load, three with copies, four with roots), so the
    // reset leaves the word as it is. With HOLD 0 the sender must not change
    // source_data from the cycle of source_valid until source_ready is high
    // again, nor for four destination cycles after a source reset; with
    // HOLD 1 the held word changes only when the next request rises, and a
    // sender whose source_valid can be high in its reset needs a destination
    // reset with it.
    generate
        if (HOLD) begin : hold_register
            reg [WIDTH-1:0] held_word;

            always @(posedge source_clk)
                if (!request && !acknowledge_synced && source_valid)
                    held_word <= source_data;

            assign held = held_word;
        end else begin : held_by_source
            assign held = source_data;
        end
    endgenerate

    // DESTINATION SIDE
    wire loads_pending;     // a load of the word follows in a later cycle

    // The acknowledge starts at its value after configuration. Left unknown
    // until the destination clock runs, it would stall the source for good.
    wire request_synced;
    /* verilator lint_off PROCASSINIT */
    reg  acknowledge = 1'b0;
    /* verilator lint_on PROCASSINIT */

    cdc_sync request_sync (
        .clk   (destination_clk),
        .reset (destination_reset),
        .d     (request),
        .q     (request_synced)
    );

    // The held word is stable for two destination cycles before the
    // synchronized request rises, so it is sampled without a synchronizer.
    wire take = request_synced && !acknowledge;

    always @(posedge destination_clk or posedge destination_reset)
        if (destination_reset)
            acknowledge <= 1'b0;
        else if (take)
            acknowledge <= 1'b1;
        else if (!request_synced)
            acknowledge <= 1'b0;

    generate
        if (LOAD_COPIES == 0) begin : direct_load
            always @(posedge destination_clk or posedge destination_reset)
                if (destination_reset) begin
                    destination_valid <= 1'b0;
                    destination_data  <= {WIDTH{1'b0}};
                end else begin
                    destination_valid <= take;
                    if (take)
                        destination_data <= held;
                end

            assign loads_pending = 1'b0;
        end else begin : copied_load
            // A wide word loads one cycle after the acknowledge rises (two
            // with roots), each part from its own copy of the strobe, because
            // one enable for every bit crossed the destination unit. The word
            // is still held:
            // the source changes it only after the acknowledge has passed its
            // synchronizer, two source cycles at the least.
            // Each copy is a flop of its own with keep, because synthesis
            // merges the bits of one kept vector into a single flop.
            localparam PART = (WIDTH + LOAD_COPIES - 1) / LOAD_COPIES;
            wire [LOAD_COPIES-1:0] load;
            genvar copy;

            // With roots, one decision no longer reaches every copy across
            // the destination unit: the roots sit between, and each copy
            // takes the strobe from its own root. The word is held long
            // enough for the cycle this adds, as above.
            wire [LOAD_COPIES-1:0] feed;

            if (LOAD_ROOTS == 0) begin : direct_feed
                assign feed = {LOAD_COPIES{take}};
            end else begin : root_feed
                genvar root;
                for (root = 0; root < LOAD_ROOTS; root = root + 1) begin : load_root
                    (* keep *) reg strobe;

                    (* keep *)
                    always @(posedge destination_clk or posedge destination_reset)
                        if (destination_reset)
                            strobe <= 1'b0;
                        else
                            strobe <= take;
                end
                for (copy = 0; copy < LOAD_COPIES; copy = copy + 1) begin : root_of_copy
                    assign feed[copy] = load_root[copy * LOAD_ROOTS / LOAD_COPIES].strobe;
                end
            end

            for (copy = 0; copy < LOAD_COPIES; copy = copy + 1) begin : load_copy
                (* keep *) reg strobe;

                (* keep *)
                always @(posedge destination_clk or posedge destination_reset)
                    if (destination_reset)
                        strobe <= 1'b0;
                    else
                        strobe <= feed[copy];

                assign load[copy] = strobe;
            end

            always @(posedge destination_clk or posedge destination_reset)
                if (destination_reset)
                    destination_valid <= 1'b0;
                else
                    destination_valid <= load[0];

            assign loads_pending = |feed || |load;

            // Without DATA_RESET the user must show that no flop of the word
            // is read before the first load after a destination reset
            integer bit_index;
            if (DATA_RESET) begin : data_with_reset
                always @(posedge destination_clk or posedge destination_reset)
                    if (destination_reset)
                        destination_data <= {WIDTH{1'b0}};
                    else if (|load)
                        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
                            if (load[bit_index / PART])
                                destination_data[bit_index] <= held[bit_index];
            end else begin : data_without_reset
                always @(posedge destination_clk)
                    if (|load)
                        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
                            if (load[bit_index / PART])
                                destination_data[bit_index] <= held[bit_index];
            end
        end
    endgenerate

`ifndef SYNTHESIS
    // SIMULATION CHECK
    // The word must not change while the destination may still load it:
    // from a destination edge that finds the request high, through the
    // synchronizer, until its loads are done, also when a source reset
    // ends the request in between. A destination reset ends the watch,
    // because it drops the loads.
    reg [WIDTH-1:0] word_last;
    reg             request_sampled;
    reg             watching;
    wire            watching_now = request || request_sampled || request_synced || loads_pending;

    always @(posedge destination_clk or posedge destination_reset)
        if (destination_reset) begin
            request_sampled <= 1'b0;
            watching        <= 1'b0;
        end else begin
            if (watching && held !== word_last)
                $fatal(1, "%m: the word changed while the destination could load it");
            request_sampled <= request;
            watching        <= watching_now;
        end

    always @(posedge destination_clk)
        word_last <= held;
`endif

    cdc_sync acknowledge_sync (
        .clk   (source_clk),
        .reset (source_reset),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

endmodule
