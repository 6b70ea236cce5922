// Placement harness for link_io and the word alignment on the link pins of the pin plan.
module io_pack_top (
    input  wire       link_clk_p,
    input  wire [7:0] link_data_p,
    input  wire       link_frame_p,
    input  wire       spi_mosi,       // feeds the control inputs
    output wire       spi_miso        // keeps the lane bits from being removed
);

    wire        rx_edge_clk;
    wire        rx_clk;
    wire        divider_align;
    wire        delay_busy;
    wire [35:0] group_bits;
    wire [35:0] lane_bits;
    wire        word_late;

    reg         rx_reset = 1'b1;
    reg  [62:0] lane_delay;
    reg         lane_delay_load;
    reg         align_word;
    reg  [23:0] lane_slip;
    reg         lane_sum;

    ECLKSYNCB edge_sync (
        .ECLKI (link_clk_p),
        .STOP  (1'b0),
        .ECLKO (rx_edge_clk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) divider (
        .CLKI    (rx_edge_clk),
        .RST     (1'b0),
        .ALIGNWD (divider_align),
        .CDIVX   (rx_clk)
    );

    always @(posedge rx_clk) begin
        rx_reset        <= 1'b0;
        lane_delay      <= {lane_delay[61:0], spi_mosi};
        lane_delay_load <= spi_mosi;
        align_word      <= ^lane_delay;
        lane_slip       <= lane_delay[23:0];
        lane_sum        <= ^lane_bits ^ word_late ^ delay_busy;
    end

    link_io io (
        .rx_edge_clk     (rx_edge_clk),
        .rx_clk          (rx_clk),
        .rx_reset        (rx_reset),
        .io_reset        (rx_reset),
        .link_data       (link_data_p),
        .link_frame      (link_frame_p),
        .lane_delay      (lane_delay),
        .lane_delay_load (lane_delay_load),
        .group_bits      (group_bits),
        .delay_busy      (delay_busy)
    );

    link_bit_align bit_align (
        .rx_clk        (rx_clk),
        .rx_reset      (rx_reset),
        .group_bits    (group_bits),
        .lane_slip     (lane_slip),
        .align_word    (align_word),
        .lane_bits     (lane_bits),
        .word_late     (word_late),
        .divider_align (divider_align)
    );

    assign spi_miso = lane_sum;

endmodule
