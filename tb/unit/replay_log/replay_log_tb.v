// Unit testbench of replay_log: register block 10 and the mismatch log
`timescale 1ns/1ps
module replay_log_tb;

    parameter SEED = 1;
    // Faults planted at the ports to show that the checks see them: 1 a bit of the
    // actual DW, 2 the time base a cycle late, 3 every 100th entry offered lost
    parameter FAULT = 0;

    reg core_clk;
    initial begin
        core_clk = 1'b0;
        forever #5 core_clk = ~core_clk;
    end

    reg         core_rst;
    reg         reg_select;
    reg         reg_write;
    reg         reg_read;
    reg  [9:0]  reg_addr;
    reg  [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire        replay_run;
    wire [31:0] replay_timeout;
    wire [8:0]  replay_tags;
    wire [1:0]  replay_mps;
    wire [1:0]  replay_compare_mask;
    reg         status_running;
    reg         status_done;
    reg         status_link_reset;
    reg         status_span_found;
    reg         status_link_up;
    reg         status_region_refused;
    reg  [4:0]  count_pulse;
    reg         read_claim_pulse;
    reg  [47:0] time_now;
    reg         log_valid;
    wire        log_ready;
    reg  [31:0] log_word0;
    reg  [31:0] log_word1;
    reg  [47:0] log_stamp;
    reg  [31:0] log_expected;
    reg  [31:0] log_actual;
    wire        log_full;
    wire        log_not_empty;
    reg  [47:0] time_late;
    reg  [31:0] entry_number;

    replay_log dut (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .reg_select(reg_select),
        .reg_write(reg_write),
        .reg_read(reg_read),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .replay_run(replay_run),
        .replay_timeout(replay_timeout),
        .replay_tags(replay_tags),
        .replay_mps(replay_mps),
        .replay_compare_mask(replay_compare_mask),
        .status_running(status_running),
        .status_done(status_done),
        .status_link_reset(status_link_reset),
        .status_span_found(status_span_found),
        .status_link_up(status_link_up),
        .status_region_refused(status_region_refused),
        .count_unpaired(count_pulse[0]),
        .count_gap_discard(count_pulse[1]),
        .count_issued(count_pulse[2]),
        .count_matched({1'b0, count_pulse[3]} + {1'b0, read_claim_pulse}),
        .count_built(count_pulse[4]),
        .time_now(FAULT == 2 ? time_late : time_now),
        .log_valid(log_valid && !(FAULT == 3 && entry_number % 100 == 57)),
        .log_ready(log_ready),
        .log_word0(log_word0),
        .log_word1(log_word1),
        .log_stamp(log_stamp),
        .log_expected(log_expected),
        .log_actual(FAULT == 1 ? log_actual ^ 32'h1 : log_actual),
        .log_full(log_full),
        .log_not_empty(log_not_empty)
    );

    localparam [9:0] REPLAY_CONTROL = 10'h000;
    localparam [9:0] REPLAY_STATUS = 10'h001;
    localparam [9:0] REPLAY_TIMEOUT = 10'h002;
    localparam [9:0] REPLAY_TAGS = 10'h003;
    localparam [9:0] REPLAY_MPS = 10'h004;
    localparam [9:0] REPLAY_COMPARE = 10'h005;
    localparam [9:0] UNPAIRED = 10'h008;
    localparam [9:0] MATCHED = 10'h00B;
    localparam [9:0] LOG_WRITTEN = 10'h00D;
    localparam [9:0] LOG_LEVEL = 10'h00E;
    localparam [9:0] LOG_WORD0 = 10'h010;
    localparam [9:0] LOG_WORD6 = 10'h016;

    integer failures;
    integer test_failures;
    reg [8*40-1:0] test_name;

    task check;
        input            condition;
        input [8*72-1:0] message;
        begin
            if (condition !== 1'b1) begin
                failures = failures + 1;
                test_failures = test_failures + 1;
                if (test_failures <= 10)
                    $display("ERROR %0s at %0t ns: %0s", test_name, $time, message);
            end
        end
    endtask

    task begin_test;
        input [8*40-1:0] name;
        begin
            test_name = name;
            test_failures = 0;
        end
    endtask

    task end_test;
        $display("%0s %0s", test_failures == 0 ? "ok  " : "FAIL", test_name);
    endtask

    // time base, changing just after every edge
    always @(posedge core_clk) begin
        time_late <= time_now;
        #1 time_now <= time_now + 48'd1;
    end

    // Register bus: one strobe cycle, read data taken in the cycle after it
    task write_register;
        input [9:0]  address;
        input [31:0] data;
        begin
            @(posedge core_clk);
            #1;
            reg_select = 1'b1;
            reg_write = 1'b1;
            reg_addr = address;
            reg_wdata = data;
            @(posedge core_clk);
            #1;
            reg_select = 1'b0;
            reg_write = 1'b0;
        end
    endtask

    task read_register;
        input  [9:0]  address;
        output [31:0] data;
        begin
            @(posedge core_clk);
            #1;
            reg_select = 1'b1;
            reg_read = 1'b1;
            reg_addr = address;
            @(posedge core_clk);
            #1;
            reg_select = 1'b0;
            reg_read = 1'b0;
            data = reg_rdata;
        end
    endtask

    reg [31:0] value;

    task expect_register;
        input [9:0]  address;
        input [31:0] expected;
        input [8*72-1:0] message;
        begin
            read_register(address, value);
            if (value !== expected)
                $display("    register %03h reads %08h, %08h expected", address, value, expected);
            check(value === expected, message);
        end
    endtask

    // Log entries from the engine side; the time base of the taking cycle is kept
    reg [31:0] model_words [0:8191];
    integer    model_head;
    integer    model_tail;
    integer    offered;
    integer    producer_percent;
    integer    producer_left;
    integer    seed;
    integer    ready_in_reset;

    task make_entry;
        input [31:0] number;
        begin
            log_word0 = {6'd1 + number[4:0], number[25:0]};
            log_word1 = ~number ^ 32'h00a5a5a5;
            log_stamp = {number[15:0], 32'h0} ^ {16'h0, number * 32'h9e3779b9};
            log_expected = number * 32'h01000193;
            log_actual = number + 32'hc0de0000;
        end
    endtask

    always @(posedge core_clk) begin
        if (log_valid === 1'b1 && log_ready === 1'b1) begin
            // reserved bits read as zero whatever the engine drives there
            model_words[(model_tail * 7 + 0) % 8192] = log_word0 & 32'hffff_ffc0;
            model_words[(model_tail * 7 + 1) % 8192] = log_word1 & 32'hffff_f000;
            model_words[(model_tail * 7 + 2) % 8192] = log_stamp[47:16];
            model_words[(model_tail * 7 + 3) % 8192] = {log_stamp[15:0], time_now[47:32]};
            model_words[(model_tail * 7 + 4) % 8192] = time_now[31:0];
            model_words[(model_tail * 7 + 5) % 8192] = log_expected;
            model_words[(model_tail * 7 + 6) % 8192] = log_actual;
            model_tail = model_tail + 1;
            producer_left = producer_left - 1;
            entry_number = entry_number + 1;
            #1;
            make_entry(entry_number);
            log_valid = producer_left > 0 && ($random(seed) & 32'h7fffffff) % 100 < producer_percent;
        end else if (log_valid !== 1'b1 && producer_left > 0) begin
            #1;
            make_entry(entry_number);
            log_valid = ($random(seed) & 32'h7fffffff) % 100 < producer_percent;
        end
        if (core_rst && log_ready === 1'b1)
            ready_in_reset = ready_in_reset + 1;
    end

    task offer;
        input integer count;
        input integer percent;
        begin
            producer_percent = percent;
            producer_left = count;
        end
    endtask

    task wait_offered;
        input integer limit;
        integer n;
        begin
            n = 0;
            while (producer_left > 0 && n < limit) begin
                @(posedge core_clk);
                n = n + 1;
            end
        end
    endtask

    // One entry read as seven words, the last of which removes it
    integer w;
    reg     entry_good;
    task read_entry;
        begin
            entry_good = 1'b1;
            for (w = 0; w < 7; w = w + 1) begin
                read_register(LOG_WORD0 + w, value);
                if (value !== model_words[(model_head * 7 + w) % 8192]) begin
                    if (test_failures < 4)
                        $display("    entry %0d word %0d reads %08h, %08h expected", model_head, w, value,
                                 model_words[(model_head * 7 + w) % 8192]);
                    entry_good = 1'b0;
                end
            end
            check(entry_good, "a log entry read back differs from the one taken");
            model_head = model_head + 1;
        end
    endtask

    task pulses;
        input integer which;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                @(posedge core_clk);
                #1 count_pulse[which] = 1'b1;
                @(posedge core_clk);
                #1 count_pulse[which] = 1'b0;
            end
        end
    endtask

    task do_reset;
        begin
            @(posedge core_clk);
            #1 core_rst = 1'b1;
            repeat (16) @(posedge core_clk);
            #1 core_rst = 1'b0;
            producer_left = 0;
            log_valid = 1'b0;
            model_head = model_tail;
        end
    endtask

    integer n;
    integer b;
    reg [1:0] mps_128;
    reg [1:0] mps_256;
    reg [1:0] mps_512;

    initial begin
        seed = SEED;
        failures = 0;
        core_rst = 1'b1;
        reg_select = 1'b0;
        reg_write = 1'b0;
        reg_read = 1'b0;
        reg_addr = 10'd0;
        reg_wdata = 32'd0;
        {status_running, status_done, status_link_reset, status_span_found, status_link_up,
         status_region_refused} = 6'd0;
        count_pulse = 5'd0;
        read_claim_pulse = 1'b0;
        time_now = 48'h8765_4321_0000;
        log_valid = 1'b0;
        model_head = 0;
        model_tail = 0;
        producer_left = 0;
        producer_percent = 100;
        entry_number = 0;
        ready_in_reset = 0;
        make_entry(0);
        repeat (20) @(posedge core_clk);
        #1 core_rst = 1'b0;

        begin_test("reset values");
        expect_register(REPLAY_CONTROL, 32'd0, "REPLAY_CONTROL not 0");
        expect_register(REPLAY_TIMEOUT, 32'd20000, "REPLAY_TIMEOUT not 20,000");
        expect_register(REPLAY_TAGS, 32'd32, "REPLAY_TAGS not 32");
        expect_register(REPLAY_MPS, 32'd512, "REPLAY_MPS not 512");
        expect_register(REPLAY_COMPARE, 32'd0, "REPLAY_COMPARE not 0");
        for (n = 0; n < 7; n = n + 1)
            expect_register(UNPAIRED + n, 32'd0, "a counter is not 0");
        for (n = 0; n < 7; n = n + 1)
            expect_register(LOG_WORD0 + n, 32'd0, "an empty log word is not 0");
        check(replay_run === 1'b0 && replay_timeout === 32'd20000 && replay_tags === 9'd32 &&
              replay_compare_mask === 2'd0, "setting outputs not at their reset values");
        check(log_full === 1'b0 && log_not_empty === 1'b0, "log flags set after reset");
        end_test;

        begin_test("settings");
        write_register(REPLAY_TIMEOUT, 32'h1234_5678);
        expect_register(REPLAY_TIMEOUT, 32'h1234_5678, "REPLAY_TIMEOUT does not read back");
        check(replay_timeout === 32'h1234_5678, "replay_timeout does not follow the register");
        write_register(REPLAY_TAGS, 32'd256);
        expect_register(REPLAY_TAGS, 32'd256, "REPLAY_TAGS does not read back 256");
        check(replay_tags === 9'd256, "256 tags not selected");
        write_register(REPLAY_TAGS, 32'd2);
        expect_register(REPLAY_TAGS, 32'd2, "REPLAY_TAGS does not read back 2");
        check(replay_tags === 9'd2, "2 tags not selected");
        write_register(REPLAY_TAGS, 32'd257);
        expect_register(REPLAY_TAGS, 32'd32, "a value above 256 not taken as 32");
        write_register(REPLAY_TAGS, 32'd0);
        check(replay_tags === 9'd32, "0 not taken as 32");
        write_register(REPLAY_TAGS, 32'd1);
        check(replay_tags === 9'd1, "1 tag not selected");
        write_register(REPLAY_TAGS, 32'd32);
        check(replay_tags === 9'd32, "32 tags not selected");
        write_register(REPLAY_MPS, 32'd128);
        expect_register(REPLAY_MPS, 32'd128, "REPLAY_MPS does not read back 128");
        mps_128 = replay_mps;
        write_register(REPLAY_MPS, 32'd256);
        mps_256 = replay_mps;
        write_register(REPLAY_MPS, 32'd512);
        mps_512 = replay_mps;
        check(mps_128 !== mps_256 && mps_256 !== mps_512 && mps_128 !== mps_512,
              "replay_mps does not tell 128, 256 and 512 apart");
        write_register(REPLAY_MPS, 32'd1000);
        check(replay_mps === mps_512, "a value other than 128, 256 or 512 not taken as 512");
        $display("    replay_mps codes: 128 -> %0d, 256 -> %0d, 512 -> %0d", mps_128, mps_256, mps_512);
        write_register(REPLAY_MPS, 32'd512);
        write_register(REPLAY_COMPARE, 32'hffff_ffff);
        expect_register(REPLAY_COMPARE, 32'd3, "REPLAY_COMPARE does not keep bits 1:0 only");
        check(replay_compare_mask === 2'd3, "replay_compare_mask does not follow");
        write_register(REPLAY_COMPARE, 32'd2);
        check(replay_compare_mask === 2'd2, "replay_compare_mask bit 1 alone");
        write_register(REPLAY_COMPARE, 32'd0);

        // a strobe without the block select changes nothing
        @(posedge core_clk);
        #1 reg_write = 1'b1;
        reg_addr = REPLAY_TIMEOUT;
        reg_wdata = 32'h0bad_0bad;
        @(posedge core_clk);
        #1 reg_write = 1'b0;
        expect_register(REPLAY_TIMEOUT, 32'h1234_5678, "a write without reg_select landed");
        write_register(REPLAY_CONTROL, 32'hffff_ffff);
        expect_register(REPLAY_CONTROL, 32'd1, "REPLAY_CONTROL keeps more than the run bit");
        check(replay_run === 1'b1, "replay_run does not follow bit 0");
        write_register(REPLAY_CONTROL, 32'd0);
        check(replay_run === 1'b0, "replay_run does not clear");
        end_test;

        begin_test("status bits");
        status_running = 1'b1;
        expect_register(REPLAY_STATUS, 32'h01, "bit 0 is not running");
        status_running = 1'b0;
        status_done = 1'b1;
        expect_register(REPLAY_STATUS, 32'h02, "bit 1 is not done");
        status_done = 1'b0;
        status_link_reset = 1'b1;
        expect_register(REPLAY_STATUS, 32'h04, "bit 2 is not the link reset stop");
        status_link_reset = 1'b0;
        status_link_up = 1'b1;
        expect_register(REPLAY_STATUS, 32'h10, "bit 4 is not link up");
        status_link_up = 1'b0;
        status_span_found = 1'b1;
        expect_register(REPLAY_STATUS, 32'h20, "bit 5 is not span found");
        status_span_found = 1'b0;
        status_region_refused = 1'b1;
        expect_register(REPLAY_STATUS, 32'h40, "bit 6 is not region refused");
        status_region_refused = 1'b0;
        end_test;

        begin_test("counters, cleared when run rises");
        for (n = 0; n < 5; n = n + 1)
            pulses(n, 3 + n);
        for (n = 0; n < 5; n = n + 1)
            expect_register(UNPAIRED + n, 3 + n, "a counter did not count its pulses");
        write_register(REPLAY_CONTROL, 32'd1);
        for (n = 0; n < 5; n = n + 1)
            expect_register(UNPAIRED + n, 32'd0, "a counter was not cleared when run rose");
        pulses(2, 2);
        write_register(REPLAY_CONTROL, 32'd1);
        expect_register(UNPAIRED + 2, 32'd2, "a write of run that does not raise it cleared a counter");
        end_test;

        begin_test("two matches in one cycle");
        read_register(MATCHED, value);
        b = value;
        for (n = 0; n < 4; n = n + 1) begin
            @(posedge core_clk);
            #1 count_pulse[3] = 1'b1;
            read_claim_pulse = 1'b1;
            @(posedge core_clk);
            #1 count_pulse[3] = 1'b0;
            read_claim_pulse = 1'b0;
        end
        @(posedge core_clk);
        #1 read_claim_pulse = 1'b1;
        @(posedge core_clk);
        #1 read_claim_pulse = 1'b0;
        expect_register(MATCHED, b + 9, "a match and a read claim in one cycle did not count two");
        end_test;

        begin_test("entry packing");
        offer(1, 100);
        wait_offered(100);
        settle_cycles(4);
        check(log_not_empty === 1'b1, "log_not_empty not set");
        expect_register(LOG_LEVEL, 32'd1, "LOG_LEVEL not 1");
        expect_register(LOG_WRITTEN, 32'd1, "LOG_WRITTEN not 1");
        read_register(LOG_WORD0, value);
        check(value === model_words[model_head * 7 % 8192], "word 0 differs");
        read_register(LOG_WORD0 + 3, value);
        expect_register(LOG_LEVEL, 32'd1, "a read of words 0 to 5 removed the entry");
        read_entry;
        expect_register(LOG_LEVEL, 32'd0, "reading word 6 did not remove the entry");
        check(log_not_empty === 1'b0, "log_not_empty still set");
        for (n = 0; n < 7; n = n + 1)
            expect_register(LOG_WORD0 + n, 32'd0, "an empty log word is not 0");
        end_test;

        begin_test("512 entries, full, readout order");
        offer(513, 100);
        wait_offered(2000);
        settle_cycles(20);
        check(log_full === 1'b1, "log_full not set at 512 entries");
        check(log_ready === 1'b0, "log_ready high while full");
        check(model_tail - model_head == 512, "the log did not take exactly 512 entries");
        expect_register(LOG_LEVEL, 32'd512, "LOG_LEVEL not 512");
        read_register(REPLAY_STATUS, value);
        check(value[3] === 1'b1, "REPLAY_STATUS bit 3 not set while full");
        read_entry;
        settle_cycles(8);
        check(log_full === 1'b1 && model_tail - model_head == 512, "the held entry was not taken after one read");
        for (n = 0; n < 512; n = n + 1)
            read_entry;
        expect_register(LOG_LEVEL, 32'd0, "LOG_LEVEL not 0 after reading everything");
        check(log_full === 1'b0, "log_full still set");
        expect_register(LOG_WRITTEN, 32'd514, "LOG_WRITTEN does not count every entry taken");
        end_test;

        begin_test("empty reads and word 6 on an empty log");
        read_register(LOG_WORD6, value);
        read_register(LOG_WORD6, value);
        check(value === 32'd0, "word 6 of an empty log not 0");
        offer(2, 100);
        wait_offered(100);
        settle_cycles(4);
        expect_register(LOG_LEVEL, 32'd2, "an earlier read of word 6 on an empty log removed a later entry");
        read_entry;
        read_entry;
        end_test;

        begin_test("entries taken while the log is read");
        offer(1500, 40);
        n = 0;
        while ((producer_left > 0 || model_head != model_tail) && n < 20000) begin
            if (model_head != model_tail) begin
                read_register(LOG_LEVEL, value);
                if (value != 0)
                    read_entry;
            end else begin
                @(posedge core_clk);
            end
            n = n + 1;
        end
        check(producer_left == 0 && model_head == model_tail, "not every entry came back");
        end_test;

        begin_test("core reset, and the first cycle after it");
        offer(5, 100);
        wait_offered(100);
        write_register(REPLAY_TIMEOUT, 32'd77);
        do_reset;
        // first cycle after the reset ends
        reg_select = 1'b1;
        reg_write = 1'b1;
        reg_addr = REPLAY_TIMEOUT;
        reg_wdata = 32'd4321;
        make_entry(32'h55aa);
        log_valid = 1'b1;
        producer_left = 1;
        @(posedge core_clk);
        #1 reg_select = 1'b0;
        reg_write = 1'b0;
        wait_offered(100);
        expect_register(REPLAY_TIMEOUT, 32'd4321, "a write in the first cycle after reset was lost");
        expect_register(LOG_LEVEL, 32'd1, "the log did not restart empty, or lost an entry offered at once");
        read_entry;
        check(ready_in_reset == 0, "log_ready high during reset");
        end_test;

        begin_test("entry arriving during a burst on an empty log");
        expect_register(LOG_LEVEL, 32'd0, "log not empty before the burst");
        read_register(LOG_WORD0, value);
        check(value === 32'd0, "word 0 of an empty log is not zero");
        offer(1, 100);
        wait_offered(100);
        for (w = 1; w < 7; w = w + 1) begin
            read_register(LOG_WORD0 + w, value);
            check(value === 32'd0, "a word of a burst that opened no entry is not zero");
        end
        expect_register(LOG_LEVEL, 32'd1, "the read of word 6 removed an entry that was never opened");
        read_entry;
        expect_register(LOG_LEVEL, 32'd0, "the entry was not removed by its own burst");
        end_test;

        if (failures == 0)
            $display("PASS replay_log: %0d entries read back", model_head);
        else
            $display("FAIL replay_log: %0d failed checks", failures);
        $finish;
    end

    task settle_cycles;
        input integer cycles;
        repeat (cycles) @(posedge core_clk);
    endtask

    initial begin
        #(50000000);
        $display("ERROR time-out in %0s", test_name);
        $display("FAIL replay_log: time-out");
        $finish;
    end

endmodule
