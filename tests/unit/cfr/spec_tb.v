`timescale 1ps/1ps
// Testbench of one CFR unit, driven from a stimulus file per tx cycle.
module spec_tb;

    // CLOCKS
    // tx at 122.88 MHz, cfg at 25 MHz with a phase of its own
    reg tx_clk = 1'b0;
    reg cfg_clk = 1'b0;
    integer cfg_phase;

    always #4069 tx_clk = !tx_clk;

    initial begin
        if (!$value$plusargs("cfg_phase=%d", cfg_phase))
            cfg_phase = 7000;
        #(cfg_phase);
        forever #20000 cfg_clk = !cfg_clk;
    end

    // UNIT
    reg         tx_reset = 1'b0;
    reg  [15:0] x_i = 16'd0, x_q = 16'd0;
    reg         take = 1'b0, anchor = 1'b0;
    reg         enable = 1'b0, page = 1'b0;
    reg  [29:0] threshold_squared = 30'd0;
    reg  [23:0] rotation_start = 24'd0;
    reg         cfg_reset = 1'b0;
    reg         write = 1'b0, write_page = 1'b0;
    reg  [7:0]  write_address = 8'd0;
    reg  [31:0] write_data = 32'd0;
    wire [15:0] y_i, y_q;
    wire [1:0]  page_busy;
    wire [31:0] peaks, drops;

    spec_dut dut (
        .tx_clk            (tx_clk),
        .tx_reset          (tx_reset),
        .x_i               (x_i),
        .x_q               (x_q),
        .take              (take),
        .enable            (enable),
        .page              (page),
        .threshold_squared (threshold_squared),
        .rotation_start    (rotation_start),
        .anchor            (anchor),
        .y_i               (y_i),
        .y_q               (y_q),
        .page_busy         (page_busy),
        .peaks             (peaks),
        .drops             (drops),
        .cfg_clk           (cfg_clk),
        .cfg_reset         (cfg_reset),
        .write             (write),
        .write_page        (write_page),
        .write_address     (write_address),
        .write_data        (write_data)
    );

    // Both resets rise just after time zero, as the first request of the
    // reset sequencer reaches every flop of a domain as an edge
    initial begin
        #1;
        tx_reset = 1'b1;
        cfg_reset = 1'b1;
    end

    // FILES
    reg [1023:0] stimulus_name, writes_name, dump_name;
    integer stimulus, writes, dump;
    integer cycle, status;
    integer f_reset, f_anchor, f_take, f_enable, f_page, f_squared, f_rotation, f_i, f_q;
    integer w_cycle, w_page, w_address, w_i, w_q;
    reg     write_pending;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_name)
            || !$value$plusargs("writes=%s", writes_name)
            || !$value$plusargs("dump=%s", dump_name))
            $fatal(1, "spec_tb: +stimulus, +writes and +dump are required");
        stimulus = $fopen(stimulus_name, "r");
        writes = $fopen(writes_name, "r");
        dump = $fopen(dump_name, "w");
        if (stimulus == 0 || writes == 0 || dump == 0)
            $fatal(1, "spec_tb: cannot open the stimulus, writes or dump file");
        $fwrite(dump, "# parameters %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
                dut.GENERATORS, dut.LENGTH, dut.WINDOW, dut.STAGES, dut.GUARD,
                dut.ERROR_FRACTION, dut.TAIL, dut.OFFER_LATENCY, dut.DELAY);
        if ($test$plusargs("parameters")) begin
            $fclose(dump);
            $finish;
        end
        write_pending = 1'b0;
        next_write;
    end

    task next_write;
        begin
            status = $fscanf(writes, "%h %h %h %h %h\n", w_cycle, w_page, w_address, w_i, w_q);
            write_pending = status == 5;
        end
    endtask

    // STIMULUS AND DUMP
    // Inputs of cycle n are set at the falling edge inside it and taken at the
    // rising edge that ends it. The outputs that the rising edge starting
    // cycle n set are recorded at the same falling edge.
    initial begin
        cycle = 0;
        forever begin
            @(negedge tx_clk);
            $fwrite(dump, "%h %h %h %h %h\n", y_i, y_q, page_busy, peaks, drops);
            status = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h\n", f_reset, f_anchor, f_take,
                             f_enable, f_page, f_squared, f_rotation, f_i, f_q);
            if (status != 9) begin
                $fclose(dump);
                if (write_pending)
                    $fatal(1, "spec_tb: host write of cycle %0d after the stimulus", w_cycle);
                $finish;
            end
            tx_reset <= f_reset[0];
            anchor <= f_anchor[0];
            take <= f_take[0];
            enable <= f_enable[0];
            page <= f_page[0];
            threshold_squared <= f_squared[29:0];
            rotation_start <= f_rotation[23:0];
            x_i <= f_i[15:0];
            x_q <= f_q[15:0];
            if (cycle == 4)
                cfg_reset <= 1'b0;

            // A write of this cycle is held until the next rising cfg edge takes it
            if (write_pending && w_cycle == cycle) begin
                write <= 1'b1;
                write_page <= w_page[0];
                write_address <= w_address[7:0];
                write_data <= {w_i[15:0], w_q[15:0]};
                next_write;
            end else if (write_pending && w_cycle < cycle)
                $fatal(1, "spec_tb: host write of cycle %0d missed", w_cycle);
            cycle = cycle + 1;
        end
    end

    always @(posedge cfg_clk)
        if (write)
            write <= #1 1'b0;

endmodule
