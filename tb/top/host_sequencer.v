// Host sequence: runs the commands of a host script over SPI and the testbench controls
`timescale 1ps/1ps
module host_sequencer (
    output     spi_sck,
    output     spi_cs_n,
    output     spi_mosi,
    input      spi_miso,

    output reg board_rst_n,
    output reg emu_rst_n,
    output reg endpoint_start,
    output reg traffic_start,
    output reg tap_a_clock_enable,
    output reg tap_b_clock_enable,
    input      tap_a_done,
    input      tap_b_done,
    input      endpoint_done,
    input      irq_n,
    output reg pll_unlock,
    output reg sram_hold,

    output reg        flip_request,
    output reg [20:0] flip_address,
    output reg [6:0]  flip_bit,
    input             flip_done,

    output reg        finished,
    output reg [31:0] errors
);

    spi_master spi (
        .sck(spi_sck),
        .cs_n(spi_cs_n),
        .mosi(spi_mosi),
        .miso(spi_miso)
    );

    localparam [13:0] HOST_ADDRESS = 14'h1C00;
    localparam [13:0] HOST_CONTROL = 14'h1C03;
    localparam [13:0] HOST_STATUS  = 14'h1C04;
    localparam [13:0] HOST_STREAM  = 14'h1D00;
    localparam [13:0] REPLAY_CONTROL = 14'h2800;
    localparam [13:0] REPLAY_STATUS  = 14'h2801;
    localparam [13:0] LOG_LEVEL      = 14'h280E;
    localparam [13:0] LOG_WORD0      = 14'h2810;
    localparam        LOG_ENTRIES_MAX = 4096;

    reg booted;
    reg [8*256-1:0] script_name;
    reg [8*256-1:0] results_name;
    reg [8*256-1:0] file_name;
    reg [8*32-1:0]  command;
    reg [8*32-1:0]  word;
    reg [8*64-1:0]  tag;
    integer script;
    integer results;
    integer scan;
    integer line;
    reg [63:0] number;
    reg [31:0] index_arg;
    reg [31:0] data_arg;
    reg [31:0] mask_arg;
    reg [31:0] value;
    reg [63:0] deadline_ps;
    reg        matched;
    integer    stream_words;
    integer    release_gap;

    initial begin
        board_rst_n = 1'b0;
        emu_rst_n = 1'b0;
        endpoint_start = 1'b0;
        traffic_start = 1'b0;
        tap_a_clock_enable = 1'b1;
        tap_b_clock_enable = 1'b1;
        pll_unlock = 1'b0;
        sram_hold = 1'b0;
        flip_request = 1'b0;
        flip_address = 21'd0;
        flip_bit = 7'd0;
        finished = 1'b0;
        booted = 1'b0;
        errors = 0;
        stream_words = 128;
        if ($value$plusargs("stream_words=%d", stream_words)) ;
        if ($value$plusargs("host=%s", script_name) == 0) begin
            $display("TB ERROR host: no +host=<script>");
            errors = errors + 1;
            finished = 1'b1;
        end else begin
            if ($value$plusargs("results=%s", results_name) == 0)
                results_name = "results.txt";
            results = $fopen(results_name, "w");
            script = $fopen(script_name, "r");
            if (script == 0) begin
                $display("TB ERROR host: cannot open %0s", script_name);
                errors = errors + 1;
            end else begin
                run_script;
            end
            $fwrite(results, "F %0d %0d\n", $time, errors);
            $fclose(results);
            finished = 1'b1;
        end
    end

    task fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            $display("TB ERROR host line %0d at %0t ps: %0s", line, $time, message);
            $fwrite(results, "X %0d %0d %0s\n", line, $time, message);
        end
    endtask

    task poll_register;
        input [13:0] index;
        input [31:0] mask;
        input [31:0] expected;
        input [63:0] timeout_ps;
        begin
            deadline_ps = $time + timeout_ps;
            matched = 1'b0;
            while (!matched && $time < deadline_ps) begin
                spi.read_register(index, value);
                matched = (value & mask) == (expected & mask);
            end
        end
    endtask

    // Ring readback
    // The ring image holds the region's words in address order, up to the
    // write pointer until the ring has wrapped and the whole region after
    // that. Words are read through the stream window of the host access port.
    reg [31:0] region_base;
    reg [31:0] region_blocks;
    reg [31:0] blocks_written;
    reg [31:0] write_pointer;
    reg [31:0] block_number;
    reg [31:0] block_address;
    reg [31:0] words_left;
    reg [31:0] status_value;
    integer    image;
    integer    chunk;
    integer    n;

    task read_words;
        input [20:0] address;
        input integer count;
        integer remaining;
        begin
            spi.write_register(HOST_ADDRESS, {11'd0, address});
            spi.write_register(HOST_CONTROL, 32'h5);
            remaining = count;
            while (remaining > 0) begin
                chunk = remaining > stream_words ? stream_words : remaining;
                spi.read_burst(HOST_STREAM, 2 * chunk);
                for (n = 0; n < chunk; n = n + 1)
                    $fwrite(image, "%08h%08h\n", spi.burst[2 * n + 1], spi.burst[2 * n]);
                remaining = remaining - chunk;
            end
            spi.read_register(HOST_STATUS, status_value);
            if (status_value[5])
                fail("ring readback: stream underrun");
            if (status_value[4])
                fail("ring readback: SRAM domain in reset");
        end
    endtask

    task dump_ring;
        input [7:0] ring;
        input [8*256-1:0] name;
        reg [13:0] writer;
        begin
            writer = ring == "a" ? 14'h1400 : 14'h1800;
            spi.read_register(writer + 14'd0, region_base);
            spi.read_register(writer + 14'd1, region_blocks);
            spi.read_register(writer + 14'd2, blocks_written);
            spi.read_register(writer + 14'd3, write_pointer);
            image = $fopen(name, "w");
            $fwrite(image, "# ring %s base %0d blocks %0d written %0d pointer %06h\n", ring,
                    region_base, region_blocks, blocks_written, write_pointer);
            if (blocks_written > region_blocks) begin
                read_words(region_base * 1024, region_blocks * 1024);
            end else begin
                for (block_number = 0; block_number < blocks_written; block_number = block_number + 1) begin
                    block_address = (region_base + block_number) * 1024;
                    if (block_number + 1 == blocks_written)
                        words_left = write_pointer > block_address ? write_pointer - block_address : 0;
                    else
                        words_left = 1024;
                    if (words_left > 1024)
                        words_left = 1024;
                    read_words(block_address[20:0], words_left);
                end
            end
            $fclose(image);
            $fwrite(results, "D %s %0d %0d %0d %0d\n", ring, region_base, region_blocks,
                    blocks_written, write_pointer);
        end
    endtask

    // Replay run
    // The run bit is set, the endpoint starts its script, and the mismatch log
    // is drained while replay runs, because a full log stalls replay. An empty
    // log reads as class 0. The run ends once the status shows replay stopped
    // and the log has been read empty after that. A status that shows no run
    // within 200 us ends it early. The log is read up to the run's time limit
    // and LOG_ENTRIES_MAX entries, so a log that refills as fast as it is read
    // ends the run as a failure.
    //
    // LOG_LEVEL is read before every burst. A burst started on an empty log
    // would remove an entry that arrives before its word 6 is read, unseen.
    //
    // When the endpoint script resets the core domain, the reset may come
    // before the first status read ends, and it clears the run bit and the
    // status. The run then ends once REPLAY_CONTROL reads 0, which nothing
    // else makes it do, and the endpoint has finished its script.
    localparam [63:0] REPLAY_SEEN_PS = 64'd200_000_000;
    reg [63:0] replay_started_ps;
    integer    replay_log;
    integer    log_entries;
    reg        replay_seen;
    reg        replay_over;
    reg        reset_seen;
    reg        log_empty;
    reg        log_late;
    reg [31:0] replay_status;
    reg [31:0] replay_control;

    task run_replay;
        input [63:0] timeout_ps;
        input [8*256-1:0] name;
        input        wait_span;
        input        core_reset;
        begin
            replay_log = $fopen(name, "w");
            log_entries = 0;
            replay_seen = 1'b0;
            replay_over = 1'b0;
            reset_seen = 1'b0;
            spi.write_register(REPLAY_CONTROL, 32'h1);
            $fwrite(results, "K replay_start %0d\n", $time);
            replay_started_ps = $time;
            if (wait_span) begin
                replay_status = 32'd0;
                while (replay_status[5] == 1'b0 && replay_status[2:1] == 2'd0 &&
                       $time < replay_started_ps + REPLAY_SEEN_PS)
                    spi.read_register(REPLAY_STATUS, replay_status);
                $fwrite(results, "K span_found %0d\n", $time);
            end
            endpoint_start = 1'b1;
            deadline_ps = $time + timeout_ps;
            while (!replay_over && $time < deadline_ps &&
                   (replay_seen || reset_seen || $time < replay_started_ps + REPLAY_SEEN_PS)) begin
                spi.read_register(REPLAY_STATUS, replay_status);
                if (replay_status[0] || replay_status[1] || replay_status[2])
                    replay_seen = 1'b1;
                replay_over = replay_seen && !replay_status[0];
                // Replay is done once every entry is matched or retired, but the
                // endpoint may still send a late read or write, so keep draining
                // until it has finished unless a link reset stopped replay.
                if (replay_status[1] && !replay_status[2] && !endpoint_done)
                    replay_over = 1'b0;
                if (core_reset && !reset_seen) begin
                    spi.read_register(REPLAY_CONTROL, replay_control);
                    if (!replay_control[0]) begin
                        reset_seen = 1'b1;
                        $fwrite(results, "K replay_core_reset %0d\n", $time);
                    end
                end
                if (core_reset)
                    replay_over = reset_seen;
                log_empty = 1'b0;
                log_late = 1'b0;
                while (!log_empty && !log_late && log_entries < LOG_ENTRIES_MAX) begin
                    spi.read_register(LOG_LEVEL, value);
                    if (value == 32'd0) begin
                        log_empty = 1'b1;
                    end else if ($time >= deadline_ps) begin
                        log_late = 1'b1;
                    end else begin
                        spi.read_burst(LOG_WORD0, 7);
                        if (spi.burst[0][31:26] == 6'd0)
                            fail("replay: a log entry of class 0 while LOG_LEVEL was not 0");
                        $fwrite(replay_log, "%08h %08h %08h %08h %08h %08h %08h\n", spi.burst[0], spi.burst[1],
                                spi.burst[2], spi.burst[3], spi.burst[4], spi.burst[5], spi.burst[6]);
                        log_entries = log_entries + 1;
                    end
                end
                if (log_entries >= LOG_ENTRIES_MAX) begin
                    fail("replay: mismatch log never emptied");
                    replay_over = 1'b1;
                end else if (log_late) begin
                    fail("replay: mismatch log still not empty at the time limit");
                end
            end
            if (reset_seen) begin
                while (!endpoint_done && $time < deadline_ps)
                    #(100000);
                $fwrite(results, "K replay_endpoint_done %0d\n", $time);
                if (!endpoint_done)
                    fail("replay: the endpoint did not finish after the core reset");
            end
            $fclose(replay_log);
            $fwrite(results, "Y %08h %0d %0d\n", replay_status, log_entries, $time);
            if (core_reset && !reset_seen)
                fail("replay: REPLAY_CONTROL never read 0 after the core reset");
            else if (!replay_seen && !reset_seen)
                fail("replay: REPLAY_STATUS never showed a run");
            else if (!replay_over)
                fail("replay: did not finish in time");
        end
    endtask

    task run_script;
        begin
            line = 0;
            scan = $fscanf(script, "%s", command);
            while (scan == 1 && command != "end" && command != "abandon") begin
                line = line + 1;
                if (command == "reset") begin
                    scan = $fscanf(script, "%d", number);
                    board_rst_n = 1'b0;
                    emu_rst_n = 1'b0;
                    #(number * 1000);
                    board_rst_n = 1'b1;
                    emu_rst_n = 1'b1;
                end else if (command == "wait") begin
                    scan = $fscanf(script, "%d", number);
                    #(number * 1000);
                end else if (command == "write") begin
                    scan = $fscanf(script, "%h %h", index_arg, data_arg);
                    spi.write_register(index_arg[13:0], data_arg);
                end else if (command == "read") begin
                    scan = $fscanf(script, "%h %h %h", index_arg, data_arg, mask_arg);
                    spi.read_register(index_arg[13:0], value);
                    if ((value & mask_arg) != (data_arg & mask_arg)) begin
                        $fwrite(results, "M %0d %04h %08h %08h %08h\n", line, index_arg, value,
                                data_arg, mask_arg);
                        fail("register read mismatch");
                    end
                end else if (command == "irq") begin
                    // the level of irq_n_o, logged like a register
                    scan = $fscanf(script, "%s", tag);
                    $fwrite(results, "R %0s pin %08h %0d\n", tag, {31'd0, irq_n}, $time);
                end else if (command == "log") begin
                    scan = $fscanf(script, "%h %s", index_arg, tag);
                    spi.read_register(index_arg[13:0], value);
                    $fwrite(results, "R %0s %04h %08h %0d\n", tag, index_arg, value, $time);
                end else if (command == "poll") begin
                    scan = $fscanf(script, "%h %h %h %d", index_arg, mask_arg, data_arg, number);
                    poll_register(index_arg[13:0], mask_arg, data_arg, number * 1000);
                    $fwrite(results, "P %0d %04h %08h %0d\n", line, index_arg, value, $time);
                    if (!matched)
                        fail("poll timed out");
                end else if (command == "traffic") begin
                    scan = $fscanf(script, "%s", word);
                    if (word == "start") begin
                        traffic_start = 1'b1;
                        $fwrite(results, "T start %0d\n", $time);
                    end else begin
                        scan = $fscanf(script, "%d", number);
                        deadline_ps = $time + number * 1000;
                        while (!(tap_a_done && tap_b_done) && $time < deadline_ps)
                            #(100000);
                        $fwrite(results, "T done %0d\n", $time);
                        if (!(tap_a_done && tap_b_done))
                            fail("traffic did not finish");
                    end
                end else if (command == "tapclock") begin
                    scan = $fscanf(script, "%s %d", word, number);
                    if (word == "a")
                        tap_a_clock_enable = number != 0;
                    else
                        tap_b_clock_enable = number != 0;
                end else if (command == "dump") begin
                    scan = $fscanf(script, "%s %s", word, file_name);
                    dump_ring(word[7:0], file_name);
                end else if (command == "pll") begin
                    scan = $fscanf(script, "%d", number);
                    $fwrite(results, "U %0d %0d\n", $time, number * 1000);
                    pll_unlock = 1'b1;
                    #(number * 1000);
                    pll_unlock = 1'b0;
                end else if (command == "sramreset") begin
                    scan = $fscanf(script, "%d", number);
                    sram_hold = number != 0;
                    $fwrite(results, "K sram_hold_%0d %0d\n", sram_hold, $time);
                end else if (command == "emureset") begin
                    scan = $fscanf(script, "%d", number);
                    emu_rst_n = 1'b0;
                    #(number * 1000);
                    emu_rst_n = 1'b1;
                end else if (command == "replay" || command == "replayspan" || command == "replaycore") begin
                    // replayspan starts the endpoint only once REPLAY_STATUS shows the span
                    scan = $fscanf(script, "%d %s", number, file_name);
                    run_replay(number * 1000, file_name, command == "replayspan", command == "replaycore");
                end else if (command == "sramload") begin
                    tb_top.srams.load_images;
                    $fwrite(results, "K sram_load %0d\n", $time);
                end else if (command == "flip") begin
                    scan = $fscanf(script, "%h %d", index_arg, number);
                    flip_address = index_arg[20:0];
                    flip_bit = number[6:0];
                    flip_request = 1'b1;
                    wait (flip_done);
                    flip_request = 1'b0;
                    wait (!flip_done);
`ifndef TB_NETLIST
                end else if (command == "hold") begin
                    // hold core <0|1>: the core test reset held by the testbench
                    scan = $fscanf(script, "%s %d", tag, number);
                    if (tag != "core")
                        fail("hold: only the core domain");
                    tb_top.releases.hold_core(number != 0);
                    $fwrite(results, "K core_hold_%0d %0d\n", number != 0, $time);
                end else if (command == "atrelease") begin
                    // The frame's chip select falls in the first core cycle after the
                    // core reset ends, so the frame gap is left out.
                    scan = $fscanf(script, "%s %s %h %h", tag, word, index_arg, data_arg);
                    if (word != "write")
                        scan = $fscanf(script, "%h", mask_arg);
                    if (tag != "core")
                        fail("atrelease: only the core domain");
                    tb_top.releases.await_core;
                    $fwrite(results, "K core_release %0d\n", $time);
                    release_gap = spi.gap_ps;
                    spi.gap_ps = 0;
                    if (word == "write") begin
                        spi.write_register(index_arg[13:0], data_arg);
                    end else begin
                        spi.read_register(index_arg[13:0], value);
                        if ((value & mask_arg) != (data_arg & mask_arg)) begin
                            $fwrite(results, "M %0d %04h %08h %08h %08h\n", line, index_arg, value,
                                    data_arg, mask_arg);
                            fail("register read mismatch");
                        end
                    end
                    spi.gap_ps = release_gap;
                end else if (command == "armemu") begin
                    // a credit pulse and a beat in the first emu_clk cycle after the next reset
                    scan = $fscanf(script, "%h", data_arg);
                    tb_top.releases.arm_emu(data_arg[15:0]);
`endif
                end else if (command == "mark") begin
                    scan = $fscanf(script, "%s", tag);
                    $fwrite(results, "K %0s %0d\n", tag, $time);
                    if (tag == "booted")
                        booted = 1'b1;
                    $display("TB host: %0s at %0t ps", tag, $time);
                    $fflush;
                end else begin
                    fail("unknown command, script abandoned");
                    command = "abandon";
                end
                if (command != "abandon" && (scan == 0 || scan == -1))
                    fail("bad arguments");
                $fflush(results);
                if (command != "abandon")
                    scan = $fscanf(script, "%s", command);
            end
            if (command != "end" && command != "abandon")
                fail("script has no end line");
            if (spi.saw_unknown)
                fail("MISO was unknown at a sampling edge");
        end
    endtask

endmodule
