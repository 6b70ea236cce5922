// Peak and drop counts of both CFR units, sent to cfg at each power meter window end.
module tx_cfr_counts (
    input  wire         tx_clk,
    input  wire         tx_reset,
    input  wire [1:0]   peak,                   // one-cycle pulses, bit 0 antenna A
    input  wire [1:0]   drop,
    input  wire         window_report,          // the cycle of the meter's snapshot request
    input  wire [15:0]  window_sequence,        // that window's sequence number

    input  wire         cfg_clk,
    input  wire         cfg_reset,
    output wire         counts_valid,           // one cfg cycle
    output wire [143:0] counts                  // {DROPS_B, PEAKS_B, DROPS_A, PEAKS_A, SEQUENCE}, cfg flops
);

    // INPUT STAGE
    // The events and the report pass one register each, so that both
    // counts and snapshot see them one cycle later in step. The units'
    // event flops then need not sit beside the counts, away from their
    // generators.
    reg [1:0] peak_taken, drop_taken;
    reg       report_taken;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            peak_taken   <= 2'b00;
            drop_taken   <= 2'b00;
            report_taken <= 1'b0;
        end else begin
            peak_taken   <= peak;
            drop_taken   <= drop;
            report_taken <= window_report;
        end

    // COUNTS, WRAPPING
    reg [31:0] peaks_a, drops_a, peaks_b, drops_b;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            peaks_a <= 32'd0;
            drops_a <= 32'd0;
            peaks_b <= 32'd0;
            drops_b <= 32'd0;
        end else begin
            peaks_a <= peaks_a + {31'd0, peak_taken[0]};
            drops_a <= drops_a + {31'd0, drop_taken[0]};
            peaks_b <= peaks_b + {31'd0, peak_taken[1]};
            drops_b <= drops_b + {31'd0, drop_taken[1]};
        end

    // SNAPSHOT
    // The handshake copies the counts and the number in the cycle after the
    // report, which the events pass in step, so the snapshot holds every
    // event up to the cycle before the report. A handshake
    // ends well inside the shortest window, and cfg loads the copy from two
    // copies of the strobe, each for 72 bits.
    wire snapshot_ready;

    cdc_handshake #(.WIDTH(144), .LOAD_COPIES(2)) snapshot_transfer (
        .source_clk        (tx_clk),
        .source_reset      (tx_reset),
        .source_valid      (report_taken),
        .source_ready      (snapshot_ready),
        .source_data       ({drops_b, peaks_b, drops_a, peaks_a, window_sequence}),
        .destination_clk   (cfg_clk),
        .destination_reset (cfg_reset),
        .destination_valid (counts_valid),
        .destination_data  (counts)
    );

`ifndef SYNTHESIS
    always @(posedge tx_clk)
        if (report_taken && !snapshot_ready)
            $fatal(1, "tx_cfr_counts: window %0d finds the snapshot handshake busy", window_sequence);
`endif

endmodule
