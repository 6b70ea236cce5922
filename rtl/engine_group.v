// Engine group: scheduler, channel-filter and half-band engines and the alignment buffer of four slots.
module engine_group (
    input  wire         eng_clk,
    input  wire         eng_reset,

    // SLOT FIFOS
    input  wire [143:0] fifo_entry,
    input  wire [3:0]   fifo_empty,
    output wire [3:0]   fifo_read,

    // CONFIGURATION OF THE GROUP'S FOUR SLOTS
    input  wire [271:0] next_config,
    input  wire         next_valid,
    input  wire [271:0] committed_config,

    // ALIGNMENT BUFFER READ PORT
    input  wire         tx_clk,
    input  wire         tx_reset,
    input  wire         buffer_read,
    input  wire [11:0]  buffer_index,
    output wire [143:0] buffer_entries
);

    wire        kill;

    wire        cf_task_valid;
    wire        cf_task_marker;
    wire [1:0]  cf_task_column;
    wire [31:0] cf_task_payload;
    wire [4:0]  cf_task_pointer;
    wire [4:0]  cf_task_fill;

    wire        cf_result_valid;
    wire        cf_result_marker;
    wire [1:0]  cf_result_column;
    wire [71:0] cf_result_data;
    wire [1:0]  cf_next_column;

    wire        hb_task_valid;
    wire [1:0]  hb_task_kind;
    wire [1:0]  hb_task_column;
    wire        hb_task_phase;
    wire [71:0] hb_task_data0;
    wire [71:0] hb_task_data1;
    wire [11:0] hb_task_index;
    wire [7:0]  hb_task_distance;
    wire        hb_task_epoch_old;
    wire        hb_task_epoch_new;
    wire [3:0]  hb_task_mask;
    wire [2:0]  hb_task_hb1_pointer;
    wire [2:0]  hb_task_hb1_fill;
    wire [2:0]  hb_task_hb2_pointer;
    wire [1:0]  hb_task_hb2_fill;

    wire [3:0]   buffer_write_enable;
    wire [35:0]  buffer_write_address;
    wire [143:0] buffer_write_data;

    scheduler scheduler (
        .eng_clk             (eng_clk),
        .eng_reset           (eng_reset),
        .fifo_entry          (fifo_entry),
        .fifo_empty          (fifo_empty),
        .fifo_read           (fifo_read),
        .next_config         (next_config),
        .next_valid          (next_valid),
        .committed_config    (committed_config),
        .kill                (kill),
        .cf_task_valid       (cf_task_valid),
        .cf_task_marker      (cf_task_marker),
        .cf_task_column      (cf_task_column),
        .cf_task_payload     (cf_task_payload),
        .cf_task_pointer     (cf_task_pointer),
        .cf_task_fill        (cf_task_fill),
        .cf_result_valid     (cf_result_valid),
        .cf_result_marker    (cf_result_marker),
        .cf_result_column    (cf_result_column),
        .cf_result_data      (cf_result_data),
        .cf_next_column      (cf_next_column),
        .hb_task_valid       (hb_task_valid),
        .hb_task_kind        (hb_task_kind),
        .hb_task_column      (hb_task_column),
        .hb_task_phase       (hb_task_phase),
        .hb_task_data0       (hb_task_data0),
        .hb_task_data1       (hb_task_data1),
        .hb_task_index       (hb_task_index),
        .hb_task_distance    (hb_task_distance),
        .hb_task_epoch_old   (hb_task_epoch_old),
        .hb_task_epoch_new   (hb_task_epoch_new),
        .hb_task_mask        (hb_task_mask),
        .hb_task_hb1_pointer (hb_task_hb1_pointer),
        .hb_task_hb1_fill    (hb_task_hb1_fill),
        .hb_task_hb2_pointer (hb_task_hb2_pointer),
        .hb_task_hb2_fill    (hb_task_hb2_fill)
    );

    cf_engine cf_engine (
        .eng_clk       (eng_clk),
        .eng_reset     (eng_reset),
        .kill          (kill),
        .task_valid    (cf_task_valid),
        .task_marker   (cf_task_marker),
        .task_column   (cf_task_column),
        .task_payload  (cf_task_payload),
        .task_pointer  (cf_task_pointer),
        .task_fill     (cf_task_fill),
        .result_valid  (cf_result_valid),
        .result_marker (cf_result_marker),
        .result_column (cf_result_column),
        .result_data   (cf_result_data),
        .next_column   (cf_next_column)
    );

    hb_engine hb_engine (
        .eng_clk              (eng_clk),
        .eng_reset            (eng_reset),
        .kill                 (kill),
        .task_valid           (hb_task_valid),
        .task_kind            (hb_task_kind),
        .task_column          (hb_task_column),
        .task_phase           (hb_task_phase),
        .task_data0           (hb_task_data0),
        .task_data1           (hb_task_data1),
        .task_index           (hb_task_index),
        .task_distance        (hb_task_distance),
        .task_epoch_old       (hb_task_epoch_old),
        .task_epoch_new       (hb_task_epoch_new),
        .task_mask            (hb_task_mask),
        .task_hb1_pointer     (hb_task_hb1_pointer),
        .task_hb1_fill        (hb_task_hb1_fill),
        .task_hb2_pointer     (hb_task_hb2_pointer),
        .task_hb2_fill        (hb_task_hb2_fill),
        .buffer_write_enable  (buffer_write_enable),
        .buffer_write_address (buffer_write_address),
        .buffer_write_data    (buffer_write_data)
    );

    align_buffer align_buffer (
        .eng_clk        (eng_clk),
        .write_enable   (buffer_write_enable),
        .write_address  (buffer_write_address),
        .write_data     (buffer_write_data),
        .tx_clk         (tx_clk),
        .tx_reset       (tx_reset),
        .buffer_read    (buffer_read),
        .buffer_index   (buffer_index),
        .buffer_entries (buffer_entries)
    );

endmodule
