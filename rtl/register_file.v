// Host register map: global registers, shadow slot registers and readback.
module register_file (
    input  wire        clk,
    input  wire        reset,

    // REGISTER BUS
    input  wire        bus_write,
    input  wire        bus_read,
    input  wire        ram_read_step,
    input  wire        bus_selected,
    input  wire [14:0] bus_address,
    input  wire [31:0] bus_write_data,
    output reg  [31:0] bus_read_data,

    // SLOT REGISTERS, HELD IN THE SLOT STORE
    output wire         slot_write,
    output wire [2:0]   slot_select,
    output wire [1:0]   slot_field,
    output wire         slot_committed,
    input  wire [67:0]  slot_read_value,        // the selected slot, gain field holds G
    output reg          arm_request,

    // CONTROL
    output reg          host_timed,
    output reg  [1:0]   playback_enable,        // bit 0 antenna A
    output reg  [1:0]   txenable,               // pins, CONTROL bits low while tripped
    output reg  [20:0]  frame_length,
    output wire [62:0]  lane_delay,
    output reg          lane_delay_write,
    output reg  [2:0]   soft_reset,             // rx, eng, tx
    output reg  [13:0]  playback_length_a,
    output reg  [13:0]  playback_length_b,
    output reg  [1:0]   capture_start,

    // RAM HOST PORT
    output reg  [1:0]   ram_select,
    output wire [12:0]  ram_address,
    output reg          ram_write,
    output reg  [31:0]  ram_write_data,
    input  wire [31:0]  ram_read_data,

    // STATUS, EVENTS AND COUNTERS
    input  wire [11:0]  status,
    input  wire [10:0]  event_set,
    output reg          irq_n,
    input  wire [191:0] counter_values,         // 0x008 to 0x00D, 32 bits each
    output reg  [5:0]   counter_clear,
    input  wire [63:0]  clock_counts,           // rx, tx, eng, ref, 16 bits each
    input  wire [31:0]  latency,

    // TRIM AND RAMP
    output reg  [9:0]   trim_shadow,            // {TRIM_B, TRIM_A}
    input  wire [9:0]   trim_committed,
    output reg  [2:0]   ramp_shadow,            // RAMP.LENGTH
    input  wire [2:0]   ramp_committed,

    // LANE TRAINING
    output reg          training,               // LINK_CONTROL.TRAINING
    output wire [2:0]   training_clear,         // equal copies
    output wire [23:0]  lane_slip,              // data lane L in 3L+2..3L
    output reg          lane_slip_write,
    input  wire [1:0]   training_status,        // {CHECKING, VOID}
    input  wire [271:0] training_counts,        // 0x071 to 0x081, 16 bits each

    // POWER METER AND OVER-POWER PROTECTION
    output reg  [4:0]   power_window,
    output reg  [3:0]   overpower_window,
    output reg  [31:0]  overpower_level,
    output reg  [3:0]   overpower_count,
    output reg          overpower_trip,
    input  wire         overpower_request,      // synchronized
    input  wire         overpower_take,         // first cycle of the synchronized request
    input  wire [63:0]  overpower_record,       // tx flops, held while the request is high
    input  wire [175:0] power_snapshot,

    // CREST FACTOR REDUCTION
    output reg  [1:0]   cfr_enable_shadow,      // bit 0 antenna A
    output reg  [1:0]   cfr_page_shadow,
    output wire [1:0]   cfr_threshold_write,    // strobes, the value in bus_write_data
    input  wire [29:0]  cfr_threshold,          // {T_B, T_A} as held
    input  wire [33:0]  cfr_committed,          // {PAGE, ENABLE, T_B, T_A}
    input  wire [3:0]   cfr_page_held,          // page p of antenna a in bit 2a+p
    input  wire [3:0]   cfr_page_levels,        // tx's levels alone, synchronized
    output reg          cfr_pulse_write,
    output reg  [9:0]   cfr_pulse_address,      // {antenna, page, k}, data in ram_write_data
    input  wire [143:0] cfr_counts              // {DROPS_B, PEAKS_B, DROPS_A, PEAKS_A, SEQUENCE}
);

    // The shared definitions carry constants of every unit.
    /* verilator lint_off UNUSEDPARAM */
    `include "duc_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam [31:0] IMAGE_ID = 32'hB0DC0001;

    localparam [14:0] ADDRESS_ID              = 15'h000;
    localparam [14:0] ADDRESS_CONTROL         = 15'h001;
    localparam [14:0] ADDRESS_ARM             = 15'h002;
    localparam [14:0] ADDRESS_STATUS          = 15'h003;
    localparam [14:0] ADDRESS_EVENTS          = 15'h004;
    localparam [14:0] ADDRESS_IRQ_MASK        = 15'h005;
    localparam [14:0] ADDRESS_FRAME_LENGTH    = 15'h006;
    localparam [14:0] ADDRESS_SOFT_RESET      = 15'h007;
    localparam [14:0] ADDRESS_LATENCY         = 15'h00E;
    localparam [14:0] ADDRESS_RAMP            = 15'h050;
    localparam [14:0] ADDRESS_TRIM            = 15'h051;
    localparam [14:0] ADDRESS_RAMP_COMMITTED  = 15'h058;
    localparam [14:0] ADDRESS_TRIM_COMMITTED  = 15'h059;
    localparam [14:0] ADDRESS_LINK_CONTROL    = 15'h060;
    localparam [14:0] ADDRESS_TRAINING_CLEAR  = 15'h061;
    localparam [14:0] ADDRESS_TRAINING_STATUS = 15'h070;
    localparam [14:0] ADDRESS_PLAYBACK_A      = 15'h030;
    localparam [14:0] ADDRESS_PLAYBACK_B      = 15'h031;
    localparam [14:0] ADDRESS_CAPTURE         = 15'h032;
    localparam [14:0] ADDRESS_RAM_SELECT      = 15'h040;
    localparam [14:0] ADDRESS_RAM_ADDRESS     = 15'h041;
    localparam [14:0] ADDRESS_RAM_DATA        = 15'h042;
    localparam [14:0] ADDRESS_POWER_WINDOW    = 15'h090;
    localparam [14:0] ADDRESS_OVERPOWER_WINDOW = 15'h091;
    localparam [14:0] ADDRESS_OVERPOWER_LEVEL = 15'h092;
    localparam [14:0] ADDRESS_OVERPOWER_COUNT = 15'h093;
    localparam [14:0] ADDRESS_OVERPOWER_CLEAR = 15'h094;
    localparam [14:0] ADDRESS_TRIP_MEAN_A     = 15'h095;
    localparam [14:0] ADDRESS_TRIP_MEAN_B     = 15'h096;
    localparam [14:0] ADDRESS_CFR_ENABLE      = 15'h0A0;
    localparam [14:0] ADDRESS_CFR_THRESHOLD_A = 15'h0A1;
    localparam [14:0] ADDRESS_CFR_THRESHOLD_B = 15'h0A2;
    localparam [14:0] ADDRESS_CFR_PAGE        = 15'h0A3;
    localparam [14:0] ADDRESS_CFR_PULSE_ADDRESS = 15'h0A4;
    localparam [14:0] ADDRESS_CFR_PULSE_DATA  = 15'h0A5;
    localparam [14:0] ADDRESS_CFR_PAGE_BUSY   = 15'h0A6;
    localparam [14:0] ADDRESS_CFR_ENABLE_COMMITTED = 15'h0B0;
    localparam [14:0] ADDRESS_CFR_THRESHOLD_A_COMMITTED = 15'h0B1;
    localparam [14:0] ADDRESS_CFR_THRESHOLD_B_COMMITTED = 15'h0B2;
    localparam [14:0] ADDRESS_CFR_PAGE_COMMITTED = 15'h0B3;

    // ADDRESS DECODE
    wire        counter_hit   = bus_address >= 15'h008 && bus_address <= 15'h00D;
    wire [2:0]  counter_index = bus_address[2:0];               // 0x008 is counter 0
    wire        lane_hit      = bus_address >= 15'h010 && bus_address <= 15'h018;
    wire [3:0]  lane_index    = bus_address[3:0];
    wire        clock_hit     = bus_address >= 15'h020 && bus_address <= 15'h023;
    wire [1:0]  clock_index   = bus_address[1:0];
    wire        slot_hit      = bus_address[14:7] == 8'h02;
    wire [2:0]  slot          = bus_address[6:4];
    wire [3:0]  slot_offset   = bus_address[3:0];
    wire        slip_hit      = bus_address >= 15'h062 && bus_address <= 15'h069;
    wire [2:0]  slip_index    = bus_address[2:0] - 3'd2;        // 0x062 is lane 0
    wire        training_hit  = bus_address >= 15'h071 && bus_address <= 15'h081;
    wire [4:0]  training_index = bus_address[4:0] - 5'h11;      // 0x071 is SELF_ERRORS0
    wire        reading_hit   = bus_address >= 15'h098 && bus_address <= 15'h09D;
    wire [2:0]  reading_index = bus_address[2:0];               // 0x098 is POWER_SEQUENCE
    wire        count_hit     = bus_address >= 15'h0A7 && bus_address <= 15'h0AB;
    wire [2:0]  count_index   = bus_address[2:0];               // 0x0A7 is CFR_SEQUENCE

    // SLOT REGISTERS
    assign slot_write     = bus_write && slot_hit && slot_offset[3:2] == 2'b00;
    assign slot_select    = slot;
    assign slot_field     = slot_offset[1:0];
    assign slot_committed = slot_offset[3];

    genvar s;
    integer i;

    // LANE DELAYS
    reg [6:0] lane_delay_value [0:8];

    generate
        for (s = 0; s < 9; s = s + 1) begin : lane_pack
            assign lane_delay[7*s +: 7] = lane_delay_value[s];
        end
    endgenerate

    // LANE SLIPS
    reg [2:0] lane_slip_value [0:7];

    generate
        for (s = 0; s < 8; s = s + 1) begin : slip_pack
            assign lane_slip[3*s +: 3] = lane_slip_value[s];
        end
    endgenerate

    // TRAINING CLEAR
    // The clear reaches 272 count flops and VOID, so it leaves in three
    // copies of up to 97 loads. Each copy is a flop of its own with keep,
    // because synthesis merges equal flops.
    wire training_clear_write = bus_write && bus_address == ADDRESS_TRAINING_CLEAR;

    generate
        for (s = 0; s < 3; s = s + 1) begin : clear_copy
            (* keep *) reg strobe;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    strobe <= 1'b0;
                else
                    strobe <= training_clear_write;

            assign training_clear[s] = strobe;
        end
    endgenerate

    // GLOBAL REGISTERS
    reg [1:0]  tx_enable;
    reg [11:0] events;
    reg [11:0] irq_mask;
    reg [12:0] ram_pointer;
    reg        ram_lookahead;
    reg        ram_write_step;

    wire [20:0] frame_length_written = {bus_write_data[20:4], 4'd0};
    wire [13:0] playback_length_written =
        (bus_write_data[31:0] == 32'd0)    ? 14'd1 :
        (bus_write_data[31:0] > 32'd8192)  ? 14'd8192 : bus_write_data[13:0];
    wire [4:0]  power_window_written =
        (bus_write_data[4:0] < 5'd8)  ? 5'd8 :
        (bus_write_data[4:0] > 5'd20) ? 5'd20 : bus_write_data[4:0];
    wire [3:0]  overpower_window_written =
        (bus_write_data[3:0] < 4'd4)  ? 4'd4 :
        (bus_write_data[3:0] > 4'd12) ? 4'd12 : bus_write_data[3:0];
    wire [3:0]  overpower_count_written =
        (bus_write_data[3:0] == 4'd0) ? 4'd1 : bus_write_data[3:0];

    // CFR PULSE WRITE PORT
    // A data write to a page that cfg holds sets PULSE_REFUSED and no strobe.
    // k steps after every data write, refused or not.
    reg  [7:0]  pulse_k;
    reg         pulse_page;
    reg         pulse_antenna;
    wire        pulse_data_write = bus_write && bus_address == ADDRESS_CFR_PULSE_DATA;
    wire        pulse_refused    = pulse_data_write && cfr_page_held[{pulse_antenna, pulse_page}];
    wire [11:0] events_new       = {pulse_refused, event_set};

    assign cfr_threshold_write = {bus_write && bus_address == ADDRESS_CFR_THRESHOLD_B,
                                  bus_write && bus_address == ADDRESS_CFR_THRESHOLD_A};

    // During a RAM_DATA read burst the port is addressed one sample ahead, so
    // the next word is settled when the slave loads it.
    assign ram_address = ram_pointer + {12'd0, ram_lookahead};

    always @(posedge clk or posedge reset)
        if (reset) begin
            host_timed        <= 1'b0;
            playback_enable   <= 2'b00;
            tx_enable         <= 2'b00;
            frame_length      <= 21'd122880;
            for (i = 0; i < 9; i = i + 1)
                lane_delay_value[i] <= 7'd0;
            lane_delay_write  <= 1'b0;
            soft_reset        <= 3'b000;
            playback_length_a <= 14'd8192;
            playback_length_b <= 14'd8192;
            capture_start     <= 2'b00;
            arm_request       <= 1'b0;
            events            <= 12'd0;
            irq_mask          <= 12'd0;
            irq_n             <= 1'b1;
            counter_clear     <= 6'd0;
            ram_select        <= 2'd0;
            ram_pointer       <= 13'd0;
            ram_lookahead     <= 1'b0;
            ram_write_step    <= 1'b0;
            ram_write         <= 1'b0;
            ram_write_data    <= 32'd0;
            trim_shadow       <= 10'd0;
            ramp_shadow       <= 3'd0;
            training          <= 1'b0;
            for (i = 0; i < 8; i = i + 1)
                lane_slip_value[i] <= 3'd0;
            lane_slip_write   <= 1'b0;
            power_window      <= 5'd16;
            overpower_window  <= 4'd8;
            overpower_level   <= 32'hFFFF_FFFF;
            overpower_count   <= 4'd4;
            cfr_enable_shadow <= 2'b00;
            cfr_page_shadow   <= 2'b00;
            pulse_k           <= 8'd0;
            pulse_page        <= 1'b0;
            pulse_antenna     <= 1'b0;
            cfr_pulse_write   <= 1'b0;
            cfr_pulse_address <= 10'd0;
        end else begin
            arm_request      <= 1'b0;
            lane_delay_write <= 1'b0;
            soft_reset       <= 3'b000;
            capture_start    <= 2'b00;
            counter_clear    <= 6'd0;
            ram_write        <= 1'b0;
            ram_write_step   <= 1'b0;
            lane_slip_write  <= 1'b0;
            cfr_pulse_write  <= 1'b0;

            // EVENTS, A NEW EVENT WINS OVER A CLEAR IN THE SAME CYCLE
            if (bus_write && bus_address == ADDRESS_EVENTS)
                events <= (events & ~bus_write_data[11:0]) | events_new;
            else
                events <= events | events_new;

            irq_n <= (events & irq_mask) == 12'd0;

            // RAM POINTER
            if (ram_write_step || ram_read_step)
                ram_pointer <= ram_pointer + 13'd1;
            if (!bus_selected)
                ram_lookahead <= 1'b0;
            else if (bus_read && bus_address == ADDRESS_RAM_DATA)
                ram_lookahead <= 1'b1;

            if (bus_write) begin
                case (bus_address)
                    ADDRESS_CONTROL: begin
                        host_timed      <= bus_write_data[0];
                        playback_enable <= bus_write_data[2:1];
                        tx_enable       <= bus_write_data[9:8];
                    end
                    ADDRESS_ARM:          arm_request <= bus_write_data[0];
                    ADDRESS_IRQ_MASK:     irq_mask    <= bus_write_data[11:0];
                    ADDRESS_FRAME_LENGTH: frame_length <= (frame_length_written < 21'd256)
                                                          ? 21'd256 : frame_length_written;
                    ADDRESS_SOFT_RESET:   soft_reset  <= bus_write_data[2:0];
                    ADDRESS_PLAYBACK_A:   playback_length_a <= playback_length_written;
                    ADDRESS_PLAYBACK_B:   playback_length_b <= playback_length_written;
                    ADDRESS_CAPTURE:      capture_start <= bus_write_data[1:0];
                    ADDRESS_TRIM:         trim_shadow <= {bus_write_data[12:8], bus_write_data[4:0]};
                    ADDRESS_RAMP:         ramp_shadow <= bus_write_data[2:0];
                    ADDRESS_LINK_CONTROL: training    <= bus_write_data[0];
                    ADDRESS_POWER_WINDOW: power_window <= power_window_written;
                    ADDRESS_OVERPOWER_WINDOW:
                                          overpower_window <= overpower_window_written;
                    ADDRESS_OVERPOWER_LEVEL:
                                          overpower_level <= bus_write_data;
                    ADDRESS_OVERPOWER_COUNT:
                                          overpower_count <= overpower_count_written;
                    ADDRESS_RAM_SELECT:   ram_select  <= bus_write_data[1:0];
                    ADDRESS_RAM_ADDRESS:  ram_pointer <= bus_write_data[12:0];
                    ADDRESS_RAM_DATA: begin
                        ram_write      <= 1'b1;
                        ram_write_data <= bus_write_data;
                        ram_write_step <= 1'b1;
                    end
                    ADDRESS_CFR_ENABLE:   cfr_enable_shadow <= bus_write_data[1:0];
                    ADDRESS_CFR_PAGE:     cfr_page_shadow   <= bus_write_data[1:0];
                    ADDRESS_CFR_PULSE_ADDRESS: begin
                        pulse_k       <= bus_write_data[7:0];
                        pulse_page    <= bus_write_data[8];
                        pulse_antenna <= bus_write_data[12];
                    end
                    ADDRESS_CFR_PULSE_DATA: begin
                        cfr_pulse_write   <= !pulse_refused;
                        cfr_pulse_address <= {pulse_antenna, pulse_page, pulse_k};
                        ram_write_data    <= bus_write_data;
                        pulse_k           <= pulse_k + 8'd1;
                    end
                    default: ;
                endcase

                if (counter_hit)
                    counter_clear[counter_index] <= 1'b1;

                if (lane_hit) begin
                    lane_delay_value[lane_index] <= bus_write_data[6:0];
                    lane_delay_write             <= 1'b1;
                end

                if (slip_hit) begin
                    lane_slip_value[slip_index] <= bus_write_data[2:0];
                    lane_slip_write             <= 1'b1;
                end
            end
        end

    // OVER-POWER TRIP
    // A clear loses to a request seen in the same cycle.
    wire overpower_clear = bus_write && bus_address == ADDRESS_OVERPOWER_CLEAR && bus_write_data[0];
    wire overpower_trip_next = overpower_request || (overpower_trip && !overpower_clear);

    always @(posedge clk or posedge reset)
        if (reset)
            overpower_trip <= 1'b0;
        else
            overpower_trip <= overpower_trip_next;

    // TRIP RECORD
    // Taken with the cause, without a synchronizer, because tx holds it from
    // before the request rises until the request has fallen
    reg [63:0] trip_record;

    always @(posedge clk or posedge reset)
        if (reset)
            trip_record <= 64'd0;
        else if (overpower_take)
            trip_record <= overpower_record;

    // TXENABLE PINS
    // Each pin is a flop loaded with the next CONTROL bit and the next trip
    // state, so it keeps the timing of a CONTROL write and cannot glitch when
    // a write and a trip meet in one cycle.
    wire       control_write  = bus_write && bus_address == ADDRESS_CONTROL;
    wire [1:0] tx_enable_next = control_write ? bus_write_data[9:8] : tx_enable;

    always @(posedge clk or posedge reset)
        if (reset)
            txenable <= 2'b00;
        else
            txenable <= overpower_trip_next ? 2'b00 : tx_enable_next;

    // POWER READINGS AND CFR COUNTS
    // The copy follows the held snapshot while spi_cs_n reads high, so every
    // word of one transaction comes from one window, and a snapshot that
    // arrives during a transaction is copied once it ends. The enable leaves
    // in four copies of up to 88 loads a cycle after the synchronized chip select,
    // which is harmless because a read samples its first word at least 16
    // spi_sclk periods after the start.
    // The readings take no reset, which keeps 176 loads off the register
    // reset. The enable is set in the reset, so they copy the snapshot, which
    // the board reset clears, on every cfg edge of the reset and after it.
    reg [175:0] power_reading;
    reg [143:0] count_reading;
    wire [3:0]  reading_open;

    generate
        for (s = 0; s < 4; s = s + 1) begin : reading_enable
            (* keep *) reg open;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    open <= 1'b1;
                else
                    open <= !bus_selected;

            assign reading_open[s] = open;
        end
    endgenerate

    always @(posedge clk) begin
        if (reading_open[0])
            power_reading[87:0] <= power_snapshot[87:0];
        if (reading_open[1])
            power_reading[175:88] <= power_snapshot[175:88];
        if (reading_open[2])
            count_reading[71:0] <= cfr_counts[71:0];
        if (reading_open[3])
            count_reading[143:72] <= cfr_counts[143:72];
    end

    // READBACK
    // Every selection is a case over its index, so no variable part-select
    // builds a shifter.
    reg  [31:0] slot_value;
    reg  [31:0] counter_value;
    reg  [15:0] clock_value;
    reg  [15:0] training_count;
    reg  [31:0] reading_value;
    reg  [31:0] count_value;

    always @(*) begin
        case (slot_offset)
            4'h0, 4'h8: slot_value = {28'd0, slot_read_value[3:0]};
            4'h1, 4'h9: slot_value = slot_read_value[CFG_FREQUENCY +: 32];
            4'h2, 4'hA: slot_value = {16'd0, slot_read_value[CFG_PHASE +: 16]};
            4'h3, 4'hB: slot_value = {16'd0, slot_read_value[CFG_GAIN +: 16]};
            default:    slot_value = 32'd0;
        endcase

        case (counter_index)
            3'd0:    counter_value = counter_values[31:0];
            3'd1:    counter_value = counter_values[63:32];
            3'd2:    counter_value = counter_values[95:64];
            3'd3:    counter_value = counter_values[127:96];
            3'd4:    counter_value = counter_values[159:128];
            default: counter_value = counter_values[191:160];
        endcase

        case (clock_index)
            2'd0:    clock_value = clock_counts[15:0];
            2'd1:    clock_value = clock_counts[31:16];
            2'd2:    clock_value = clock_counts[47:32];
            default: clock_value = clock_counts[63:48];
        endcase

        case (training_index)
            5'd0:    training_count = training_counts[15:0];
            5'd1:    training_count = training_counts[31:16];
            5'd2:    training_count = training_counts[47:32];
            5'd3:    training_count = training_counts[63:48];
            5'd4:    training_count = training_counts[79:64];
            5'd5:    training_count = training_counts[95:80];
            5'd6:    training_count = training_counts[111:96];
            5'd7:    training_count = training_counts[127:112];
            5'd8:    training_count = training_counts[143:128];
            5'd9:    training_count = training_counts[159:144];
            5'd10:   training_count = training_counts[175:160];
            5'd11:   training_count = training_counts[191:176];
            5'd12:   training_count = training_counts[207:192];
            5'd13:   training_count = training_counts[223:208];
            5'd14:   training_count = training_counts[239:224];
            5'd15:   training_count = training_counts[255:240];
            default: training_count = training_counts[271:256];
        endcase

        case (reading_index)
            3'd0:    reading_value = {16'd0, power_reading[15:0]};     // POWER_SEQUENCE
            3'd1:    reading_value = power_reading[47:16];             // POWER_MEAN_A
            3'd2:    reading_value = power_reading[79:48];
            3'd3:    reading_value = power_reading[111:80];
            3'd4:    reading_value = power_reading[143:112];
            default: reading_value = power_reading[175:144];           // POWER_TAKEN
        endcase

        case (count_index)
            3'd7:    count_value = {16'd0, count_reading[15:0]};       // CFR_SEQUENCE
            3'd0:    count_value = count_reading[47:16];               // CFR_PEAKS_A
            3'd1:    count_value = count_reading[79:48];
            3'd2:    count_value = count_reading[111:80];
            default: count_value = count_reading[143:112];             // CFR_DROPS_B
        endcase
    end

    always @(posedge clk or posedge reset)
        if (reset)
            bus_read_data <= 32'd0;
        else if (bus_read) begin
            if (slot_hit)
                bus_read_data <= slot_value;
            else if (counter_hit)
                bus_read_data <= counter_value;
            else if (lane_hit)
                bus_read_data <= {25'd0, lane_delay_value[lane_index]};
            else if (clock_hit)
                bus_read_data <= {16'd0, clock_value};
            else if (slip_hit)
                bus_read_data <= {29'd0, lane_slip_value[slip_index]};
            else if (training_hit)
                bus_read_data <= {16'd0, training_count};
            else if (reading_hit)
                bus_read_data <= reading_value;
            else if (count_hit)
                bus_read_data <= count_value;
            else
                case (bus_address)
                    ADDRESS_ID:           bus_read_data <= IMAGE_ID;
                    ADDRESS_CONTROL:      bus_read_data <= {22'd0, tx_enable, 5'd0,
                                                            playback_enable, host_timed};
                    ADDRESS_STATUS:       bus_read_data <= {20'd0, status};
                    ADDRESS_EVENTS:       bus_read_data <= {20'd0, events};
                    ADDRESS_IRQ_MASK:     bus_read_data <= {20'd0, irq_mask};
                    ADDRESS_FRAME_LENGTH: bus_read_data <= {11'd0, frame_length};
                    ADDRESS_LATENCY:      bus_read_data <= latency;
                    ADDRESS_PLAYBACK_A:   bus_read_data <= {18'd0, playback_length_a};
                    ADDRESS_PLAYBACK_B:   bus_read_data <= {18'd0, playback_length_b};
                    ADDRESS_RAM_SELECT:   bus_read_data <= {30'd0, ram_select};
                    ADDRESS_RAM_ADDRESS:  bus_read_data <= {19'd0, ram_pointer};
                    ADDRESS_RAM_DATA:     bus_read_data <= ram_read_data;
                    ADDRESS_TRIM:         bus_read_data <= {19'd0, trim_shadow[9:5], 3'd0, trim_shadow[4:0]};
                    ADDRESS_TRIM_COMMITTED:
                                          bus_read_data <= {19'd0, trim_committed[9:5], 3'd0,
                                                            trim_committed[4:0]};
                    ADDRESS_RAMP:         bus_read_data <= {29'd0, ramp_shadow};
                    ADDRESS_RAMP_COMMITTED:
                                          bus_read_data <= {29'd0, ramp_committed};
                    ADDRESS_LINK_CONTROL: bus_read_data <= {31'd0, training};
                    ADDRESS_TRAINING_STATUS:
                                          bus_read_data <= {30'd0, training_status};
                    ADDRESS_POWER_WINDOW: bus_read_data <= {27'd0, power_window};
                    ADDRESS_OVERPOWER_WINDOW:
                                          bus_read_data <= {28'd0, overpower_window};
                    ADDRESS_OVERPOWER_LEVEL:
                                          bus_read_data <= overpower_level;
                    ADDRESS_OVERPOWER_COUNT:
                                          bus_read_data <= {28'd0, overpower_count};
                    ADDRESS_TRIP_MEAN_A:  bus_read_data <= trip_record[31:0];
                    ADDRESS_TRIP_MEAN_B:  bus_read_data <= trip_record[63:32];
                    ADDRESS_CFR_ENABLE:   bus_read_data <= {30'd0, cfr_enable_shadow};
                    ADDRESS_CFR_THRESHOLD_A:
                                          bus_read_data <= {17'd0, cfr_threshold[14:0]};
                    ADDRESS_CFR_THRESHOLD_B:
                                          bus_read_data <= {17'd0, cfr_threshold[29:15]};
                    ADDRESS_CFR_PAGE:     bus_read_data <= {30'd0, cfr_page_shadow};
                    ADDRESS_CFR_PULSE_ADDRESS:
                                          bus_read_data <= {19'd0, pulse_antenna, 3'd0, pulse_page, pulse_k};
                    ADDRESS_CFR_PAGE_BUSY:
                                          bus_read_data <= {24'd0, cfr_page_levels, cfr_page_held};
                    ADDRESS_CFR_ENABLE_COMMITTED:
                                          bus_read_data <= {30'd0, cfr_committed[31:30]};
                    ADDRESS_CFR_THRESHOLD_A_COMMITTED:
                                          bus_read_data <= {17'd0, cfr_committed[14:0]};
                    ADDRESS_CFR_THRESHOLD_B_COMMITTED:
                                          bus_read_data <= {17'd0, cfr_committed[29:15]};
                    ADDRESS_CFR_PAGE_COMMITTED:
                                          bus_read_data <= {30'd0, cfr_committed[33:32]};
                    default:              bus_read_data <= 32'd0;
                endcase
        end

endmodule
