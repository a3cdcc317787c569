// Unit testbench of link_rx: pins driven bit by bit, beat stream checked record by record
`timescale 1ps/1ps

module link_rx_tb;

    parameter SEED       = 1;
    parameter SCAN_WORDS = 64;
    parameter LOCK_TAPS  = -1;

    // link timing: the forwarded clock reaches the gearing 1000 ps after the
    // centre of the bit, so the delay registers must bring each pair back
    localparam real UI_NOMINAL  = 1666.667;
    localparam real CLOCK_DELAY = 1000.0;
    localparam integer TAP_PS   = 25;

    integer skew [0:4];

    initial begin
        skew[0] = 0;
        skew[1] = 150;
        skew[2] = 400;
        skew[3] = 250;
        skew[4] = 75;
    end

    localparam [19:0] IDLE_WORD = {4'b0011, 16'h5A5A};
    localparam [3:0]  CODE_START = 4'b0001;
    localparam [3:0]  CODE_BODY  = 4'b0111;

    integer seed = SEED;
    integer errors = 0;

    //------------------------------------------------------------------
    // core clock, time base, DUT
    //------------------------------------------------------------------

    reg core_clk = 1'b0;
    always #5000 core_clk = ~core_clk;

    reg         core_rst = 1'b1;
    reg         test_rst = 1'b0;
    reg  [47:0] event_age;

    // The time base is loaded near its wrap first, so every bit of the stamp
    // moves, and later jumps by JUMP under traffic. Each bit of the Gray copy
    // reaches the receiver with its own routing delay of up to 3 ns, so a
    // sample taken while several bits change sees a mixture of them.
    localparam [47:0] FIRST_TIME = 48'hFFFF_FFFF_C000;
    localparam [47:0] JUMP       = 48'h5555_5555_5555;

    reg         time_rst = 1'b1;
    reg         time_load = 1'b0;
    reg         time_first = 1'b1;
    wire [47:0] time_now;
    wire [47:0] time_gray;
    wire [47:0] time_gray_routed;

    time_base tb_time (
        .core_clk(core_clk), .core_rst(time_rst), .load(time_load),
        .load_value(time_first ? FIRST_TIME : time_now + 48'd1 + JUMP),
        .time_now(time_now), .time_gray(time_gray)
    );

    genvar g;
    generate
        for (g = 0; g < 48; g = g + 1) begin : gray_route
            assign #((g * 737) % 3001) time_gray_routed[g] = time_gray[g];
        end
    endgenerate

    initial begin
        repeat (3) @(posedge core_clk);
        time_rst <= 1'b0;
        time_load <= 1'b1;
        @(posedge core_clk);
        time_load <= 1'b0;
        time_first <= 1'b0;
    end

    reg         pin_clk = 1'b0;
    reg         pin_frame = 1'b0;
    reg  [3:0]  pin_data = 4'd0;

    reg  [34:0] delays;
    reg         relock = 1'b0;
    reg         scan_start = 1'b0;

    wire [7:0]   status;
    wire [223:0] counters;
    wire [639:0] scan_map;
    wire         link_up;
    wire         rx_valid;
    wire [1:0]   rx_kind;
    wire [31:0]  rx_data;
    wire         rx_first;
    wire [47:0]  rx_stamp;
    wire [1:0]   rx_status;
    wire [1:0]   rx_event;
    wire [1:0]   rx_reason;

    link_rx #(.SCAN_WORDS(SCAN_WORDS)) dut (
        .core_clk(core_clk), .core_rst(core_rst), .test_rst(test_rst),
        .pin_clk(pin_clk), .pin_frame(pin_frame), .pin_data(pin_data),
        .time_gray(time_gray_routed), .time_now(time_now),
        .delays(delays), .relock(relock), .scan_start(scan_start),
        .status(status), .counters(counters), .scan_map(scan_map),
        .link_up(link_up),
        .rx_valid(rx_valid), .rx_kind(rx_kind), .rx_data(rx_data), .rx_first(rx_first),
        .rx_stamp(rx_stamp), .rx_status(rx_status), .rx_event(rx_event), .rx_reason(rx_reason)
    );

    integer p;
    integer best_tap [0:4];

    initial begin
        for (p = 0; p < 5; p = p + 1) begin
            best_tap[p] = (CLOCK_DELAY - skew[p]) / TAP_PS;
            delays[7*p +: 7] = LOCK_TAPS >= 0 ? LOCK_TAPS : best_tap[p];
        end
    end

    //------------------------------------------------------------------
    // tap: word queue and serializer
    //------------------------------------------------------------------

    localparam QUEUE = 1 << 16;
    reg  [19:0] queue_word   [0:QUEUE-1];
    integer     queue_record [0:QUEUE-1];
    integer     queue_head = 0;
    integer     queue_tail = 0;

    reg      clock_on = 1'b0;
    real     bit_time;
    real     ppm = 0.0;
    real     ppm_step = 0.1;
    real     ui;
    realtime clock_restart_time = 0;
    reg      restart_pending = 1'b0;
    reg [19:0] word;
    integer  word_record;
    integer  b;

    task push_word(input [19:0] value, input integer record);
        begin
            queue_word[queue_tail]   = value;
            queue_record[queue_tail] = record;
            queue_tail = (queue_tail + 1) % QUEUE;
            if (queue_tail == queue_head) begin
                $display("ERROR: tap queue overflow");
                $finish;
            end
        end
    endtask

    // start ticks are indexed by record
    localparam RECORDS = 4096;
    reg [47:0] start_tick [0:RECORDS-1];

    always begin : serializer
        if (!clock_on) begin
            @(posedge clock_on);
            bit_time = $realtime;
            clock_restart_time = bit_time + UI_NOMINAL / 2 + CLOCK_DELAY;
            restart_pending = 1'b1;
        end

        if (queue_head != queue_tail) begin
            word        = queue_word[queue_head];
            word_record = queue_record[queue_head];
            queue_head  = (queue_head + 1) % QUEUE;
        end else begin
            word        = IDLE_WORD;
            word_record = -1;
        end
        if (word_record >= 0)
            start_tick[word_record] = time_now;

        // drift: a triangle between -150 and +150 ppm
        ppm = ppm + ppm_step;
        if (ppm > 150.0 || ppm < -150.0)
            ppm_step = -ppm_step;
        ui = UI_NOMINAL * (1.0 + ppm * 1.0e-6);

        for (b = 0; b < 4; b = b + 1) begin
            pin_frame   <= #(skew[0]) word[19 - b];
            pin_data[0] <= #(skew[1]) word[3 - b];
            pin_data[1] <= #(skew[2]) word[7 - b];
            pin_data[2] <= #(skew[3]) word[11 - b];
            pin_data[3] <= #(skew[4]) word[15 - b];
            pin_clk     <= #(ui / 2 + CLOCK_DELAY) (b % 2 == 0);
            bit_time = bit_time + ui;
            #(bit_time - $realtime);
        end
    end

    task stop_clock;
        begin
            clock_on = 1'b0;
            queue_head = queue_tail;
        end
    endtask

    task start_clock;
        begin
            clock_on = 1'b1;
        end
    endtask

    //------------------------------------------------------------------
    // records
    //------------------------------------------------------------------

    localparam STORE = 1 << 18;
    reg [31:0] dw_store [0:STORE-1];
    integer    store_top = 0;

    function [31:0] crc32_bzip2;
        input integer base;
        input integer count;
        integer n, k;
        reg [31:0] crc;
        reg [31:0] value;
        begin
            crc = 32'hFFFFFFFF;
            for (n = 0; n < count; n = n + 1) begin
                value = dw_store[base + n];
                for (k = 31; k >= 0; k = k - 1)
                    crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ value[k]) ? 32'h04C11DB7 : 32'd0);
            end
            crc32_bzip2 = ~crc;
        end
    endfunction

    integer record_count = 0;
    integer record_base     [0:RECORDS-1];
    integer record_emitted  [0:RECORDS-1];
    integer record_status   [0:RECORDS-1];
    integer record_delay    [0:RECORDS-1];
    reg     record_may_drop [0:RECORDS-1];
    reg     record_may_cut  [0:RECORDS-1];
    reg [11:0] sequence_number = 12'd0;

    // record options
    localparam BAD_CRC      = 1;
    localparam ODD_WORDS    = 2;
    localparam INVALID_WORD = 4;
    localparam CUT_BY_START = 8;
    localparam FRAME_LOSS   = 16;

    integer expected_crc_errors = 0;
    integer expected_framing_errors = 0;

    // words of a record are queued in one go; a cut record stops after cut_words
    task send_record(input integer dws, input integer options, input integer idles, input integer cut_words);
        integer r, base, n, words, complete;
        reg [31:0] value;
        reg [3:0]  code;
        begin
            r = record_count;
            record_count = record_count + 1;
            base = store_top;
            record_base[r] = base;
            record_delay[r] = ($unsigned($random(seed)) % 8 == 0) ? $unsigned($random(seed)) % 1048576
                                                                  : $unsigned($random(seed)) % 2000;
            dw_store[base] = {sequence_number, record_delay[r][19:0]};
            sequence_number = sequence_number + 12'd1;
            for (n = 1; n < dws; n = n + 1)
                dw_store[base + n] = $random(seed);
            if (dws >= 2)
                dw_store[base + dws - 1] = crc32_bzip2(base, dws - 1) ^ ((options & BAD_CRC) ? 32'h00010000 : 32'd0);
            store_top = store_top + dws;

            words = 2 * dws;
            if (options & ODD_WORDS)
                words = words - 1;
            if (options & CUT_BY_START)
                words = cut_words;

            for (n = 0; n < words; n = n + 1) begin
                value = dw_store[base + n / 2];
                code  = (n == 0) ? CODE_START : CODE_BODY;
                push_word({code, (n % 2 == 0) ? value[31:16] : value[15:0]}, n == 0 ? r : -1);
                if ((options & INVALID_WORD) && n == 5)
                    push_word({4'b0000, 16'h1234}, -1);
                if ((options & FRAME_LOSS) && n == cut_words)
                    for (complete = 0; complete < 20; complete = complete + 1)
                        push_word({4'b1111, 16'hFFFF}, -1);
            end
            for (n = 0; n < idles; n = n + 1)
                push_word(IDLE_WORD, -1);

            // what the receiver must deliver
            // DWs go out one DW late, each when the next DW starts, and an
            // invalid frame code ends the record at once
            if (options & INVALID_WORD)
                words = 6;
            if (options & FRAME_LOSS)
                words = cut_words + 1;
            if (dws > 1031)
                record_emitted[r] = 1030;
            else
                record_emitted[r] = (words + 1) / 2 - 1;
            record_status[r] = (options == 0 && dws >= 5 && dws <= 1031) ? 0 : 1;
            record_may_drop[r] = 1'b0;
            record_may_cut[r] = 1'b0;
            if (options == BAD_CRC && dws >= 5 && dws <= 1031) begin
                expected_crc_errors = expected_crc_errors + 1;
            end else if (record_status[r] != 0) begin
                expected_framing_errors = expected_framing_errors + 1;
            end
        end
    endtask

    task send_good(input integer count);
        integer n, size, roll;
        begin
            for (n = 0; n < count; n = n + 1) begin
                roll = $unsigned($random(seed)) % 100;
                if (roll < 70)
                    size = 5 + $unsigned($random(seed)) % 8;
                else if (roll < 95)
                    size = 13 + $unsigned($random(seed)) % 52;
                else
                    size = 65 + $unsigned($random(seed)) % 236;
                send_record(size, 0, 1 + (($unsigned($random(seed)) % 4 == 0) ? $unsigned($random(seed)) % 5 : 0), 0);
            end
        end
    endtask

    task wait_drain;
        begin
            while (queue_head != queue_tail)
                @(posedge core_clk);
            repeat (300) @(posedge core_clk);
        end
    endtask

    //------------------------------------------------------------------
    // expected events
    //------------------------------------------------------------------

    localparam EVENTS = 256;
    integer event_kind   [0:EVENTS-1];
    integer event_reason [0:EVENTS-1];
    integer event_head = 0;
    integer event_tail = 0;

    task expect_event(input integer kind, input integer reason);
        begin
            event_kind[event_tail] = kind;
            event_reason[event_tail] = reason;
            event_tail = event_tail + 1;
        end
    endtask

    //------------------------------------------------------------------
    // beat checker
    //------------------------------------------------------------------

    integer record_head = 0;
    integer current = -1;
    integer dw_index = 0;
    integer r;
    integer found;
    integer seen_records = 0;
    integer seen_truncated = 0;
    integer seen_events = 0;
    reg [47:0] offset;
    reg [47:0] nearest;
    reg        jumping = 1'b0;

    function [47:0] magnitude(input [47:0] value);
        magnitude = value[47] ? -value : value;
    endfunction

    integer    jumps = 0;
    integer stamp_offset;
    integer stamp_min = 1000000;
    integer stamp_max = -1000000;
    integer stamp_checks = 0;

    reg core_rst_q = 1'b1;

    always @(posedge core_clk) begin
        core_rst_q <= core_rst;
        if (rx_valid) begin
            if (core_rst && core_rst_q) begin
                $display("ERROR %0t: beat during core reset", $time);
                errors = errors + 1;
            end
            case (rx_kind)
                2'd0: begin
                    if (rx_first) begin
                        if (current >= 0) begin
                            $display("ERROR %0t: first DW inside record %0d", $time, current);
                            errors = errors + 1;
                        end
                        found = -1;
                        for (r = record_head; r < record_count && found < 0; r = r + 1)
                            if (record_emitted[r] > 0 && dw_store[record_base[r]] == rx_data)
                                found = r;
                        if (found < 0) begin
                            $display("ERROR %0t: unknown record prefix %h", $time, rx_data);
                            errors = errors + 1;
                        end else begin
                            for (r = record_head; r < found; r = r + 1)
                                if (!record_may_drop[r] && record_emitted[r] > 0) begin
                                    $display("ERROR %0t: record %0d missing", $time, r);
                                    errors = errors + 1;
                                end
                            current = found;
                            dw_index = 1;
                            offset = rx_stamp - (start_tick[found] - record_delay[found]);
                            stamp_offset = $signed(offset);
                            // across a jump of the time base either base is right
                            if (jumping) begin
                                nearest = offset;
                                if (magnitude(offset - JUMP) < magnitude(nearest))
                                    nearest = offset - JUMP;
                                if (magnitude(offset + JUMP) < magnitude(nearest))
                                    nearest = offset + JUMP;
                                if (magnitude(nearest) > 48'd1000) begin
                                    $display("ERROR %0t: record %0d stamp %h is in neither time base", $time, found, rx_stamp);
                                    errors = errors + 1;
                                    stamp_offset = 1000000;
                                end else
                                    stamp_offset = $signed(nearest);
                            end
                            if (stamp_offset < stamp_min) stamp_min = stamp_offset;
                            if (stamp_offset > stamp_max) stamp_max = stamp_offset;
                            stamp_checks = stamp_checks + 1;
                        end
                    end else if (current < 0) begin
                        $display("ERROR %0t: DW outside a record", $time);
                        errors = errors + 1;
                    end else begin
                        if (dw_index >= record_emitted[current] || rx_data != dw_store[record_base[current] + dw_index]) begin
                            $display("ERROR %0t: record %0d DW %0d is %h", $time, current, dw_index, rx_data);
                            errors = errors + 1;
                        end
                        dw_index = dw_index + 1;
                    end
                end

                2'd1: begin
                    if (current < 0) begin
                        $display("ERROR %0t: record end outside a record", $time);
                        errors = errors + 1;
                    end else begin
                        if (rx_status == 2'd2) begin
                            if (!record_may_cut[current]) begin
                                $display("ERROR %0t: record %0d truncated", $time, current);
                                errors = errors + 1;
                            end
                            seen_truncated = seen_truncated + 1;
                        end else if (rx_status != record_status[current] || dw_index != record_emitted[current]) begin
                            $display("ERROR %0t: record %0d ended with status %0d after %0d DWs, expected %0d after %0d",
                                     $time, current, rx_status, dw_index, record_status[current], record_emitted[current]);
                            errors = errors + 1;
                        end
                        record_head = current + 1;
                        current = -1;
                        seen_records = seen_records + 1;
                    end
                end

                2'd2: begin
                    if (current >= 0) begin
                        $display("ERROR %0t: event inside record %0d", $time, current);
                        errors = errors + 1;
                    end
                    if (event_head >= event_tail) begin
                        $display("ERROR %0t: unexpected event %0d reason %0d", $time, rx_event, rx_reason);
                        errors = errors + 1;
                    end else begin
                        if (rx_event != event_kind[event_head] || (rx_event == 2'd0 && rx_reason != event_reason[event_head])) begin
                            $display("ERROR %0t: event %0d reason %0d, expected %0d reason %0d", $time,
                                     rx_event, rx_reason, event_kind[event_head], event_reason[event_head]);
                            errors = errors + 1;
                        end
                        event_age = time_now - rx_stamp;
                        if (event_age > 48'd4) begin
                            $display("ERROR %0t: event stamp %0d at time %0d", $time, rx_stamp, time_now);
                            errors = errors + 1;
                        end
                        event_head = event_head + 1;
                    end
                    seen_events = seen_events + 1;
                end

                default: begin
                    $display("ERROR %0t: beat kind 3", $time);
                    errors = errors + 1;
                end
            endcase
        end
    end

    // drop records that can no longer arrive, before a phase starts
    task settle_records;
        begin
            for (r = record_head; r < record_count; r = r + 1)
                if (!record_may_drop[r] && record_emitted[r] > 0) begin
                    $display("ERROR %0t: record %0d never delivered", $time, r);
                    errors = errors + 1;
                end
            record_head = record_count;
            if (event_head != event_tail) begin
                $display("ERROR %0t: %0d expected events missing", $time, event_tail - event_head);
                errors = errors + 1;
                event_head = event_tail;
            end
        end
    endtask

    //------------------------------------------------------------------
    // lock time
    //------------------------------------------------------------------

    realtime lock_time;
    realtime worst_lock = 0;
    realtime down_time = 0;
    realtime worst_relock = 0;
    reg      link_up_seen = 1'b0;

    always @(posedge core_clk) begin
        if (link_up && !link_up_seen) begin
            if (restart_pending) begin
                lock_time = $realtime - clock_restart_time;
                restart_pending = 1'b0;
                $display("lock %0.3f us after the first clock edge", lock_time / 1.0e6);
                if (lock_time > worst_lock)
                    worst_lock = lock_time;
            end else begin
                lock_time = $realtime - down_time;
                $display("relock %0.3f us after link down", lock_time / 1.0e6);
                if (lock_time > worst_relock)
                    worst_relock = lock_time;
            end
        end
        if (!link_up && link_up_seen)
            down_time = $realtime;
        link_up_seen <= link_up;
    end

    task wait_up;
        integer n;
        begin
            n = 0;
            while (!link_up && n < 5000) begin
                @(posedge core_clk);
                n = n + 1;
            end
            if (!link_up) begin
                $display("ERROR %0t: link did not come up", $time);
                errors = errors + 1;
            end
            repeat (20) @(posedge core_clk);
        end
    endtask

    task wait_down;
        integer n;
        begin
            n = 0;
            while (link_up && n < 20000) begin
                @(posedge core_clk);
                n = n + 1;
            end
            if (link_up) begin
                $display("ERROR %0t: link did not go down", $time);
                errors = errors + 1;
            end
        end
    endtask

    //------------------------------------------------------------------
    // counters
    //------------------------------------------------------------------

    integer expected_relocks = 0;
    integer expected_down_clock = 0;
    integer expected_down_frame = 0;
    integer expected_down_crc = 0;

    task check_counters;
        begin
            if (counters[31:0] != expected_crc_errors || counters[63:32] != expected_framing_errors ||
                counters[95:64] != expected_relocks || counters[127:96] != expected_down_clock ||
                counters[159:128] != expected_down_frame || counters[191:160] != expected_down_crc ||
                counters[223:192] != seen_records) begin
                $display("ERROR %0t: counters crc %0d/%0d framing %0d/%0d relocks %0d/%0d down %0d/%0d %0d/%0d %0d/%0d records %0d/%0d",
                         $time, counters[31:0], expected_crc_errors, counters[63:32], expected_framing_errors,
                         counters[95:64], expected_relocks, counters[127:96], expected_down_clock,
                         counters[159:128], expected_down_frame, counters[191:160], expected_down_crc,
                         counters[223:192], seen_records);
                errors = errors + 1;
            end
        end
    endtask

    //------------------------------------------------------------------
    // eye scan check
    //------------------------------------------------------------------

    // A pair passes while the sampling edge stays inside its own bit, that is
    // 167 ps < skew + 25 ps x tap < 1833 ps. Data pairs toggle on every bit, so
    // they pass again two bits later, from 3500 ps on. Taps within 30 ps of an
    // edge are not checked.
    task check_scan;
        integer q, t, arrival, window, mismatches;
        reg expected, known;
        begin
            for (q = 0; q < 5; q = q + 1) begin
                mismatches = 0;
                for (t = 0; t < 128; t = t + 1) begin
                    arrival = skew[q] + TAP_PS * t;
                    expected = 1'b0;
                    known = 1'b1;
                    for (window = 0; window < (q == 0 ? 1 : 2); window = window + 1) begin
                        if (arrival > 167 + 3333 * window && arrival < 1833 + 3333 * window)
                            expected = 1'b1;
                    end
                    for (window = 0; window < 2; window = window + 1) begin
                        if ((arrival - (167 + 3333 * window)) < 30 && (arrival - (167 + 3333 * window)) > -30)
                            known = 1'b0;
                        if ((arrival - (1833 + 3333 * window)) < 30 && (arrival - (1833 + 3333 * window)) > -30)
                            known = 1'b0;
                    end
                    if (known && scan_map[128*q + t] != expected)
                        mismatches = mismatches + 1;
                end
                $display("scan pair %0d: map %h, %0d taps off the expected eye", q, scan_map[128*q +: 128], mismatches);
                if (mismatches != 0)
                    errors = errors + 1;
            end
        end
    endtask

    task wait_events;
        integer n;
        begin
            n = 0;
            while (event_head != event_tail && n < 20000) begin
                @(posedge core_clk);
                n = n + 1;
            end
            if (event_head != event_tail) begin
                $display("ERROR %0t: expected events did not arrive", $time);
                errors = errors + 1;
            end
            repeat (20) @(posedge core_clk);
        end
    endtask

    //------------------------------------------------------------------
    // sequence
    //------------------------------------------------------------------

    integer n;

    initial begin
        if (crc_self_test(1'b0) != 32'hFC891918) begin
            $display("ERROR: testbench CRC check value");
            errors = errors + 1;
        end

        repeat (10) @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (200) @(posedge core_clk);

        // first lock
        expect_event(1, 0);
        expected_relocks = expected_relocks + 1;
        start_clock;
        wait_up;

        // lock time alone, with every delay register at LOCK_TAPS
        if (LOCK_TAPS >= 0) begin
            expect_event(0, 0);
            expect_event(1, 0);
            stop_clock;
            wait_down;
            #3000000;
            start_clock;
            wait_up;
            $display("worst lock after clock return %0.3f us with %0d taps", worst_lock / 1.0e6, LOCK_TAPS);
            if (worst_lock > 10.0e6 || errors != 0)
                $display("FAIL");
            else
                $display("PASS");
            $finish;
        end

        // traffic, including a record of the maximum length
        send_good(150);
        send_record(1031, 0, 1, 0);
        send_good(20);
        wait_drain;
        settle_records;
        check_counters;

        // time base jumps under traffic: no stamp may come out of a mixture of
        // the old and the new Gray value
        jumping = 1'b1;
        send_good(400);
        while (queue_head != queue_tail) begin
            repeat (23 + $unsigned($random(seed)) % 16) @(posedge core_clk);
            time_load <= 1'b1;
            @(posedge core_clk);
            time_load <= 1'b0;
            jumps = jumps + 1;
        end
        wait_drain;
        jumping = 1'b0;
        settle_records;
        check_counters;
        $display("%0d time base jumps, stamp offset %0d..%0d ticks so far", jumps, stamp_min, stamp_max);

        // CRC errors that do not take the link down
        send_record(8, 0, 1, 0);
        send_record(8, BAD_CRC, 1, 0);
        send_record(6, 0, 1, 0);
        send_record(9, BAD_CRC, 1, 0);
        send_record(20, BAD_CRC, 1, 0);
        send_record(5, 0, 1, 0);
        send_record(5, BAD_CRC, 1, 0);
        send_record(7, BAD_CRC, 1, 0);
        send_record(30, BAD_CRC, 1, 0);
        send_record(5, 0, 1, 0);
        wait_drain;
        settle_records;
        check_counters;

        // framing errors
        send_record(9, ODD_WORDS, 1, 0);
        send_record(6, 0, 1, 0);
        send_record(4, 0, 1, 0);
        send_record(6, 0, 1, 0);
        send_record(12, INVALID_WORD, 1, 0);
        send_record(6, 0, 1, 0);
        send_record(10, CUT_BY_START, 0, 7);
        send_record(6, 0, 1, 0);
        send_record(10, CUT_BY_START, 0, 1);
        send_record(7, 0, 1, 0);
        send_record(1, 0, 1, 0);
        send_record(5, 0, 1, 0);
        send_record(1040, 0, 1, 0);
        send_record(5, 0, 2, 0);
        wait_drain;
        settle_records;
        check_counters;

        // four CRC errors in a row take the link down
        send_good(3);
        for (n = 0; n < 4; n = n + 1)
            send_record(6 + n, BAD_CRC, 1, 0);
        expect_event(0, 2);
        expect_event(1, 0);
        expected_down_crc = expected_down_crc + 1;
        expected_relocks = expected_relocks + 1;
        wait_drain;
        wait_events;
        send_good(10);
        wait_drain;
        settle_records;
        check_counters;

        // clock stop in the middle of a record
        send_record(400, 0, 1, 0);
        record_may_cut[record_count - 1] = 1'b1;
        record_may_drop[record_count - 1] = 1'b1;
        expect_event(0, 0);
        expect_event(1, 0);
        expected_down_clock = expected_down_clock + 1;
        expected_relocks = expected_relocks + 1;
        repeat (100) @(posedge core_clk);
        stop_clock;
        wait_down;
        #3000000;
        start_clock;
        wait_events;
        send_good(10);
        wait_drain;
        settle_records;
        check_counters;

        // frame codes lost in the middle of a record
        send_record(100, FRAME_LOSS, 1, 60);
        expect_event(0, 1);
        expect_event(1, 0);
        expected_down_frame = expected_down_frame + 1;
        expected_relocks = expected_relocks + 1;
        wait_events;
        send_good(10);
        wait_drain;
        settle_records;
        check_counters;

        // record FIFO overrun: the core side stops reading until the sclk side
        // has had to drop entries, which must take the link down with reason 1
        if (status[7]) begin
            $display("ERROR %0t: overrun status before the overrun", $time);
            errors = errors + 1;
        end
        force dut.datapath.fifo_ready = 1'b0;
        n = record_count;
        send_good(120);
        for (r = n; r < record_count; r = r + 1) begin
            record_may_cut[r] = 1'b1;
            record_may_drop[r] = 1'b1;
        end
        expect_event(0, 1);
        expect_event(1, 0);
        expected_down_frame = expected_down_frame + 1;
        expected_relocks = expected_relocks + 1;
        while (queue_head != queue_tail)
            @(posedge core_clk);
        repeat (100) @(posedge core_clk);
        release dut.datapath.fifo_ready;
        wait_events;
        if (!status[7]) begin
            $display("ERROR %0t: no overrun status after a forced overrun", $time);
            errors = errors + 1;
        end else begin
            $display("record FIFO overrun seen: link down with reason 1 and status bit 7");
        end
        send_good(10);
        wait_drain;
        settle_records;
        check_counters;

        // relock request in the middle of a record
        send_record(300, 0, 1, 0);
        record_may_cut[record_count - 1] = 1'b1;
        record_may_drop[record_count - 1] = 1'b1;
        expect_event(0, 3);
        expect_event(1, 0);
        expected_relocks = expected_relocks + 1;
        repeat (80) @(posedge core_clk);
        relock <= 1'b1;
        @(posedge core_clk);
        relock <= 1'b0;
        wait_drain;
        wait_events;
        send_good(10);
        wait_drain;
        settle_records;
        check_counters;

        // receiver test reset in the middle of a record, relock request right after it
        send_record(300, 0, 1, 0);
        record_may_cut[record_count - 1] = 1'b1;
        record_may_drop[record_count - 1] = 1'b1;
        expect_event(0, 3);
        expect_event(1, 0);
        expected_relocks = expected_relocks + 1;
        repeat (80) @(posedge core_clk);
        test_rst <= 1'b1;
        repeat (16) @(posedge core_clk);
        test_rst <= 1'b0;
        relock <= 1'b1;
        @(posedge core_clk);
        relock <= 1'b0;
        if (link_up) begin
            $display("ERROR %0t: link up during test reset", $time);
            errors = errors + 1;
        end
        wait_drain;
        wait_events;
        send_good(10);
        wait_drain;
        settle_records;
        check_counters;

        // eye scan on idle words, then relock on the register delays
        expect_event(0, 3);
        expect_event(1, 0);
        expected_relocks = expected_relocks + 1;
        scan_start <= 1'b1;
        @(posedge core_clk);
        scan_start <= 1'b0;
        repeat (4) @(posedge core_clk);
        if (!status[2]) begin
            $display("ERROR %0t: scan not busy", $time);
            errors = errors + 1;
        end
        n = 0;
        while (!status[3] && n < 100000) begin
            @(posedge core_clk);
            n = n + 1;
        end
        $display("eye scan took %0d us", n / 100);
        if (!status[3] || status[6]) begin
            $display("ERROR %0t: scan status %b", $time, status);
            errors = errors + 1;
        end
        check_scan;
        down_time = $realtime;
        wait_events;
        send_good(10);
        wait_drain;
        settle_records;
        check_counters;

        // core reset in the middle of a record: counters restart, the link relocks
        send_record(300, 0, 1, 0);
        record_may_cut[record_count - 1] = 1'b1;
        record_may_drop[record_count - 1] = 1'b1;
        expect_event(1, 0);
        repeat (80) @(posedge core_clk);
        core_rst <= 1'b1;
        repeat (10) @(posedge core_clk);
        core_rst <= 1'b0;
        relock <= 1'b1;
        @(posedge core_clk);
        relock <= 1'b0;
        current = -1;
        seen_records = 0;
        expected_crc_errors = 0;
        expected_framing_errors = 0;
        expected_relocks = 1;
        expected_down_clock = 0;
        expected_down_frame = 0;
        expected_down_crc = 0;
        wait_drain;
        wait_events;
        send_good(30);
        wait_drain;
        settle_records;
        check_counters;

        // summary
        $display("records %0d, truncated %0d, events %0d", seen_records, seen_truncated, seen_events);
        $display("stamp offset %0d..%0d ticks over %0d records", stamp_min, stamp_max, stamp_checks);
        if (stamp_max - stamp_min > 2) begin
            $display("ERROR: stamp spread above 2 ticks");
            errors = errors + 1;
        end
        $display("worst lock after clock return %0.3f us, worst relock %0.3f us",
                 worst_lock / 1.0e6, worst_relock / 1.0e6);
        if (worst_lock > 10.0e6 || worst_relock > 10.0e6) begin
            $display("ERROR: lock above 10 us");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    function [31:0] crc_self_test;
        input dummy;
        integer k, m;
        reg [31:0] crc;
        reg [71:0] text;
        begin
            text = "123456789";
            crc = 32'hFFFFFFFF;
            for (m = 8; m >= 0; m = m - 1)
                for (k = 7; k >= 0; k = k - 1)
                    crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ text[8*m + k]) ? 32'h04C11DB7 : 32'd0);
            crc_self_test = ~crc;
        end
    endfunction

    initial begin
        #(64'd3000000000);
        $display("ERROR: timeout");
        $display("FAIL");
        $finish;
    end

endmodule
