// Alignment buffer of one group: four banks written by the engine and read by index from tx.
module align_buffer (
    // ENGINE WRITE PORT
    input  wire         eng_clk,
    input  wire [3:0]   write_enable,
    input  wire [35:0]  write_address,   // nine bits per bank
    input  wire [143:0] write_data,      // 36 bits per bank

    // TX READ PORT
    input  wire         tx_clk,
    input  wire         tx_reset,
    input  wire         buffer_read,
    input  wire [11:0]  buffer_index,
    output wire [143:0] buffer_entries   // slot 0 in bits 35:0, from flops
);

    // READ AND WRITE-BACK SEQUENCE
    // A read in cycle r is written back in cycle r+1 with its index bits
    // b[11:9] XOR 4. The tx side reads at most every other cycle, so port B
    // alternates between the two. The write-back keeps the tag alone and
    // clears the sample and epoch, which no read uses once the tag fails.
    // It then needs nothing from the block RAM output, whose clock-to-out
    // leaves no time for a path back into the same block at tx speed.
    //
    // The accept ignores tx_reset, which keeps the domain reset net off the
    // read index enables. A read during the reset only loads read_index,
    // because write_back and slot_shift are held in reset, and every read
    // after the release loads read_index again before either of them takes it.
    reg        write_back;
    reg [11:0] read_index;
    wire       read_accept = buffer_read && !write_back;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            write_back <= 1'b0;
        else
            write_back <= read_accept;

    always @(posedge tx_clk)
        if (read_accept)
            read_index <= buffer_index;

    wire [8:0]  port_index = write_back ? read_index[8:0] : buffer_index[8:0];
    wire [35:0] stale_tag  = {1'b0, ~read_index[11], read_index[10:9], 32'd0};

    // BANKS
    // Bank m holds slot (m - b) mod 4 of index b at address {slot, b[8:2]}.
    // A 36-bit bank with a second write port is two DP16KD in 1024 x 18.
    // Port B reads through its output register, which takes the place of a
    // flop after the bank, so the entry shows two cycles after its read. Port
    // B reads before it writes, so the write-back loads the read entry into
    // the latch again, and the output register holds it for one more cycle.
    wire [35:0] captured [0:3];

    genvar m, half;
    generate
        for (m = 0; m < 4; m = m + 1) begin : bank
            wire [1:0] slot = m[1:0] - port_index[1:0];
            wire [8:0] port_address = {slot, port_index[8:2]};

            for (half = 0; half < 2; half = half + 1) begin : part
                /* verilator lint_off PINCONNECTEMPTY */
                // Port A only writes
                block_ram_dual #(
                    .WIDTH             (18),
                    .ADDRESS_BITS      (10),
                    .OUTPUT_REGISTER_B (1),
                    .WRITE_MODE_B      ("READBEFOREWRITE")
                ) ram (
                    .clk_a        (eng_clk),
                    .enable_a     (write_enable[m]),
                    .write_a      (1'b1),
                    .address_a    ({1'b0, write_address[9*m +: 9]}),
                    .write_data_a (write_data[36*m + 18*half +: 18]),
                    .read_data_a  (),
                    .clk_b        (tx_clk),
                    .enable_b     (1'b1),
                    .write_b      (write_back),
                    .address_b    ({1'b0, port_address}),
                    .write_data_b (stale_tag[18*half +: 18]),
                    .read_data_b  (captured[m][18*half +: 18])
                );
                /* verilator lint_on PINCONNECTEMPTY */
            end
        end
    endgenerate

    // SLOT ORDER
    // Output slot m takes bank (m + shift) mod 4. Every 18 bits of a slot
    // have their own kept copy of the shift, because one pair of bits drove
    // all 144 output multiplexers. Synthesis takes the last select through
    // the slice's PFUMX, so one LUT level follows the block RAM output
    // register. Left to abc9, the multiplexer became a chain of three LUTs
    // on the slowest tx path.
    genvar bit_number;
    generate
        for (m = 0; m < 4; m = m + 1) begin : slot_order
            for (half = 0; half < 2; half = half + 1) begin : part
                (* keep *) reg [1:0] slot_shift;

                (* keep *)
                always @(posedge tx_clk or posedge tx_reset)
                    if (tx_reset)
                        slot_shift <= 2'd0;
                    else
                        slot_shift <= read_index[1:0];

                wire [17:0] near_pair = slot_shift[0] ? captured[(m + 1) % 4][18*half +: 18] :
                                                        captured[m][18*half +: 18];
                wire [17:0] far_pair  = slot_shift[0] ? captured[(m + 3) % 4][18*half +: 18] :
                                                        captured[(m + 2) % 4][18*half +: 18];

                for (bit_number = 0; bit_number < 18; bit_number = bit_number + 1) begin : select
`ifdef SYNTHESIS
                    PFUMX pair (
                        .ALUT (far_pair[bit_number]),
                        .BLUT (near_pair[bit_number]),
                        .C0   (slot_shift[1]),
                        .Z    (buffer_entries[36*m + 18*half + bit_number])
                    );
`else
                    assign buffer_entries[36*m + 18*half + bit_number] =
                        slot_shift[1] ? far_pair[bit_number] : near_pair[bit_number];
`endif
                end
            end
        end
    endgenerate

endmodule
