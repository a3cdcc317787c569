// Unit testbench of the decompressor and the ring checker
`timescale 1ns/1ps

module tb_decompressor;

    reg core_clk = 1'b0;
    always #3.75 core_clk = ~core_clk;

    // settings
    reg [8*256-1:0] out_name;
    integer region_base;
    integer region_blocks;
    integer start_position;
    integer block_limit;
    integer request_stall;
    integer return_gap;
    integer latency_min;
    integer latency_max;
    integer rec_stall;
    integer seed;
    integer stop_after;
    integer stop_gap;
    integer reset_after;
    integer max_cycles;

    initial begin
        if (!$value$plusargs("out=%s", out_name)) out_name = "stream.rec";
        if (!$value$plusargs("region_base=%d", region_base)) region_base = 0;
        if (!$value$plusargs("region_blocks=%d", region_blocks)) region_blocks = 1;
        if (!$value$plusargs("start=%d", start_position)) start_position = 0;
        if (!$value$plusargs("limit=%d", block_limit)) block_limit = 0;
        if (!$value$plusargs("request_stall=%d", request_stall)) request_stall = 0;
        if (!$value$plusargs("return_gap=%d", return_gap)) return_gap = 0;
        if (!$value$plusargs("latency_min=%d", latency_min)) latency_min = 4;
        if (!$value$plusargs("latency_max=%d", latency_max)) latency_max = 4;
        if (!$value$plusargs("rec_stall=%d", rec_stall)) rec_stall = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("stop_after=%d", stop_after)) stop_after = 0;
        if (!$value$plusargs("stop_gap=%d", stop_gap)) stop_gap = 50;
        if (!$value$plusargs("reset_after=%d", reset_after)) reset_after = 0;
        if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 2000000;
    end

    // design under test
    reg          core_rst = 1'b1;
    reg          run = 1'b0;
    reg          clear = 1'b0;
    wire         busy;
    wire         done;
    wire         end_seen;

    wire         rd_req_valid;
    wire         rd_req_ready;
    wire [17:0]  rd_req_addr;
    wire         rd_valid;
    wire [63:0]  rd_data;
    wire         rd_error;
    wire         rd_corrected;
    wire         rd_ecc_report;
    wire         rd_ecc_uncorrectable;
    wire [20:0]  rd_ecc_address;

    wire         rec_valid;
    wire         rec_ready;
    wire [1:0]   rec_beat;
    wire [127:0] rec_header;
    wire [47:0]  rec_stamp;
    wire [11:0]  rec_seq;
    wire         rec_header_only;
    wire [31:0]  rec_data;
    wire [1:0]   rec_status;
    wire [2:0]   rec_event;
    wire [15:0]  rec_event_arg;

    wire [31:0]  records;
    wire [31:0]  stream_crc;
    wire [31:0]  ring_errors;
    wire [31:0]  events;
    wire [31:0]  requests;
    wire [31:0]  memory_errors;

    reg          consumer_ready = 1'b1;
    wire         check_ready;
    assign rec_ready = check_ready && consumer_ready;

    decompressor dut (
        .core_clk(core_clk), .core_rst(core_rst),
        .run(run), .region_base(region_base[10:0]), .region_blocks(region_blocks[11:0]),
        .start_position(start_position[11:0]), .block_limit(block_limit),
        .sram_gap(1'b0), .busy(busy), .done(done), .end_seen(end_seen), .aborted(),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_addr(rd_req_addr),
        .rd_valid(rd_valid), .rd_data(rd_data), .rd_error(rd_error), .rd_corrected(rd_corrected),
        .rd_ecc_report(rd_ecc_report), .rd_ecc_uncorrectable(rd_ecc_uncorrectable),
        .rd_ecc_address(rd_ecc_address),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_beat(rec_beat),
        .rec_header(rec_header), .rec_stamp(rec_stamp), .rec_seq(rec_seq),
        .rec_header_only(rec_header_only), .rec_data(rec_data), .rec_status(rec_status),
        .rec_event(rec_event), .rec_event_arg(rec_event_arg)
    );

    stream_check check (
        .core_clk(core_clk), .core_rst(core_rst), .clear(clear),
        .rec_valid(rec_valid && consumer_ready), .rec_ready(check_ready), .rec_beat(rec_beat),
        .rec_header(rec_header), .rec_stamp(rec_stamp), .rec_seq(rec_seq),
        .rec_header_only(rec_header_only), .rec_data(rec_data), .rec_status(rec_status),
        .rec_event(rec_event), .rec_event_arg(rec_event_arg),
        .records(records), .stream_crc(stream_crc), .ring_errors(ring_errors), .events(events)
    );

    ring_memory memory (
        .clk(core_clk), .rst(core_rst),
        .request_stall(request_stall[7:0]), .return_gap(return_gap[7:0]),
        .latency_min(latency_min[7:0]), .latency_max(latency_max[7:0]), .seed(seed),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_addr(rd_req_addr),
        .rd_valid(rd_valid), .rd_data(rd_data), .rd_error(rd_error), .rd_corrected(rd_corrected),
        .requests(requests), .protocol_errors(memory_errors)
    );

    // consumer stalls
    function [31:0] xorshift;
        input [31:0] value;
        reg   [31:0] next;
        begin
            next = value ^ (value << 13);
            next = next ^ (next >> 17);
            xorshift = next ^ (next << 5);
        end
    endfunction

    reg [31:0] stall_state;
    always @(posedge core_clk) begin
        if (core_rst) begin
            stall_state <= 32'h9E37_79B9 ^ seed;
            consumer_ready <= 1'b1;
        end else begin
            stall_state <= xorshift(stall_state);
            consumer_ready <= (stall_state % 100) >= rec_stall;
        end
    end

    // stream file and beat checks
    integer handle;
    integer beats = 0;
    integer beats_after_done = 0;
    integer hold_errors = 0;
    reg     was_stalled = 1'b0;
    reg [1:0]   held_beat;
    reg [127:0] held_header;
    reg [47:0]  held_stamp;
    reg [11:0]  held_seq;
    reg         held_header_only;
    reg [31:0]  held_data;
    reg [1:0]   held_status;
    reg [2:0]   held_event;
    reg [15:0]  held_arg;
    reg         finished = 1'b0;

    initial handle = $fopen(out_name, "w");

    always @(posedge core_clk) begin
        if (!core_rst && was_stalled) begin
            if (!rec_valid || rec_beat != held_beat ||
                (held_beat == 2'd0 && (rec_header != held_header || rec_stamp != held_stamp ||
                                       rec_seq != held_seq || rec_header_only != held_header_only)) ||
                (held_beat == 2'd1 && rec_data != held_data) ||
                (held_beat == 2'd2 && rec_status != held_status) ||
                (held_beat == 2'd3 && (rec_event != held_event || rec_event_arg != held_arg ||
                                       rec_stamp != held_stamp))) begin
                if (run) begin
                    $display("ERROR: beat changed while stalled at beat %0d", beats);
                    hold_errors = hold_errors + 1;
                end
            end
        end
        was_stalled <= rec_valid && !rec_ready;
        held_beat <= rec_beat;
        held_header <= rec_header;
        held_stamp <= rec_stamp;
        held_seq <= rec_seq;
        held_header_only <= rec_header_only;
        held_data <= rec_data;
        held_status <= rec_status;
        held_event <= rec_event;
        held_arg <= rec_event_arg;

        if (!core_rst && rec_valid && rec_ready) begin
            case (rec_beat)
                2'd0: $fwrite(handle, "H %012h %03h %0d %08h %08h %08h %08h\n", rec_stamp, rec_seq, rec_header_only,
                              rec_header[127:96], rec_header[95:64], rec_header[63:32], rec_header[31:0]);
                2'd1: $fwrite(handle, "P %08h\n", rec_data);
                2'd2: $fwrite(handle, "E %0d\n", rec_status);
                default: $fwrite(handle, "V %0d %04h %012h\n", rec_event, rec_event_arg, rec_stamp);
            endcase
            beats = beats + 1;
            if (finished)
                beats_after_done = beats_after_done + 1;
        end
    end

    // ECC reports, one line each with the run they belong to
    always @(posedge core_clk) begin
        if (!core_rst && rd_ecc_report)
            $display("ECC run=%0d address=%06h uncorrectable=%0d", runs, rd_ecc_address,
                     rd_ecc_uncorrectable);
    end

    // registered precomputations against the expressions they replace
    // Each is checked in the cycles in which the decompressor uses it.
    integer assertion_checks = 0;
    integer assertion_failures = 0;

    task assert_equal;
        input [8*24:1] name;
        input [127:0]  actual;
        input [127:0]  expected;
        begin
            assertion_checks = assertion_checks + 1;
            if (actual !== expected) begin
                assertion_failures = assertion_failures + 1;
                if (assertion_failures <= 10)
                    $display("ERROR assertion %0s at cycle %0d: %0h, expected %0h", name, cycles, actual, expected);
            end
        end
    endtask

    function [2:0] pad_to_byte;
        input [2:0] phase;
        begin
            pad_to_byte = 3'd0 - phase;
        end
    endfunction

    function [4:0] argument_bits;
        input [2:0] code;
        begin
            case (code)
                3'd0: argument_bits = 5'd2;
                3'd2: argument_bits = 5'd12;
                3'd3: argument_bits = 5'd8;
                3'd4: argument_bits = 5'd16;
                default: argument_bits = 5'd0;
            endcase
        end
    endfunction

    wire [31:0] pass_blocks = (block_limit != 0) ? block_limit : region_blocks;
    wire        header_state = dut.feed_state == 3'd1 || dut.feed_state == 3'd4;

    always @(negedge core_clk) begin
        if (!core_rst && busy) begin
            // word index flags
            assert_equal("word_zero", dut.word_zero, dut.word_index == 10'd0);
            assert_equal("word_last", dut.word_last, dut.word_index == 10'd1023);
            assert_equal("word_at_skip", dut.word_at_skip, dut.word_index == dut.skip_target);

            // block limit and block number compares
            if (header_state && dut.word_zero)
                assert_equal("block_limit_next", dut.block_limit_next, dut.blocks_entered == pass_blocks);
            if (dut.fetch_enable)
                assert_equal("fetch_limit_hit", dut.fetch_limit_hit, dut.fetch_blocks == pass_blocks);
            if (header_state && dut.word_index == 10'd1 && dut.word_available)
                assert_equal("header_number_match", dut.header_number_match,
                             dut.header_number == dut.expected_number);

            // field widths
            if (dut.parse_state == 4'd11)
                assert_equal("status_width", dut.status_width,
                             4'd2 + {1'b0, pad_to_byte(dut.record_phase + 3'd2)});
            if (dut.parse_state == 4'd12)
                assert_equal("argument_field_width", dut.argument_field_width,
                             argument_bits(dut.event_code) +
                             {2'd0, pad_to_byte(dut.record_phase + argument_bits(dut.event_code))});
            if (dut.parse_step && dut.field_state && !dut.fast_state)
                assert_equal("field_width", {dut.field_bytes, dut.field_bits},
                             dut.parse_state == 4'd4 ? dut.flag_width :
                             dut.parse_state == 4'd8 ? dut.dw_bytes_width : dut.needed[5:0]);

            // window refill and fit
            assert_equal("count_small", dut.count_small, dut.window_count <= 8'd64);
            if (dut.refill_taken)
                assert_equal("refill_aligned", dut.refill_aligned,
                             {32'd0, dut.head_data} << dut.window_count[4:0]);
            if (dut.tail_mode && dut.settled)
                assert_equal("exact_fit_last", dut.exact_fit_last, dut.exact_fit);
            assert_equal("refill_taken", dut.refill_taken, dut.feed_refill_ready && !dut.head_error);
            if (dut.parse_loading)
                assert_equal("seek_aligned", dut.seek_aligned, dut.head_data >> {dut.skip_bytes, 3'b000});
        end
    end

    // The decompressor's word FIFO and the ring checker are cleared a cycle
    // late. No read may return while the FIFO clear is pending, and no beat
    // may be offered in the cycle in which run rises or the core reset ends,
    // nor in the next.
    reg run_before = 1'b0;
    reg reset_before = 1'b1;
    reg run_fresh = 1'b0;

    always @(posedge core_clk) begin
        run_before <= run;
        reset_before <= core_rst;
        run_fresh <= (run && !run_before) || (reset_before && !core_rst);
    end

    always @(negedge core_clk) begin
        if (!core_rst && dut.clear_fifo)
            assert_equal("word_in_at_clear", dut.word_in, 1'b0);
        if (!core_rst && ((run && !run_before) || (reset_before && !core_rst) || run_fresh))
            assert_equal("quiet_after_run", rec_valid, 1'b0);
    end

    // run sequence
    integer cycles = 0;
    integer requests_at_done;
    integer runs = 0;
    reg     timed_out = 1'b0;

    always @(posedge core_clk) cycles <= cycles + 1;

    task start_run;
        begin
            @(posedge core_clk);
            #1 clear = 1'b1;
            run = 1'b1;
            @(posedge core_clk);
            #1 clear = 1'b0;
            runs = runs + 1;
        end
    endtask

    task wait_done;
        begin
            // done stays set from an earlier run until the new run starts
            while (!busy && cycles < max_cycles) @(posedge core_clk);
            while (!done && cycles < max_cycles) @(posedge core_clk);
            if (cycles >= max_cycles) timed_out = 1'b1;
        end
    endtask

    initial begin
        repeat (10) @(posedge core_clk);
        #1 core_rst = 1'b0;
        repeat (5) @(posedge core_clk);
        start_run;

        if (stop_after > 0) begin
            while (beats < stop_after && cycles < max_cycles) @(posedge core_clk);
            #1 run = 1'b0;
            repeat (stop_gap) @(posedge core_clk);
            #1 $fwrite(handle, "# restart\n");
            start_run;
        end

        // core reset in mid-decode with run held, so the decode restarts in
        // the first cycle after the reset
        if (reset_after > 0) begin
            while (beats < reset_after && cycles < max_cycles) @(posedge core_clk);
            #1 core_rst = 1'b1;
            repeat (5) @(posedge core_clk);
            #1 $fwrite(handle, "# restart\n");
            core_rst = 1'b0;
            runs = runs + 1;
        end

        wait_done;
        finished = 1'b1;
        requests_at_done = requests;
        repeat (2000) @(posedge core_clk);

        $fclose(handle);
        $display("RESULT crc=%08h records=%0d ring_errors=%0d events=%0d done=%0d end_seen=%0d busy=%0d timeout=%0d",
                 stream_crc, records, ring_errors, events, done, end_seen, busy, timed_out);
        $display("RESULT beats=%0d beats_after_done=%0d hold_errors=%0d memory_errors=%0d requests=%0d requests_after_done=%0d cycles=%0d runs=%0d",
                 beats, beats_after_done, hold_errors, memory_errors, requests, requests - requests_at_done, cycles, runs);
        $display("RESULT assertion_checks=%0d assertion_failures=%0d", assertion_checks, assertion_failures);
        $finish;
    end

endmodule
