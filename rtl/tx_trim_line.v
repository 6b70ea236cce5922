// Delay trim of both antennas' final half-band outputs, one DP16KD per antenna.
module tx_trim_line #(
    parameter LOAD_DELAY = 41           // trim shown to the write of DAC sample 2*Sw
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        live,            // the samples belong to the acquisition
    input  wire [9:0]  trim,            // {TRIM_B, TRIM_A} in effect from the switch
    input  wire        trim_loaded,     // trim was loaded at the end of the previous cycle
    input  wire [31:0] sample_a,
    input  wire [31:0] sample_b,
    output wire [31:0] delayed_a,       // three cycles after the sample at trim 0
    output wire        delayed_a_live,
    output wire [31:0] delayed_b,
    output wire        delayed_b_live
);

    // TRIM TIMING
    // A trim reaches the read address LOAD_DELAY cycles after the cycle in
    // which tx_slot_config shows it, which is the cycle in which DAC sample
    // 2*Sw is written. Loads are more than LOAD_DELAY cycles apart, apart
    // from an anchor's, which only moves zeros.
    reg [LOAD_DELAY-1:0] trim_wait;
    reg [9:0]            trim_active;

    always @(posedge clk or posedge reset)
        if (reset) begin
            trim_wait   <= {LOAD_DELAY{1'b0}};
            trim_active <= 10'd0;
        end else begin
            trim_wait <= {trim_wait[LOAD_DELAY-2:0], trim_loaded};
            if (trim_wait[LOAD_DELAY-1])
                trim_active <= trim;
        end

    // ADDRESSES
    // The write count has 6 bits, so that at trim 31 the read address is
    // still not the one being written
    reg [5:0] write_address;
    reg [5:0] read_address_a, read_address_b;

    always @(posedge clk or posedge reset)
        if (reset) begin
            write_address  <= 6'd0;
            read_address_a <= 6'd0;
            read_address_b <= 6'd0;
        end else begin
            write_address  <= write_address + 6'd1;
            read_address_a <= write_address - {1'b0, trim_active[4:0]};
            read_address_b <= write_address - {1'b0, trim_active[9:5]};
        end

    // DELAY LINES
    // Bit 32 marks a sample of the acquisition. Samples from before output 0
    // are marked zero, and the mute register passes zero for them.
    wire [35:0] line_a, line_b;

    block_ram_wide #(.OUTPUT_REGISTER(1)) antenna_a (
        .write_clk     (clk),
        .write_enable  (1'b1),
        .write_address ({3'd0, write_address}),
        .write_data    ({3'd0, live, sample_a}),
        .read_clk      (clk),
        .read_enable   (1'b1),
        .read_address  ({3'd0, read_address_a}),
        .read_data     (line_a)
    );

    block_ram_wide #(.OUTPUT_REGISTER(1)) antenna_b (
        .write_clk     (clk),
        .write_enable  (1'b1),
        .write_address ({3'd0, write_address}),
        .write_data    ({3'd0, live, sample_b}),
        .read_clk      (clk),
        .read_enable   (1'b1),
        .read_address  ({3'd0, read_address_b}),
        .read_data     (line_b)
    );

    assign delayed_a      = line_a[31:0];
    assign delayed_a_live = line_a[32];
    assign delayed_b      = line_b[31:0];
    assign delayed_b_live = line_b[32];

    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] unused_line_bits = {line_a[35:33], line_b[35:33]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
