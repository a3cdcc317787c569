// Tap chip model for one trace link
//
// A reader process takes each TLP of the tap input file at its wire end time,
// notes the testbench time base there and puts it on the tap's queue. A sender
// process runs the link word by word on the tap's own drifting clock, forwards
// queued TLPs as records with prefix and CRC, and drives every pair bit by bit
// with its own skew. Directives in the input file stop the clock or reset the
// tap at a given time, and every record sent is written to the sent log.
`timescale 1ps/1ps
module tap_model #(
    parameter [7:0] NAME = "a"
) (
    output reg        clk_p,
    output reg        frame_p,
    output reg [3:0]  data_p,

    input             traffic_start,
    input             clock_enable,
    output reg        done,

    input      [63:0] anchor_time_ps,
    input      [47:0] anchor_value,
    input      [63:0] tick_fs,
    input             anchor_valid,

    output reg [31:0] records_sent,
    output reg [31:0] errors
);

    localparam [3:0] CODE_IDLE  = 4'b0011;
    localparam [3:0] CODE_START = 4'b0001;
    localparam [3:0] CODE_BODY  = 4'b0111;
    localparam [3:0] CODE_INVALID = 4'b0000;
    localparam [15:0] IDLE_DATA = 16'h5A5A;

    localparam QUEUE_DWS     = 1 << 20;
    localparam QUEUE_RECORDS = 1 << 14;
    localparam MAX_RECORD    = 1031;

    // Settings
    reg [8*256-1:0] traffic_name;
    reg [8*256-1:0] sent_name;
    real ppm;
    real drift_ppm;
    real drift_period_ps;
    real latency_ps;
    real relock_idle_ps;
    real traffic_phase_ps;
    integer skew_ps [0:5];
    integer pair_index;
    integer skew_value;
    integer min_idle_words;
    integer have_traffic;

    // Queue
    reg  [31:0] queue_dw     [0:QUEUE_DWS-1];
    reg  [31:0] queue_first  [0:QUEUE_RECORDS-1];
    reg  [15:0] queue_length [0:QUEUE_RECORDS-1];
    reg  [11:0] queue_seq    [0:QUEUE_RECORDS-1];
    reg  [7:0]  queue_flags  [0:QUEUE_RECORDS-1];
    reg  [63:0] queue_wire   [0:QUEUE_RECORDS-1];
    reg  [47:0] queue_stamp  [0:QUEUE_RECORDS-1];
    integer queue_head, queue_tail, queue_count;
    integer dw_tail, dw_used;
    reg     reader_done;

    // Directives handed to the sender
    reg     stop_request;
    integer stop_word;
    integer stop_seq;
    real    stop_duration_ps;
    reg     reset_request;
    integer reset_word;
    integer reset_seq;
    real    reset_duration_ps;
    reg     in_reset;

    integer sent_file;

    initial begin
        clk_p = 1'b0;
        frame_p = 1'b0;
        data_p = 4'b0;
        done = 1'b0;
        records_sent = 0;
        errors = 0;
        queue_head = 0;
        queue_tail = 0;
        queue_count = 0;
        dw_tail = 0;
        dw_used = 0;
        reader_done = 1'b0;
        stop_request = 1'b0;
        reset_request = 1'b0;
        in_reset = 1'b0;

        ppm = 0.0;
        drift_ppm = 0.0;
        drift_period_ps = 100.0e6;
        latency_ps = 20000.0;
        relock_idle_ps = 12.0e6;
        traffic_phase_ps = 3217.0;
        min_idle_words = 1;
        skew_ps[0] = 0; skew_ps[1] = 0; skew_ps[2] = 0;
        skew_ps[3] = 0; skew_ps[4] = 0; skew_ps[5] = 0;
        have_traffic = $value$plusargs({"tap_", NAME, "_traffic=%s"}, traffic_name);
        if ($value$plusargs({"tap_", NAME, "_sent=%s"}, sent_name) == 0)
            sent_name = {"sent_", NAME, ".log"};
        if ($value$plusargs({"tap_", NAME, "_ppm=%f"}, ppm)) ;
        if ($value$plusargs({"tap_", NAME, "_drift_ppm=%f"}, drift_ppm)) ;
        if ($value$plusargs({"tap_", NAME, "_drift_period_ps=%f"}, drift_period_ps)) ;
        if ($value$plusargs({"tap_", NAME, "_latency_ps=%f"}, latency_ps)) ;
        if ($value$plusargs({"tap_", NAME, "_relock_idle_ps=%f"}, relock_idle_ps)) ;
        if ($value$plusargs({"tap_", NAME, "_phase_ps=%f"}, traffic_phase_ps)) ;
        if ($value$plusargs({"tap_", NAME, "_min_idle=%d"}, min_idle_words)) ;
        if ($value$plusargs({"tap_", NAME, "_skew_clock=%d"}, skew_value)) skew_ps[0] = skew_value;
        if ($value$plusargs({"tap_", NAME, "_skew_frame=%d"}, skew_value)) skew_ps[1] = skew_value;
        if ($value$plusargs({"tap_", NAME, "_skew_data0=%d"}, skew_value)) skew_ps[2] = skew_value;
        if ($value$plusargs({"tap_", NAME, "_skew_data1=%d"}, skew_value)) skew_ps[3] = skew_value;
        if ($value$plusargs({"tap_", NAME, "_skew_data2=%d"}, skew_value)) skew_ps[4] = skew_value;
        if ($value$plusargs({"tap_", NAME, "_skew_data3=%d"}, skew_value)) skew_ps[5] = skew_value;
        for (pair_index = 0; pair_index < 6; pair_index = pair_index + 1)
            if (skew_ps[pair_index] < 0 || skew_ps[pair_index] > 800) begin
                $display("TB ERROR tap %s: skew %0d ps out of range", NAME, skew_ps[pair_index]);
                errors = errors + 1;
            end
        sent_file = $fopen(sent_name, "w");
        $fwrite(sent_file, "# sent log of link %s\n", NAME);
    end

    // Testbench time base at a given instant
    function [47:0] ticks_at;
        input real t_ps;
        reg signed [47:0] elapsed;
        begin
            elapsed = $rtoi($floor((t_ps - anchor_time_ps) * 1000.0 / tick_fs));
            ticks_at = anchor_value + elapsed;
        end
    endfunction

    function [31:0] crc_dw;
        input [31:0] crc;
        input [31:0] dw;
        integer i;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 31; i >= 0; i = i - 1)
                c = {c[30:0], 1'b0} ^ ((c[31] ^ dw[i]) ? 32'h04C11DB7 : 32'h0);
            crc_dw = c;
        end
    endfunction

    // Reader: queue every TLP at its wire end time
    integer traffic_file;
    integer scan;
    integer count;
    integer i;
    reg [8*16-1:0] kind;
    reg [8*16-1:0] directive;
    reg [63:0] tick;
    integer seq_in, flags_in, length_in;
    reg [31:0] dw_in;
    real traffic_base_ps;
    real wire_ps;
    real duration_ticks;
    integer word_in;
    reg [47:0] stamp_now;
    reg [63:0] wire_whole;
    integer lost_in_reset;

    initial begin
        lost_in_reset = 0;
        wait (traffic_start === 1'b1);
        traffic_base_ps = $realtime + traffic_phase_ps;
        if (have_traffic) begin
            traffic_file = $fopen(traffic_name, "r");
            if (traffic_file == 0) begin
                $display("TB ERROR tap %s: cannot open %0s", NAME, traffic_name);
                errors = errors + 1;
            end else begin
                scan = $fscanf(traffic_file, "%s", kind);
                while (scan == 1 && kind != "E") begin
                    if (kind == "T") begin
                        scan = $fscanf(traffic_file, "%d %d %h %d", tick, seq_in, flags_in, length_in);
                        wire_ps = traffic_base_ps + tick * 10000.0;
                        if (wire_ps > $realtime)
                            #(wire_ps - $realtime);
                        stamp_now = ticks_at(wire_ps);
                        if (!anchor_valid) begin
                            $display("TB ERROR tap %s: TLP queued before the time base was anchored", NAME);
                            errors = errors + 1;
                        end
                        while (queue_count >= QUEUE_RECORDS || dw_used + length_in > QUEUE_DWS) begin
                            $display("TB ERROR tap %s: queue overflow at %0t", NAME, $realtime);
                            errors = errors + 1;
                            #(100000);
                        end
                        queue_first[queue_tail] = dw_tail;
                        queue_length[queue_tail] = length_in;
                        queue_seq[queue_tail] = seq_in;
                        queue_flags[queue_tail] = flags_in;
                        wire_whole = wire_ps;
                        queue_wire[queue_tail] = wire_whole;
                        queue_stamp[queue_tail] = stamp_now;
                        for (i = 0; i < length_in; i = i + 1) begin
                            scan = $fscanf(traffic_file, "%h", dw_in);
                            queue_dw[(dw_tail + i) % QUEUE_DWS] = dw_in;
                        end
                        if (flags_in[1]) begin
                            $fwrite(sent_file, "D %0d %012h %03h\n", wire_whole, stamp_now, seq_in[11:0]);
                        end else if (in_reset) begin
                            $fwrite(sent_file, "L %0d %012h %03h\n", wire_whole, stamp_now, seq_in[11:0]);
                            lost_in_reset = lost_in_reset + 1;
                        end else begin
                            dw_tail = (dw_tail + length_in) % QUEUE_DWS;
                            dw_used = dw_used + length_in;
                            queue_tail = (queue_tail + 1) % QUEUE_RECORDS;
                            queue_count = queue_count + 1;
                        end
                    end else if (kind == "X") begin
                        scan = $fscanf(traffic_file, "%d %s %f %d %d", tick, directive, duration_ticks, word_in,
                                       seq_in);
                        wire_ps = traffic_base_ps + tick * 10000.0;
                        if (wire_ps > $realtime)
                            #(wire_ps - $realtime);
                        if (directive == "clockstop") begin
                            stop_word = word_in;
                            stop_seq = seq_in;
                            stop_duration_ps = duration_ticks * 10000.0;
                            stop_request = 1'b1;
                        end else if (directive == "tapreset") begin
                            reset_word = word_in;
                            reset_seq = seq_in;
                            reset_duration_ps = duration_ticks * 10000.0;
                            reset_request = 1'b1;
                        end else begin
                            $display("TB ERROR tap %s: unknown directive %0s", NAME, directive);
                            errors = errors + 1;
                        end
                    end else begin
                        $display("TB ERROR tap %s: unparsed line kind %0s", NAME, kind);
                        errors = errors + 1;
                    end
                    scan = $fscanf(traffic_file, "%s", kind);
                end
                if (kind != "E") begin
                    $display("TB ERROR tap %s: traffic file has no end line", NAME);
                    errors = errors + 1;
                end
                $fclose(traffic_file);
            end
        end
        reader_done = 1'b1;
    end

    // Bit slots
    reg        slot_toggle;
    reg [3:0]  slot_data;
    reg        slot_frame;
    real       slot_ps;
    real       bit_ps;
    reg        clock_state;

    function real drift_at;
        input real t_ps;
        real phase;
        begin
            phase = t_ps / drift_period_ps;
            phase = phase - $floor(phase);
            if (phase < 0.5)
                drift_at = drift_ppm * (4.0 * phase - 1.0);
            else
                drift_at = drift_ppm * (3.0 - 4.0 * phase);
        end
    endfunction

    task send_word;
        input [15:0] word;
        input [3:0]  code;
        integer s;
        begin
            for (s = 0; s < 4; s = s + 1) begin
                slot_data = {word[12 + 3 - s], word[8 + 3 - s], word[4 + 3 - s], word[3 - s]};
                slot_frame = code[3 - s];
                slot_toggle = ~slot_toggle;
                bit_ps = 1.0e6 / (600.0 * (1.0 + (ppm + drift_at(slot_ps)) * 1.0e-6));
                slot_ps = slot_ps + bit_ps;
                #(slot_ps - $realtime);
            end
        end
    endtask

    // Every pair follows the slot with its own skew. The clock edge sits half
    // a bit later, in the middle of the eye. Every pin also waits a common
    // 100 ps, so that no pin is driven after a zero delay: Verilator orders a
    // dynamic #0 differently from a four-state simulator when both links
    // switch in the same time step, and the receivers then see bit errors.
    localparam BASE_PS = 100;

    always @(slot_toggle) begin : clock_pair
        reg value;
        value = clock_state;
        clock_state = ~clock_state;
        #(bit_ps / 2.0 + BASE_PS + skew_ps[0]);
        clk_p = ~value;
    end

    always @(slot_toggle) begin : frame_pair
        reg value;
        value = slot_frame;
        #(BASE_PS + skew_ps[1]);
        frame_p = value;
    end

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : data_pair
            always @(slot_toggle) begin : drive
                reg value;
                value = slot_data[pair];
                #(BASE_PS + skew_ps[2 + pair]);
                data_p[pair] = value;
            end
        end
    endgenerate

    // Sender
    reg [31:0] record [0:MAX_RECORD-1];
    integer record_dws;
    integer record_words;
    integer word_index;
    integer idle_words;
    integer cut_word;
    integer cut_kind;
    integer invalid_word;
    reg [31:0] crc;
    reg [63:0] wire_time;
    reg [47:0] expected_stamp;
    reg [31:0] forward_ticks;
    integer k;
    reg [15:0] word;
    reg [63:0] last_word_ps;

    task log_record;
        input integer words_sent;
        integer n;
        begin
            if (words_sent == record_words && invalid_word < record_words)
                $fwrite(sent_file, "B %0d %012h %0d", last_word_ps, expected_stamp, invalid_word);
            else if (words_sent == record_words)
                $fwrite(sent_file, "S %0d %012h", last_word_ps, expected_stamp);
            else
                $fwrite(sent_file, "K %0d %012h %0d", last_word_ps, expected_stamp, words_sent);
            for (n = 0; n < record_dws; n = n + 1)
                $fwrite(sent_file, " %08h", record[n]);
            $fwrite(sent_file, "\n");
        end
    endtask

    task stop_clock;
        input real duration_ps;
        begin
            $fwrite(sent_file, "C %0d %012h stop %0d\n", $time, ticks_at($realtime), $rtoi(duration_ps));
            #(duration_ps);
            slot_ps = $realtime;
            $fwrite(sent_file, "C %0d %012h start\n", $time, ticks_at($realtime));
        end
    endtask

    task flush_queue;
        begin
            while (queue_count > 0) begin
                $fwrite(sent_file, "L %0d %012h %03h\n", queue_wire[queue_head], queue_stamp[queue_head],
                        queue_seq[queue_head]);
                dw_used = dw_used - queue_length[queue_head];
                queue_head = (queue_head + 1) % QUEUE_RECORDS;
                queue_count = queue_count - 1;
            end
        end
    endtask

    task tap_reset;
        input real duration_ps;
        real reset_end_ps;
        begin
            $fwrite(sent_file, "R %0d %012h reset %0d\n", $time, ticks_at($realtime), $rtoi(duration_ps));
            in_reset = 1'b1;
            flush_queue;
            reset_end_ps = $realtime + duration_ps;
            while ($realtime < reset_end_ps)
                send_word(IDLE_DATA, CODE_IDLE);
            flush_queue;
            in_reset = 1'b0;
            $fwrite(sent_file, "R %0d %012h resume\n", $time, ticks_at($realtime));
        end
    endtask

    initial begin
        slot_toggle = 1'b0;
        clock_state = 1'b0;
        slot_data = IDLE_DATA[3:0];
        slot_frame = 1'b0;
        bit_ps = 1666.667;
        idle_words = 0;
        #1;
        slot_ps = $realtime;
        forever begin
            // Clock held off by the host sequence
            if (!clock_enable) begin
                $fwrite(sent_file, "C %0d %012h stop 0\n", $time, ticks_at($realtime));
                wait (clock_enable);
                slot_ps = $realtime;
                $fwrite(sent_file, "C %0d %012h start\n", $time, ticks_at($realtime));
            end

            // Directives that act between records
            if (stop_request && stop_word == -10000) begin
                stop_request = 1'b0;
                stop_clock(stop_duration_ps);
                send_relock_idle;
            end
            if (reset_request && reset_word == -10000) begin
                reset_request = 1'b0;
                tap_reset(reset_duration_ps);
            end

            if (idle_words >= min_idle_words && queue_count > 0 &&
                queue_wire[queue_head] + latency_ps <= $realtime) begin
                send_record;
                idle_words = 0;
            end else begin
                send_word(IDLE_DATA, CODE_IDLE);
                idle_words = idle_words + 1;
            end
            done = reader_done && queue_count == 0;
        end
    end

    task send_relock_idle;
        real idle_end_ps;
        begin
            idle_end_ps = $realtime + relock_idle_ps;
            while ($realtime < idle_end_ps)
                send_word(IDLE_DATA, CODE_IDLE);
        end
    endtask

    task send_record;
        begin
            // Build the record
            wire_time = queue_wire[queue_head];
            expected_stamp = queue_stamp[queue_head];
            record_dws = queue_length[queue_head] + 2;
            forward_ticks = $rtoi(($realtime - wire_time) / 10000.0);
            if (forward_ticks > 32'hFFFFF)
                forward_ticks = 32'hFFFFF;
            record[0] = {queue_seq[queue_head], forward_ticks[19:0]};
            for (k = 0; k < queue_length[queue_head]; k = k + 1)
                record[1 + k] = queue_dw[(queue_first[queue_head] + k) % QUEUE_DWS];
            crc = 32'hFFFFFFFF;
            for (k = 0; k < record_dws - 1; k = k + 1)
                crc = crc_dw(crc, record[k]);
            crc = ~crc;
            if (queue_flags[queue_head][0])
                crc = crc ^ 32'h00010000;
            record[record_dws - 1] = crc;
            record_words = 2 * record_dws;
            // flag bit 2: one word inside the record carries an invalid frame code
            invalid_word = record_words;
            if (queue_flags[queue_head][2])
                invalid_word = record_words >= 14 ? 12 : record_words - 2;
            dw_used = dw_used - queue_length[queue_head];
            queue_head = (queue_head + 1) % QUEUE_RECORDS;
            queue_count = queue_count - 1;

            // A directive keyed to a word of this record
            cut_word = record_words;
            cut_kind = 0;
            if (stop_request && stop_word != -10000 && (stop_seq < 0 || stop_seq == record[0][31:20])) begin
                cut_word = stop_word < 0 ? record_words + stop_word : stop_word;
                cut_kind = 1;
                stop_request = 1'b0;
            end else if (reset_request && reset_word != -10000 &&
                         (reset_seq < 0 || reset_seq == record[0][31:20])) begin
                cut_word = reset_word < 0 ? record_words + reset_word : reset_word;
                cut_kind = 2;
                reset_request = 1'b0;
            end

            // Words
            word_index = 0;
            while (word_index < record_words && word_index < cut_word) begin
                last_word_ps = $time;
                word = word_index[0] ? record[word_index / 2][15:0] : record[word_index / 2][31:16];
                send_word(word, word_index == 0 ? CODE_START :
                                word_index == invalid_word ? CODE_INVALID : CODE_BODY);
                word_index = word_index + 1;
            end
            if (word_index == 0) begin
                $fwrite(sent_file, "L %0d %012h %03h\n", wire_time, expected_stamp, record[0][31:20]);
            end else begin
                log_record(word_index);
                records_sent = records_sent + 1;
            end

            if (cut_kind == 1) begin
                stop_clock(stop_duration_ps);
                send_relock_idle;
            end else if (cut_kind == 2) begin
                tap_reset(reset_duration_ps);
            end
        end
    endtask

endmodule
