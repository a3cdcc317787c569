// Lock sequencer, heartbeat monitor and eye scan control of one trace link
//
// Once the sclk heartbeat runs, the sequencer stops the edge clock, resets
// the divider, loads all delay lines in parallel (LOADN to tap 0, then one
// MOVE step every 20 ns until each pair reaches its register value) and
// releases the sclk domain, and the link is up once the word alignment holds.
// Any link-down condition sends it back to the start. An eye scan steps all
// pairs together from tap 0 to 127 and ends with a normal relock.
module link_rx_seq #(
    parameter SCAN_WORDS = 256
) (
    input              core_clk,
    input              core_rst,
    input              test_rst,

    input      [34:0]  delays,
    input              relock,
    input              scan_start,

    input              heartbeat,
    input              aligned,
    input              lost,
    input              frame_down,
    input              crc_down,

    output reg         eclk_stop,
    output reg         clkdiv_reset,
    output reg         delay_loadn,
    output reg [4:0]   delay_move,
    output reg         sclk_hold,
    output reg         capture_enable,

    output reg         link_up,
    output reg         up_pulse,
    output reg         down_pulse,
    output reg [1:0]   down_reason,

    output reg         measure_start,
    input              measure_done,
    input      [4:0]   measure_fail,
    output reg         scan_busy,
    output reg         scan_done,
    output reg         scan_aborted,
    output reg [639:0] scan_map
);

    localparam [3:0] WAIT_CLOCK      = 4'd0;
    localparam [3:0] STOP_CLOCK      = 4'd1;
    localparam [3:0] DIVIDER_RESET   = 4'd2;
    localparam [3:0] DIVIDER_RELEASE = 4'd3;
    localparam [3:0] START_CLOCK     = 4'd4;
    localparam [3:0] LOAD_DELAYS     = 4'd5;
    localparam [3:0] STEP_DELAYS     = 4'd6;
    localparam [3:0] ALIGN           = 4'd7;
    localparam [3:0] UP              = 4'd8;
    localparam [3:0] SCAN_LOAD       = 4'd9;
    localparam [3:0] SCAN_SETTLE     = 4'd10;
    localparam [3:0] SCAN_MEASURE    = 4'd11;
    localparam [3:0] SCAN_STEP       = 4'd12;

    localparam [1:0] REASON_CLOCK = 2'd0;
    localparam [1:0] REASON_FRAME = 2'd1;
    localparam [1:0] REASON_CRC   = 2'd2;
    localparam [1:0] REASON_RESET = 2'd3;

    localparam HEARTBEAT_TIMEOUT = 64;
    localparam CLOCK_EDGES       = 4;
    localparam ALIGN_TIMEOUT     = 1023;
    localparam MEASURE_TIMEOUT   = 8 * SCAN_WORDS + 256;
    localparam TIMER_BITS        = $clog2(MEASURE_TIMEOUT + 1) > 10 ? $clog2(MEASURE_TIMEOUT + 1) : 10;

    // The sclk domain stays in reset from configuration until the first lock.
    initial sclk_hold = 1'b1;

    reg [3:0]            state;
    reg [TIMER_BITS-1:0] timer;
    reg [6:0]            step;
    reg                  move_phase;
    reg [34:0]           remaining;
    reg [4:0]            pending;

    // heartbeat monitor
    reg       heartbeat_seen;
    reg [6:0] quiet_cycles;
    reg [2:0] edges_seen;
    reg       clock_lost;

    wire heartbeat_edge = heartbeat != heartbeat_seen;
    wire clock_masked   = state == STOP_CLOCK || state == DIVIDER_RESET ||
                          state == DIVIDER_RELEASE || state == START_CLOCK;
    wire clock_running  = edges_seen == CLOCK_EDGES[2:0];

    always @(posedge core_clk) begin
        heartbeat_seen <= heartbeat;
        if (core_rst || clock_masked) begin
            quiet_cycles <= 7'd0;
            edges_seen   <= 3'd0;
            clock_lost   <= 1'b0;
        end else if (heartbeat_edge) begin
            quiet_cycles <= 7'd0;
            clock_lost   <= 1'b0;
            if (!clock_running)
                edges_seen <= edges_seen + 3'd1;
        end else if (quiet_cycles == HEARTBEAT_TIMEOUT - 1) begin
            edges_seen <= 3'd0;
            clock_lost <= 1'b1;
        end else begin
            quiet_cycles <= quiet_cycles + 7'd1;
        end
    end

    // delay stepping: every pair short of its register value moves one tap per 20 ns
    reg [34:0] remaining_next;
    reg [4:0]  pending_next;
    integer p;

    always @(*) begin
        for (p = 0; p < 5; p = p + 1) begin
            remaining_next[7*p +: 7] = remaining[7*p +: 7] - {6'd0, pending[p]};
            pending_next[p] = remaining[7*p +: 7] > {6'd0, pending[p]};
        end
    end

    // scan map shift, one bit per tap, tap 0 ends in bit 0 of each pair's 128 bits
    reg [639:0] map_shifted;
    integer q;

    always @(*) begin
        for (q = 0; q < 5; q = q + 1)
            map_shifted[128*q +: 128] = {!measure_fail[q], scan_map[128*q+1 +: 127]};
    end

    // The map loads a cycle after the done pulse, from a flop of its own, so
    // that its 640 enables hang off one register and not off the sequencer's
    // decode. The result is held until the next start, 16 cycles later at the
    // least, and the scan ends a cycle later to match.
    reg map_load;
    reg map_last;

    always @(posedge core_clk) begin
        map_load <= !core_rst && state == SCAN_MEASURE && measure_done;
    end

    always @(posedge core_clk) begin
        map_last <= !core_rst && state == SCAN_MEASURE && measure_done && step == 7'd127;
    end

    always @(posedge core_clk) begin
        if (core_rst)
            scan_map <= 640'd0;
        else if (map_load)
            scan_map <= map_shifted;
    end

    wire restart = test_rst || relock;

    always @(posedge core_clk) begin
        up_pulse      <= 1'b0;
        down_pulse    <= 1'b0;
        measure_start <= 1'b0;

        if (core_rst) begin
            state          <= WAIT_CLOCK;
            eclk_stop      <= 1'b0;
            clkdiv_reset   <= 1'b0;
            delay_loadn    <= 1'b1;
            delay_move     <= 5'd0;
            sclk_hold      <= 1'b1;
            capture_enable <= 1'b0;
            link_up        <= 1'b0;
            down_reason    <= REASON_RESET;
            scan_busy      <= 1'b0;
            scan_done      <= 1'b0;
            scan_aborted   <= 1'b0;
            timer          <= {TIMER_BITS{1'b0}};
        end else begin
            timer <= timer + 1'b1;

            case (state)
                WAIT_CLOCK: begin
                    sclk_hold      <= 1'b1;
                    capture_enable <= 1'b0;
                    link_up        <= 1'b0;
                    eclk_stop      <= 1'b0;
                    clkdiv_reset   <= 1'b0;
                    delay_loadn    <= 1'b1;
                    delay_move     <= 5'd0;
                    timer          <= {TIMER_BITS{1'b0}};
                    if (clock_running && !test_rst)
                        state <= STOP_CLOCK;
                end

                // edge clock restart: stop, reset the divider, release, start
                STOP_CLOCK: begin
                    eclk_stop <= 1'b1;
                    if (timer == 3) begin
                        timer <= {TIMER_BITS{1'b0}};
                        state <= DIVIDER_RESET;
                    end
                end

                DIVIDER_RESET: begin
                    clkdiv_reset <= 1'b1;
                    if (timer == 3) begin
                        timer <= {TIMER_BITS{1'b0}};
                        state <= DIVIDER_RELEASE;
                    end
                end

                DIVIDER_RELEASE: begin
                    clkdiv_reset <= 1'b0;
                    if (timer == 3) begin
                        timer <= {TIMER_BITS{1'b0}};
                        state <= START_CLOCK;
                    end
                end

                START_CLOCK: begin
                    eclk_stop <= 1'b0;
                    if (timer == 3) begin
                        timer <= {TIMER_BITS{1'b0}};
                        state <= LOAD_DELAYS;
                    end
                end

                LOAD_DELAYS: begin
                    delay_loadn <= 1'b0;
                    remaining   <= delays;
                    pending     <= {delays[34:28] != 7'd0, delays[27:21] != 7'd0, delays[20:14] != 7'd0,
                                    delays[13:7] != 7'd0, delays[6:0] != 7'd0};
                    move_phase  <= 1'b0;
                    if (timer == 3) begin
                        delay_loadn <= 1'b1;
                        state       <= STEP_DELAYS;
                    end
                end

                STEP_DELAYS: begin
                    move_phase <= !move_phase;
                    if (!move_phase) begin
                        delay_move <= pending;
                        if (pending == 5'd0) begin
                            timer <= {TIMER_BITS{1'b0}};
                            state <= ALIGN;
                        end
                    end else begin
                        delay_move <= 5'd0;
                        remaining  <= remaining_next;
                        pending    <= pending_next;
                    end
                end

                // a stale aligned flag from before the restart is ignored for 8 cycles
                ALIGN: begin
                    sclk_hold <= 1'b0;
                    if (lost || timer == ALIGN_TIMEOUT) begin
                        state <= WAIT_CLOCK;
                    end else if (aligned && timer >= 8) begin
                        state          <= UP;
                        link_up        <= 1'b1;
                        capture_enable <= 1'b1;
                        up_pulse       <= 1'b1;
                    end
                end

                UP: begin
                    if (clock_lost || frame_down || crc_down || restart || scan_start) begin
                        link_up        <= 1'b0;
                        capture_enable <= 1'b0;
                        down_pulse     <= 1'b1;
                        down_reason    <= clock_lost ? REASON_CLOCK :
                                          frame_down ? REASON_FRAME :
                                          crc_down   ? REASON_CRC   : REASON_RESET;
                        timer          <= {TIMER_BITS{1'b0}};
                        if (scan_start && !clock_lost && !restart) begin
                            scan_busy    <= 1'b1;
                            scan_done    <= 1'b0;
                            scan_aborted <= 1'b0;
                            state        <= SCAN_LOAD;
                        end else begin
                            state <= WAIT_CLOCK;
                        end
                    end
                end

                // eye scan
                SCAN_LOAD: begin
                    delay_loadn <= 1'b0;
                    step        <= 7'd0;
                    if (timer == 3) begin
                        delay_loadn <= 1'b1;
                        timer       <= {TIMER_BITS{1'b0}};
                        state       <= SCAN_SETTLE;
                    end
                end

                SCAN_SETTLE: begin
                    delay_move <= 5'd0;
                    if (timer == 15) begin
                        measure_start <= 1'b1;
                        timer         <= {TIMER_BITS{1'b0}};
                        state         <= SCAN_MEASURE;
                    end
                end

                SCAN_MEASURE: begin
                    if (measure_done) begin
                        timer    <= {TIMER_BITS{1'b0}};
                        if (step == 7'd127) begin
                            state <= WAIT_CLOCK;
                        end else begin
                            state <= SCAN_STEP;
                        end
                    end else if (timer == MEASURE_TIMEOUT) begin
                        scan_busy    <= 1'b0;
                        scan_aborted <= 1'b1;
                        state        <= WAIT_CLOCK;
                    end
                end

                SCAN_STEP: begin
                    delay_move <= 5'b11111;
                    step       <= step + 7'd1;
                    timer      <= {TIMER_BITS{1'b0}};
                    state      <= SCAN_SETTLE;
                end

                default: state <= WAIT_CLOCK;
            endcase

            // scan end, with the last column in the map
            if (map_last) begin
                scan_busy <= 1'b0;
                scan_done <= 1'b1;
            end

            // clock loss, test reset or relock request outside UP restarts the lock
            if (state != UP && state != WAIT_CLOCK && (clock_lost || restart)) begin
                if (scan_busy) begin
                    scan_busy    <= 1'b0;
                    scan_aborted <= 1'b1;
                end
                state <= WAIT_CLOCK;
            end

            // a scan needs a locked link and is refused otherwise
            if (state != UP && scan_start && (!scan_busy || map_last)) begin
                scan_done    <= 1'b0;
                scan_aborted <= 1'b1;
            end
        end
    end

endmodule
