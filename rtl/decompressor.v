// Ring decompressor: reads a ring region back and reproduces the record stream.
//
// A feeder fetches 8-word bursts from the ring manager into a small word FIFO,
// checks each block header and hands the record-area words to a 128-bit bit
// window. The parser takes one field a cycle from the window, keeps the same
// header history as the compressor and rebuilds every beat. A bad block header
// or an uncorrectable word breaks the stream: the record in progress is padded
// and ended as truncated, a ring error event follows, and decoding resumes at
// the first record of the next good block.
module decompressor (
    input              core_clk,
    input              core_rst,

    input              run,
    input              sram_gap,
    input      [10:0]  region_base,
    input      [11:0]  region_blocks,
    input      [11:0]  start_position,
    input      [31:0]  block_limit,
    output             busy,
    output reg         done,
    output reg         end_seen,
    output reg         aborted,

    output             rd_req_valid,
    input              rd_req_ready,
    output     [17:0]  rd_req_addr,
    input              rd_valid,
    input      [63:0]  rd_data,
    input              rd_error,
    input              rd_corrected,

    output reg         rd_ecc_report,
    output reg         rd_ecc_uncorrectable,
    output reg [20:0]  rd_ecc_address,

    output             rec_valid,
    input              rec_ready,
    output     [1:0]   rec_beat,
    output     [127:0] rec_header,
    output     [47:0]  rec_stamp,
    output     [11:0]  rec_seq,
    output             rec_header_only,
    output     [31:0]  rec_data,
    output     [1:0]   rec_status,
    output     [2:0]   rec_event,
    output     [15:0]  rec_event_arg
);

    localparam [31:0] SYNC = 32'h54524345;

    localparam [1:0] BEAT_HEADER = 2'd0;
    localparam [1:0] BEAT_PAYLOAD = 2'd1;
    localparam [1:0] BEAT_END = 2'd2;
    localparam [1:0] BEAT_EVENT = 2'd3;

    localparam [2:0] EVENT_LOSS = 3'd0;
    localparam [2:0] EVENT_GAP = 3'd2;
    localparam [2:0] EVENT_FILTER = 3'd3;
    localparam [2:0] EVENT_OVERFLOW = 3'd4;
    localparam [2:0] EVENT_END = 3'd5;
    localparam [2:0] EVENT_RING_ERROR = 3'd6;

    // run control
    // The run bit comes from the register file across the die, so it is
    // registered here before it reaches the start, stop and clear logic, and
    // a decode starts a cycle later. The output valid is masked with the
    // registered bit, so the last beat of a stopped decode can still leave
    // only in the cycle in which the bit falls.
    reg  run_registered;
    reg  run_last;
    reg  start_pending;
    reg  active;
    reg  [5:0] outstanding;
    reg        draining;

    // A run that rises while the reads of a stopped decode drain is held
    // until they are in, so that the restart is not lost.
    wire start = run_registered && (!run_last || start_pending) && !active && !draining;
    // A reset of the SRAM domain alone loses every read in flight, so a decode
    // that meets one stops as aborted and forgets its outstanding words.
    wire stop_request = active && (!run_registered || sram_gap);

    // registered clears
    // The wide registers are cleared from flip-flops a cycle after the start,
    // stop or core reset, because the run bit reached their resets too late.
    // They take one more step in that cycle, so the output valid, the history
    // write and the parser's done and end flags are masked in it, and no beat
    // leaves after a stop. The word FIFO can take its clear late because the
    // first read of a decode is asked for in the cycle after the start and
    // returns later.
    reg  clear_fifo;
    reg  clear_feed;
    reg  clear_window;
    reg  clear_parse;
    reg  clear_output;
    reg  start_registered;

    always @(posedge core_clk)
        run_registered <= run;

    // keep, so that yosys does not merge the copies
    (* keep *)
    always @(posedge core_clk) begin
        clear_fifo <= core_rst || start;
        clear_feed <= core_rst || start || stop_request;
        clear_window <= core_rst || start || stop_request;
        clear_parse <= core_rst || start || stop_request;
        clear_output <= core_rst || start || stop_request;
        start_registered <= start && !core_rst;
    end

    wire parse_in_seek;
    wire parse_loading;
    wire parse_abandoning;
    wire parse_finished;

    // fetch
    reg  [11:0] fetch_position;
    reg  [6:0]  fetch_burst;
    reg  [31:0] fetch_blocks;
    reg         fetch_enable;
    wire [5:0]  fifo_used;
    // Room and the block limit are registered, so they lag by a cycle. A burst
    // is asked for only while at most 16 words are held or on their way, which
    // keeps two bursts in flight inside the 33 words of FIFO and head register.
    reg         fetch_limit_hit;
    reg         fetch_room;
    wire        fetch_block_done;
    // The increment is formed from the count alone, because the late burst
    // handshake entered the adder's carry and crossed the whole chain.
    wire [31:0] fetch_blocks_next = fetch_blocks + 32'd1;
    wire [10:0] fetch_block = region_base + fetch_position[10:0];

    assign rd_req_valid = fetch_enable && !fetch_limit_hit && fetch_room;
    assign rd_req_addr = {fetch_block, fetch_burst};
    wire request_taken = rd_req_valid && rd_req_ready;
    wire [5:0] outstanding_next = outstanding + (request_taken ? 6'd8 : 6'd0) - (rd_valid ? 6'd1 : 6'd0);
    assign fetch_block_done = request_taken && fetch_burst == 7'd127;

    // Without a block limit the decode ends after one pass over the region,
    // so a ring that has lost its end event cannot keep it circling.
    reg  [31:0] pass_limit;

    always @(posedge core_clk) begin
        pass_limit <= (block_limit != 32'd0) ? block_limit : {20'd0, region_blocks};
        fetch_room <= {1'b0, fifo_used} + {1'b0, outstanding} <= 7'd16;
        fetch_limit_hit <= !start &&
                           (fetch_block_done ? fetch_blocks == pass_limit - 32'd1 : fetch_blocks == pass_limit);
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            fetch_position <= 12'd0;
            fetch_burst <= 7'd0;
            fetch_blocks <= 32'd0;
            fetch_enable <= 1'b0;
            outstanding <= 6'd0;
            draining <= 1'b0;
        end else if (sram_gap) begin
            outstanding <= 6'd0;
            draining <= 1'b0;
            fetch_enable <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            draining <= outstanding_next != 6'd0;
            if (start) begin
                fetch_position <= start_position;
                fetch_burst <= 7'd0;
                fetch_blocks <= 32'd0;
                fetch_enable <= 1'b1;
            end else if (stop_request || parse_finished) begin
                fetch_enable <= 1'b0;
            end else if (request_taken) begin
                fetch_burst <= fetch_burst + 7'd1;
                if (fetch_block_done) begin
                    fetch_blocks <= fetch_blocks_next;
                    fetch_position <= fetch_position + 12'd1 == region_blocks ? 12'd0
                                                                               : fetch_position + 12'd1;
                end
            end
        end
    end

    // word FIFO
    // Words of a stopped decode still arrive until the outstanding count
    // drains, and are dropped here so that a new start begins clean. The
    // head word sits in a register, because the distributed RAM read was too
    // slow in front of the window shifter.
    reg  [65:0] word_memory [0:31];
    reg  [4:0]  word_write;
    reg  [4:0]  word_read;
    reg  [5:0]  word_count;
    reg  [65:0] head;
    reg         head_valid;
    wire        word_available = head_valid;
    wire [63:0] head_data = head[63:0];
    wire        head_error = head[64];
    wire        head_corrected = head[65];
    reg         words_held;
    wire        word_pop;
    wire        head_load = words_held && (!head_valid || word_pop);
    wire        word_in = rd_valid && fetch_enable;

    assign fifo_used = word_count + {5'd0, head_valid};

    // Both next counts are formed from registers, so the late head_load only
    // picks one. With the adder behind it, head_load limited the clock.
    wire [5:0] count_kept  = word_in ? word_count + 6'd1 : word_count;
    wire [5:0] count_taken = word_in ? word_count : word_count - 6'd1;
    // The flag of a held word comes from compares on the count itself, so
    // that head_load only picks one and no adder sits behind it.
    wire       taken_held = word_in ? word_count != 6'd0 : word_count != 6'd1;
    wire       kept_held  = word_in || word_count != 6'd0;

    always @(posedge core_clk) begin
        if (word_in)
            word_memory[word_write] <= {rd_corrected, rd_error, rd_data};
    end

    always @(posedge core_clk) begin
        if (clear_fifo) begin
            word_write <= 5'd0;
            word_read <= 5'd0;
            word_count <= 6'd0;
            words_held <= 1'b0;
            head <= 66'd0;
            head_valid <= 1'b0;
        end else begin
            if (word_in)
                word_write <= word_write + 5'd1;
            if (head_load) begin
                head <= word_memory[word_read];
                word_read <= word_read + 5'd1;
                head_valid <= 1'b1;
            end else if (word_pop) begin
                head_valid <= 1'b0;
            end
            word_count <= head_load ? count_taken : count_kept;
            words_held <= head_load ? taken_held : kept_held;
        end
    end

    // feeder
    localparam [2:0] FEED_IDLE = 3'd0;
    localparam [2:0] FEED_SEEK_HEADER = 3'd1;
    localparam [2:0] FEED_SEEK_SKIP = 3'd2;
    localparam [2:0] FEED_DATA = 3'd3;
    localparam [2:0] FEED_HEADER = 3'd4;
    localparam [2:0] FEED_BROKEN = 3'd5;
    localparam [2:0] FEED_DISCARD = 3'd6;

    reg  [2:0]   feed_state;
    reg  [9:0]   word_index;
    reg  [9:0]   skip_target;
    reg  [2:0]   skip_bytes;
    reg          header_bad;
    reg  [31:0]  header_number;
    reg  [31:0]  expected_number;
    reg          expected_known;
    reg  [31:0]  blocks_entered;
    reg          stream_break;
    reg          feed_exhausted;
    reg  [47:0]  seek_stamp;
    reg          discard_broken;

    reg  [127:0] window;
    reg  [7:0]   window_count;

    // refill alignment
    // The head word is shifted by the low five bits of the window count a
    // cycle ahead, so the refill only picks one of three 32-bit positions. The
    // alignment holds while the head stays and the count moves by 0 or 32, and
    // it is redone after any other change. A refill needs at most 64 bits in
    // the window (count_small, registered).
    reg  [95:0]  refill_aligned;
    reg          refill_aligned_valid;
    reg          count_small;
    reg          shift_pending;
    wire [127:0] refill_bits = window_count[6] ? {refill_aligned[63:0], 64'd0}
                             : window_count[5] ? {refill_aligned, 32'd0}
                             : {32'd0, refill_aligned};
    wire         refill_ready = count_small && refill_aligned_valid;

    // registered compares
    // The word index flags follow the next index. The block limit and block
    // number compares are registered, because the block count only changes
    // as word 0 leaves and the expected number is only read at word 1. The
    // block limit compare passes two registers, so that the second can sit
    // by the feeder. The next word 0 is at least 1,024 cycles away.
    reg  word_zero;
    reg  word_last;
    reg  word_at_skip;
    reg  block_limit_compare;
    reg  block_limit_next;
    reg  header_number_match;
    wire header_word_zero = word_zero;

    // Block numbers are checked from the first block with a sync pattern on,
    // so a seek after a break still rejects a block out of sequence.
    wire header_synced = !header_bad && !head_error;
    wire number_ok = !expected_known || header_number_match;
    wire header_continues = header_synced && !head_data[62] && number_ok;
    wire header_ok_now = header_continues && head_data[60:52] != 9'd0;
    wire header_empty = header_continues && head_data[60:48] == 13'd0;
    wire [31:0] number_after = expected_known ? expected_number + 32'd1 : header_number + 32'd1;

    wire feed_refill_ready = feed_state == FEED_DATA && refill_ready;
    wire feed_refill = feed_refill_ready && !shift_pending;
    wire seek_load = feed_state == FEED_SEEK_SKIP && word_available && word_at_skip;
    wire skip_set = feed_state == FEED_SEEK_HEADER && word_available && !word_zero && header_ok_now;

    assign word_pop = word_available && (
        (feed_state == FEED_SEEK_HEADER && !(header_word_zero && block_limit_next)) ||
        (feed_state == FEED_SEEK_SKIP && (!word_at_skip || parse_loading)) ||
        feed_refill ||
        (feed_state == FEED_HEADER && !(header_word_zero && block_limit_next)) ||
        feed_state == FEED_DISCARD);

    always @(posedge core_clk) begin
        if (clear_feed) begin
            feed_state <= start_registered ? FEED_SEEK_HEADER : FEED_IDLE;
            word_index <= 10'd0;
            word_zero <= 1'b1;
            word_last <= 1'b0;
            word_at_skip <= 1'b1;
            skip_target <= 10'd0;
            skip_bytes <= 3'd0;
            header_bad <= 1'b0;
            header_number <= 32'd0;
            header_number_match <= 1'b0;
            block_limit_compare <= 1'b0;
            block_limit_next <= 1'b0;
            expected_number <= 32'd0;
            expected_known <= 1'b0;
            blocks_entered <= 32'd0;
            stream_break <= 1'b0;
            feed_exhausted <= 1'b0;
            seek_stamp <= 48'd0;
            discard_broken <= 1'b0;
        end else begin
            block_limit_compare <= blocks_entered == pass_limit;
            block_limit_next <= block_limit_compare;
            if (word_pop) begin
                word_index <= word_index + 10'd1;
                word_zero <= word_index == 10'd1023;
                word_last <= word_index == 10'd1022;
            end
            // A skip target is only set as word 1 leaves, so the index is 2 next.
            word_at_skip <= skip_set ? head_data[60:51] == 10'd2
                          : word_pop ? word_index + 10'd1 == skip_target : word_index == skip_target;
            if (parse_abandoning)
                stream_break <= 1'b0;

            case (feed_state)
                FEED_SEEK_HEADER: if (header_word_zero && block_limit_next) begin
                    feed_exhausted <= 1'b1;
                    stream_break <= 1'b1;
                    feed_state <= FEED_IDLE;
                end else if (word_available) begin
                    if (header_word_zero) begin
                        header_bad <= head_error || head_data[63:32] != SYNC;
                        header_number <= head_data[31:0];
                        header_number_match <= head_data[31:0] == expected_number;
                        blocks_entered <= blocks_entered + 32'd1;
                    end else begin
                        if (expected_known || header_synced) begin
                            expected_number <= number_after;
                            expected_known <= 1'b1;
                        end
                        if (header_ok_now) begin
                            seek_stamp <= head_data[47:0];
                            skip_target <= head_data[60:51];
                            skip_bytes <= head_data[50:48];
                            feed_state <= FEED_SEEK_SKIP;
                        end else if (header_empty) begin
                            discard_broken <= 1'b0;
                            feed_state <= FEED_DISCARD;
                        end else begin
                            stream_break <= 1'b1;
                            feed_state <= FEED_BROKEN;
                        end
                    end
                end

                FEED_SEEK_SKIP: if (seek_load && parse_loading) begin
                    feed_state <= word_last ? FEED_HEADER : FEED_DATA;
                end

                FEED_DATA: if (feed_refill) begin
                    if (head_error) begin
                        stream_break <= 1'b1;
                        feed_state <= FEED_BROKEN;
                    end else if (word_last) begin
                        feed_state <= FEED_HEADER;
                    end
                end

                FEED_HEADER: if (header_word_zero && block_limit_next) begin
                    feed_exhausted <= 1'b1;
                    stream_break <= 1'b1;
                    feed_state <= FEED_IDLE;
                end else if (word_available) begin
                    if (header_word_zero) begin
                        header_bad <= head_error || head_data[63:32] != SYNC;
                        header_number <= head_data[31:0];
                        header_number_match <= head_data[31:0] == expected_number;
                        blocks_entered <= blocks_entered + 32'd1;
                    end else if (header_continues) begin
                        expected_number <= expected_number + 32'd1;
                        feed_state <= FEED_DATA;
                    end else begin
                        expected_number <= expected_number + 32'd1;
                        stream_break <= 1'b1;
                        feed_state <= FEED_BROKEN;
                    end
                end

                FEED_BROKEN: if (parse_in_seek && !stream_break) begin
                    discard_broken <= 1'b1;
                    feed_state <= word_zero ? FEED_SEEK_HEADER : FEED_DISCARD;
                end

                FEED_DISCARD: if (word_available && word_last) begin
                    feed_state <= FEED_SEEK_HEADER;
                end

                default: ;
            endcase
        end
    end

    // parser
    localparam [3:0] PARSE_IDLE = 4'd0;
    localparam [3:0] PARSE_SEEK = 4'd1;
    localparam [3:0] PARSE_KIND = 4'd2;
    localparam [3:0] PARSE_DELTA = 4'd3;
    localparam [3:0] PARSE_FLAGS = 4'd4;
    localparam [3:0] PARSE_LITERAL = 4'd5;
    localparam [3:0] PARSE_ENTRY = 4'd6;
    localparam [3:0] PARSE_DW_MASK = 4'd7;
    localparam [3:0] PARSE_DW_BYTES = 4'd8;
    localparam [3:0] PARSE_HEADER = 4'd9;
    localparam [3:0] PARSE_PAYLOAD = 4'd10;
    localparam [3:0] PARSE_STATUS = 4'd11;
    localparam [3:0] PARSE_ARGUMENT = 4'd12;
    localparam [3:0] PARSE_ABANDON = 4'd13;
    localparam [3:0] PARSE_DONE = 4'd14;
    localparam [3:0] PARSE_LOAD = 4'd15;

    reg  [3:0]   parse_state;
    reg          is_event;
    reg  [2:0]   event_code;
    reg  [1:0]   stamp_select;
    reg  [47:0]  previous_stamp;
    reg  [47:0]  stamp;
    reg  [11:0]  previous_seq;
    reg  [11:0]  seq;
    reg          header_only;
    reg          coded;
    reg  [9:0]   entry_index;
    reg  [9:0]   previous_index;
    reg  [127:0] header;
    reg  [1:0]   literal_dw;
    reg  [3:0]   dw_pending;
    reg  [10:0]  payload_left;
    reg  [2:0]   record_phase;
    reg          abandon_payload;

    assign parse_in_seek = parse_state == PARSE_SEEK;
    assign parse_loading = parse_state == PARSE_LOAD;
    assign parse_abandoning = parse_state == PARSE_ABANDON;
    assign parse_finished = parse_state == PARSE_DONE && !clear_output;
    assign busy = active;

    // history
    // Only headers are kept. The encoder codes against an entry only when its
    // key matches, so the decoder never needs the key or the valid bits.
    reg  [127:0]  history [0:1023];
    reg  [127:0]  entry;
    reg  [127:0]  entry_registered;
    reg  [127:0]  prediction;
    reg  [1:0]    entry_wait;
    reg           history_write;
    reg  [9:0]    history_write_index;
    reg  [127:0]  history_write_data;

    always @(posedge core_clk) begin
        if (history_write && !clear_output)
            history[history_write_index] <= history_write_data;
        entry <= history[entry_index];
        entry_registered <= entry;
        prediction <= predict(entry_registered);
    end

    // field widths
    function [6:0] delta_width;
        input [1:0] select;
        begin
            case (select)
                2'd0: delta_width = 7'd8;
                2'd1: delta_width = 7'd16;
                2'd2: delta_width = 7'd24;
                default: delta_width = 7'd48;
            endcase
        end
    endfunction

    function [4:0] argument_width;
        input [2:0] code;
        begin
            case (code)
                EVENT_LOSS: argument_width = 5'd2;
                EVENT_GAP: argument_width = 5'd12;
                EVENT_FILTER: argument_width = 5'd8;
                EVENT_OVERFLOW: argument_width = 5'd16;
                default: argument_width = 5'd0;
            endcase
        end
    endfunction

    function [2:0] pad_bits;
        input [2:0] phase;
        begin
            pad_bits = 3'd0 - phase;
        end
    endfunction

    function [2:0] ones;
        input [3:0] mask;
        begin
            ones = {2'd0, mask[0]} + {2'd0, mask[1]} + {2'd0, mask[2]} + {2'd0, mask[3]};
        end
    endfunction

    function [1:0] tlp_class;
        input [5:0] format_type;
        begin
            if (format_type[4:1] == 4'b0101)
                tlp_class = 2'd2;
            else if (format_type[4:3] == 2'b10 || (format_type[4:0] == 5'b00000 && format_type[5]))
                tlp_class = 2'd0;
            else
                tlp_class = 2'd1;
        end
    endfunction

    function [9:0] history_index;
        input [1:0]  traffic_class;
        input [15:0] source;
        begin
            history_index = source[9:0] ^ {source[15:10], 4'b0000} ^ {4'b0000, traffic_class, 4'b0000};
        end
    endfunction

    function [127:0] predict;
        input [127:0] last;
        reg   [10:0]  length;
        reg   [61:0]  wide;
        begin
            predict = last;
            length = last[105:96] == 10'd0 ? 11'd1024 : {1'b0, last[105:96]};
            if (!last[127] && last[124:121] == 4'b0000) begin
                if (last[125]) begin
                    wide = {last[63:32], last[31:2]} + {51'd0, length};
                    predict[63:32] = wide[61:30];
                    predict[31:2] = wide[29:0];
                end else begin
                    predict[63:34] = last[63:34] + {19'd0, length};
                end
            end
        end
    endfunction

    // window fields
    wire [6:0]  field_delta_width = delta_width(stamp_select);
    wire        flag_seq_literal = window[0];
    wire [6:0]  flag_base = flag_seq_literal ? 7'd13 : 7'd1;
    wire        flag_header_only = window[flag_base];
    wire        flag_coded = window[flag_base + 7'd1];
    wire        flag_index_literal = window[flag_base + 7'd2];
    wire [9:0]  flag_index = window[flag_base + 7'd3 +: 10];
    wire [5:0]  flag_width = !flag_coded ? flag_base[5:0] + 6'd2
                           : flag_index_literal ? flag_base[5:0] + 6'd13
                           : flag_base[5:0] + 6'd3;

    wire [1:0]  current_dw = dw_pending[0] ? 2'd0 : dw_pending[1] ? 2'd1 : dw_pending[2] ? 2'd2 : 2'd3;
    wire [3:0]  byte_mask = window[3:0];
    wire [5:0]  dw_bytes_width = 6'd4 + {ones(byte_mask), 3'b000};

    wire [4:0]  event_argument_width = argument_width(event_code);
    wire [10:0] declared_payload = header[126] ? (header[105:96] == 10'd0 ? 11'd1024
                                                                        : {1'b0, header[105:96]})
                                               : 11'd0;
    wire [10:0] payload_dws = header_only ? 11'd0 : declared_payload + {10'd0, header[111]};
    // A record with a payload field declares at least one DW, so a record
    // has no payload beats only when it is header only or has neither a
    // payload nor an ECRC. The state decode takes this and not the sum.
    wire        payload_none = header_only || (!header[126] && !header[111]);

    // output slots
    // Two output slots take the parsed beats in turn. An empty slot loads the
    // parsed registers in every cycle, so its 244 enables come from its own
    // valid flip-flop. The consumers' ready arrives late from the fork and
    // the replay engine, and it only moves the valid flags and the head. The
    // fields leave through a multiplexer on the head, whose select has four
    // copies for fanout. The parser's ready is the registered full flag.
    reg          parsed_valid;
    reg  [1:0]   parsed_beat;
    reg  [127:0] parsed_header;
    reg  [47:0]  parsed_stamp;
    reg  [11:0]  parsed_seq;
    reg          parsed_header_only;
    reg  [31:0]  parsed_data;
    reg  [1:0]   parsed_status;
    reg  [2:0]   parsed_event;
    reg  [15:0]  parsed_event_arg;

    wire [243:0] parsed_fields = {parsed_beat, parsed_header, parsed_stamp, parsed_seq, parsed_header_only,
                                  parsed_data, parsed_status, parsed_event, parsed_event_arg};
    reg  [243:0] slot_zero;
    reg  [243:0] slot_one;
    reg  [1:0]   slot_valid;
    reg          output_head;
    reg          output_tail;
    reg          output_full;
    reg          output_valid;

    reg          head_select_0;
    reg          head_select_1;
    reg          head_select_2;
    reg          head_select_3;
    wire [3:0]   output_head_select = {head_select_3, head_select_2, head_select_1, head_select_0};

    wire         output_pop = rec_valid && rec_ready;
    wire         parsed_ready = !output_full;
    wire         parsed_take = parsed_valid && parsed_ready;
    wire [1:0]   slot_popped = {output_pop && output_head, output_pop && !output_head};
    wire [1:0]   slot_filled = {parsed_take && output_tail, parsed_take && !output_tail};
    wire [1:0]   slot_valid_next = (slot_valid & ~slot_popped) | slot_filled;

    assign rec_valid = output_valid && !clear_output && run_registered;

    always @(posedge core_clk) begin
        if (clear_output) begin
            slot_valid <= 2'b00;
            output_valid <= 1'b0;
            output_head <= 1'b0;
            output_tail <= 1'b0;
            output_full <= 1'b0;
        end else begin
            slot_valid <= slot_valid_next;
            output_valid <= (output_head ^ output_pop) ? slot_valid_next[1] : slot_valid_next[0];
            output_head <= output_head ^ output_pop;
            output_tail <= output_tail ^ parsed_take;
            output_full <= &slot_valid_next;
        end
    end

    // keep, so that yosys does not merge the copies
    (* keep *)
    always @(posedge core_clk) begin
        head_select_0 <= !clear_output && (output_head ^ output_pop);
        head_select_1 <= !clear_output && (output_head ^ output_pop);
        head_select_2 <= !clear_output && (output_head ^ output_pop);
        head_select_3 <= !clear_output && (output_head ^ output_pop);
    end

    always @(posedge core_clk) begin
        if (!slot_valid[0])
            slot_zero <= parsed_fields;
        if (!slot_valid[1])
            slot_one <= parsed_fields;
    end

    wire [243:0] output_fields;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : head_mux
            assign output_fields[part * 61 +: 61] = output_head_select[part] ? slot_one[part * 61 +: 61]
                                                                            : slot_zero[part * 61 +: 61];
        end
    endgenerate

    assign {rec_beat, rec_header, rec_stamp, rec_seq, rec_header_only, rec_data, rec_status, rec_event,
            rec_event_arg} = output_fields;

    // one step
    // A field is decoded in one cycle and its bits leave the window in the
    // next. The window is shifted by the whole bytes of the field width while
    // the width is decoded, and by the remaining bits in the next cycle from
    // registers, because the full shift after the decode did not fit the
    // clock. Payload and literal DWs are always 32 bits and shift at once.
    reg  [5:0]   shift_amount;
    reg  [2:0]   shift_bits;
    reg  [127:0] window_bytes_shifted;
    reg  [3:0]   next_parse_state;
    reg  [6:0]   needed;
    reg  [2:0]   field_bits;
    wire         output_busy = parsed_valid && !parsed_ready;

    // The status and argument widths with their padding are registered. This
    // is safe because the record phase and the event code never change in the
    // cycle before a status or argument field is decoded.
    reg  [3:0]   status_width;
    reg  [4:0]   argument_field_width;

    always @(posedge core_clk) begin
        status_width <= 4'd2 + {1'b0, pad_bits(record_phase + 3'd2)};
        argument_field_width <= event_argument_width + {2'd0, pad_bits(record_phase + event_argument_width[2:0])};
    end

    always @(*) begin
        needed = 7'd0;
        case (parse_state)
            PARSE_KIND: needed = window[0] ? 7'd6 : 7'd3;
            PARSE_DELTA: needed = field_delta_width;
            PARSE_FLAGS: needed = 7'd26;
            PARSE_LITERAL: needed = 7'd32;
            PARSE_DW_MASK: needed = 7'd4;
            PARSE_DW_BYTES: needed = 7'd36;
            PARSE_PAYLOAD: needed = 7'd32;
            PARSE_STATUS: needed = {3'd0, status_width};
            PARSE_ARGUMENT: needed = {2'd0, argument_field_width};
            default: needed = 7'd0;
        endcase
    end

    // bits of the width below its whole bytes
    always @(*) begin
        case (parse_state)
            PARSE_FLAGS: field_bits = flag_width[2:0];
            PARSE_DW_BYTES: field_bits = dw_bytes_width[2:0];
            default: field_bits = needed[2:0];
        endcase
    end

    // The whole bytes of the width steer the first shift, so they are decoded
    // straight from the window bits in a module of their own. Flattened, abc
    // merged the decode with the width adders and the fit compares, which
    // share its inputs, and built it four LUTs deep.
    wire [2:0] field_bytes;

    decompressor_field_bytes field_byte_decode (
        .parse_state    (parse_state),
        .window_bits    ({window[15:14], window[3:0]}),
        .stamp_select   (stamp_select),
        .status_byte    (status_width[3]),
        .argument_bytes (argument_field_width[4:3]),
        .field_bytes    (field_bytes)
    );

    // A field is taken only with all of its bits in the window. Every field
    // fits in 48 bits, so while the feeder runs a window of 48 bits is enough,
    // and 32 bits for a payload or literal DW. This lets a DW step go with
    // each refill whatever the bit offset of the payload.
    // Once the feeder has stopped, the exact width decides, from a compare
    // registered in the previous cycle and used only if nothing moved since.
    wire exact_fit = parse_state == PARSE_FLAGS ? window_count >= {2'b00, flag_width}
                   : parse_state == PARSE_DW_BYTES ? window_count >= {2'b00, dw_bytes_width}
                   : window_count >= {1'b0, needed};
    wire fast_state = parse_state == PARSE_PAYLOAD || parse_state == PARSE_LITERAL;
    wire enough_fast = window_count >= 8'd48 || (fast_state && window_count >= 8'd32);

    // The tail flag is registered. It only falls at a start or an abandon,
    // many cycles before the next field, so the delay of a cycle is harmless.
    reg  tail_mode;
    reg  exact_fit_last;
    reg  settled;
    wire enough = enough_fast || (tail_mode && settled && exact_fit_last);
    wire starved = tail_mode && settled && !enough_fast && !exact_fit_last &&
                   !feed_refill && !shift_pending;
    wire starved_field = starved && parse_state != PARSE_IDLE && parse_state != PARSE_SEEK &&
                         parse_state != PARSE_DONE && parse_state != PARSE_ABANDON &&
                         parse_state != PARSE_ENTRY && parse_state != PARSE_HEADER &&
                         parse_state != PARSE_LOAD;
    wire step_ready = !output_busy && enough;
    wire parse_step = step_ready && !shift_pending;

    always @(*) begin
        next_parse_state = parse_state;
        case (parse_state)
            PARSE_SEEK: if (seek_load) next_parse_state = PARSE_LOAD;
                        else if (stream_break) next_parse_state = PARSE_ABANDON;
                        else if (feed_exhausted || feed_state == FEED_IDLE) next_parse_state = PARSE_DONE;
            PARSE_KIND: if (parse_step)
                next_parse_state = PARSE_DELTA;
            PARSE_DELTA: if (parse_step)
                next_parse_state = is_event ? PARSE_ARGUMENT : PARSE_FLAGS;
            PARSE_FLAGS: if (parse_step)
                next_parse_state = flag_coded ? PARSE_ENTRY : PARSE_LITERAL;
            PARSE_LITERAL: if (parse_step) begin
                if (literal_dw == 2'd3 || (literal_dw == 2'd2 && !header[125] && literal_dw != 2'd0))
                    next_parse_state = PARSE_HEADER;
            end
            PARSE_LOAD: next_parse_state = PARSE_KIND;
            PARSE_ENTRY: if (entry_wait == 2'd3) next_parse_state = PARSE_DW_MASK;
            PARSE_DW_MASK: if (parse_step)
                next_parse_state = window[3:0] == 4'd0 ? PARSE_HEADER : PARSE_DW_BYTES;
            PARSE_DW_BYTES: if (parse_step) begin
                if ((dw_pending & ~(4'd1 << current_dw)) == 4'd0)
                    next_parse_state = PARSE_HEADER;
            end
            PARSE_HEADER: if (!output_busy)
                next_parse_state = payload_none ? PARSE_STATUS : PARSE_PAYLOAD;
            PARSE_PAYLOAD: if (parse_step) begin
                if (payload_left == 11'd1)
                    next_parse_state = PARSE_STATUS;
            end
            PARSE_STATUS: if (parse_step)
                next_parse_state = PARSE_KIND;
            PARSE_ARGUMENT: if (parse_step)
                next_parse_state = event_code == EVENT_END ? PARSE_DONE : PARSE_KIND;
            PARSE_ABANDON: if (!output_busy && !abandon_payload && payload_left == 11'd0)
                next_parse_state = PARSE_SEEK;
            default: ;
        endcase

        if (starved_field)
            next_parse_state = PARSE_ABANDON;
    end

    // A field state only moves on a field step or a starved abandon, so the
    // moves of the other states are enough for the settled flag. Comparing
    // next_parse_state instead pulls the header and event decodes into it.
    wire seek_abandon = parse_state == PARSE_SEEK && !seek_load && stream_break;
    wire parse_moves_alone =
        (parse_state == PARSE_SEEK &&
         (seek_load || stream_break || feed_exhausted || feed_state == FEED_IDLE)) ||
        parse_state == PARSE_LOAD ||
        (parse_state == PARSE_ENTRY && entry_wait == 2'd3) ||
        (parse_state == PARSE_HEADER && !output_busy) ||
        (parse_state == PARSE_ABANDON && !output_busy && !abandon_payload &&
         payload_left == 11'd0);

    // window update
    wire [5:0]   seek_shift = {skip_bytes, 3'b000};

    // The first word of a seek is shifted a cycle ahead. Its head word and
    // skip_bytes hold for at least the cycle before the load, because the
    // feeder does not pop the word at the skip target until the load.
    reg  [63:0]  seek_aligned;
    wire         field_state = parse_state == PARSE_KIND || parse_state == PARSE_DELTA ||
                               parse_state == PARSE_FLAGS || parse_state == PARSE_LITERAL ||
                               parse_state == PARSE_DW_MASK || parse_state == PARSE_DW_BYTES ||
                               parse_state == PARSE_PAYLOAD || parse_state == PARSE_STATUS ||
                               parse_state == PARSE_ARGUMENT;
    wire         field_step = parse_step && field_state;

    // A refill goes in alongside a field step. It only adds bits above the
    // count, which the step does not read, and a field shift in the next cycle
    // starts from the merged window. Outside a shift cycle the refill and the
    // steps need no check of the pending shift.
    // refill_taken is one LUT from flops. FEED_DATA is the only feeder state
    // with both low bits set, and the head word's error flag is folded into
    // a copy of refill_aligned_valid, which is low whenever the head changes.
    reg          refill_clean;
    wire         refill_taken = feed_state[1] && feed_state[0] && count_small && refill_clean;

    // In a fast state a window of 32 bits is enough, so the fast step is
    // formed here from the count and the output handshake alone, without the
    // compares and the state decode of step_ready.
    wire         fast_ready = fast_state && !output_busy &&
                              (window_count[7:5] != 3'd0 || (tail_mode && settled && exact_fit_last));
    wire [127:0] window_merged = refill_taken ? window | refill_bits : window;
    wire [7:0]   count_merged = refill_taken ? window_count + 8'd64 : window_count;
    wire [7:0]   count_shifted = window_count - {2'b00, shift_amount};

    // A shift, a fast step, a load and an abandon never meet. Every case but
    // the fast step is formed from registers first, and the late fast step
    // only picks between its own window and that one, next to the flops. The
    // refill bound on the count is registered from the next count of each
    // case.
    reg  [127:0] window_other;
    reg  [7:0]   count_other;
    reg          small_other;

    always @(*) begin
        if (shift_pending) begin
            window_other = window_bytes_shifted >> shift_bits;
            count_other = count_shifted;
            small_other = count_shifted <= 8'd64;
        end else if (parse_loading) begin
            window_other = {64'd0, seek_aligned};
            count_other = 8'd64 - {2'b00, seek_shift};
            small_other = 1'b1;
        end else if (parse_abandoning) begin
            window_other = 128'd0;
            count_other = 8'd0;
            small_other = 1'b1;
        end else begin
            window_other = window_merged;
            count_other = count_merged;
            small_other = refill_taken ? window_count == 8'd0 : count_small;
        end
    end

    wire fast_take = fast_ready && !shift_pending;

    // The byte shift takes the even bytes first and the odd byte last,
    // because the low bit of the byte count is the last to settle.
    wire [127:0] window_pairs_shifted = window_merged >> {field_bytes[2:1], 4'b0000};

    always @(posedge core_clk) begin
        if (clear_window) begin
            window <= 128'd0;
            window_count <= 8'd0;
            count_small <= 1'b1;
            shift_pending <= 1'b0;
        end else if (fast_take) begin
            window <= window_merged >> 32;
            window_count <= count_merged - 8'd32;
            count_small <= refill_taken ? window_count <= 8'd32 : window_count <= 8'd96;
        end else begin
            window <= window_other;
            window_count <= count_other;
            count_small <= small_other;
            shift_pending <= !shift_pending && !parse_loading && !parse_abandoning &&
                             step_ready && field_state;
        end

        window_bytes_shifted <= field_bytes[0] ? window_pairs_shifted >> 8 : window_pairs_shifted;
        // The shift amount takes its bytes from field_bytes and not from the
        // full width. abc found the low byte bit equal to bit 3 of the width
        // and steered the shift from the adders behind it.
        shift_bits <= field_bits;
        shift_amount <= {field_bytes, field_bits};
    end

    always @(posedge core_clk) begin
        refill_aligned <= {32'd0, head_data} << window_count[4:0];
        seek_aligned <= head_data >> seek_shift;
        refill_aligned_valid <= !clear_window && head_valid && !word_pop &&
                                !shift_pending && !parse_loading && !parse_abandoning;
        refill_clean <= !clear_window && head_valid && !word_pop &&
                        !shift_pending && !parse_loading && !parse_abandoning && !head_error;
    end

    always @(posedge core_clk) begin
        tail_mode <= stream_break || feed_exhausted || feed_state == FEED_IDLE;
        exact_fit_last <= exact_fit;
        settled <= !(feed_refill || shift_pending || field_step || starved_field ||
                     parse_moves_alone);
    end

    // parser registers
    wire [47:0] delta_value = stamp_select == 2'd0 ? {{40{window[7]}}, window[7:0]}
                            : stamp_select == 2'd1 ? {{32{window[15]}}, window[15:0]}
                            : stamp_select == 2'd2 ? {{24{window[23]}}, window[23:0]}
                            : window[47:0];
    wire [1:0]   header_class = tlp_class({header[126], header[124:120]});
    wire [9:0]   literal_index = history_index(header_class, header[95:80]);
    wire [9:0]   record_index = coded ? entry_index : literal_index;

    // The write data needs no reset, because the write strobe has one.
    always @(posedge core_clk) begin
        if (parse_state == PARSE_HEADER) begin
            history_write_index <= record_index;
            history_write_data <= header;
        end
    end

    integer byte_number;
    reg [127:0] header_with_bytes;
    reg [6:0]   byte_offset;
    wire [6:0]  dw_base = {~current_dw, 5'b00000};
    always @(*) begin
        header_with_bytes = header;
        byte_offset = 7'd4;
        for (byte_number = 0; byte_number < 4; byte_number = byte_number + 1) begin
            if (byte_mask[byte_number]) begin
                header_with_bytes[{25'd0, dw_base} + byte_number * 8 +: 8] = window[byte_offset +: 8];
                byte_offset = byte_offset + 7'd8;
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            run_last <= 1'b0;
            start_pending <= 1'b0;
            active <= 1'b0;
            done <= 1'b0;
            end_seen <= 1'b0;
            aborted <= 1'b0;
        end else begin
            run_last <= run_registered;
            start_pending <= run_registered && (!run_last || start_pending) && !start;
            if (start) begin
                active <= 1'b1;
                done <= 1'b0;
                end_seen <= 1'b0;
                aborted <= 1'b0;
            end else if (stop_request || (active && parse_finished && !parsed_valid &&
                                          slot_valid == 2'b00)) begin
                active <= 1'b0;
                done <= 1'b1;
            end
            if (parse_state == PARSE_ARGUMENT && parse_step && event_code == EVENT_END && !clear_parse)
                end_seen <= 1'b1;
            if (active && sram_gap)
                aborted <= 1'b1;
        end
    end

    always @(posedge core_clk) begin
        history_write <= 1'b0;
        if (clear_parse) begin
            parse_state <= start_registered ? PARSE_SEEK : PARSE_IDLE;
            is_event <= 1'b0;
            event_code <= 3'd0;
            stamp_select <= 2'd0;
            previous_stamp <= 48'd0;
            stamp <= 48'd0;
            previous_seq <= 12'd0;
            seq <= 12'd0;
            header_only <= 1'b0;
            coded <= 1'b0;
            entry_index <= 10'd0;
            entry_wait <= 2'd0;
            previous_index <= 10'd0;
            header <= 128'd0;
            literal_dw <= 2'd0;
            dw_pending <= 4'd0;
            payload_left <= 11'd0;
            record_phase <= 3'd0;
            abandon_payload <= 1'b0;
            parsed_valid <= 1'b0;
            parsed_beat <= 2'd0;
            parsed_header <= 128'd0;
            parsed_stamp <= 48'd0;
            parsed_seq <= 12'd0;
            parsed_header_only <= 1'b0;
            parsed_data <= 32'd0;
            parsed_status <= 2'd0;
            parsed_event <= 3'd0;
            parsed_event_arg <= 16'd0;
        end else begin
            parse_state <= next_parse_state;
            if (parsed_valid && parsed_ready)
                parsed_valid <= 1'b0;

            if (field_step)
                record_phase <= (parse_state == PARSE_KIND ? 3'd0 : record_phase) + field_bits;

            case (parse_state)
                PARSE_LOAD:
                    previous_stamp <= seek_stamp;

                PARSE_KIND: if (parse_step) begin
                    is_event <= window[0];
                    event_code <= window[3:1];
                    stamp_select <= window[0] ? window[5:4] : window[2:1];
                end

                PARSE_DELTA: if (parse_step) begin
                    stamp <= previous_stamp + delta_value;
                    previous_stamp <= previous_stamp + delta_value;
                end

                PARSE_FLAGS: if (parse_step) begin
                    entry_wait <= 2'd0;
                    seq <= flag_seq_literal ? window[12:1] : previous_seq + 12'd1;
                    header_only <= flag_header_only;
                    coded <= flag_coded;
                    literal_dw <= 2'd0;
                    entry_index <= !flag_index_literal ? previous_index : flag_index;
                end

                PARSE_LITERAL: if (parse_step) begin
                    header[{~literal_dw, 5'b00000} +: 32] <= window[31:0];
                    if (literal_dw == 2'd0)
                        header[31:0] <= 32'd0;
                    literal_dw <= literal_dw + 2'd1;
                end

                PARSE_ENTRY: entry_wait <= entry_wait + 2'd1;

                PARSE_DW_MASK: if (parse_step) begin
                    header <= prediction;
                    dw_pending <= window[3:0];
                end

                PARSE_DW_BYTES: if (parse_step) begin
                    header <= header_with_bytes;
                    dw_pending <= dw_pending & ~(4'd1 << current_dw);
                end

                PARSE_HEADER: if (!output_busy) begin
                    parsed_valid <= 1'b1;
                    parsed_beat <= BEAT_HEADER;
                    parsed_header <= header;
                    parsed_stamp <= stamp;
                    parsed_seq <= seq;
                    parsed_header_only <= header_only;
                    previous_seq <= seq;
                    previous_index <= record_index;
                    history_write <= 1'b1;
                    payload_left <= payload_dws;
                end

                PARSE_PAYLOAD: if (parse_step) begin
                    parsed_valid <= 1'b1;
                    parsed_beat <= BEAT_PAYLOAD;
                    parsed_data <= window[31:0];
                    payload_left <= payload_left - 11'd1;
                end

                PARSE_STATUS: if (parse_step) begin
                    parsed_valid <= 1'b1;
                    parsed_beat <= BEAT_END;
                    parsed_status <= window[1:0];
                end

                PARSE_ARGUMENT: if (parse_step) begin
                    parsed_valid <= 1'b1;
                    parsed_beat <= BEAT_EVENT;
                    parsed_event <= event_code;
                    parsed_event_arg <= window[15:0] & ((16'd1 << event_argument_width) - 16'd1);
                    parsed_stamp <= stamp;
                end

                PARSE_ABANDON: if (!output_busy) begin
                    if (abandon_payload && payload_left != 11'd0) begin
                        parsed_valid <= 1'b1;
                        parsed_beat <= BEAT_PAYLOAD;
                        parsed_data <= 32'd0;
                        payload_left <= payload_left - 11'd1;
                    end else if (abandon_payload) begin
                        parsed_valid <= 1'b1;
                        parsed_beat <= BEAT_END;
                        parsed_status <= 2'd2;
                        abandon_payload <= 1'b0;
                    end else begin
                        parsed_valid <= 1'b1;
                        parsed_beat <= BEAT_EVENT;
                        parsed_event <= EVENT_RING_ERROR;
                        parsed_event_arg <= 16'd0;
                        parsed_stamp <= previous_stamp;
                        payload_left <= 11'd0;
                    end
                end

                default: ;
            endcase

            if (starved_field)
                abandon_payload <= parse_state == PARSE_PAYLOAD || parse_state == PARSE_STATUS;
            else if (seek_abandon)
                abandon_payload <= 1'b0;
        end
    end

    // ECC reports
    // The feeder runs up to three bursts ahead of the parser, also past the
    // end of a ring, so a word's ECC result is passed on only once the decode
    // has used the word. Words taken while seeking count at once. A record
    // word or the next block's header counts when the parser takes a bit of
    // it or of a later word, or starves at it, and never behind the end event.
    // Each popped word gets a use number, and results wait in a small queue
    // until the number that the decode has reached passes theirs.
    reg  [11:0] use_position;
    reg  [10:0] use_block;
    reg  [7:0]  use_number;
    reg  [7:0]  reached_number;
    reg  [7:0]  newest_number;
    reg  [7:0]  older_number;
    reg         newest_valid;
    reg         older_valid;

    // The rest of a broken block may never have been written (a void block
    // holds only its first burst), so its words report nothing.
    wire        skipped_broken = feed_state == FEED_DISCARD && discard_broken;
    wire        seeking_pop = word_pop && (feed_state == FEED_SEEK_HEADER || feed_state == FEED_SEEK_SKIP ||
                                           feed_state == FEED_DISCARD);
    wire        window_pop = feed_refill && !head_error;
    wire        newest_used = newest_valid && window_count < 8'd64;
    wire        older_used = older_valid && !window_count[7];
    wire [7:0]  used_number = newest_used ? newest_number : older_number;
    wire        used_later = used_number - reached_number < 8'd128;
    wire [11:0] use_position_next = use_position + 12'd1;

    always @(posedge core_clk) begin
        if (clear_feed) begin
            use_position <= fetch_position;
            use_block <= fetch_block;
        end else if (word_pop && word_last) begin
            use_position <= use_position_next == region_blocks ? 12'd0 : use_position_next;
            use_block <= use_position_next == region_blocks ? region_base : use_block + 11'd1;
        end
    end

    always @(posedge core_clk) begin
        if (clear_feed) begin
            use_number <= 8'd0;
            reached_number <= 8'd255;
        end else begin
            if (word_pop)
                use_number <= use_number + 8'd1;
            if (seeking_pop)
                reached_number <= use_number;
            else if (starved_field)
                reached_number <= word_pop ? use_number : use_number - 8'd1;
            else if ((newest_used || older_used) && used_later)
                reached_number <= used_number;
        end
    end

    always @(posedge core_clk) begin
        if (clear_window || parse_abandoning || starved_field) begin
            newest_valid <= 1'b0;
            older_valid <= 1'b0;
        end else if (parse_loading) begin
            newest_valid <= 1'b1;
            newest_number <= use_number;
            older_valid <= 1'b0;
        end else if (window_pop) begin
            newest_valid <= 1'b1;
            newest_number <= use_number;
            older_valid <= newest_valid;
            older_number <= newest_number;
        end
    end

    // waiting results, {use number, uncorrectable, address}
    // At most five can wait for the parser (two window words, two block
    // header words and the word that stopped the feeder), and one leaves a
    // cycle once due, so eight places are enough.
    reg         report_push;
    reg  [29:0] report_entry;
    reg  [29:0] report_memory [0:7];
    reg  [2:0]  report_write;
    reg  [2:0]  report_read;
    reg  [3:0]  report_count;
    wire [29:0] report_head = report_memory[report_read];
    wire        report_due = report_count != 4'd0 && reached_number - report_head[29:22] < 8'd128;
    wire        report_store = report_push && report_count != 4'd8;

    always @(posedge core_clk) begin
        report_push <= word_pop && (head_error || head_corrected) && !clear_feed && !skipped_broken;
        report_entry <= {use_number, head_error, use_block, word_index};
        if (report_store)
            report_memory[report_write] <= report_entry;
    end

    always @(posedge core_clk) begin
        if (clear_feed) begin
            report_write <= 3'd0;
            report_read <= 3'd0;
            report_count <= 4'd0;
            rd_ecc_report <= 1'b0;
        end else begin
            if (report_store)
                report_write <= report_write + 3'd1;
            if (report_due)
                report_read <= report_read + 3'd1;
            report_count <= report_count + {3'd0, report_store} - {3'd0, report_due};
            rd_ecc_report <= report_due;
        end
        rd_ecc_uncorrectable <= report_head[21];
        rd_ecc_address <= report_head[20:0];
    end

endmodule

// Whole bytes of a field's width, from the parser state and window bits 15, 14 and 3 to 0
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module decompressor_field_bytes (
    input      [3:0]  parse_state,
    input      [5:0]  window_bits,
    input      [1:0]  stamp_select,
    input             status_byte,
    input      [1:0]  argument_bytes,
    output reg [2:0]  field_bytes
);
/* verilator lint_on DECLFILENAME */

    localparam [3:0] PARSE_DELTA = 4'd3;
    localparam [3:0] PARSE_FLAGS = 4'd4;
    localparam [3:0] PARSE_DW_BYTES = 4'd8;
    localparam [3:0] PARSE_STATUS = 4'd11;
    localparam [3:0] PARSE_ARGUMENT = 4'd12;

    wire [3:0] mask = window_bits[3:0];
    wire       two_of_four = (mask[0] && (mask[1] || mask[2] || mask[3])) ||
                             (mask[1] && (mask[2] || mask[3])) || (mask[2] && mask[3]);

    always @(*) begin
        case (parse_state)
            PARSE_DELTA: field_bytes = {stamp_select == 2'd3, stamp_select != 2'd0, !stamp_select[0]};
            PARSE_FLAGS: field_bytes = mask[0] ? {1'b0, window_bits[4], !window_bits[4] || window_bits[5]}
                                               : {2'b00, mask[2] && mask[3]};
            PARSE_DW_BYTES: field_bytes = {&mask, two_of_four && !(&mask), ^mask};
            PARSE_STATUS: field_bytes = {2'b00, status_byte};
            PARSE_ARGUMENT: field_bytes = {1'b0, argument_bytes};
            default: field_bytes = 3'd0;
        endcase
    end

endmodule
