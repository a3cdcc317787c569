// Directed testbench of the words lost at a clock stop: one stop after each of 53 word positions
`timescale 1ps/1ps

module link_rx_stop_tb;

    // 1 makes every word begin on a falling edge of the forwarded clock
    parameter FALLING = 0;
    parameter SEED    = 1;
    // words lost at word offsets 0 to 2, one fewer at offset 3
    parameter LOST_WORDS = 10;

    localparam real UI          = 1666.667;
    localparam real CLOCK_DELAY = 1000.0;
    localparam integer TAP_PS   = 25;

    localparam [19:0] IDLE_WORD  = {4'b0011, 16'h5A5A};
    localparam [3:0]  CODE_START = 4'b0001;
    localparam [3:0]  CODE_BODY  = 4'b0111;

    // stop window: 2 idle words, a 12-DW record, 1 idle word, a 12-DW record, 2 idle words
    localparam WINDOW      = 53;
    localparam RECORD_DWS  = 12;
    localparam FIRST_START = 2;
    localparam SECOND_START = 2 + 2 * RECORD_DWS + 1;

    integer seed = SEED;
    integer errors = 0;
    integer skew [0:4];

    initial begin
        skew[0] = 0;
        skew[1] = 150;
        skew[2] = 400;
        skew[3] = 250;
        skew[4] = 75;
    end

    //------------------------------------------------------------------
    // clocks, time base, DUT
    //------------------------------------------------------------------

    reg core_clk = 1'b0;
    always #5000 core_clk = ~core_clk;

    reg         core_rst = 1'b1;
    reg  [47:0] time_now = 48'd1000;
    reg  [47:0] time_gray = 48'd0;

    always @(posedge core_clk) begin
        time_now  <= time_now + 48'd1;
        time_gray <= time_now ^ (time_now >> 1);
    end

    reg         pin_clk = 1'b0;
    reg         pin_frame = 1'b0;
    reg  [3:0]  pin_data = 4'd0;
    reg  [34:0] delays;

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

    link_rx #(.SCAN_WORDS(64)) dut (
        .core_clk(core_clk), .core_rst(core_rst), .test_rst(1'b0),
        .pin_clk(pin_clk), .pin_frame(pin_frame), .pin_data(pin_data),
        .time_gray(time_gray), .time_now(time_now),
        .delays(delays), .relock(1'b0), .scan_start(1'b0),
        .status(status), .counters(counters), .scan_map(scan_map),
        .link_up(link_up),
        .rx_valid(rx_valid), .rx_kind(rx_kind), .rx_data(rx_data), .rx_first(rx_first),
        .rx_stamp(rx_stamp), .rx_status(rx_status), .rx_event(rx_event), .rx_reason(rx_reason)
    );

    integer p;

    initial
        for (p = 0; p < 5; p = p + 1)
            delays[7*p +: 7] = (CLOCK_DELAY - skew[p]) / TAP_PS;

    //------------------------------------------------------------------
    // tap: the serializer sends the window and stops after word stop_after
    //------------------------------------------------------------------

    reg [19:0] window [0:WINDOW-1];
    reg [31:0] record_dw [0:2*RECORD_DWS-1];

    reg      clock_on = 1'b0;
    reg      sending = 1'b0;
    integer  stop_after = -1;
    integer  index;
    integer  b;
    real     bit_time;
    reg [19:0] word;

    always begin : serializer
        if (!clock_on) begin
            @(posedge clock_on);
            bit_time = $realtime;
            index = 0;
        end
        if (sending && index < WINDOW) begin
            word = window[index];
            index = index + 1;
        end else begin
            word = IDLE_WORD;
        end
        for (b = 0; b < 4; b = b + 1) begin
            pin_frame   <= #(skew[0]) word[19 - b];
            pin_data[0] <= #(skew[1]) word[3 - b];
            pin_data[1] <= #(skew[2]) word[7 - b];
            pin_data[2] <= #(skew[3]) word[11 - b];
            pin_data[3] <= #(skew[4]) word[15 - b];
            pin_clk     <= #(UI / 2 + CLOCK_DELAY) (b % 2 == FALLING);
            bit_time = bit_time + UI;
            #(bit_time - $realtime);
        end
        if (sending && index == stop_after + 1) begin
            clock_on = 1'b0;
            sending = 1'b0;
        end
    end

    function [31:0] crc32_bzip2;
        input integer base;
        integer n, k;
        reg [31:0] crc;
        reg [31:0] value;
        begin
            crc = 32'hFFFFFFFF;
            for (n = 0; n < RECORD_DWS - 1; n = n + 1) begin
                value = record_dw[base + n];
                for (k = 31; k >= 0; k = k - 1)
                    crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ value[k]) ? 32'h04C11DB7 : 32'd0);
            end
            crc32_bzip2 = ~crc;
        end
    endfunction

    reg [11:0] sequence_number = 12'd0;

    task build_window;
        integer r, n, base, start;
        reg [31:0] value;
        begin
            for (n = 0; n < WINDOW; n = n + 1)
                window[n] = IDLE_WORD;
            for (r = 0; r < 2; r = r + 1) begin
                base = r * RECORD_DWS;
                start = r == 0 ? FIRST_START : SECOND_START;
                record_dw[base] = {sequence_number, 20'd5};
                sequence_number = sequence_number + 12'd1;
                for (n = 1; n < RECORD_DWS - 1; n = n + 1)
                    record_dw[base + n] = $random(seed);
                record_dw[base + RECORD_DWS - 1] = crc32_bzip2(base);
                for (n = 0; n < 2 * RECORD_DWS; n = n + 1) begin
                    value = record_dw[base + n / 2];
                    window[start + n] = {n == 0 ? CODE_START : CODE_BODY,
                                         n % 2 == 0 ? value[31:16] : value[15:0]};
                end
            end
        end
    endtask

    //------------------------------------------------------------------
    // beats received since the last stop
    //------------------------------------------------------------------

    localparam BEATS = 256;
    reg [1:0]  beat_kind   [0:BEATS-1];
    reg [31:0] beat_data   [0:BEATS-1];
    reg        beat_first  [0:BEATS-1];
    reg [1:0]  beat_status [0:BEATS-1];
    reg [1:0]  beat_event  [0:BEATS-1];
    reg [1:0]  beat_reason [0:BEATS-1];
    integer    beat_count = 0;

    always @(posedge core_clk) begin
        if (rx_valid && beat_count < BEATS) begin
            beat_kind[beat_count]   = rx_kind;
            beat_data[beat_count]   = rx_data;
            beat_first[beat_count]  = rx_first;
            beat_status[beat_count] = rx_status;
            beat_event[beat_count]  = rx_event;
            beat_reason[beat_count] = rx_reason;
            beat_count = beat_count + 1;
        end
    end

    // expected beats of one stop
    reg [1:0]  want_kind   [0:BEATS-1];
    reg [31:0] want_data   [0:BEATS-1];
    reg        want_first  [0:BEATS-1];
    reg [1:0]  want_status [0:BEATS-1];
    integer    want_count;

    task expect_record(input integer r, input integer received);
        integer start, words, dws, n;
        begin
            start = r == 0 ? FIRST_START : SECOND_START;
            words = received - start;
            if (words > 0) begin
                if (words > 2 * RECORD_DWS)
                    words = 2 * RECORD_DWS;
                dws = (words - 1) / 2;
                for (n = 0; n < dws; n = n + 1) begin
                    want_kind[want_count]  = 2'd0;
                    want_data[want_count]  = record_dw[r * RECORD_DWS + n];
                    want_first[want_count] = n == 0;
                    want_count = want_count + 1;
                end
                // the record ends good only if its closing IDLE arrived
                if (dws > 0) begin
                    want_kind[want_count]   = 2'd1;
                    want_status[want_count] = received > start + 2 * RECORD_DWS ? 2'd0 : 2'd2;
                    want_count = want_count + 1;
                end
            end
        end
    endtask

    //------------------------------------------------------------------
    // sequence
    //------------------------------------------------------------------

    integer stop;
    integer offset;
    integer lost;
    integer received;
    integer n;
    integer mismatches;
    integer stops_at [0:3];
    integer lost_at  [0:3];
    reg     lost_ok;

    task wait_up;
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
        end
    endtask

    initial begin
        for (n = 0; n < 4; n = n + 1) begin
            stops_at[n] = 0;
            lost_at[n] = -1;
        end
        repeat (10) @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (100) @(posedge core_clk);
        clock_on = 1'b1;

        for (stop = 0; stop < WINDOW; stop = stop + 1) begin
            wait_up;
            repeat (100) @(posedge core_clk);
            offset = status[5:4];
            lost = offset == 3 ? LOST_WORDS - 1 : LOST_WORDS;
            build_window;
            beat_count = 0;
            stop_after = stop;
            sending = 1'b1;

            // the clock stops after the word, the heartbeat times out, the link relocks
            while (clock_on)
                @(posedge core_clk);
            n = 0;
            while (link_up && n < 1000) begin
                @(posedge core_clk);
                n = n + 1;
            end
            repeat (100) @(posedge core_clk);

            // expected: the window's words before the last `lost`, then the loss event
            received = stop + 1 - lost;
            want_count = 0;
            expect_record(0, received);
            expect_record(1, received);

            mismatches = 0;
            if (beat_count != want_count + 1)
                mismatches = mismatches + 1;
            for (n = 0; n < want_count && n < beat_count; n = n + 1) begin
                if (beat_kind[n] != want_kind[n] ||
                    (want_kind[n] == 2'd0 && (beat_data[n] != want_data[n] || beat_first[n] != want_first[n])) ||
                    (want_kind[n] == 2'd1 && beat_status[n] != want_status[n]))
                    mismatches = mismatches + 1;
            end
            if (beat_count > want_count &&
                (beat_kind[want_count] != 2'd2 || beat_event[want_count] != 2'd0 || beat_reason[want_count] != 2'd0))
                mismatches = mismatches + 1;
            if (mismatches != 0) begin
                $display("ERROR %0t: stop after word %0d at offset %0d: %0d beats, expected %0d and the loss event",
                         $time, stop, offset, beat_count, want_count);
                errors = errors + 1;
            end
            stops_at[offset] = stops_at[offset] + 1;
            lost_at[offset] = lost;

            #(2000000);
            clock_on = 1'b1;
        end
        wait_up;

        for (n = 0; n < 4; n = n + 1)
            if (stops_at[n] != 0)
                $display("offset %0d: %0d stops, each losing %0d words", n, stops_at[n], lost_at[n]);
        if (stops_at[0] + stops_at[1] + stops_at[2] + stops_at[3] != WINDOW) begin
            $display("ERROR: %0d stops, expected %0d", stops_at[0] + stops_at[1] + stops_at[2] + stops_at[3], WINDOW);
            errors = errors + 1;
        end
        if (FALLING ? (stops_at[0] + stops_at[2] != 0) : (stops_at[1] + stops_at[3] != 0)) begin
            $display("ERROR: word offsets do not match the clock edge");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #(64'd2000000000);
        $display("ERROR: timeout");
        $display("FAIL");
        $finish;
    end

endmodule
