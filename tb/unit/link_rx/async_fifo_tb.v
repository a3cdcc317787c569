// Unit testbench of async_fifo: unrelated clocks, synchronizer skew, one-sided resets, flush and pointer checks
`timescale 1ps/1ps

module async_fifo_tb;

    parameter ADDR_WIDTH = 4;
    parameter WR_PERIOD  = 7300;
    parameter RD_PERIOD  = 10100;
    parameter SEED       = 1;
    parameter RANDOM_RESETS = 300;
    parameter SKEW = 1;

    localparam DEPTH = 1 << ADDR_WIDTH;

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    always #(WR_PERIOD/2) wr_clk = ~wr_clk;
    always #(RD_PERIOD/2) rd_clk = ~rd_clk;

    reg                 wr_rst = 1'b1;
    reg                 rd_rst = 1'b1;
    reg                 wr_valid = 1'b0;
    reg  [31:0]         wr_data = 32'd0;
    wire                wr_ready;
    wire [ADDR_WIDTH:0] wr_free;
    wire                rd_valid;
    wire [31:0]         rd_data;
    reg                 rd_ready = 1'b0;

    async_fifo #(.WIDTH(32), .ADDR_WIDTH(ADDR_WIDTH)) dut (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_data(wr_data),
        .wr_ready(wr_ready), .wr_free(wr_free),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_data(rd_data),
        .rd_ready(rd_ready)
    );

    integer errors = 0;
    integer seed = SEED;

    // traffic controls
    integer write_rate = 70;
    integer read_rate  = 70;
    reg     writer_on  = 1'b1;

    //------------------------------------------------------------------
    // writer
    //------------------------------------------------------------------

    integer write_count = 0;
    reg [ADDR_WIDTH:0] stored;
    reg     wr_rst_q = 1'b1;
    reg     force_write = 1'b0;

    always @(posedge wr_clk) begin
        wr_rst_q <= wr_rst;

        if (wr_valid && wr_ready) begin
            if (wr_data != write_count) begin
                $display("ERROR %0t: writer index %0d data %0d", $time, write_count, wr_data);
                errors = errors + 1;
            end
            write_count = write_count + 1;
        end

        // every reset ends with an access in its first cycle
        force_write = wr_rst_q && !wr_rst;

        if (!wr_valid || wr_ready) begin
            wr_valid <= writer_on && (force_write || ($unsigned($random(seed)) % 100) < write_rate);
            wr_data  <= write_count;
        end

        if (wr_valid && wr_ready && wr_rst) begin
            $display("ERROR %0t: write accepted during write reset", $time);
            errors = errors + 1;
        end

        if (wr_free > DEPTH) begin
            $display("ERROR %0t: wr_free %0d above depth", $time, wr_free);
            errors = errors + 1;
        end
        if (wr_ready && wr_free == 0) begin
            $display("ERROR %0t: wr_ready with no free space", $time);
            errors = errors + 1;
        end

        // the free count may lag reads but never a write
        stored = dut.write_binary - dut.read_binary;
        if (dut.write_running && ^stored !== 1'bx && wr_free > DEPTH - stored) begin
            $display("ERROR %0t: wr_free %0d with %0d words stored", $time, wr_free, stored);
            errors = errors + 1;
        end
    end

    //------------------------------------------------------------------
    // reset events and flush marks
    //------------------------------------------------------------------

    // A word written before a reset event must never be read once the read
    // side has frozen after that event. After every read-pointer clear, the
    // next word read must be the first word written after the write pointer
    // was cleared, so nothing written after the flush is lost.
    localparam EVENTS = 4096;
    integer event_count = 0;
    integer event_mark [0:EVENTS-1];
    reg     read_seen  [0:EVENTS-1];
    integer stale_below = 0;
    integer clear_mark = 0;
    reg     read_cleared = 1'b0;
    integer k;

    realtime write_reset_time = 0;
    realtime read_reset_time = 0;

    task open_event;
        begin
            event_mark[event_count] = write_count;
            read_seen[event_count]  = 1'b0;
            event_count = event_count + 1;
        end
    endtask

    always @(posedge wr_clk) begin
        if (dut.flush_request && dut.acknowledge_seen && !dut.write_cleared)
            clear_mark = write_count;
    end

    always @(posedge rd_clk) begin
        for (k = 0; k < event_count; k = k + 1)
            if (!read_seen[k] && !dut.read_running) begin
                read_seen[k] = 1'b1;
                if (event_mark[k] > stale_below)
                    stale_below = event_mark[k];
            end
        if (dut.read_clear)
            read_cleared = 1'b1;
    end

    // The other side freezes within its synchronizer latency: a cycle to
    // register the request, up to a cycle to the next edge, a cycle of skew
    // and the second synchronizer stage.
    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready && rd_rst && $realtime - read_reset_time > RD_PERIOD + 3 * WR_PERIOD) begin
            $display("ERROR %0t: write accepted while the read side is in reset", $time);
            errors = errors + 1;
        end
    end

    //------------------------------------------------------------------
    // pointer rules
    //------------------------------------------------------------------

    // A pointer moves by one on a transfer, or clears inside the handshake:
    // the write pointer once the read side has acknowledged with its own
    // pointer at zero, the read pointer while the write side requests a
    // flush. Equal synchronizer delays hide a pointer that clears early, so
    // we check the rule itself.
    reg [ADDR_WIDTH:0] write_before;
    reg [ADDR_WIDTH:0] read_before;
    reg                write_step;
    reg                read_step;
    reg                write_clear_allowed;
    reg                read_clear_allowed;

    always @(posedge wr_clk) begin
        write_before        = dut.write_binary;
        write_step          = wr_valid && wr_ready;
        write_clear_allowed = dut.flush_acknowledge && dut.read_binary == 0;
        #1;
        if (^write_before !== 1'bx && dut.write_binary !== write_before &&
            !(write_step && dut.write_binary === write_before + 1'b1) &&
            !(write_clear_allowed && dut.write_binary === 0)) begin
            $display("ERROR %0t: write pointer %0d -> %0d outside a write or the handshake",
                     $time, write_before, dut.write_binary);
            errors = errors + 1;
        end
    end

    always @(posedge rd_clk) begin
        read_before        = dut.read_binary;
        read_step          = dut.read_running;
        read_clear_allowed = dut.flush_request && !dut.read_running;
        #1;
        if (^read_before !== 1'bx && dut.read_binary !== read_before &&
            !(read_step && dut.read_binary === read_before + 1'b1) &&
            !(read_clear_allowed && dut.read_binary === 0)) begin
            $display("ERROR %0t: read pointer %0d -> %0d outside a read or the handshake",
                     $time, read_before, dut.read_binary);
            errors = errors + 1;
        end
    end

    // The write side may drop its flush request only after it has cleared its
    // pointer, in an earlier cycle, to zero. A request that falls with the
    // clear, or before it, lets the read side run on the old write pointer.
    reg                request_before;
    reg                clear_edge;
    reg                pointer_cleared = 1'b0;
    reg [ADDR_WIDTH:0] pointer_at_drop;
    reg [ADDR_WIDTH:0] gray_at_drop;
    integer            request_drops = 0;

    always @(posedge wr_clk) begin
        request_before  = dut.flush_request;
        clear_edge      = dut.flush_request && dut.acknowledge_seen;
        pointer_at_drop = dut.write_binary;
        gray_at_drop    = dut.write_gray;
        #1;
        if (request_before === 1'b1 && dut.flush_request === 1'b0) begin
            request_drops = request_drops + 1;
            if (!pointer_cleared || pointer_at_drop !== 0 || gray_at_drop !== 0) begin
                $display("ERROR %0t: flush request dropped before the write pointer was cleared (pointer %0d)",
                         $time, pointer_at_drop);
                errors = errors + 1;
            end
        end
        if (request_before !== 1'b1 && dut.flush_request === 1'b1)
            pointer_cleared = 1'b0;
        else if (clear_edge === 1'b1)
            pointer_cleared = 1'b1;
    end

    //------------------------------------------------------------------
    // synchronizer skew
    //------------------------------------------------------------------

    // A first synchronizer stage that goes metastable may settle to its old
    // value, so it shows a change a cycle late. Each synchronizer does that
    // at random and on its own, which skews the handshake bits against the
    // Gray pointers by a cycle either way. It never happens twice running.
    integer skew_seed = SEED + 100;

    task automatic skew_edge(inout reg held, input reg changing);
        begin
            held = SKEW && !held && changing && ($unsigned($random(skew_seed)) % 100) < 15;
        end
    endtask

    reg                hold_read_gray = 1'b0;
    reg                hold_acknowledge = 1'b0;
    reg                hold_want = 1'b0;
    reg                hold_write_gray = 1'b0;
    reg                hold_request = 1'b0;
    reg [ADDR_WIDTH:0] read_gray_old;
    reg [ADDR_WIDTH:0] write_gray_old;
    reg                acknowledge_old;
    reg                want_old;
    reg                request_old;

    always @(posedge wr_clk) begin
        read_gray_old   = dut.read_gray_meta;
        acknowledge_old = dut.acknowledge_sync[0];
        want_old        = dut.want_sync[0];
        skew_edge(hold_read_gray, dut.read_gray !== read_gray_old);
        skew_edge(hold_acknowledge, dut.flush_acknowledge !== acknowledge_old);
        skew_edge(hold_want, dut.read_wants_flush !== want_old);
        #1;
        if (hold_read_gray)
            dut.read_gray_meta = read_gray_old;
        if (hold_acknowledge)
            dut.acknowledge_sync[0] = acknowledge_old;
        if (hold_want)
            dut.want_sync[0] = want_old;
    end

    always @(posedge rd_clk) begin
        write_gray_old = dut.write_gray_meta;
        request_old    = dut.request_sync[0];
        skew_edge(hold_write_gray, dut.write_gray !== write_gray_old);
        skew_edge(hold_request, dut.flush_request !== request_old);
        #1;
        if (hold_write_gray)
            dut.write_gray_meta = write_gray_old;
        if (hold_request)
            dut.request_sync[0] = request_old;
    end

    //------------------------------------------------------------------
    // reader and checker
    //------------------------------------------------------------------

    integer read_count = 0;
    integer last_index = -1;
    integer expected;
    reg     rd_rst_q = 1'b1;
    reg     force_read = 1'b0;

    always @(posedge rd_clk) begin
        rd_rst_q <= rd_rst;

        if (rd_valid && rd_ready) begin
            expected = read_cleared ? clear_mark : last_index + 1;
            read_cleared = 1'b0;
            if (rd_data != expected) begin
                $display("ERROR %0t: read %0d expected %0d", $time, rd_data, expected);
                errors = errors + 1;
            end
            if (rd_data < stale_below) begin
                $display("ERROR %0t: stale word %0d read, flushed below %0d", $time, rd_data, stale_below);
                errors = errors + 1;
            end
            if (rd_rst) begin
                $display("ERROR %0t: read during read reset", $time);
                errors = errors + 1;
            end
            if (wr_rst && $realtime - write_reset_time > WR_PERIOD + 3 * RD_PERIOD) begin
                $display("ERROR %0t: read while the write side is in reset", $time);
                errors = errors + 1;
            end
            last_index = rd_data;
            read_count = read_count + 1;
        end

        if (rd_rst_q && !rd_rst && rd_valid) begin
            $display("ERROR %0t: rd_valid in the first cycle after read reset", $time);
            errors = errors + 1;
        end

        force_read = rd_rst_q && !rd_rst;
        rd_ready <= force_read || ($unsigned($random(seed)) % 100) < read_rate;
    end

    //------------------------------------------------------------------
    // reset tasks
    //------------------------------------------------------------------

    task write_reset(input integer cycles);
        begin
            @(posedge wr_clk);
            wr_rst <= 1'b1;
            if (!wr_rst)
                write_reset_time = $realtime;
            open_event;
            repeat (cycles) @(posedge wr_clk);
            wr_rst <= 1'b0;
        end
    endtask

    task read_reset(input integer cycles);
        begin
            @(posedge rd_clk);
            rd_rst <= 1'b1;
            if (!rd_rst)
                read_reset_time = $realtime;
            open_event;
            repeat (cycles) @(posedge rd_clk);
            rd_rst <= 1'b0;
        end
    endtask

    task wait_running;
        integer n;
        begin
            n = 0;
            while (!(dut.write_running && dut.read_running) && n < 1000) begin
                @(posedge wr_clk);
                n = n + 1;
            end
            if (n >= 1000) begin
                $display("ERROR %0t: FIFO did not leave its flush", $time);
                errors = errors + 1;
            end
        end
    endtask

    // fill partly with the reader stopped
    task fill(input integer words);
        integer target;
        begin
            read_rate = 0;
            target = write_count + words;
            while (write_count < target && wr_free != 0)
                @(posedge wr_clk);
            repeat (8) @(posedge rd_clk);
        end
    endtask

    integer n;
    integer side;
    integer length;
    integer gap;

    initial begin
        // power-up: both sides in reset, different lengths
        open_event;
        fork
            begin repeat (6) @(posedge wr_clk); wr_rst <= 1'b0; end
            begin repeat (9) @(posedge rd_clk); rd_rst <= 1'b0; end
        join
        wait_running;

        // free traffic
        repeat (2000) @(posedge wr_clk);

        // write reset with the FIFO partly full
        fill(DEPTH / 2);
        write_reset(3);
        read_rate = 70;
        wait_running;
        repeat (300) @(posedge wr_clk);

        // read reset with the FIFO partly full
        fill(DEPTH / 2 + 1);
        read_reset(4);
        read_rate = 70;
        wait_running;
        repeat (300) @(posedge wr_clk);

        // one-cycle resets with the FIFO full
        fill(DEPTH + 4);
        write_reset(1);
        read_rate = 70;
        wait_running;
        fill(DEPTH + 4);
        read_reset(1);
        read_rate = 70;
        wait_running;

        // long read reset: the writer finishes its half of the handshake first
        fill(3);
        read_reset(200);
        read_rate = 70;
        wait_running;

        // overlapping resets
        fill(DEPTH / 3);
        fork
            write_reset(5);
            begin repeat (2) @(posedge rd_clk); read_reset(7); end
        join
        read_rate = 70;
        wait_running;

        // a second reset as the first handshake ends
        fill(DEPTH / 2);
        write_reset(2);
        read_rate = 70;
        @(negedge dut.flush_request);
        write_reset(1);
        @(negedge dut.flush_acknowledge);
        read_reset(1);
        wait_running;
        repeat (500) @(posedge wr_clk);

        // random resets under random traffic
        for (n = 0; n < RANDOM_RESETS; n = n + 1) begin
            side   = $unsigned($random(seed)) % 3;
            length = 1 + $unsigned($random(seed)) % 6;
            gap    = $unsigned($random(seed)) % 120;
            read_rate  = 20 + $unsigned($random(seed)) % 81;
            write_rate = 20 + $unsigned($random(seed)) % 81;
            if (side == 0)
                write_reset(length);
            else if (side == 1)
                read_reset(length);
            else
                fork
                    write_reset(length);
                    read_reset(1 + $unsigned($random(seed)) % 6);
                join
            repeat (gap) @(posedge wr_clk);
        end
        write_rate = 70;
        read_rate = 70;
        wait_running;
        repeat (3000) @(posedge wr_clk);

        // drain
        writer_on = 1'b0;
        read_rate = 100;
        repeat (DEPTH * 4 + 50) @(posedge rd_clk);
        if (wr_valid)
            $display("ERROR: writer still holding a word at the end");
        if (last_index != write_count - 1) begin
            $display("ERROR: last read %0d, last written %0d", last_index, write_count - 1);
            errors = errors + 1;
        end
        if (request_drops == 0) begin
            $display("ERROR: no flush request was seen to drop");
            errors = errors + 1;
        end
        if (read_count < 5000) begin
            $display("ERROR: only %0d words read", read_count);
            errors = errors + 1;
        end

        $display("async_fifo_tb ADDR_WIDTH=%0d wr %0d ps rd %0d ps: %0d written, %0d read, %0d resets, %0d errors",
                 ADDR_WIDTH, WR_PERIOD, RD_PERIOD, write_count, read_count, event_count, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    // watchdog
    initial begin
        #(64'd2000000000);
        $display("ERROR: timeout");
        $display("FAIL");
        $finish;
    end

endmodule
