// Port adapter from the specification's unit testbench to tx_cfr.
module spec_dut (
    input  wire        tx_clk,
    input  wire        tx_reset,
    input  wire [15:0] x_i,
    input  wire [15:0] x_q,
    input  wire        take,
    input  wire        enable,
    input  wire        page,
    input  wire [29:0] threshold_squared,
    input  wire [23:0] rotation_start,
    input  wire        anchor,
    output wire [15:0] y_i,
    output wire [15:0] y_q,
    output wire [1:0]  page_busy,
    output reg  [31:0] peaks,
    output reg  [31:0] drops,
    input  wire        cfg_clk,
    input  wire        cfg_reset,
    input  wire        write,
    input  wire        write_page,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data
);

    `include "tx_cfr_timing.vh"

    localparam GENERATORS     = 5;
    localparam LENGTH         = 256;
    localparam WINDOW         = 3;
    localparam STAGES         = 12;
    localparam GUARD          = 3;
    localparam ERROR_FRACTION = 0;
    localparam TAIL           = 24;
    localparam OFFER_LATENCY  = cfr_offer_latency(WINDOW, STAGES);
    localparam DELAY          = cfr_delay(GENERATORS, LENGTH, WINDOW, STAGES);

    wire cancelled, dropped;

    tx_cfr #(
        .GENERATORS     (GENERATORS),
        .LENGTH         (LENGTH),
        .WINDOW         (WINDOW),
        .STAGES         (STAGES),
        .GUARD          (GUARD),
        .ERROR_FRACTION (ERROR_FRACTION),
        .TAIL           (TAIL)
    ) unit (
        .tx_clk               (tx_clk),
        .tx_reset             (tx_reset),
        .x_i                  (x_i),
        .x_q                  (x_q),
        .y_i                  (y_i),
        .y_q                  (y_q),
        .take                 (take),
        .enable               (enable),
        .threshold_squared    (threshold_squared),
        .rotation_start       (rotation_start[14+GUARD:0]),
        .page                 (page),
        .anchor               (anchor),
        .page_busy            (page_busy),
        .peak_cancelled       (cancelled),
        .peak_dropped         (dropped),
        .allocation_valid     (),
        .allocation_generator (),
        .allocation_error_i   (),
        .allocation_error_q   (),
        .allocation_page      (),
        .cfg_clk              (cfg_clk),
        .cfg_reset            (cfg_reset),
        .pulse_write          (write),
        .pulse_address        ({write_page, write_address}),
        .pulse_data           (write_data)
    );

    // The unit gives a pulse per peak, and the counts of the specification
    // are kept beside it
    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            peaks <= 32'd0;
            drops <= 32'd0;
        end else begin
            peaks <= peaks + cancelled;
            drops <= drops + dropped;
        end

endmodule
