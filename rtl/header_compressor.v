// Header compressor of one direction. Records from the decoder's record stream
// are coded one header at a time in an eight-stage pipeline that reads the
// history entry, predicts the next address, compares bytes and writes the
// entry back before the next header reads, so the history needs no bypass.
// Coded records go to the bit packer as chunks, payload straight from a FIFO,
// and the ring writer turns the packed words into blocks and bursts.
module header_compressor #(
    parameter DIRECTION = 0
) (
    input  wire         core_clk,
    input  wire         core_rst,

    // record stream
    input  wire         rec_valid,
    output wire         rec_ready,
    input  wire [1:0]   rec_beat,
    input  wire [127:0] rec_header,
    input  wire [47:0]  rec_stamp,
    input  wire [11:0]  rec_seq,
    input  wire         rec_header_only,
    input  wire [31:0]  rec_data,
    input  wire [1:0]   rec_status,
    input  wire [2:0]   rec_event,
    input  wire [15:0]  rec_event_arg,

    // configuration
    input  wire         run,
    input  wire         overwrite,
    input  wire [10:0]  region_base,
    input  wire [11:0]  region_blocks,
    input  wire [47:0]  time_now,
    input  wire         sram_gap,

    // status
    output wire         running,
    output wire [31:0]  blocks_written,
    output wire [20:0]  write_pointer,
    output reg          ring_full,
    output reg  [31:0]  records_written,
    output reg  [31:0]  bytes_written,
    output reg  [31:0]  records_discarded,

    // ring write client
    output wire         wr_valid,
    input  wire         wr_ready,
    output wire [20:0]  wr_addr,
    output wire [63:0]  wr_data
);

    localparam BEAT_HEADER  = 2'd0;
    localparam BEAT_END     = 2'd2;
    localparam BEAT_EVENT   = 2'd3;

    localparam KIND_TLP   = 2'd0;
    localparam KIND_EVENT = 2'd1;
    localparam KIND_GAP   = 2'd2;

    localparam EVENT_LOSS     = 3'd0;
    localparam EVENT_RELOCK   = 3'd1;
    localparam EVENT_SEQUENCE = 3'd2;
    localparam EVENT_FILTER   = 3'd3;
    localparam EVENT_OVERFLOW = 3'd4;
    localparam EVENT_END      = 3'd5;

    localparam C_IDLE  = 2'd0;
    localparam C_RUN   = 2'd1;
    localparam C_DRAIN = 2'd2;

    // ------------------------------------------------------------------
    // input skid buffer
    // ------------------------------------------------------------------

    // The decoder sees a ready straight from a flop, because the acceptance
    // logic below reaches its reader and payload FIFO from across the die.
    // A beat offered while the stream stalls waits in the skid register and
    // goes ahead of the input, and the input is held off until it has left.
    // The ready is still cleared in the first cycle of reset.
    localparam STREAM_WIDTH = 2 + 128 + 48 + 12 + 1 + 32 + 2 + 3 + 16;

    reg                     skid_valid;
    reg  [STREAM_WIDTH-1:0] skid_beat;
    reg                     stream_ready;

    wire [STREAM_WIDTH-1:0] input_beat = {rec_beat, rec_header, rec_stamp, rec_seq,
                                          rec_header_only, rec_data, rec_status,
                                          rec_event, rec_event_arg};
    wire [STREAM_WIDTH-1:0] stream_beat_all = skid_valid ? skid_beat : input_beat;

    wire         stream_valid = skid_valid || rec_valid;
    wire [1:0]   stream_beat;
    wire [127:0] stream_header;
    wire [47:0]  stream_stamp;
    wire [11:0]  stream_seq;
    wire         stream_header_only;
    wire [31:0]  stream_data;
    wire [1:0]   stream_status;
    wire [2:0]   stream_event;
    wire [15:0]  stream_event_arg;

    assign {stream_beat, stream_header, stream_stamp, stream_seq, stream_header_only,
            stream_data, stream_status, stream_event, stream_event_arg} = stream_beat_all;

    wire skid_next = !core_rst && (skid_valid ? !stream_ready : rec_valid && !stream_ready);

    // The ready has a flop of its own, so it can be placed by the decoder's
    // reader while skid_valid stays by the stream select it drives. Its D is
    // inverted to keep synthesis from merging it with skid_valid.
    reg ready_flop;

    always @(posedge core_clk)
        ready_flop <= !skid_next;

    assign rec_ready = ready_flop && !core_rst;

    always @(posedge core_clk) begin
        skid_valid <= skid_next;

        if (!skid_valid)
            skid_beat <= input_beat;
    end

    // ------------------------------------------------------------------
    // capture control
    // ------------------------------------------------------------------

    reg  [1:0]  capture;
    reg         run_last;
    reg         start_request;
    reg         stop_request;
    reg         stop_drained;
    reg  [3:0]  stop_quiet;
    reg  [5:0]  stop_taken;
    reg         gap_pending;
    reg         loss_pending;
    reg         full;
    reg         start;
    reg         start_descriptor;
    wire        writer_busy;
    wire        pipeline_empty;
    reg         in_record;
    reg         discarding;
    reg         discard_counted;
    reg         kill_counted;
    reg  [2:0]  spacing;
    reg  [1:0]  inflight;
    wire        queue_pop;
    wire        killed_count;
    wire        slot_ready = (spacing == 3'd0) && (inflight != 2'd3);
    wire        at_boundary = !in_record && !discarding;

    assign running = (capture != C_IDLE);

    // The full flag of the last capture clears as the state leaves C_IDLE,
    // not with start a cycle later, so the first C_RUN cycle of a capture
    // after a full ring does not drain at once.
    wire        capture_start = (capture == C_IDLE) && start_request && !writer_busy && pipeline_empty;

    // injected records
    wire        inject_gap  = (capture == C_RUN) && !full && at_boundary && slot_ready && gap_pending;
    wire        inject_loss = (capture == C_RUN) && !full && at_boundary && slot_ready && !gap_pending && loss_pending;
    wire        inject_end  = (capture == C_RUN) && !full && at_boundary && slot_ready && !gap_pending &&
                              !loss_pending && stop_drained;
    wire        accepting   = (capture == C_RUN) && !full && !stop_drained && !gap_pending && !loss_pending;

    // After a stop the stream is drained until it has offered nothing for 16
    // cycles in which a record could have been taken, or 64 records and
    // events have been taken, so whatever the decoder holds, its overflow
    // count included, lands ahead of the end event.
    wire        stop_quiet_cycle = (capture == C_RUN) && !full && at_boundary && slot_ready &&
                                   !gap_pending && !loss_pending && !stream_valid;

    // stream acceptance
    wire        is_record_start = (stream_beat == BEAT_HEADER) || (stream_beat == BEAT_EVENT);
    // end, ring error and reserved events never come from the decoder
    wire        unwritable = (stream_beat == BEAT_EVENT) && (stream_event >= EVENT_END);
    wire        payload_space;
    reg         take_record;
    reg         take_payload;
    reg         drop_beat;

    always @(*) begin
        take_record  = 1'b0;
        take_payload = 1'b0;
        drop_beat    = 1'b0;
        stream_ready = 1'b0;
        if (is_record_start) begin
            if (in_record || discarding) begin
                // a record start inside a record breaks the stream rules and is dropped
                stream_ready = 1'b1;
                drop_beat = stream_valid;
            end else if (capture == C_RUN && !full && !unwritable) begin
                stream_ready = accepting && slot_ready;
                take_record = stream_valid && accepting && slot_ready;
            end else begin
                stream_ready = 1'b1;
                drop_beat = stream_valid;
            end
        end else if (in_record) begin
            stream_ready = payload_space;
            take_payload = stream_valid && payload_space;
        end else begin
            stream_ready = 1'b1;
            drop_beat = stream_valid;
        end
        // nothing is taken while the unit is in reset
        if (core_rst) begin
            stream_ready = 1'b0;
            take_record  = 1'b0;
            take_payload = 1'b0;
            drop_beat    = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            capture           <= C_IDLE;
            run_last          <= 1'b0;
            start_request     <= 1'b0;
            stop_request      <= 1'b0;
            stop_drained      <= 1'b0;
            stop_quiet        <= 4'd0;
            stop_taken        <= 6'd0;
            gap_pending       <= 1'b0;
            loss_pending      <= 1'b0;
            start             <= 1'b0;
            start_descriptor  <= 1'b0;
            in_record         <= 1'b0;
            discarding        <= 1'b0;
            spacing           <= 3'd0;
            records_discarded <= 32'd0;
            discard_counted   <= 1'b0;
            kill_counted      <= 1'b0;
        end else begin
            run_last         <= run;
            start            <= 1'b0;
            start_descriptor <= start;

            if (run && !run_last)
                start_request <= 1'b1;
            else if (!run)
                start_request <= 1'b0;

            case (capture)
                C_IDLE:
                    if (capture_start) begin
                        capture       <= C_RUN;
                        start         <= 1'b1;
                        start_request <= 1'b0;
                        stop_request  <= 1'b0;
                        gap_pending   <= 1'b0;
                        loss_pending  <= 1'b0;
                    end
                C_RUN: begin
                    if (!run)
                        stop_request <= 1'b1;
                    if (sram_gap)
                        gap_pending <= 1'b1;
                    if (inject_gap) begin
                        gap_pending  <= 1'b0;
                        loss_pending <= 1'b1;
                    end
                    if (inject_loss)
                        loss_pending <= 1'b0;
                    if (inject_end || full)
                        capture <= C_DRAIN;
                end
                default:
                    if (!writer_busy && pipeline_empty && !in_record)
                        capture <= C_IDLE;
            endcase

            // stop drain
            if (capture != C_RUN || !stop_request) begin
                stop_drained <= 1'b0;
                stop_quiet   <= 4'd0;
                stop_taken   <= 6'd0;
            end else if (take_record) begin
                stop_quiet   <= 4'd0;
                stop_taken   <= stop_taken + 6'd1;
                if (stop_taken == 6'd63)
                    stop_drained <= 1'b1;
            end else if (stop_quiet_cycle) begin
                stop_quiet   <= stop_quiet + 4'd1;
                if (stop_quiet == 4'd15)
                    stop_drained <= 1'b1;
            end

            // record framing on the input
            if (take_record && stream_beat == BEAT_HEADER)
                in_record <= 1'b1;
            else if (take_payload && stream_beat == BEAT_END)
                in_record <= 1'b0;

            if (drop_beat && stream_beat == BEAT_HEADER && !in_record)
                discarding <= 1'b1;
            else if (drop_beat && stream_beat == BEAT_END)
                discarding <= 1'b0;

            // both counts pass a register first to keep the emitter off the adder
            discard_counted   <= drop_beat && is_record_start;
            kill_counted      <= killed_count;
            records_discarded <= records_discarded + {31'd0, discard_counted} + {31'd0, kill_counted};

            if (take_record || inject_gap || inject_loss || inject_end)
                spacing <= 3'd4;
            else if (spacing != 3'd0)
                spacing <= spacing - 3'd1;
        end
    end

    // records accepted and not yet taken by the emitter
    wire slot_taken = take_record || inject_gap || inject_loss || inject_end;

    always @(posedge core_clk) begin
        if (core_rst)
            inflight <= 2'd0;
        else
            inflight <= inflight + {1'b0, slot_taken} - {1'b0, queue_pop};
    end

    // ------------------------------------------------------------------
    // payload FIFO
    // ------------------------------------------------------------------

    reg  [32:0] payload_fifo [0:31];
    reg  [4:0]  payload_write;
    reg  [4:0]  payload_read;
    reg  [5:0]  payload_count;
    wire        payload_pop;
    wire [32:0] payload_head = payload_fifo[payload_read];
    wire        payload_valid = (payload_count != 6'd0);

    assign payload_space = (payload_count < 6'd30);

    always @(posedge core_clk) begin
        if (take_payload)
            payload_fifo[payload_write] <= {stream_beat == BEAT_END,
                                            stream_beat == BEAT_END ? {30'd0, stream_status} : stream_data};
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            payload_write <= 5'd0;
            payload_read  <= 5'd0;
            payload_count <= 6'd0;
        end else begin
            if (take_payload)
                payload_write <= payload_write + 5'd1;
            if (payload_pop)
                payload_read <= payload_read + 5'd1;
            payload_count <= payload_count + {5'd0, take_payload} - {5'd0, payload_pop};
        end
    end

    // ------------------------------------------------------------------
    // stage 1: key, index, history read, stamp delta
    // ------------------------------------------------------------------

    reg          s1_valid;
    reg  [1:0]   s1_kind;
    reg  [127:0] s1_header;
    reg  [47:0]  s1_stamp;
    reg  [11:0]  s1_seq;
    reg          s1_header_only;
    reg  [2:0]   s1_event;
    reg  [15:0]  s1_arg;

    // The stage 1 registers load every cycle and s1_valid says when they
    // hold a record. Injected records take their fields by the pending
    // flags, which are registers, to keep the accept logic off these wide
    // loads.
    wire        injection = gap_pending || loss_pending || stop_drained;

    always @(posedge core_clk) begin
        if (core_rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= slot_taken;
        s1_header      <= stream_header;
        s1_seq         <= stream_seq;
        s1_header_only <= stream_header_only;
        s1_arg         <= injection ? 16'd3 : stream_event_arg;
        s1_stamp       <= injection ? time_now : stream_stamp;
        if (injection) begin
            s1_kind  <= gap_pending ? KIND_GAP : KIND_EVENT;
            s1_event <= loss_pending ? EVENT_LOSS : EVENT_END;
        end else begin
            s1_kind  <= (stream_beat == BEAT_HEADER) ? KIND_TLP : KIND_EVENT;
            s1_event <= stream_event;
        end
    end

    wire [4:0]  s1_type = s1_header[124:120];
    wire        s1_data = s1_header[126];
    wire        s1_digest = s1_header[111];
    wire [9:0]  s1_length_field = s1_header[105:96];
    reg  [1:0]  s1_class;

    always @(*) begin
        if (s1_type[4:1] == 4'b0101)
            s1_class = 2'd2;
        else if (s1_type[4:3] == 2'b10 || (s1_type == 5'd0 && s1_data))
            s1_class = 2'd0;
        else
            s1_class = 2'd1;
    end

    wire [15:0] s1_source = s1_header[95:80];
    wire [17:0] s1_key = {s1_class, s1_source};
    wire [9:0]  s1_index = s1_source[9:0] ^ {s1_source[15:10], 4'd0} ^ {4'd0, s1_class, 4'd0};
    wire [10:0] s1_length = (s1_length_field == 10'd0) ? 11'd1024 : {1'b0, s1_length_field};
    wire [10:0] s1_payload = s1_header_only ? 11'd0 :
                             (s1_data ? s1_length : 11'd0) + {10'd0, s1_digest};

    reg  [47:0] previous_stamp;
    reg  [11:0] previous_seq;

    reg          s2_valid;
    reg  [1:0]   s2_kind;
    reg  [127:0] s2_header;
    reg  [47:0]  s2_stamp;
    reg  [47:0]  s2_delta;
    reg  [11:0]  s2_seq;
    reg          s2_seq_next;
    reg          s2_header_only;
    reg  [10:0]  s2_payload;
    reg  [17:0]  s2_key;
    reg  [9:0]   s2_index;
    reg  [2:0]   s2_event;
    reg  [15:0]  s2_arg;

    always @(posedge core_clk) begin
        if (core_rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
        s2_kind        <= s1_kind;
        s2_header      <= s1_header;
        s2_stamp       <= (s1_kind == KIND_GAP) ? previous_stamp : s1_stamp;
        s2_delta       <= s1_stamp - previous_stamp;
        s2_seq         <= s1_seq;
        s2_seq_next    <= (s1_seq == previous_seq + 12'd1);
        s2_header_only <= s1_header_only;
        s2_payload     <= s1_payload;
        s2_key         <= s1_key;
        s2_index       <= s1_index;
        s2_event       <= s1_event;
        s2_arg         <= s1_arg;
    end

    always @(posedge core_clk) begin
        if (start)
            previous_stamp <= time_now;
        else if (s1_valid && s1_kind != KIND_GAP)
            previous_stamp <= s1_stamp;
        if (s1_valid && s1_kind == KIND_TLP)
            previous_seq <= s1_seq;
    end

    // ------------------------------------------------------------------
    // stage 2: stamp select, first chunk, history entry arrives
    // ------------------------------------------------------------------

    wire [145:0] history_entry;
    wire         history_valid;

    wire         fits8  = (s2_delta[47:7]  == {41{s2_delta[7]}});
    wire         fits16 = (s2_delta[47:15] == {33{s2_delta[15]}});
    wire         fits24 = (s2_delta[47:23] == {25{s2_delta[23]}});
    wire [1:0]   s2_select = fits8 ? 2'd0 : fits16 ? 2'd1 : fits24 ? 2'd2 : 2'd3;
    wire [5:0]   s2_delta_bits = fits8 ? 6'd8 : fits16 ? 6'd16 : fits24 ? 6'd24 : 6'd48;
    wire [47:0]  s2_delta_field = fits8 ? {40'd0, s2_delta[7:0]} :
                                  fits16 ? {32'd0, s2_delta[15:0]} :
                                  fits24 ? {24'd0, s2_delta[23:0]} : s2_delta;

    reg  [4:0]   s2_arg_bits;
    always @(*) begin
        case (s2_event)
            EVENT_LOSS:     s2_arg_bits = 5'd2;
            EVENT_SEQUENCE: s2_arg_bits = 5'd12;
            EVENT_FILTER:   s2_arg_bits = 5'd8;
            EVENT_OVERFLOW: s2_arg_bits = 5'd16;
            default:        s2_arg_bits = 5'd0;
        endcase
    end

    wire [15:0]  s2_arg_field = s2_arg & ~(16'hFFFF << s2_arg_bits);

    reg          s3_valid;
    reg  [1:0]   s3_kind;
    reg  [127:0] s3_header;
    reg  [47:0]  s3_stamp;
    reg  [145:0] s3_entry;
    reg  [53:0]  s3_chunk1;
    reg  [5:0]   s3_chunk1_length;
    reg  [15:0]  s3_arg_field;
    reg  [4:0]   s3_arg_bits;
    reg  [5:0]   s3_delta_bits;
    reg          s3_end;
    reg          s3_loss;
    reg          s3_sequence_reset;
    reg  [11:0]  s3_seq;
    reg          s3_seq_next;
    reg          s3_header_only;
    reg  [10:0]  s3_payload;
    reg  [17:0]  s3_key;
    reg  [9:0]   s3_index;

    always @(posedge core_clk) begin
        if (core_rst)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
        s3_kind           <= s2_kind;
        s3_header         <= s2_header;
        s3_stamp          <= s2_stamp;
        s3_entry          <= history_entry;
        s3_chunk1         <= (s2_kind == KIND_TLP) ? {3'd0, s2_delta_field, s2_select, 1'b0} :
                                                     {s2_delta_field, s2_select, s2_event, 1'b1};
        s3_chunk1_length  <= s2_delta_bits + ((s2_kind == KIND_TLP) ? 6'd3 : 6'd6);
        s3_arg_field      <= s2_arg_field;
        s3_arg_bits       <= s2_arg_bits;
        s3_delta_bits     <= s2_delta_bits;
        s3_end            <= (s2_kind == KIND_EVENT) && (s2_event == EVENT_END);
        s3_loss           <= (s2_kind == KIND_EVENT) && (s2_event == EVENT_LOSS);
        s3_sequence_reset <= (s2_kind == KIND_EVENT) && (s2_event == EVENT_LOSS ||
                             s2_event == EVENT_RELOCK || s2_event == EVENT_OVERFLOW);
        s3_seq            <= s2_seq;
        s3_seq_next       <= s2_seq_next;
        s3_header_only    <= s2_header_only;
        s3_payload        <= s2_header_only ? 11'd0 : s2_payload;
        s3_key            <= s2_key;
        s3_index          <= s2_index;
    end

    // ------------------------------------------------------------------
    // stage 3: block start, history clear and write-back, hit, address sums
    // ------------------------------------------------------------------

    reg          new_block;
    reg          seq_force;
    reg  [9:0]   previous_entry;
    reg          previous_entry_valid;
    wire         s7_advance;

    // copies for stage 3
    // new_block and full are set from stage 7 and read at both ends of the
    // pipeline, which the placer spreads over most of the die. Stage 3 has
    // its own copies, one for the history clear and one for the hit and
    // sequence logic, so the stage 7 flops stay with the ring position.
    reg          new_block_clear;
    reg          new_block_hit;
    reg          full_stage3;

    // The previous record's ring position is final by now, so new_block
    // tells whether this record is the first that starts in its block.
    wire         s3_record = s3_valid && (s3_kind != KIND_GAP);
    wire         s3_kill = full_stage3;
    wire         s3_first = new_block_hit;
    wire         s3_seq_literal = s3_first || seq_force || !s3_seq_next;
    wire         history_clear = start || (s3_record && !s3_kill && (new_block_clear || s3_loss));
    wire         history_write = s3_valid && (s3_kind == KIND_TLP) && !s3_kill;
    wire         s3_hit = history_valid && !s3_first && (s3_entry[145:128] == s3_key);
    wire         s3_same_entry = previous_entry_valid && !s3_first && (previous_entry == s3_index);

    header_history history (
        .clk          (core_clk),
        .read_index   (s1_index),
        .read_entry   (history_entry),
        .read_valid   (history_valid),
        .write_enable (history_write),
        .write_index  (s3_index),
        .write_entry  ({s3_key, s3_header}),
        .clear        (history_clear)
    );

    // keep, so that yosys does not merge the copies
    (* keep *)
    always @(posedge core_clk) begin
        if (core_rst || start || s7_advance) begin
            new_block       <= 1'b1;
            new_block_clear <= 1'b1;
            new_block_hit   <= 1'b1;
        end else if (s3_record && !s3_kill) begin
            new_block       <= 1'b0;
            new_block_clear <= 1'b0;
            new_block_hit   <= 1'b0;
        end
    end

    // Records enter the pipeline five cycles apart at the least, so the valid
    // flag of the previous entry is updated a cycle late from registered
    // conditions, and the hit and kill logic of stage 3 stays off its enable.
    reg          entry_written;
    reg          entry_cleared;

    always @(posedge core_clk) begin
        entry_written <= history_write && !core_rst;
        entry_cleared <= history_clear;
    end

    always @(posedge core_clk) begin
        if (core_rst || start) begin
            seq_force            <= 1'b1;
            previous_entry_valid <= 1'b0;
        end else begin
            // An event that opens a block has taken the block start, so the
            // first TLP record behind it still needs the 13-bit sequence form.
            if (history_write)
                seq_force <= 1'b0;
            else if (s3_record && !s3_kill && (s3_sequence_reset || s3_first))
                seq_force <= 1'b1;
            if (entry_written)
                previous_entry_valid <= 1'b1;
            else if (entry_cleared)
                previous_entry_valid <= 1'b0;
        end
        if (history_write)
            previous_entry <= s3_index;
    end

    wire [127:0] entry = s3_entry[127:0];
    wire         entry_memory = !entry[127] && (entry[124:121] == 4'd0);
    wire         entry_long = entry[125];
    wire [10:0]  entry_length = (entry[105:96] == 10'd0) ? 11'd1024 : {1'b0, entry[105:96]};
    wire [31:0]  entry_dw2 = entry[63:32];
    wire [29:0]  entry_dw3 = entry[31:2];

    // The 62-bit address is added in two halves; the upper half is
    // incremented ahead and chosen by the carry in the next stage.
    wire [29:0]  sum_short = entry_dw2[31:2] + {19'd0, entry_length};
    wire [31:0]  sum_low = {1'b0, entry_dw2[0], entry_dw3} + {21'd0, entry_length};
    wire [30:0]  upper_next = entry_dw2[31:1] + 31'd1;

    reg          s4_valid;
    reg  [1:0]   s4_kind;
    reg          s4_kill;
    reg          s4_hit;
    reg          s4_same_entry;
    reg  [9:0]   s4_index;
    reg  [127:0] s4_header;
    reg  [47:0]  s4_stamp;
    reg  [63:0]  s4_entry;
    reg          s4_memory;
    reg          s4_long;
    reg  [29:0]  s4_sum_short;
    reg  [31:0]  s4_sum_low;
    reg  [30:0]  s4_upper_next;
    reg  [7:0]   s4_mask_low;
    reg  [53:0]  s4_chunk1;
    reg  [5:0]   s4_chunk1_length;
    reg  [15:0]  s4_chunk2;
    reg  [4:0]   s4_chunk2_length;
    reg          s4_end;
    reg  [15:0]  s4_fixed_bits;

    integer b;

    always @(posedge core_clk) begin
        if (core_rst)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
        s4_kind          <= s3_kind;
        s4_kill          <= s3_kill;
        s4_hit           <= s3_hit;
        s4_same_entry    <= s3_same_entry;
        s4_index         <= s3_index;
        s4_header        <= s3_header;
        s4_stamp         <= s3_stamp;
        s4_entry         <= entry[63:0];
        s4_memory        <= entry_memory;
        s4_long          <= entry_long;
        s4_sum_short     <= sum_short;
        s4_sum_low       <= sum_low;
        s4_upper_next    <= upper_next;
        s4_chunk1        <= s3_chunk1;
        s4_chunk1_length <= s3_chunk1_length;
        s4_end           <= s3_end;
        // The fixed part of the record length carries 7 extra bits, so the
        // byte count is a plain shift later.
        if (s3_kind == KIND_TLP) begin
            // sequence and header only; the mode bit joins in stage 6
            s4_chunk2        <= s3_seq_literal ? {2'd0, s3_header_only, s3_seq, 1'b1} :
                                                 {14'd0, s3_header_only, 1'b0};
            s4_chunk2_length <= s3_seq_literal ? 5'd15 : 5'd3;
            s4_fixed_bits    <= {10'd0, s3_delta_bits} + (s3_seq_literal ? 16'd13 : 16'd1) + 16'd14 +
                                {s3_payload, 5'd0};
        end else begin
            s4_chunk2        <= s3_arg_field;
            s4_chunk2_length <= s3_arg_bits;
            s4_fixed_bits    <= {10'd0, s3_delta_bits} + 16'd13 + {11'd0, s3_arg_bits};
        end
        // DW0 and DW1 are never predicted, so their bytes compare now
        for (b = 0; b < 8; b = b + 1)
            s4_mask_low[b] <= (s3_header[127 - 8*(b ^ 3) -: 8] != entry[127 - 8*(b ^ 3) -: 8]);
    end

    // ------------------------------------------------------------------
    // stage 4: prediction and byte mask
    // ------------------------------------------------------------------

    function [2:0] count4;
        input [3:0] bits;
        count4 = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
    endfunction

    // coded length of the entry field, DW0 and DW1, ahead of the rest
    wire [7:0]   low_bits = (s4_same_entry ? 8'd5 : 8'd15) +
                            {5'd0, |s4_mask_low[3:0], 2'd0} + {5'd0, |s4_mask_low[7:4], 2'd0} +
                            {2'd0, count4(s4_mask_low[3:0]), 3'd0} + {2'd0, count4(s4_mask_low[7:4]), 3'd0};

    reg  [31:0]  predicted_dw2;
    reg  [31:0]  predicted_dw3;

    always @(*) begin
        predicted_dw2 = s4_entry[63:32];
        predicted_dw3 = s4_entry[31:0];
        if (s4_memory && s4_long) begin
            predicted_dw2 = {s4_sum_low[31] ? s4_upper_next : s4_entry[63:33], s4_sum_low[30]};
            predicted_dw3 = {s4_sum_low[29:0], s4_entry[1:0]};
        end else if (s4_memory) begin
            predicted_dw2 = {s4_sum_short, s4_entry[33:32]};
        end
    end

    wire [31:0]  difference_dw2 = s4_header[63:32] ^ predicted_dw2;
    wire [31:0]  difference_dw3 = s4_header[31:0] ^ predicted_dw3;

    reg          s5_valid;
    reg  [1:0]   s5_kind;
    reg          s5_kill;
    reg          s5_hit;
    reg          s5_same_entry;
    reg  [9:0]   s5_index;
    reg  [127:0] s5_header;
    reg  [47:0]  s5_stamp;
    reg  [15:0]  s5_byte_mask;
    reg  [7:0]   s5_low_bits;
    reg  [53:0]  s5_chunk1;
    reg  [5:0]   s5_chunk1_length;
    reg  [15:0]  s5_chunk2;
    reg  [4:0]   s5_chunk2_length;
    reg          s5_end;
    reg  [15:0]  s5_fixed_bits;

    always @(posedge core_clk) begin
        if (core_rst)
            s5_valid <= 1'b0;
        else
            s5_valid <= s4_valid;
        s5_kind          <= s4_kind;
        s5_kill          <= s4_kill;
        s5_hit           <= s4_hit;
        s5_same_entry    <= s4_same_entry;
        s5_index         <= s4_index;
        s5_header        <= s4_header;
        s5_stamp         <= s4_stamp;
        // byte mask, bit 4j+b for byte b of DW j
        s5_byte_mask     <= {|difference_dw3[31:24], |difference_dw3[23:16],
                             |difference_dw3[15:8],  |difference_dw3[7:0],
                             |difference_dw2[31:24], |difference_dw2[23:16],
                             |difference_dw2[15:8],  |difference_dw2[7:0],
                             s4_mask_low};
        s5_low_bits      <= low_bits;
        s5_chunk1        <= s4_chunk1;
        s5_chunk1_length <= s4_chunk1_length;
        s5_chunk2        <= s4_chunk2;
        s5_chunk2_length <= s4_chunk2_length;
        s5_end           <= s4_end;
        s5_fixed_bits    <= s4_fixed_bits;
    end

    // ------------------------------------------------------------------
    // stage 5: coded length, byte compaction
    // ------------------------------------------------------------------

    wire [3:0]   dw_mask = {|s5_byte_mask[15:12], |s5_byte_mask[11:8], |s5_byte_mask[7:4], |s5_byte_mask[3:0]};
    wire [7:0]   coded_bits = s5_low_bits + {5'd0, dw_mask[2], 2'd0} + {5'd0, dw_mask[3], 2'd0} +
                              {2'd0, count4(s5_byte_mask[11:8]), 3'd0} + {2'd0, count4(s5_byte_mask[15:12]), 3'd0};

    // one piece per DW: byte mask, then the differing bytes in ascending order
    reg  [35:0]  piece0, piece1, piece2, piece3;
    reg  [5:0]   piece_bits0, piece_bits1, piece_bits2;
    // the length of the last piece is never needed
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [5:0]   piece_bits3;
    /* verilator lint_on UNUSEDSIGNAL */

    task compact;
        input  [31:0] dw;
        input  [3:0]  mask;
        output [35:0] piece;
        output [5:0]  bits;
        reg    [31:0] gathered;
        reg    [2:0]  count;
        integer       k;
        begin
            gathered = 32'd0;
            count = 3'd0;
            for (k = 0; k < 4; k = k + 1) begin
                if (mask[k]) begin
                    gathered = gathered | ({24'd0, dw[8*k +: 8]} << {count, 3'd0});
                    count = count + 3'd1;
                end
            end
            piece = (mask != 4'd0) ? {gathered, mask} : 36'd0;
            bits = (mask != 4'd0) ? {count, 3'd0} + 6'd4 : 6'd0;
        end
    endtask

    always @(*) begin
        compact(s5_header[127:96], s5_byte_mask[3:0],   piece0, piece_bits0);
        compact(s5_header[95:64],  s5_byte_mask[7:4],   piece1, piece_bits1);
        compact(s5_header[63:32],  s5_byte_mask[11:8],  piece2, piece_bits2);
        compact(s5_header[31:0],   s5_byte_mask[15:12], piece3, piece_bits3);
    end

    reg          s6_valid;
    reg  [1:0]   s6_kind;
    reg          s6_kill;
    reg          s6_hit;
    reg  [127:0] s6_literal;
    reg  [47:0]  s6_stamp;
    reg  [7:0]   s6_coded_bits;
    reg  [7:0]   s6_literal_bits;
    reg  [35:0]  s6_piece0, s6_piece1, s6_piece2, s6_piece3;
    reg  [5:0]   s6_bits0, s6_bits1, s6_bits2;
    reg  [14:0]  s6_prefix;
    reg          s6_long_prefix;
    reg  [53:0]  s6_chunk1;
    reg  [5:0]   s6_chunk1_length;
    reg  [15:0]  s6_chunk2;
    reg  [4:0]   s6_chunk2_length;
    reg          s6_end;
    reg  [15:0]  s6_fixed_bits;

    always @(posedge core_clk) begin
        if (core_rst)
            s6_valid <= 1'b0;
        else
            s6_valid <= s5_valid;
        s6_kind          <= s5_kind;
        s6_kill          <= s5_kill;
        s6_hit           <= s5_hit;
        s6_literal       <= {s5_header[125] ? s5_header[31:0] : 32'd0, s5_header[63:32],
                             s5_header[95:64], s5_header[127:96]};
        s6_stamp         <= s5_stamp;
        s6_coded_bits    <= coded_bits;
        s6_literal_bits  <= s5_header[125] ? 8'd128 : 8'd96;
        s6_piece0        <= piece0;
        s6_piece1        <= piece1;
        s6_piece2        <= piece2;
        s6_piece3        <= piece3;
        s6_bits0         <= piece_bits0;
        s6_bits1         <= piece_bits1;
        s6_bits2         <= piece_bits2;
        // entry field and DW mask
        s6_prefix        <= s5_same_entry ? {10'd0, dw_mask, 1'b0} : {dw_mask, s5_index, 1'b1};
        s6_long_prefix   <= !s5_same_entry;
        s6_chunk1        <= s5_chunk1;
        s6_chunk1_length <= s5_chunk1_length;
        s6_chunk2        <= s5_chunk2;
        s6_chunk2_length <= s5_chunk2_length;
        s6_end           <= s5_end;
        s6_fixed_bits    <= s5_fixed_bits;
    end

    // ------------------------------------------------------------------
    // stage 6: mode, record length, piece pairs
    // ------------------------------------------------------------------

    wire         coded = s6_hit && (s6_coded_bits < s6_literal_bits);
    wire [7:0]   header_bits = coded ? s6_coded_bits : s6_literal_bits;
    // bits 2:0 are dropped, the 7 extra bits in the fixed part round up
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]  record_bits = s6_fixed_bits + ((s6_kind == KIND_TLP) ? {8'd0, header_bits} : 16'd0);
    /* verilator lint_on UNUSEDSIGNAL */

    reg          s7_valid;
    reg  [1:0]   s7_kind;
    reg          s7_kill;
    reg          s7_coded;
    reg  [127:0] s7_literal;
    reg  [47:0]  s7_stamp;
    reg  [7:0]   s7_header_bits;
    reg  [12:0]  s7_record_bytes;
    reg  [71:0]  s7_pair01;
    reg  [71:0]  s7_pair23;
    reg  [6:0]   s7_bits01;
    reg  [14:0]  s7_prefix;
    reg          s7_long_prefix;
    reg  [53:0]  s7_chunk1;
    reg  [5:0]   s7_chunk1_length;
    reg  [15:0]  s7_chunk2;
    reg  [4:0]   s7_chunk2_length;
    reg          s7_end;

    always @(posedge core_clk) begin
        if (core_rst)
            s7_valid <= 1'b0;
        else
            s7_valid <= s6_valid;
        s7_kind          <= s6_kind;
        s7_kill          <= s6_kill;
        s7_coded         <= coded;
        s7_literal       <= s6_literal;
        s7_stamp         <= s6_stamp;
        s7_header_bits   <= header_bits;
        s7_record_bytes  <= record_bits[15:3];
        s7_pair01        <= {36'd0, s6_piece0} | ({36'd0, s6_piece1} << s6_bits0);
        s7_pair23        <= {36'd0, s6_piece2} | ({36'd0, s6_piece3} << s6_bits2);
        s7_bits01        <= {1'b0, s6_bits0} + {1'b0, s6_bits1};
        s7_prefix        <= s6_prefix;
        s7_long_prefix   <= s6_long_prefix;
        s7_chunk1        <= s6_chunk1;
        s7_chunk1_length <= s6_chunk1_length;
        s7_chunk2        <= (s6_kind == KIND_TLP) ? (s6_chunk2 | ({15'd0, coded} << (s6_chunk2_length - 5'd1)))
                                                  : s6_chunk2;
        s7_chunk2_length <= s6_chunk2_length;
        s7_end           <= s6_end;
    end

    // ------------------------------------------------------------------
    // stage 7: ring position, block descriptors
    // ------------------------------------------------------------------

    reg  [12:0]  position;
    reg  [12:0]  position_next_block;
    reg  [11:0]  block_phase;
    reg  [11:0]  size;
    reg          stop_mode;
    wire         s7_record = s7_valid && !s7_kill && (s7_kind != KIND_GAP);
    wire         s7_gap = s7_valid && !s7_kill && (s7_kind == KIND_GAP);
    wire [13:0]  record_end = {1'b0, position} + {1'b0, s7_record_bytes};
    wire [12:0]  record_end_next_block = position_next_block + s7_record_bytes;
    wire         crossing = record_end[13];
    wire         last_block = (block_phase == size - 12'd1);
    wire         s7_full = s7_advance && stop_mode && last_block;
    wire [12:0]  next_position = s7_gap ? 13'd16 : crossing ? record_end_next_block : record_end[12:0];
    reg          descriptor_valid;
    reg  [12:0]  descriptor_offset;
    reg          s8_advance;
    reg  [12:0]  s8_descriptor_offset;
    reg  [47:0]  s8_stamp;
    reg  [47:0]  descriptor_stamp;

    assign s7_advance = (s7_record && crossing) || s7_gap;

    // one cycle behind position, which the next record reads 5 cycles later at the earliest
    always @(posedge core_clk)
        position_next_block <= position + 13'd16;

    always @(posedge core_clk) begin
        if (core_rst) begin
            ring_full           <= 1'b0;
            records_written     <= 32'd0;
            bytes_written       <= 32'd0;
            descriptor_valid    <= 1'b0;
            position            <= 13'd16;
            block_phase         <= 12'd0;
            size                <= 12'd1;
            stop_mode           <= 1'b1;
        end else begin
            descriptor_valid <= 1'b0;
            if (start) begin
                ring_full           <= 1'b0;
                records_written     <= 32'd0;
                bytes_written       <= 32'd0;
                position            <= 13'd16;
                block_phase         <= 12'd0;
                size                <= region_blocks;
                stop_mode           <= !overwrite;
            end else if (start_descriptor) begin
                descriptor_valid  <= 1'b1;
                descriptor_offset <= 13'd16;
                descriptor_stamp  <= previous_stamp;
            end else begin
                if (s7_record) begin
                    records_written <= records_written + 32'd1;
                    bytes_written   <= bytes_written + {19'd0, s7_record_bytes};
                end
                if (s7_record || s7_gap)
                    position <= next_position;
                if (s7_advance)
                    block_phase <= last_block ? 12'd0 : block_phase + 12'd1;
                // the descriptor leaves from stage 8, off the position adders
                if (s8_advance) begin
                    descriptor_valid  <= 1'b1;
                    descriptor_offset <= s8_descriptor_offset;
                    descriptor_stamp  <= s8_stamp;
                end
                if (s7_full)
                    ring_full <= 1'b1;
            end
        end
    end

    (* keep *)
    always @(posedge core_clk) begin
        if (core_rst || capture_start || start) begin
            full        <= 1'b0;
            full_stage3 <= 1'b0;
        end else if (!start_descriptor && s7_full) begin
            full        <= 1'b1;
            full_stage3 <= 1'b1;
        end
    end

    reg          s8_valid;
    reg  [1:0]   s8_kind;
    reg          s8_kill;
    reg          s8_term;
    reg          s8_coded;
    reg  [127:0] s8_literal;
    reg  [7:0]   s8_header_bits;
    reg  [71:0]  s8_pair01;
    reg  [127:0] s8_pair23;
    reg  [14:0]  s8_prefix;
    reg          s8_long_prefix;
    reg  [53:0]  s8_chunk1;
    reg  [5:0]   s8_chunk1_length;
    reg  [15:0]  s8_chunk2;
    reg  [4:0]   s8_chunk2_length;
    reg          s8_end;

    always @(posedge core_clk) begin
        if (core_rst) begin
            s8_valid   <= 1'b0;
            s8_advance <= 1'b0;
        end else begin
            s8_valid   <= s7_valid;
            s8_advance <= s7_advance && !start;
        end
        s8_descriptor_offset <= s7_end ? 13'd0 : next_position;
        s8_stamp             <= s7_stamp;
        s8_kind          <= s7_kind;
        s8_kill          <= s7_kill;
        s8_term          <= s7_full || s7_end;
        s8_coded         <= s7_coded;
        s8_literal       <= s7_literal;
        s8_header_bits   <= s7_header_bits;
        s8_pair01        <= s7_pair01;
        s8_pair23        <= {56'd0, s7_pair23} << s7_bits01;
        s8_prefix        <= s7_prefix;
        s8_long_prefix   <= s7_long_prefix;
        s8_chunk1        <= s7_chunk1;
        s8_chunk1_length <= s7_chunk1_length;
        s8_chunk2        <= s7_chunk2;
        s8_chunk2_length <= s7_chunk2_length;
        // a gap whose block holds no record start gets offset 0 in its void header
        s8_end           <= (s7_kind == KIND_GAP) ? new_block : s7_end;
    end

    // ------------------------------------------------------------------
    // stage 8: coded header, record queue
    // ------------------------------------------------------------------

    // Bits that fall off the top belong to coded forms too long to be chosen.
    wire [127:0] pieces = {56'd0, s8_pair01} | s8_pair23;
    wire [127:0] coded_header = {113'd0, s8_prefix} |
                                (s8_long_prefix ? pieces << 15 : pieces << 5);
    wire [127:0] header_field = s8_coded ? coded_header : s8_literal;

    localparam QUEUE_WIDTH = 2 + 1 + 1 + 1 + 54 + 6 + 16 + 5 + 128 + 8;

    reg  [QUEUE_WIDTH-1:0] queue [0:3];
    reg  [1:0]             queue_write;
    reg  [1:0]             queue_read;
    reg  [2:0]             queue_count;
    wire                   queue_push = s8_valid;

    always @(posedge core_clk) begin
        if (queue_push)
            queue[queue_write] <= {s8_kind, s8_kill, s8_term, s8_end,
                                   s8_chunk1, s8_chunk1_length, s8_chunk2, s8_chunk2_length,
                                   header_field, s8_header_bits};
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_push)
                queue_write <= queue_write + 2'd1;
            if (queue_pop)
                queue_read <= queue_read + 2'd1;
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
        end
    end

    wire [QUEUE_WIDTH-1:0] head = queue[queue_read];
    wire [1:0]   head_kind          = head[QUEUE_WIDTH-1 -: 2];
    wire         head_kill          = head[QUEUE_WIDTH-3];
    wire         head_term          = head[QUEUE_WIDTH-4];
    wire         head_end           = head[QUEUE_WIDTH-5];
    wire [53:0]  head_chunk1        = head[QUEUE_WIDTH-6 -: 54];
    wire [5:0]   head_chunk1_length = head[QUEUE_WIDTH-60 -: 6];
    wire [15:0]  head_chunk2        = head[QUEUE_WIDTH-66 -: 16];
    wire [4:0]   head_chunk2_length = head[QUEUE_WIDTH-82 -: 5];
    wire [127:0] head_header        = head[135:8];
    wire [7:0]   head_header_bits   = head[7:0];

    assign pipeline_empty = (inflight == 2'd0) && (queue_count == 3'd0) && !s1_valid && !s2_valid &&
                            !s3_valid && !s4_valid && !s5_valid && !s6_valid && !s7_valid && !s8_valid;

    // ------------------------------------------------------------------
    // emitter
    // ------------------------------------------------------------------

    localparam E_FIRST    = 3'd0;
    localparam E_SECOND   = 3'd1;
    localparam E_HEADER   = 3'd2;
    localparam E_HEADER2  = 3'd3;
    localparam E_PAYLOAD  = 3'd4;
    localparam E_ALIGN    = 3'd5;
    localparam E_TERMINAL = 3'd7;

    localparam ALIGN_NONE = 2'd0;
    localparam ALIGN_BYTE = 2'd1;
    localparam ALIGN_WORD = 2'd2;

    localparam MARK_DATA     = 2'd0;
    localparam MARK_TERMINAL = 2'd1;
    localparam MARK_GAP       = 2'd2;
    localparam MARK_GAP_EMPTY = 2'd3;

    reg  [2:0]  emit_step;
    wire        word_space;
    reg         chunk_valid;
    reg  [63:0] chunk_data;
    reg  [6:0]  chunk_length;
    reg  [1:0]  chunk_align;
    reg  [1:0]  chunk_mark;
    reg         emit;
    reg  [63:0] emit_data;
    reg  [6:0]  emit_length;
    reg  [1:0]  emit_align;
    reg  [1:0]  emit_mark;
    reg  [2:0]  emit_next;
    reg         emit_done;
    reg         emit_pop_payload;
    wire        head_valid = (queue_count != 3'd0);
    wire        after_record = head_term;

    always @(*) begin
        emit             = 1'b0;
        emit_data        = 64'd0;
        emit_length      = 7'd0;
        emit_align       = ALIGN_NONE;
        emit_mark        = MARK_DATA;
        emit_next        = emit_step;
        emit_done        = 1'b0;
        emit_pop_payload = 1'b0;
        if (head_valid && word_space) begin
            case (emit_step)
                E_FIRST:
                    if (head_kind == KIND_GAP) begin
                        // the packer drops its partial word at a gap mark
                        emit      = !head_kill;
                        emit_mark = head_end ? MARK_GAP_EMPTY : MARK_GAP;
                        emit_next = (after_record && !head_kill) ? E_TERMINAL : E_FIRST;
                        emit_done = !(after_record && !head_kill);
                    end else if (head_kill) begin
                        emit_next = (head_kind == KIND_TLP) ? E_PAYLOAD : E_FIRST;
                        emit_done = (head_kind != KIND_TLP);
                    end else begin
                        emit        = 1'b1;
                        emit_data   = {10'd0, head_chunk1};
                        emit_length = {1'b0, head_chunk1_length};
                        emit_next   = E_SECOND;
                    end
                E_SECOND: begin
                    emit        = 1'b1;
                    emit_data   = {48'd0, head_chunk2};
                    emit_length = {2'd0, head_chunk2_length};
                    if (head_kind == KIND_TLP)
                        emit_next = E_HEADER;
                    else begin
                        emit_align = ALIGN_BYTE;
                        emit_next  = after_record ? E_ALIGN : E_FIRST;
                        emit_done  = !after_record;
                    end
                end
                E_HEADER: begin
                    emit        = 1'b1;
                    emit_data   = head_header[63:0];
                    emit_length = head_header_bits[7:6] != 2'd0 ? 7'd64 : {1'b0, head_header_bits[5:0]};
                    emit_next   = head_header_bits > 8'd64 ? E_HEADER2 : E_PAYLOAD;
                end
                E_HEADER2: begin
                    emit        = 1'b1;
                    emit_data   = head_header[127:64];
                    emit_length = head_header_bits[6:0] - 7'd64;
                    emit_next   = E_PAYLOAD;
                end
                E_PAYLOAD:
                    if (payload_valid) begin
                        emit_pop_payload = 1'b1;
                        emit = !head_kill;
                        if (payload_head[32]) begin
                            emit_data   = {62'd0, payload_head[1:0]};
                            emit_length = 7'd2;
                            emit_align  = ALIGN_BYTE;
                            emit_next   = (after_record && !head_kill) ? E_ALIGN : E_FIRST;
                            emit_done   = !(after_record && !head_kill);
                        end else begin
                            emit_data   = {32'd0, payload_head[31:0]};
                            emit_length = 7'd32;
                        end
                    end
                E_ALIGN: begin
                    emit       = 1'b1;
                    emit_align = ALIGN_WORD;
                    emit_next  = E_TERMINAL;
                end
                default: begin
                    emit      = 1'b1;
                    emit_mark = MARK_TERMINAL;
                    emit_next = E_FIRST;
                    emit_done = 1'b1;
                end
            endcase
        end
    end

    assign queue_pop = emit_done;
    assign payload_pop = emit_pop_payload;

    always @(posedge core_clk) begin
        if (core_rst) begin
            emit_step   <= E_FIRST;
            chunk_valid <= 1'b0;
        end else begin
            emit_step   <= emit_next;
            chunk_valid <= emit;
        end
        chunk_data   <= emit_data;
        chunk_length <= emit_length;
        chunk_align  <= emit_align;
        chunk_mark   <= emit_mark;
    end

    assign killed_count = queue_pop && head_kill && head_kind != KIND_GAP;

    // ------------------------------------------------------------------
    // packer and ring writer
    // ------------------------------------------------------------------

    wire        word_valid;
    wire [63:0] word_data;
    wire [1:0]  word_mark;

    bit_packer packer (
        .clk          (core_clk),
        .rst          (core_rst),
        .chunk_valid  (chunk_valid),
        .chunk_data   (chunk_data),
        .chunk_length (chunk_length),
        .chunk_align  (chunk_align),
        .chunk_mark   (chunk_mark),
        .word_valid   (word_valid),
        .word_data    (word_data),
        .word_mark    (word_mark)
    );

    ring_writer #(
        .DIRECTION (DIRECTION)
    ) writer (
        .clk               (core_clk),
        .rst               (core_rst),
        .start             (start),
        .region_base       (region_base),
        .region_blocks     (region_blocks),
        .overwrite         (overwrite),
        .sram_gap          (sram_gap),
        .descriptor_valid  (descriptor_valid),
        .descriptor_offset (descriptor_offset),
        .descriptor_stamp  (descriptor_stamp),
        .word_valid        (word_valid),
        .word_data         (word_data),
        .word_mark         (word_mark),
        .word_space        (word_space),
        .wr_valid          (wr_valid),
        .wr_ready          (wr_ready),
        .wr_addr           (wr_addr),
        .wr_data           (wr_data),
        .busy              (writer_busy),
        .blocks_written    (blocks_written),
        .write_pointer     (write_pointer)
    );

endmodule
