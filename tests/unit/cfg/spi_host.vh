    // SPI HOST
    // Mode 0, most significant bit first, a 16-bit command and 32-bit words.
    // The includer declares spi_sclk, spi_cs_n, spi_mosi, spi_miso, cfg_clk
    // and errors.
    integer    sclk_high = 160000;
    integer    sclk_low  = 160000;
    integer    cs_lead   = 160000;
    reg [31:0] words [0:63];

    task check(input condition, input [8*100-1:0] text);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t: %0s", $time, text);
        end
    endtask

    task wait_cfg(input integer cycles);
        repeat (cycles) @(posedge cfg_clk);
    endtask

    task spi_bits(input integer count, input [31:0] value, output [31:0] result);
        integer index;
        begin
            result = 32'd0;
            for (index = count - 1; index >= 0; index = index - 1) begin
                spi_mosi = value[index];
                #(sclk_low);
                spi_sclk = 1'b1;
                result = {result[30:0], spi_miso === 1'b1};
                #(sclk_high);
                spi_sclk = 1'b0;
            end
        end
    endtask

    task spi_transfer(input read, input [14:0] address, input integer count);
        reg [31:0] ignored;
        integer    word;
        begin
            spi_cs_n = 1'b0;
            if (cs_lead > sclk_low)
                #(cs_lead - sclk_low);
            spi_bits(16, {16'd0, read, address}, ignored);
            for (word = 0; word < count; word = word + 1)
                if (read)
                    spi_bits(32, 32'd0, words[word]);
                else
                    spi_bits(32, words[word], ignored);
            #(sclk_low);
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #(200000);
        end
    endtask

    task spi_write(input [14:0] address, input [31:0] data);
        begin
            words[0] = data;
            spi_transfer(1'b0, address, 1);
        end
    endtask

    task spi_read(input [14:0] address, output [31:0] data);
        begin
            spi_transfer(1'b1, address, 1);
            data = words[0];
        end
    endtask

    task expect_read(input [14:0] address, input [31:0] expected, input [8*100-1:0] text);
        reg [31:0] value;
        begin
            spi_read(address, value);
            if (value !== expected) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: read 0x%08h at 0x%03h, expected 0x%08h",
                         $time, text, value, address, expected);
            end
        end
    endtask
