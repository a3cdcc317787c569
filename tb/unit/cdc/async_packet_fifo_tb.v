// Unit testbench of async_packet_fifo: commits, aborts and one-sided resets under random traffic
`timescale 1ps/1ps

module async_packet_fifo_tb;

    parameter ADDR_WIDTH = 6;
    parameter LUT_RAM    = 0;
    parameter WR_PERIOD  = 20000;
    parameter RD_PERIOD  = 10000;
    parameter SEED       = 1;
    parameter PACKETS    = 3000;
    parameter RESETS     = 60;
    parameter LONGEST    = (1 << ADDR_WIDTH) / 2;

    localparam DEPTH = 1 << ADDR_WIDTH;

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    always #(WR_PERIOD/2) wr_clk = ~wr_clk;
    always #(RD_PERIOD/2) rd_clk = ~rd_clk;

    reg                 wr_rst = 1'b1;
    reg                 rd_rst = 1'b1;
    reg                 wr_valid = 1'b0;
    reg  [31:0]         wr_data = 32'd0;
    reg                 wr_commit = 1'b0;
    reg                 wr_abort = 1'b0;
    wire                wr_ready;
    wire [ADDR_WIDTH:0] wr_free;
    wire                rd_valid;
    wire [31:0]         rd_data;
    reg                 rd_ready = 1'b0;

    async_packet_fifo #(.WIDTH(32), .ADDR_WIDTH(ADDR_WIDTH), .LUT_RAM(LUT_RAM)) dut (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_data(wr_data),
        .wr_commit(wr_commit), .wr_abort(wr_abort), .wr_ready(wr_ready), .wr_free(wr_free),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_data(rd_data),
        .rd_ready(rd_ready)
    );

    integer errors = 0;
    integer seed = SEED;

    // A word carries its packet number above its index in the packet.
    function [31:0] word;
        input integer packet;
        input integer index;
        word = {packet[19:0], index[11:0]};
    endfunction

    //------------------------------------------------------------------
    // writer
    //------------------------------------------------------------------

    // A packet ends in a commit, with its last word or in a later cycle, or
    // in an abort, with a word or without. A flush seen in the middle of a
    // packet abandons it, as the emulator link does.
    localparam EVENTS = 1 << 16;

    reg     committed [0:EVENTS-1];
    integer length    [0:EVENTS-1];
    integer packet = 1;
    integer index = 0;
    integer target = 1;
    integer commits = 0;
    integer aborts = 0;
    integer abandoned = 0;
    integer write_rate = 70;
    reg     writer_on = 1'b1;
    reg     closing = 1'b0;
    integer choice;

    task next_packet;
        begin
            packet = packet + 1;
            index = 0;
            target = 1 + $unsigned($random(seed)) % LONGEST;
            closing = 1'b0;
        end
    endtask

    integer p;
    initial
        for (p = 0; p < EVENTS; p = p + 1)
            committed[p] = 1'b0;

    // The ports are sampled half a cycle before each edge, where they hold
    // the values that the edge acts on.
    reg     write_taken;
    reg     commit_taken;
    reg     abort_taken;
    reg     write_frozen;
    integer packet_length;

    always @(negedge wr_clk) begin
        write_taken  = wr_valid && wr_ready;
        commit_taken = wr_commit && !wr_abort;
        abort_taken  = wr_abort;
        write_frozen = wr_rst || !dut.fifo.write_running;
        if (write_taken && wr_rst) begin
            $display("ERROR %0t: write accepted during write reset", $time);
            errors = errors + 1;
        end
        if (wr_free > DEPTH) begin
            $display("ERROR %0t: wr_free %0d above the depth", $time, wr_free);
            errors = errors + 1;
        end
    end

    always @(posedge wr_clk) begin
        if (commit_taken) begin
            packet_length = index + write_taken;
            committed[packet] = packet_length != 0;
            length[packet] = packet_length;
            commits = commits + 1;
            next_packet;
        end else if (abort_taken) begin
            aborts = aborts + 1;
            next_packet;
        end else if (index != 0 && write_frozen) begin
            abandoned = abandoned + 1;
            next_packet;
        end else if (write_taken) begin
            index = index + 1;
            closing = index == target;
        end

        choice = $unsigned($random(seed)) % 100;
        wr_commit <= 1'b0;
        wr_abort  <= 1'b0;
        wr_valid  <= 1'b0;
        wr_data   <= word(packet, index);
        if (!wr_rst && writer_on && packet < PACKETS) begin
            if (closing) begin
                wr_commit <= choice < 90;
                wr_abort  <= choice >= 90;
            end else if (choice < write_rate) begin
                wr_valid  <= 1'b1;
                wr_commit <= index + 1 == target && choice < write_rate / 2;
                wr_abort  <= index + 1 == target && choice >= write_rate - 5;
            end
        end
    end

    //------------------------------------------------------------------
    // reader and checker
    //------------------------------------------------------------------

    // Packets come whole and in order, and every committed one arrives,
    // except across a read-side clear, after which the reader may jump to
    // the start of any later committed packet.
    integer read_packet = 0;
    integer read_index = 0;
    integer words_read = 0;
    integer packets_read = 0;
    integer skipped = 0;
    integer lost = 0;
    reg     resync = 1'b1;
    reg     read_taken;
    reg     read_cleared;
    reg     rd_rst_before = 1'b1;
    reg     [31:0] taken_data;
    integer word_packet;
    integer word_index;
    integer q;

    always @(negedge rd_clk) begin
        read_taken   = rd_valid && rd_ready;
        read_cleared = dut.fifo.read_clear;
        taken_data   = rd_data;
        if (read_taken && rd_rst) begin
            $display("ERROR %0t: read during read reset", $time);
            errors = errors + 1;
        end
        if (rd_rst_before && !rd_rst && rd_valid) begin
            $display("ERROR %0t: rd_valid in the first cycle after read reset", $time);
            errors = errors + 1;
        end
        rd_rst_before = rd_rst;
    end

    always @(posedge rd_clk) begin
        if (read_cleared) begin
            if (read_index != 0)
                lost = lost + 1;
            read_index = 0;
            resync = 1'b1;
        end

        if (read_taken) begin
            word_packet = taken_data[31:12];
            word_index = taken_data[11:0];
            if (!committed[word_packet]) begin
                $display("ERROR %0t: word %0d of packet %0d read without its commit", $time, word_index, word_packet);
                errors = errors + 1;
            end else if (read_index != 0) begin
                if (word_packet != read_packet || word_index != read_index) begin
                    $display("ERROR %0t: packet %0d word %0d read where packet %0d word %0d was next",
                             $time, word_packet, word_index, read_packet, read_index);
                    errors = errors + 1;
                end
            end else begin
                if (word_index != 0 || word_packet <= read_packet) begin
                    $display("ERROR %0t: packet %0d starts at word %0d after packet %0d",
                             $time, word_packet, word_index, read_packet);
                    errors = errors + 1;
                end
                for (q = read_packet + 1; q < word_packet; q = q + 1)
                    if (committed[q]) begin
                        skipped = skipped + 1;
                        if (!resync) begin
                            $display("ERROR %0t: committed packet %0d missing without a flush", $time, q);
                            errors = errors + 1;
                        end
                    end
                resync = 1'b0;
            end
            read_packet = word_packet;
            read_index = word_index + 1;
            if (read_index == length[read_packet]) begin
                read_index = 0;
                packets_read = packets_read + 1;
            end
            words_read = words_read + 1;
        end

        rd_ready <= ($unsigned($random(seed)) % 100) < 60;
    end

    //------------------------------------------------------------------
    // sequence
    //------------------------------------------------------------------

    integer n;
    integer side;
    integer cycles;

    initial begin
        fork
            begin repeat (5) @(posedge wr_clk); wr_rst <= 1'b0; end
            begin repeat (8) @(posedge rd_clk); rd_rst <= 1'b0; end
        join

        for (n = 0; n < RESETS; n = n + 1) begin
            repeat (200 + $unsigned($random(seed)) % 2000) @(posedge wr_clk);
            write_rate = 20 + $unsigned($random(seed)) % 81;
            side = $unsigned($random(seed)) % 3;
            cycles = 1 + $unsigned($random(seed)) % 8;
            if (side != 1) begin
                @(posedge wr_clk) wr_rst <= 1'b1;
                repeat (cycles) @(posedge wr_clk);
                wr_rst <= 1'b0;
            end
            if (side != 0) begin
                @(posedge rd_clk) rd_rst <= 1'b1;
                repeat (cycles) @(posedge rd_clk);
                rd_rst <= 1'b0;
            end
        end

        wait (packet >= PACKETS);
        writer_on = 1'b0;
        repeat (DEPTH * 8 + 100) @(posedge rd_clk);

        if (read_index != 0 || read_packet != packet - 1 && committed[packet - 1]) begin
            $display("ERROR: reading stopped at packet %0d word %0d, last packet %0d", read_packet, read_index, packet - 1);
            errors = errors + 1;
        end
        if (aborts < 20 || commits < 100 || packets_read < 100) begin
            $display("ERROR: too little traffic, %0d commits, %0d aborts, %0d packets read", commits, aborts, packets_read);
            errors = errors + 1;
        end
        $display("async_packet_fifo_tb ADDR_WIDTH=%0d LUT_RAM=%0d: %0d committed, %0d aborted, %0d abandoned, %0d read (%0d words), %0d cut by a flush, %0d skipped after one, %0d errors",
                 ADDR_WIDTH, LUT_RAM, commits, aborts, abandoned, packets_read, words_read, lost, skipped, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #(64'd20000000000);
        $display("ERROR: timeout");
        $display("FAIL");
        $finish;
    end

endmodule
