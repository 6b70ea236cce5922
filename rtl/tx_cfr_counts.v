// Peak and drop counts of both CFR units, sent to cfg as one snapshot after another.
module tx_cfr_counts (
    input  wire         tx_clk,
    input  wire         tx_reset,
    input  wire [1:0]   peak,                   // one-cycle pulses, bit 0 antenna A
    input  wire [1:0]   drop,

    input  wire         cfg_clk,
    input  wire         cfg_reset,
    output wire         counts_valid,           // one cfg cycle
    output wire [127:0] counts                  // {DROPS_B, PEAKS_B, DROPS_A, PEAKS_A}, cfg flops
);

    // COUNTS, WRAPPING
    reg [31:0] peaks_a, drops_a, peaks_b, drops_b;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            peaks_a <= 32'd0;
            drops_a <= 32'd0;
            peaks_b <= 32'd0;
            drops_b <= 32'd0;
        end else begin
            peaks_a <= peaks_a + {31'd0, peak[0]};
            drops_a <= drops_a + {31'd0, drop[0]};
            peaks_b <= peaks_b + {31'd0, peak[1]};
            drops_b <= drops_b + {31'd0, drop[1]};
        end

    // SNAPSHOT
    // The handshake takes a copy of the four counts at each request and
    // starts the next as soon as the last has ended, so cfg receives a
    // snapshot about every ten cfg cycles. cfg loads it from two copies of
    // the strobe, each for 64 bits.
    /* verilator lint_off PINCONNECTEMPTY */
    cdc_handshake #(.WIDTH(128), .LOAD_COPIES(2)) snapshot_transfer (
        .source_clk        (tx_clk),
        .source_reset      (tx_reset),
        .source_valid      (1'b1),
        .source_ready      (),
        .source_data       ({drops_b, peaks_b, drops_a, peaks_a}),
        .destination_clk   (cfg_clk),
        .destination_reset (cfg_reset),
        .destination_valid (counts_valid),
        .destination_data  (counts)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
