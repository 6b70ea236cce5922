// SPI mode 0 slave, oversampled on cfg_clk, bridging to the register bus.
module spi_slave (
    input  wire        clk,
    input  wire        reset,

    // PINS
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    // REGISTER BUS
    output reg         bus_write,
    output reg         bus_read,           // load the next word, also ahead of a burst word
    output reg         ram_read_step,      // a RAM_DATA word has been shifted out in full
    output wire        bus_selected,
    output reg  [14:0] bus_address,
    output reg  [31:0] bus_write_data,
    input  wire [31:0] bus_read_data      // valid the cycle after bus_read
);

    localparam [14:0] RAM_DATA_ADDRESS       = 15'h042;
    localparam [14:0] CFR_PULSE_DATA_ADDRESS = 15'h0A5;

    // PIN SYNCHRONIZERS
    wire sclk_synced;
    wire cs_n_synced;
    wire mosi_synced;

    cdc_sync #(
        .WIDTH       (3),
        .RESET_VALUE (3'b010)
    ) pin_sync (
        .clk   (clk),
        .reset (reset),
        .d     ({spi_sclk, spi_cs_n, spi_mosi}),
        .q     ({sclk_synced, cs_n_synced, mosi_synced})
    );

    reg  sclk_previous;
    wire selected = !cs_n_synced;
    wire rise     = selected && sclk_synced && !sclk_previous;

    always @(posedge clk or posedge reset)
        if (reset)
            sclk_previous <= 1'b0;
        else
            sclk_previous <= sclk_synced;

    // TRANSACTION STATE
    reg        in_data;            // command done, data words follow
    reg        read_mode;
    reg  [4:0] bit_count;
    reg [30:0] shift_in;
    reg [31:0] shift_out;
    reg        load_pending;
    reg        advance_pending;

    wire [31:0] word_in = {shift_in, mosi_synced};
    // A burst stays on RAM_DATA, and a write burst on CFR_PULSE_DATA, whose
    // own address steps instead. CFR_PULSE_DATA reads zero, so a read burst
    // steps past it to the registers above.
    wire        stays        = bus_address == RAM_DATA_ADDRESS
                               || bus_address == CFR_PULSE_DATA_ADDRESS && !read_mode;
    wire [14:0] next_address = stays ? bus_address : bus_address + 15'd1;

    always @(posedge clk or posedge reset)
        if (reset) begin
            in_data         <= 1'b0;
            read_mode       <= 1'b0;
            bit_count       <= 5'd0;
            shift_in        <= 31'd0;
            shift_out       <= 32'd0;
            load_pending    <= 1'b0;
            advance_pending <= 1'b0;
            bus_write       <= 1'b0;
            bus_read        <= 1'b0;
            ram_read_step   <= 1'b0;
            bus_address     <= 15'd0;
            bus_write_data  <= 32'd0;
        end else begin
            bus_write     <= 1'b0;
            bus_read      <= 1'b0;
            ram_read_step <= 1'b0;
            load_pending  <= bus_read;

            if (load_pending)
                shift_out <= bus_read_data;

            // The address steps only after the write strobe has used it.
            if (advance_pending) begin
                advance_pending <= 1'b0;
                bus_address     <= next_address;
            end

            if (!selected) begin
                in_data   <= 1'b0;
                bit_count <= 5'd0;
            end else if (rise) begin
                shift_in  <= word_in[30:0];
                shift_out <= {shift_out[30:0], 1'b0};
                bit_count <= bit_count + 5'd1;

                // COMMAND
                if (!in_data && bit_count == 5'd15) begin
                    in_data     <= 1'b1;
                    bit_count   <= 5'd0;
                    read_mode   <= word_in[15];
                    bus_address <= word_in[14:0];
                    bus_read    <= word_in[15];
                end

                // DATA WORD
                if (in_data && bit_count == 5'd31) begin
                    if (read_mode) begin
                        bus_address   <= next_address;
                        bus_read      <= 1'b1;
                        ram_read_step <= (bus_address == RAM_DATA_ADDRESS);
                    end else begin
                        bus_write       <= 1'b1;
                        bus_write_data  <= word_in;
                        advance_pending <= 1'b1;
                    end
                end
            end
        end

    assign spi_miso     = shift_out[31];
    assign bus_selected = selected;

endmodule
