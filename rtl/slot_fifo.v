// Slot FIFOs from rx to eng, one EBR each, flushed together under a four-phase handshake.
module slot_fifo #(
    parameter SLOTS        = 8,
    parameter ADDRESS_BITS = 9
) (
    // WRITE SIDE
    input  wire                 rx_clk,
    input  wire                 rx_reset,
    input  wire                 rx_board_reset,   // board reset alone, kept through an rx reset
    input  wire                 flush,            // framing lost
    input  wire [SLOTS-1:0]     write_sample,
    input  wire [35:0]          sample_entry,
    input  wire [SLOTS-1:0]     write_control,
    input  wire [35:0]          control_entry,
    output wire                 write_ready,
    output reg                  overflow,

    // READ SIDE
    input  wire                 eng_clk,
    input  wire                 eng_reset,
    input  wire [SLOTS-1:0]     fifo_read,
    output wire [36*SLOTS-1:0]  fifo_entry,
    output wire [SLOTS-1:0]     fifo_empty
);

    // Not every shared constant is used here
    /* verilator lint_off UNUSEDPARAM */
    `include "duc_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam POINTER_BITS = ADDRESS_BITS + 1;
    localparam HOLD_CYCLES  = 3'd5;

    // Each bit is its own reduction, two LUT levels deep, not a chain
    function [POINTER_BITS-1:0] gray_to_binary;
        input [POINTER_BITS-1:0] gray;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < POINTER_BITS; bit_index = bit_index + 1)
                gray_to_binary[bit_index] = ^(gray >> bit_index);
        end
    endfunction

    // FLUSH HANDSHAKE, RX SIDE
    // The request is set by the rx reset and by a framing loss, and the write
    // side stays closed from the request until eng has dropped its acknowledge,
    // by which time eng has moved its read pointers onto the write pointers.
    reg  flush_request;
    wire flush_acknowledge_synced;

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset)
            flush_request <= 1'b1;
        else if (flush)
            flush_request <= 1'b1;
        else if (flush_acknowledge_synced)
            flush_request <= 1'b0;

    wire write_open = !flush_request && !flush_acknowledge_synced;
    assign write_ready = write_open;

    // FLUSH HANDSHAKE, ENG SIDE
    // After an eng reset the read side also holds for a few cycles, until the
    // synchronized write pointers are valid again.
    wire       flush_synced;
    reg        flush_acknowledge;
    reg  [2:0] hold_count;

    cdc_sync flush_request_sync (
        .clk   (eng_clk),
        .reset (eng_reset),
        .d     (flush_request),
        .q     (flush_synced)
    );

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset) begin
            flush_acknowledge <= 1'b0;
            hold_count        <= HOLD_CYCLES;
        end else begin
            flush_acknowledge <= flush_synced;
            if (hold_count != 3'd0)
                hold_count <= hold_count - 1'b1;
        end

    cdc_sync flush_acknowledge_sync (
        .clk   (rx_clk),
        .reset (rx_reset),
        .d     (flush_acknowledge),
        .q     (flush_acknowledge_synced)
    );

    // SLOTS
    wire [SLOTS-1:0] full_write;

    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : slot

            reg  [POINTER_BITS-1:0] write_pointer;
            reg  [POINTER_BITS-1:0] write_gray;
            wire [POINTER_BITS-1:0] write_gray_synced;
            reg  [POINTER_BITS-1:0] write_pointer_eng;
            reg  [POINTER_BITS-1:0] read_pointer;
            reg  [POINTER_BITS-1:0] read_gray;
            wire [POINTER_BITS-1:0] read_gray_synced;
            reg  [POINTER_BITS-1:0] read_pointer_rx;

            // WRITE POINTER
            // The write pointer runs on the board reset alone. An rx reset that
            // cleared it would make eng see a jump, and with the link clock
            // stopped at W = R = 300 it would read 724 stale entries.
            cdc_sync #(
                .WIDTH (POINTER_BITS)
            ) read_pointer_sync (
                .clk   (rx_clk),
                .reset (rx_reset),
                .d     (read_gray),
                .q     (read_gray_synced)
            );

            always @(posedge rx_clk or posedge rx_reset)
                if (rx_reset)
                    read_pointer_rx <= {POINTER_BITS{1'b0}};
                else
                    read_pointer_rx <= gray_to_binary(read_gray_synced);

            // FULL FLAG
            // The flag is a register that equals the comparison of
            // write_pointer with read_pointer_rx in every cycle in which a
            // write can come. It is computed a cycle ahead from the values
            // both pointers take at the edge: read_pointer_rx takes the
            // converted synchronizer output, and write_pointer steps exactly
            // when a write is accepted. So the overflow flag of the eight
            // slots sits a register after the comparison, not seven LUT
            // levels after the pointers. The flag has no reset. Both resets
            // hold their pointers and the synchronizer still, and while the
            // clock runs in reset the flag follows them. A reset asserted
            // while the rx clock is stopped can leave it stale, but a reset
            // also sets the flush request, which keeps the write side closed
            // for the whole flush handshake, many rx cycles, and the flag is
            // right again after one. A simulation assertion below compares it
            // with the pointers whenever the write side is open.
            wire full_now = write_pointer[ADDRESS_BITS] != read_pointer_rx[ADDRESS_BITS]
                         && write_pointer[ADDRESS_BITS-1:0] == read_pointer_rx[ADDRESS_BITS-1:0];
            wire write  = (write_sample[s] || write_control[s]) && write_open && !flush;
            reg  full;
            wire accept = write && !full;
            // write_next_gray is a register that holds the Gray code of
            // write_pointer + 1, so that no adder sits between the accept
            // decision and the flag: with a wire, synthesis folded the step
            // into an add of accept. It is loaded every cycle from the
            // pointer's own next value, with no reset, so it is right one
            // edge after any start.
            wire [POINTER_BITS-1:0] write_step = write_pointer + 1'b1;
            wire [POINTER_BITS-1:0] write_after = write_step + 1'b1;
            reg  [POINTER_BITS-1:0] write_next_gray;

            always @(posedge rx_clk)
                write_next_gray <= accept ? write_after ^ (write_after >> 1) : write_step ^ (write_step >> 1);

            // The pointers are compared in Gray code, because the conversion
            // of the synchronized read pointer to binary is a chain of seven
            // LUT levels. Binary w and r differ in the top bit alone exactly
            // when their Gray codes differ in the top two bits alone.
            // write_gray always holds the Gray code of write_pointer. Both
            // comparisons are kept as nets, so that synthesis cannot push
            // the accept choice into them.
            wire [POINTER_BITS-1:0] full_gray = read_gray_synced ^ {2'b11, {(POINTER_BITS-2){1'b0}}};
            (* keep *) wire full_if_kept    = write_gray == full_gray;
            (* keep *) wire full_if_stepped = write_next_gray == full_gray;

            always @(posedge rx_clk)
                full <= accept ? full_if_stepped : full_if_kept;

            assign full_write[s] = write && full;

`ifndef SYNTHESIS
            // Simulation assertion of the flag, in every testbench that holds
            // the slot FIFOs as RTL
            always @(posedge rx_clk)
                if (write_open && full !== full_now)
                    $fatal(1, "slot_fifo slot %0d: full flag %b, pointers give %b", s, full, full_now);
`endif

            always @(posedge rx_clk or posedge rx_board_reset)
                if (rx_board_reset) begin
                    write_pointer <= {POINTER_BITS{1'b0}};
                    write_gray    <= {POINTER_BITS{1'b0}};
                end else if (accept) begin
                    write_pointer <= write_step;
                    write_gray    <= write_step ^ (write_step >> 1);
                end

            // READ POINTER
            cdc_sync #(
                .WIDTH (POINTER_BITS)
            ) write_pointer_sync (
                .clk   (eng_clk),
                .reset (eng_reset),
                .d     (write_gray),
                .q     (write_gray_synced)
            );

            // HOLD
            // Each slot keeps its own copy of the hold, because one hold net
            // reached the read pointers and output registers of all eight
            // slots. The copy follows the synchronized request one cycle
            // later, which is the cycle the acknowledge rises, so the read
            // side holds whenever the acknowledge is up.
            (* keep *) reg hold;

            (* keep *)
            always @(posedge eng_clk or posedge eng_reset)
                if (eng_reset)
                    hold <= 1'b1;
                else
                    hold <= flush_synced || hold_count > 3'd1;

            // SHOW-AHEAD OUTPUT
            // Two entries (head and next) sit in registers after the EBR
            // output register. A read is issued from registered state only,
            // so the pop of the engine never reaches the EBR. An entry arrives
            // two cycles after its issue, and two pops in every three cycles
            // are sustained. Head and next carry no reset, because count
            // qualifies them.
            wire [35:0] read_data;
            reg         issued;
            reg         arriving;
            reg  [1:0]  count;
            reg  [35:0] head;
            reg  [35:0] next_entry;
            reg         discard;

            wire available = write_pointer_eng != read_pointer;
            wire [2:0] pending = count + issued + arriving;
            wire issue     = !hold && available && pending < 3'd2;
            wire [POINTER_BITS-1:0] read_next = read_pointer + 1'b1;

            wire shown       = !hold && !discard && count != 2'd0;
            wire pop_engine  = fifo_read[s] && shown;
            wire pop_discard = !hold && discard && count != 2'd0 && head[35:34] != ENTRY_RESTART;
            wire pop         = pop_engine || pop_discard;
            wire [1:0] kept  = count - pop;

            assign fifo_entry[36*s +: 36] = head;
            assign fifo_empty[s]          = !shown;

            block_ram_wide #(.OUTPUT_REGISTER(1)) entries (
                .write_clk     (rx_clk),
                .write_enable  (accept),
                .write_address (write_pointer[ADDRESS_BITS-1:0]),
                .write_data    (write_control[s] ? control_entry : sample_entry),
                .read_clk      (eng_clk),
                .read_enable   (issue),
                .read_address  (read_pointer[ADDRESS_BITS-1:0]),
                .read_data     (read_data)
            );

            always @(posedge eng_clk or posedge eng_reset)
                if (eng_reset) begin
                    write_pointer_eng <= {POINTER_BITS{1'b0}};
                    read_pointer      <= {POINTER_BITS{1'b0}};
                    read_gray         <= {POINTER_BITS{1'b0}};
                    issued            <= 1'b0;
                    arriving          <= 1'b0;
                    count             <= 2'd0;
                    discard           <= 1'b1;
                end else begin
                    write_pointer_eng <= gray_to_binary(write_gray_synced);
                    if (hold) begin
                        read_pointer <= write_pointer_eng;
                        read_gray    <= write_pointer_eng ^ (write_pointer_eng >> 1);
                        issued       <= 1'b0;
                        arriving     <= 1'b0;
                        count        <= 2'd0;
                        discard      <= 1'b1;
                    end else begin
                        if (issue) begin
                            read_pointer <= read_next;
                            read_gray    <= read_next ^ (read_next >> 1);
                        end
                        issued   <= issue;
                        arriving <= issued;
                        count    <= kept + arriving;
                        if (discard && count != 2'd0 && head[35:34] == ENTRY_RESTART)
                            discard <= 1'b0;
                    end
                end

            always @(posedge eng_clk)
                if (!hold) begin
                    if (pop && count == 2'd2)
                        head <= next_entry;
                    if (arriving && kept == 2'd0)
                        head <= read_data;
                    if (arriving && kept == 2'd1)
                        next_entry <= read_data;
                end
        end
    endgenerate

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset)
            overflow <= 1'b0;
        else
            overflow <= |full_write;

endmodule
