// Link input cells: per-lane DELAYF and IDDRX2F with the lane delay stepping.
module link_io (
    input  wire        rx_edge_clk,
    input  wire        rx_clk,
    input  wire        rx_reset,
    input  wire        io_reset,          // IDDRX2F reset, released by the rx start-up sequence
    input  wire [7:0]  link_data,         // pads of the data lanes
    input  wire        link_frame,        // pad of the frame lane
    input  wire [62:0] lane_delay,        // 7-bit tap count per lane, frame lane in 62:56
    input  wire        lane_delay_load,
    output wire [35:0] group_bits,        // IDDRX2F outputs, not registered again
    output reg         delay_busy
);

    localparam LANES = 9;

    // DELAY STEPPING
    // DELAYF has no load of an arbitrary tap count. LOADN returns it to DEL_VALUE
    // (zero), and each MOVE pulse steps one tap in the way DIRECTION gives
    // (1 fewer taps, 0 more), DIRECTION being taken on the falling edge of MOVE
    // (ECP5 and ECP5-5G High-Speed I/O Interface, Input/Output DELAY). LOADN is
    // held during the rx reset, and every lane then walks to its register value,
    // one tap per four rx cycles with DIRECTION settled a cycle either side of
    // MOVE.
    reg [6:0]       tap    [0:LANES-1];
    reg [6:0]       target [0:LANES-1];
    reg             load_pending;
    reg             loadn;
    reg [1:0]       phase;
    reg [LANES-1:0] move;
    reg [LANES-1:0] direction;
    reg [LANES-1:0] stepping;

    integer lane;

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                tap[lane]    <= 7'd0;
                target[lane] <= 7'd0;
            end
            load_pending <= 1'b1;
            loadn        <= 1'b0;
            phase        <= 2'd0;
            move         <= {LANES{1'b0}};
            direction    <= {LANES{1'b0}};
            stepping     <= {LANES{1'b0}};
            delay_busy   <= 1'b1;
        end else begin
            loadn <= 1'b1;
            if (lane_delay_load)
                load_pending <= 1'b1;

            case (phase)
                2'd0: begin
                    if (load_pending) begin
                        load_pending <= lane_delay_load;
                        for (lane = 0; lane < LANES; lane = lane + 1)
                            target[lane] <= lane_delay[7*lane +: 7];
                        delay_busy <= 1'b1;
                    end else begin
                        for (lane = 0; lane < LANES; lane = lane + 1) begin
                            stepping[lane]  <= target[lane] != tap[lane];
                            direction[lane] <= target[lane] < tap[lane];
                        end
                        phase <= 2'd1;
                    end
                end
                2'd1: begin
                    move       <= stepping;
                    delay_busy <= |stepping;
                    phase      <= 2'd2;
                end
                2'd2: begin
                    move  <= {LANES{1'b0}};
                    phase <= 2'd3;
                end
                default: begin
                    for (lane = 0; lane < LANES; lane = lane + 1)
                        if (stepping[lane])
                            tap[lane] <= direction[lane] ? tap[lane] - 1'b1 : tap[lane] + 1'b1;
                    stepping <= {LANES{1'b0}};
                    phase    <= 2'd0;
                end
            endcase
        end

    // INPUT CELLS
    wire [LANES-1:0] pads = {link_frame, link_data};
    wire [LANES-1:0] delayed;

    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : lane_cell
            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (0)
            ) delay (
                .A         (pads[g]),
                .LOADN     (loadn),
                .MOVE      (move[g]),
                .DIRECTION (direction[g]),
                .Z         (delayed[g]),
                /* verilator lint_off PINCONNECTEMPTY */
                .CFLAG     ()      // the tap count is kept in fabric
                /* verilator lint_on PINCONNECTEMPTY */
            );

            // Q0 is the first bit in time. ALIGNWD is tied off and the one-bit
            // step is taken in link_bit_align in the receiver, where it does not
            // depend on how the IOLOGIC slip behaves in the IDDRX2 mode, which
            // the documents leave open.
            IDDRX2F #(
                .GSR ("DISABLED")
            ) deserializer (
                .D       (delayed[g]),
                .SCLK    (rx_clk),
                .ECLK    (rx_edge_clk),
                .RST     (io_reset),
                .ALIGNWD (1'b0),
                .Q0      (group_bits[4*g+3]),
                .Q1      (group_bits[4*g+2]),
                .Q2      (group_bits[4*g+1]),
                .Q3      (group_bits[4*g])
            );
        end
    endgenerate

endmodule
