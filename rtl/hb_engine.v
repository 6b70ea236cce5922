// Half-band engine: HB1 and HB2 as shift-and-add, rounding and the alignment-buffer write port.
module hb_engine (
    input  wire         eng_clk,
    input  wire         eng_reset,
    input  wire         kill,

    // TASK, REGISTERED BY THE SCHEDULER
    input  wire         task_valid,
    input  wire [1:0]   task_kind,        // fill, 5, 10 or 20 MHz
    input  wire [1:0]   task_column,
    input  wire         task_phase,       // 5 MHz: second CF output of the result
    input  wire [71:0]  task_data0,       // {y0 I, y0 Q, y1 I, y1 Q}
    input  wire [71:0]  task_data1,       // 20 MHz: the odd sample of the pair
    input  wire [11:0]  task_index,       // buffer index of the first sample
    input  wire [7:0]   task_distance,    // Sw minus task_index, signed, floored at -4
    input  wire         task_epoch_old,
    input  wire         task_epoch_new,
    input  wire [3:0]   task_mask,
    input  wire [2:0]   task_hb1_pointer,
    input  wire [2:0]   task_hb1_fill,
    input  wire [2:0]   task_hb2_pointer,
    input  wire [1:0]   task_hb2_fill,

    // ALIGNMENT BUFFER WRITE PORT
    output reg  [3:0]   buffer_write_enable,
    output reg  [35:0]  buffer_write_address,   // nine bits per bank
    output reg  [143:0] buffer_write_data       // 36 bits per bank
);

`include "filter_coefficients.vh"

    localparam KIND_FILL = 2'd0;
    localparam KIND_5    = 2'd1;
    localparam KIND_10   = 2'd2;
    localparam KIND_20   = 2'd3;

    localparam LAST = 18;   // format stage

    localparam integer D0 = {{14{HB_D0[17]}}, HB_D0};
    localparam integer D1 = {{14{HB_D1[17]}}, HB_D1};
    localparam integer D2 = {{14{HB_D2[17]}}, HB_D2};

    // ROUNDING
    // Round half up and saturate. The value fits when the bits above the
    // result all repeat its sign, a check without a comparator.
    // The bits below the rounding point are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    function [17:0] round_hb1;
        input signed [39:0] acc;
        reg [39:0] sum;
        begin
            sum = acc + 40'sd32768;
            if (sum[39:33] == {7{sum[39]}})
                round_hb1 = sum[33:16];
            else
                round_hb1 = sum[39] ? 18'h20000 : 18'h1ffff;
        end
    endfunction

    function [15:0] round_hb2;
        input signed [39:0] acc;
        reg [39:0] sum;
        begin
            sum = acc + 40'sd131072;
            if (sum[39:33] == {7{sum[39]}})
                round_hb2 = sum[33:18];
            else
                round_hb2 = sum[39] ? 16'h8000 : 16'h7fff;
        end
    endfunction

    function [15:0] round_quarter;
        input [17:0] x;
        reg [18:0] sum;
        begin
            sum = {x[17], x} + 19'd2;
            if (sum[18] == sum[17])
                round_quarter = sum[17:2];
            else
                round_quarter = sum[18] ? 16'h8000 : 16'h7fff;
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // CONTROL PIPELINE
    // Stage numbers count cycles after the task register. Fields that only
    // travel are kept in LUT RAM between the stages that read them.
    reg [LAST:1] valid;
    reg [1:0]    kind_1;
    reg [1:0]    column_1;
    reg [11:0]   index_1;
    reg [7:0]    distance_1;
    reg [1:0]    epochs_1;
    reg [3:0]    mask_1;
    reg [127:0]  wide_data_1;      // 20 MHz samples, rounded to 16 bits
    integer tap, bank_number, sample_number, index_sample, field_sample;

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset)
            valid <= {LAST{1'b0}};
        else if (kill)
            valid <= {LAST{1'b0}};
        else
            valid <= {valid[LAST-1:1], task_valid};

    always @(posedge eng_clk) begin
        kind_1      <= task_kind;
        column_1    <= task_column;
        index_1     <= task_index;
        distance_1  <= task_distance;
        epochs_1    <= {task_epoch_new, task_epoch_old};
        mask_1      <= task_mask;
        wide_data_1 <= {round_quarter(task_data0[71:54]), round_quarter(task_data0[53:36]),
                        round_quarter(task_data0[35:18]), round_quarter(task_data0[17:0]),
                        round_quarter(task_data1[71:54]), round_quarter(task_data1[53:36]),
                        round_quarter(task_data1[35:18]), round_quarter(task_data1[17:0])};
    end

    // HB2 input fields, stage 8
    wire [1:0]  kind_8;
    wire [1:0]  column_8;
    wire [2:0]  hb2_pointer_8;
    wire [1:0]  hb2_fill_8;
    wire [71:0] pair_data_8;       // 10 MHz HB2 input
    reg  [1:0]  hb2_fill_9;

    engine_fixed_delay #(.WIDTH(81), .DELAY(8)) hb2_fields (
        .clk   (eng_clk),
        .reset (eng_reset),
        .d     ({task_kind, task_column, task_hb2_pointer, task_hb2_fill, task_data0}),
        .q     ({kind_8, column_8, hb2_pointer_8, hb2_fill_8, pair_data_8})
    );

    always @(posedge eng_clk)
        hb2_fill_9 <= hb2_fill_8;

    // Output fields, stages 16 to 18
    wire [1:0]   kind_16;
    wire [1:0]   column_17;
    wire [11:0]  index_17;
    wire [7:0]   distance_17;
    wire [1:0]   epochs_17;
    wire [3:0]   mask_17;
    wire [127:0] wide_data_17;
    reg  [1:0]   column_18;
    reg  [3:0]   mask_18;

    engine_fixed_delay #(.WIDTH(156), .DELAY(16)) output_fields (
        .clk   (eng_clk),
        .reset (eng_reset),
        .d     ({column_1, index_1, distance_1, epochs_1, mask_1, wide_data_1}),
        .q     ({column_17, index_17, distance_17, epochs_17, mask_17, wide_data_17})
    );

    engine_fixed_delay #(.WIDTH(2), .DELAY(15)) kind_field (
        .clk   (eng_clk),
        .reset (eng_reset),
        .d     (kind_1),
        .q     (kind_16)
    );

    always @(posedge eng_clk) begin
        column_18 <= column_17;
        mask_18   <= mask_17;
    end

    // HB1 DELAY LINE
    // Bank k keeps x1[p] at address p+1+k, read at address p by task p. As in
    // the CF engine, the write lands a cycle after the read, and the
    // scheduler keeps the tasks of one column at least three cycles apart.
    // The read data leaves the block RAM output register at stage 2 and is
    // zeroed by the fill count on the way into the adders.
    reg  [35:0] hb1_input_1;
    reg  [35:0] hb1_input_2;
    reg         hb1_write_enable;
    reg  [4:0]  hb1_write_address [0:4];
    reg  [2:0]  hb1_fill_1;
    reg  [4:0]  hb1_live_2;
    wire [35:0] hb1_bank_data [0:4];
    wire [35:0] hb1_tap_2 [0:4];

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset)
            hb1_write_enable <= 1'b0;
        else
            hb1_write_enable <= task_valid && task_kind == KIND_5 && !kill;

    always @(posedge eng_clk) begin
        hb1_input_1 <= task_phase ? task_data0[35:0] : task_data0[71:36];
        hb1_input_2 <= hb1_input_1;
        hb1_fill_1  <= task_hb1_fill;
        for (tap = 0; tap < 5; tap = tap + 1) begin
            hb1_write_address[tap] <= {task_column, task_hb1_pointer + 3'd1 + tap[2:0]};
            hb1_live_2[tap]        <= (tap < hb1_fill_1);
        end
    end

    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : hb1_bank
            engine_delay_ram #(.WIDTH(36), .ADDRESS_BITS(5)) line (
                .clk           (eng_clk),
                .write_enable  (hb1_write_enable),
                .write_address (hb1_write_address[k]),
                .write_data    (hb1_input_1),
                .read_address  ({task_column, task_hb1_pointer}),
                .read_data     (hb1_bank_data[k])
            );

            assign hb1_tap_2[k] = hb1_live_2[k] ? hb1_bank_data[k] : 36'd0;
        end
    endgenerate

    // HB1 SUMMING PHASE
    // Taps 0..4 are x1[p-1]..x1[p-5]. The delay phase is x1[p-2].
    reg signed [18:0] hb1_fold_i_3 [0:2];
    reg signed [18:0] hb1_fold_q_3 [0:2];
    wire [35:0]       hb1_delay_8;

    engine_fixed_delay #(.WIDTH(36), .DELAY(6)) hb1_delay (
        .clk   (eng_clk),
        .reset (eng_reset),
        .d     (hb1_tap_2[1]),
        .q     (hb1_delay_8)
    );

    always @(posedge eng_clk) begin
        hb1_fold_i_3[0] <= $signed(hb1_input_2[35:18]) + $signed(hb1_tap_2[4][35:18]);
        hb1_fold_q_3[0] <= $signed(hb1_input_2[17:0])  + $signed(hb1_tap_2[4][17:0]);
        hb1_fold_i_3[1] <= $signed(hb1_tap_2[0][35:18]) + $signed(hb1_tap_2[3][35:18]);
        hb1_fold_q_3[1] <= $signed(hb1_tap_2[0][17:0])  + $signed(hb1_tap_2[3][17:0]);
        hb1_fold_i_3[2] <= $signed(hb1_tap_2[1][35:18]) + $signed(hb1_tap_2[2][35:18]);
        hb1_fold_q_3[2] <= $signed(hb1_tap_2[1][17:0])  + $signed(hb1_tap_2[2][17:0]);
    end

    wire signed [39:0] hb1_sum_i_7;
    wire signed [39:0] hb1_sum_q_7;
    reg  [35:0]        hb1_output_8;

    engine_csd_sum #(.C0(D0), .C1(D1), .C2(D2)) hb1_i (
        .clk(eng_clk), .a0(hb1_fold_i_3[0]), .a1(hb1_fold_i_3[1]), .a2(hb1_fold_i_3[2]),
        .sum(hb1_sum_i_7));
    engine_csd_sum #(.C0(D0), .C1(D1), .C2(D2)) hb1_q (
        .clk(eng_clk), .a0(hb1_fold_q_3[0]), .a1(hb1_fold_q_3[1]), .a2(hb1_fold_q_3[2]),
        .sum(hb1_sum_q_7));

    always @(posedge eng_clk)
        hb1_output_8 <= {round_hb1(hb1_sum_i_7), round_hb1(hb1_sum_q_7)};

    // HB2 INPUTS
    // 5 MHz takes the two HB1 outputs, 10 MHz the two CF outputs of the result.
    wire [35:0] hb2_first_8  = (kind_8 == KIND_5) ? hb1_output_8 : pair_data_8[71:36];
    wire [35:0] hb2_second_8 = (kind_8 == KIND_5) ? hb1_delay_8 : pair_data_8[35:0];

    // HB2 DELAY LINE
    // Task q holds x2[2q] and x2[2q+1] and reads x2[2q-1-k] from bank k at
    // address q. Banks 0, 2 and 4 take x2[2q+1] at q+1, q+2 and q+3, banks 1
    // and 3 take x2[2q] at q+1 and q+2. The writes land at the end of stage
    // 9, where the 5 MHz inputs from HB1 are ready. The read takes its
    // address a cycle earlier, straight from the field delay, so its data
    // leaves the output register at stage 10 as a read at stage 9 would.
    // Tasks of one column are three cycles apart, so the read still follows
    // the last write of the column.
    reg         hb2_write_enable;
    wire [4:0]  hb2_read_address = {column_8, hb2_pointer_8};
    reg  [4:0]  hb2_write_address [0:4];
    reg  [35:0] hb2_first  [9:11];
    reg  [35:0] hb2_second [9:11];
    reg  [4:0]  hb2_live_10;
    wire [35:0] hb2_bank_data [0:4];
    reg  [35:0] hb2_tap_11 [0:4];

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset)
            hb2_write_enable <= 1'b0;
        else
            hb2_write_enable <= valid[8] && (kind_8 == KIND_5 || kind_8 == KIND_10) && !kill;

    always @(posedge eng_clk) begin
        hb2_write_address[0] <= {column_8, hb2_pointer_8 + 3'd1};
        hb2_write_address[1] <= {column_8, hb2_pointer_8 + 3'd1};
        hb2_write_address[2] <= {column_8, hb2_pointer_8 + 3'd2};
        hb2_write_address[3] <= {column_8, hb2_pointer_8 + 3'd2};
        hb2_write_address[4] <= {column_8, hb2_pointer_8 + 3'd3};
        hb2_first[9]         <= hb2_first_8;
        hb2_second[9]        <= hb2_second_8;
        hb2_first[10]        <= hb2_first[9];
        hb2_second[10]       <= hb2_second[9];
        hb2_first[11]        <= hb2_first[10];
        hb2_second[11]       <= hb2_second[10];
        for (bank_number = 0; bank_number < 5; bank_number = bank_number + 1)
            hb2_live_10[bank_number] <= (bank_number < {hb2_fill_9, 1'b0});
    end

    generate
        for (k = 0; k < 5; k = k + 1) begin : hb2_bank
            engine_delay_ram #(.WIDTH(36), .ADDRESS_BITS(5)) line (
                .clk           (eng_clk),
                .write_enable  (hb2_write_enable),
                .write_address (hb2_write_address[k]),
                .write_data    ((k % 2 == 0) ? hb2_second[9] : hb2_first[9]),
                .read_address  (hb2_read_address),
                .read_data     (hb2_bank_data[k])
            );

            always @(posedge eng_clk)
                hb2_tap_11[k] <= hb2_live_10[k] ? hb2_bank_data[k] : 36'd0;
        end
    endgenerate

    // HB2 SUMMING PHASES
    // With x[m] the first input and taps 0..4 = x[m-1]..x[m-5]:
    // z0 = HB(x[m]..x[m-5]), z1 = x[m-2], z2 = HB(x[m+1]..x[m-4]), z3 = x[m-1].
    reg signed [18:0] z0_fold_i_12 [0:2];
    reg signed [18:0] z0_fold_q_12 [0:2];
    reg signed [18:0] z2_fold_i_12 [0:2];
    reg signed [18:0] z2_fold_q_12 [0:2];
    wire [31:0]       z1_delay_17;       // rounded to 16 bits
    wire [31:0]       z3_delay_17;

    engine_fixed_delay #(.WIDTH(64), .DELAY(6)) delay_phases (
        .clk   (eng_clk),
        .reset (eng_reset),
        .d     ({round_quarter(hb2_tap_11[1][35:18]), round_quarter(hb2_tap_11[1][17:0]),
                 round_quarter(hb2_tap_11[0][35:18]), round_quarter(hb2_tap_11[0][17:0])}),
        .q     ({z1_delay_17, z3_delay_17})
    );

    always @(posedge eng_clk) begin
        z0_fold_i_12[0] <= $signed(hb2_first[11][35:18])  + $signed(hb2_tap_11[4][35:18]);
        z0_fold_q_12[0] <= $signed(hb2_first[11][17:0])   + $signed(hb2_tap_11[4][17:0]);
        z0_fold_i_12[1] <= $signed(hb2_tap_11[0][35:18])  + $signed(hb2_tap_11[3][35:18]);
        z0_fold_q_12[1] <= $signed(hb2_tap_11[0][17:0])   + $signed(hb2_tap_11[3][17:0]);
        z0_fold_i_12[2] <= $signed(hb2_tap_11[1][35:18])  + $signed(hb2_tap_11[2][35:18]);
        z0_fold_q_12[2] <= $signed(hb2_tap_11[1][17:0])   + $signed(hb2_tap_11[2][17:0]);

        z2_fold_i_12[0] <= $signed(hb2_second[11][35:18]) + $signed(hb2_tap_11[3][35:18]);
        z2_fold_q_12[0] <= $signed(hb2_second[11][17:0])  + $signed(hb2_tap_11[3][17:0]);
        z2_fold_i_12[1] <= $signed(hb2_first[11][35:18])  + $signed(hb2_tap_11[2][35:18]);
        z2_fold_q_12[1] <= $signed(hb2_first[11][17:0])   + $signed(hb2_tap_11[2][17:0]);
        z2_fold_i_12[2] <= $signed(hb2_tap_11[0][35:18])  + $signed(hb2_tap_11[1][35:18]);
        z2_fold_q_12[2] <= $signed(hb2_tap_11[0][17:0])   + $signed(hb2_tap_11[1][17:0]);
    end

    wire signed [39:0] z0_sum_i_16;
    wire signed [39:0] z0_sum_q_16;
    wire signed [39:0] z2_sum_i_16;
    wire signed [39:0] z2_sum_q_16;
    reg  [31:0]        z0_output_17;
    reg  [31:0]        z2_output_17;

    engine_csd_sum #(.C0(D0), .C1(D1), .C2(D2)) z0_i (
        .clk(eng_clk), .a0(z0_fold_i_12[0]), .a1(z0_fold_i_12[1]), .a2(z0_fold_i_12[2]),
        .sum(z0_sum_i_16));
    engine_csd_sum #(.C0(D0), .C1(D1), .C2(D2)) z0_q (
        .clk(eng_clk), .a0(z0_fold_q_12[0]), .a1(z0_fold_q_12[1]), .a2(z0_fold_q_12[2]),
        .sum(z0_sum_q_16));
    engine_csd_sum #(.C0(D0), .C1(D1), .C2(D2)) z2_i (
        .clk(eng_clk), .a0(z2_fold_i_12[0]), .a1(z2_fold_i_12[1]), .a2(z2_fold_i_12[2]),
        .sum(z2_sum_i_16));
    engine_csd_sum #(.C0(D0), .C1(D1), .C2(D2)) z2_q (
        .clk(eng_clk), .a0(z2_fold_q_12[0]), .a1(z2_fold_q_12[1]), .a2(z2_fold_q_12[2]),
        .sum(z2_sum_q_16));

    always @(posedge eng_clk) begin
        z0_output_17 <= {round_hb2(z0_sum_i_16), round_hb2(z0_sum_q_16)};
        z2_output_17 <= {round_hb2(z2_sum_i_16), round_hb2(z2_sum_q_16)};
    end

    // OUTPUT SAMPLES
    // Each sample has its own kept copy of the kind decode, because the two
    // kind bits drove all 128 sample flops.
    wire [127:0] samples_18;   // {z0, z1, z2, z3}, each {I, Q}
    wire [127:0] chain_17 = {z0_output_17, z1_delay_17, z2_output_17, z3_delay_17};

    generate
        for (k = 0; k < 4; k = k + 1) begin : output_sample
            (* keep *) reg fill_17;
            (* keep *) reg wide_17;
            reg [31:0] sample_18;

            (* keep *)
            always @(posedge eng_clk) begin
                fill_17 <= kind_16 == KIND_FILL;
                wide_17 <= kind_16 == KIND_20;
            end

            always @(posedge eng_clk)
                if (fill_17)
                    sample_18 <= 32'd0;
                else if (wide_17)
                    sample_18 <= wide_data_17[32*k +: 32];
                else
                    sample_18 <= chain_17[32*k +: 32];

            assign samples_18[32*k +: 32] = sample_18;
        end
    endgenerate

    // BUFFER WRITE
    // Sample k goes to index b+k, bank (b+k+slot) mod 4, address {slot, (b+k)[8:2]}.
    // The index, tag and epoch of each sample are formed at stage 17 and
    // registered, so that the banks only select among flops at stage 18.
    // Each bank registers its own kept copies of the sample select at stage
    // 17 from the same fields, so the select matches the stage 18 fields
    // from the first clock edge on. One decode drove the write data of all
    // four banks, 172 loads a bit, and one copy per bank still drove 131, so
    // the sample bits and the tag, address and enable take a copy each.
    reg [11:0] sample_index_17 [0:3];
    reg [3:0]  sample_tag_18   [0:3];   // epoch and index bits 11:9
    reg [6:0]  sample_place_18 [0:3];   // index bits 8:2
    reg [31:0] sample_word     [0:3];

    always @(*)
        for (index_sample = 0; index_sample < 4; index_sample = index_sample + 1)
            sample_index_17[index_sample] = index_17 + index_sample[11:0];

    always @(posedge eng_clk)
        for (field_sample = 0; field_sample < 4; field_sample = field_sample + 1) begin
            sample_tag_18[field_sample]   <= {($signed(distance_17) <= $signed(field_sample[7:0])) ?
                                                  epochs_17[1] : epochs_17[0],
                                              sample_index_17[field_sample][11:9]};
            sample_place_18[field_sample] <= sample_index_17[field_sample][8:2];
        end

    always @(*)
        for (sample_number = 0; sample_number < 4; sample_number = sample_number + 1)
            sample_word[sample_number] = samples_18[127-32*sample_number -: 32];

    generate
        for (k = 0; k < 4; k = k + 1) begin : write_bank
            (* keep *) reg [1:0] sample_of_bank;
            (* keep *) reg [1:0] field_of_bank;

            (* keep *)
            always @(posedge eng_clk) begin
                sample_of_bank <= k[1:0] - index_17[1:0] - column_17;
                field_of_bank  <= k[1:0] - index_17[1:0] - column_17;
            end

            always @(posedge eng_clk or posedge eng_reset)
                if (eng_reset)
                    buffer_write_enable[k] <= 1'b0;
                else
                    buffer_write_enable[k] <= valid[LAST] && mask_18[field_of_bank] && !kill;

            always @(posedge eng_clk) begin
                buffer_write_address[9*k +: 9] <= {column_18, sample_place_18[field_of_bank]};
                buffer_write_data[36*k +: 36]  <= {sample_tag_18[field_of_bank], sample_word[sample_of_bank]};
            end
        end
    endgenerate

endmodule
