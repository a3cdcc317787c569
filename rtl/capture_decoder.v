// Capture decoder of one link: sequence check, declared length, filter and
// record FIFO.
//
// A front stage assembles each record's header from the receiver's beats and
// hands it to the filter, while the beats themselves wait in a seven-stage
// delay line. The admission decision is registered one stage before the
// writer, which then admits the record (or drops it for the filter or for
// lack of room), stores payload DWs in a block RAM FIFO and headers and
// events in a small entry FIFO. The reader pads a short record with zero DWs
// on the way out and sends a record's gap event right after its end beat.
module capture_decoder #(
    parameter FILTER_TERMS = 16,
    parameter DIRECTION = 0,
    parameter PAYLOAD_ADDR_BITS = 11,
    parameter ENTRY_BITS = 4
) (
    input              core_clk,
    input              core_rst,
    input      [47:0]  time_now,

    input              rx_valid,
    input      [1:0]   rx_kind,
    input      [31:0]  rx_data,
    input              rx_first,
    input      [47:0]  rx_stamp,
    input      [1:0]   rx_status,
    input      [1:0]   rx_event,
    input      [1:0]   rx_reason,

    output reg         rec_valid,
    input              rec_ready,
    output reg [1:0]   rec_beat,
    output reg [127:0] rec_header,
    output reg [47:0]  rec_stamp,
    output reg [11:0]  rec_seq,
    output reg         rec_header_only,
    output reg [31:0]  rec_data,
    output reg [1:0]   rec_status,
    output reg [2:0]   rec_event,
    output reg [15:0]  rec_event_arg,

    input              reg_write,
    input              reg_read,
    input              reg_select,
    input      [9:0]   reg_addr,
    input      [31:0]  reg_wdata,
    output     [31:0]  reg_rdata
);

    localparam TERM_BITS = FILTER_TERMS > 1 ? $clog2(FILTER_TERMS) : 1;

    localparam [1:0] KIND_DW    = 2'd0;
    localparam [1:0] KIND_END   = 2'd1;
    localparam [1:0] KIND_EVENT = 2'd2;

    localparam [1:0] BEAT_HEADER  = 2'd0;
    localparam [1:0] BEAT_PAYLOAD = 2'd1;
    localparam [1:0] BEAT_END     = 2'd2;
    localparam [1:0] BEAT_EVENT   = 2'd3;

    localparam [2:0] EVENT_LOSS     = 3'd0;
    localparam [2:0] EVENT_RELOCK   = 3'd1;
    localparam [2:0] EVENT_GAP      = 3'd2;
    localparam [2:0] EVENT_FILTER   = 3'd3;
    localparam [2:0] EVENT_OVERFLOW = 3'd4;

    localparam [ENTRY_BITS:0] ENTRY_DEPTH = 1 << ENTRY_BITS;
    localparam        ENTRY_WIDTH = 266;
    localparam [PAYLOAD_ADDR_BITS:0] LARGEST_STORED = 1025;

    // ------------------------------------------------------------------
    // register block

    // The top level clears the bus strobes while the core is in reset, so the
    // write enables of the unreset term registers need no reset term.
    wire block_write = reg_write && reg_select;
    wire block_read  = reg_read && reg_select && !core_rst;

    wire [5:0] term_slot = reg_addr[9:4] - 6'd16;
    wire       term_area = reg_addr[9:8] != 2'd0 && {26'd0, term_slot} < FILTER_TERMS;
    wire       term_write = block_write && term_area && reg_addr[3:0] <= 4'd8;
    wire       default_write = block_write && reg_addr == 10'h002;
    wire       commit_write = block_write && reg_addr == 10'h001 && reg_wdata[0];

    wire [FILTER_TERMS-1:0]   shadow_enable;
    wire [2*FILTER_TERMS-1:0] shadow_action;
    wire [1:0]                shadow_default;
    wire [31:0]               term_read_data;

    reg        commit_pending;
    reg  [7:0] generation;
    wire       commit_now;

    always @(posedge core_clk) begin
        if (core_rst) begin
            commit_pending <= 1'b0;
            generation     <= 8'd0;
        end else begin
            commit_pending <= (commit_pending && !commit_now) || commit_write;
            if (commit_now)
                generation <= generation + 8'd1;
        end
    end

    // counters
    reg [31:0] count_records;
    reg [31:0] count_filter_drops;
    reg [31:0] count_runts;
    reg [31:0] count_gaps;
    reg [31:0] count_overflow;
    wire [PAYLOAD_ADDR_BITS:0] dw_count;
    wire [PAYLOAD_ADDR_BITS:0] dw_free;
    reg  [ENTRY_BITS:0] entry_write_pointer;
    reg  [ENTRY_BITS:0] entry_read_pointer;
    wire [ENTRY_BITS:0] entry_count = entry_write_pointer - entry_read_pointer;

    reg        read_pending;
    reg        read_copy;
    reg [31:0] read_local;
    wire [TERM_BITS-1:0] term_number = term_slot[TERM_BITS-1:0];

    always @(posedge core_clk) begin
        if (core_rst) begin
            read_pending <= 1'b0;
            read_copy    <= 1'b0;
            read_local   <= 32'd0;
        end else begin
            read_pending <= block_read;
            if (block_read) begin
                read_copy  <= term_area && !reg_addr[3];
                read_local <= 32'd0;
                if (term_area) begin
                    if (reg_addr[3:0] == 4'd8)
                        read_local <= {26'd0, shadow_action[2*term_number +: 2], 3'd0,
                                       shadow_enable[term_number]};
                end else begin
                    case (reg_addr)
                        10'h000: read_local <= {23'd0, DIRECTION[0], FILTER_TERMS[7:0]};
                        10'h001: read_local <= {16'd0, generation, 7'd0, commit_pending};
                        10'h002: read_local <= {30'd0, shadow_default};
                        10'h004: read_local <= count_records;
                        10'h005: read_local <= count_filter_drops;
                        10'h006: read_local <= count_runts;
                        10'h007: read_local <= count_gaps;
                        10'h008: read_local <= count_overflow;
                        10'h009: read_local <= {24'd0, generation};
                        10'h00A: read_local <= {31'd0, commit_pending};
                        10'h00B: read_local <= {{(15-ENTRY_BITS){1'b0}}, entry_count,
                                                {(15-PAYLOAD_ADDR_BITS){1'b0}}, dw_count};
                        default: ;
                    endcase
                end
            end
        end
    end

    assign reg_rdata = !read_pending ? 32'd0 : read_copy ? term_read_data : read_local;

    // ------------------------------------------------------------------
    // input register

    reg        in_valid;
    reg [1:0]  in_kind;
    reg [31:0] in_data;
    reg        in_first;
    reg [47:0] in_stamp;
    reg [1:0]  in_status;
    reg [1:0]  in_event;
    reg [1:0]  in_reason;

    always @(posedge core_clk) begin
        in_valid  <= rx_valid && !core_rst;
        in_kind   <= rx_kind;
        in_data   <= rx_data;
        in_first  <= rx_first;
        in_stamp  <= rx_stamp;
        in_status <= rx_status;
        in_event  <= rx_event;
        in_reason <= rx_reason;
    end

    // ------------------------------------------------------------------
    // header assembly

    reg        live_record;
    reg        live_header_done;
    reg [2:0]  live_index;
    reg        live_four;
    reg [10:0] live_declared;
    reg [10:0] live_received;
    reg [11:0] live_seq;
    reg [47:0] live_stamp;
    reg [31:0] live_dw0;
    reg [31:0] live_dw1;
    reg [31:0] live_dw2;

    wire in_dw      = in_valid && in_kind == KIND_DW;
    wire in_prefix  = in_dw && in_first;
    wire in_event_beat = in_valid && in_kind == KIND_EVENT && !in_event[1];
    wire in_header  = in_dw && !in_first && live_record && !live_header_done;
    wire in_payload = in_dw && !in_first && live_record && live_header_done;

    // A START inside a record or an event inside a record closes that record
    // in the same beat, as a framing error or a truncation.
    wire in_end = live_record &&
                  ((in_valid && in_kind == KIND_END) || in_prefix || in_event_beat);
    wire [1:0] in_end_status = in_prefix ? 2'd1 : in_event_beat ? 2'd2 : in_status;

    wire header_last = in_header &&
                       ((live_index == 3'd3 && !live_four) || live_index == 3'd4);

    wire [10:0] dw0_declared =
        (in_data[30] ? (in_data[9:0] == 10'd0 ? 11'd1024 : {1'b0, in_data[9:0]}) : 11'd0) +
        {10'd0, in_data[15]};

    always @(posedge core_clk) begin
        if (core_rst) begin
            live_record      <= 1'b0;
            live_header_done <= 1'b0;
            live_index       <= 3'd0;
        end else begin
            if (in_prefix) begin
                live_record      <= 1'b1;
                live_header_done <= 1'b0;
                live_index       <= 3'd1;
            end else if (in_end) begin
                live_record <= 1'b0;
            end else if (in_header) begin
                live_index <= live_index + 3'd1;
                if (header_last)
                    live_header_done <= 1'b1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (in_prefix) begin
            live_seq      <= in_data[31:20];
            live_stamp    <= in_stamp;
            live_received <= 11'd0;
        end
        if (in_header) begin
            case (live_index)
                3'd1: begin
                    live_dw0      <= in_data;
                    live_four     <= in_data[29];
                    live_declared <= dw0_declared;
                end
                3'd2: live_dw1 <= in_data;
                default: live_dw2 <= in_data;
            endcase
        end
        if (in_payload && live_received != 11'h7FF)
            live_received <= live_received + 11'd1;
    end

    // header register, held until the next header completes
    reg [127:0] header;
    reg [47:0]  header_stamp;
    reg [11:0]  header_seq;
    reg [10:0]  header_declared;

    always @(posedge core_clk) begin
        if (header_last) begin
            header          <= {live_dw0, live_dw1,
                                live_four ? live_dw2 : in_data,
                                live_four ? in_data : 32'd0};
            header_stamp    <= live_stamp;
            header_seq      <= live_seq;
            header_declared <= live_declared;
        end
    end

    // ------------------------------------------------------------------
    // filter and commit

    wire filter_ready;

    // Commit at a record boundary: on an empty cycle outside a record, or on
    // the START beat of the next record, before its header reaches the filter.
    assign commit_now = commit_pending && filter_ready && !core_rst && !live_record &&
                        (!in_valid || in_prefix);

    wire [1:0] action;

    capture_filter #(
        .TERMS(FILTER_TERMS),
        .TERM_BITS(TERM_BITS)
    ) filter (
        .clk(core_clk),
        .rst(core_rst),
        .term_write(term_write),
        .term_read(block_read && term_area),
        .term_index(term_number),
        .term_register(reg_addr[3:0]),
        .write_data(reg_wdata),
        .read_data(term_read_data),
        .default_write(default_write),
        .ready(filter_ready),
        .commit(commit_now),
        .shadow_enable(shadow_enable),
        .shadow_action(shadow_action),
        .shadow_default(shadow_default),
        .header(header),
        .action(action)
    );

    // ------------------------------------------------------------------
    // delay line

    // The filter action for a header is ready when the header's beat is one
    // stage short of the writer, where the admission decision is registered.
    localparam FILTER_LATENCY = 5;
    localparam DELAY = FILTER_LATENCY + 2;
    localparam CAPTURE = 2;
    localparam SLOT = 62;

    // Bits 59 to 61 are flags that the writer takes from registers: an
    // entry written by an event beat or a filter marker, a record end with
    // good status (set one stage in, once the status is final), and any
    // slot that may write an entry or ends a record.
    wire [SLOT-1:0] slot_in = {
        header_last || in_event_beat || commit_now || in_end, // 61 busy
        1'b0,                                        // 60 good end
        in_event_beat || commit_now,                 // 59 event entry
        header_last,                                 // 58 decision
        in_payload && live_received < live_declared, // 57 payload to keep
        in_end,                                      // 56
        in_end && !live_header_done,                 // 55 runt
        in_end_status,                               // 54:53
        in_event_beat,                               // 52
        in_event[0],                                 // 51 relock
        in_reason,                                   // 50:49
        commit_now,                                  // 48 filter marker
        commit_now ? {40'd0, generation + 8'd1} :
        in_event_beat ? in_stamp : {16'd0, in_data}  // 47:0
    };

    // The end status follows the declared length, which is known only here.
    wire length_wrong = live_received != live_declared;

    reg [SLOT-1:0] delay_line [0:DELAY-1];
    integer k;

    always @(posedge core_clk) begin
        if (core_rst) begin
            for (k = 0; k < DELAY; k = k + 1)
                delay_line[k] <= {SLOT{1'b0}};
        end else begin
            delay_line[0] <= slot_in;
            if (in_end && live_header_done && in_end_status == 2'd0 && length_wrong)
                delay_line[0][54:53] <= 2'd1;
            for (k = 1; k < DELAY; k = k + 1)
                delay_line[k] <= delay_line[k-1];
            delay_line[1][60] <= delay_line[0][56] && delay_line[0][54:53] == 2'd0;
        end
    end

    wire        ahead_decision = delay_line[DELAY-2][58];
    wire        ahead_good_end = delay_line[DELAY-2][60];
    wire        ahead_event    = delay_line[DELAY-2][59];
    wire        w_decision = delay_line[DELAY-1][58];
    wire        w_payload  = delay_line[DELAY-1][57];
    wire        w_end      = delay_line[DELAY-1][56];
    wire        w_runt     = delay_line[DELAY-1][55];
    wire [1:0]  w_status   = delay_line[DELAY-1][54:53];
    wire        w_event    = delay_line[DELAY-1][52];
    wire        w_relock   = delay_line[DELAY-1][51];
    wire [1:0]  w_reason   = delay_line[DELAY-1][50:49];
    wire        w_marker   = delay_line[DELAY-1][48];
    wire [47:0] w_word     = delay_line[DELAY-1][47:0];

    // ------------------------------------------------------------------
    // admission, one cycle ahead of the writer

    reg  [ENTRY_BITS:0] status_write_pointer;
    reg  [ENTRY_BITS:0] status_read_pointer;
    reg                 status_present;

    // Room for a record is three free entries (its own, and one each for a
    // receiver event and a filter event that may follow before the reader
    // catches up), a free status slot and its payload DWs. Both levels are
    // kept as thermometer codes, so the room flags are flip-flops.
    reg  [ENTRY_DEPTH:0] entry_level;
    reg  [ENTRY_DEPTH:0] status_level;
    wire entry_full  = entry_level[ENTRY_DEPTH];
    wire entry_room  = !entry_level[ENTRY_DEPTH-2];
    wire entry_spare = !entry_level[ENTRY_DEPTH-3];
    wire status_full = status_level[ENTRY_DEPTH];

    reg [11:0] expected_seq;
    reg        seq_known;

    reg         payload_fits;
    reg         payload_spare;
    reg         decision_admit;
    reg         decision_drop;
    reg         decision_only;
    reg         jump;
    reg         drop_jump;
    reg  [11:0] lost;
    reg [127:0] decision_header;
    reg  [47:0] decision_stamp;
    reg  [11:0] decision_seq;
    reg  [10:0] decision_declared;
    reg  [10:0] decision_count;

    // The header register can take the next record's header while this
    // record's action is still in the filter (a START right after the last
    // header DW), so the record's own fields are copied while the header
    // is still its own, two stages into the delay line.
    always @(posedge core_clk) begin
        if (delay_line[CAPTURE][58]) begin
            decision_header   <= header;
            decision_stamp    <= header_stamp;
            decision_seq      <= header_seq;
            decision_declared <= header_declared;
        end
    end

    // The two slots ahead of a decision are header DWs of the same record,
    // which write nothing, so levels sampled here can only understate the
    // room. The admit flag is set in the decision slot only, so the writer
    // uses it as an entry write without looking at the slot.
    always @(posedge core_clk) begin
        payload_fits   <= {{(PAYLOAD_ADDR_BITS-10){1'b0}}, decision_declared} <= dw_free;
        payload_spare  <= dw_free >= LARGEST_STORED;
        decision_drop  <= action == 2'd2;
        decision_only  <= action == 2'd1;
        decision_admit <= !core_rst && ahead_decision && action != 2'd2 && entry_room &&
                          !status_full && (action == 2'd1 || payload_fits);
        jump      <= seq_known && decision_seq != expected_seq;
        drop_jump <= action == 2'd2 && seq_known && decision_seq != expected_seq;
        lost      <= decision_seq - expected_seq;
        if (ahead_decision)
            decision_count <= action == 2'd1 ? 11'd0 : decision_declared;
    end

    // ------------------------------------------------------------------
    // writer

    reg         open;
    reg         accepted;
    reg         overflowed;
    reg         header_only;
    reg  [11:0] open_seq;
    reg  [47:0] open_stamp;
    reg         open_jump;
    reg  [11:0] open_lost;
    reg  [10:0] written;
    reg         overflow_pending;
    reg  [15:0] overflow_count;
    reg  [47:0] overflow_stamp;

    wire overflow_drop = w_decision && !decision_drop && !decision_admit;
    wire end_good      = w_end && open && !overflowed && w_status == 2'd0;

    // A good record whose number is not the expected one is followed by a
    // gap event. An admitted record carries it in its status entry, and a
    // record dropped by the filter writes it as an entry of its own. The
    // writer's entry write takes its inputs from flip-flops, so the gap
    // entry and the slots that write an entry ahead of the room check are
    // decided a cycle early.
    reg  drop_gap_armed;
    reg  event_entry;
    wire gap_now = end_good && open_jump;
    wire armed_next = w_decision ? drop_jump : drop_gap_armed && !w_end;

    always @(posedge core_clk)
        event_entry <= !core_rst && (ahead_event || (ahead_good_end && armed_next));

    // A waiting overflow count rides ahead of the next entry written. It goes
    // in as an entry of its own only once the FIFO has room for any record,
    // because no loss can then come before the next stored item and the count
    // is final. The flush is decided a cycle ahead from the room flags of
    // that cycle, and only when the count was already waiting and nothing was
    // written, so nothing has been stored since the flags were sampled and
    // they can only understate the room. The slot of the flush must not write
    // an entry or end a record, and the slot after it must not be a decision,
    // because the decision's room was sampled without this entry.
    reg flush_quiet;
    reg flush_now;
    reg entry_write;

    always @(posedge core_clk) begin
        flush_quiet <= !core_rst && !delay_line[DELAY-3][61] && !delay_line[DELAY-4][58];
        flush_now   <= !core_rst && overflow_pending && !entry_write && entry_spare &&
                       !status_full && payload_spare && flush_quiet;
    end

    // Decisions, receiver events, filter markers, the gap event of a dropped
    // record and the flush never share a slot, so one entry write is enough.
    wire lose_one = event_entry && entry_full;

    always @(*)
        entry_write = decision_admit || (event_entry && !entry_full) || flush_now;

    reg [ENTRY_WIDTH-1:0] entry_data;
    reg                   entry_is_event;
    reg [127:0]           entry_header;
    reg [47:0]            entry_stamp;

    always @(*) begin
        entry_is_event = 1'b1;
        entry_header   = 128'd0;
        entry_stamp    = time_now;
        if (w_decision) begin
            entry_is_event = 1'b0;
            entry_header   = decision_header;
            entry_stamp    = decision_stamp;
        end else if (w_event) begin
            entry_header[18:0] = w_relock ? {EVENT_RELOCK, 16'd0} :
                                            {EVENT_LOSS, 14'd0, w_reason};
            entry_stamp = w_word;
        end else if (w_marker) begin
            entry_header[18:0] = {EVENT_FILTER, 8'd0, w_word[7:0]};
        end else if (flush_now) begin
            entry_header[18:0] = {EVENT_OVERFLOW, overflow_count};
            entry_stamp = overflow_stamp;
        end else begin
            entry_header[18:0] = {EVENT_GAP, 4'd0, open_lost};
            entry_stamp = open_stamp;
        end

        entry_data = {decision_count, decision_only, decision_seq, entry_stamp, entry_header,
                      overflow_stamp, overflow_count, overflow_pending && !flush_now, entry_is_event};
    end

    reg [ENTRY_WIDTH-1:0] entry_memory [0:(1 << ENTRY_BITS) - 1];
    reg [15:0]            status_memory [0:(1 << ENTRY_BITS) - 1];
    wire                  pop_entry;
    wire                  emit_end;

    wire status_write = w_end && open && accepted;
    wire dw_write = w_payload && accepted && !header_only;

    always @(posedge core_clk) begin
        if (entry_write)
            entry_memory[entry_write_pointer[ENTRY_BITS-1:0]] <= entry_data;
        if (status_write)
            status_memory[status_write_pointer[ENTRY_BITS-1:0]] <=
                {gap_now, open_lost, w_status, written == 11'd0};
    end

    always @(posedge core_clk) begin
        if (core_rst)
            status_level <= {{ENTRY_DEPTH{1'b0}}, 1'b1};
        else if (status_write && !emit_end)
            status_level <= {status_level[ENTRY_DEPTH-1:0], 1'b1};
        else if (emit_end && !status_write)
            status_level <= {1'b0, status_level[ENTRY_DEPTH:1]};
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            open                 <= 1'b0;
            accepted             <= 1'b0;
            drop_gap_armed       <= 1'b0;
            overflowed           <= 1'b0;
            header_only          <= 1'b0;
            written              <= 11'd0;
            seq_known            <= 1'b0;
            overflow_pending     <= 1'b0;
            overflow_count       <= 16'd0;
            overflow_stamp       <= 48'd0;
            entry_write_pointer  <= {(ENTRY_BITS+1){1'b0}};
            entry_level          <= {{ENTRY_DEPTH{1'b0}}, 1'b1};
            status_write_pointer <= {(ENTRY_BITS+1){1'b0}};
            count_records        <= 32'd0;
            count_filter_drops   <= 32'd0;
            count_runts          <= 32'd0;
            count_gaps           <= 32'd0;
            count_overflow       <= 32'd0;
        end else begin
            if (entry_write)
                entry_write_pointer <= entry_write_pointer + 1'b1;
            if (entry_write && !pop_entry)
                entry_level <= {entry_level[ENTRY_DEPTH-1:0], 1'b1};
            else if (pop_entry && !entry_write)
                entry_level <= {1'b0, entry_level[ENTRY_DEPTH:1]};

            if (w_decision) begin
                open        <= 1'b1;
                accepted    <= decision_admit;
                overflowed  <= overflow_drop;
                header_only <= decision_only;
                open_seq    <= decision_seq;
                open_stamp  <= decision_stamp;
                open_jump   <= jump;
                open_lost   <= lost;
                drop_gap_armed <= drop_jump;
                written     <= 11'd0;
                if (decision_drop)
                    count_filter_drops <= count_filter_drops + 32'd1;
                if (decision_admit)
                    count_records <= count_records + 32'd1;
                if (overflow_drop)
                    seq_known <= 1'b0;
            end

            if (dw_write)
                written <= written + 11'd1;

            // Every record moves the expected number on by one, and a good
            // record sets it from its own number.
            if (w_end) begin
                open     <= 1'b0;
                accepted <= 1'b0;
                drop_gap_armed <= 1'b0;
                if (status_write)
                    status_write_pointer <= status_write_pointer + 1'b1;
                if (w_runt)
                    count_runts <= count_runts + 32'd1;
                if (end_good) begin
                    expected_seq <= open_seq + 12'd1;
                    seq_known    <= 1'b1;
                end else begin
                    expected_seq <= expected_seq + 12'd1;
                end
                if (gap_now)
                    count_gaps <= count_gaps + 32'd1;
            end

            if (w_event && w_relock)
                seq_known <= 1'b0;

            // the count keeps the stamp of its last loss
            if (overflow_drop || lose_one) begin
                overflow_pending <= 1'b1;
                overflow_stamp   <= overflow_drop ? decision_stamp : entry_stamp;
                if (overflow_count != 16'hFFFF)
                    overflow_count <= overflow_count + 16'd1;
                count_overflow <= count_overflow + 32'd1;
            end else if (entry_write) begin
                overflow_pending <= 1'b0;
                overflow_count   <= 16'd0;
            end
        end
    end

    // ------------------------------------------------------------------
    // payload FIFO

    // Each stored DW carries a flag for the first DW of its record, so the
    // reader can tell where the stored part of a short record ends.
    wire        dw_read;
    wire        dw_empty;
    wire        dw_valid;
    wire [32:0] dw_data;

    record_fifo #(
        .WIDTH(33),
        .ADDR_BITS(PAYLOAD_ADDR_BITS)
    ) payload_fifo (
        .clk(core_clk),
        .rst(core_rst),
        .write(dw_write),
        .write_data({written == 11'd0, w_word[31:0]}),
        .read(dw_read),
        .read_valid(dw_valid),
        .read_data(dw_data),
        .count(dw_count),
        .free(dw_free),
        .empty(dw_empty)
    );

    // ------------------------------------------------------------------
    // reader

    localparam [1:0] READ_ENTRY   = 2'd0;
    localparam [1:0] READ_PAYLOAD = 2'd1;
    localparam [1:0] READ_END     = 2'd2;
    localparam [1:0] READ_GAP     = 2'd3;

    reg [1:0]  read_state;
    reg        read_entry;
    reg        lead_done;
    reg [10:0] payload_left;
    reg        taken;
    reg [11:0] gap_lost;

    wire [ENTRY_WIDTH-1:0] head = entry_memory[entry_read_pointer[ENTRY_BITS-1:0]];
    wire         head_present   = entry_level[1];
    wire         head_is_event  = head[0];
    wire         head_lead      = head[1];
    wire [15:0]  head_lead_arg  = head[17:2];
    wire [47:0]  head_lead_stamp = head[65:18];
    wire [127:0] head_header    = head[193:66];
    wire [47:0]  head_stamp     = head[241:194];
    wire [11:0]  head_seq       = head[253:242];
    wire         head_only      = head[254];
    wire [10:0]  head_count     = head[265:255];

    wire [15:0] status_head = status_memory[status_read_pointer[ENTRY_BITS-1:0]];

    wire load = !rec_valid || rec_ready;

    wire show_lead = head_lead && !lead_done;
    // The stored DWs of the record are used up once its end is known and
    // either it stored none, or the next stored DW starts another record.
    wire pad = status_present &&
               (status_head[0] || (taken && (dw_empty || (dw_valid && dw_data[32]))));

    // The entry state has a flag of its own, so the pop that moves the entry
    // level takes one LUT less.
    wire emit_entry   = load && read_entry && head_present;
    wire emit_payload = load && read_state == READ_PAYLOAD && (pad || dw_valid);
    assign emit_end   = load && read_state == READ_END && status_present;
    wire emit_gap     = load && read_state == READ_GAP;
    assign pop_entry  = emit_entry && !show_lead;

    assign dw_read = emit_payload && !pad;

    always @(posedge core_clk) begin
        if (core_rst) begin
            read_state          <= READ_ENTRY;
            read_entry          <= 1'b1;
            lead_done           <= 1'b0;
            entry_read_pointer  <= {(ENTRY_BITS+1){1'b0}};
            status_read_pointer <= {(ENTRY_BITS+1){1'b0}};
            status_present      <= 1'b0;
            rec_valid           <= 1'b0;
        end else begin
            if (status_write != emit_end)
                status_present <= status_write || status_level[2];

            if (load)
                rec_valid <= 1'b0;

            if (emit_entry) begin
                rec_valid <= 1'b1;
                if (pop_entry) begin
                    entry_read_pointer <= entry_read_pointer + 1'b1;
                    lead_done <= 1'b0;
                end else begin
                    lead_done <= 1'b1;
                end
                if (!show_lead && !head_is_event) begin
                    payload_left <= head_count;
                    taken        <= 1'b0;
                    read_state   <= head_count == 11'd0 ? READ_END : READ_PAYLOAD;
                    read_entry   <= 1'b0;
                end
            end

            if (emit_payload) begin
                rec_valid    <= 1'b1;
                payload_left <= payload_left - 11'd1;
                if (!pad)
                    taken <= 1'b1;
                if (payload_left == 11'd1)
                    read_state <= READ_END;
            end

            if (emit_end) begin
                rec_valid           <= 1'b1;
                status_read_pointer <= status_read_pointer + 1'b1;
                gap_lost            <= status_head[14:3];
                read_state          <= status_head[15] ? READ_GAP : READ_ENTRY;
                read_entry          <= !status_head[15];
            end

            if (emit_gap) begin
                rec_valid  <= 1'b1;
                read_state <= READ_ENTRY;
                read_entry <= 1'b1;
            end
        end
    end

    // The header's stamp stays in rec_stamp through the record, and a gap
    // event after the record goes out with it.
    always @(posedge core_clk) begin
        if (emit_entry) begin
            rec_header      <= 128'd0;
            rec_seq         <= 12'd0;
            rec_header_only <= 1'b0;
            rec_data        <= 32'd0;
            rec_status      <= 2'd0;
            rec_stamp       <= show_lead ? head_lead_stamp : head_stamp;
            if (show_lead) begin
                rec_beat      <= BEAT_EVENT;
                rec_event     <= EVENT_OVERFLOW;
                rec_event_arg <= head_lead_arg;
            end else if (head_is_event) begin
                rec_beat      <= BEAT_EVENT;
                rec_event     <= head_header[18:16];
                rec_event_arg <= head_header[15:0];
            end else begin
                rec_beat        <= BEAT_HEADER;
                rec_event       <= 3'd0;
                rec_event_arg   <= 16'd0;
                rec_header      <= head_header;
                rec_seq         <= head_seq;
                rec_header_only <= head_only;
            end
        end

        if (emit_payload) begin
            rec_beat <= BEAT_PAYLOAD;
            rec_data <= pad ? 32'd0 : dw_data[31:0];
        end

        if (emit_end) begin
            rec_beat   <= BEAT_END;
            rec_data   <= 32'd0;
            rec_status <= status_head[2:1];
        end

        if (emit_gap) begin
            rec_beat      <= BEAT_EVENT;
            rec_status    <= 2'd0;
            rec_event     <= EVENT_GAP;
            rec_event_arg <= {4'd0, gap_lost};
        end
    end

endmodule
