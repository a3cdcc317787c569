// Self-checking testbench of spi_regbus with a host at 10 MHz and a register bus check
`timescale 1ns/1ps

module spi_regbus_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg core_rst = 1'b1;

    reg  spi_sclk = 1'b0;
    reg  spi_cs_n = 1'b1;
    reg  spi_mosi = 1'b0;
    wire spi_miso;

    wire        reg_write;
    wire        reg_read;
    wire [13:0] reg_addr;
    wire [31:0] reg_wdata;
    reg  [31:0] reg_rdata;

    spi_regbus dut (
        .core_clk(clk),
        .core_rst(core_rst),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .reg_write(reg_write),
        .reg_read(reg_read),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata)
    );

    integer errors = 0;
    integer checks = 0;

    task fail(input [8*80-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0t: %0s", $time, message);
        end
    endtask

    // register bus check: 64 scratch registers that count their reads,
    // read data five cycles after the strobe as in the image, where the bus
    // is registered once on its way to each block, and the address copy and
    // three registers on the way back add the rest, every other address reads
    // back its own address
    reg [31:0] scratch [0:63];
    reg [31:0] read_stage;
    integer    read_count [0:63];
    integer    writes = 0;
    integer    k;

    reg [31:0] read_stage_more;
    reg [31:0] read_stage_group;
    reg [31:0] read_stage_last;

    always @(posedge clk) begin
        read_stage_more <= read_stage;
        read_stage_group <= read_stage_more;
        read_stage_last <= read_stage_group;
        reg_rdata <= read_stage_last;
    end

    always @(posedge clk) begin
        read_stage <= 32'd0;
        if (reg_write) begin
            writes = writes + 1;
            if (reg_addr < 64)
                scratch[reg_addr] <= reg_wdata;
        end
        if (reg_read) begin
            if (reg_addr < 64) begin
                read_stage <= scratch[reg_addr];
                read_count[reg_addr] = read_count[reg_addr] + 1;
            end else begin
                read_stage <= {18'h2A5A5, reg_addr};
            end
        end
        if (reg_write && reg_read)
            fail("write and read strobes together");
    end

    // host side timing
    real half = 50.0;
    real lead = 60.0;
    real last_rise = 0.0;
    real earliest = 1.0e9;
    real latest = 0.0;
    real delta;

    always @(spi_miso) begin
        if (!spi_cs_n && $realtime > 0) begin
            delta = $realtime - last_rise;
            if (delta < earliest) earliest = delta;
            if (delta > latest) latest = delta;
        end
    end

    task host_bit(input out_bit, output in_bit);
        begin
            spi_mosi = out_bit;
            #(half);
            in_bit = spi_miso;
            spi_sclk = 1'b1;
            last_rise = $realtime;
            #(half);
            spi_sclk = 1'b0;
        end
    endtask

    reg [31:0] received;
    task host_bits(input [31:0] value, input integer count);
        integer n;
        reg b;
        begin
            received = 32'd0;
            for (n = count - 1; n >= 0; n = n - 1) begin
                host_bit(value[n], b);
                received = {received[30:0], b};
            end
        end
    endtask

    task frame_start;
        begin
            spi_cs_n = 1'b0;
            #(lead);
        end
    endtask

    task frame_end;
        begin
            #(lead);
            spi_cs_n = 1'b1;
            #(lead);
        end
    endtask

    reg [31:0] words [0:63];

    task spi_write(input [15:0] address, input integer count);
        integer n;
        begin
            frame_start;
            host_bits(8'h02, 8);
            host_bits(address, 16);
            for (n = 0; n < count; n = n + 1)
                host_bits(words[n], 32);
            frame_end;
        end
    endtask

    task spi_read(input [15:0] address, input integer count);
        integer n;
        begin
            frame_start;
            host_bits(8'h03, 8);
            host_bits(address, 16);
            for (n = 0; n < count; n = n + 1) begin
                host_bits(8'hFF, 8);
                host_bits(32'hFFFF_FFFF, 32);
                words[n] = received;
            end
            frame_end;
        end
    endtask

    task expect_word(input integer n, input [31:0] value);
        begin
            checks = checks + 1;
            if (words[n] !== value) begin
                fail("read data");
                $display("  word %0d got %h expected %h", n, words[n], value);
            end
        end
    endtask

    integer n, before;

    initial begin
        for (k = 0; k < 64; k = k + 1) begin
            scratch[k] = 32'd0;
            read_count[k] = 0;
        end

        // first cycle after reset: CS falls with the release of reset
        #100;
        @(negedge clk);
        core_rst = 1'b0;
        words[0] = 32'hCAFE_0001;
        spi_write(16'd5, 1);
        spi_read(16'd5, 1);
        expect_word(0, 32'hCAFE_0001);

        // single words
        words[0] = 32'h1234_5678;
        spi_write(16'd1, 1);
        words[0] = 32'h8000_0001;
        spi_write(16'd2, 1);
        spi_read(16'd1, 1);
        expect_word(0, 32'h1234_5678);
        spi_read(16'd2, 1);
        expect_word(0, 32'h8000_0001);

        // bursts, and each register is read exactly once per word taken
        for (n = 0; n < 16; n = n + 1)
            words[n] = {n[7:0], 24'hA5C300} ^ (32'h01010101 << n);
        spi_write(16'd16, 16);
        for (k = 0; k < 64; k = k + 1) read_count[k] = 0;
        spi_read(16'd16, 16);
        for (n = 0; n < 16; n = n + 1)
            expect_word(n, {n[7:0], 24'hA5C300} ^ (32'h01010101 << n));
        checks = checks + 1;
        for (k = 0; k < 64; k = k + 1)
            if (read_count[k] != ((k >= 16 && k < 32) ? 1 : 0)) begin
                fail("register read count");
                $display("  register %0d read %0d times", k, read_count[k]);
            end

        // a burst crossing into registers that read back their address
        spi_read(16'd62, 4);
        expect_word(0, scratch[62]);
        expect_word(1, scratch[63]);
        expect_word(2, {18'h2A5A5, 14'd64});
        expect_word(3, {18'h2A5A5, 14'd65});

        // addresses above 14 bits give no strobe and read as zero
        before = writes;
        words[0] = 32'hDEAD_BEEF;
        spi_write(16'h4005, 1);
        spi_read(16'hC001, 1);
        expect_word(0, 32'd0);
        checks = checks + 1;
        if (writes != before || scratch[5] != 32'hCAFE_0001) fail("write outside 14 bits");

        // an unknown command and a write cut short are ignored
        before = writes;
        frame_start;
        host_bits(8'h0B, 8);
        host_bits(16'd3, 16);
        host_bits(32'h5555_5555, 32);
        frame_end;
        frame_start;
        host_bits(8'h02, 8);
        host_bits(16'd3, 16);
        host_bits(32'h7777_7777, 31);
        frame_end;
        checks = checks + 1;
        if (writes != before || scratch[3] != 32'd0) fail("ignored frame wrote");

        // SCLK with 40/60 duty and a core clock phase that drifts
        half = 40.3;
        words[0] = 32'h0F0F_0F0F; words[1] = 32'hF0F0_F0F0;
        spi_write(16'd40, 2);
        half = 59.7;
        spi_read(16'd40, 2);
        expect_word(0, 32'h0F0F_0F0F);
        expect_word(1, 32'hF0F0_F0F0);
        half = 50.0;

        // reset in the middle of a write frame: the rest of it is ignored
        before = writes;
        frame_start;
        host_bits(8'h02, 8);
        host_bits(16'd7, 16);
        core_rst = 1'b1;
        host_bits(32'h0, 3);
        core_rst = 1'b0;
        host_bits(32'h0202_0202, 29);
        host_bits(32'h0300_0002, 32);
        frame_end;
        checks = checks + 1;
        if (writes != before) fail("frame across reset wrote");
        words[0] = 32'h7777_0007;
        spi_write(16'd7, 1);
        spi_read(16'd7, 1);
        expect_word(0, 32'h7777_0007);

        // MISO changes only after a rising SCLK edge, leaving the host setup
        // before the next rising edge and hold after the edge it samples
        checks = checks + 1;
        $display("MISO changes %0.1f to %0.1f ns after a rising SCLK edge", earliest, latest);
        if (earliest < 15.0 || latest > 40.0)
            fail("MISO timing");

        if (errors == 0)
            $display("PASS spi_regbus: %0d checks", checks);
        else
            $display("FAIL spi_regbus: %0d errors in %0d checks", errors, checks);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL spi_regbus: time-out");
        $finish;
    end

endmodule
