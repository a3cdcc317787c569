// Replay subsystem testbench: engine, link and log fed from record stream files
`timescale 1ps/1ps

module replay_subsystem_tb;

    localparam CORE_PERIOD_PS = 10000;

    localparam [13:0] REPLAY_CONTROL = 14'h2800;
    localparam [13:0] REPLAY_STATUS  = 14'h2801;
    localparam [13:0] REPLAY_TIMEOUT = 14'h2802;
    localparam [13:0] REPLAY_TAGS    = 14'h2803;
    localparam [13:0] REPLAY_MPS     = 14'h2804;
    localparam [13:0] REPLAY_COMPARE = 14'h2805;
    localparam [13:0] UNPAIRED       = 14'h2808;
    localparam [13:0] LOG_WORD0      = 14'h2810;

    // Clocks and resets
    reg core_clk = 1'b0;
    always #(CORE_PERIOD_PS / 2) core_clk = ~core_clk;

    reg board_rst = 1'b1;
    initial #(20 * CORE_PERIOD_PS) board_rst = 1'b0;

    wire emu_clk;
    wire emu_rst_n;
    wire core_reset_request;
    wire core_rst;
    wire emu_rst;

    reset_sync core_reset_sync (
        .clock(core_clk),
        .async_reset(board_rst | core_reset_request),
        .reset(core_rst)
    );

    reset_sync emu_reset_sync (
        .clock(emu_clk),
        .async_reset(board_rst | ~emu_rst_n),
        .reset(emu_rst)
    );

    // Time base, one tick per core_clk cycle
    reg [47:0] time_now = 48'd0;
    reg [63:0] anchor_ps = 64'd0;

    always @(posedge core_clk) begin
        time_now <= time_now + 48'd1;
        if (time_now == 48'd0)
            anchor_ps <= $time;
    end

    // Register bus, registered once on its way to block 10 as in the image
    reg        reg_write = 1'b0;
    reg        reg_read = 1'b0;
    reg [13:0] reg_addr = 14'd0;
    reg [31:0] reg_wdata = 32'd0;

    reg        bus_r_write = 1'b0;
    reg        bus_r_read = 1'b0;
    reg [13:0] bus_r_addr;
    reg [31:0] bus_r_wdata;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            bus_r_write <= 1'b0;
            bus_r_read <= 1'b0;
        end else begin
            bus_r_write <= reg_write;
            bus_r_read <= reg_read;
        end
    end

    always @(posedge core_clk) begin
        bus_r_addr <= reg_addr;
        bus_r_wdata <= reg_wdata;
    end

    // Run bit as the register file passes it on, no region is ever refused here
    wire replay_request;
    wire replay_refused = 1'b0;
    reg  replay_active;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            replay_active <= 1'b0;
        else
            replay_active <= replay_request && !replay_refused;
    end

    // Record streams
    wire         a_valid;
    wire         a_ready;
    wire [1:0]   a_beat;
    wire [127:0] a_header;
    wire [47:0]  a_stamp;
    wire [11:0]  a_seq;
    wire         a_header_only;
    wire [31:0]  a_data;
    wire [1:0]   a_status;
    wire [2:0]   a_event;
    wire [15:0]  a_event_arg;
    wire         a_stream_done;
    wire [31:0]  a_beats;
    wire [31:0]  a_lines;
    wire         a_file_error;

    wire         b_valid;
    wire         b_ready;
    wire [1:0]   b_beat;
    wire [127:0] b_header;
    wire [47:0]  b_stamp;
    wire [11:0]  b_seq;
    wire         b_header_only;
    wire [31:0]  b_data;
    wire [1:0]   b_status;
    wire [2:0]   b_event;
    wire [15:0]  b_event_arg;
    wire         b_stream_done;
    wire [31:0]  b_beats;
    wire [31:0]  b_lines;
    wire         b_file_error;

    record_source #(.PLUSARG("ring_a=%s"), .SEED_OFFSET(11)) source_a (
        .clk(core_clk),
        .rst(core_rst),
        .run(replay_active),
        .valid(a_valid),
        .ready(a_ready),
        .beat(a_beat),
        .header(a_header),
        .stamp(a_stamp),
        .seq(a_seq),
        .header_only(a_header_only),
        .data(a_data),
        .status(a_status),
        .event_code(a_event),
        .event_arg(a_event_arg),
        .done(a_stream_done),
        .beats_taken(a_beats),
        .lines_read(a_lines),
        .file_error(a_file_error)
    );

    record_source #(.PLUSARG("ring_b=%s"), .SEED_OFFSET(23)) source_b (
        .clk(core_clk),
        .rst(core_rst),
        .run(replay_active),
        .valid(b_valid),
        .ready(b_ready),
        .beat(b_beat),
        .header(b_header),
        .stamp(b_stamp),
        .seq(b_seq),
        .header_only(b_header_only),
        .data(b_data),
        .status(b_status),
        .event_code(b_event),
        .event_arg(b_event_arg),
        .done(b_stream_done),
        .beats_taken(b_beats),
        .lines_read(b_lines),
        .file_error(b_file_error)
    );

    // Emulator pins
    wire        emu_link_rst_n;
    wire [15:0] emu_tx_data;
    wire        emu_tx_valid;
    wire        emu_tx_last;
    wire        emu_tx_credit;
    wire [1:0]  emu_tx_credit_class;
    wire [15:0] emu_rx_data;
    wire        emu_rx_valid;
    wire        emu_rx_last;
    wire        emu_rx_credit;
    wire [1:0]  emu_rx_credit_class;

    reg         endpoint_start = 1'b0;
    wire        endpoint_finished;
    wire [31:0] endpoint_errors;

    endpoint_model endpoint (
        .emu_clk(emu_clk),
        .start(endpoint_start),
        .host_rst_n(1'b1),
        .emu_rst_n(emu_rst_n),
        .emu_link_rst_n(emu_link_rst_n),
        .emu_tx_data(emu_tx_data),
        .emu_tx_valid(emu_tx_valid),
        .emu_tx_last(emu_tx_last),
        .emu_tx_credit(emu_tx_credit),
        .emu_tx_credit_class(emu_tx_credit_class),
        .emu_rx_data(emu_rx_data),
        .emu_rx_valid(emu_rx_valid),
        .emu_rx_last(emu_rx_last),
        .emu_rx_credit(emu_rx_credit),
        .emu_rx_credit_class(emu_rx_credit_class),
        .core_reset_request(core_reset_request),
        .finished(endpoint_finished),
        .errors(endpoint_errors)
    );

    // Emulator link
    wire [127:0] emu_link_check;
    wire        txp_valid;
    wire [31:0] txp_data;
    wire        txp_last;
    wire        txp_room;
    wire        txn_valid;
    wire [31:0] txn_data;
    wire        txn_last;
    wire [15:0] txn_posted_count;
    wire        txn_room;
    wire        txc_valid;
    wire [31:0] txc_data;
    wire        txc_last;
    wire [15:0] txc_posted_count;
    wire        txc_room;
    wire        rxp_valid;
    wire [31:0] rxp_data;
    wire        rxp_last;
    wire        rxp_ready;
    wire        rxn_valid;
    wire [31:0] rxn_data;
    wire        rxn_last;
    wire        rxn_ready;
    wire        rxc_valid;
    wire [31:0] rxc_data;
    wire        rxc_last;
    wire        rxc_ready;
    wire        log_full;
    wire        link_up;
    wire        link_reset_pulse;
    wire        framing_error_pulse;
    wire        credit_error_pulse;
    wire [1:0]  emu_ticks;

    // A run bit that falls resets the link for 16 cycles
    reg       replay_active_last;
    reg [4:0] replay_stop_timer;

    always @(posedge core_clk) begin
        if (core_rst) begin
            replay_active_last <= 1'b0;
            replay_stop_timer <= 5'd0;
        end else begin
            replay_active_last <= replay_active;
            if (replay_active_last && !replay_active)
                replay_stop_timer <= 5'd16;
            else if (replay_stop_timer != 5'd0)
                replay_stop_timer <= replay_stop_timer - 5'd1;
        end
    end

    emu_link emulator_link (
        .emu_clk(emu_clk),
        .emu_rst(emu_rst),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .link_reset_async(board_rst | core_rst | (replay_stop_timer != 5'd0)),
        .emu_rst_n_i(emu_rst_n),
        .emu_link_rst_n_o(emu_link_rst_n),
        .emu_rx_data_i(emu_rx_data),
        .emu_rx_valid_i(emu_rx_valid),
        .emu_rx_last_i(emu_rx_last),
        .emu_rx_credit_o(emu_rx_credit),
        .emu_rx_credit_class_o(emu_rx_credit_class),
        .emu_tx_data_o(emu_tx_data),
        .emu_tx_valid_o(emu_tx_valid),
        .emu_tx_last_o(emu_tx_last),
        .emu_tx_credit_i(emu_tx_credit),
        .emu_tx_credit_class_i(emu_tx_credit_class),
        .txp_valid(txp_valid),
        .txp_data(txp_data),
        .txp_last(txp_last),
        .txp_room(txp_room),
        .txn_valid(txn_valid),
        .txn_data(txn_data),
        .txn_last(txn_last),
        .txn_posted_count(txn_posted_count),
        .txn_room(txn_room),
        .txc_valid(txc_valid),
        .txc_data(txc_data),
        .txc_last(txc_last),
        .txc_posted_count(txc_posted_count),
        .txc_room(txc_room),
        .rxp_valid(rxp_valid),
        .rxp_data(rxp_data),
        .rxp_last(rxp_last),
        .rxp_ready(rxp_ready),
        .rxn_valid(rxn_valid),
        .rxn_data(rxn_data),
        .rxn_last(rxn_last),
        .rxn_ready(rxn_ready),
        .rxc_valid(rxc_valid),
        .rxc_data(rxc_data),
        .rxc_last(rxc_last),
        .rxc_ready(rxc_ready),
        .freeze(log_full),
        .link_up(link_up),
        .link_reset_pulse(link_reset_pulse),
        .framing_error_pulse(framing_error_pulse),
        .credit_error_pulse(credit_error_pulse),
        .emu_ticks(emu_ticks),
        .link_check(emu_link_check)
    );

    // Replay engine and mismatch log
    wire [31:0] replay_timeout;
    wire [8:0]  replay_tags;
    wire [1:0]  replay_mps;
    wire [1:0]  replay_compare_mask;
    wire        replay_running;
    wire        replay_done;
    wire        replay_link_reset_stop;
    wire        replay_span_found;
    wire        count_unpaired;
    wire        count_gap_discard;
    wire        count_issued;
    wire [1:0]  count_matched;
    wire        count_built;
    wire        log_valid;
    wire        log_ready;
    wire [31:0] log_word0;
    wire [31:0] log_word1;
    wire [47:0] log_stamp;
    wire [31:0] log_expected;
    wire [31:0] log_actual;
    wire        log_not_empty;
    wire [31:0] replay_rdata;

    replay_engine replay (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .run(replay_active),
        .timeout(replay_timeout),
        .tags(replay_tags),
        .mps(replay_mps),
        .compare_mask(replay_compare_mask),
        .running(replay_running),
        .done(replay_done),
        .link_reset_stop(replay_link_reset_stop),
        .span_found(replay_span_found),
        .count_unpaired(count_unpaired),
        .count_gap_discard(count_gap_discard),
        .count_issued(count_issued),
        .count_matched(count_matched),
        .count_built(count_built),
        .a_valid(a_valid),
        .a_ready(a_ready),
        .a_beat(a_beat),
        .a_header(a_header),
        .a_stamp(a_stamp),
        .a_seq(a_seq),
        .a_header_only(a_header_only),
        .a_data(a_data),
        .a_status(a_status),
        .a_event(a_event),
        .a_event_arg(a_event_arg),
        .a_stream_done(a_stream_done),
        .b_valid(b_valid),
        .b_ready(b_ready),
        .b_beat(b_beat),
        .b_header(b_header),
        .b_stamp(b_stamp),
        .b_seq(b_seq),
        .b_header_only(b_header_only),
        .b_data(b_data),
        .b_status(b_status),
        .b_event(b_event),
        .b_event_arg(b_event_arg),
        .b_stream_done(b_stream_done),
        .txp_valid(txp_valid),
        .txp_data(txp_data),
        .txp_last(txp_last),
        .txp_room(txp_room),
        .txn_valid(txn_valid),
        .txn_data(txn_data),
        .txn_last(txn_last),
        .txn_posted_count(txn_posted_count),
        .txn_room(txn_room),
        .txc_valid(txc_valid),
        .txc_data(txc_data),
        .txc_last(txc_last),
        .txc_posted_count(txc_posted_count),
        .txc_room(txc_room),
        .rxp_valid(rxp_valid),
        .rxp_data(rxp_data),
        .rxp_last(rxp_last),
        .rxp_ready(rxp_ready),
        .rxn_valid(rxn_valid),
        .rxn_data(rxn_data),
        .rxn_last(rxn_last),
        .rxn_ready(rxn_ready),
        .rxc_valid(rxc_valid),
        .rxc_data(rxc_data),
        .rxc_last(rxc_last),
        .rxc_ready(rxc_ready),
        .link_up(link_up),
        .link_reset_pulse(link_reset_pulse),
        .framing_error_pulse(framing_error_pulse),
        .credit_error_pulse(credit_error_pulse),
        .emu_ticks(emu_ticks),
        .log_full(log_full),
        .log_valid(log_valid),
        .log_ready(log_ready),
        .log_word0(log_word0),
        .log_word1(log_word1),
        .log_stamp(log_stamp),
        .log_expected(log_expected),
        .log_actual(log_actual)
    );

    replay_log mismatch_log (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .reg_select(bus_r_addr[13:10] == 4'd10),
        .reg_write(bus_r_write),
        .reg_read(bus_r_read),
        .reg_addr(bus_r_addr[9:0]),
        .reg_wdata(bus_r_wdata),
        .reg_rdata(replay_rdata),
        .replay_run(replay_request),
        .replay_timeout(replay_timeout),
        .replay_tags(replay_tags),
        .replay_mps(replay_mps),
        .replay_compare_mask(replay_compare_mask),
        .status_running(replay_running),
        .status_done(replay_done),
        .status_link_reset(replay_link_reset_stop),
        .status_span_found(replay_span_found),
        .status_link_up(link_up),
        .status_region_refused(replay_refused),
        .count_unpaired(count_unpaired),
        .count_gap_discard(count_gap_discard),
        .count_issued(count_issued),
        .count_matched(count_matched),
        .count_built(count_built),
        .time_now(time_now),
        .log_valid(log_valid),
        .log_ready(log_ready),
        .log_word0(log_word0),
        .log_word1(log_word1),
        .log_stamp(log_stamp),
        .log_expected(log_expected),
        .log_actual(log_actual),
        .log_full(log_full),
        .log_not_empty(log_not_empty)
    );

`ifdef WAVES
    initial begin
        $dumpfile("waves.fst");
        $dumpvars(0, replay_subsystem_tb);
    end
`endif

    // Engine side tables against their write ports
    // Every LUT RAM table of the engine that is written through a registered
    // port must hold, after each clock edge, what that port last wrote. A
    // write that lands late or not at all is caught even when no scenario
    // reads the entry in time for it to matter.
    reg  [7:0]  side_mirror [0:63];
    reg  [7:0]  next_mirror [0:127];
    reg  [12:0] entry_tag_mirror [0:127];
    reg  [63:0] side_written = 64'd0;
    reg  [127:0] next_written = 128'd0;
    reg  [127:0] entry_tag_written = 128'd0;
    integer     table_mismatches = 0;
    integer     table_row;

    always @(posedge core_clk) begin
        if (replay.side_we) begin
            side_mirror[replay.side_wa] <= replay.side_wd;
            side_written[replay.side_wa] <= 1'b1;
        end
        if (replay.next_we) begin
            next_mirror[replay.next_wa] <= replay.next_wd;
            next_written[replay.next_wa] <= 1'b1;
        end
        if (replay.entry_tag_we) begin
            entry_tag_mirror[replay.entry_tag_wa] <= replay.entry_tag_wd;
            entry_tag_written[replay.entry_tag_wa] <= 1'b1;
        end
    end

    always @(negedge core_clk) begin
        for (table_row = 0; table_row < 128; table_row = table_row + 1) begin
            if (table_row < 64 && side_written[table_row] && replay.side[table_row] !== side_mirror[table_row])
                table_mismatches = table_mismatches + 1;
            if (next_written[table_row] && replay.next_entry[table_row] !== next_mirror[table_row])
                table_mismatches = table_mismatches + 1;
            if (entry_tag_written[table_row] && replay.entry_tag[table_row] !== entry_tag_mirror[table_row])
                table_mismatches = table_mismatches + 1;
        end
    end

    // Engine timing assumptions
    // The engine keeps its loader and sequencer states one-hot, and the tag
    // allocation, the completion walk and the posted list walks decide on
    // values registered a cycle or two before their use, from inputs that
    // must stand still meanwhile. The expiry, the timer scan, the loader's
    // parity and the side list take lookups made at another address or time
    // than the value they stand for, the issue addresses and large-payload
    // flags are set a cycle ahead, and the packed pending flags and parities
    // must follow what was written. The issue frontier, the free's report
    // flag, the posted list compares, the expiry's quarantine test, the
    // compare verdict, the backoff test and the loader's wait count are
    // registered, each in place of a test of this cycle. The lookup of a
    // completion's read in L_BOUND, the completion taken ahead of a waiting
    // upstream record, the captured completion list and the completion
    // port's spare are checked too. Each broken assumption counts once per
    // cycle.
    integer     engine_hazards = 0;
    reg  [7:0]  tpos_last [0:1];
    reg  [7:0]  list_read_last [0:1];
    reg  [7:0]  list_write_last [0:1];
    reg  [6:0]  frontier_last [0:1];
    reg  [5:0]  wait_count_mirror;
    reg         close_last = 1'b0;
    reg         flush_last = 1'b0;
    reg         flush_ack_last = 1'b0;
    reg         flush_clear_last = 1'b0;
    reg         close_good_last = 1'b1;
    reg         loader_took = 1'b0;

    reg         pending_differs;
    integer     pending_row;
    reg         te_pending_last;
    reg  [7:0]  send_word;
    reg  [1:0]  kind_mirror [0:127];
    reg         parity_mirror [0:127];
    reg  [127:0] parity_written = 128'd0;

    // a list lookup counts as good only with its pointer as it was two edges ago
    always @(posedge core_clk) begin
        te_pending_last <= replay.state_we && replay.state_wa == replay.te ? replay.state_wd == 2'd1 :
                           replay.state_ram[replay.te] == 2'd1;
        if (replay.alloc_fire) begin
            kind_mirror[replay.alloc_entry] <= replay.alloc_kind;
            parity_mirror[replay.alloc_entry] <= replay.alloc_parity;
            parity_written[replay.alloc_entry] <= 1'b1;
        end
        tpos_last[0] <= replay.tpos;
        tpos_last[1] <= tpos_last[0];
        list_read_last[0] <= replay.posted_list_read;
        list_read_last[1] <= list_read_last[0];
        list_write_last[0] <= replay.posted_list_write;
        list_write_last[1] <= list_write_last[0];
        if (replay.ld_take_a || replay.ld_take_b)
            loader_took <= 1'b1;
        frontier_last[0] <= replay.queue_frontier;
        frontier_last[1] <= frontier_last[0];
        if (replay.clear_loader || replay.ld_moved || (!replay.ld_blocked && !replay.ld_waits_room))
            wait_count_mirror <= 6'd0;
        else if (!wait_count_mirror[5])
            wait_count_mirror <= wait_count_mirror + 6'd1;
    end

    always @(negedge core_clk) begin
        if (!core_rst) begin
            if (replay.tb_state == 54'd0 || (replay.tb_state & (replay.tb_state - 54'd1)) != 54'd0)
                engine_hazards = engine_hazards + 1;
            if (replay.ld_at !== 21'd1 << replay.ld_state)
                engine_hazards = engine_hazards + 1;
            // state 5 is T_ALLOC_SET
            if (replay.tb_state[5] && replay.alloc_captured !== (replay.captured_q[29] && !replay.captured_q[21] &&
                                                                replay.captured_q[12:7] == replay.is_index))
                engine_hazards = engine_hazards + 1;
            if ((replay.tpos_steady && replay.tpos !== tpos_last[1]) ||
                (replay.read_steady && replay.posted_list_read !== list_read_last[1]) ||
                (replay.list_write_steady && replay.posted_list_write !== list_write_last[1]))
                engine_hazards = engine_hazards + 1;
            // the issuer takes a head's meta only once it stands behind its register
            if (replay.is_state == 3'd0 && replay.can_issue &&
                ((replay.p_ready_q && replay.txp_room && !replay.n_try && replay.p_meta_q !== replay.p_meta_data) ||
                 (replay.n_try && replay.n_meta_q !== replay.n_meta_data)))
                engine_hazards = engine_hazards + 1;
            // state 2 is T_COMMIT, which takes the close test and the closed
            // request's tag registered
            if (replay.tb_state[2] && (replay.commit_close !== (replay.captured_q[29] && !replay.captured_q[28] &&
                                                                replay.captured_q[27:22] != replay.queue_alloc_index &&
                                                                replay.captured_q[21]) ||
                                       replay.close_tag !== replay.captured_q[20:13] ||
                                       replay.close_generation !== replay.captured_q[33:30]))
                engine_hazards = engine_hazards + 1;
            // T_CLOSE (48) decides in its last cycle on the registered
            // release test of its tag
            if (close_last && !replay.tb_state[48] && !close_good_last)
                engine_hazards = engine_hazards + 1;
            close_last = replay.tb_state[48];
            // the loader leaves L_FLUSH (16) only on the read side's flush
            // acknowledge, or on a clear
            if (flush_last && !replay.ld_at[16] && !flush_ack_last && !flush_clear_last)
                engine_hazards = engine_hazards + 1;
            flush_last = replay.ld_at[16];
            flush_ack_last = replay.flush_ack;
            flush_clear_last = replay.clear_loader;
            close_good_last = replay.tt === replay.close_tag &&
                              replay.close_release === (replay.tag_state[replay.tt] == 2'd1 &&
                                                        !replay.tag_entry[replay.tt][7] &&
                                                        replay.tag_generation[replay.tt] ==
                                                        replay.close_generation);
            // T_ALLOC_SET (5) takes the release test registered
            if (replay.tb_state[5] && replay.alloc_release !== (!(replay.captured_q[29] &&
                                                                  replay.captured_q[12:7] == replay.is_index) &&
                                                                !replay.side[replay.is_index][7]))
                engine_hazards = engine_hazards + 1;
            // T_PAIR_SET (36) takes the generation test registered
            if (replay.tb_state[36] && replay.pair_tag_ok !== (!replay.pair_entry[21] ||
                                                               replay.tag_generation[replay.tt] == replay.pair_generation))
                engine_hazards = engine_hazards + 1;
            // T_HEAD (13) and T_CPL (27) take the arrival's length registered
            if ((replay.tb_state[13] || replay.tb_state[27]) &&
                replay.tbuf_length !== replay.arrival_length[replay.tbuf])
                engine_hazards = engine_hazards + 1;
            // T_CPL (27) takes whether the arrival ends its request registered
            if (replay.tb_state[27] &&
                replay.arrival_closes !== (!replay.tbuf_header[126] ||
                                           replay.arrival_remaining[12:2] <= {3'd0, replay.tbuf_length}))
                engine_hazards = engine_hazards + 1;
            // state 29 is T_CPL_SEGMENT, which uses the walk position registered
            // while it waited
            if (replay.tb_state[29] && (replay.cpl_position !== replay.cpl_remaining - {3'd0, replay.cpl_index} ||
                                        replay.segment_arrival !== replay.cpl_length - replay.cpl_index))
                engine_hazards = engine_hazards + 1;
            // the packed pending flags equal the state table in every entry,
            // and the packed parities what each allocation wrote
            pending_differs = 1'b0;
            for (pending_row = 0; pending_row < 128; pending_row = pending_row + 1) begin
                if (^replay.state_ram[pending_row] !== 1'bx &&
                    replay.pending_ram[pending_row / 4][pending_row % 4] !== (replay.state_ram[pending_row] == 2'd1))
                    pending_differs = 1'b1;
                if (parity_written[pending_row] &&
                    replay.parity_ram[pending_row / 4][pending_row % 4] !== parity_mirror[pending_row])
                    pending_differs = 1'b1;
            end
            if (pending_differs)
                engine_hazards = engine_hazards + 1;
            // states 7 and 8 are T_EXPIRE and T_EXPIRE_LOG, which take the
            // sweep's lookups at the expiry pointer for te's
            if (replay.tb_state[7] && (replay.te !== replay.expiry_pointer ||
                                       replay.expiry_pending_ram !== te_pending_last ||
                                       replay.te_tag_q !== replay.entry_tag[replay.te]))
                engine_hazards = engine_hazards + 1;
            if (replay.tb_state[8] && (replay.te !== replay.expiry_pointer ||
                                       replay.expiry_kind_q !== kind_mirror[replay.te]))
                engine_hazards = engine_hazards + 1;
            // the timer scan takes the kind from its stamp copy, and the
            // expiry from the start times
            if (replay.timer_start && replay.timer_kind_q !== kind_mirror[replay.timer_pointer])
                engine_hazards = engine_hazards + 1;
            // loader state 20 is L_ALLOC, which takes the old parity
            // registered, and the parity port follows ld_entry, which must
            // name the entry of every allocation
            if (replay.ld_at[20] && replay.ld_parity !== replay.parity_ram[replay.ld_entry / 4][replay.ld_entry % 4])
                engine_hazards = engine_hazards + 1;
            if (replay.alloc_fire && replay.ld_entry !== replay.alloc_entry)
                engine_hazards = engine_hazards + 1;
            // one side list lookup serves pairing (state 36, T_PAIR_SET) and
            // tag allocation (state 5, T_ALLOC_SET)
            if (replay.tb_state[36] && replay.pair_valid && !replay.pair_entry[21] &&
                replay.side_q[7] !== replay.side[replay.pair_entry[12:7]][7])
                engine_hazards = engine_hazards + 1;
            if (replay.tb_state[5] && replay.side_q !== replay.side[replay.is_index])
                engine_hazards = engine_hazards + 1;
            // the payload address of a posted send and the slot address of a
            // non-posted one are set a cycle ahead for I_SEND (3)
            send_word = replay.is_word < replay.is_header_words ? replay.is_word :
                        replay.is_word + (replay.is_meta[53] ? 8'd0 : 8'd1);
            if (replay.is_state == 3'd3 &&
                (replay.is_posted ? replay.pfifo_read_address !== replay.pfifo_tail[9:0] + {2'd0, send_word} :
                                    replay.nram_read_address !== {replay.is_index, send_word[2:0]}))
                engine_hazards = engine_hazards + 1;
            // the large-payload flags are registered, and L_BOUND (state 0)
            // and L_TAKE_A and L_TAKE_B (1 and 2) act on them
            if (replay.a_rec_valid && ((replay.ld_at[0] && replay.bound_ready) || replay.ld_at[1]) &&
                replay.a_large !== (replay.a_payload > 11'd128))
                engine_hazards = engine_hazards + 1;
            if (replay.b_rec_valid && ((replay.ld_at[0] && replay.bound_ready) || replay.ld_at[2]) &&
                replay.b_large !== (replay.b_payload > 11'd128))
                engine_hazards = engine_hazards + 1;
            // the issue frontier steps on flags a cycle old, as it would on
            // the pointers and the issued bit of this cycle
            if (!replay.clear_issue &&
                replay.frontier_step !== (replay.queue_frontier != replay.queue_write &&
                                          frontier_last[0] == replay.queue_frontier &&
                                          frontier_last[1] == replay.queue_frontier &&
                                          (replay.queue_issued[replay.queue_frontier[5:0]] ||
                                           replay.frontier_eligible)))
                engine_hazards = engine_hazards + 1;
            // the registered report flag with report_valid stands for the
            // FIFO pointer compares
            if ((replay.reports_waiting || replay.report_valid) !==
                (replay.matched_waiting || replay.retired_waiting || replay.report_valid))
                engine_hazards = engine_hazards + 1;
            // the posted list's pointer compares are registered and read
            // only with their pointers standing (T_SKIP is state 21)
            if ((replay.read_steady && replay.list_write_steady &&
                 replay.list_differs !== (replay.posted_list_read != replay.posted_list_write)) ||
                (replay.tpos_steady && replay.list_write_steady &&
                 replay.tpos_at_write !== (replay.tpos == replay.posted_list_write)) ||
                (replay.tpos_steady && replay.tb_state[21] &&
                 replay.tpos_at_held !== (replay.tpos == replay.held_position)))
                engine_hazards = engine_hazards + 1;
            // T_EXPIRE_LOG (8) takes its quarantine test registered
            if (replay.tb_state[8] &&
                replay.expire_quarantine !== (replay.expiry_kind_q == 2'd1 && replay.te_tag_q[12] &&
                                              replay.tt_state == 2'd1 &&
                                              replay.tt_generation == replay.te_tag_q[3:0]))
                engine_hazards = engine_hazards + 1;
            if (!replay.clear_issue && replay.backoff_zero !== (replay.is_backoff == 5'd0))
                engine_hazards = engine_hazards + 1;
            // the loader's wait count runs a cycle behind its flag
            if (!replay.clear_loader && replay.ld_waited !== wait_count_mirror[5])
                engine_hazards = engine_hazards + 1;
            // L_BOUND (0) looks up the read of the completion on stream A at
            // its tag, and the lookup counts from the third quiet cycle
            if (replay.ld_at[0] && replay.bound_quiet == 2'd3 && replay.a_rec_valid &&
                replay.read_by_tag_q !== replay.read_by_tag.memory[replay.a_rec_header[47:40]])
                engine_hazards = engine_hazards + 1;
            // a completion taken ahead of a waiting upstream record (L_TAKE_A,
            // 1) belongs to an open loaded read
            if (replay.ld_at[1] && replay.a_rec_valid && !replay.a_first &&
                !(replay.a_kind == 2'd1 && replay.read_by_tag.memory[replay.a_rec_header[47:40]][8]))
                engine_hazards = engine_hazards + 1;
            // L_A_END (5) adds a place to the captured completion list only
            // when there is one, and reads its lookup at the completion's tag
            if (replay.ld_at[5] && replay.ld_kind == 2'd1 &&
                (replay.read_by_tag_q !== replay.read_by_tag.memory[replay.ld_header[47:40]] ||
                 (replay.lc_free && replay.read_by_tag_q[8] && !replay.read_by_tag_q[9] && replay.cc_full)))
                engine_hazards = engine_hazards + 1;
            // the loader's payload flags stand for their count compares
            if (loader_took && (replay.ld_below !== (replay.ld_count < replay.ld_length) ||
                                replay.ld_counts_beat !== (replay.ld_direction ? replay.ld_below :
                                                           replay.ld_kind != 2'd1 &&
                                                           (replay.ld_kind == 2'd0 ? replay.ld_below :
                                                                                     replay.ld_count < 8'd4))))
                engine_hazards = engine_hazards + 1;
            // the completion port is empty when a completion's header
            // registers load, and its free flag stands for the spare
            if ((replay.ld_take_a && replay.a_kind == 2'd1 && (replay.lc_valid_r || replay.lc_spare_valid)) ||
                replay.lc_free !== !replay.lc_spare_valid ||
                replay.lc_empty !== (!replay.lc_valid_r && !replay.lc_spare_valid))
                engine_hazards = engine_hazards + 1;
            // the compare verdict is registered for T_HEAD_DONE (14),
            // T_AHEAD_DONE (16), T_HELD_NEXT_DONE (20) and T_HELD_HEAD_DONE (24)
            if ((replay.tb_state[14] || replay.tb_state[16] || replay.tb_state[20] || replay.tb_state[24]) &&
                replay.cmp_exact_q !== replay.cmp_exact)
                engine_hazards = engine_hazards + 1;
        end
    end

    // Read side take choice
    // MATCH_TAKE also writes an empty take at take_count, and the masks of an
    // earlier chunk stay in the entries above it. MATCH_WHICH must still choose
    // a take below take_count whose mask holds segment_start. Its choice is
    // checked in every cycle in which segment_take is in use (MATCH_STOP 49,
    // MATCH_GAPS 59, MATCH_USED 56).
    integer     take_hazards = 0;

    always @(negedge core_clk) begin
        if (!core_rst && (replay.reads.state == 7'd49 || replay.reads.state == 7'd59 ||
                          replay.reads.state == 7'd56)) begin
            if ({1'b0, replay.reads.segment_take} >= replay.reads.take_count ||
                replay.reads.take_mask[replay.reads.segment_take][replay.reads.segment_start] !== 1'b1)
                take_hazards = take_hazards + 1;
        end
    end

    // READ_PARTIAL cursor
    // The cursor decides on its entry's start flag, start time and expiry
    // test as read and registered up to three cycles before. A restart in
    // between is caught by restart_seen, so in CURSOR_DECIDE (4) all three
    // must equal what the tables give now.
    integer     partial_hazards = 0;
    reg  [31:0] partial_age;

    always @(negedge core_clk) begin
        partial_age = replay.reads.round_clock - replay.reads.since_table[replay.reads.partial_entry];
        if (!core_rst && replay.reads.cursor == 3'd4 &&
            (replay.reads.started_read !== replay.reads.started_table[replay.reads.partial_entry] ||
             (replay.reads.started_read && !replay.reads.restart_seen &&
              (replay.reads.since_read !== replay.reads.since_table[replay.reads.partial_entry] ||
               replay.reads.partial_expired !== (!replay.reads.timeout[31] && !partial_age[31] &&
                                                 partial_age >= replay.reads.timeout)))))
            partial_hazards = partial_hazards + 1;
    end

    // Read side report FIFOs
    // A report written while its FIFO already holds REPORT_DEPTH entries
    // overwrites one not yet taken. Each such write counts once, and the
    // fullest level of each FIFO goes into the summary.
    integer     report_overflows = 0;
    integer     matched_level_max = 0;
    integer     retired_level_max = 0;

    always @(negedge core_clk) begin
        if (!core_rst && !(replay.clear_state || replay.seg_flush_copy[replay.FLUSH_STATE] || replay.sweeping)) begin
            if ((replay.read_matched_valid && replay.matched_used >= replay.REPORT_DEPTH) ||
                (replay.read_retired_valid && replay.retired_used >= replay.REPORT_DEPTH))
                report_overflows = report_overflows + 1;
            if (replay.matched_used + replay.read_matched_valid > matched_level_max)
                matched_level_max = replay.matched_used + replay.read_matched_valid;
            if (replay.retired_used + replay.read_retired_valid > retired_level_max)
                retired_level_max = replay.retired_used + replay.read_retired_valid;
        end
    end

    // Largest take count and take chosen, and most holes in the claim ring
    integer     take_count_max = 0;
    integer     take_used_max = 0;
    integer     claim_holes_max = 0;
    wire [9:0]  claim_span = replay.reads.age_tail - replay.reads.age_head;

    always @(negedge core_clk) begin
        if (!core_rst) begin
            if (replay.reads.take_count > take_count_max)
                take_count_max = replay.reads.take_count;
            if ((replay.reads.state == 7'd49 || replay.reads.state == 7'd59 || replay.reads.state == 7'd56) &&
                replay.reads.segment_take + 1 > take_used_max)
                take_used_max = replay.reads.segment_take + 1;
            if (claim_span - replay.reads.age_count > claim_holes_max)
                claim_holes_max = claim_span - replay.reads.age_count;
        end
    end

    // Cycles of the run in which each window is full: the issue queue, the
    // payload FIFO of host writes (no room for another write), the scoreboard
    // (127 entries), the compare buffer (no room for a 512-byte payload) and
    // the completion store (a completion waits for blocks)
    integer     run_cycles = 0;
    integer     queue_full_cycles = 0;
    integer     payload_full_cycles = 0;
    integer     scoreboard_full_cycles = 0;
    integer     buffer_full_cycles = 0;
    integer     store_full_cycles = 0;
    integer     any_full_cycles = 0;

    always @(negedge core_clk) begin
        if (!core_rst && replay_running) begin
            run_cycles = run_cycles + 1;
            if (replay.queue_full)
                queue_full_cycles = queue_full_cycles + 1;
            if (replay.pfifo_used > 11'd892)
                payload_full_cycles = payload_full_cycles + 1;
            if (replay.sb_used >= 8'd127)
                scoreboard_full_cycles = scoreboard_full_cycles + 1;
            if (replay.buffer_used + 14'd128 > 14'd7168)
                buffer_full_cycles = buffer_full_cycles + 1;
            if (replay.reads.lc_blocked)
                store_full_cycles = store_full_cycles + 1;
            if (replay.queue_full || replay.pfifo_used > 11'd892 || replay.sb_used >= 8'd127 ||
                replay.buffer_used + 14'd128 > 14'd7168 || replay.reads.lc_blocked)
                any_full_cycles = any_full_cycles + 1;
        end
    end

    // Link and log activity for the summary
    integer link_resets_seen = 0;
    integer framing_errors_seen = 0;
    integer credit_errors_seen = 0;
    integer log_full_cycles = 0;
    integer issued_seen = 0;
    integer matched_seen = 0;
    integer built_seen = 0;
    integer core_resets_seen = 0;
    reg     running_seen = 1'b0;
    reg     core_rst_last = 1'b1;
    reg [63:0] progress_ps = 64'd0;

    always @(posedge core_clk) begin
        if (link_reset_pulse)
            link_resets_seen = link_resets_seen + 1;
        if (framing_error_pulse)
            framing_errors_seen = framing_errors_seen + 1;
        if (credit_error_pulse)
            credit_errors_seen = credit_errors_seen + 1;
        if (log_full)
            log_full_cycles = log_full_cycles + 1;
        if (count_issued)
            issued_seen = issued_seen + 1;
        if (count_matched)
            matched_seen = matched_seen + count_matched;
        if (count_built)
            built_seen = built_seen + 1;
        if (replay_running)
            running_seen = 1'b1;
        if ((a_valid && a_ready) || (b_valid && b_ready) || (log_valid && log_ready) || emu_tx_valid ||
                emu_rx_valid || count_issued || count_matched || count_built)
            progress_ps = $time;
        if (core_rst && !core_rst_last && !board_rst)
            core_resets_seen = core_resets_seen + 1;
        core_rst_last = core_rst;
    end

    // Register access at the pace of the host's SPI frames
    integer access_gap;

    task bus_write;
        input [13:0] address;
        input [31:0] value;
        begin
            @(posedge core_clk);
            reg_write <= 1'b1;
            reg_addr <= address;
            reg_wdata <= value;
            @(posedge core_clk);
            reg_write <= 1'b0;
            repeat (access_gap) @(posedge core_clk);
        end
    endtask

    // Block 10 returns data in the cycle after the strobe reaches it, and the
    // register file takes it at the next edge, as we do here.
    reg        bus_r_read_last = 1'b0;
    reg [31:0] read_value = 32'd0;
    reg [31:0] reads_done = 32'd0;

    always @(posedge core_clk) begin
        bus_r_read_last <= bus_r_read;
        if (bus_r_read_last) begin
            read_value <= replay_rdata;
            reads_done <= reads_done + 32'd1;
        end
    end

    task bus_read;
        input  [13:0] address;
        output [31:0] value;
        reg    [31:0] reads_before;
        begin
            @(posedge core_clk);
            reads_before = reads_done;
            reg_read <= 1'b1;
            reg_addr <= address;
            @(posedge core_clk);
            reg_read <= 1'b0;
            wait (reads_done != reads_before);
            value = read_value;
            repeat (access_gap) @(posedge core_clk);
        end
    endtask

    // Host sequence
    integer    setting_timeout;
    integer    setting_tags;
    integer    setting_mps;
    integer    setting_compare;
    integer    poll_gap;
    integer    wait_us;
    integer    idle_us;
    reg        stuck;
    integer    log_file;
    integer    summary_file;
    integer    log_entries;
    integer    word_index;
    reg [63:0] deadline_ps;
    reg [63:0] start_ps;
    reg [63:0] over_ps;
    reg [31:0] status;
    reg [31:0] entry [0:6];
    reg [31:0] readback_tags;
    reg [31:0] readback_mps;
    reg [31:0] counters [0:6];
    reg [31:0] matched_late;
    reg        seen_running;
    reg        replay_over;
    integer    resets_at_start;
    reg        log_empty;
    reg [8*256-1:0] log_name;
    reg [8*256-1:0] summary_name;

    // A log that refills as fast as it is read would keep drain_log reading
    // for ever. Past LOG_ENTRIES_MAX entries in one run the log is taken as
    // never emptied and the run ends, as in the top-level host sequence.
    localparam integer LOG_ENTRIES_MAX = 4096;
    reg        log_never_emptied = 1'b0;

    task drain_log;
        begin
            log_empty = 1'b0;
            while (!log_empty && !log_never_emptied) begin
                bus_read(LOG_WORD0, entry[0]);
                if (entry[0][31:26] == 6'd0) begin
                    log_empty = 1'b1;
                end else begin
                    for (word_index = 1; word_index < 7; word_index = word_index + 1)
                        bus_read(LOG_WORD0 + word_index[13:0], entry[word_index]);
                    $fwrite(log_file, "%08h %08h %08h %08h %08h %08h %08h\n", entry[0], entry[1], entry[2],
                            entry[3], entry[4], entry[5], entry[6]);
                    log_entries = log_entries + 1;
                    progress_ps = $time;
                    if (log_entries >= LOG_ENTRIES_MAX)
                        log_never_emptied = 1'b1;
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("timeout=%d", setting_timeout)) setting_timeout = 20000;
        if (!$value$plusargs("tags=%d", setting_tags)) setting_tags = 32;
        if (!$value$plusargs("mps=%d", setting_mps)) setting_mps = 512;
        if (!$value$plusargs("access_gap=%d", access_gap)) access_gap = 320;
        if (!$value$plusargs("poll_gap=%d", poll_gap)) poll_gap = 640;
        if (!$value$plusargs("wait_us=%d", wait_us)) wait_us = 20000;
        if (!$value$plusargs("idle_us=%d", idle_us)) idle_us = 3000;
        if (!$value$plusargs("log=%s", log_name)) log_name = "log.txt";
        if (!$value$plusargs("summary=%s", summary_name)) summary_name = "summary.txt";
        log_file = $fopen(log_name, "w");
        log_entries = 0;
        seen_running = 1'b0;
        replay_over = 1'b0;
        stuck = 1'b0;
        status = 32'd0;

        wait (!board_rst);
        wait (!core_rst);
        repeat (10) @(posedge core_clk);

        bus_write(REPLAY_TIMEOUT, setting_timeout);
        bus_write(REPLAY_TAGS, setting_tags);
        bus_write(REPLAY_MPS, setting_mps);
        // only when the case asks for it, so other cases start on the same cycle as before
        if ($value$plusargs("compare=%d", setting_compare))
            bus_write(REPLAY_COMPARE, setting_compare);
        bus_read(REPLAY_TAGS, readback_tags);
        bus_read(REPLAY_MPS, readback_mps);

        resets_at_start = core_resets_seen;
        endpoint_start = 1'b1;
        bus_write(REPLAY_CONTROL, 32'd1);
        start_ps = $time;
        deadline_ps = $time + 64'd1000000 * wait_us;
        // A run that has moved nothing for idle_us is given up as stuck.
        while (!replay_over && !stuck && !log_never_emptied && $time < deadline_ps) begin
            bus_read(REPLAY_STATUS, status);
            if (status[0] || status[1] || status[2])
                seen_running = 1'b1;
            // A core reset clears the run bit and REPLAY_STATUS, so a run that
            // it ends can be over before any poll saw it running.
            replay_over = (seen_running || (core_resets_seen != resets_at_start && !core_rst)) && !status[0];
            // Replay is done once every entry is matched or retired, but the
            // endpoint may still send a late read or write, so keep draining
            // until it has finished unless a link reset stopped replay.
            if (status[1] && !status[2] && !endpoint_finished)
                replay_over = 1'b0;
            drain_log;
            if (!replay_over)
                repeat (poll_gap) @(posedge core_clk);
            stuck = $time - progress_ps > 64'd1000000 * idle_us && $time - start_ps > 64'd1000000 * idle_us;
        end
        over_ps = $time;

        // Let the last TLPs on the link reach the link log
        repeat (2000) @(posedge core_clk);
        drain_log;
        for (word_index = 0; word_index < 7; word_index = word_index + 1)
            bus_read(UNPAIRED + word_index[13:0], counters[word_index]);

        // MATCHED again once nothing can be in flight any more
        while ($time < over_ps + 64'd50000000)
            @(posedge core_clk);
        bus_read(UNPAIRED + 14'd3, matched_late);
        $fclose(log_file);

        summary_file = $fopen(summary_name, "w");
        $fwrite(summary_file, "replay_seen %0d\n", seen_running);
        $fwrite(summary_file, "replay_over %0d\n", replay_over);
        $fwrite(summary_file, "running_seen %0d\n", running_seen);
        $fwrite(summary_file, "stuck %0d %0d\n", stuck, idle_us);
        $fwrite(summary_file, "last_progress_ps %0d\n", progress_ps);
        $fwrite(summary_file, "core_resets %0d\n", core_resets_seen);
        $fwrite(summary_file, "replay_status %08h\n", status);
        $fwrite(summary_file, "replay_start_ps %0d\n", start_ps);
        $fwrite(summary_file, "replay_end_ps %0d\n", over_ps);
        $fwrite(summary_file, "time_anchor %0d %0d\n", anchor_ps, 0);
        $fwrite(summary_file, "readback_tags %0d\n", readback_tags);
        $fwrite(summary_file, "readback_mps %0d\n", readback_mps);
        $fwrite(summary_file, "log_entries %0d\n", log_entries);
        $fwrite(summary_file, "log_full_cycles %0d\n", log_full_cycles);
        $fwrite(summary_file, "log_never_emptied %0d %0d\n", log_never_emptied, LOG_ENTRIES_MAX);
        $fwrite(summary_file, "counter_unpaired %0d\n", counters[0]);
        $fwrite(summary_file, "counter_gap_discards %0d\n", counters[1]);
        $fwrite(summary_file, "counter_issued %0d\n", counters[2]);
        $fwrite(summary_file, "counter_matched %0d\n", counters[3]);
        $fwrite(summary_file, "counter_matched_late %0d\n", matched_late);
        $fwrite(summary_file, "counter_built %0d\n", counters[4]);
        $fwrite(summary_file, "counter_log_written %0d\n", counters[5]);
        $fwrite(summary_file, "counter_log_level %0d\n", counters[6]);
        $fwrite(summary_file, "pulses_issued %0d\n", issued_seen);
        $fwrite(summary_file, "pulses_matched %0d\n", matched_seen);
        $fwrite(summary_file, "pulses_built %0d\n", built_seen);
        $fwrite(summary_file, "link_resets %0d\n", link_resets_seen);
        $fwrite(summary_file, "table_mismatches %0d\n", table_mismatches);
        $fwrite(summary_file, "engine_hazards %0d\n", engine_hazards);
        $fwrite(summary_file, "take_hazards %0d\n", take_hazards);
        $fwrite(summary_file, "partial_hazards %0d\n", partial_hazards);
        $fwrite(summary_file, "report_overflows %0d\n", report_overflows);
        $fwrite(summary_file, "report_level_max %0d %0d %0d\n", matched_level_max, retired_level_max,
                replay.REPORT_DEPTH);
        $fwrite(summary_file, "take_count_max %0d\n", take_count_max);
        $fwrite(summary_file, "window_full_cycles %0d %0d %0d %0d %0d %0d %0d\n", run_cycles, queue_full_cycles,
                payload_full_cycles, scoreboard_full_cycles, buffer_full_cycles, store_full_cycles, any_full_cycles);
        $fwrite(summary_file, "take_used_max %0d\n", take_used_max);
        $fwrite(summary_file, "claim_holes_max %0d\n", claim_holes_max);
        $fwrite(summary_file, "link_framing_errors %0d\n", framing_errors_seen);
        $fwrite(summary_file, "link_credit_errors %0d\n", credit_errors_seen);
        $fwrite(summary_file, "stream_a %0d %0d %0d %0d\n", a_lines, a_beats, a_stream_done, a_file_error);
        $fwrite(summary_file, "stream_b %0d %0d %0d %0d\n", b_lines, b_beats, b_stream_done, b_file_error);
        endpoint.write_summary(summary_file);
        $fclose(summary_file);
        $display("replay %0s: status %08h, %0d log entries, %0d us", replay_over ? "over" :
                 stuck ? "stuck" : "did not finish",
                 status, log_entries, (over_ps - start_ps) / 1000000);
        $finish;
    end

endmodule


// One decompressor output, replayed from a record stream file with random stalls
module record_source #(
    parameter PLUSARG = "ring_a=%s",
    parameter SEED_OFFSET = 0
) (
    input              clk,
    input              rst,
    input              run,
    output reg         valid,
    input              ready,
    output reg [1:0]   beat,
    output reg [127:0] header,
    output reg [47:0]  stamp,
    output reg [11:0]  seq,
    output reg         header_only,
    output reg [31:0]  data,
    output reg [1:0]   status,
    output reg [2:0]   event_code,
    output reg [15:0]  event_arg,
    output reg         done,
    output reg [31:0]  beats_taken,
    output reg [31:0]  lines_read,
    output reg         file_error
);

    integer         file;
    integer         stall_percent;
    integer         stall_hold;
    integer         drop_beats;
    integer         seed;
    integer         scan;
    reg [8*256-1:0] name;
    reg [8*160-1:0] line;
    reg [8*64-1:0]  token;
    reg [7:0]       kind;
    reg [63:0]      field [0:6];
    reg             loaded;
    reg             ended;
    reg             started;
    reg             run_last;
    reg             stalled;

    // beat read ahead, moved to the outputs on a clock edge
    reg [1:0]   next_beat;
    reg [127:0] next_header;
    reg [47:0]  next_stamp;
    reg [11:0]  next_seq;
    reg         next_header_only;
    reg [31:0]  next_data;
    reg [1:0]   next_status;
    reg [2:0]   next_event;
    reg [15:0]  next_event_arg;

    initial begin
        file = 0;
        file_error = 1'b0;
        if (!$value$plusargs("stall_percent=%d", stall_percent)) stall_percent = 30;
        if (!$value$plusargs("stall_hold=%d", stall_hold)) stall_hold = 0;
        if (!$value$plusargs("drop_beats=%d", drop_beats)) drop_beats = 15;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        seed = seed * 7919 + SEED_OFFSET;
        if ($value$plusargs(PLUSARG, name)) begin
            file = $fopen(name, "r");
            if (file == 0) begin
                $display("TB ERROR record source: cannot open %0s", name);
                file_error = 1'b1;
            end
        end else begin
            $display("TB ERROR record source: no +%0s", PLUSARG);
            file_error = 1'b1;
        end
    end

    // first character of a token read with %s, which sits in its top byte
    function [7:0] first_char;
        input [8*64-1:0] text;
        integer k;
        begin
            first_char = 8'd0;
            for (k = 0; k < 64; k = k + 1)
                if (text[8 * k +: 8] != 8'd0)
                    first_char = text[8 * k +: 8];
        end
    endfunction

    // next beat of the file, skipping comment lines
    task load_next;
        reg found;
        begin
            found = 1'b0;
            while (!found && !ended) begin
                token = 0;
                scan = file == 0 ? 0 : $fscanf(file, "%s", token);
                kind = first_char(token);
                if (scan != 1) begin
                    ended = 1'b1;
                end else if (kind == "#") begin
                    scan = $fgets(line, file);
                end else begin
                    lines_read = lines_read + 1;
                    if (kind == "H") begin
                        scan = $fscanf(file, "%h %h %h %h %h %h %h", field[0], field[1], field[2], field[3],
                                       field[4], field[5], field[6]);
                        found = scan == 7;
                        next_beat = 2'd0;
                        next_stamp = field[0][47:0];
                        next_seq = field[1][11:0];
                        next_header_only = field[2][0];
                        next_header = {field[3][31:0], field[4][31:0], field[5][31:0], field[6][31:0]};
                    end else if (kind == "P") begin
                        scan = $fscanf(file, "%h", field[0]);
                        found = scan == 1;
                        next_beat = 2'd1;
                        next_data = field[0][31:0];
                    end else if (kind == "E") begin
                        scan = $fscanf(file, "%h", field[0]);
                        found = scan == 1;
                        next_beat = 2'd2;
                        next_status = field[0][1:0];
                    end else if (kind == "V") begin
                        scan = $fscanf(file, "%h %h %h", field[0], field[1], field[2]);
                        found = scan == 3;
                        next_beat = 2'd3;
                        next_event = field[0][2:0];
                        next_event_arg = field[1][15:0];
                        next_stamp = field[2][47:0];
                    end
                    if (!found) begin
                        $display("TB ERROR record source: unparsed line %0d of %0s", lines_read, name);
                        file_error = 1'b1;
                        ended = 1'b1;
                    end
                end
            end
            loaded = found;
        end
    endtask

    initial begin
        valid = 1'b0;
        done = 1'b0;
        loaded = 1'b0;
        ended = 1'b0;
        started = 1'b0;
        run_last = 1'b0;
        beats_taken = 0;
        lines_read = 0;
        beat = 2'd0;
        header = 128'd0;
        stamp = 48'd0;
        seq = 12'd0;
        header_only = 1'b0;
        data = 32'd0;
        status = 2'd0;
        event_code = 3'd0;
        event_arg = 16'd0;
        next_beat = 2'd0;
        next_header = 128'd0;
        next_stamp = 48'd0;
        next_seq = 12'd0;
        next_header_only = 1'b0;
        next_data = 32'd0;
        next_status = 2'd0;
        next_event = 3'd0;
        next_event_arg = 16'd0;
    end

    // The stream starts once, at the first rise of the run bit, as a
    // decompressor started with replay does. A core reset ends it for good.
    // Valid may drop while a beat waits, as it does when the ring checker
    // beside the engine is not ready, unless stall_hold keeps it up. Bit k of
    // drop_beats lets valid drop while a beat of type k waits.
    always @(posedge clk) begin
        if (rst) begin
            valid <= 1'b0;
            done <= 1'b0;
            run_last <= 1'b0;
            if (started)
                ended = 1'b1;
            loaded = 1'b0;
        end else begin
            run_last <= run;
            if (run && !run_last && !started) begin
                started = 1'b1;
                load_next;
            end else if (valid && ready) begin
                beats_taken <= beats_taken + 1;
                load_next;
            end
            stalled = ({$random(seed)} % 100) < stall_percent;
            if (valid && !ready && (stall_hold != 0 || !drop_beats[beat]))
                stalled = 1'b0;
            valid <= loaded && !stalled;
            done <= started && ended && !loaded;
            beat <= next_beat;
            header <= next_header;
            stamp <= next_stamp;
            seq <= next_seq;
            header_only <= next_header_only;
            data <= next_data;
            status <= next_status;
            event_code <= next_event;
            event_arg <= next_event_arg;
        end
    end

endmodule
