// Receiver logic behind the gearing: sclk-domain framing and core-domain output
//
// This is everything of one receiver except the I/O and clock primitives, so
// it can be timed out of context with sclk as a plain clock input. Records
// cross into core_clk through a dual-clock FIFO, single control bits through
// two-flop synchronizers and the eye scan handshake through toggle pulses.
module link_rx_logic #(
    parameter SCAN_WORDS = 256
) (
    input              sclk,
    input      [19:0]  gear,

    input              core_clk,
    input              core_rst,
    input              test_rst,
    input      [47:0]  time_gray,
    input      [47:0]  time_now,

    input      [34:0]  delays,
    input              relock,
    input              scan_start,
    output     [7:0]   status,
    output     [223:0] counters,
    output     [639:0] scan_map,

    output             eclk_stop,
    output             clkdiv_reset,
    output             delay_loadn,
    output     [4:0]   delay_move,

    output             link_up,
    output             rx_valid,
    output     [1:0]   rx_kind,
    output     [31:0]  rx_data,
    output             rx_first,
    output     [47:0]  rx_stamp,
    output     [1:0]   rx_status,
    output     [1:0]   rx_event,
    output     [1:0]   rx_reason
);

    //------------------------------------------------------------------
    // sclk domain
    //------------------------------------------------------------------

    wire sclk_hold;
    wire sclk_rst;
    wire fifo_rst;

    // The sclk reset is synchronous. While the link clock is stopped the
    // domain keeps its state, and the reset takes effect within three cycles
    // of the clock's return, long before the sequencer releases it. It starts
    // asserted, because the tap clock can run before core_clk does. After
    // the synchronizer the reset passes one more stage, in two copies: one
    // for the receiver and one for the record FIFO's write side, which is
    // often placed far away. The extra stage lets the FIFO's copy sit by its
    // loads, and both copies are equal in every cycle.
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) reg sclk_hold_meta = 1'b1;
    /* verilator lint_on PROCASSINIT */
    wire [1:0] sclk_reset_copy;

    always @(posedge sclk)
        sclk_hold_meta <= sclk_hold;

    flop_copies #(.COPIES(2), .INIT(1'b1)) sclk_reset_sync (
        .clk(sclk), .d(sclk_hold_meta), .q(sclk_reset_copy)
    );

    flop_copies #(.COPIES(1), .INIT(1'b1)) sclk_reset_stage (
        .clk(sclk), .d(sclk_reset_copy[0]), .q(sclk_rst)
    );

    flop_copies #(.COPIES(1), .INIT(1'b1)) fifo_reset_stage (
        .clk(sclk), .d(sclk_reset_copy[1]), .q(fifo_rst)
    );

    // heartbeat, free running so that it shows a live clock during reset
    /* verilator lint_off PROCASSINIT */
    reg [2:0] heartbeat_count = 3'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge sclk)
        heartbeat_count <= heartbeat_count + 3'd1;

    // time base, Gray coded, so every sample is either the old or the new value
    (* async_reg = "true" *) reg [47:0] time_gray_meta;
    (* async_reg = "true" *) reg [47:0] time_gray_sclk;

    always @(posedge sclk) begin
        time_gray_meta <= time_gray;
        time_gray_sclk <= time_gray_meta;
    end

    wire capture_enable;
    wire capture_enable_sclk;

    sync_bit enable_sync (.clk(sclk), .rst(sclk_rst), .d(capture_enable), .q(capture_enable_sclk));

    wire        word_valid;
    wire        word_start;
    wire        word_body;
    wire        word_idle;
    wire [3:0]  word_frame;
    wire [15:0] word_data;
    wire        aligned;
    wire        lost;
    wire [1:0]  offset;

    link_rx_align align (
        .sclk(sclk), .rst(sclk_rst), .gear(gear),
        .word_valid(word_valid), .word_start(word_start), .word_body(word_body),
        .word_idle(word_idle), .word_frame(word_frame), .word_data(word_data),
        .locked(aligned), .lost(lost), .offset(offset)
    );

    wire        entry_valid;
    wire [50:0] entry;

    link_rx_frame frame (
        .sclk(sclk), .rst(sclk_rst), .enable(capture_enable_sclk),
        .word_start(word_start), .word_body(word_body), .word_idle(word_idle),
        .word_data(word_data), .lost(lost), .time_gray(time_gray_sclk),
        .entry_valid(entry_valid), .entry(entry)
    );

    wire       measure_start;
    wire       measure_start_sclk;
    wire       measure_done_sclk;
    wire       measure_done;
    wire [4:0] measure_fail;

    pulse_sync measure_start_sync (
        .src_clk(core_clk), .src_rst(core_rst), .src_pulse(measure_start),
        .dst_clk(sclk), .dst_rst(sclk_rst), .dst_pulse(measure_start_sclk)
    );

    link_rx_scan #(.WORDS(SCAN_WORDS)) scan (
        .sclk(sclk), .rst(sclk_rst), .start(measure_start_sclk),
        .word_valid(word_valid), .word_frame(word_frame), .word_data(word_data),
        .done(measure_done_sclk), .fail(measure_fail)
    );

    pulse_sync measure_done_sync (
        .src_clk(sclk), .src_rst(sclk_rst), .src_pulse(measure_done_sclk),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(measure_done)
    );

    //------------------------------------------------------------------
    // record crossing
    //------------------------------------------------------------------

    // The core side reads one entry per cycle and the sclk side writes at
    // most 6 entries per 11 cycles at line rate, so the FIFO should never
    // fill. If it does, every later entry is dropped and a lost entry goes in
    // as soon as there is room, which takes the link down with reason 1, so
    // the ring gets a loss event. The flag holds until the next lock resets
    // the sclk domain.
    wire        fifo_valid;
    wire [50:0] fifo_data;
    wire        fifo_ready;
    wire        fifo_room;
    reg         overrun;
    reg         overrun_sent;

    wire        fifo_write = overrun ? !overrun_sent : entry_valid;
    wire [50:0] fifo_entry = overrun ? {2'd3, 49'd0} : entry;

    always @(posedge sclk) begin
        if (fifo_rst) begin
            overrun      <= 1'b0;
            overrun_sent <= 1'b0;
        end else begin
            if (entry_valid && !fifo_room)
                overrun <= 1'b1;
            if (overrun && fifo_room)
                overrun_sent <= 1'b1;
        end
    end

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(51), .ADDR_WIDTH(9)) record_fifo (
        .wr_clk(sclk), .wr_rst(fifo_rst), .wr_valid(fifo_write), .wr_data(fifo_entry),
        .wr_ready(fifo_room), .wr_free(), .wr_commit(1'b0), .wr_abort(1'b0),
        .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(fifo_valid), .rd_data(fifo_data),
        .rd_ready(fifo_ready)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    //------------------------------------------------------------------
    // core_clk domain
    //------------------------------------------------------------------

    wire heartbeat;
    wire aligned_core;
    wire lost_core;
    wire overrun_core;

    sync_bit heartbeat_sync (.clk(core_clk), .rst(core_rst), .d(heartbeat_count[2]), .q(heartbeat));
    sync_bit aligned_sync   (.clk(core_clk), .rst(core_rst), .d(aligned), .q(aligned_core));
    sync_bit lost_sync      (.clk(core_clk), .rst(core_rst), .d(lost), .q(lost_core));
    sync_bit overrun_sync   (.clk(core_clk), .rst(core_rst), .d(overrun), .q(overrun_core));

    // sticky overrun status, cleared by the core reset only
    reg overrun_seen;

    always @(posedge core_clk) begin
        if (core_rst)
            overrun_seen <= 1'b0;
        else if (overrun_core)
            overrun_seen <= 1'b1;
    end

    // word offset for status only, static while the link is up
    (* async_reg = "true" *) reg [1:0] offset_meta;
    (* async_reg = "true" *) reg [1:0] offset_core;

    always @(posedge core_clk) begin
        offset_meta <= offset;
        offset_core <= offset_meta;
    end

    wire       up_pulse;
    wire       down_pulse;
    wire [1:0] down_reason;
    wire       frame_down;
    wire       crc_down;
    wire       scan_busy;
    wire       scan_done;
    wire       scan_aborted;

    link_rx_seq #(.SCAN_WORDS(SCAN_WORDS)) seq (
        .core_clk(core_clk), .core_rst(core_rst), .test_rst(test_rst),
        .delays(delays), .relock(relock), .scan_start(scan_start),
        .heartbeat(heartbeat), .aligned(aligned_core), .lost(lost_core),
        .frame_down(frame_down), .crc_down(crc_down),
        .eclk_stop(eclk_stop), .clkdiv_reset(clkdiv_reset),
        .delay_loadn(delay_loadn), .delay_move(delay_move),
        .sclk_hold(sclk_hold), .capture_enable(capture_enable),
        .link_up(link_up), .up_pulse(up_pulse), .down_pulse(down_pulse), .down_reason(down_reason),
        .measure_start(measure_start), .measure_done(measure_done), .measure_fail(measure_fail),
        .scan_busy(scan_busy), .scan_done(scan_done), .scan_aborted(scan_aborted),
        .scan_map(scan_map)
    );

    link_rx_out out (
        .core_clk(core_clk), .core_rst(core_rst), .time_now(time_now), .time_gray(time_gray),
        .fifo_valid(fifo_valid), .fifo_data(fifo_data), .fifo_ready(fifo_ready),
        .up_pulse(up_pulse), .down_pulse(down_pulse), .down_reason(down_reason),
        .frame_down(frame_down), .crc_down(crc_down),
        .rx_valid(rx_valid), .rx_kind(rx_kind), .rx_data(rx_data), .rx_first(rx_first),
        .rx_stamp(rx_stamp), .rx_status(rx_status), .rx_event(rx_event), .rx_reason(rx_reason),
        .counters(counters)
    );

    assign status = {overrun_seen, scan_aborted, offset_core, scan_done, scan_busy, aligned_core, link_up};

endmodule
