// Replay engine: loaders, scoreboard, issue, host tags, matching and timers.
//
// One loader merges the two record streams by stamp, so every record is
// loaded after everything captured before it in either direction, except a
// captured completion, which may pass an upstream record that waits for
// room when its read is open, or is set aside until its read has loaded.
// Host requests wait in a 64-entry issue queue for rule 2 and leave in
// captured order, and upstream TLPs fill a 128-entry scoreboard whose
// payloads share the compare buffer. A single table sequencer runs every
// table operation one at a time, from pairing at load to the flush at a gap.
// Every table has one write port and is read through a register, so each
// lookup costs the sequencer a cycle or two.
module replay_engine (
    input              core_clk,
    input              core_rst,

    input              run,
    input      [31:0]  timeout,
    input      [8:0]   tags,
    input      [1:0]   mps,
    input      [1:0]   compare_mask,
    output             running,
    output             done,
    output             link_reset_stop,
    output             span_found,
    output             count_unpaired,
    output             count_gap_discard,
    output             count_issued,
    output     [1:0]   count_matched,
    output             count_built,

    input              a_valid,
    output             a_ready,
    input      [1:0]   a_beat,
    input      [127:0] a_header,
    input      [47:0]  a_stamp,
    input      [11:0]  a_seq,
    input              a_header_only,
    input      [31:0]  a_data,
    input      [1:0]   a_status,
    input      [2:0]   a_event,
    input      [15:0]  a_event_arg,
    input              a_stream_done,

    input              b_valid,
    output             b_ready,
    input      [1:0]   b_beat,
    input      [127:0] b_header,
    input      [47:0]  b_stamp,
    input      [11:0]  b_seq,
    input              b_header_only,
    input      [31:0]  b_data,
    input      [1:0]   b_status,
    input      [2:0]   b_event,
    input      [15:0]  b_event_arg,
    input              b_stream_done,

    output             txp_valid,
    output     [31:0]  txp_data,
    output             txp_last,
    input              txp_room,
    output             txn_valid,
    output     [31:0]  txn_data,
    output             txn_last,
    output     [15:0]  txn_posted_count,
    input              txn_room,
    output             txc_valid,
    output     [31:0]  txc_data,
    output             txc_last,
    output     [15:0]  txc_posted_count,
    input              txc_room,

    input              rxp_valid,
    input      [31:0]  rxp_data,
    input              rxp_last,
    output             rxp_ready,
    input              rxn_valid,
    input      [31:0]  rxn_data,
    input              rxn_last,
    output             rxn_ready,
    input              rxc_valid,
    input      [31:0]  rxc_data,
    input              rxc_last,
    output             rxc_ready,

    input              link_up,
    input              link_reset_pulse,
    input              framing_error_pulse,
    input              credit_error_pulse,
    input      [1:0]   emu_ticks,

    input              log_full,
    output             log_valid,
    input              log_ready,
    output     [31:0]  log_word0,
    output     [31:0]  log_word1,
    output     [47:0]  log_stamp,
    output     [31:0]  log_expected,
    output     [31:0]  log_actual
);

    // entry states, kinds and tag states
    localparam [1:0] ST_FREE = 2'd0, ST_PEND = 2'd1, ST_HELD = 2'd2, ST_DONE = 2'd3;
    localparam [1:0] K_POSTED = 2'd0, K_CPL = 2'd1, K_READ = 2'd2, K_OTHER = 2'd3;
    localparam [1:0] T_BUSY = 2'd1, T_QUAR = 2'd2;

    // deviation classes
    localparam [5:0] C_POSTED_MISMATCH   = 6'h01;
    localparam [5:0] C_POSTED_UNEXPECTED = 6'h02;
    localparam [5:0] C_POSTED_MISSING    = 6'h03;
    localparam [5:0] C_POSTED_TIMEOUT    = 6'h04;
    localparam [5:0] C_CPL_MISMATCH      = 6'h05;
    localparam [5:0] C_CPL_UNEXPECTED    = 6'h06;
    localparam [5:0] C_CPL_TIMEOUT       = 6'h07;
    localparam [5:0] C_CPL_LATE          = 6'h08;
    localparam [5:0] C_READ_TIMEOUT      = 6'h0B;
    localparam [5:0] C_TAG_REUSE         = 6'h0E;
    localparam [5:0] C_GAP               = 6'h10;
    localparam [5:0] C_RECORD_BAD        = 6'h11;
    localparam [5:0] C_LINK_RESET        = 6'h12;
    localparam [5:0] C_LINK_FRAMING      = 6'h13;
    localparam [5:0] C_LINK_CREDIT       = 6'h14;

    localparam [12:0] BUFFER_DWS = 13'd7168;

    // a - b modulo 2^48 lies in 1 to 2^47 - 1, as two compares of the low
    // bits that need no zero test of the difference
    function later;
        input [47:0] a;
        input [47:0] b;
        later = a[47] == b[47] ? a[46:0] > b[46:0] : a[46:0] < b[46:0];
    endfunction

    function [31:0] word0;
        input [5:0] class_code;
        input       direction;
        input [1:0] status;
        input       multi;
        input [7:0] fmt_type;
        input [7:0] argument;
        word0 = {class_code, direction, status, multi, fmt_type, argument, 6'd0};
    endfunction

    // payload DWs of a header, 1024 for Length 0
    function [10:0] payload_dws;
        input       data;
        input [9:0] length;
        payload_dws = !data ? 11'd0 : length == 10'd0 ? 11'd1024 : {1'b0, length};
    endfunction

    function [1:0] kind_of;
        input       data;
        input [4:0] type_code;
        kind_of = type_code[4:1] == 4'b0101 ? K_CPL :
                  (type_code[4:3] == 2'b10 || (type_code == 5'd0 && data)) ? K_POSTED :
                  ((type_code == 5'd0 || type_code == 5'd1) && !data) ? K_READ : K_OTHER;
    endfunction

    // compared bits of header DW j
    function [31:0] compare_bits;
        input [1:0]  j;
        input        completion;
        input        message;
        input [1:0]  leave_out;
        reg   [15:0] requester;
        reg   [15:0] completer;
        begin
            requester = leave_out[0] ? 16'h0000 : 16'hFFFF;
            completer = leave_out[1] ? 16'h0000 : 16'hFFFF;
            if (completion)
                compare_bits = j == 2'd0 ? 32'h0074_7000 :
                               j == 2'd1 ? {completer, 16'hE000} :
                               j == 2'd2 ? {requester, 16'h0000} : 32'h0;
            else if (message)
                compare_bits = j == 2'd0 ? 32'hFF74_3000 :
                               j == 2'd1 ? {requester, 16'h00FF} : 32'hFFFF_FFFF;
            else
                compare_bits = j == 2'd0 ? 32'hFFFF_7FFF :
                               j == 2'd1 ? {requester, 16'h00FF} : 32'hFFFF_FFFF;
        end
    endfunction

    // lowest set bit of 16
    function [3:0] first_set16;
        input [15:0] value;
        integer i;
        begin
            first_set16 = 4'd0;
            for (i = 15; i >= 0; i = i - 1)
                if (value[i])
                    first_set16 = i[3:0];
        end
    endfunction

    // type, requester ID, address and length of a posted TLP
    function [31:0] key_bits;
        input [1:0] j;
        input       leave_requester;
        key_bits = j == 2'd0 ? 32'hFF00_03FF :
                   j == 2'd1 ? {leave_requester ? 16'h0000 : 16'hFFFF, 16'h0000} : 32'hFFFF_FFFF;
    endfunction

    // The run bit and both record streams pass a register at the boundary,
    // so none of the engine's decisions starts at a port.
    reg  run_q;

    always @(posedge core_clk)
        run_q <= run;

    wire clear = core_rst | ~run_q;

    // record stream skid buffers, two beats each
    // The ready is registered from the next state of the buffer and the run
    // bit, so it equals !spare_valid && !clear as before, but leaves from a
    // flip-flop on its long way to the fork beside the decompressor. Only the
    // core reset still gates it.
    wire         a_rec_valid;
    wire         a_rec_ready;
    wire [1:0]   a_rec_beat;
    wire [127:0] a_rec_header;
    wire [47:0]  a_rec_stamp;
    wire [11:0]  a_rec_seq;
    wire         a_rec_header_only;
    wire [31:0]  a_rec_data;
    wire [1:0]   a_rec_status;
    wire [2:0]   a_rec_event;
    reg          a_rec_done;
    reg          a_done_current;
    reg          a_main_valid;
    reg          a_spare_valid;
    reg  [227:0] a_main;
    reg  [227:0] a_spare;
    wire [227:0] a_port = {a_beat, a_header, a_stamp, a_seq, a_header_only, a_data, a_status, a_event};
    wire         a_pop = a_main_valid && a_rec_ready;
    reg          a_ready_registered;

    assign a_ready = a_ready_registered && !core_rst;
    assign a_rec_valid = a_main_valid;
    assign {a_rec_beat, a_rec_header, a_rec_stamp, a_rec_seq, a_rec_header_only, a_rec_data,
            a_rec_status, a_rec_event} = a_main;

    // A decompressor's done stays high from the decode of the last run until
    // its restart, a few cycles into the next one. It counts only once it
    // has been low since the clear, or the new run would start as ended.
    always @(posedge core_clk) begin
        a_done_current <= !a_stream_done || (a_done_current && !clear);
        a_rec_done <= a_stream_done && a_done_current && !clear;
        a_ready_registered <= run && !(!clear && a_main_valid && !a_pop && (a_spare_valid || a_valid));
        if (clear) begin
            a_main_valid <= 1'b0;
            a_spare_valid <= 1'b0;
        end else if (!a_main_valid || a_pop) begin
            a_main_valid <= a_spare_valid || a_valid;
            a_spare_valid <= 1'b0;
        end else if (a_valid && !a_spare_valid) begin
            a_spare_valid <= 1'b1;
        end
        if (!a_main_valid || a_pop)
            a_main <= a_spare_valid ? a_spare : a_port;
        if (!a_spare_valid)
            a_spare <= a_port;
    end

    wire         b_rec_valid;
    wire         b_rec_ready;
    wire [1:0]   b_rec_beat;
    wire [127:0] b_rec_header;
    wire [47:0]  b_rec_stamp;
    wire [11:0]  b_rec_seq;
    wire         b_rec_header_only;
    wire [31:0]  b_rec_data;
    wire [1:0]   b_rec_status;
    wire [2:0]   b_rec_event;
    reg          b_rec_done;
    reg          b_done_current;
    reg          b_main_valid;
    reg          b_spare_valid;
    reg  [227:0] b_main;
    reg  [227:0] b_spare;
    wire [227:0] b_port = {b_beat, b_header, b_stamp, b_seq, b_header_only, b_data, b_status, b_event};
    wire         b_pop = b_main_valid && b_rec_ready;
    reg          b_ready_registered;

    assign b_ready = b_ready_registered && !core_rst;
    assign b_rec_valid = b_main_valid;
    assign {b_rec_beat, b_rec_header, b_rec_stamp, b_rec_seq, b_rec_header_only, b_rec_data,
            b_rec_status, b_rec_event} = b_main;

    always @(posedge core_clk) begin
        b_done_current <= !b_stream_done || (b_done_current && !clear);
        b_rec_done <= b_stream_done && b_done_current && !clear;
        b_ready_registered <= run && !(!clear && b_main_valid && !b_pop && (b_spare_valid || b_valid));
        if (clear) begin
            b_main_valid <= 1'b0;
            b_spare_valid <= 1'b0;
        end else if (!b_main_valid || b_pop) begin
            b_main_valid <= b_spare_valid || b_valid;
            b_spare_valid <= 1'b0;
        end else if (b_valid && !b_spare_valid) begin
            b_spare_valid <= 1'b1;
        end
        if (!b_main_valid || b_pop)
            b_main <= b_spare_valid ? b_spare : b_port;
        if (!b_spare_valid)
            b_spare <= b_port;
    end

    // ------------------------------------------------------------------
    // Shared state, declared ahead of its users

    reg         span_found_r;
    reg         stop_bad;
    reg         stop_link;
    reg         done_r;
    reg         park_waiting;
    wire        active = span_found_r & ~stop_bad & ~stop_link;
    wire        freeze = log_full;

    // The gap flush reaches each group through a copy of its own, as the
    // clear does.
    localparam FLUSH_LOADER = 0, FLUSH_SWEEP = 1, FLUSH_STATE = 2, FLUSH_TIMER = 3, FLUSH_SEQUENCER = 4,
               FLUSH_READS = 5, FLUSH_COPIES = 6;
    wire [FLUSH_COPIES-1:0] seg_flush_copy;
    wire        seg_flush = seg_flush_copy[FLUSH_LOADER];

    // Each group of registers takes its clear from a run flop of its own,
    // placed with the group, so no single LUT drives every synchronous clear
    // and enable of the engine. Every copy equals clear in every cycle.
    localparam RUN_LOG = 0, RUN_SWEEP = 1, RUN_LOADER = 2, RUN_STATE = 3, RUN_ISSUE = 4,
               RUN_TIMER = 5, RUN_ARRIVAL = 6, RUN_TAGS = 7, RUN_SEQUENCER = 8, RUN_COUNT = 9,
               RUN_COPIES = 10;
    wire [RUN_COPIES-1:0] run_copy;

    flop_copies #(.COPIES(RUN_COPIES)) run_stage (.clk(core_clk), .d(run), .q(run_copy));

    wire        clear_log = core_rst | ~run_copy[RUN_LOG];
    wire        clear_sweep = core_rst | ~run_copy[RUN_SWEEP];
    wire        clear_loader = core_rst | ~run_copy[RUN_LOADER];
    wire        clear_state = core_rst | ~run_copy[RUN_STATE];
    wire        clear_issue = core_rst | ~run_copy[RUN_ISSUE];
    wire        clear_timer = core_rst | ~run_copy[RUN_TIMER];
    wire        clear_arrival = core_rst | ~run_copy[RUN_ARRIVAL];
    wire        clear_tags = core_rst | ~run_copy[RUN_TAGS];
    wire        clear_sequencer = core_rst | ~run_copy[RUN_SEQUENCER];
    wire        clear_count = core_rst | ~run_copy[RUN_COUNT];

    // entry state, two bits an entry, with one write port
    (* ram_style = "distributed" *)
    reg [1:0]   state_ram [0:127];
    // Pending flags of four entries a word, updated in place by every state
    // write. The pointer scans only ask whether an entry is pending, and a
    // read port of this table takes a quarter of the LUT RAM cells of a
    // port of state_ram.
    (* ram_style = "distributed" *)
    reg [3:0]   pending_ram [0:31];
    // allocation parity of each entry, four entries a word
    (* ram_style = "distributed" *)
    reg [3:0]   parity_ram [0:31];

    // scoreboard pointers
    reg [6:0]   sb_head;
    reg [6:0]   pending_tail;
    reg [6:0]   free_tail;
    reg [7:0]   sb_used;
    reg [12:0]  buffer_write;
    reg [13:0]  buffer_used;

    // loader allocation
    reg         alloc_valid;
    wire        alloc_fire;
    wire        free_step;
    wire        state_busy;
    reg [6:0]   alloc_entry;
    reg [1:0]   alloc_kind;
    reg [7:0]   alloc_dws;
    reg         alloc_parity;

    // table sequencer state changes
    reg         tb_set_valid;
    reg [6:0]   tb_set_entry;
    reg [1:0]   tb_set_state;
    reg         tb_set_posted;

    // read side
    wire        read_matched_valid;
    wire [6:0]  read_matched_entry;
    wire        read_retired_valid;
    wire [6:0]  read_retired_entry;
    reg         read_expire_valid;
    reg  [6:0]  read_expire_entry;

    // The state port writes a cycle after its decision, and every read
    // takes the waiting write, so a read sees the state as if written at once.
    reg         state_we;
    reg  [6:0]  state_wa;
    reg  [1:0]  state_wd;

    function [1:0] entry_state;
        input [6:0] e;
        entry_state = state_we && state_wa == e ? state_wd : state_ram[e];
    endfunction

    function entry_pending;
        input [6:0] e;
        reg   [3:0] word;
        begin
            word = pending_ram[e[6:2]];
            entry_pending = state_we && state_wa == e ? state_wd == ST_PEND : word[e[1:0]];
        end
    endfunction

    // ------------------------------------------------------------------
    // Scoreboard memories

    // entry info (status, no payload, DWs remaining, buffer pointer, length)
    // is in block RAM, read at the current entry, and the length has a copy
    // for the tail
    reg  [7:0]  entry_length [0:127];
    reg         info_write;
    reg  [6:0]  info_entry;
    reg  [34:0] info_data;
    reg  [47:0] info_stamp;
    reg  [11:0] info_seq;

    always @(posedge core_clk) begin
        if (info_write)
            entry_length[info_entry] <= info_data[7:0];
    end

    // entry stamps in block RAM, one copy for the rule 2 tail and one for
    // the timer scan
    wire [47:0] stamp_tail_data;
    wire [11:0] seq_tail_data;
    wire [47:0] stamp_timer_data;

    replay_engine_ram #(.WIDTH(60), .ADDR_BITS(7)) stamp_tail (
        .clk(core_clk), .write(info_write), .write_address(info_entry),
        .write_data({info_seq, info_stamp}), .read_address(pending_tail),
        .read_data({seq_tail_data, stamp_tail_data}));

    // headers: words 0 to 3 the header, 4 and 5 stamp and sequence
    reg         header_write;
    reg  [9:0]  header_write_address;
    reg  [31:0] header_write_data;
    reg  [9:0]  header_read_address;
    wire [31:0] header_read_data;
    reg  [31:0] header_q;

    replay_engine_ram #(.WIDTH(32), .ADDR_BITS(10)) headers (
        .clk(core_clk), .write(header_write), .write_address(header_write_address),
        .write_data(header_write_data), .read_address(header_read_address),
        .read_data(header_read_data));

    // compare buffer, seven banks of 1,024 DWs
    reg         buffer_wr;
    reg  [12:0] buffer_wr_address;
    reg  [31:0] buffer_wr_data;
    reg  [12:0] buffer_rd_address;
    reg  [2:0]  buffer_rd_bank;
    reg  [2:0]  buffer_bank_q;
    wire [31:0] bank_data [0:6];
    reg  [31:0] bank_q [0:6];

    genvar bank;
    generate
        for (bank = 0; bank < 7; bank = bank + 1) begin : compare_bank
            replay_engine_ram #(.WIDTH(32), .ADDR_BITS(10)) ram (
                .clk(core_clk),
                .write(buffer_wr && buffer_wr_address[12:10] == bank),
                .write_address(buffer_wr_address[9:0]), .write_data(buffer_wr_data),
                .read_address(buffer_rd_address[9:0]), .read_data(bank_data[bank]));
        end
    endgenerate

    // arrival staging: buffers 0 and 1 posted, 2 completion
    reg         stage_write;
    reg  [8:0]  stage_write_address;
    reg  [31:0] stage_write_data;
    reg  [8:0]  stage_read_address;
    wire [31:0] stage_read_data;
    reg  [31:0] stage_q;

    replay_engine_ram #(.WIDTH(32), .ADDR_BITS(9)) staging (
        .clk(core_clk), .write(stage_write), .write_address(stage_write_address),
        .write_data(stage_write_data), .read_address(stage_read_address),
        .read_data(stage_read_data));

    // The RAM outputs go through a fabric register before any compare, so the
    // data of an address set in cycle n is used in cycle n + 3. Each compare
    // bank is registered on its own and the bank is chosen after the
    // register, which keeps the block RAM output delay off the multiplexer.
    integer bank_index;

    always @(posedge core_clk) begin
        buffer_rd_bank <= buffer_rd_address[12:10];
        header_q <= header_read_data;
        buffer_bank_q <= buffer_rd_bank;
        for (bank_index = 0; bank_index < 7; bank_index = bank_index + 1)
            bank_q[bank_index] <= bank_data[bank_index];
        stage_q <= stage_read_data;
    end

    wire [31:0] buffer_q = bank_q[buffer_bank_q];

    // ------------------------------------------------------------------
    // Log sources

    reg         tb_log_valid;
    reg  [31:0] tb_log_word0;
    reg  [31:0] tb_log_word1;
    reg  [47:0] tb_log_stamp;
    reg  [31:0] tb_log_expected;
    reg  [31:0] tb_log_actual;

    reg         ld_log_valid;
    reg  [31:0] ld_log_word0;
    reg  [31:0] ld_log_word1;
    reg  [47:0] ld_log_stamp;

    reg         lk_log_valid;
    reg  [31:0] lk_log_word0;
    reg  [31:0] lk_log_word1;
    reg  [47:0] lk_log_stamp;

    // sequence number and stamp of the scoreboard head, zero while no entry
    // is pending, for the entries that name no captured TLP
    reg  [11:0] head_seq;
    reg  [47:0] head_stamp;

    wire        rd_log_valid;
    wire [31:0] rd_log_word0;
    wire [31:0] rd_log_word1;
    wire [47:0] rd_log_stamp;
    wire [31:0] rd_log_expected;
    wire [31:0] rd_log_actual;

    reg         out_valid;
    reg  [31:0] out_word0;
    reg  [31:0] out_word1;
    reg  [47:0] out_stamp;
    reg  [31:0] out_expected;
    reg  [31:0] out_actual;

    wire        out_free = !out_valid || log_ready;
    wire        take_rd = out_free && rd_log_valid;
    wire        take_tb = out_free && !rd_log_valid && tb_log_valid;
    wire        take_ld = out_free && !rd_log_valid && !tb_log_valid && ld_log_valid;
    wire        take_lk = out_free && !rd_log_valid && !tb_log_valid && !ld_log_valid && lk_log_valid;
    wire        rd_log_ready = take_rd;

    // The word selects leave out_free, which reaches the output register
    // only as its enable.
    wire        pick_rd = rd_log_valid;
    wire        pick_tb = !rd_log_valid && tb_log_valid;
    wire        pick_ld = !rd_log_valid && !tb_log_valid && ld_log_valid;

    always @(posedge core_clk) begin
        if (clear_log) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= rd_log_valid | tb_log_valid | ld_log_valid | lk_log_valid;
            if (pick_rd) begin
                out_word0 <= rd_log_word0;
                out_word1 <= rd_log_word1;
                out_stamp <= rd_log_stamp;
                out_expected <= rd_log_expected;
                out_actual <= rd_log_actual;
            end else if (pick_tb) begin
                out_word0 <= tb_log_word0;
                out_word1 <= tb_log_word1;
                out_stamp <= tb_log_stamp;
                out_expected <= tb_log_expected;
                out_actual <= tb_log_actual;
            end else if (pick_ld) begin
                out_word0 <= ld_log_word0;
                out_word1 <= ld_log_word1;
                out_stamp <= ld_log_stamp;
                out_expected <= 32'd0;
                out_actual <= 32'd0;
            end else begin
                out_word0 <= lk_log_word0;
                out_word1 <= lk_log_word1;
                out_stamp <= lk_log_stamp;
                out_expected <= 32'd0;
                out_actual <= 32'd0;
            end
        end
    end

    assign log_valid = out_valid;
    assign log_word0 = out_word0;
    assign log_word1 = out_word1;
    assign log_stamp = out_stamp;
    assign log_expected = out_expected;
    assign log_actual = out_actual;

    // ------------------------------------------------------------------
    // Link events

    reg pending_reset;
    reg pending_framing;
    reg pending_credit;

    always @(posedge core_clk) begin
        if (clear_log) begin
            stop_link <= 1'b0;
            pending_reset <= 1'b0;
            pending_framing <= 1'b0;
            pending_credit <= 1'b0;
            lk_log_valid <= 1'b0;
            lk_log_word0 <= 32'd0;
        end else begin
            if (link_reset_pulse && span_found_r && !stop_link) begin
                stop_link <= 1'b1;
                pending_reset <= 1'b1;
            end
            if (framing_error_pulse && span_found_r)
                pending_framing <= 1'b1;
            if (credit_error_pulse && span_found_r)
                pending_credit <= 1'b1;

            if (take_lk)
                lk_log_valid <= 1'b0;
            else if (!lk_log_valid) begin
                if (pending_reset) begin
                    lk_log_valid <= 1'b1;
                    lk_log_word0 <= word0(C_LINK_RESET, 1'b0, 2'd0, 1'b0, 8'd0, 8'd0);
                    pending_reset <= 1'b0;
                end else if (pending_framing) begin
                    lk_log_valid <= 1'b1;
                    lk_log_word0 <= word0(C_LINK_FRAMING, 1'b1, 2'd0, 1'b0, 8'd0, 8'd0);
                    pending_framing <= 1'b0;
                end else if (pending_credit) begin
                    lk_log_valid <= 1'b1;
                    lk_log_word0 <= word0(C_LINK_CREDIT, 1'b0, 2'd0, 1'b0, 8'd0, 8'd0);
                    pending_credit <= 1'b0;
                end
            end
        end
    end

    // The head fields load while no link entry waits, which keeps the log
    // output's take off their enable.
    always @(posedge core_clk) begin
        if (!lk_log_valid) begin
            lk_log_word1 <= {8'hFF, head_seq, 12'd0};
            lk_log_stamp <= head_stamp;
        end
    end

    // ------------------------------------------------------------------
    // Issue queue storage, written by the loader

    reg  [4:0]  ld_state_last;
    reg  [6:0]  queue_write;
    reg  [6:0]  queue_read;
    reg  [6:0]  queue_frontier;
    reg  [63:0] queue_issued;
    wire        issue_done;
    reg         queue_alloc;
    reg  [5:0]  queue_alloc_index;
    reg  [47:0] queue_alloc_stamp;
    reg  [53:0]  queue_alloc_meta;

    // meta: 4 DW header, posted, captured tag, stored DWs, Length DWs,
    // posted count, sequence
    (* ram_style = "distributed" *)
    reg  [47:0] queue_stamp_f [0:63];

    always @(posedge core_clk) begin
        if (queue_alloc)
            queue_stamp_f[queue_alloc_index] <= queue_alloc_stamp;
    end

    // class order lists
    reg  [5:0]  posted_order [0:63];
    reg  [5:0]  nonposted_order [0:63];
    reg  [6:0]  posted_order_write;
    reg  [6:0]  posted_order_read;
    reg  [6:0]  nonposted_order_write;
    reg  [6:0]  nonposted_order_read;

    always @(posedge core_clk) begin
        if (queue_alloc && queue_alloc_meta[52])
            posted_order[posted_order_write[5:0]] <= queue_alloc_index;
        if (queue_alloc && !queue_alloc_meta[52])
            nonposted_order[nonposted_order_write[5:0]] <= queue_alloc_index;
    end

    // posted payload FIFO and non-posted slots
    reg         pfifo_write;
    reg  [9:0]  pfifo_write_address;
    reg  [31:0] pfifo_write_data;
    wire [9:0]  pfifo_read_address;
    wire [31:0] pfifo_read_data;
    reg  [31:0] pfifo_q;
    reg  [10:0] pfifo_head;
    reg  [10:0] pfifo_tail;

    replay_engine_ram #(.WIDTH(32), .ADDR_BITS(10)) posted_payload (
        .clk(core_clk), .write(pfifo_write), .write_address(pfifo_write_address),
        .write_data(pfifo_write_data), .read_address(pfifo_read_address),
        .read_data(pfifo_read_data));

    reg         nram_write;
    reg  [8:0]  nram_write_address;
    reg  [31:0] nram_write_data;
    wire [8:0]  nram_read_address;
    wire [31:0] nram_read_data;
    reg  [31:0] nram_q;

    replay_engine_ram #(.WIDTH(32), .ADDR_BITS(9)) nonposted_slots (
        .clk(core_clk), .write(nram_write), .write_address(nram_write_address),
        .write_data(nram_write_data), .read_address(nram_read_address),
        .read_data(nram_read_data));

    // posted list of the scoreboard, in load order
    reg  [6:0]  posted_list [0:127];
    reg  [7:0]  posted_list_write;
    reg         posted_list_we;
    reg  [6:0]  posted_list_wa;
    reg  [6:0]  posted_list_wd;
    reg  [7:0]  posted_list_read;
    reg         list_write_step;
    reg         read_step;
    reg         tpos_step;

    // endpoint read by captured endpoint tag, for the captured completions:
    // a captured completion of it is in cc_fifo, open, parity and entry
    reg         read_by_tag_we;
    reg  [7:0]  read_by_tag_wa;
    reg  [9:0]  read_by_tag_wd;
    wire [9:0]  read_by_tag_data;
    reg  [9:0]  read_by_tag_q;

    // Tables that keep a valid bit per entry are swept from the start of a
    // clear or after a gap flush, one entry a cycle, while the loader and the
    // table sequencer wait. A clear normally lasts longer than the sweep, so
    // replay starts without delay. Tag states survive a gap, so only a clear
    // sweeps them.
    reg         sweeping;
    // a copy for the table sequencer, placed with it
    (* keep *)
    reg         sweeping_tb;
    reg         sweep_tags;
    reg  [7:0]  sweep_index;
    reg         clear_q;

    // An allocation waits while the sequencer writes an entry state.
    assign      alloc_fire = alloc_valid && !tb_set_valid && !sweeping;

    always @(posedge core_clk) begin
        clear_q <= clear_sweep;
        if (core_rst || (clear_sweep && !clear_q) || seg_flush_copy[FLUSH_SWEEP]) begin
            sweeping <= 1'b1;
            sweeping_tb <= 1'b1;
            sweep_tags <= !seg_flush_copy[FLUSH_SWEEP];
            sweep_index <= 8'd0;
        end else if (sweeping) begin
            sweep_index <= sweep_index + 8'd1;
            if (sweep_index == 8'd255) begin
                sweeping <= 1'b0;
                sweeping_tb <= 1'b0;
            end
        end
    end

    // First captured completion of each read whose completions are not yet
    // all built: stamp, read entry, parity. A read takes one place, at its
    // first completion, so the list stays in stamp order and holds one
    // place for each read that has loaded completions.
    // The list is a block RAM written a cycle after the loader's state, and
    // the reader compares with the write pointer as it stands once the word
    // is in.
    reg         cc_fifo_write;
    reg  [6:0]  cc_fifo_address;
    reg  [55:0] cc_fifo_data;
    wire [55:0] cc_head;
    reg  [7:0]  cc_write;
    reg  [7:0]  cc_write_seen;
    reg  [7:0]  cc_read;

    replay_engine_bram #(.WIDTH(56), .ADDR_BITS(7)) cc_fifo (
        .clk           (core_clk),
        .write         (cc_fifo_write),
        .write_address (cc_fifo_address),
        .write_data    (cc_fifo_data),
        .read_address  (cc_read[6:0]),
        .read_data     (cc_head)
    );

    // ------------------------------------------------------------------
    // Loader

    localparam [4:0] L_BOUND = 5'd0, L_TAKE_A = 5'd1, L_TAKE_B = 5'd2, L_A_HEADER = 5'd3,
                     L_A_BODY = 5'd4, L_A_END = 5'd5, L_B_HEADER = 5'd6, L_B_BODY = 5'd7,
                     L_B_END = 5'd8, L_SKIP_A = 5'd9, L_SKIP_B = 5'd10, L_PAIR = 5'd11,
                     L_COMMIT = 5'd12, L_STOP = 5'd13, L_DRAIN = 5'd14, L_GAP_LOG = 5'd15,
                     L_FLUSH = 5'd16, L_LOG = 5'd17, L_EVENT_A = 5'd18, L_EVENT_B = 5'd19,
                     L_ALLOC = 5'd20, L_AS_TAKE = 5'd21, L_AS_BODY = 5'd22, L_AS_END = 5'd23,
                     L_RS_START = 5'd24, L_RS_WAIT = 5'd25, L_RS_BODY = 5'd26,
                     L_AS_LOOK = 5'd27;

    reg  [4:0]   ld_state;
    // one flop per loader state, beside the state code
    localparam [27:0] LD_ONE = 28'd1;
    reg  [27:0]  ld_at;

    task ld_go;
        input [4:0] next;
        begin
            ld_state <= next;
            ld_at <= LD_ONE << next;
        end
    endtask
    reg  [4:0]   ld_after_log;
    reg          a_ended;
    reg          b_ended;
    reg  [47:0]  a_last;
    reg  [47:0]  b_last;
    reg  [47:0]  span_start;
    reg          resync;
    reg          resync_ring;
    reg  [47:0]  resync_end;
    reg          gap_ring;
    reg  [2:0]   gap_code;

    reg  [127:0] ld_header;
    reg  [47:0]  ld_stamp;
    reg  [11:0]  ld_seq;
    reg  [1:0]   ld_kind;
    // ld_kind == K_CPL, for the ready of stream A
    reg          ld_completion;
    reg  [7:0]   ld_length;
    reg          ld_header_only;
    reg  [7:0]   ld_count;
    reg  [7:0]   ld_last_dw;
    reg          ld_below;
    reg          ld_counts_beat;
    reg  [2:0]   ld_word;
    reg  [1:0]   ld_status;
    reg          ld_direction;
    reg  [15:0]  posted_loaded;
    reg  [6:0]   ld_entry;
    reg          ld_parity;
    reg  [12:0]  ld_buffer_address;
    reg          ld_unpaired;
    reg          ld_new_entry;

    // loader requests to the table sequencer
    reg          pair_request;
    reg          commit_request;
    reg          flush_request;
    wire         pair_ack;
    wire         pair_ok;
    wire         commit_ack;
    wire         flush_ack;

    // captured completion port
    wire         lc_valid_r;
    reg          lc_first_r;
    reg          lc_last_r;
    reg  [31:0]  lc_data_r;
    reg  [95:0]  lc_header_r;
    reg  [15:0]  lc_posted_r;
    reg  [47:0]  lc_stamp_r;
    reg  [11:0]  lc_seq_r;
    reg  [1:0]   lc_status_r;
    reg          cc_hold;
    reg          cc_hold_first;
    reg  [31:0]  cc_hold_data;
    wire         lc_ready;
    // The port has an output register and a spare, and counts as free while
    // the spare is empty, so the record streams never wait on the read
    // side's decision in the same cycle and a payload loads a DW a cycle.
    wire         lc_free;
    wire         lc_empty;

    // endpoint read port
    reg          rl_valid_r;
    reg  [6:0]   rl_entry_r;
    reg  [127:0] rl_header_r;
    reg  [47:0]  rl_stamp_r;
    reg  [11:0]  rl_seq_r;
    reg  [1:0]   rl_status_r;
    wire         rl_ready;
    wire         rl_waiting;
    reg          rl_ready_q;
    // cycles since rl_ready, up to 15
    reg  [3:0]   rl_quiet;
    // a read has waited on the rl port for 8,192 cycles
    reg  [12:0]  rl_wait_count;
    reg          rl_wait_long;
    reg  [7:0]   rl_tag_q;

    // Captured completions set aside while a read waits for read list room,
    // kept in ring order of their loading, one 128-DW slot each
    localparam   ASIDE_SLOTS = 16;
    reg  [ASIDE_SLOTS-1:0] aside_valid;
    reg  [ASIDE_SLOTS-1:0] aside_ready;
    // the upstream loader has passed the slot's stamp
    reg  [ASIDE_SLOTS-1:0] aside_passed;
    // the slot's completion closes its read
    reg  [ASIDE_SLOTS-1:0] aside_closes;
    reg                    ld_closes;
    reg                    aside_closed_before;
    reg                    aside_tag_on_rl;
    reg  [7:0]   aside_tag [0:ASIDE_SLOTS-1];
    reg  [3:0]   aside_head;
    reg  [3:0]   aside_tail;
    reg  [7:0]   aside_beats;
    reg  [15:0]  aside_posted;
    reg  [3:0]   aside_slot;
    reg  [7:0]   aside_left;
    reg  [6:0]   aside_index_next;
    reg          aside_more;
    // The read address is a register, so a beat goes back every second
    // cycle: the RAM is far from the loader.
    reg  [10:0]  aside_read_address;
    reg          aside_read_settle;
    wire         aside_take = ld_at[L_RS_BODY] && lc_free && aside_more && !aside_read_settle;
    reg          ld_resend;
    wire         aside_any = |aside_valid;
    reg          aside_write;
    reg  [10:0]  aside_write_address;
    // each DW is kept with the length of the completion that it belongs to
    reg  [39:0]  aside_write_data;
    wire [39:0]  aside_read_data;

    // The slot written last. A completion that continues its run (same
    // read, next byte, same posted count) joins it, so that a read answered
    // in many small completions takes one slot per 128 DWs.
    reg          last_ok;
    reg  [3:0]   last_slot;
    reg  [7:0]   last_tag;
    reg  [95:0]  last_header;
    reg  [11:0]  last_seq;
    reg  [15:0]  last_posted;
    reg  [7:0]   last_beats;
    reg  [11:0]  last_bc_next;
    reg          a_joins;
    reg          ld_joins;

    wire [12:0] ld_remaining = {ld_header[75:64] == 12'd0, ld_header[75:64]} +
                               {11'd0, ld_header[33:32]} + 13'd3;
    wire a_gone = a_ended || (a_rec_done && !a_rec_valid);
    wire b_gone = b_ended || (b_rec_done && !b_rec_valid);
    wire [31:0] a_dw0 = a_rec_header[127:96];
    wire [31:0] b_dw0 = b_rec_header[127:96];
    wire [10:0] a_payload = payload_dws(a_dw0[30], a_dw0[9:0]);
    wire [10:0] b_payload = payload_dws(b_dw0[30], b_dw0[9:0]);
    wire [1:0]  a_kind = kind_of(a_dw0[30], a_dw0[28:24]);
    wire [1:0]  b_kind = kind_of(b_dw0[30], b_dw0[28:24]);
    wire        a_is_gap = a_rec_event != 3'd3 && a_rec_event != 3'd5 && a_rec_event != 3'd7;
    wire        b_is_gap = b_rec_event != 3'd3 && b_rec_event != 3'd5 && b_rec_event != 3'd7;

    wire [10:0] pfifo_used = pfifo_head - pfifo_tail;

    // empty and full of the seven-bit queues as pointer compares, with no
    // subtraction in front of the zero test
    wire        queue_empty = queue_write == queue_read;
    wire        queue_full = queue_write == {~queue_read[6], queue_read[5:0]};
    wire        cc_full = cc_write == {~cc_read[7], cc_read[6:0]};

    // The stamp compares and room checks of L_BOUND are registered. L_BOUND
    // therefore acts only from its second quiet cycle with both valids
    // unchanged, when they describe the records on the ports and every
    // update of the loader's own registers has landed. Room only grows
    // behind the loader's back, so a room check a cycle old is safe.
    reg         a_valid_q;
    reg         b_valid_q;
    reg         a_not_after_b;
    reg         a_before_span;
    reg         b_before_span;
    reg         a_after_b_last;
    reg         b_after_a_last;
    reg         a_before_resync;
    reg         b_before_resync;
    reg         a_room;
    reg         b_room;
    // the upstream record waits for scoreboard or compare buffer room, or
    // the read on the rl port waits for its read list entry
    reg         b_full;
    reg         a_large;
    reg         b_large;
    reg         a_is_cpl;
    reg         bound_wait;
    reg  [ASIDE_SLOTS-1:0] b_tag_hits;
    integer     b_scan;

    // The tag hits are registered, so b_room waits a cycle after a slot is
    // written, while its hit is still on its way.
    reg         aside_fresh;
    reg         aside_fresh_q;
    reg         b_tag_aside;

    // With no set-aside slot taken since rl_ready, the marks of that read
    // hit nothing, so the next read need not wait for them.
    reg         aside_since;
    // one copy for the set-aside flags, one for the loader's decisions
    wire [1:0]  aside_any_copy;
    wire        aside_any_q = aside_any_copy[0];
    wire        aside_since_ready = aside_since || aside_any_copy[1];

    flop_copies #(.COPIES(2)) aside_any_stage (.clk(core_clk), .d(aside_any), .q(aside_any_copy));

    always @(posedge core_clk) begin
        for (b_scan = 0; b_scan < ASIDE_SLOTS; b_scan = b_scan + 1)
            b_tag_hits[b_scan] <= aside_tag[b_scan] == b_rec_header[79:72];
        aside_fresh_q <= ld_at[L_AS_END];
        aside_fresh <= ld_at[L_AS_END] || aside_fresh_q;
        aside_since <= rl_ready ? aside_any : aside_since_ready;
    end

    // Registered, because b_room sits by the loader, far from the slot
    // flags. It lags the marks of rl_ready by three cycles, well inside the
    // eight quiet cycles that b_room waits for, and aside_fresh covers the
    // two cycles after a slot is written.
    always @(posedge core_clk)
        b_tag_aside <= |(b_tag_hits & aside_valid & (aside_ready | aside_passed));

    reg         a_no_place;
    always @(posedge core_clk) begin
        a_valid_q <= a_rec_valid;
        b_valid_q <= b_rec_valid;
        a_not_after_b <= !later(a_rec_stamp, b_rec_stamp);
        a_before_span <= later(span_start, a_rec_stamp);
        b_before_span <= later(span_start, b_rec_stamp);
        a_after_b_last <= later(a_rec_stamp, b_last);
        b_after_a_last <= later(b_rec_stamp, a_last);
        a_before_resync <= later(resync_end, a_rec_stamp);
        b_before_resync <= later(resync_end, b_rec_stamp);
        // payloads over 512 bytes, also used in L_TAKE_A and L_TAKE_B,
        // which follow L_BOUND with the record unchanged
        a_large <= a_payload > 11'd128;
        a_is_cpl <= a_kind == K_CPL;
        b_large <= b_payload > 11'd128;
        // A completion whose read already has its place needs none.
        a_room <= a_kind == K_CPL ? (lc_empty && !cc_hold && (!cc_full || a_no_place)) :
                  (!queue_alloc && !queue_full && (a_kind != K_POSTED || pfifo_used <= 11'd892));
        // One entry stays unused, so the tails never alias the head of a
        // full scoreboard. A read also waits while a set-aside completion of
        // an earlier read with its tag is due to go back, so that the
        // read-by-tag table still names that earlier read when it goes.
        b_full <= sb_used >= 8'd127 || buffer_used + {3'd0, b_payload} > {1'b0, BUFFER_DWS} ||
                  (rl_valid_r && rl_waiting);
        b_room <= !alloc_valid && sb_used < 8'd127 && buffer_used + {3'd0, b_payload} <= {1'b0, BUFFER_DWS} &&
                  (b_kind != K_READ || (!rl_valid_r && (rl_quiet[3] || !aside_since_ready) && !aside_fresh &&
                                        !b_tag_aside));
    end

    // A completion of the read on the rl port, or of a tag with a completion
    // set aside, is set aside too. Offered on lc, it would hold the port
    // until the read is loaded, which may wait for the completions behind it.
    reg         a_rl;
    reg         a_tag_aside;
    reg         a_aside_room;
    reg         a_looked;
    reg  [ASIDE_SLOTS-1:0] a_tag_hits;
    integer     aside_scan;

    always @(posedge core_clk) begin
        for (aside_scan = 0; aside_scan < ASIDE_SLOTS; aside_scan = aside_scan + 1)
            a_tag_hits[aside_scan] <= aside_valid[aside_scan] && aside_tag[aside_scan] == a_rec_header[47:40];
        a_rl <= rl_valid_r && rl_header_r[79:72] == a_rec_header[47:40];
    end

    // The tag test is a register behind the hits, so a completion of ring A
    // waits for its read lookup (a_looked) while anything is set aside, by
    // which time a slot written just before has reached the test. The hits
    // take the slot flags too, so a slot that goes back clears the test a
    // cycle later than the flags do. L_BOUND therefore does not act in the
    // cycle after a slot has gone back (aside_gone), and no slot goes back
    // while the loader stands in L_BOUND (asserted below).
    reg         aside_gone;
    reg  [ASIDE_SLOTS-1:0] aside_valid_last;
    always @(posedge core_clk) begin
        a_tag_aside <= |a_tag_hits;
        aside_valid_last <= aside_valid;
        aside_gone <= |(aside_valid_last & ~aside_valid);
    end

    // A successful completion joins the last slot when it carries the byte
    // count that follows the slot's run, starts on a DW and fits in the
    // slot. The test takes three registers behind the last slot's fields
    // and two behind the record, and L_AS_TAKE comes only after four quiet
    // cycles in L_BOUND while anything is set aside (a_looked), so it has
    // settled (asserted below). a_aside_room follows a cycle later and is
    // read at the same point.
    reg          join_tag;
    reg          join_header;
    reg          join_count;
    reg          join_posted;
    reg          join_fits;

    always @(posedge core_clk) begin
        // bytes of the run: its DWs less the unused bytes before its first
        last_bc_next <= last_header[43:32] - {2'b00, last_beats, 2'b00} + {10'd0, last_header[1:0]};
        join_tag <= a_rec_header[47:40] == last_tag;
        join_header <= a_rec_header[126] && a_rec_header[79:77] == 3'd0 && a_rec_header[33:32] == 2'd0 &&
                       !(a_payload > 11'd128);
        join_count <= a_rec_header[75:64] == last_bc_next;
        join_posted <= posted_loaded == last_posted;
        join_fits <= {1'b0, last_beats} + {1'b0, a_payload[7:0]} <= 9'd128;
        a_joins <= last_ok && aside_valid[last_slot] && join_tag && join_header && join_count && join_posted &&
                   join_fits;
        // a completion that joins the last slot needs no free one
        a_aside_room <= !aside_valid[aside_tail] || a_joins;
    end

`ifndef SYNTHESIS
    wire         a_joins_now = last_ok && aside_valid[last_slot] && a_rec_header[47:40] == last_tag &&
                               a_rec_header[126] && a_rec_header[79:77] == 3'd0 &&
                               a_rec_header[33:32] == 2'd0 && a_rec_header[75:64] == last_bc_next &&
                               posted_loaded == last_posted && !(a_payload > 11'd128) &&
                               {1'b0, last_beats} + {1'b0, a_payload[7:0]} <= 9'd128;

    always @(posedge core_clk)
        if (ld_at[L_AS_TAKE] && a_rec_valid && (a_joins != a_joins_now ||
                                                a_aside_room != (!aside_valid[aside_tail] || a_joins_now)))
            $error("%m: join test of the set-aside slot not settled at L_AS_TAKE");
`endif

    // The passed flags of the set-aside slots reach b_room, the gap close
    // and the due slots through up to seven registers behind the upstream
    // record, so while anything is set aside L_BOUND acts only once that
    // record has stood for eight cycles.
    reg  [3:0]  b_stood;

    always @(posedge core_clk) begin
        if (b_pop || !b_rec_valid)
            b_stood <= 4'd0;
        else if (b_stood != 4'd8)
            b_stood <= b_stood + 4'd1;
    end

`ifndef SYNTHESIS
    // a_is_cpl is a cycle behind the record, which stands still from the
    // first L_BOUND cycle to L_TAKE_A
    always @(posedge core_clk)
        if (((ld_at[L_BOUND] && ld_state_last == L_BOUND) || ld_at[L_TAKE_A]) && a_rec_valid &&
            a_rec_valid == a_valid_q && a_rec_beat == 2'd0 && a_is_cpl != (a_kind == K_CPL))
            $error("%m: completion test of the ring A record not settled");
`endif

    wire bound_ready = ld_state_last == L_BOUND && bound_wait && a_rec_valid == a_valid_q && b_rec_valid == b_valid_q &&
                       !aside_gone && (!aside_any_q || !b_rec_valid || b_stood == 4'd8);

`ifndef SYNTHESIS
    // The tag test as the flags give it, against the one the loader uses
    // where it decides. Just after a slot is written the two differ, but
    // the loader then waits for the lookup.
    reg  [ASIDE_SLOTS-1:0] tag_match_check;
    reg         tag_aside_check;
    integer     aside_check;
    always @(posedge core_clk) begin
        for (aside_check = 0; aside_check < ASIDE_SLOTS; aside_check = aside_check + 1)
            tag_match_check[aside_check] <= aside_tag[aside_check] == a_rec_header[47:40];
        tag_aside_check <= |(tag_match_check & aside_valid);
        if (ld_at[L_BOUND] && bound_ready && a_rec_valid && a_rec_beat == 2'd0 && a_is_cpl &&
            (a_looked || !aside_any_q) && a_tag_aside != tag_aside_check)
            $error("%m: set-aside tag test not settled when the loader acts");
        if (ld_at[L_BOUND] && ld_state_last == L_BOUND && !clear_loader &&
            (aside_valid_last & ~aside_valid) != {ASIDE_SLOTS{1'b0}})
            $error("%m: set-aside slot went back while the loader stood in L_BOUND");
    end
`endif

    // The read of the completion on stream A is looked up at its tag while
    // the loader stands in L_BOUND. The lookup counts from the third quiet
    // cycle, when the register holds the word of a record that has not
    // changed and of an address that no write touched since.
    reg  [1:0]  bound_quiet;
    reg         a_open;
    // A record that arrives while the count stands at three meets the
    // lookup of the record before it, so the results also need this cycle
    // quiet.
    wire        bound_still = ld_at[L_BOUND] && !read_by_tag_we && a_rec_valid == a_valid_q;
    wire        bound_looked = bound_quiet == 2'd3 && bound_still;

    always @(posedge core_clk) begin
        if (!bound_still)
            bound_quiet <= 2'd0;
        else if (bound_quiet != 2'd3)
            bound_quiet <= bound_quiet + 2'd1;
        a_open <= bound_looked && a_rec_valid && a_rec_beat == 2'd0 && a_kind == K_CPL &&
                  read_by_tag_q[8];
        a_no_place <= bound_looked && !(read_by_tag_q[8] && !read_by_tag_q[9]);
        a_looked <= bound_looked && a_rec_valid && a_rec_beat == 2'd0 && a_kind == K_CPL;
    end

    // Set-aside completions go back to lc in ring order from the head. One
    // leaves once its read has left the rl port into the read list, and the
    // head also once the upstream stream has passed its stamp, so that no
    // read captured before it is still to load. The head's test is
    // registered with its slot and only counts while the head stands there.
    // The upstream record's stamp is copied for the compares against the
    // set-aside stamps, off the loader's own compares. A cycle old, it can
    // only see a slot passed a cycle late, because the stamps rise.
    reg  [47:0] b_stamp_aside;
    reg         b_valid_aside;
    reg         b_gone_aside;

    always @(posedge core_clk) begin
        b_stamp_aside <= b_rec_stamp;
        b_valid_aside <= b_rec_valid && !clear_loader;
        b_gone_aside <= b_gone && !clear_loader;
    end

    (* ram_style = "distributed" *)
    reg  [47:0] aside_stamp [0:ASIDE_SLOTS-1];
    (* ram_style = "distributed" *)
    reg  [140:0] aside_info [0:ASIDE_SLOTS-1];
    reg  [47:0] head_stamp_q;
    reg         head_valid_q;
    reg  [3:0]  head_slot_q;
    reg         head_after_b;
    reg         head_free_q;
    reg  [7:0]  head_tag_q;
    reg  [3:0]  head_slot_q2;
    reg  [47:0] aside_bound;
    reg         head_passed;
    reg  [3:0]  head_passed_slot;
    reg  [ASIDE_SLOTS-1:0] aside_from;
    reg  [ASIDE_SLOTS-1:0] aside_rl_hits;
    reg  [ASIDE_SLOTS-1:0] aside_due;
    wire [1:0]  resend_found_copy;
    wire        resend_found = resend_found_copy[0];
    reg  [3:0]  resend_pick;
    // one copy for the resend choice, one for the loader's decisions
    flop_copies #(.COPIES(2)) resend_found_stage (.clk(core_clk), .d(|aside_due), .q(resend_found_copy));

    reg  [ASIDE_SLOTS-1:0] due_from_head;
    reg  [ASIDE_SLOTS-1:0] due_all;
    reg         due_from_any;
    integer     aside_bit;
    // The pick is four registers behind the slot flags and the head's test,
    // so the loader takes it only once all of them have stood for eight
    // cycles in L_BOUND.
    reg  [ASIDE_SLOTS-1:0] aside_valid_q;
    reg  [ASIDE_SLOTS-1:0] aside_ready_q;
    reg  [ASIDE_SLOTS-1:0] aside_due_q;
    reg  [3:0]  aside_head_q;
    reg  [2:0]  aside_age;
    reg         resend_now;
    // The flag compares are registered beside the flags, away from the
    // loader's state, so the age counts a cycle late and a slot goes back
    // only once it has reached seven.
    reg         aside_same;
    wire        aside_still = ld_at[L_BOUND] && aside_same;

    // set-aside completion: header, sequence, posted count, status, beats
    // The slot's fields are read through two registers. The pick stands for
    // at least four cycles before L_RS_START takes them, because the flags
    // behind it have stood for eight.
    reg  [140:0] resend_info;
    reg  [47:0]  resend_stamp;
    reg  [10:0]  resend_payload;
    reg  [3:0]   resend_pick_q;
    reg  [3:0]   resend_pick_q2;
    wire [31:0]  resend_dw0 = resend_info[133:102];

    // A slot goes back one captured completion at a time: the first one's
    // header and length stand in the slot's fields, and once it has left,
    // the rest of the slot takes the next one's byte count, lower address
    // and length (kept with its DWs) and stays set aside.
    wire [7:0]   resend_now_beats = resend_info[7:0] < resend_payload[7:0] ? resend_info[7:0] :
                                    resend_payload[7:0];
    reg          resend_last;
    reg  [7:0]   resend_sent;
    reg  [7:0]   resend_beats_after;
    reg  [6:0]   resend_offset_after;
    reg  [11:0]  resend_bc_after;
    reg  [4:0]   resend_la_after;
    wire         resend_rest = ld_at[L_A_END] && ld_resend && lc_free && !resend_last;
    wire         aside_info_we = ld_at[L_AS_END] || resend_rest;
    wire [3:0]   aside_info_wa = resend_rest ? aside_slot : ld_joins ? last_slot : aside_tail;
    wire [140:0] aside_info_wd =
        resend_rest ? {resend_offset_after, ld_header[127:106], 2'b00, aside_read_data[39:32], ld_header[95:76],
                       resend_bc_after, ld_header[63:39], resend_la_after, 2'b00, ld_seq, lc_posted_r, ld_status,
                       resend_beats_after} :
        ld_joins ? {7'd0, last_header, last_seq, last_posted, ld_status, aside_beats} :
                   {7'd0, ld_header[127:32], ld_seq, aside_posted, ld_status, aside_beats};

    // byte count and lower address of the next completion in the slot
    always @(posedge core_clk) begin
        resend_bc_after <= ld_header[75:64] - {2'b00, resend_sent, 2'b00} + {10'd0, ld_header[33:32]};
        resend_la_after <= ld_header[38:34] + resend_sent[4:0];
    end

    always @(posedge core_clk) begin
        resend_info <= aside_info[resend_pick];
        resend_stamp <= aside_stamp[resend_pick];
        resend_payload <= payload_dws(resend_dw0[30], resend_dw0[9:0]);
        resend_pick_q <= resend_pick;
        resend_pick_q2 <= resend_pick_q;
    end

`ifndef SYNTHESIS
    always @(posedge core_clk)
        if (ld_at[L_RS_START] && (resend_pick != resend_pick_q || resend_pick != resend_pick_q2))
            $error("%m: set-aside pick moved within two cycles of L_RS_START");
`endif

    // The head's stamp is registered with its slot and valid bit before the
    // compare, and the compare before it meets the slot tests, because the
    // LUT RAM read, the 48-bit compare and the slot multiplexers do not fit
    // in one cycle. The bound on the loader's position keeps the oldest stamp
    // seen until the head reaches the next valid slot, which only delays
    // timers.
    always @(posedge core_clk) begin
        head_stamp_q <= aside_stamp[aside_head];
        head_tag_q <= aside_tag[aside_head];
        head_valid_q <= aside_valid[aside_head];
        head_slot_q <= aside_head;
        if (ld_at[L_AS_END] && !aside_any)
            aside_bound <= ld_stamp;
        else if (head_valid_q)
            aside_bound <= head_stamp_q;
        head_after_b <= b_gone_aside || (b_valid_aside && later(b_stamp_aside, head_stamp_q));
        head_free_q <= head_valid_q && aside_valid[head_slot_q] && aside_valid_q[head_slot_q] &&
                       !(rl_valid_r && rl_header_r[79:72] == head_tag_q);
        head_slot_q2 <= head_slot_q;
        head_passed <= head_after_b && head_free_q;
        head_passed_slot <= head_slot_q2;
        for (aside_bit = 0; aside_bit < ASIDE_SLOTS; aside_bit = aside_bit + 1) begin
            aside_from[aside_bit] <= aside_bit >= aside_head;
            aside_rl_hits[aside_bit] <= rl_valid_r && aside_tag[aside_bit] == rl_header_r[79:72];
        end
        // A later read with the same tag may wait on the rl port, and the
        // read side holds a completion of that tag back until it is loaded.
        aside_due <= aside_valid & ~aside_rl_hits & (aside_ready | aside_passed |
                     ((head_passed && head_passed_slot == aside_head) ? (16'd1 << aside_head) : 16'd0));
        // the pick in two steps, first from the head, else from slot 0
        due_from_head <= aside_due & aside_from;
        due_all <= aside_due;
        due_from_any <= |(aside_due & aside_from);
        resend_pick <= due_from_any ? first_set16(due_from_head) : first_set16(due_all);
        aside_same <= aside_valid == aside_valid_q && aside_ready == aside_ready_q &&
                      aside_due == aside_due_q && aside_head == aside_head_q;
        aside_valid_q <= aside_valid;
        aside_ready_q <= aside_ready;
        aside_due_q <= aside_due;
        aside_head_q <= aside_head;
        if (!aside_still)
            aside_age <= 3'd0;
        else if (aside_age != 3'd7)
            aside_age <= aside_age + 3'd1;
        // a due slot may go back once the flags have stood for eight cycles
        resend_now <= aside_still && aside_age == 3'd7 && resend_found_copy[1] && lc_empty && !cc_hold && !cc_full;
    end

    // A set-aside completion belongs to the last read of its tag captured
    // before it. Once the upstream loader has passed its stamp, every read
    // before it is loaded, so it may go back whatever its tag. The stamps
    // are kept in flops as well for the sixteen compares.
    reg  [47:0] aside_stamp_copy [0:ASIDE_SLOTS-1];
    integer     passed_bit;

    // The compare takes two registers: both magnitude tests and the top bit
    // test, then their choice. A slot counts only once it was valid in the
    // cycle before too, so a test of the stamp that it held before it was
    // written again never reaches its flag.
    reg  [ASIDE_SLOTS-1:0] passed_above;
    reg  [ASIDE_SLOTS-1:0] passed_below;
    reg  [ASIDE_SLOTS-1:0] passed_same_top;
    reg                    passed_valid;
    reg                    passed_gone;

    always @(posedge core_clk) begin
        for (passed_bit = 0; passed_bit < ASIDE_SLOTS; passed_bit = passed_bit + 1) begin
            passed_above[passed_bit] <= b_stamp_aside[46:0] > aside_stamp_copy[passed_bit][46:0];
            passed_below[passed_bit] <= b_stamp_aside[46:0] < aside_stamp_copy[passed_bit][46:0];
            passed_same_top[passed_bit] <= b_stamp_aside[47] == aside_stamp_copy[passed_bit][47];
        end
        passed_valid <= b_valid_aside && !clear_loader;
        passed_gone <= b_gone_aside && !clear_loader;
        for (passed_bit = 0; passed_bit < ASIDE_SLOTS; passed_bit = passed_bit + 1)
            aside_passed[passed_bit] <= !clear_loader && aside_valid[passed_bit] && aside_valid_q[passed_bit] &&
                                        (passed_gone || (passed_valid && (passed_same_top[passed_bit] ?
                                                                          passed_above[passed_bit] :
                                                                          passed_below[passed_bit])));
    end

    // Marks of a read that leaves the rl port: the set-aside slots of its
    // tag from the oldest up to the first one that closes the read, since a
    // later one of the tag belongs to a later read. The search runs over
    // four registers and the marks land six cycles after rl_ready. No gap
    // event is taken until eight cycles after it, and no read either if a
    // slot has been taken since.
    reg                      mark_now;
    reg                      mark_turned_now;
    reg                      mark_order_now;
    reg                      mark_back_now;
    reg  [ASIDE_SLOTS-1:0]   mark_hits;
    reg  [ASIDE_SLOTS-1:0]   mark_closers;
    reg  [3:0]               mark_head;
    reg  [3:0]               mark_head_turned;
    reg  [3:0]               mark_head_order;
    reg  [ASIDE_SLOTS-1:0]   mark_hits_turned;
    reg  [ASIDE_SLOTS-1:0]   mark_closers_turned;
    reg  [ASIDE_SLOTS-1:0]   mark_in_order;
    reg  [ASIDE_SLOTS-1:0]   mark_slots;
    reg  [ASIDE_SLOTS-1:0]   closer_hits;
`ifndef SYNTHESIS
    reg  [7:0]               closer_tag_q;
`endif
    integer                  mark_bit;

    always @(posedge core_clk) begin
        mark_now <= rl_ready_q && !clear_loader;
        mark_head <= aside_head;
        for (mark_bit = 0; mark_bit < ASIDE_SLOTS; mark_bit = mark_bit + 1) begin
            mark_hits[mark_bit] <= aside_valid[mark_bit] && aside_tag[mark_bit] == rl_tag_q;
            mark_closers[mark_bit] <= aside_valid[mark_bit] && aside_closes[mark_bit] &&
                                      aside_tag[mark_bit] == rl_tag_q;
        end

        // in order from the oldest slot
        mark_turned_now <= mark_now && !clear_loader;
        mark_head_turned <= mark_head;
        for (mark_bit = 0; mark_bit < ASIDE_SLOTS; mark_bit = mark_bit + 1) begin
            mark_hits_turned[mark_bit] <= mark_hits[mark_bit[3:0] + mark_head];
            mark_closers_turned[mark_bit] <= mark_closers[mark_bit[3:0] + mark_head];
        end

        // no closing slot before
        mark_order_now <= mark_turned_now && !clear_loader;
        mark_head_order <= mark_head_turned;
        for (mark_bit = 0; mark_bit < ASIDE_SLOTS; mark_bit = mark_bit + 1)
            mark_in_order[mark_bit] <= mark_hits_turned[mark_bit] &&
                                       !(|(mark_closers_turned & ((16'd1 << mark_bit) - 16'd1)));

        // back to slot order
        mark_back_now <= mark_order_now && !clear_loader;
        for (mark_bit = 0; mark_bit < ASIDE_SLOTS; mark_bit = mark_bit + 1)
            mark_slots[mark_bit] <= mark_in_order[mark_bit[3:0] - mark_head_order];

        // an older slot of the tag already closes the read of a new one
        // rl_header_r holds still while a completion is set aside
        // The slot tests are registered every cycle. ld_header is loaded in
        // L_AS_TAKE, at least two cycles before L_AS_LOOK.
        for (mark_bit = 0; mark_bit < ASIDE_SLOTS; mark_bit = mark_bit + 1)
            closer_hits[mark_bit] <= aside_valid[mark_bit] && aside_closes[mark_bit] &&
                                     aside_tag[mark_bit] == ld_header[47:40];
        if (ld_at[L_AS_LOOK]) begin
            aside_tag_on_rl <= rl_header_r[79:72] == ld_header[47:40];
            aside_closed_before <= |closer_hits;
        end
`ifndef SYNTHESIS
        closer_tag_q <= ld_header[47:40];
        if (ld_at[L_AS_LOOK] && closer_tag_q != ld_header[47:40])
            $error("%m: completion tag moved in the cycle before L_AS_LOOK");
`endif
    end

    // merge order: A goes first on equal stamps
    wire a_first = a_rec_valid && (b_gone || (b_rec_valid && a_not_after_b));
    wire b_first = b_rec_valid && !a_first && (a_gone || a_rec_valid);
    wire a_outside = a_before_span || (b_gone && a_after_b_last);
    wire b_outside = b_before_span || (a_gone && b_after_a_last);

    // A gap event is taken only with the rl port empty and no set-aside
    // completion due, once the set-aside flags have stood long enough for
    // the pick to be seen. The gap flush would drop both.
    wire a_gap_event = a_rec_valid && a_rec_beat == 2'd3 && a_is_gap;
    wire b_gap_event = b_rec_valid && b_rec_beat == 2'd3 && b_is_gap;
    wire gap_event_waits = rl_valid_r || rl_quiet < 4'd8 || resend_found || aside_age != 3'd7;

    // No completion reaches the reads in the read list once a gap event is
    // next, so they are closed and free their slots for the read on the rl
    // port. Not while a set-aside completion may still go back to one of
    // them, or within 16 cycles of a read leaving the port.
    reg         reads_close;

    // A completion of the read on the rl port is set aside first only once
    // that read has waited this long. Room usually comes sooner, and a
    // completion that goes through the buffer costs the loader its length
    // twice.
    always @(posedge core_clk) begin
        if (clear_loader || !rl_valid_r) begin
            rl_wait_count <= 13'd0;
            rl_wait_long <= 1'b0;
        end else if (!rl_wait_long) begin
            rl_wait_count <= rl_wait_count + 13'd1;
            rl_wait_long <= &rl_wait_count;
        end
    end

    always @(posedge core_clk) begin
        if (clear_loader)
            rl_quiet <= 4'd15;
        else if (rl_ready)
            rl_quiet <= 4'd0;
        else if (rl_quiet != 4'd15)
            rl_quiet <= rl_quiet + 4'd1;
        reads_close <= !clear_loader && ld_at[L_BOUND] && span_found_r && !resync && rl_valid_r &&
                       rl_quiet == 4'd15 && !(|(aside_valid & (aside_ready | aside_passed))) && !resend_found &&
                       lc_empty && !cc_hold &&
                       (a_gap_event || (b_first && b_gap_event));
    end

    // The loader waits on a full target, not on a stream. A short wait is
    // normal, so it counts as stopped only after 32 cycles.
    wire        ld_waits_room = (ld_at[L_BOUND] && span_found_r && !resync && !stop_link &&
                                 ((a_first && a_rec_beat == 2'd0 && !a_outside && !a_large && !a_room) ||
                                  (b_first && b_rec_beat == 2'd0 && !b_outside && !b_large && !b_room))) ||
                                (ld_at[L_BOUND] && span_found_r && !resync && !stop_link && rl_valid_r &&
                                 ((a_first && a_gap_event) || (b_first && b_gap_event))) ||
                                (ld_at[L_A_BODY] && ld_completion && a_rec_valid && a_rec_beat == 2'd1 && !lc_free) ||
                                (ld_at[L_A_END] && ld_completion && !lc_free);
    reg         ld_waiting;
    reg  [5:0]  ld_wait_count;
    reg         ld_blocked;
    wire        ld_moved = a_pop || b_pop || ld_state != ld_state_last;

    // A valid that drops while the loader waits does not end the wait. Only
    // a beat taken or a new loader state does.
    // ld_waiting registers whether the last cycle was a waiting one, and the
    // count runs a cycle behind it, so the room tests reach only a flop.
    // ld_waited is the 32nd waiting cycle in a row, as a count in front of
    // the flag would give it.
    wire        ld_waited = ld_waiting && (ld_wait_count[5] || ld_wait_count[4:0] == 5'd31);

    always @(posedge core_clk) begin
        ld_state_last <= ld_state;
        if (clear_loader || ld_moved)
            ld_blocked <= 1'b0;
        else if (ld_waits_room)
            ld_blocked <= 1'b1;
        ld_waiting <= !clear_loader && !ld_moved && (ld_blocked || ld_waits_room);
        if (!ld_waiting)
            ld_wait_count <= 6'd0;
        else if (!ld_wait_count[5])
            ld_wait_count <= ld_wait_count + 6'd1;
    end

    // Nothing of the segment is left once the loader has drained it. The
    // check is registered, and it only turns true while the loader drains.
    reg         drain_done;

    always @(posedge core_clk)
        drain_done <= queue_empty && pending_tail == sb_head && !cc_hold && lc_empty &&
                      !rl_valid_r && !ld_log_valid;

    // pending posted entries, head included
    reg [7:0]   posted_waiting;

    always @(posedge core_clk) begin
        if (clear_loader || seg_flush)
            posted_waiting <= 8'd0;
        else
            posted_waiting <= posted_waiting + {7'd0, alloc_fire && alloc_kind == K_POSTED} -
                              {7'd0, tb_set_valid && tb_set_posted};
    end

    // A posted arrival stays in the link queue, with its credit, until the
    // look-ahead window behind the head is loaded. Judged any earlier, it
    // would miss entries that the loader has not reached yet. The timers stop
    // meanwhile, or the head would time out while its arrival waits.
    // The window is registered and never opens early. One entry of margin
    // covers the match that can retire an entry in the same cycle, the wait
    // count is taken as it will be after this cycle, and a flush closes it.
    // A loader that waits for room opens the window only with the head
    // loaded. An arrival that comes before any pending posted entry is
    // loaded is never judged early, so a faithful arrival always finds its
    // own entry. A head retired in this cycle does not count.
    reg         posted_window;
    reg         timers_free;
    wire        head_loaded = posted_waiting >= 8'd2 ||
                              (posted_waiting == 8'd1 && !(tb_set_valid && tb_set_posted));

    always @(posedge core_clk) begin
        posted_window <= !clear_loader && !seg_flush &&
                         (posted_waiting >= 8'd18 || b_gone || (ld_waited && !ld_moved && head_loaded) ||
                          ld_at[L_STOP] || ld_at[L_DRAIN] || ld_at[L_GAP_LOG] ||
                          ld_at[L_FLUSH]);
        timers_free <= !clear_loader && ((ld_waited && !ld_moved) || posted_waiting == 8'd0);
    end

    // Timers freeze for a waiting arrival only while a posted entry is
    // pending and the loader still loads. With no posted entry loaded the
    // arrival cannot be any entry's match, and room that a deviation holds
    // is freed only by a timeout.
    wire        window_hold = rxp_valid && !posted_window && !timers_free;

    wire        ld_in_a = ld_at[L_TAKE_A] || ld_at[L_A_HEADER] ||
                          ld_at[L_A_BODY] || ld_at[L_A_END] || ld_at[L_COMMIT];

    assign      a_rec_ready = ld_at[L_TAKE_A] || ld_at[L_EVENT_A] || ld_at[L_SKIP_A] ||
                     ld_at[L_AS_TAKE] || ld_at[L_AS_BODY] ||
                     (ld_at[L_A_BODY] && a_rec_valid && (!ld_completion || a_rec_beat != 2'd1 || lc_free));
    assign      b_rec_ready = ld_at[L_TAKE_B] || ld_at[L_EVENT_B] || ld_at[L_SKIP_B] ||
                     ld_at[L_B_BODY];

    // The slot data register loads in every header step and body beat,
    // whatever the kind, and without the loader's clear, because only
    // nram_write decides what is written.
    wire [31:0] ld_header_word = ld_word[1:0] == 2'd0 ? ld_header[127:96] :
                                 ld_word[1:0] == 2'd1 ? ld_header[95:64] :
                                 ld_word[1:0] == 2'd2 ? ld_header[63:32] : ld_header[31:0];

    always @(posedge core_clk) begin
        if (ld_at[L_A_HEADER])
            nram_write_data <= ld_header_word;
        else if (ld_at[L_A_BODY] && a_rec_beat == 2'd1)
            nram_write_data <= a_rec_data;
    end

    always @(posedge core_clk) begin
        pfifo_write <= 1'b0;
        cc_fifo_write <= 1'b0;
        cc_write_seen <= cc_write;
        nram_write <= 1'b0;
        header_write <= 1'b0;
        buffer_wr <= 1'b0;
        info_write <= 1'b0;
        queue_alloc <= 1'b0;
        if (alloc_fire)
            alloc_valid <= 1'b0;
        ld_unpaired <= 1'b0;
        ld_new_entry <= 1'b0;
        bound_wait <= 1'b0;
        read_by_tag_we <= 1'b0;
        posted_list_we <= !clear_loader && ld_at[L_ALLOC] && ld_kind == K_POSTED;
        posted_list_wa <= posted_list_write[6:0];
        posted_list_wd <= ld_entry;
        if (sweeping)
            read_by_tag_we <= 1'b1;
        if (rl_ready)
            rl_valid_r <= 1'b0;
        // The read side's ready is registered first, because it comes from
        // far away. A slot written in the cycle of the ready is marked too.
        rl_ready_q <= rl_ready;
        rl_tag_q <= rl_header_r[79:72];
        if (mark_back_now)
            aside_ready <= aside_ready | mark_slots;
        if (clear_loader || (ld_at[L_FLUSH] && flush_ack))
            aside_head <= 4'd0;
        else if (!aside_valid[aside_head] && aside_any)
            aside_head <= aside_head + 4'd1;
        if (take_ld)
            ld_log_valid <= 1'b0;

        // An entry counts only once its state is written, so no pointer can
        // pass it while it still reads as free.
        if (alloc_fire)
            sb_head <= sb_head + 7'd1;
        if (alloc_fire && alloc_kind == K_POSTED)
            posted_list_write <= posted_list_write + 8'd1;
        list_write_step <= alloc_fire && alloc_kind == K_POSTED;

        // the order lists advance once their entry is written
        if (queue_alloc)
            queue_write <= queue_write + 7'd1;
        if (queue_alloc && queue_alloc_meta[52])
            posted_order_write <= posted_order_write + 7'd1;
        if (queue_alloc && !queue_alloc_meta[52])
            nonposted_order_write <= nonposted_order_write + 7'd1;

        if (clear_loader) begin
            ld_go(L_BOUND);
            alloc_valid <= 1'b0;
            a_ended <= 1'b0;
            b_ended <= 1'b0;
            a_last <= 48'd0;
            b_last <= 48'd0;
            span_found_r <= 1'b0;
            stop_bad <= 1'b0;
            resync <= 1'b0;
            resync_ring <= 1'b0;
            gap_ring <= 1'b0;
            gap_code <= 3'd0;
            posted_loaded <= 16'd0;
            queue_write <= 7'd0;
            posted_order_write <= 7'd0;
            nonposted_order_write <= 7'd0;
            pfifo_head <= 11'd0;
            sb_head <= 7'd0;
            buffer_write <= 13'd0;
            posted_list_write <= 8'd0;
            list_write_step <= 1'b1;
            cc_write <= 8'd0;
            cc_write_seen <= 8'd0;
            pair_request <= 1'b0;
            commit_request <= 1'b0;
            flush_request <= 1'b0;
            cc_hold <= 1'b0;
            rl_valid_r <= 1'b0;
            ld_log_valid <= 1'b0;
            ld_after_log <= L_BOUND;
            aside_valid <= {ASIDE_SLOTS{1'b0}};
            aside_ready <= {ASIDE_SLOTS{1'b0}};
            aside_tail <= 4'd0;
        end else begin
            (* parallel_case *)
            case (1'b1)
            ld_at[L_BOUND]: begin
                if (stop_link) begin
                    ld_go(L_STOP);
                end else if (sweeping || seg_flush || !bound_ready) begin
                    bound_wait <= 1'b1;
                end else if (!span_found_r) begin
                    bound_wait <= 1'b1;
                    // the span starts at the later of the two first stamps
                    if (a_rec_valid && a_rec_beat != 2'd0)
                        ld_go(L_EVENT_A);
                    else if (b_rec_valid && b_rec_beat != 2'd0)
                        ld_go(L_EVENT_B);
                    else if (a_rec_valid && b_rec_valid) begin
                        span_found_r <= 1'b1;
                        bound_wait <= 1'b0;
                    end
                end else if (resync) begin
                    bound_wait <= 1'b1;
                    // After a gap, the events of its ring move the gap end on,
                    // and the other ring skips every record before the gap end.
                    if (!resync_ring && a_rec_valid && a_rec_beat != 2'd0)
                        ld_go(L_EVENT_A);
                    else if (resync_ring && b_rec_valid && b_rec_beat != 2'd0)
                        ld_go(L_EVENT_B);
                    else if (!resync_ring && !a_rec_valid && !a_gone)
                        resync <= 1'b1;
                    else if (resync_ring && !b_rec_valid && !b_gone)
                        resync <= 1'b1;
                    else if (!resync_ring && b_rec_valid && b_rec_beat != 2'd0)
                        ld_go(L_EVENT_B);
                    else if (resync_ring && a_rec_valid && a_rec_beat != 2'd0)
                        ld_go(L_EVENT_A);
                    else if (!resync_ring && b_rec_valid && b_before_resync)
                        ld_go(L_SKIP_B);
                    else if (resync_ring && a_rec_valid && a_before_resync)
                        ld_go(L_SKIP_A);
                    else if (resync_ring ? (a_rec_valid || a_gone) : (b_rec_valid || b_gone)) begin
                        resync <= 1'b0;
                        bound_wait <= 1'b0;
                    end
                end else if (resend_now) begin
                    bound_wait <= 1'b1;
                    ld_go(L_RS_START);
                end else if (a_first) begin
                    bound_wait <= 1'b1;
                    if (a_rec_beat != 2'd0) begin
                        if (!(a_gap_event && gap_event_waits))
                            ld_go(L_EVENT_A);
                    end
                    else if (a_outside)
                        ld_go(L_SKIP_A);
                    else if (!a_large && a_is_cpl &&
                             (a_rl || a_tag_aside || resend_found || (aside_any_q && !a_looked))) begin
                        // Set-aside completions that may go back go first, and
                        // while anything is set aside a completion waits for
                        // its lookup.
                        if (a_aside_room && !resend_found && (a_rl || a_tag_aside) && (a_looked || !aside_any_q) &&
                            (rl_wait_long || aside_any_q))
                            ld_go(L_AS_TAKE);
                    end else if (a_large || a_room)
                        ld_go(L_TAKE_A);
                end else if (b_first) begin
                    bound_wait <= 1'b1;
                    if (b_rec_beat != 2'd0) begin
                        if (!(b_gap_event && gap_event_waits))
                            ld_go(L_EVENT_B);
                    end
                    else if (b_outside)
                        ld_go(L_SKIP_B);
                    else if (b_large || b_room)
                        ld_go(L_TAKE_B);
                    else if (a_looked && !a_outside && !a_large &&
                             (a_tag_aside || resend_found || ((a_rl || !a_open) && b_full))) begin
                        // A completion of a read that is not in the read list
                        // is set aside while the upstream record waits for
                        // room. A read on the rl port loads within a few
                        // cycles unless it waits for its entry, so otherwise
                        // its completion waits for it.
                        if (a_aside_room && !resend_found)
                            ld_go(L_AS_TAKE);
                    end else if (a_open && !a_outside && !a_large && a_room)
                        // A captured completion of an open loaded read goes
                        // ahead of an upstream record that waits for room.
                        ld_go(L_TAKE_A);
                end else begin
                    bound_wait <= 1'b1;
                end
            end

            ld_at[L_EVENT_A]: begin
                // stray payload or end beats between records are dropped
                ld_go(L_BOUND);
                if (a_rec_valid && a_rec_beat == 2'd3) begin
                    a_last <= a_rec_stamp;
                    if (a_rec_event == 3'd5)
                        a_ended <= 1'b1;
                    else if (a_is_gap && span_found_r && !resync) begin
                        gap_ring <= 1'b0;
                        gap_code <= a_rec_event;
                        ld_go(L_DRAIN);
                    end
                end
            end

            ld_at[L_EVENT_B]: begin
                ld_go(L_BOUND);
                if (b_rec_valid && b_rec_beat == 2'd3) begin
                    b_last <= b_rec_stamp;
                    if (b_rec_event == 3'd5)
                        b_ended <= 1'b1;
                    else if (b_is_gap && span_found_r && !resync) begin
                        gap_ring <= 1'b1;
                        gap_code <= b_rec_event;
                        ld_go(L_DRAIN);
                    end
                end
            end

            ld_at[L_SKIP_A]: begin
                if (a_rec_valid && (a_rec_beat == 2'd2 || a_rec_beat == 2'd3))
                    ld_go(L_BOUND);
                if (a_rec_valid && a_rec_beat == 2'd0)
                    a_last <= a_rec_stamp;
            end

            ld_at[L_SKIP_B]: begin
                if (b_rec_valid && (b_rec_beat == 2'd2 || b_rec_beat == 2'd3))
                    ld_go(L_BOUND);
                if (b_rec_valid && b_rec_beat == 2'd0)
                    b_last <= b_rec_stamp;
            end

            // downstream record
            // A header beat is taken only with valid high. When valid has
            // dropped since L_BOUND, the merge is decided again.
            ld_at[L_TAKE_A]: if (!a_rec_valid) begin
                ld_go(L_BOUND);
            end else begin
                a_last <= a_rec_stamp;
                if (a_large) begin
                    // payloads over 512 bytes stop replay
                    stop_bad <= 1'b1;
                    ld_after_log <= L_STOP;
                    ld_go(L_LOG);
                end else if (a_is_cpl) begin
                    cc_hold <= 1'b1;
                    ld_go(L_A_BODY);
                end else begin
                    ld_go(L_A_HEADER);
                end
            end

            ld_at[L_A_HEADER]: begin
                pfifo_write <= ld_kind == K_POSTED;
                nram_write <= ld_kind != K_POSTED;
                if (ld_word == 3'd3)
                    ld_go(L_A_BODY);
            end

            ld_at[L_A_BODY]: begin
                if (a_rec_valid && a_rec_beat == 2'd1) begin
                    if (ld_kind == K_CPL) begin
                        // the payload leaves on the lc port, from the data block
                    end else if (ld_kind == K_POSTED) begin
                        if (ld_below) begin
                            pfifo_write <= 1'b1;
                        end
                    end else if (ld_count < 8'd4) begin
                        nram_write <= 1'b1;
                    end
                end else if (a_rec_valid) begin
                    ld_go(L_A_END);
                end
            end

            ld_at[L_A_END]: begin
                if (ld_kind == K_CPL) begin
                    if (lc_free) begin
                        cc_hold <= 1'b0;
                        if (read_by_tag_q[8] && !read_by_tag_q[9]) begin
                            cc_fifo_write <= 1'b1;
                            cc_fifo_address <= cc_write[6:0];
                            cc_fifo_data <= {read_by_tag_q[7:0], ld_stamp};
                            cc_write <= cc_write + 8'd1;
                        end
                        read_by_tag_we <= read_by_tag_q[8];
                        // a set-aside completion was logged when it was set aside
                        if (ld_resend && resend_last)
                            aside_valid[aside_slot] <= 1'b0;
                        ld_go(ld_status != 2'd0 && !ld_resend ? L_LOG : L_BOUND);
                        ld_after_log <= L_BOUND;
                    end
                end else if (ld_status != 2'd0) begin
                    ld_go(L_LOG);
                    ld_after_log <= L_BOUND;
                end else begin
                    queue_alloc <= 1'b1;
                    if (ld_kind == K_POSTED) begin
                        pfifo_head <= pfifo_head + 11'd4 + {3'd0, ld_count};
                        posted_loaded <= posted_loaded + 16'd1;
                        ld_go(L_BOUND);
                    end else begin
                        commit_request <= 1'b1;
                        ld_go(L_COMMIT);
                    end
                end
            end

            ld_at[L_COMMIT]: begin
                if (commit_ack) begin
                    commit_request <= 1'b0;
                    ld_go(L_BOUND);
                end
            end

            // set a completion aside
            ld_at[L_AS_TAKE]: if (!a_rec_valid) begin
                ld_go(L_BOUND);
            end else begin
                a_last <= a_rec_stamp;
                ld_go(L_AS_BODY);
            end

            ld_at[L_AS_BODY]: begin
                if (a_rec_valid && a_rec_beat != 2'd1)
                    ld_go(L_AS_LOOK);
            end

            // the read-by-tag word of the completion is registered here
            ld_at[L_AS_LOOK]: begin
                ld_go(L_AS_END);
            end

            // The slot is ready at once when its read is open and off the rl
            // port, which it is when that read finished loading while the
            // completion was stored, or behind a set-aside completion of its
            // tag.
            // A joining completion leaves the last slot's flags as they
            // are: it belongs to the same read.
            ld_at[L_AS_END]: begin
                if (!ld_joins) begin
                    aside_valid[aside_tail] <= 1'b1;
                    aside_ready[aside_tail] <= read_by_tag_q[8] && !aside_closed_before &&
                                               !(rl_valid_r && aside_tag_on_rl);
                    aside_tail <= aside_tail + 4'd1;
                end
                aside_closes[ld_joins ? last_slot : aside_tail] <= ld_closes;
                ld_after_log <= L_BOUND;
                ld_go(ld_status != 2'd0 ? L_LOG : L_BOUND);
            end

            // offer a set-aside completion on lc
            ld_at[L_RS_START]: begin
                cc_hold <= 1'b1;
                ld_go(L_RS_WAIT);
            end

            ld_at[L_RS_WAIT]: begin
                ld_go(L_RS_BODY);
            end

            ld_at[L_RS_BODY]: begin
                if (!aside_more)
                    ld_go(L_A_END);
            end

            // upstream record
            ld_at[L_TAKE_B]: if (!b_rec_valid) begin
                ld_go(L_BOUND);
            end else begin
                b_last <= b_rec_stamp;
                if (b_large) begin
                    stop_bad <= 1'b1;
                    ld_after_log <= L_STOP;
                    ld_go(L_LOG);
                end else begin
                    ld_go(L_B_HEADER);
                end
            end

            ld_at[L_B_HEADER]: begin
                header_write <= 1'b1;
                if (ld_word == 3'd5)
                    ld_go(L_B_BODY);
            end

            ld_at[L_B_BODY]: begin
                if (b_rec_valid && b_rec_beat == 2'd1) begin
                    if (ld_below) begin
                        buffer_wr <= 1'b1;
                    end
                end else if (b_rec_valid) begin
                    ld_go(L_B_END);
                end
            end

            ld_at[L_B_END]: begin
                if (ld_kind == K_CPL) begin
                    pair_request <= 1'b1;
                    ld_go(L_PAIR);
                end else begin
                    ld_go(L_ALLOC);
                end
            end

            ld_at[L_PAIR]: begin
                if (pair_ack) begin
                    pair_request <= 1'b0;
                    if (pair_ok) begin
                        ld_go(L_ALLOC);
                    end else begin
                        ld_unpaired <= 1'b1;
                        ld_after_log <= L_BOUND;
                        ld_go(ld_status != 2'd0 ? L_LOG : L_BOUND);
                    end
                end
            end

            ld_at[L_ALLOC]: begin
                alloc_valid <= 1'b1;
                info_write <= 1'b1;
                buffer_write <= ld_buffer_address;
                ld_new_entry <= 1'b1;
                if (ld_kind == K_READ) begin
                    read_by_tag_we <= 1'b1;
                    rl_valid_r <= 1'b1;
                end
                ld_after_log <= L_BOUND;
                ld_go(ld_status != 2'd0 ? L_LOG : L_BOUND);
            end

            ld_at[L_LOG]: begin
                if (!ld_log_valid) begin
                    ld_log_valid <= 1'b1;
                    ld_go(ld_after_log);
                end
            end

            // gap: drain the segment, log it, flush and skip to the gap end
            ld_at[L_DRAIN]: begin
                if (drain_done) begin
                    ld_go(L_GAP_LOG);
                end
            end

            ld_at[L_GAP_LOG]: begin
                ld_log_valid <= 1'b1;
                flush_request <= 1'b1;
                ld_go(L_FLUSH);
            end

            ld_at[L_FLUSH]: begin
                if (flush_ack) begin
                    flush_request <= 1'b0;
                    sb_head <= 7'd0;
                    buffer_write <= 13'd0;
                    posted_list_write <= 8'd0;
                    list_write_step <= 1'b1;
                    cc_write <= 8'd0;
                    cc_write_seen <= 8'd0;
                    aside_valid <= {ASIDE_SLOTS{1'b0}};
                    aside_tail <= 4'd0;
                    resync <= 1'b1;
                    resync_ring <= gap_ring;
                    ld_go(L_BOUND);
                end
            end

            default: begin
                ld_go(L_STOP);
            end
            endcase
        end
    end

    // The valid of the captured completion port is kept in three flops: one
    // for the read side, one for the loader's tests and one for the port's
    // own output registers, which are placed far apart.
    wire         lc_load = lc_free && ld_completion &&
                           ((ld_at[L_A_BODY] && a_rec_valid && a_rec_beat == 2'd1) || ld_at[L_A_END] ||
                            (ld_at[L_RS_BODY] && aside_more && !aside_read_settle));
    // The output register takes the spare first, and a new beat goes to the
    // spare only while the output is held.
    wire         lc_valid_here;
    wire         lc_move = !lc_valid_here || lc_ready;
    reg          lc_spare_valid;
    reg          lc_spare_first;
    reg          lc_spare_last;
    reg  [31:0]  lc_spare_data;
    wire         lc_valid_next = !clear_loader && (lc_move ? (lc_spare_valid || lc_load) : lc_valid_here);
    wire         lc_spare_next = !clear_loader && (lc_move ? 1'b0 : (lc_spare_valid || lc_load));
    wire [2:0]   lc_valid_copy;
    wire [1:0]   lc_spare_copy;

    flop_copies #(.COPIES(3)) lc_stage (.clk(core_clk), .d(lc_valid_next), .q(lc_valid_copy));
    flop_copies #(.COPIES(2)) lc_spare_stage (.clk(core_clk), .d(lc_spare_next), .q(lc_spare_copy));

    always @(posedge core_clk) begin
        lc_spare_valid <= lc_spare_next;
        if (lc_move) begin
            lc_first_r <= lc_spare_valid ? lc_spare_first : cc_hold_first;
            lc_last_r <= lc_spare_valid ? lc_spare_last : ld_at[L_A_END];
            lc_data_r <= lc_spare_valid ? lc_spare_data : cc_hold_data;
        end
        if (!lc_spare_valid) begin
            lc_spare_first <= cc_hold_first;
            lc_spare_last <= ld_at[L_A_END];
            lc_spare_data <= cc_hold_data;
        end
    end

    assign lc_valid_r = lc_valid_copy[0];
    assign lc_valid_here = lc_valid_copy[2];
    assign lc_free = !lc_spare_copy[0];
    assign lc_empty = !lc_valid_copy[1] && !lc_spare_copy[1];

    // a completion closes its read once it reaches the byte count

    always @(posedge core_clk)
        ld_closes <= !ld_header[126] || ld_header[79:77] != 3'd0 ||
                     ld_remaining[12:2] <= {3'd0, ld_length};

    // Loader data and port data registers
    // Every record writes these before they are read, and a port's data
    // only counts with its valid, so they follow the loader state without
    // the clear. The loader's state, pointers, flags and strobes keep it in
    // the block above.
    always @(posedge core_clk) begin
        if (sweeping) begin
            read_by_tag_wa <= sweep_index;
            read_by_tag_wd <= 10'd0;
        end

        (* parallel_case *)
        case (1'b1)
        ld_at[L_EVENT_A]: begin
            if (a_rec_valid && a_rec_beat == 2'd3 && resync && !resync_ring)
                resync_end <= a_rec_stamp;
        end

        ld_at[L_EVENT_B]: begin
            if (b_rec_valid && b_rec_beat == 2'd3 && resync && resync_ring)
                resync_end <= b_rec_stamp;
        end

        ld_at[L_FLUSH]: begin
            if (flush_ack)
                resync_end <= gap_ring ? b_last : a_last;
        end

        ld_at[L_TAKE_A]: begin
            if (a_rec_valid) begin
                ld_word <= 3'd0;
                if (a_large)
                    ld_status <= 2'd3;
                else if (a_kind == K_CPL)
                    cc_hold_first <= 1'b1;
            end
        end

        ld_at[L_A_HEADER]: begin
            ld_word <= ld_word + 3'd1;
        end

        ld_at[L_AS_BODY]: begin
            if (a_rec_valid && a_rec_beat != 2'd1)
                ld_status <= a_rec_beat == 2'd2 ? a_rec_status : 2'd2;
        end

        ld_at[L_RS_START]: begin
            cc_hold_first <= 1'b1;
            ld_status <= resend_info[9:8];
        end

        ld_at[L_RS_BODY]: begin
            if (aside_take) begin
                cc_hold_first <= 1'b0;
                cc_hold_data <= aside_read_data[31:0];
            end
        end

        ld_at[L_A_BODY]: begin
            if (a_rec_valid && a_rec_beat == 2'd1) begin
                if (ld_kind == K_CPL && lc_free) begin
                    cc_hold_first <= 1'b0;
                    cc_hold_data <= a_rec_data;
                end
            end else if (a_rec_valid) begin
                ld_status <= a_rec_beat == 2'd2 ? a_rec_status : 2'd2;
            end
        end

        ld_at[L_A_END]: begin
            if (ld_kind == K_CPL) begin
                // the read keeps its place and closes with its last completion
                read_by_tag_wa <= ld_header[47:40];
                read_by_tag_wd <= {1'b1, !ld_closes, read_by_tag_q[7:0]};
                if (lc_free)
                    lc_status_r <= ld_status;
            end else if (ld_status == 2'd0) begin
                queue_alloc_index <= queue_write[5:0];
                queue_alloc_stamp <= ld_stamp;
                queue_alloc_meta <= {ld_header[125], ld_kind == K_POSTED, ld_header[79:72],
                                     ld_count, ld_length, posted_loaded, ld_seq};
            end
        end

        ld_at[L_TAKE_B]: begin
            if (b_rec_valid) begin
                ld_word <= 3'd0;
                ld_entry <= sb_head;
                ld_buffer_address <= buffer_write;
                if (b_large)
                    ld_status <= 2'd3;
            end
        end

        ld_at[L_B_HEADER]: begin
            ld_word <= ld_word + 3'd1;
            header_write_address <= {ld_entry, ld_word};
            case (ld_word)
            3'd0: header_write_data <= ld_header[127:96];
            3'd1: header_write_data <= ld_header[95:64];
            3'd2: header_write_data <= ld_header[63:32];
            3'd3: header_write_data <= ld_header[31:0];
            3'd4: header_write_data <= ld_stamp[31:0];
            default: header_write_data <= {ld_seq, 4'd0, ld_stamp[47:32]};
            endcase
        end

        ld_at[L_B_BODY]: begin
            if (b_rec_valid && b_rec_beat == 2'd1) begin
                if (ld_below) begin
                    buffer_wr_address <= ld_buffer_address;
                    buffer_wr_data <= b_rec_data;
                    ld_buffer_address <= ld_buffer_address == BUFFER_DWS - 13'd1 ? 13'd0 :
                                         ld_buffer_address + 13'd1;
                end
            end else if (b_rec_valid) begin
                ld_status <= b_rec_beat == 2'd2 ? b_rec_status : 2'd2;
            end
        end

        ld_at[L_ALLOC]: begin
            alloc_entry <= ld_entry;
            alloc_kind <= ld_kind;
            alloc_dws <= ld_count;
            alloc_parity <= ~ld_parity;
            info_entry <= ld_entry;
            // DWs from the completion's first DW to the end of its request
            info_data <= {ld_status, ld_header_only && ld_length != 8'd0,
                          ld_remaining[12:2], buffer_write, ld_count};
            info_stamp <= ld_stamp;
            info_seq <= ld_seq;
            if (ld_kind == K_READ) begin
                read_by_tag_wa <= ld_header[79:72];
                read_by_tag_wd <= {2'b01, ~ld_parity, ld_entry};
                rl_entry_r <= ld_entry;
                rl_header_r <= ld_header;
                rl_stamp_r <= ld_stamp;
                rl_seq_r <= ld_seq;
                rl_status_r <= ld_status;
            end
        end

        default: begin
        end
        endcase
    end

    // A gap flush is the cycle after L_FLUSH saw flush_ack.
    wire        seg_flush_next = !clear_loader && ld_at[L_FLUSH] && flush_ack;

    flop_copies #(.COPIES(FLUSH_COPIES)) flush_stage (.clk(core_clk), .d(seg_flush_next),
                                                    .q(seg_flush_copy));

    // The posted list is written a cycle after L_ALLOC. The entry is read
    // only once the write pointer has passed it and stood for two edges, and
    // the pointer moves at alloc_fire, a cycle after L_ALLOC at the earliest.
    always @(posedge core_clk)
        if (posted_list_we)
            posted_list[posted_list_wa] <= posted_list_wd;

    // Wide loader registers load under one flop of the state each, outside
    // the loader's own decisions.
    wire        ld_take_a = ld_at[L_TAKE_A] && a_rec_valid;
    wire        ld_take_b = ld_at[L_TAKE_B] && b_rec_valid;
    wire        ld_take_aside = ld_at[L_AS_TAKE] && a_rec_valid;
    wire        ld_take_first = ld_take_a || ld_take_aside;

    always @(posedge core_clk) begin
        if (ld_take_first || ld_take_b) begin
            ld_header <= ld_take_first ? a_rec_header : b_rec_header;
            ld_stamp <= ld_take_first ? a_rec_stamp : b_rec_stamp;
            ld_seq <= ld_take_first ? a_rec_seq : b_rec_seq;
            ld_kind <= ld_take_first ? a_kind : b_kind;
            ld_completion <= (ld_take_first ? a_kind : b_kind) == K_CPL;
            ld_header_only <= ld_take_first ? a_rec_header_only : b_rec_header_only;
            ld_length <= ld_take_first ? a_payload[7:0] : b_payload[7:0];
            ld_direction <= !ld_take_first;
        end else if (ld_at[L_RS_START]) begin
            ld_header <= {resend_info[133:38], 32'd0};
            ld_stamp <= resend_stamp;
            ld_seq <= resend_info[37:26];
            ld_kind <= K_CPL;
            ld_completion <= 1'b1;
            ld_header_only <= 1'b0;
            ld_length <= resend_payload[7:0];
            ld_direction <= 1'b0;
        end
        if (ld_at[L_RS_START]) begin
            lc_header_r <= resend_info[133:38];
            lc_stamp_r <= resend_stamp;
            lc_seq_r <= resend_info[37:26];
            lc_posted_r <= resend_info[25:10];
        end

        // aside slots
        if (ld_take_a)
            ld_resend <= 1'b0;
        if (ld_take_aside) begin
            ld_joins <= a_joins;
            aside_beats <= a_joins ? last_beats : 8'd0;
            aside_posted <= posted_loaded;
        end
        aside_write <= ld_at[L_AS_BODY] && a_rec_valid && a_rec_beat == 2'd1 && !aside_beats[7];
        aside_write_address <= {ld_joins ? last_slot : aside_tail, aside_beats[6:0]};
        aside_write_data <= {ld_length, a_rec_data};
        if (ld_at[L_AS_BODY] && a_rec_valid && a_rec_beat == 2'd1 && !aside_beats[7])
            aside_beats <= aside_beats + 8'd1;
        // A joined slot keeps the first completion's header, stamp, sequence
        // number and posted count, with the length of the whole run.
        if (ld_at[L_AS_END] && !ld_joins) begin
            aside_stamp[aside_tail] <= ld_stamp;
            aside_stamp_copy[aside_tail] <= ld_stamp;
            aside_tag[aside_tail] <= ld_header[47:40];
            last_slot <= aside_tail;
            last_tag <= ld_header[47:40];
            last_header <= ld_header[127:32];
            last_seq <= ld_seq;
            last_posted <= aside_posted;
        end
        if (aside_info_we)
            aside_info[aside_info_wa] <= aside_info_wd;
        if (ld_at[L_AS_END])
            last_beats <= aside_beats;
        // A run takes no more once a completion of it closes its read, is
        // broken or fills the slot.
        if (clear_loader || ld_at[L_FLUSH])
            last_ok <= 1'b0;
        else if (ld_at[L_AS_END])
            last_ok <= ld_status == 2'd0 && !ld_closes && ld_header[126] && ld_header[79:77] == 3'd0 &&
                       !aside_beats[7];
        if (ld_at[L_RS_START]) begin
            ld_resend <= 1'b1;
            aside_slot <= resend_pick;
            aside_left <= resend_now_beats;
            aside_more <= resend_now_beats != 8'd0;
            aside_index_next <= resend_info[140:134] + 7'd1;
            resend_last <= resend_info[7:0] <= resend_payload[7:0];
            resend_sent <= resend_now_beats;
            resend_beats_after <= resend_info[7:0] - resend_now_beats;
            resend_offset_after <= resend_info[140:134] + resend_now_beats[6:0];
        end else if (aside_take) begin
            aside_left <= aside_left - 8'd1;
            aside_more <= aside_left != 8'd1;
            aside_index_next <= aside_index_next + 7'd1;
        end
        if (ld_take_a && a_kind == K_CPL && !a_large) begin
            lc_header_r <= a_rec_header[127:32];
            lc_stamp_r <= a_rec_stamp;
            lc_seq_r <= a_rec_seq;
            lc_posted_r <= posted_loaded;
        end

        // the span start follows the merge until the span is found
        if (!span_found_r)
            span_start <= a_not_after_b ? b_rec_stamp : a_rec_stamp;

        if (ld_at[L_LOG] && !ld_log_valid) begin
            ld_log_word0 <= word0(C_RECORD_BAD, ld_direction, ld_status, 1'b0, ld_header[127:120],
                                  {6'd0, ld_status});
            ld_log_word1 <= {8'hFF, ld_seq, 12'd0};
            ld_log_stamp <= ld_stamp;
        end else if (ld_at[L_DRAIN] && drain_done) begin
            ld_log_word0 <= word0(C_GAP, gap_ring, 2'd0, 1'b0, 8'd0, {gap_ring, 4'd0, gap_code});
            ld_log_word1 <= {8'hFF, 24'd0};
            ld_log_stamp <= gap_ring ? b_last : a_last;
        end
    end

    assign span_found = span_found_r;

    // Loader data registers
    // The word count and the payload write data and addresses are written
    // before they are read in every record, so they load on the loader
    // state alone, without the clear. The write strobes keep it.
    // ld_below stands for ld_count < ld_length, and ld_counts_beat for the
    // test that the next payload beat is counted. Both are kept a step ahead
    // so that no compare feeds the count's enable: they are set at the take
    // and follow each counted beat.
    wire [7:0]  take_payload = ld_take_first ? a_payload[7:0] : b_payload[7:0];
    wire        below_next = ld_below && ld_count != ld_last_dw;
    wire        payload_beat = (ld_at[L_A_BODY] && a_rec_valid && a_rec_beat == 2'd1) ||
                               (ld_at[L_B_BODY] && b_rec_valid && b_rec_beat == 2'd1);

    always @(posedge core_clk) begin
        if (ld_take_first || ld_take_b) begin
            ld_count <= 8'd0;
            ld_below <= take_payload != 8'd0;
            ld_last_dw <= take_payload - 8'd1;
            ld_counts_beat <= ld_take_b ? b_payload[7:0] != 8'd0 :
                              a_kind != K_CPL && (a_kind != K_POSTED || a_payload[7:0] != 8'd0);
        end else if (ld_at[L_RS_START]) begin
            ld_count <= 8'd0;
            ld_below <= resend_payload[7:0] != 8'd0;
            ld_last_dw <= resend_payload[7:0] - 8'd1;
            ld_counts_beat <= 1'b0;
        end else if (payload_beat && ld_counts_beat) begin
            ld_count <= ld_count + 8'd1;
            ld_below <= below_next;
            ld_counts_beat <= ld_direction || ld_kind == K_POSTED ? below_next :
                              ld_count[7:2] == 6'd0 && ld_count[1:0] != 2'd3;
        end

        if (ld_at[L_A_HEADER]) begin
            pfifo_write_data <= ld_header_word;
            pfifo_write_address <= pfifo_head[9:0] + {7'd0, ld_word};
            nram_write_address <= {queue_write[5:0], ld_word};
        end else if (ld_at[L_A_BODY]) begin
            pfifo_write_data <= a_rec_data;
            pfifo_write_address <= pfifo_head[9:0] + 10'd4 + {2'd0, ld_count};
            nram_write_address <= {queue_write[5:0], 1'b1, ld_count[1:0]};
        end
    end

    // A completion's read is looked up from the take of its header on, and
    // the block RAM output passes a register, so the result stands from the
    // second cycle after the take, before the earliest L_A_END.
    replay_engine_ram #(.WIDTH(10), .ADDR_BITS(8)) read_by_tag (
        .clk(core_clk), .write(read_by_tag_we), .write_address(read_by_tag_wa),
        .write_data(read_by_tag_wd),
        .read_address((ld_at[L_TAKE_A] || ld_at[L_BOUND]) ? a_rec_header[47:40] : ld_header[47:40]),
        .read_data(read_by_tag_data));

    always @(posedge core_clk)
        read_by_tag_q <= read_by_tag_data;

    // payloads of the set-aside completions
    always @(posedge core_clk) begin
        if (ld_at[L_RS_START])
            aside_read_address <= {resend_pick, resend_info[140:134]};
        else if (aside_take)
            aside_read_address <= {aside_slot, aside_index_next};
        aside_read_settle <= ld_at[L_RS_START] || aside_take;
    end

    replay_engine_bram #(.WIDTH(40), .ADDR_BITS(11)) aside_data (
        .clk(core_clk), .write(aside_write), .write_address(aside_write_address),
        .write_data(aside_write_data), .read_address(aside_read_address),
        .read_data(aside_read_data));

    // position of the loader in the downstream stream, for rule 7
    // A set-aside completion is older than anything the loader takes from
    // ring A after it, so the head of the set-aside slots bounds the position.
    wire        loader_position_valid = (aside_any || !(a_gone && !ld_in_a)) && !ld_at[L_DRAIN] &&
                                        !ld_at[L_GAP_LOG] && !ld_at[L_FLUSH];
    wire [47:0] loader_position = aside_any ? aside_bound : ld_in_a ? ld_stamp :
                                  (a_rec_valid && ld_at[L_BOUND]) ? a_rec_stamp : a_last;

    // ------------------------------------------------------------------
    // Entry state

    // timer started, and timer deferred until the request has a tag
    (* ram_style = "distributed" *)
    reg         started [0:127];
    (* ram_style = "distributed" *)
    reg         deferred [0:127];
    reg         start_request;
    reg         defer_request;
    reg  [6:0]  start_entry;

    // The tail entry is checked a cycle ahead of its free. A free waits while
    // a timer flag is written, so the flags keep one write port.
    reg         free_ready;
    reg  [7:0]  free_length;
    reg         free_done;
    reg  [7:0]  free_done_length;
    assign      free_step = free_ready && !start_request && !defer_request && !sweeping && !state_busy;

    // A tail that moved in this cycle is checked again in the next.
    always @(posedge core_clk) begin
        free_ready <= !clear_state && !seg_flush_copy[FLUSH_STATE] && !free_step && free_tail != pending_tail &&
                      entry_state(free_tail) == ST_DONE;
        free_length <= entry_length[free_tail];
        free_done <= free_step && !clear_state && !seg_flush_copy[FLUSH_STATE];
        free_done_length <= free_length;
    end

    // The loader's entry is set at L_TAKE_B and changes again only after
    // its allocation has fired, so one read port at ld_entry serves both
    // the registered old parity for L_ALLOC and the in-place update of the
    // word at the allocation.
    wire [3:0]  parity_word = parity_ram[ld_entry[6:2]];
    wire [3:0]  parity_bit = 4'd1 << ld_entry[1:0];

    always @(posedge core_clk) begin
        ld_parity <= |(parity_word & parity_bit);
        if (alloc_fire)
            parity_ram[ld_entry[6:2]] <= alloc_parity ? parity_word | parity_bit : parity_word & ~parity_bit;
    end

    // The parity is only compared with itself, but it must not start
    // unknown in simulation.
    integer parity_index;
    initial begin
        for (parity_index = 0; parity_index < 32; parity_index = parity_index + 1)
            parity_ram[parity_index] = 4'd0;
    end

    // State writes share one port. A sequencer write goes first, because the
    // sequencer reads the state back at its next operation, and an
    // allocation waits a cycle behind it. The read side's reports queue in a
    // FIFO each and change the state only as its rules allow (a match only a
    // pending entry, a retirement any entry that is not free). A free waits
    // for every report, so no report can reach an entry that has been freed
    // and allocated again. A clear or a gap flush empties the FIFOs, because
    // every entry becomes free anyway.
    localparam  REPORT_BITS = 4;
    localparam  REPORT_DEPTH = 1 << REPORT_BITS;

    (* ram_style = "distributed" *)
    reg  [6:0]  matched_fifo [0:REPORT_DEPTH-1];
    (* ram_style = "distributed" *)
    reg  [6:0]  retired_fifo [0:REPORT_DEPTH-1];
    reg  [REPORT_BITS:0] matched_write;
    reg  [REPORT_BITS:0] matched_read;
    reg  [REPORT_BITS:0] retired_write;
    reg  [REPORT_BITS:0] retired_read;
    wire        matched_waiting = matched_read != matched_write;
    wire        retired_waiting = retired_read != retired_write;
    wire [REPORT_BITS:0] matched_used = matched_write - matched_read;
    wire [REPORT_BITS:0] retired_used = retired_write - retired_read;

    // Backpressure on the read side, which starts a step that reports only
    // while both FIFOs have two free places. The flag is registered and may
    // lag the pointers by a cycle, so the second place covers a report still
    // on its way.
    reg         reports_room;

    always @(posedge core_clk)
        reports_room <= matched_used <= REPORT_DEPTH - 2 && retired_used <= REPORT_DEPTH - 2;

    // One report at a time is taken out of the FIFOs into a register. Its
    // entry state is read into a register in a cycle in which nothing is
    // written, and the report is applied in the next cycle if the port is
    // still free, or read again.
    reg         report_valid;
    reg         report_retired;
    reg  [6:0]  report_entry;
    reg         report_read;
    reg         report_ok;
    wire        port_others = sweeping || tb_set_valid || alloc_valid;
    wire        report_go = report_valid && report_read && !port_others;
    wire [1:0]  report_state = entry_state(report_entry);
    wire        report_load = !report_valid || report_go;
    wire        retired_take = report_load && retired_waiting;
    wire        matched_take = report_load && !retired_waiting && matched_waiting;

    always @(posedge core_clk) begin
        if (read_matched_valid)
            matched_fifo[matched_write[REPORT_BITS-1:0]] <= read_matched_entry;
        if (read_retired_valid)
            retired_fifo[retired_write[REPORT_BITS-1:0]] <= read_retired_entry;
        if (clear_state || seg_flush_copy[FLUSH_STATE] || sweeping) begin
            matched_write <= 0;
            matched_read <= 0;
            retired_write <= 0;
            retired_read <= 0;
        end else begin
            if (read_matched_valid)
                matched_write <= matched_write + 1'b1;
            if (read_retired_valid)
                retired_write <= retired_write + 1'b1;
            if (matched_take)
                matched_read <= matched_read + 1'b1;
            if (retired_take)
                retired_read <= retired_read + 1'b1;
        end
    end

    always @(posedge core_clk) begin
        // The rule is applied to the state as it is read. A register on the
        // state itself would be taken into the LUT RAM's read port.
        report_ok <= report_retired ? report_state != ST_FREE : report_state == ST_PEND;
        if (clear_state || seg_flush_copy[FLUSH_STATE] || sweeping) begin
            report_valid <= 1'b0;
            report_read <= 1'b0;
        end else if (report_load) begin
            report_valid <= retired_waiting || matched_waiting;
            report_retired <= retired_waiting;
            report_entry <= retired_waiting ? retired_fifo[retired_read[REPORT_BITS-1:0]] :
                                              matched_fifo[matched_read[REPORT_BITS-1:0]];
            report_read <= 1'b0;
        end else begin
            report_read <= report_valid && !port_others;
        end
    end

    // Whether a report waits in either FIFO, registered from the pointers
    // and the pulses a cycle earlier. A report taken in that cycle shows as
    // report_valid instead, so together with report_valid the flag equals
    // the pointer compares.
    reg         reports_waiting;

    always @(posedge core_clk)
        reports_waiting <= !(clear_state || seg_flush_copy[FLUSH_STATE] || sweeping) &&
                           (matched_waiting || retired_waiting || read_matched_valid || read_retired_valid);

    assign      state_busy = reports_waiting || report_valid || tb_set_valid || alloc_valid;

    wire [3:0]  pending_word = pending_ram[state_wa[6:2]];
    wire [3:0]  pending_bit = 4'd1 << state_wa[1:0];

    always @(posedge core_clk) begin
        if (state_we) begin
            state_ram[state_wa] <= state_wd;
            pending_ram[state_wa[6:2]] <= state_wd == ST_PEND ? pending_word | pending_bit : pending_word & ~pending_bit;
        end

        state_we <= 1'b1;
        if (sweeping) begin
            state_wa <= sweep_index[6:0];
            state_wd <= ST_FREE;
        end else if (tb_set_valid) begin
            state_wa <= tb_set_entry;
            state_wd <= tb_set_state;
        end else if (alloc_valid) begin
            state_wa <= alloc_entry;
            state_wd <= ST_PEND;
        end else if (report_go && report_ok) begin
            state_wa <= report_entry;
            state_wd <= report_retired ? ST_DONE : ST_HELD;
        end else if (free_step) begin
            state_wa <= free_tail;
            state_wd <= ST_FREE;
        end else begin
            state_we <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Scoreboard tails and the rule 2 bound

    reg         tail_valid_read;
    reg         tail_valid_ram;
    reg  [47:0] tail_stamp;
    reg  [11:0] tail_seq;
    reg         tail_valid;
    reg  [47:0] tail_stamp_bound;

    always @(posedge core_clk) begin
        if (clear_state || seg_flush_copy[FLUSH_STATE]) begin
            pending_tail <= 7'd0;
            free_tail <= 7'd0;
            sb_used <= 8'd0;
            buffer_used <= 14'd0;
            tail_valid_read <= 1'b0;
            tail_valid_ram <= 1'b0;
            tail_valid <= 1'b0;
            tail_stamp_bound <= 48'd0;
        end else begin
            if (pending_tail != sb_head && !entry_pending(pending_tail))
                pending_tail <= pending_tail + 7'd1;
            tail_valid_read <= pending_tail != sb_head;
            tail_valid_ram <= tail_valid_read;
            tail_stamp <= stamp_tail_data;
            tail_seq <= seq_tail_data;
            tail_valid <= tail_valid_ram;
            tail_stamp_bound <= tail_stamp + 48'd3;

            if (free_step)
                free_tail <= free_tail + 7'd1;
            sb_used <= sb_used + {7'd0, alloc_fire} - {7'd0, free_done};
            buffer_used <= buffer_used + (alloc_fire ? {6'd0, alloc_dws} : 14'd0) -
                           (free_done ? {6'd0, free_done_length} : 14'd0);
        end
    end

    always @(posedge core_clk) begin
        head_seq <= tail_valid ? tail_seq : 12'd0;
        head_stamp <= tail_valid ? tail_stamp : 48'd0;
    end

    // a downstream TLP is eligible when no pending upstream entry lies more
    // than the stamp error before it
    function eligible;
        input [47:0] stamp;
        eligible = !tail_valid || !later(stamp, tail_stamp_bound);
    endfunction

    // ------------------------------------------------------------------
    // Issue

    localparam [2:0] I_IDLE = 3'd0, I_SETTLE = 3'd1, I_ALLOC = 3'd2, I_SEND = 3'd3, I_DRAIN = 3'd4;

    reg  [2:0]   is_state;
    reg  [2:0]   is_settle;
    reg          is_posted;
    reg  [5:0]   is_index;
    reg  [53:0]  is_meta;
    reg  [7:0]   is_tag;
    reg  [7:0]   is_word;
    reg  [2:0]   is_valid_pipe;
    reg  [7:0]   is_word_d1;
    reg          tx_zero;
    reg          tx_first;
    reg          tx_tag_word;
    reg  [1:0]   is_last_pipe;
    reg  [15:0]  posted_issued;
    reg          issued_pulse;
    reg          alloc_request;
    wire         alloc_ack;
    wire         alloc_ok;
    wire [7:0]   alloc_tag;

    reg          txp_valid_r;
    reg          txn_valid_r;
    reg  [31:0]  tx_data_r;
    reg          tx_last_r;

    wire        p_head_valid = posted_order_read != posted_order_write;
    wire        n_head_valid = nonposted_order_read != nonposted_order_write;
    wire [5:0]  p_head = posted_order[posted_order_read[5:0]];
    wire [5:0]  n_head = nonposted_order[nonposted_order_read[5:0]];
    reg         p_head_valid_q;
    reg         n_head_valid_q;
    reg  [5:0]  p_head_q;
    reg  [5:0]  n_head_q;
    wire [53:0] p_meta_data;
    wire [53:0] n_meta_data;
    reg  [53:0] p_meta_q;
    reg  [53:0] n_meta_q;
    reg         p_stamp_valid_ram;
    reg         n_stamp_valid_ram;
    reg         p_stamp_valid;
    reg         n_stamp_valid;
    wire [47:0] p_stamp_data;
    wire [47:0] n_stamp_data;
    reg  [47:0] p_stamp_q;
    reg  [47:0] n_stamp_q;
    reg         p_ready_q;
    reg         n_ready_q;
    reg         n_first_q;
    wire [5:0]  p_rank = p_head_q - queue_read[5:0];
    wire [5:0]  n_rank = n_head_q - queue_read[5:0];

    // head meta and stamps in block RAM, one copy per class
    replay_engine_bram #(.WIDTH(54), .ADDR_BITS(6)) queue_meta_p (
        .clk(core_clk), .write(queue_alloc), .write_address(queue_alloc_index),
        .write_data(queue_alloc_meta), .read_address(p_head_q),
        .read_data(p_meta_data));

    replay_engine_bram #(.WIDTH(54), .ADDR_BITS(6)) queue_meta_n (
        .clk(core_clk), .write(queue_alloc), .write_address(queue_alloc_index),
        .write_data(queue_alloc_meta), .read_address(n_head_q),
        .read_data(n_meta_data));

    replay_engine_bram #(.WIDTH(48), .ADDR_BITS(6)) queue_stamp_p (
        .clk(core_clk), .write(queue_alloc), .write_address(queue_alloc_index),
        .write_data(queue_alloc_stamp), .read_address(p_head_q),
        .read_data(p_stamp_data));

    replay_engine_bram #(.WIDTH(48), .ADDR_BITS(6)) queue_stamp_n (
        .clk(core_clk), .write(queue_alloc), .write_address(queue_alloc_index),
        .write_data(queue_alloc_stamp), .read_address(n_head_q),
        .read_data(n_stamp_data));

    // The heads are followed through four registers, so the issuer waits
    // five cycles after every change before it looks again. The head meta
    // passes a register behind its block RAM and is good a cycle before
    // the head's readiness.
    always @(posedge core_clk) begin
        p_meta_q <= p_meta_data;
        n_meta_q <= n_meta_data;
        p_head_valid_q <= p_head_valid;
        n_head_valid_q <= n_head_valid;
        p_head_q <= p_head;
        n_head_q <= n_head;
        p_stamp_valid_ram <= p_head_valid_q;
        n_stamp_valid_ram <= n_head_valid_q;
        p_stamp_valid <= p_stamp_valid_ram;
        n_stamp_valid <= n_stamp_valid_ram;
        p_stamp_q <= p_stamp_data;
        n_stamp_q <= n_stamp_data;
        p_ready_q <= p_stamp_valid && eligible(p_stamp_q);
        n_ready_q <= n_stamp_valid && eligible(n_stamp_q);
        n_first_q <= !p_head_valid_q || n_rank < p_rank;
    end

    reg  [4:0]  is_backoff;
    // is_backoff == 0, kept beside the count
    reg         backoff_zero;
    reg         tag_freed;
    wire        n_try = n_ready_q && n_first_q && txn_room && backoff_zero;
    reg         frontier_read_valid;
    reg         frontier_eligible;
    reg  [47:0] frontier_stamp;
    reg         frontier_issued;
    reg         frontier_held;
    reg         frontier_held_q;

    // The frontier steps only on flags registered at the frontier it holds.
    // frontier_held says that it did not move at the last edge, so two of
    // them in a row stand for compares with its delayed copies. The issued
    // bit and the valid flag are a cycle old. That only matters for an entry
    // issued in that cycle, which was eligible already, or loaded in it,
    // which is neither issued nor eligible yet.
    wire        frontier_step = frontier_held && frontier_held_q && frontier_read_valid &&
                                (frontier_issued || frontier_eligible);

    always @(posedge core_clk) begin
        frontier_read_valid <= queue_frontier != queue_write;
        frontier_stamp <= queue_stamp_f[queue_frontier[5:0]];
        frontier_eligible <= frontier_read_valid && eligible(frontier_stamp);
        frontier_issued <= queue_issued[queue_frontier[5:0]];
        frontier_held_q <= frontier_held;
    end

    wire        running_r_w;
    wire        can_issue = active && !freeze && running_r_w;
    assign      issue_done = is_state == I_DRAIN && is_valid_pipe == 3'd0;

    // header words 0 to 2, 3 for a 4 DW header, then payload at 4 on
    wire [7:0]  is_header_words = is_meta[53] ? 8'd4 : 8'd3;

    always @(posedge core_clk) begin
        issued_pulse <= 1'b0;
        txp_valid_r <= 1'b0;
        txn_valid_r <= 1'b0;
        // a gap flush finds the issue queue empty, so it keeps its pointers
        if (clear_issue) begin
            is_state <= I_IDLE;
            posted_order_read <= 7'd0;
            nonposted_order_read <= 7'd0;
            queue_read <= 7'd0;
            queue_frontier <= 7'd0;
            frontier_held <= queue_frontier == 7'd0;
            queue_issued <= 64'd0;
            pfifo_tail <= 11'd0;
            alloc_request <= 1'b0;
            is_backoff <= 5'd0;
            backoff_zero <= 1'b1;
            is_valid_pipe <= 3'd0;
            is_last_pipe <= 2'd0;
            posted_issued <= 16'd0;
        end else begin
            // Oldest entries leave once issued, and their issued bit is
            // cleared as they leave. They wait while an issue sets its bit,
            // so the bits keep one write port.
            if (queue_read != queue_frontier && queue_issued[queue_read[5:0]] && !issue_done) begin
                queue_read <= queue_read + 7'd1;
                queue_issued[queue_read[5:0]] <= 1'b0;
            end
            // Eligibility only grows for a loaded request, so a bound a cycle
            // old is safe to use.
            frontier_held <= !frontier_step;
            if (frontier_step)
                queue_frontier <= queue_frontier + 7'd1;

            // a tag that comes free ends the wait at once
            if (tag_freed)
                is_backoff <= 5'd0;
            else if (is_backoff != 5'd0)
                is_backoff <= is_backoff - 5'd1;
            backoff_zero <= tag_freed || is_backoff <= 5'd1;
            is_valid_pipe <= {is_valid_pipe[1:0], 1'b0};
            is_last_pipe <= {is_last_pipe[0], 1'b0};
            is_word_d1 <= is_word;
            tx_zero <= is_word_d1 >= is_header_words && is_word_d1 - is_header_words >= is_meta[43:36];
            tx_first <= is_word_d1 == 8'd0;
            tx_tag_word <= is_word_d1 == 8'd1 && !is_posted;

            case (is_state)
            I_IDLE: begin
                if (can_issue) begin
                    if (p_ready_q && txp_room && !n_try) begin
                        is_posted <= 1'b1;
                        is_index <= p_head_q;
                        is_meta <= p_meta_q;
                        is_word <= 8'd0;
                        is_state <= I_SEND;
                    end else if (n_try) begin
                        is_posted <= 1'b0;
                        is_index <= n_head_q;
                        is_meta <= n_meta_q;
                        alloc_request <= 1'b1;
                        is_state <= I_ALLOC;
                    end
                end
            end

            I_ALLOC: begin
                if (alloc_ack) begin
                    alloc_request <= 1'b0;
                    is_tag <= alloc_tag;
                    is_word <= 8'd0;
                    is_state <= alloc_ok ? I_SEND : I_SETTLE;
                    is_settle <= 3'd4;
                    // with no tag, posted requests may pass for a while
                    if (!alloc_ok) begin
                        is_backoff <= 5'd31;
                        backoff_zero <= 1'b0;
                    end
                end
            end

            I_SEND: begin
                is_valid_pipe[0] <= 1'b1;
                is_last_pipe[0] <= is_word == is_header_words + is_meta[35:28] - 8'd1;
                is_word <= is_word + 8'd1;
                if (is_word == is_header_words + is_meta[35:28] - 8'd1)
                    is_state <= I_DRAIN;
            end

            I_DRAIN: begin
                if (issue_done) begin
                    queue_issued[is_index] <= 1'b1;
                    issued_pulse <= 1'b1;
                    if (is_posted) begin
                        posted_order_read <= posted_order_read + 7'd1;
                        pfifo_tail <= pfifo_tail + 11'd4 + {3'd0, is_meta[43:36]};
                        posted_issued <= posted_issued + 16'd1;
                    end else begin
                        nonposted_order_read <= nonposted_order_read + 7'd1;
                    end
                    is_settle <= 3'd4;
                    is_state <= I_SETTLE;
                end
            end

            default: begin
                // the head and its eligibility are registered, so wait for them
                is_settle <= is_settle - 3'd1;
                if (is_settle == 3'd0)
                    is_state <= I_IDLE;
            end
            endcase

            // the third pipeline stage puts the word out
            if (is_valid_pipe[1]) begin
                txp_valid_r <= is_posted;
                txn_valid_r <= !is_posted;
                tx_last_r <= is_last_pipe[1];
                if (tx_zero)
                    tx_data_r <= 32'd0;
                else if (tx_first)
                    tx_data_r <= (is_posted ? pfifo_q : nram_q) & 32'hFFFF_7FFF;
                else if (tx_tag_word)
                    tx_data_r <= {nram_q[31:16], is_tag, nram_q[7:0]};
                else
                    tx_data_r <= is_posted ? pfifo_q : nram_q;
            end
        end
    end

    // The payload and slot RAMs take their address from registers set a
    // cycle ahead from the next word count, so their output can pass a
    // register and still meet the third stage, and the payload adder stays
    // off the path into block RAMs placed far away. The addresses only have
    // to be right in I_SEND, where every send starts at word 0 and the word
    // count steps by one while the tail, index and meta stand.
    wire [7:0]  next_word = is_word + 8'd1;
    wire [7:0]  next_address_word = is_state != I_SEND ? 8'd0 :
                                    next_word < is_header_words ? next_word : next_word + (is_meta[53] ? 8'd0 : 8'd1);
    reg  [9:0]  pfifo_address;
    reg  [8:0]  nram_address;

    always @(posedge core_clk) begin
        pfifo_address <= pfifo_tail[9:0] + {2'd0, next_address_word};
        nram_address <= {is_index, next_address_word[2:0]};
    end

    assign pfifo_read_address = pfifo_address;
    assign nram_read_address = nram_address;

    always @(posedge core_clk) begin
        pfifo_q <= pfifo_read_data;
        nram_q <= nram_read_data;
    end

    assign txp_valid = txp_valid_r;
    assign txp_data = tx_data_r;
    assign txp_last = tx_last_r;
    assign txn_valid = txn_valid_r;
    assign txn_data = tx_data_r;
    assign txn_last = tx_last_r;
    assign txn_posted_count = is_meta[27:12];
    assign count_issued = issued_pulse;

    // ------------------------------------------------------------------
    // Captured completions not yet built, for rule 7

    // The head's read entry is looked up over two registered steps, and the
    // head leaves only when both steps saw the same head.
    reg         cc_fetch_valid;
    reg  [7:0]  cc_fetch_index;
    reg         cc_check_valid;
    reg  [7:0]  cc_check_index;
    reg  [7:0]  cc_check_entry;
    reg  [47:0] cc_check_stamp;
    reg         cc_done;
    reg  [7:0]  cc_done_index;
    wire [1:0]  cc_check_state = entry_state(cc_check_entry[6:0]);
    wire [3:0]  cc_check_parity = parity_ram[cc_check_entry[6:2]];

    always @(posedge core_clk) begin
        cc_fetch_index <= cc_read;
        cc_check_index <= cc_fetch_index;
        cc_check_entry <= cc_head[55:48];
        cc_check_stamp <= cc_head[47:0];
        cc_done_index <= cc_check_index;
        cc_done <= cc_check_valid && (cc_check_state == ST_FREE || cc_check_state == ST_DONE ||
                                      cc_check_parity[cc_check_entry[1:0]] != cc_check_entry[7]);
        if (clear_timer || seg_flush_copy[FLUSH_TIMER]) begin
            cc_read <= 8'd0;
            cc_fetch_valid <= 1'b0;
            cc_check_valid <= 1'b0;
            cc_done <= 1'b0;
        end else begin
            cc_fetch_valid <= cc_read != cc_write_seen;
            cc_check_valid <= cc_fetch_valid;
            if (cc_read != cc_write_seen && cc_done && cc_done_index == cc_read)
                cc_read <= cc_read + 8'd1;
        end
    end

    // oldest downstream TLP not yet issued, eligible or built
    reg         done_first_valid;
    reg         done_first_cc;
    reg  [47:0] first_frontier;
    reg  [47:0] first_cc;
    reg         frontier_after_loader;
    reg         cc_after_loader;
    reg         loader_valid_first;
    reg  [47:0] loader_first;
    reg         loader_valid_q;
    reg  [47:0] loader_q;
    reg         down_done_valid;
    reg  [47:0] down_done;

    wire        frontier_valid = queue_frontier != queue_write;

    // The head of the captured completions is seen three cycles late (the
    // list's write and read registers and the check), so the loader
    // position is taken as late. A completion just loaded then stays under
    // the bound until the head shows it.
    // Every pair of the three stamps is compared in the same stage, so
    // the minimum of the second stage only selects. All three pass one more
    // register first, placed by the compares, because the frontier and the
    // list head sit far from them. The bound only grows, so a cycle more of
    // delay keeps it safe.
    wire [47:0] done_first = done_first_cc ? first_cc : first_frontier;
    reg         frontier_valid_q;
    reg  [47:0] frontier_stamp_q;
    reg         cc_check_valid_q;
    reg  [47:0] cc_check_stamp_q;
    reg         loader_valid_early;
    reg  [47:0] loader_early;
    reg  [1:0]  loader_valid_late;
    reg  [95:0] loader_late;

    always @(posedge core_clk) begin
        frontier_valid_q <= frontier_valid;
        frontier_stamp_q <= frontier_stamp;
        cc_check_valid_q <= cc_check_valid;
        cc_check_stamp_q <= cc_check_stamp;
        loader_valid_early <= loader_position_valid;
        loader_early <= loader_position;
        done_first_valid <= frontier_valid_q || cc_check_valid_q;
        done_first_cc <= cc_check_valid_q && (!frontier_valid_q || later(frontier_stamp_q, cc_check_stamp_q));
        first_frontier <= frontier_stamp_q;
        first_cc <= cc_check_stamp_q;
        frontier_after_loader <= later(frontier_stamp_q, loader_first);
        cc_after_loader <= later(cc_check_stamp_q, loader_first);
        loader_valid_late <= {loader_valid_late[0], loader_valid_early};
        loader_late <= {loader_late[47:0], loader_early};
        loader_valid_first <= loader_valid_late[1];
        loader_first <= loader_late[95:48];
        loader_valid_q <= loader_valid_first;
        loader_q <= loader_first;
        down_done_valid <= done_first_valid || loader_valid_q;
        down_done <= !loader_valid_q ? done_first :
                     !done_first_valid ? loader_q :
                     (done_first_cc ? cc_after_loader : frontier_after_loader) ? loader_q : done_first;
    end


    // ------------------------------------------------------------------
    // Timers

    reg  [31:0]  timer_now;
    reg  [31:0]  timer_snapshot;
    reg  [6:0]   timer_pointer;
    reg  [6:0]   expiry_pointer;
    reg          expiry_request;
    wire         expiry_ack;
    reg          tb_start_valid;
    reg  [6:0]   tb_start_entry;
    wire         tb_busy;
    reg          tb_busy_q;

    // stamps and start times are read a cycle ahead of their use
    reg  [47:0] timer_stamp_q;
    reg  [47:0] timer_bound_q;
    reg         timer_due;
    reg         timer_tag_valid_q;
    reg         timer_pending_q;
    reg  [1:0]  timer_kind_q;
    reg  [1:0]  start_kind;
    reg  [1:0]  expiry_kind_q;
    reg  [31:0] start_value;
    wire [31:0] start_time_data;
    reg         expiry_pending_ram;
    reg         expiry_pending_q;
    reg         expiry_live;
    reg         expiry_over;
    reg  [31:0] expiry_start_q;
    reg         expiry_started_ram;
    reg         expiry_started_q;
    reg  [3:0]  timer_fresh;

    // The entry kind rides in spare bits of the timer's stamp copy and of
    // the start times, so neither scan needs a LUT RAM port for it. The
    // stamp copy gets it at L_ALLOC, before the entry can read as pending,
    // and the start times when the timer starts.
    wire [1:0]  timer_kind_data;
    wire [1:0]  start_kind_data;

    replay_engine_ram #(.WIDTH(50), .ADDR_BITS(7)) stamp_timer (
        .clk(core_clk), .write(info_write), .write_address(info_entry),
        .write_data({alloc_kind, info_stamp}), .read_address(timer_pointer),
        .read_data({timer_kind_data, stamp_timer_data}));

    // timer start times in block RAM, read at the expiry sweep
    replay_engine_ram #(.WIDTH(34), .ADDR_BITS(7)) start_time (
        .clk(core_clk), .write(start_request), .write_address(start_entry),
        .write_data({start_kind, start_value}), .read_address(expiry_pointer),
        .read_data({start_kind_data, start_time_data}));

    wire [31:0] expiry_age = timer_snapshot - expiry_start_q;

    // A stamp read while the pointer sat on the head belongs to the entry's
    // previous owner, so the scan waits until its reads follow the load.
    always @(posedge core_clk) begin
        timer_fresh <= {timer_fresh[2:0], timer_pointer != sb_head};
        timer_pending_q <= entry_pending(timer_pointer);
        timer_kind_q <= timer_kind_data;
        timer_stamp_q <= stamp_timer_data;
        timer_bound_q <= timer_stamp_q + 48'd3;
        timer_due <= !down_done_valid || !later(timer_bound_q, down_done);
        expiry_started_ram <= started[expiry_pointer];
        expiry_pending_ram <= entry_pending(expiry_pointer);
        expiry_pending_q <= expiry_pending_ram;
        expiry_start_q <= start_time_data;
        expiry_kind_q <= start_kind_data;
        expiry_started_q <= expiry_started_ram;
        expiry_live <= expiry_pending_q && expiry_started_q;
        expiry_over <= expiry_age >= timeout && !expiry_age[31];
    end

    // The scan looks at an entry once every read stage has followed the
    // pointer (four cycles after it moved) and the sequencer has been idle
    // for two cycles. The expiry sweep decides after three cycles.
    reg  [2:0]  timer_steady;
    reg  [1:0]  expiry_steady;
    // The read on the rl port is not in the read list yet, so its timer
    // waits, unless the read waits for room and the loader has stood still
    // for 32 cycles, when only a timeout can free the room.
    reg  [5:0]  rl_stuck_count;
    wire        rl_stuck = rl_stuck_count[5];
    wire        rl_timer_hold = rl_valid_r && timer_pointer == rl_entry_r && !rl_stuck;

    always @(posedge core_clk) begin
        if (clear_timer || !rl_valid_r || !rl_waiting || !ld_at[L_BOUND] || ld_moved)
            rl_stuck_count <= 6'd0;
        else if (!rl_stuck)
            rl_stuck_count <= rl_stuck_count + 6'd1;
    end

    reg         expiry_outside;
    reg         tb_busy_q2;
    wire        timer_look = !tb_busy_q && !tb_busy_q2 && timer_fresh[3] && timer_steady == 3'd4;
    // The pending bit may be a few cycles old. Only allocation makes an entry
    // pending, so a stale bit can at most start the timer of an entry that
    // has just been matched, which is harmless.
    wire        timer_start = timer_look && timer_pending_q && timer_due && !rl_timer_hold;

    // A start time is written a cycle after it is decided and the started
    // bit a cycle later, so the sweep never sees a started entry without its
    // time. The flags are cleared when their entry is freed, and by the sweep.
    reg         started_we;
    reg         deferred_we;
    reg  [6:0]  flag_wa;
    reg         flag_wd;

    always @(posedge core_clk) begin
        started_we <= sweeping || start_request || free_step;
        deferred_we <= sweeping || defer_request || free_step;
        flag_wa <= sweeping ? sweep_index[6:0] : (start_request || defer_request) ? start_entry : free_tail;
        flag_wd <= !sweeping && (start_request || defer_request);
        if (started_we)
            started[flag_wa] <= flag_wd;
        if (deferred_we)
            deferred[flag_wa] <= flag_wd;
    end

    always @(posedge core_clk) begin
        tb_busy_q <= tb_busy;
        tb_busy_q2 <= tb_busy_q;
        if (timer_steady != 3'd4)
            timer_steady <= timer_steady + 3'd1;
        if (expiry_steady != 2'd3)
            expiry_steady <= expiry_steady + 2'd1;
        expiry_outside <= expiry_pointer == sb_head || ((expiry_pointer - pending_tail) > (sb_head - pending_tail));
        if (clear_timer || seg_flush_copy[FLUSH_TIMER]) begin
            timer_pointer <= 7'd0;
            timer_steady <= 3'd0;
            expiry_pointer <= 7'd0;
            expiry_steady <= 2'd0;
            expiry_request <= 1'b0;
            start_request <= 1'b0;
            defer_request <= 1'b0;
            if (clear_timer)
                timer_now <= 32'd0;
            timer_snapshot <= 32'd0;
        end else begin
            if (!freeze && !window_hold && !park_waiting && !stop_link && running_r_w)
                timer_now <= timer_now + {30'd0, emu_ticks};

            // start in load order; a completion whose request waits for its
            // tag is started when the request takes one
            start_request <= 1'b0;
            defer_request <= 1'b0;
            start_value <= timer_now;
            if (tb_start_valid) begin
                start_request <= 1'b1;
                start_entry <= tb_start_entry;
                start_kind <= K_CPL;
            end else if (timer_look) begin
                if (!timer_pending_q) begin
                    timer_pointer <= timer_pointer + 7'd1;
                    timer_steady <= 3'd0;
                end else if (timer_start) begin
                    timer_steady <= 3'd0;
                    start_kind <= timer_kind_q;
                    if (timer_kind_q == K_CPL && !timer_tag_valid_q) begin
                        defer_request <= 1'b1;
                        start_entry <= timer_pointer;
                    end else begin
                        start_request <= 1'b1;
                        start_entry <= timer_pointer;
                    end
                    timer_pointer <= timer_pointer + 7'd1;
                end
            end

            // sweep from the oldest pending entry against one snapshot, so
            // timers started together expire oldest first
            if (expiry_request) begin
                if (expiry_ack) begin
                    expiry_request <= 1'b0;
                    expiry_pointer <= expiry_pointer + 7'd1;
                    expiry_steady <= 2'd0;
                end
            end else if (expiry_outside) begin
                expiry_pointer <= pending_tail;
                expiry_steady <= 2'd0;
                timer_snapshot <= timer_now;
            end else if (expiry_steady == 2'd3) begin
                expiry_steady <= 2'd0;
                if (expiry_live && expiry_over && !freeze && !window_hold && !park_waiting) begin
                    expiry_request <= 1'b1;
                    expiry_steady <= 2'd3;
                end else begin
                    expiry_pointer <= expiry_pointer + 7'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Arrivals from the endpoint into the staging buffers

    localparam [1:0] R_IDLE = 2'd0, R_POSTED = 2'd1, R_COMPLETION = 2'd2;

    reg  [1:0]   rx_state;
    reg          rx_buffer;
    reg  [1:0]   rx_count;
    reg          rx_first;
    reg  [1:0]   rx_header_left;
    reg  [7:0]   rx_data_count;
    reg  [7:0]   rx_length;
    reg  [127:0] arrival_header [0:2];
    reg  [7:0]   arrival_length [0:2];
    reg  [1:0]   posted_full;
    reg          completion_full;
    reg          held;
    reg          held_buffer;
    reg  [1:0]   posted_release;
    reg          completion_release;

    wire        buffer0_free = !posted_full[0] && !(held && !held_buffer) &&
                               !(rx_state == R_POSTED && !rx_buffer);
    wire        buffer1_free = !posted_full[1] && !(held && held_buffer) &&
                               !(rx_state == R_POSTED && rx_buffer);
    wire        posted_pending = posted_full[0] || posted_full[1];
    wire        posted_current = posted_full[1];
    wire [31:0] rx_word = rx_state == R_POSTED ? rxp_data : rxc_data;
    wire        rx_take = (rx_state == R_POSTED && rxp_valid) || (rx_state == R_COMPLETION && rxc_valid);
    wire [10:0] rx_payload = payload_dws(rx_word[30], rx_word[9:0]);
    wire        rx_end = rx_state == R_POSTED ? rxp_last : rxc_last;
    wire [1:0]  rx_slot = rx_state == R_POSTED ? {1'b0, rx_buffer} : 2'd2;

    assign rxp_ready = rx_state == R_POSTED;
    assign rxc_ready = rx_state == R_COMPLETION;

    always @(posedge core_clk) begin
        stage_write <= 1'b0;
        if (clear_arrival) begin
            rx_state <= R_IDLE;
            posted_full <= 2'd0;
            completion_full <= 1'b0;
        end else begin
            posted_full <= posted_full & ~posted_release;
            if (completion_release)
                completion_full <= 1'b0;

            case (rx_state)
            R_IDLE: begin
                rx_count <= 2'd0;
                rx_first <= 1'b1;
                rx_data_count <= 8'd0;
                if (!completion_full && !completion_release && rxc_valid) begin
                    rx_state <= R_COMPLETION;
                    arrival_header[2] <= 128'd0;
                end else if (!posted_pending && (buffer0_free || buffer1_free) && rxp_valid && posted_window) begin
                    rx_state <= R_POSTED;
                    rx_buffer <= !buffer0_free;
                    arrival_header[{1'b0, !buffer0_free}] <= 128'd0;
                end
            end

            default: begin
                // Header words are counted down from the first DW and payload
                // DWs up from zero, so no word needs a subtraction.
                if (rx_take) begin
                    rx_count <= rx_count + 2'd1;
                    rx_first <= 1'b0;
                    if (rx_first) begin
                        rx_length <= rx_payload > 11'd128 ? 8'd128 : rx_payload[7:0];
                        rx_header_left <= rx_word[29] ? 2'd3 : 2'd2;
                    end else if (rx_header_left != 2'd0) begin
                        rx_header_left <= rx_header_left - 2'd1;
                    end
                    if (rx_first || rx_header_left != 2'd0) begin
                        case (rx_count)
                        2'd0: arrival_header[rx_slot][127:96] <= rx_word;
                        2'd1: arrival_header[rx_slot][95:64] <= rx_word;
                        2'd2: arrival_header[rx_slot][63:32] <= rx_word;
                        default: arrival_header[rx_slot][31:0] <= rx_word;
                        endcase
                    end else begin
                        rx_data_count <= rx_data_count + 8'd1;
                        if (rx_data_count < rx_length) begin
                            stage_write <= 1'b1;
                            stage_write_address <= {rx_slot, rx_data_count[6:0]};
                            stage_write_data <= rx_word;
                        end
                    end
                    if (rx_end) begin
                        arrival_length[rx_slot] <= rx_first || rx_header_left != 2'd0 ? 8'd0 :
                            rx_data_count + 8'd1 > rx_length ? rx_length : rx_data_count + 8'd1;
                        if (rx_state == R_POSTED)
                            posted_full[rx_buffer] <= 1'b1;
                        else
                            completion_full <= 1'b1;
                        rx_state <= R_IDLE;
                    end
                end
            end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Tag tables

    // Every table has one write port, set by the sequencer a cycle ahead, and
    // every lookup that decides anything is registered first.
    // tag state, read at tt
    (* ram_style = "distributed" *)
    reg  [1:0]   tag_state [0:255];
    // has an entry, first completion entry
    (* ram_style = "distributed" *)
    reg  [7:0]   tag_entry [0:255];
    (* ram_style = "distributed" *)
    reg  [3:0]   tag_generation [0:255];
    wire [59:0]  tag_owner_data;
    wire [7:0]   quarantine_data;
    reg  [7:0]   quarantine_q;
    reg  [8:0]   quarantine_read;
    reg  [8:0]   quarantine_write;

    // By captured tag of a host request: generation of its host tag, valid,
    // closed, queue index again, issued, host tag, queue index, last
    // completion entry. A request committed with a captured tag replaces the
    // one before it, which is closed from then on.
    reg  [7:0]   captured_ra;
    wire [35:0]  captured_read_data;
    wire [33:0]  captured_q = captured_read_data[33:0];

    // by queue index: completions loaded before issue (valid, first entry)
    (* ram_style = "distributed" *)
    reg  [7:0]   side [0:63];

    // by entry: next completion of the same request (valid, entry), and the
    // host tag of a completion (valid, tag, generation)
    (* ram_style = "distributed" *)
    reg  [7:0]   next_entry [0:127];
    (* ram_style = "distributed" *)
    reg  [12:0]  entry_tag [0:127];

    // write ports
    reg  [6:0]   tag_entry_wd;
    reg          tag_generation_we;
    reg  [3:0]   tag_generation_wd;
    reg          tag_owner_we;
    reg  [7:0]   tag_owner_wa;
    reg  [59:0]  tag_owner_wd;
    reg          quarantine_we;
    reg  [7:0]   quarantine_wa;
    reg  [7:0]   quarantine_wd;
    reg          captured_we;
    reg  [7:0]   captured_wa;
    reg  [33:0]  captured_wd;
    reg          side_we;
    reg  [5:0]   side_wa;
    reg  [7:0]   side_wd;
    reg          next_we;
    reg  [6:0]   next_wa;
    reg  [7:0]   next_wd;
    reg          entry_tag_we;
    reg  [6:0]   entry_tag_wa;
    reg  [12:0]  entry_tag_wd;

    // Tag state writes land a cycle after the sequencer asks for them, at the
    // tag it named, which keeps the wide write enables off the decision logic.
    reg  [7:0]   tt;
    reg          tag_write;
    reg  [1:0]   tag_write_state;
    reg          tag_has_write;
    reg          tag_has_value;
    reg  [7:0]   tag_write_index;

    always @(posedge core_clk) begin
        if (tag_has_write)
            tag_entry[tag_write_index] <= {tag_has_value, tag_entry_wd};
        if (tag_generation_we)
            tag_generation[tag_write_index] <= tag_generation_wd;
        if (side_we)
            side[side_wa] <= side_wd;
        if (next_we)
            next_entry[next_wa] <= next_wd;
        if (entry_tag_we)
            entry_tag[entry_tag_wa] <= entry_tag_wd;
    end

    // owner sequence of each tag, read at tt
    // owner's stamp and sequence number, for the TAG_REUSE entry
    replay_engine_ram #(.WIDTH(60), .ADDR_BITS(8)) tag_owner_seq (
        .clk(core_clk), .write(tag_owner_we), .write_address(tag_owner_wa),
        .write_data(tag_owner_wd), .read_address(tt), .read_data(tag_owner_data));

    // quarantine FIFO, read at its head
    replay_engine_ram #(.WIDTH(8), .ADDR_BITS(8)) quarantine (
        .clk(core_clk), .write(quarantine_we), .write_address(quarantine_wa),
        .write_data(quarantine_wd), .read_address(quarantine_read[7:0]),
        .read_data(quarantine_data));

    // The block RAM is read through its own output register, so a read
    // address set in cycle n gives captured_q in cycle n + 3. The RAM is
    // often placed far from the sequencer, and its clock to output without
    // the register left too little of the cycle for that route.
    replay_reads_block #(.WIDTH(36)) captured (
        .clk(core_clk), .write(captured_we), .write_address({1'b0, captured_wa, 5'd0}),
        .write_data({2'd0, captured_wd}), .read_address({1'b0, captured_ra, 5'd0}),
        .read_data(captured_read_data));

    // whether the completion at the timer scan knows its host tag
    always @(posedge core_clk)
        timer_tag_valid_q <= entry_tag[timer_pointer][12];

    // The generation of a tag is only compared with itself, but it must not
    // start unknown in simulation.
    integer generation_index;
    initial begin
        for (generation_index = 0; generation_index < 256; generation_index = generation_index + 1)
            tag_generation[generation_index] = 4'd0;
    end

    always @(posedge core_clk)
        tag_write_index <= tt;

    always @(posedge core_clk)
        tag_freed <= quarantine_we || (tag_write && tag_write_state == 2'b00);

    // The sweep and the sequencer share one write port of each tag table.
    wire         tag_sweep = sweeping && sweep_tags;

    always @(posedge core_clk) begin
        if (tag_sweep || tag_write)
            tag_state[tag_sweep ? sweep_index : tag_write_index] <= tag_sweep ? 2'b00 : tag_write_state;
    end

    // The free tags are kept as a map of 16 words of 16 tags in LUT RAM,
    // with a flop per word that says whether it has a free tag. A state
    // write updates its word in place, and the lowest free tag is found in
    // three registered steps: the lowest word with a free tag, that word,
    // and its lowest free tag.
    (* ram_style = "distributed" *)
    reg  [15:0]  free_map [0:15];
    reg  [15:0]  word_has_free;
    wire [15:0]  map_word = free_map[tag_write_index[7:4]];
    wire [15:0]  map_bit = 16'd1 << tag_write_index[3:0];
    wire [15:0]  map_new = tag_write_state == 2'b00 ? map_word | map_bit : map_word & ~map_bit;

    always @(posedge core_clk) begin
        if (tag_sweep || tag_write)
            free_map[tag_sweep ? sweep_index[3:0] : tag_write_index[7:4]] <= tag_sweep ? 16'hFFFF : map_new;
    end

    always @(posedge core_clk) begin
        if (clear_tags)
            word_has_free <= 16'hFFFF;
        else if (tag_write)
            word_has_free[tag_write_index[7:4]] <= tag_write_state == 2'b00 || |(map_word & ~map_bit);
    end

    // tags 0 to tags - 1 are usable, a word of 16 at a time
    reg  [15:0]  usable_words;
    integer      w;

    always @(posedge core_clk) begin
        for (w = 0; w < 16; w = w + 1)
            usable_words[w] <= {w[4:0], 4'd0} < tags;
    end

    function [15:0] usable_in_word;
        input [3:0] word;
        input [8:0] count;
        reg   [8:0] above;
        begin
            above = count - {1'b0, word, 4'd0};
            usable_in_word = above >= 9'd16 ? 16'hFFFF : (16'd1 << above[3:0]) - 16'd1;
        end
    endfunction

    // lowest set bit of 16 as a two-level tree, since a loop maps to a
    // chain of fourteen LUTs
    function [3:0] lowest_of_16;
        input [15:0] bits;
        reg   [3:0]  any;
        reg   [1:0]  low [0:3];
        reg   [1:0]  group;
        integer      g;
        begin
            for (g = 0; g < 4; g = g + 1) begin
                any[g] = |bits[4*g +: 4];
                low[g] = bits[4*g] ? 2'd0 : bits[4*g + 1] ? 2'd1 : bits[4*g + 2] ? 2'd2 :
                         bits[4*g + 3] ? 2'd3 : 2'd0;
            end
            group = any[0] ? 2'd0 : any[1] ? 2'd1 : any[2] ? 2'd2 : any[3] ? 2'd3 : 2'd0;
            lowest_of_16 = {group, low[group]};
        end
    endfunction

    wire [15:0]  words_free = word_has_free & usable_words;
    reg          low_word_valid;
    reg  [3:0]   low_word;
    reg          low_map_valid;
    reg  [3:0]   low_map_word;
    reg  [15:0]  low_map;
    reg          lowest_valid;
    reg  [7:0]   lowest_tag;

    always @(posedge core_clk) begin
        low_word_valid <= |words_free;
        low_word <= lowest_of_16(words_free);

        low_map_valid <= low_word_valid;
        low_map_word <= low_word;
        low_map <= free_map[low_word] & usable_in_word(low_word, tags);

        lowest_valid <= low_map_valid && |low_map;
        lowest_tag <= {low_map_word, lowest_of_16(low_map)};
    end

    // ------------------------------------------------------------------
    // Table sequencer

    localparam [5:0] T_IDLE = 6'd0, T_PAIR = 6'd1, T_COMMIT = 6'd2, T_ALLOC_WAIT = 6'd3,
                     T_ALLOC = 6'd4, T_ALLOC_SET = 6'd5, T_WALK = 6'd6, T_EXPIRE = 6'd7,
                     T_EXPIRE_LOG = 6'd8, T_META = 6'd9, T_COMPARE = 6'd10, T_LOG = 6'd11,
                     T_POSTED = 6'd12, T_HEAD = 6'd13, T_HEAD_DONE = 6'd14, T_AHEAD = 6'd15,
                     T_AHEAD_DONE = 6'd16, T_NOT_FOUND = 6'd17, T_MISMATCH_LOG = 6'd18,
                     T_HELD_NEXT = 6'd19, T_HELD_NEXT_DONE = 6'd20, T_SKIP = 6'd21,
                     T_SKIP_LOG = 6'd22, T_HELD_HEAD = 6'd23, T_HELD_HEAD_DONE = 6'd24,
                     T_UNEXPECTED = 6'd25, T_UNEXPECTED_LOG = 6'd26, T_CPL = 6'd27, T_COMMIT_TEST = 6'd28,
                     T_CPL_SEGMENT = 6'd29, T_CPL_SEGMENT_DONE = 6'd30,
                     T_CPL_END = 6'd31, T_CPL_LOG = 6'd32, T_FLUSH = 6'd33, T_END = 6'd34,
                     T_HELD_MATCH = 6'd35, T_PAIR_SET = 6'd36, T_ALLOC_REUSE = 6'd37,
                     T_CPL_WAIT = 6'd38, T_CPL_WAIT_INFO = 6'd39, T_HEAD_WAIT = 6'd40,
                     T_CPL_WAIT_TAG = 6'd41, T_PAIR_WAIT = 6'd42, T_ALLOC_WAIT_TAG = 6'd43,
                     T_PAIR_READ = 6'd44, T_PAIR_FOLLOW = 6'd45, T_PAIR_LINK = 6'd46,
                     T_COMMIT_READ = 6'd47, T_CLOSE = 6'd48, T_PAIR_RAM = 6'd49,
                     T_COMMIT_RAM = 6'd50, T_HEAD_RAM = 6'd51, T_CPL_WAIT_RAM = 6'd52,
                     T_EXPIRE_WAIT = 6'd53;

    // one flop per state
    localparam [53:0] TB_ONE = 54'd1;
    reg  [53:0]  tb_state;

    task tb_go;
        input [5:0] next;
        tb_state <= TB_ONE << next;
    endtask

    // next operation of the sequencer, in order of precedence
    localparam [3:0] N_NONE = 4'd0, N_FLUSH = 4'd1, N_PAIR = 4'd2, N_COMMIT = 4'd3, N_ALLOC = 4'd4,
                     N_REEXAMINE = 4'd5, N_EXPIRE = 4'd6, N_COMPLETION = 4'd7, N_POSTED = 4'd8;
    reg  [3:0]   tb_next;
    reg  [53:0]  tb_compare_return;
    reg  [53:0]  tb_meta_return;
    reg  [53:0]  tb_log_return;
    reg  [53:0]  tb_unexpected_return;
    reg          pair_ack_r;
    reg          pair_ok_r;
    reg          commit_ack_r;
    reg          flush_ack_r;
    reg          alloc_ack_r;
    reg          alloc_ok_r;
    reg  [7:0]   alloc_tag_r;
    reg          expiry_ack_r;
    reg          matched_pulse;
    reg          discard_pulse;
    reg          gap_mode;
    reg          reexamine;
    reg          completion_parked;
    reg  [2:0]   tb_wait;

    // current entry, tag, buffer and list position
    reg  [6:0]   te;
    reg  [1:0]   tbuf;
    reg  [7:0]   tpos;
    reg  [6:0]   head_entry;
    reg  [7:0]   head_position;
    reg          head_found;
    reg  [7:0]   ahead_count;
    reg  [6:0]   held_entry;
    reg  [7:0]   held_position;
    reg  [6:0]   next_posted;
    reg          walk_valid;
    reg          alloc_reuse;
    reg  [11:0]  alloc_old_seq;
    reg  [47:0]  alloc_old_stamp;
    reg  [3:0]   alloc_generation;
    reg  [27:0]  pair_entry;
    reg  [3:0]   pair_generation;
    reg          pair_tag_ok;
    reg  [1:0]   close_step;
    reg  [7:0]   close_tag;
    reg  [3:0]   close_generation;
    reg          close_release;
    reg  [31:0]  park_count;
    reg          park_over;
    reg          arrival_closes;
    reg          flush_phase;
    reg          pair_valid;

    // meta of entry te
    reg  [2:0]   meta_step;
    reg  [7:0]   meta_type;
    reg  [31:0]  meta_stamp_low;
    reg  [31:0]  meta_word5;

    // compare of entry te against buffer tbuf
    reg  [12:0]  cmp_expected_address;
    reg  [6:0]   cmp_actual_index;
    reg  [7:0]   cmp_index_base;
    reg  [7:0]   cmp_j;
    reg  [7:0]   cmp_end;
    reg          cmp_more;
    reg  [4:0]   cmp_pipe;
    reg  [7:0]   cmp_j1;
    reg  [7:0]   cmp_j2;
    reg  [7:0]   cmp_j3;
    reg  [7:0]   cmp_j4;
    reg  [7:0]   cmp_j5;
    reg  [1:0]   cmp_diffs;
    reg  [7:0]   cmp_first;
    reg  [31:0]  cmp_expected;
    reg  [31:0]  cmp_actual;
    reg          cmp_key_diff;
    reg          cmp_completion;

    // head results kept over the look-ahead
    reg  [1:0]   save_diffs;
    reg  [7:0]   save_first;
    reg  [31:0]  save_expected;
    reg  [31:0]  save_actual;
    reg          save_key_diff;

    // completion walk
    reg  [10:0]  cpl_remaining;
    reg  [7:0]   cpl_index;
    reg  [7:0]   cpl_length;
    reg          cpl_no_data;
    reg          cpl_entry_valid;
    reg  [6:0]   cpl_first_entry;
    reg  [7:0]   cpl_segment;
    reg  [7:0]   cpl_offset;

    // log entry being prepared
    reg  [31:0]  pend_word0;
    reg  [31:0]  pend_word1;
    reg  [47:0]  pend_stamp;
    reg  [31:0]  pend_expected;
    reg  [31:0]  pend_actual;
    reg  [5:0]   lg_class;
    reg  [7:0]   lg_argument;
    reg          lg_named;

    wire [34:0]  entry_info_data;
    reg  [34:0]  te_info;
    wire [1:0]   te_status = te_info[34:33];
    wire         te_no_payload = te_info[32];
    wire [10:0]  te_remaining = te_info[31:21];
    wire [12:0]  te_pointer = te_info[20:8];
    wire [7:0]   te_length = te_info[7:0];
    wire [6:0]   list_entry = posted_list[tpos[6:0]];
    wire [127:0] tbuf_header = arrival_header[tbuf];
    // The length of buffer tbuf is registered. tbuf stands for a cycle before
    // T_CPL and for three before T_HEAD, the states that read the length.
    reg  [7:0]   tbuf_length;

    always @(posedge core_clk)
        tbuf_length <= arrival_length[tbuf];
    wire         pair_final_now = ld_header[79:77] != 3'd0 || !ld_header[126] ||
                              {3'd0, ld_length} >= ld_remaining[12:2];
    wire [7:0]   te_next = next_entry[te];
    wire         arrival_message = tbuf_header[124:123] == 2'b10;
    wire         cmp_exact = cmp_diffs == 2'd0 || te_status != 2'd0;
    // cmp_exact as the verdict states after a compare see it. A compare
    // leaves a cycle after its last word, with cmp_diffs and te_info
    // standing, and T_HELD_MATCH clears the count for T_HEAD_DONE.
    reg          cmp_exact_q;

    always @(posedge core_clk)
        cmp_exact_q <= cmp_exact || tb_state[T_HELD_MATCH];
    wire [12:0]  arrival_remaining = {tbuf_header[75:64] == 12'd0, tbuf_header[75:64]} +
                                     {11'd0, tbuf_header[33:32]} + 13'd3;
    reg  [10:0]  cpl_position;
    wire [10:0]  cpl_j = te_remaining - cpl_position;

    // The entry info output goes through a fabric register, so te_info
    // follows te by two cycles.
    replay_engine_ram #(.WIDTH(35), .ADDR_BITS(7)) entry_info (
        .clk(core_clk), .write(info_write), .write_address(info_entry),
        .write_data(info_data), .read_address(te), .read_data(entry_info_data));

    // Lookups on the current entry, tag and list position are registered, so
    // every state that decides on them follows a cycle after they settle.
    reg  [1:0]   tt_state;
    reg          tt_busy;
    reg          tt_has_entry;
    reg  [6:0]   tt_entry;
    reg  [3:0]   tt_generation;
    reg  [12:0]  te_tag_q;
    reg          cpl_at_end;
    reg          cpl_closes;
    reg          segment_ends;
    reg          pair_final;
    reg  [5:0]   side_address;
    reg  [7:0]   side_q;
    reg  [6:0]   list_read_first;
    reg  [6:0]   list_read_entry;
    reg          list_read_pending;
    reg  [6:0]   list_entry_first;
    reg  [6:0]   list_entry_q;
    reg          list_pending;

    // The list lookups follow tpos, posted_list_read and posted_list_write
    // through two registers. Instead of comparing the pointers with their
    // delayed copies, each pointer flags the cycles in which it was written,
    // and a lookup is good once its pointer stood for two edges. A write of
    // an unchanged value only costs a wait.
    reg          tpos_step_q;
    reg          read_step_q;
    reg          list_write_step_q;
    wire         tpos_steady = !tpos_step && !tpos_step_q;
    wire         read_steady = !read_step && !read_step_q;
    wire         list_write_steady = !list_write_step && !list_write_step_q;

    // The pointer compares are registered too. Every state that reads them
    // first waits for its pointers to stand, so a compare a cycle old equals
    // the compare of the pointers as they are.
    reg          list_differs;
    reg          tpos_at_write;
    reg          tpos_at_held;

    always @(posedge core_clk) begin
        tpos_step_q <= tpos_step;
        read_step_q <= read_step;
        list_write_step_q <= list_write_step;
        list_differs <= posted_list_read != posted_list_write;
        tpos_at_write <= tpos == posted_list_write;
        tpos_at_held <= tpos == held_position;
    end

    // Whether the request's captured tag names it and lacks a host tag. Its
    // inputs stand from T_ALLOC on, so the flag is good at T_ALLOC_SET.
    reg          alloc_captured;
    // Whether the committed captured tag already has an open request with
    // another queue index, which the new one then closes, and whether that
    // request holds a host tag. They are registered in T_COMMIT_TEST,
    // because the captured RAM is often placed far from the sequencer.
    reg          commit_close;
    // Whether the captured tag of the request being allocated no longer
    // names it, so a later request has closed it, and no completion of it
    // was loaded before its issue. Its inputs stand from T_ALLOC on, so the
    // flag is good at T_ALLOC_SET.
    reg          alloc_release;

    always @(posedge core_clk) begin
        commit_close <= captured_q[29] && !captured_q[28] && captured_q[27:22] != queue_alloc_index &&
                        captured_q[21];
        alloc_captured <= captured_q[29] && !captured_q[21] && captured_q[12:7] == is_index;
        alloc_release <= !(captured_q[29] && captured_q[12:7] == is_index) && !side_q[7];
        if (tb_state[T_COMMIT_TEST]) begin
            close_tag <= captured_q[20:13];
            close_generation <= captured_q[33:30];
        end
        close_release <= tt_busy && !tt_has_entry && tt_generation == close_generation;
        te_info <= entry_info_data;
        tt_state <= tag_state[tt];
        tt_busy <= tag_state[tt] == T_BUSY;
        {tt_has_entry, tt_entry} <= tag_entry[tt];
        tt_generation <= tag_generation[tt];
        te_tag_q <= entry_tag[te];
        quarantine_q <= quarantine_data;
        cpl_at_end <= cpl_index == cpl_length;
        cpl_closes <= cpl_no_data || cpl_remaining <= {3'd0, cpl_length};
        segment_ends <= cpl_offset + cpl_segment == te_length;
        pair_final <= pair_final_now;
        // one registered lookup of the side list serves pairing, from
        // T_PAIR_WAIT, and tag allocation, at the issuer's request
        side_address <= tb_state[T_PAIR_WAIT] || tb_state[T_PAIR_FOLLOW] || tb_state[T_PAIR_SET] ?
                        pair_entry[12:7] : is_index;
        side_q <= side[side_address];
        list_read_first <= posted_list[posted_list_read[6:0]];
        list_read_entry <= list_read_first;
        list_read_pending <= entry_pending(list_read_first);
        list_entry_first <= list_entry;
        list_entry_q <= list_entry_first;
        list_pending <= entry_pending(list_entry_first);
    end

    // An expiry's quarantine test is registered. Its lookups stand through
    // the six cycles of T_META before T_EXPIRE_LOG reads it.
    reg          expire_quarantine;

    always @(posedge core_clk)
        expire_quarantine <= expiry_kind_q == K_CPL && te_tag_q[12] && tt_state == T_BUSY &&
                             tt_generation == te_tag_q[3:0];

    // quarantine write data, taken with quarantine_we
    always @(posedge core_clk) begin
        quarantine_wa <= quarantine_write[7:0];
        quarantine_wd <= tt;
    end

    // The segment of the completion walk is worked out a cycle ahead, while
    // the walk waits in T_CPL_WAIT. The walk's own position is registered a
    // cycle before that, because cpl_index stands for the three wait states.
    reg  [7:0]   segment_arrival;
    reg          segment_over;
    reg          segment_past;
    reg  [7:0]   segment_offset;
    reg  [7:0]   segment_length;
    reg  [12:0]  segment_address;
    wire [7:0]   segment_entry = te_length - cpl_j[7:0];
    wire [12:0]  segment_sum = te_pointer + {5'd0, cpl_j[7:0]};

    // The walk's first choices in T_CPL_SEGMENT are registered in
    // T_CPL_WAIT_RAM. Their inputs settle by T_CPL_WAIT_INFO and stand
    // until T_CPL_SEGMENT, so the flags equal the tests they replace.
    reg          walk_end;
    reg          walk_missing;
    reg          walk_whole;

    always @(posedge core_clk) begin
        walk_end <= cpl_no_data || cpl_at_end;
        walk_missing <= !cpl_entry_valid;
        walk_whole <= te_status != 2'd0 || te_no_payload;
    end

    always @(posedge core_clk) begin
        cpl_position <= cpl_remaining - {3'd0, cpl_index};
        segment_arrival <= cpl_length - cpl_index;
        segment_over <= cpl_position > te_remaining;
        segment_past <= cpl_j >= {3'd0, te_length};
        segment_offset <= cpl_j[7:0];
        segment_length <= segment_arrival < segment_entry ? segment_arrival : segment_entry;
        segment_address <= segment_sum >= BUFFER_DWS ? segment_sum - BUFFER_DWS : segment_sum;
    end

    // The entry and state of a sequencer state write depend only on the
    // sequencer state, so they are set every cycle and taken with
    // tb_set_valid.
    always @(posedge core_clk) begin
        tb_set_entry <= tb_state[T_NOT_FOUND] ? head_entry : tb_state[T_SKIP] ? list_entry_q :
                        tb_state[T_HELD_MATCH] ? held_entry : te;
        tb_set_state <= tb_state[T_EXPIRE_LOG] && expiry_kind_q == K_READ ? ST_HELD : ST_DONE;
        tb_set_posted <= tb_state[T_EXPIRE_LOG] ? expiry_kind_q == K_POSTED :
                         !(tb_state[T_CPL_SEGMENT] || tb_state[T_CPL_SEGMENT_DONE] || tb_state[T_CPL_END]);
    end

    // compare stages: expected and actual of word cmp_j3, registered as
    // word cmp_j4, then whether word cmp_j5 differs
    reg          cmp_header3;
    reg  [31:0]  cmp_header_word;
    reg  [31:0]  cmp_bits;
    reg  [31:0]  cmp_key;
    wire [31:0]  cmp_expected_word = cmp_header3 ? header_q : buffer_q;
    wire [31:0]  cmp_actual_word = cmp_header3 ? cmp_header_word : stage_q;
    reg          cmp_header4;
    reg  [31:0]  cmp_expected4;
    reg  [31:0]  cmp_actual4;
    reg  [31:0]  cmp_bits4;
    reg  [31:0]  cmp_key4;
    reg          cmp_header5;
    reg  [31:0]  cmp_expected5;
    reg  [31:0]  cmp_actual5;
    reg          cmp_differs;
    reg          cmp_key_differs;

    always @(posedge core_clk) begin
        cmp_header3 <= cmp_j2 < 8'd4;
        cmp_header_word <= cmp_j2[1:0] == 2'd0 ? tbuf_header[127:96] :
                           cmp_j2[1:0] == 2'd1 ? tbuf_header[95:64] :
                           cmp_j2[1:0] == 2'd2 ? tbuf_header[63:32] : tbuf_header[31:0];
        cmp_bits <= cmp_j2 < 8'd4 ? compare_bits(cmp_j2[1:0], cmp_completion, arrival_message, compare_mask) :
                    32'hFFFF_FFFF;
        cmp_key <= cmp_j2 < 8'd4 ? key_bits(cmp_j2[1:0], compare_mask[0]) : 32'd0;
        cmp_header4 <= cmp_header3;
        cmp_expected4 <= cmp_expected_word;
        cmp_actual4 <= cmp_actual_word;
        cmp_bits4 <= cmp_bits;
        cmp_key4 <= cmp_key;

        // The word's verdict gets a stage of its own, taken from the
        // registered words, so neither the compare buffer's bank multiplexer
        // nor the 32-bit OR is in front of another.
        cmp_header5 <= cmp_header4;
        cmp_expected5 <= cmp_expected4;
        cmp_actual5 <= cmp_actual4;
        cmp_differs <= |((cmp_expected4 ^ cmp_actual4) & cmp_bits4);
        cmp_key_differs <= |((cmp_expected4 ^ cmp_actual4) & cmp_bits4 & cmp_key4);
    end

    assign tb_busy = !tb_state[T_IDLE];

    always @(posedge core_clk) begin
        if (flush_request)
            tb_next <= N_FLUSH;
        else if (pair_request && !pair_ack_r)
            tb_next <= N_PAIR;
        else if (commit_request && !commit_ack_r)
            tb_next <= N_COMMIT;
        else if (alloc_request && !alloc_ack_r)
            tb_next <= N_ALLOC;
        else if (reexamine)
            tb_next <= N_REEXAMINE;
        else if (expiry_request && !expiry_ack_r)
            tb_next <= N_EXPIRE;
        else if (completion_full && !completion_parked)
            tb_next <= N_COMPLETION;
        else if (posted_pending)
            tb_next <= N_POSTED;
        else
            tb_next <= N_NONE;
    end
    assign pair_ack = pair_ack_r;
    assign pair_ok = pair_ok_r;
    assign commit_ack = commit_ack_r;
    assign flush_ack = flush_ack_r;
    assign alloc_ack = alloc_ack_r;
    assign alloc_ok = alloc_ok_r;
    assign alloc_tag = alloc_tag_r;
    assign expiry_ack = expiry_ack_r;

    always @(posedge core_clk) begin
        pair_ack_r <= 1'b0;
        commit_ack_r <= 1'b0;
        flush_ack_r <= 1'b0;
        alloc_ack_r <= 1'b0;
        expiry_ack_r <= 1'b0;
        matched_pulse <= 1'b0;
        discard_pulse <= 1'b0;
        tb_set_valid <= 1'b0;
        tb_start_valid <= 1'b0;
        read_expire_valid <= 1'b0;
        posted_release <= 2'd0;
        completion_release <= 1'b0;
        tag_generation_we <= 1'b0;
        tag_owner_we <= 1'b0;
        quarantine_we <= 1'b0;
        captured_we <= 1'b0;
        side_we <= 1'b0;
        next_we <= 1'b0;
        entry_tag_we <= 1'b0;
        if (take_tb)
            tb_log_valid <= 1'b0;
        tag_write <= 1'b0;
        tag_has_write <= 1'b0;
        // The FIFO's write pointer steps with the registered write, so no
        // state's decision reaches its adder.
        if (quarantine_we)
            quarantine_write <= quarantine_write + 9'd1;
        cmp_pipe <= {cmp_pipe[3:0], 1'b0};
        if (sweeping) begin
            captured_we <= 1'b1;
        end
        cmp_j1 <= cmp_j;
        cmp_j2 <= cmp_j1;
        cmp_j3 <= cmp_j2;
        cmp_j4 <= cmp_j3;
        cmp_j5 <= cmp_j4;

        tpos_step <= 1'b0;
        read_step <= 1'b0;
        if (clear_sequencer || seg_flush_copy[FLUSH_SEQUENCER]) begin
            tb_go(T_IDLE);
            posted_list_read <= 8'd0;
            read_step <= 1'b1;
            held <= 1'b0;
            reexamine <= 1'b0;
            completion_parked <= 1'b0;
            park_waiting <= 1'b0;
            if (clear_sequencer) begin
                tb_log_valid <= 1'b0;
                gap_mode <= 1'b0;
                quarantine_read <= 9'd0;
                quarantine_write <= 9'd0;
            end else begin
                gap_mode <= 1'b1;
            end
        end else if (sweeping_tb) begin
            tb_go(T_IDLE);
        end else begin
            if (ld_new_entry || b_gone || park_over)
                completion_parked <= 1'b0;
            if (completion_release)
                park_waiting <= 1'b0;

            // The list head steps over retired entries at once, not at the
            // next posted arrival. A retired entry is freed and loaded again
            // as a later TLP, and a slot behind the head would then name it
            // as a pending posted entry.
            if (read_steady && list_write_steady && list_differs && !list_read_pending) begin
                posted_list_read <= posted_list_read + 8'd1;
                read_step <= 1'b1;
            end

            (* parallel_case *)
            case (1'b1)
            // The next operation was chosen a cycle ago and is started only
            // if its request still stands.
            tb_state[T_IDLE]: begin
                case (tb_next)
                N_FLUSH: if (flush_request) begin
                    tt <= 8'd0;
                    flush_phase <= 1'b0;
                    tb_go(T_FLUSH);
                end
                N_PAIR: if (pair_request && !pair_ack_r) begin
                    captured_ra <= ld_header[47:40];
                    tb_go(T_PAIR);
                end
                N_COMMIT: if (commit_request && !commit_ack_r) begin
                    captured_ra <= ld_header[79:72];
                    tb_go(T_COMMIT_READ);
                end
                N_ALLOC: if (alloc_request && !alloc_ack_r) begin
                    captured_ra <= is_meta[51:44];
                    tb_wait <= 3'd3;
                    tb_go(T_ALLOC_WAIT);
                end
                N_REEXAMINE: if (reexamine) begin
                    // a posted timeout lets the held arrival start again,
                    // ahead of any other expiry
                    reexamine <= 1'b0;
                    if (held) begin
                        held <= 1'b0;
                        tbuf <= {1'b0, held_buffer};
                        tb_go(T_POSTED);
                    end
                end
                N_EXPIRE: if (expiry_request && !expiry_ack_r) begin
                    te <= expiry_pointer;
                    tb_go(T_EXPIRE_WAIT);
                end
                N_COMPLETION: if (completion_full && !completion_parked) begin
                    tbuf <= 2'd2;
                    tt <= arrival_header[2][47:40];
                    tb_go(T_CPL_WAIT_TAG);
                end
                N_POSTED: if (posted_pending) begin
                    tbuf <= {1'b0, posted_current};
                    tb_go(T_POSTED);
                end
                default: begin
                end
                endcase
            end

            // pairing of an endpoint completion at load: the captured tag, then
            // the side list and chain of its request, then the chained request
            tb_state[T_PAIR]: begin
                tb_go(T_PAIR_RAM);
            end

            tb_state[T_PAIR_RAM]: begin
                tb_go(T_PAIR_READ);
            end

            tb_state[T_PAIR_READ]: begin
                tt <= captured_q[20:13];
                pair_entry <= captured_q[27:0];
                pair_generation <= captured_q[33:30];
                pair_valid <= captured_q[29];
                tb_go(T_PAIR_WAIT);
            end

            tb_state[T_PAIR_WAIT]: begin
                tb_go(T_PAIR_FOLLOW);
            end

            // A request whose host tag has since gone to another request
            // takes no more completions, or they would meet the new owner.
            tb_state[T_PAIR_FOLLOW]: begin
                pair_tag_ok <= !pair_entry[21] || tt_generation == pair_generation;
                tb_go(T_PAIR_SET);
            end

            tb_state[T_PAIR_SET]: begin
                tb_go(T_END);
                pair_ack_r <= 1'b1;
                pair_ok_r <= pair_valid && pair_tag_ok;
                if (pair_valid && pair_tag_ok) begin
                    captured_we <= 1'b1;
                    next_we <= 1'b1;
                    entry_tag_we <= 1'b1;
                    if (pair_entry[21]) begin
                        if (!tt_has_entry || tt_state != T_BUSY) begin
                            tag_has_write <= 1'b1;
                        end else begin
                            tb_go(T_PAIR_LINK);
                        end
                    end else begin
                        if (!side_q[7]) begin
                            side_we <= 1'b1;
                        end else begin
                            tb_go(T_PAIR_LINK);
                        end
                    end
                end
            end

            // the new completion goes behind the last one of its request
            tb_state[T_PAIR_LINK]: begin
                next_we <= 1'b1;
                tb_go(T_END);
            end

            // a host non-posted request entered the issue queue
            tb_state[T_COMMIT_READ]: begin
                tb_go(T_COMMIT_RAM);
            end

            tb_state[T_COMMIT_RAM]: begin
                tb_go(T_COMMIT_TEST);
            end

            tb_state[T_COMMIT_TEST]: begin
                tb_go(T_COMMIT);
            end

            tb_state[T_COMMIT]: begin
                commit_ack_r <= 1'b1;
                side_we <= 1'b1;
                captured_we <= 1'b1;
                close_step <= 2'd0;
                if (commit_close) begin
                    tb_go(T_CLOSE);
                end else begin
                    tb_go(T_END);
                end
            end

            // The closed request will get no captured completion. If it still
            // holds its host tag with none loaded, the tag is released, so an
            // answer is logged at once and a missing one holds no tag. The
            // tag's lookups stand from the third step, and their test is
            // registered for the fourth.
            tb_state[T_CLOSE]: begin
                close_step <= close_step + 2'd1;
                if (close_step == 2'd0)
                    tt <= close_tag;
                if (close_step == 2'd3) begin
                    if (close_release) begin
                        tag_write <= 1'b1;
                        tag_has_write <= 1'b1;
                        quarantine_we <= 1'b1;
                        completion_parked <= 1'b0;
                    end
                    tb_go(T_END);
                end
            end

            // tag allocation waits four cycles for the lowest free tag
            tb_state[T_ALLOC_WAIT]: begin
                tb_wait <= tb_wait - 3'd1;
                if (tb_wait == 3'd0)
                    tb_go(T_ALLOC);
            end

            tb_state[T_ALLOC]: begin
                alloc_reuse <= 1'b0;
                if (lowest_valid) begin
                    tt <= lowest_tag;
                    tb_go(T_ALLOC_WAIT_TAG);
                end else if (quarantine_read != quarantine_write) begin
                    tt <= quarantine_q;
                    quarantine_read <= quarantine_read + 9'd1;
                    tb_go(T_ALLOC_WAIT_TAG);
                end else begin
                    alloc_ack_r <= 1'b1;
                    alloc_ok_r <= 1'b0;
                    tb_go(T_END);
                end
            end

            tb_state[T_ALLOC_REUSE]: begin
                alloc_reuse <= tt_state == T_QUAR;
                tb_go(T_ALLOC_SET);
            end

            tb_state[T_ALLOC_SET]: begin
                alloc_ack_r <= 1'b1;
                alloc_ok_r <= 1'b1;
                alloc_tag_r <= tt;
                tag_write <= 1'b1;
                tag_generation_we <= 1'b1;
                alloc_generation <= tt_generation + 4'd1;
                tag_owner_we <= 1'b1;
                tag_has_write <= 1'b1;
                // a request closed before its issue takes its tag released
                if (alloc_release)
                    quarantine_we <= 1'b1;
                if (alloc_captured) begin
                    captured_we <= 1'b1;
                end
                walk_valid <= side_q[7];
                te <= side_q[6:0];
                if (alloc_reuse) begin
                    lg_class <= C_TAG_REUSE;
                    tb_log_return <= TB_ONE << T_WALK;
                    tb_go(T_LOG);
                end else begin
                    tb_go(T_WALK);
                end
            end

            // completions loaded before their request was issued learn its tag
            tb_state[T_WALK]: begin
                if (!walk_valid) begin
                    tb_go(T_END);
                end else begin
                    entry_tag_we <= 1'b1;
                    if (deferred[te]) begin
                        tb_start_valid <= 1'b1;
                        tb_start_entry <= te;
                    end
                    {walk_valid, te} <= te_next;
                end
            end

            // timer expiry
            tb_state[T_EXPIRE_WAIT]: begin
                tb_go(T_EXPIRE);
            end

            // te is the expiry pointer from T_EXPIRE_WAIT to the ack, so the
            // sweep's own lookups at that pointer stand for te
            tb_state[T_EXPIRE]: begin
                if (!expiry_pending_ram) begin
                    expiry_ack_r <= 1'b1;
                    tb_go(T_END);
                end else begin
                    tt <= te_tag_q[11:4];
                    tb_meta_return <= TB_ONE << T_EXPIRE_LOG;
                    meta_step <= 3'd0;
                    tb_go(T_META);
                end
            end

            tb_state[T_EXPIRE_LOG]: begin
                expiry_ack_r <= 1'b1;
                tb_log_return <= TB_ONE << T_END;
                tb_go(T_LOG);
                tb_set_valid <= 1'b1;
                case (expiry_kind_q)
                K_CPL: begin
                    if (expire_quarantine) begin
                        tag_write <= 1'b1;
                        tag_has_write <= 1'b1;
                        quarantine_we <= 1'b1;
                    end
                end
                K_READ: begin
                    read_expire_valid <= 1'b1;
                    read_expire_entry <= te;
                end
                default: begin
                    if (held)
                        reexamine <= 1'b1;
                end
                endcase
            end

            // meta of entry te: header DW0, stamp and sequence
            tb_state[T_META]: begin
                meta_step <= meta_step + 3'd1;
                header_read_address <= {te, meta_step == 3'd0 ? 3'd0 : meta_step == 3'd1 ? 3'd4 : 3'd5};
                if (meta_step == 3'd3)
                    meta_type <= header_q[31:24];
                if (meta_step == 3'd4)
                    meta_stamp_low <= header_q;
                if (meta_step == 3'd5) begin
                    meta_word5 <= header_q;
                    tb_state <= tb_meta_return;
                end
            end

            // compare of entry te against buffer tbuf, one word a cycle
            tb_state[T_COMPARE]: begin
                if (cmp_more) begin
                    cmp_pipe[0] <= 1'b1;
                    cmp_j <= cmp_j + 8'd1;
                    cmp_more <= cmp_j + 8'd1 != cmp_end;
                    header_read_address <= {te, cmp_j[2:0]};
                    buffer_rd_address <= cmp_expected_address;
                    stage_read_address <= {tbuf, cmp_actual_index};
                    if (cmp_j >= 8'd4) begin
                        cmp_expected_address <= cmp_expected_address == BUFFER_DWS - 13'd1 ? 13'd0 :
                                                cmp_expected_address + 13'd1;
                        cmp_actual_index <= cmp_actual_index + 7'd1;
                    end
                end else if (cmp_pipe == 5'd0) begin
                    tb_state <= tb_compare_return;
                end
                if (cmp_pipe[4] && cmp_differs) begin
                    if (cmp_first == 8'd255) begin
                        cmp_first <= cmp_header5 ? cmp_j5 : cmp_index_base + cmp_j5 - 8'd4;
                    end
                    cmp_diffs <= cmp_diffs == 2'd0 ? 2'd1 : 2'd2;
                end
                if (cmp_pipe[4] && cmp_key_differs)
                    cmp_key_diff <= 1'b1;
            end

            tb_state[T_LOG]: begin
                if (!tb_log_valid) begin
                    tb_log_valid <= 1'b1;
                    tb_log_word0 <= pend_word0;
                    tb_log_word1 <= pend_word1;
                    tb_log_stamp <= pend_stamp;
                    tb_log_expected <= pend_expected;
                    tb_log_actual <= pend_actual;
                    tb_state <= tb_log_return;
                end
            end

            // posted arrival in buffer tbuf
            tb_state[T_POSTED]: begin
                if (!read_steady || !list_write_steady) begin
                    tb_go(T_POSTED);
                end else if (list_differs && !list_read_pending) begin
                    posted_list_read <= posted_list_read + 8'd1;
                    read_step <= 1'b1;
                end else begin
                    head_found <= list_differs;
                    head_entry <= list_read_entry;
                    head_position <= posted_list_read;
                    te <= list_read_entry;
                    if (held) begin
                        tpos <= held_position + 8'd1;
                        tpos_step <= 1'b1;
                        tb_go(T_HELD_NEXT);
                    end else if (!list_differs) begin
                        tb_unexpected_return <= TB_ONE << T_END;
                        tb_go(T_UNEXPECTED);
                    end else begin
                        tb_compare_return <= TB_ONE << T_HEAD_DONE;
                        tb_go(T_HEAD_WAIT);
                    end
                end
            end

            tb_state[T_HEAD]: begin
                // set up a posted compare of te against tbuf
                cmp_completion <= 1'b0;
                cmp_j <= 8'd0;
                cmp_end <= 8'd4 + (te_no_payload ? 8'd0 : (te_length < tbuf_length ? te_length : tbuf_length));
                cmp_more <= 1'b1;
                cmp_expected_address <= te_pointer;
                cmp_actual_index <= 7'd0;
                cmp_index_base <= 8'd4;
                cmp_diffs <= (!te_no_payload && te_length != tbuf_length) ? 2'd1 : 2'd0;
                cmp_first <= 8'd255;
                cmp_key_diff <= 1'b0;
                tb_go(T_COMPARE);
            end

            tb_state[T_HEAD_DONE]: begin
                if (cmp_exact_q) begin
                    tb_set_valid <= 1'b1;
                    matched_pulse <= 1'b1;
                    gap_mode <= 1'b0;
                    posted_release[tbuf[0]] <= 1'b1;
                    tb_go(T_END);
                end else begin
                    tpos <= head_position + 8'd1;
                    tpos_step <= 1'b1;
                    tb_go(T_AHEAD);
                end
            end

            // look-ahead over the next 16 pending posted entries
            tb_state[T_AHEAD]: begin
                te <= list_entry_q;
                if (!tpos_steady || !list_write_steady) begin
                    tb_go(T_AHEAD);
                end else if (tpos_at_write || ahead_count[4]) begin
                    te <= head_entry;
                    tb_go(T_NOT_FOUND);
                end else if (!list_pending) begin
                    tpos <= tpos + 8'd1;
                    tpos_step <= 1'b1;
                end else begin
                    tb_compare_return <= TB_ONE << T_AHEAD_DONE;
                    tb_go(T_HEAD_WAIT);
                end
            end

            tb_state[T_AHEAD_DONE]: begin
                if (cmp_exact_q) begin
                    held <= 1'b1;
                    held_buffer <= tbuf[0];
                    held_entry <= te;
                    held_position <= tpos;
                    posted_release[tbuf[0]] <= 1'b1;
                    tb_go(T_END);
                end else begin
                    tpos <= tpos + 8'd1;
                    tpos_step <= 1'b1;
                    tb_go(T_AHEAD);
                end
            end

            tb_state[T_NOT_FOUND]: begin
                if (!save_key_diff) begin
                    tb_set_valid <= 1'b1;
                    tb_meta_return <= TB_ONE << T_MISMATCH_LOG;
                    meta_step <= 3'd0;
                    tb_go(T_META);
                end else begin
                    tb_unexpected_return <= TB_ONE << T_END;
                    tb_go(T_UNEXPECTED);
                end
            end

            tb_state[T_MISMATCH_LOG]: begin
                posted_release[tbuf[0]] <= 1'b1;
                tb_log_return <= TB_ONE << T_END;
                tb_go(T_LOG);
            end

            // with an arrival held, look for the continuation after it
            tb_state[T_HELD_NEXT]: begin
                te <= list_entry_q;
                if (!tpos_steady || !list_write_steady) begin
                    tb_go(T_HELD_NEXT);
                end else if (tpos_at_write) begin
                    tb_go(T_HELD_HEAD);
                end else if (!list_pending) begin
                    tpos <= tpos + 8'd1;
                    tpos_step <= 1'b1;
                end else begin
                    next_posted <= list_entry_q;
                    tb_compare_return <= TB_ONE << T_HELD_NEXT_DONE;
                    tb_go(T_HEAD_WAIT);
                end
            end

            tb_state[T_HELD_NEXT_DONE]: begin
                if (cmp_exact_q) begin
                    tpos <= head_position;
                    tpos_step <= 1'b1;
                    tb_go(T_SKIP);
                end else begin
                    tb_go(T_HELD_HEAD);
                end
            end

            // entries from the head up to the held match are missing
            tb_state[T_SKIP]: begin
                te <= list_entry_q;
                if (!tpos_steady) begin
                    tb_go(T_SKIP);
                end else if (tpos_at_held) begin
                    tb_go(T_HELD_MATCH);
                end else if (!list_pending) begin
                    tpos <= tpos + 8'd1;
                    tpos_step <= 1'b1;
                end else begin
                    tb_set_valid <= 1'b1;
                    tb_meta_return <= TB_ONE << T_SKIP_LOG;
                    meta_step <= 3'd0;
                    tb_go(T_META);
                end
            end

            tb_state[T_SKIP_LOG]: begin
                tpos <= tpos + 8'd1;
                tpos_step <= 1'b1;
                tb_log_return <= TB_ONE << T_SKIP;
                tb_go(T_LOG);
            end

            tb_state[T_HELD_MATCH]: begin
                tb_set_valid <= 1'b1;
                matched_pulse <= 1'b1;
                held <= 1'b0;
                te <= next_posted;
                tb_go(T_HEAD_DONE);
                // the continuation matched exactly, so T_HEAD_DONE retires it
                cmp_diffs <= 2'd0;
            end

            tb_state[T_HELD_HEAD]: begin
                te <= head_entry;
                if (!head_found) begin
                    tb_unexpected_return <= TB_ONE << T_END;
                    tb_go(T_UNEXPECTED);
                end else begin
                    tb_compare_return <= TB_ONE << T_HELD_HEAD_DONE;
                    tb_go(T_HEAD_WAIT);
                end
            end

            tb_state[T_HELD_HEAD_DONE]: begin
                if (cmp_exact_q) begin
                    // the held arrival was the extra one
                    held <= 1'b0;
                    tb_set_valid <= 1'b1;
                    matched_pulse <= 1'b1;
                    gap_mode <= 1'b0;
                    posted_release[tbuf[0]] <= 1'b1;
                    tbuf <= {1'b0, held_buffer};
                    tb_unexpected_return <= TB_ONE << T_END;
                    tb_go(T_UNEXPECTED);
                end else begin
                    tb_unexpected_return <= TB_ONE << T_END;
                    tb_go(T_UNEXPECTED);
                end
            end

            // arrival in tbuf matches nothing; named after the scoreboard head
            // A completion stays in its buffer until its entry has been
            // formed, because the next arrival overwrites the header.
            tb_state[T_UNEXPECTED]: begin
                if (tbuf != 2'd2)
                    posted_release[tbuf[0]] <= 1'b1;
                if (gap_mode) begin
                    if (tbuf == 2'd2)
                        completion_release <= 1'b1;
                    discard_pulse <= 1'b1;
                    tb_state <= tb_unexpected_return;
                end else begin
                    lg_named <= tail_valid;
                    te <= pending_tail;
                    tb_meta_return <= TB_ONE << T_UNEXPECTED_LOG;
                    meta_step <= 3'd0;
                    tb_go(T_META);
                end
            end

            tb_state[T_UNEXPECTED_LOG]: begin
                if (tbuf == 2'd2)
                    completion_release <= 1'b1;
                tb_log_return <= tb_unexpected_return;
                tb_go(T_LOG);
            end

            // completion arrival, matched through its tag
            tb_state[T_CPL]: begin
                // the compare is set up whatever the tag state, because
                // only the compare below reads it
                cmp_completion <= 1'b1;
                cmp_j <= 8'd0;
                cmp_end <= 8'd4;
                cmp_more <= 1'b1;
                cmp_index_base <= 8'd4;
                cmp_diffs <= 2'd0;
                cmp_first <= 8'd255;
                cmp_key_diff <= 1'b0;
                cpl_length <= tbuf_length;
                cpl_no_data <= !tbuf_header[126];
                cpl_remaining <= arrival_remaining[12:2];
                cpl_index <= 8'd0;
                cpl_entry_valid <= tt_has_entry;
                te <= tt_entry;
                cpl_first_entry <= tt_entry;
                lg_argument <= tt;
                case (tt_state)
                T_BUSY: begin
                    if (tt_has_entry) begin
                        tb_compare_return <= TB_ONE << T_CPL_WAIT;
                        tb_go(T_COMPARE);
                    end else if (b_gone || gap_mode) begin
                        // its captured completion lies outside the segment
                        discard_pulse <= 1'b1;
                        completion_release <= 1'b1;
                        tag_write <= 1'b1;
                        tb_go(T_END);
                    end else if (park_over) begin
                        // no captured completion came in time, and the rest
                        // of the request finds its tag released
                        tag_write <= 1'b1;
                        if (!arrival_closes) begin
                            quarantine_we <= 1'b1;
                        end
                        lg_class <= C_CPL_UNEXPECTED;
                        tb_unexpected_return <= TB_ONE << T_END;
                        tb_go(T_UNEXPECTED);
                    end else begin
                        completion_parked <= 1'b1;
                        park_waiting <= 1'b1;
                        tb_go(T_END);
                    end
                end
                T_QUAR: begin
                    tag_write <= 1'b1;
                    lg_class <= C_CPL_LATE;
                    tb_unexpected_return <= TB_ONE << T_END;
                    lg_named <= tail_valid;
                    te <= pending_tail;
                    tb_meta_return <= TB_ONE << T_UNEXPECTED_LOG;
                    meta_step <= 3'd0;
                    tb_go(T_META);
                end
                default: begin
                    lg_class <= C_CPL_UNEXPECTED;
                    tb_unexpected_return <= TB_ONE << T_END;
                    tb_go(T_UNEXPECTED);
                end
                endcase
            end

            // walk the captured completions of the request by DW position
            tb_state[T_CPL_SEGMENT]: begin
                if (walk_end) begin
                    tb_go(T_CPL_END);
                end else if (walk_missing) begin
                    if (cmp_first == 8'd255) begin
                        cmp_first <= 8'd4 + cpl_index;
                    end
                    cmp_diffs <= cmp_diffs == 2'd0 ? 2'd1 : 2'd2;
                    cpl_index <= cpl_length;
                    tb_go(T_CPL_WAIT);
                end else if (walk_whole) begin
                    cpl_index <= cpl_length;
                    tb_go(T_CPL_WAIT);
                end else if (segment_over) begin
                    if (cmp_first == 8'd255)
                        cmp_first <= 8'd4 + cpl_index;
                    cmp_diffs <= cmp_diffs == 2'd0 ? 2'd1 : 2'd2;
                    cpl_index <= cpl_index + 8'd1;
                    tb_go(T_CPL_WAIT);
                end else if (segment_past) begin
                    tb_set_valid <= 1'b1;
                    matched_pulse <= cmp_diffs == 2'd0;
                    {cpl_entry_valid, te} <= te_next;
                    tb_go(T_CPL_WAIT);
                end else begin
                    cpl_offset <= segment_offset;
                    cpl_segment <= segment_length;
                    cmp_j <= 8'd4;
                    cmp_end <= 8'd4 + segment_length;
                    cmp_more <= segment_length != 8'd0;
                    cmp_expected_address <= segment_address;
                    cmp_actual_index <= cpl_index[6:0];
                    cmp_index_base <= 8'd4 + cpl_index;
                    tb_compare_return <= TB_ONE << T_CPL_SEGMENT_DONE;
                    tb_go(T_COMPARE);
                end
            end

            tb_state[T_CPL_WAIT]: begin
                tb_go(T_CPL_WAIT_INFO);
            end

            tb_state[T_CPL_WAIT_INFO]: begin
                tb_go(T_CPL_WAIT_RAM);
            end

            tb_state[T_CPL_WAIT_RAM]: begin
                tb_go(T_CPL_SEGMENT);
            end

            tb_state[T_HEAD_WAIT]: begin
                tb_go(T_HEAD_RAM);
            end

            tb_state[T_HEAD_RAM]: begin
                tb_go(T_HEAD);
            end

            tb_state[T_CPL_WAIT_TAG]: begin
                tb_go(T_CPL);
            end

            tb_state[T_ALLOC_WAIT_TAG]: begin
                tb_go(T_ALLOC_REUSE);
            end

            tb_state[T_CPL_SEGMENT_DONE]: begin
                cpl_index <= cpl_index + cpl_segment;
                if (segment_ends) begin
                    tb_set_valid <= 1'b1;
                    matched_pulse <= cmp_diffs == 2'd0;
                    {cpl_entry_valid, te} <= te_next;
                end
                tb_go(T_CPL_WAIT);
            end

            tb_state[T_CPL_END]: begin
                completion_release <= 1'b1;
                if (cpl_closes) begin
                    tag_write <= 1'b1;
                    tag_has_write <= 1'b1;
                    if (cpl_entry_valid && (cpl_no_data || te_status != 2'd0 || te_no_payload)) begin
                        tb_set_valid <= 1'b1;
                        matched_pulse <= cmp_diffs == 2'd0;
                    end
                end else begin
                    tag_has_write <= 1'b1;
                end
                if (cmp_diffs == 2'd0) begin
                    gap_mode <= 1'b0;
                    tb_go(T_END);
                end else begin
                    te <= cpl_first_entry;
                    tb_meta_return <= TB_ONE << T_CPL_LOG;
                    meta_step <= 3'd0;
                    tb_go(T_META);
                end
            end

            tb_state[T_CPL_LOG]: begin
                tb_log_return <= TB_ONE << T_END;
                tb_go(T_LOG);
            end

            // gap: every request still outstanding has lost its captured
            // completion, so its tag waits in the quarantine FIFO as released
            tb_state[T_FLUSH]: begin
                // two cycles a tag, so the registered tag state keeps up
                flush_phase <= !flush_phase;
                if (flush_phase)
                    tt <= tt + 8'd1;
                if (flush_phase && tt_busy) begin
                    tag_write <= 1'b1;
                    tag_has_write <= 1'b1;
                    quarantine_we <= 1'b1;
                end
                if (flush_phase && tt == 8'd255) begin
                    if (completion_full)
                        discard_pulse <= 1'b1;
                    completion_release <= completion_full;
                    posted_release <= posted_full;
                    flush_ack_r <= 1'b1;
                    tb_go(T_END);
                end
            end

            default: begin
                // one idle cycle between operations lets the registered
                // LUT RAM writes land before the next operation reads
                tb_go(T_IDLE);
            end
            endcase
        end
    end

    // Sequencer data registers
    // Every operation writes these before it reads them, and the write data
    // of a table only counts with its enable, so they load on the sequencer
    // state alone. The clear, the gap flush and the sweep then stay
    // off their enables and resets, which are the deep end of the clear's
    // fanout. A clear in mid-operation may load one of them once more, which
    // nothing reads.

    // captured table write data, taken with captured_we
    always @(posedge core_clk) begin
        if (sweeping) begin
            captured_wa <= sweep_index;
            captured_wd <= 34'd0;
        end else if (tb_state[T_PAIR_SET]) begin
            captured_wa <= ld_header[47:40];
            captured_wd <= {pair_generation, 1'b1, pair_final, pair_entry[27:7], ld_entry};
        end else if (tb_state[T_COMMIT]) begin
            captured_wa <= ld_header[79:72];
            captured_wd <= {4'd0, 2'b10, queue_alloc_index, 1'b0, 8'd0, queue_alloc_index, 7'd0};
        end else if (tb_state[T_ALLOC_SET]) begin
            captured_wa <= is_meta[51:44];
            captured_wd <= {tt_generation + 4'd1, captured_q[29:22], 1'b1, tt, captured_q[12:0]};
        end
    end

    // table write data, taken with the write enables of the sequencer
    always @(posedge core_clk) begin
        (* parallel_case *)
        case (1'b1)
        tb_state[T_PAIR_SET]: begin
            next_wa <= ld_entry;
            next_wd <= 8'd0;
            entry_tag_wa <= ld_entry;
            entry_tag_wd <= pair_entry[21] ? {1'b1, tt, tt_generation} : 13'd0;
            tag_has_value <= 1'b1;
            tag_entry_wd <= ld_entry;
            side_wa <= pair_entry[12:7];
            side_wd <= {1'b1, ld_entry};
        end
        tb_state[T_PAIR_LINK]: begin
            next_wa <= pair_entry[6:0];
            next_wd <= {1'b1, ld_entry};
        end
        tb_state[T_COMMIT]: begin
            side_wa <= queue_alloc_index;
            side_wd <= 8'd0;
        end
        tb_state[T_CLOSE]: begin
            tag_write_state <= 2'b11;
            tag_has_value <= 1'b0;
        end
        tb_state[T_ALLOC_SET]: begin
            tag_write_state <= {alloc_release, 1'b1};
            tag_generation_wd <= tt_generation + 4'd1;
            tag_owner_wa <= tt;
            tag_owner_wd <= {n_stamp_q, is_meta[11:0]};
            tag_has_value <= side_q[7];
            tag_entry_wd <= side_q[6:0];
        end
        tb_state[T_WALK]: begin
            entry_tag_wa <= te;
            entry_tag_wd <= {1'b1, alloc_tag_r, alloc_generation};
        end
        tb_state[T_EXPIRE_LOG]: begin
            tag_write_state <= 2'b10;
            tag_has_value <= 1'b0;
        end
        tb_state[T_CPL]: begin
            tag_write_state <= tt_state == T_QUAR ||
                               (tt_state == T_BUSY && !tt_has_entry && !b_gone && !gap_mode && !arrival_closes) ?
                               2'b11 : 2'b00;
        end
        tb_state[T_CPL_END]: begin
            tag_write_state <= 2'b00;
            tag_has_value <= !cpl_closes && cpl_entry_valid;
            if (!cpl_closes)
                tag_entry_wd <= te;
        end
        tb_state[T_FLUSH]: begin
            tag_write_state <= 2'b11;
            tag_has_value <= 1'b0;
        end
        default: begin
        end
        endcase
    end

    // completion wait for its captured completion
    // The wait counts like a rule 7 timer, from the arrival's first look at
    // its tag, and a REPLAY_TIMEOUT of 2^31 or more never ends it.
    always @(posedge core_clk) begin
        if (!park_waiting)
            park_count <= 32'd0;
        else if (!freeze && !stop_link && running_r_w && !park_count[31])
            park_count <= park_count + {30'd0, emu_ticks};
        park_over <= park_waiting && !completion_release && park_count >= timeout && !park_count[31];
    end

    // Whether the completion in buffer 2 ends its request, over two
    // registers. The buffer stands from the cycle after its last DW, and
    // T_CPL comes three cycles later at the earliest.
    wire [11:0]  completion_byte_count = arrival_header[2][75:64];
    wire [1:0]   completion_lower = arrival_header[2][33:32];
    wire         completion_data = arrival_header[2][126];
    reg  [12:0]  completion_remaining;
    reg          completion_no_data;
    reg  [7:0]   completion_length;

    always @(posedge core_clk) begin
        completion_remaining <= {completion_byte_count == 12'd0, completion_byte_count} +
                                {11'd0, completion_lower} + 13'd3;
        completion_no_data <= !completion_data;
        completion_length <= arrival_length[2];
        arrival_closes <= completion_no_data || completion_remaining[12:2] <= {3'd0, completion_length};
    end

    // first difference of a compare
    always @(posedge core_clk) begin
        if (tb_state[T_HEAD] || tb_state[T_CPL] ||
            (tb_state[T_CPL_SEGMENT] && !walk_end && walk_missing && cmp_first == 8'd255)) begin
            cmp_expected <= 32'd0;
            cmp_actual <= 32'd0;
        end else if (tb_state[T_COMPARE] && cmp_pipe[4] && cmp_differs && cmp_first == 8'd255) begin
            cmp_expected <= cmp_expected5;
            cmp_actual <= cmp_actual5;
        end
    end

    // head results over the look-ahead, which only T_HEAD_DONE enters
    always @(posedge core_clk) begin
        if (tb_state[T_HEAD_DONE]) begin
            save_diffs <= cmp_diffs;
            save_first <= cmp_first;
            save_expected <= cmp_expected;
            save_actual <= cmp_actual;
            save_key_diff <= cmp_key_diff;
            ahead_count <= 8'd0;
        end else if (tb_state[T_AHEAD_DONE] && !cmp_exact_q) begin
            ahead_count <= ahead_count + 8'd1;
        end
        if (tb_state[T_ALLOC_REUSE]) begin
            alloc_old_seq <= tag_owner_data[11:0];
            alloc_old_stamp <= tag_owner_data[59:12];
        end
    end

    // log entry for T_LOG, set in the state before it
    always @(posedge core_clk) begin
        (* parallel_case *)
        case (1'b1)
        tb_state[T_ALLOC_SET]: begin
            pend_word0 <= word0(C_TAG_REUSE, 1'b0, 2'd0, 1'b0, 8'd0, tt);
            pend_word1 <= {8'hFF, alloc_old_seq, 12'd0};
            pend_stamp <= alloc_old_stamp;
            pend_expected <= 32'd0;
            pend_actual <= 32'd0;
        end
        tb_state[T_EXPIRE_LOG]: begin
            pend_word0 <= word0(expiry_kind_q == K_CPL ? C_CPL_TIMEOUT :
                                expiry_kind_q == K_READ ? C_READ_TIMEOUT : C_POSTED_TIMEOUT,
                                1'b1, te_status, 1'b0, meta_type, expiry_kind_q == K_CPL ? tt : 8'd0);
            pend_word1 <= {8'hFF, meta_word5[31:20], 12'd0};
            pend_stamp <= {meta_word5[15:0], meta_stamp_low};
            pend_expected <= 32'd0;
            pend_actual <= 32'd0;
        end
        tb_state[T_MISMATCH_LOG]: begin
            pend_word0 <= word0(C_POSTED_MISMATCH, 1'b1, te_status, save_diffs == 2'd2, meta_type, 8'd0);
            pend_word1 <= {save_first, meta_word5[31:20], 12'd0};
            pend_stamp <= {meta_word5[15:0], meta_stamp_low};
            pend_expected <= save_expected;
            pend_actual <= save_actual;
        end
        tb_state[T_SKIP_LOG]: begin
            pend_word0 <= word0(C_POSTED_MISSING, 1'b1, te_status, 1'b0, meta_type, 8'd0);
            pend_word1 <= {8'hFF, meta_word5[31:20], 12'd0};
            pend_stamp <= {meta_word5[15:0], meta_stamp_low};
            pend_expected <= 32'd0;
            pend_actual <= 32'd0;
        end
        tb_state[T_UNEXPECTED_LOG]: begin
            pend_word0 <= word0(tbuf == 2'd2 ? lg_class : C_POSTED_UNEXPECTED, 1'b1, 2'd0, 1'b0,
                                tbuf_header[127:120], tbuf == 2'd2 ? lg_argument : 8'd0);
            pend_word1 <= {8'hFF, lg_named ? meta_word5[31:20] : 12'd0, 12'd0};
            pend_stamp <= lg_named ? {meta_word5[15:0], meta_stamp_low} : 48'd0;
            pend_expected <= 32'd0;
            pend_actual <= tbuf_header[127:96];
        end
        tb_state[T_CPL_LOG]: begin
            pend_word0 <= word0(C_CPL_MISMATCH, 1'b1, te_status, cmp_diffs == 2'd2, meta_type, 8'd0);
            pend_word1 <= {cmp_first, meta_word5[31:20], 12'd0};
            pend_stamp <= {meta_word5[15:0], meta_stamp_low};
            pend_expected <= cmp_expected;
            pend_actual <= cmp_actual;
        end
        default: begin
        end
        endcase
    end

    // ------------------------------------------------------------------
    // Counters and status

    wire unused_inputs = &{1'b0, a_event_arg, b_event_arg, link_up, a_dw0, b_dw0, resend_dw0, resend_payload[10:8],
                           is_meta[52], ld_remaining[1:0],
                           meta_word5[19:16], arrival_remaining[1:0], captured_read_data[35:34],
                           completion_remaining[1:0]};

    reg unpaired_pending;
    reg unpaired_pulse;
    wire reads_unpaired;

    always @(posedge core_clk) begin
        if (clear_count) begin
            unpaired_pending <= 1'b0;
            unpaired_pulse <= 1'b0;
        end else begin
            unpaired_pulse <= ld_unpaired | reads_unpaired | unpaired_pending;
            unpaired_pending <= (ld_unpaired & reads_unpaired) |
                                (unpaired_pending & (ld_unpaired | reads_unpaired));
        end
    end

    assign count_unpaired = unpaired_pulse;
    assign count_gap_discard = discard_pulse;
    // A posted or completion match and a read's first claim can fall in one cycle.
    assign count_matched = {1'b0, matched_pulse} + {1'b0, read_matched_valid};

    always @(posedge core_clk) begin
        if (clear_count)
            done_r <= 1'b0;
        else if (span_found_r && a_gone && b_gone && ld_at[L_BOUND] && queue_empty &&
                 free_tail == sb_head && !held && tb_state[T_IDLE] && !completion_full &&
                 !posted_pending && lc_empty && !rl_valid_r && !aside_any)
            done_r <= 1'b1;
    end

    reg running_r;
    always @(posedge core_clk) begin
        running_r <= run_q && !done_r && !stop_bad && !stop_link;
    end
    assign running_r_w = running_r;

    assign running = running_r;
    assign done = done_r;
    assign link_reset_stop = stop_link;

    // ------------------------------------------------------------------
    // Read list, completion store and builder

    replay_reads reads (
        .core_clk(core_clk),
        .core_rst(core_rst),
        // the read side registers the run bit itself
        .run(run),
        .segment_flush(seg_flush_copy[FLUSH_READS]),
        .timeout(timeout),
        .mps(mps),
        .freeze(freeze),
        .emu_ticks(emu_ticks),

        .rl_valid(rl_valid_r),
        .rl_ready(rl_ready),
        .rl_entry(rl_entry_r),
        .rl_header(rl_header_r),
        .rl_stamp(rl_stamp_r),
        .rl_seq(rl_seq_r),
        .rl_status(rl_status_r),
        .rl_waiting(rl_waiting),
        .reads_close(reads_close),

        .lc_valid(lc_valid_r),
        .lc_ready(lc_ready),
        .lc_first(lc_first_r),
        .lc_last(lc_last_r),
        .lc_header(lc_header_r),
        .lc_data(lc_data_r),
        .lc_posted_count(lc_posted_r),
        .lc_stamp(lc_stamp_r),
        .lc_seq(lc_seq_r),
        .lc_status(lc_status_r),
        .unpaired(reads_unpaired),

        .posted_issued(posted_issued),
        .down_done_stamp(down_done_valid ? down_done : b_last + 48'h0000_0100_0000),
        .head_seq(head_seq),
        .head_stamp(head_stamp),
        .read_expire_valid(read_expire_valid),
        .read_expire_entry(read_expire_entry),
        .read_matched_valid(read_matched_valid),
        .read_matched_entry(read_matched_entry),
        .read_retired_valid(read_retired_valid),
        .read_retired_entry(read_retired_entry),
        .report_room(reports_room),
        .compare_mask(compare_mask),

        .rxn_valid(rxn_valid),
        .rxn_data(rxn_data),
        .rxn_last(rxn_last),
        .rxn_ready(rxn_ready),

        .txc_valid(txc_valid),
        .txc_data(txc_data),
        .txc_last(txc_last),
        .txc_posted_count(txc_posted_count),
        .txc_room(txc_room),
        .count_built(count_built),

        .log_valid(rd_log_valid),
        .log_ready(rd_log_ready),
        .log_word0(rd_log_word0),
        .log_word1(rd_log_word1),
        .log_stamp(rd_log_stamp),
        .log_expected(rd_log_expected),
        .log_actual(rd_log_actual)
    );

endmodule
