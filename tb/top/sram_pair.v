// The two ZBT SRAMs on the shared address and control, with bit-flip injection
`timescale 1ps/1ps
module sram_pair (
    inout  [71:0] dq,
    input  [1:0]  clk,
    input  [20:0] addr,
    input         ce_n,
    input         we_n,
    input         adv,

    input         flip_request,
    input  [20:0] flip_address,
    input  [6:0]  flip_bit,
    output reg    flip_done
);

    // Board flights at the nominal figures of the SRAM interface budget: the
    // forwarded clocks take the output pad and clock flight (2.4 + 0.8 ns), address
    // and control the output pad and their flight from bank 6 (2.4 + 1.3 ns). The
    // data pins are joined without delay in both directions, because a delayed
    // two-way bus needs the drive enables on both sides.
    parameter CLOCK_DELAY_PS   = 3200;
    parameter ADDRESS_DELAY_PS = 3700;

    wire [1:0]  board_clk;
    wire [20:0] board_addr;
    wire        board_ce_n;
    wire        board_we_n;
    wire        board_adv;

    assign #(CLOCK_DELAY_PS) board_clk = clk;
    assign #(ADDRESS_DELAY_PS) board_addr = addr;
    assign #(ADDRESS_DELAY_PS) board_ce_n = ce_n;
    assign #(ADDRESS_DELAY_PS) board_we_n = we_n;
    assign #(ADDRESS_DELAY_PS) board_adv = adv;

    // SRAM 0 holds pins 35:0 and takes clock 0, SRAM 1 pins 71:36 and clock 1.
    // Both start as the stored form of a zero word, whose check bits 0 and 1
    // are set, so a read past the written part of a ring is clean and the
    // cases can expect exact ECC counts.
    sram_zbt sram_low (
        .clk(board_clk[0]),
        .ce_n(board_ce_n),
        .we_n(board_we_n),
        .adv(board_adv),
        .addr(board_addr),
        .dq(dq[35:0])
    );

    sram_zbt #(.INIT_WORD(36'h030000000)) sram_high (
        .clk(board_clk[1]),
        .ce_n(board_ce_n),
        .we_n(board_we_n),
        .adv(board_adv),
        .addr(board_addr),
        .dq(dq[71:36])
    );

    // A dead bus, +sram_dead: neither part answers, and the data pins read zero
    initial begin
        if ($test$plusargs("sram_dead")) begin
            sram_low.dead = 1'b1;
            sram_high.dead = 1'b1;
        end
    end

    // Command trace for debugging, +sram_trace=<commands>
    integer trace_left;
    initial begin
        trace_left = 0;
        if ($value$plusargs("sram_trace=%d", trace_left)) ;
    end

    integer trace_after;
    initial trace_after = 0;

    always @(posedge board_clk[0])
        if (trace_left > 0 && (!board_ce_n || board_adv || trace_after > 0)) begin
            trace_left = trace_left - 1;
            trace_after = (!board_ce_n && board_we_n) ? 6 : trace_after - 1;
            $display("TB sram %0t: ce_n %b we_n %b adv %b addr %06h dq %h", $time, board_ce_n, board_we_n,
                     board_adv, board_addr, dq);
        end

    // Power-up contents, +sram_fill=<seed>: every word of both parts random, so
    // almost no word is a code word (1 in 256 by chance). The fill waits 1 ps so
    // that it follows the models' own clearing of memory.
    integer    fill_seed;
    integer    fill_address;

    initial begin
        if ($value$plusargs("sram_fill=%d", fill_seed)) begin
            #1;
            for (fill_address = 0; fill_address < (1 << 21); fill_address = fill_address + 1) begin
                sram_low.load_word(fill_address[20:0], {$random(fill_seed), $random(fill_seed)});
                sram_high.load_word(fill_address[20:0], {$random(fill_seed), $random(fill_seed)});
            end
            $display("TB sram: filled with random words, seed %0d", fill_seed);
        end
    end

    // Ring images through the back door: +sram_load=<file>, one word a line as
    // "<word address> <72-bit word>" in hex, with the check bits in 71:64. The
    // load waits 2 ps so that it follows the clearing and a fill.
    // The host sequence can load the file again (load_images), and
    // loaded_words then counts the words of the last load.
    integer    loaded_words;
    integer    image_loads;
    integer    load_file;
    integer    load_scan;
    reg [20:0] load_address;
    reg [71:0] load_value;
    reg [8*256-1:0] load_name;

    task load_images;
        begin
            loaded_words = 0;
            load_file = $fopen(load_name, "r");
            if (load_file == 0) begin
                $display("TB ERROR sram: cannot open %0s", load_name);
            end else begin
                load_scan = $fscanf(load_file, "%h %h\n", load_address, load_value);
                while (load_scan == 2) begin
                    sram_low.load_word(load_address, load_value[35:0]);
                    sram_high.load_word(load_address, load_value[71:36]);
                    loaded_words = loaded_words + 1;
                    load_scan = $fscanf(load_file, "%h %h\n", load_address, load_value);
                end
                $fclose(load_file);
                image_loads = image_loads + 1;
            end
            $display("TB sram: %0d words loaded from %0s at %0t ps", loaded_words, load_name, $time);
        end
    endtask

    initial begin
        loaded_words = 0;
        image_loads = 0;
        if ($value$plusargs("sram_load=%s", load_name)) begin
            #2;
            load_images;
        end
    end

    // One pin bit of one stored word is inverted per request
    integer flips;
    initial begin
        flip_done = 1'b0;
        flips = 0;
    end

    always @(posedge flip_request) begin
        if (flip_bit < 7'd36)
            sram_low.flip_bits(flip_address, 36'd1 << flip_bit);
        else
            sram_high.flip_bits(flip_address, 36'd1 << (flip_bit - 7'd36));
        flips = flips + 1;
        flip_done = 1'b1;
        wait (!flip_request);
        flip_done = 1'b0;
    end

endmodule
