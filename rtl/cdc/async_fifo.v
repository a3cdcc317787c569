// Dual-clock FIFO with Gray pointers, a reset handshake and an optional packet commit
//
// A reset on either side flushes both: the write side raises flush_request (a
// read reset asks for it through read_wants_flush), the read side freezes,
// clears its pointer and acknowledges, and the write side then clears its own
// pointer and drops the request. Pointers change only inside this handshake,
// and neither port moves data until it has completed. With PACKET set, the
// reader sees words only once wr_commit has closed their packet, and wr_abort
// takes the write pointer back to the last commit.
module async_fifo #(
    parameter WIDTH           = 32,
    parameter ADDR_WIDTH      = 4,
    parameter PACKET          = 0,
    parameter LUT_RAM         = 0,
    // With COUNT_FREE at 0 the write side keeps no free count, and wr_free
    // reads 1 while two more words fit.
    parameter COUNT_FREE      = 1,
    // With CHECK_SPACE at 0 the write side takes every write, for a writer
    // that admits no more than wr_free allows. The space flag then only
    // feeds a simulation check.
    parameter CHECK_SPACE     = 1,
    parameter OUTPUT_REGISTER = 0
) (
    input                   wr_clk,
    input                   wr_rst,
    input                   wr_valid,
    input  [WIDTH-1:0]      wr_data,
    input                   wr_commit,
    input                   wr_abort,
    output                  wr_ready,
    output [ADDR_WIDTH:0]   wr_free,

    input                   rd_clk,
    input                   rd_rst,
    output                  rd_valid,
    output [WIDTH-1:0]      rd_data,
    input                   rd_ready
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    // The array here is the one yosys maps. LUT_RAM places it in a generate
    // block of its own and leaves this one unused.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [WIDTH-1:0] memory [0:DEPTH-1];
    /* verilator lint_on UNUSEDSIGNAL */
    reg [WIDTH-1:0] ram_data;
    reg [WIDTH-1:0] out_data;

    // The handshake flops are never reset and start from their configuration
    // value of 0. A reset of one side must not disturb a handshake in flight,
    // because the other side could then resume on a stale pointer.
    /* verilator lint_off PROCASSINIT */
    reg flush_request     = 1'b0;
    reg write_pending     = 1'b0;
    reg write_cleared     = 1'b0;
    reg write_open        = 1'b0;
    reg flush_acknowledge = 1'b0;
    reg read_wants_flush  = 1'b0;
    reg read_open         = 1'b0;

    (* async_reg = "true" *) reg [1:0] acknowledge_sync = 2'b00;
    (* async_reg = "true" *) reg [1:0] want_sync        = 2'b00;
    (* async_reg = "true" *) reg [1:0] request_sync     = 2'b00;
    /* verilator lint_on PROCASSINIT */

    reg [ADDR_WIDTH:0] write_binary;
    reg [ADDR_WIDTH:0] write_binary_next;
    reg [ADDR_WIDTH:0] write_gray;
    reg [ADDR_WIDTH:0] commit_binary;
    reg [ADDR_WIDTH:0] publish_binary;
    reg [ADDR_WIDTH:0] read_binary;
    reg [ADDR_WIDTH:0] read_gray;

    (* async_reg = "true" *) reg [ADDR_WIDTH:0] read_gray_meta;
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] read_gray_sync;
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] write_gray_meta;
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] write_gray_sync;

    //------------------------------------------------------------------
    // write side
    //------------------------------------------------------------------

    wire acknowledge_seen = acknowledge_sync[1];
    wire want_seen        = want_sync[1];

    wire write_running = write_open && !acknowledge_seen && !want_seen && !wr_rst;
    wire abort         = PACKET != 0 && wr_abort;
    wire write_accept  = wr_valid && wr_ready && !abort;

    always @(posedge wr_clk) begin
        acknowledge_sync <= {acknowledge_sync[0], flush_acknowledge};
        want_sync        <= {want_sync[0], read_wants_flush};
        read_gray_meta   <= read_gray;
        read_gray_sync   <= read_gray_meta;
    end

    // flush handshake, write half
    // The next state is made of continuous assignments. An always block here
    // sees no event while the flops hold their initial values and the resets
    // are steady, so a four-state simulator never evaluates it and the first
    // clock edge loads X into the handshake for good.
    wire flush_start = (write_pending || wr_rst || want_seen) && !acknowledge_seen;

    wire flush_request_next = flush_request ? !(acknowledge_seen && write_cleared && !wr_rst)
                                            : flush_start;
    wire write_pending_next = flush_request ? write_pending
                                            : !flush_start && (write_pending || wr_rst || want_seen);
    wire write_cleared_next = flush_request && acknowledge_seen;

    // write_open is registered from next cycle's handshake state, so that
    // wr_ready is one LUT deep. The synchronized bits join it as they are,
    // because logic in front of a second synchronizer stage would eat into
    // its settling time.
    always @(posedge wr_clk) begin
        flush_request <= flush_request_next;
        write_pending <= write_pending_next;
        write_cleared <= write_cleared_next;
        write_open    <= !flush_request_next && !write_pending_next;
    end

    // write pointer, with its successor kept ready
    wire write_clear = flush_request && acknowledge_seen;

    always @(posedge wr_clk) begin
        if (write_clear) begin
            write_binary      <= {(ADDR_WIDTH+1){1'b0}};
            write_binary_next <= {{ADDR_WIDTH{1'b0}}, 1'b1};
        end else if (abort) begin
            write_binary      <= commit_binary;
            write_binary_next <= commit_binary + 1'b1;
        end else if (write_accept) begin
            write_binary      <= write_binary_next;
            write_binary_next <= write_binary_next + 1'b1;
        end
    end

    // pointer passed to the reader
    // A plain FIFO passes every write at once. A packet FIFO passes its last
    // commit, and steps its published pointer toward it by one a cycle, so
    // the Gray code still changes one bit at a time after a commit of several
    // words.
    wire [ADDR_WIDTH:0] publish_next = publish_binary + 1'b1;

    always @(posedge wr_clk) begin
        if (write_clear)
            commit_binary <= {(ADDR_WIDTH+1){1'b0}};
        else if (wr_commit && !abort)
            commit_binary <= write_accept ? write_binary_next : write_binary;
    end

    always @(posedge wr_clk) begin
        if (write_clear) begin
            publish_binary <= {(ADDR_WIDTH+1){1'b0}};
            write_gray     <= {(ADDR_WIDTH+1){1'b0}};
        end else if (PACKET == 0) begin
            if (write_accept)
                write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end else if (publish_binary != commit_binary) begin
            publish_binary <= publish_next;
            write_gray     <= publish_next ^ (publish_next >> 1);
        end
    end

    // free space, registered, counting this cycle's write and lagging reads by two cycles
    reg [ADDR_WIDTH:0] gray_partial;
    reg [ADDR_WIDTH:0] read_binary_seen;
    reg [ADDR_WIDTH:0] free_count;
    reg                has_space;
    integer i;

    // Gray bits from a bit up to the top of its group of four
    function [ADDR_WIDTH:0] group_rest;
        input integer bit_index;
        integer j;
        begin
            group_rest = {(ADDR_WIDTH+1){1'b0}};
            for (j = bit_index; j <= ADDR_WIDTH && j <= (bit_index | 3); j = j + 1)
                group_rest[j] = 1'b1;
        end
    endfunction

    // first bit of every group above that of a bit
    function [ADDR_WIDTH:0] higher_groups;
        input integer bit_index;
        integer j;
        begin
            higher_groups = {(ADDR_WIDTH+1){1'b0}};
            for (j = (bit_index | 3) + 1; j <= ADDR_WIDTH; j = j + 4)
                higher_groups[j] = 1'b1;
        end
    endfunction

    // Gray to binary in two registered steps: the XOR within each group of
    // four bits, then each bit with the parities of the groups above it. One
    // running XOR from the top bit mapped to a chain of eight LUTs in the full
    // image, which missed 150 MHz. The extra cycle only delays what the write
    // side learns of reads, so the free count can only under-report room.
    always @(posedge wr_clk) begin
        for (i = 0; i <= ADDR_WIDTH; i = i + 1) begin
            gray_partial[i]     <= ^(read_gray_sync & group_rest(i));
            read_binary_seen[i] <= gray_partial[i] ^ (^(gray_partial & higher_groups(i)));
        end
    end

    // The write pointer may run up to the read pointer plus the depth, and
    // adding the depth only inverts the top bit. Both outcomes of this
    // cycle's write are worked out from registers and the write picks one.
    // The space flags compare bits and are kept, because yosys would
    // otherwise derive them from the subtractors and put a carry chain in
    // front of them, and abc would merge them into the write's select.
    wire [ADDR_WIDTH:0] write_limit = {~read_binary_seen[ADDR_WIDTH], read_binary_seen[ADDR_WIDTH-1:0]};
    wire [ADDR_WIDTH:0] free_hold   = write_limit - write_binary;
    wire [ADDR_WIDTH:0] free_after  = write_limit - write_binary_next;
    (* keep *) wire     space_hold  = |(write_binary ^ write_limit);
    (* keep *) wire     space_after = |(write_binary_next ^ write_limit);

    always @(posedge wr_clk) begin
        free_count <= write_accept ? free_after : free_hold;
        has_space  <= write_accept ? space_after : space_hold;
    end

    wire [ADDR_WIDTH:0] free_report = COUNT_FREE != 0 ? free_count :
                                      {{ADDR_WIDTH{1'b0}}, space_hold && space_after};

    assign wr_ready = write_running && (has_space || CHECK_SPACE == 0);

    // The RAM takes every word that is offered and fits, also while the side
    // is frozen, so its write enable skips the handshake state, whose route to
    // a far DP16KD missed 200 MHz. A word that was not accepted lands at
    // write_binary, which the reader never reaches before a later write there,
    // because the pointer does not move and every freeze ends in a flush.
    wire ram_write = wr_valid && (has_space || CHECK_SPACE == 0);

`ifndef SYNTHESIS
    // A writer that keeps its own count of the room must never write into a
    // full FIFO without the check.
    always @(posedge wr_clk)
        if (CHECK_SPACE == 0 && write_accept && !has_space)
            $error("%m: write into a full FIFO");
`endif
    assign wr_free  = write_running ? free_report : {(ADDR_WIDTH+1){1'b0}};

    //------------------------------------------------------------------
    // read side
    //------------------------------------------------------------------

    wire request_seen = request_sync[1];

    wire read_running = read_open && !request_seen && !rd_rst;

    always @(posedge rd_clk) begin
        request_sync    <= {request_sync[0], flush_request};
        write_gray_meta <= write_gray;
        write_gray_sync <= write_gray_meta;
    end

    // flush handshake, read half, assigned for the same reason
    wire flush_acknowledge_next = flush_acknowledge ? (request_seen || rd_rst) : request_seen;
    wire read_wants_flush_next  = flush_acknowledge ? read_wants_flush
                                                    : !request_seen && (read_wants_flush || rd_rst);

    always @(posedge rd_clk) begin
        flush_acknowledge <= flush_acknowledge_next;
        read_wants_flush  <= read_wants_flush_next;
        read_open         <= !flush_acknowledge_next && !read_wants_flush_next;
    end

    // read pipeline: RAM stage then output register
    // The read port is first-word fall-through, through a synchronous RAM read
    // and an output register.
    reg ram_valid;
    reg out_valid;
    wire stages_full = ram_valid && out_valid;

    // The RAM stage takes a word when it is empty or its word moves on, which
    // with both stages full is exactly when rd_ready is high, and the RAM
    // reloads on that enable alone. A word read ahead of its write stays
    // marked invalid. While the side is frozen a reload can replace a held
    // word, which is safe because every freeze ends in a flush.
    wire ram_enable = !stages_full || rd_ready;

    // The pointers are compared two bits to a LUT, and those nets and the
    // stage condition are kept, because abc otherwise maps the compare as a
    // chain of LUTs five deep in front of the pointer enables.
    localparam PAIRS = ADDR_WIDTH / 2 + 1;

    (* keep *) wire [PAIRS-1:0] pair_match;
    (* keep *) wire             load_ready = read_running && ram_enable;

    genvar p;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : compare
            if (2 * p + 1 <= ADDR_WIDTH) begin : pair
                assign pair_match[p] = read_gray[2*p +: 2] == write_gray_sync[2*p +: 2];
            end else begin : single
                assign pair_match[p] = read_gray[2*p] == write_gray_sync[2*p];
            end
        end
    endgenerate

    wire empty     = &pair_match;
    wire read_take = rd_valid && rd_ready;
    wire ram_move  = ram_valid && (!out_valid || read_take);
    // Kept, so that the stage flags below take it as one late input and
    // are not merged with the pointer compare.
    (* keep *) wire ram_load = load_ready && !empty;

    wire [ADDR_WIDTH:0] read_binary_next = read_binary + 1'b1;

    wire read_clear = !flush_acknowledge && request_seen;

    always @(posedge rd_clk) begin
        if (read_clear) begin
            read_binary <= {(ADDR_WIDTH+1){1'b0}};
            read_gray   <= {(ADDR_WIDTH+1){1'b0}};
        end else if (ram_load) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // stage flags
    // They are written out from read_take rather than from ram_move, so that
    // read_take, which arrives last from the reader, meets them without
    // ram_move in between.
    wire ram_valid_next = !read_clear && (ram_load || (ram_valid && out_valid && !read_take));
    wire out_valid_next = !read_clear && (ram_valid || (out_valid && !read_take));

    always @(posedge rd_clk) begin
        ram_valid <= ram_valid_next;
        out_valid <= out_valid_next;
    end

    assign rd_valid = out_valid && read_running;

    // With OUTPUT_REGISTER the output register loads whenever it is empty or
    // rd_ready is high, from two flops rather than on ram_move, because the
    // route from the reader's logic to OCEB of a far DP16KD missed 200 MHz. A
    // load without ram_move either leaves out_valid low or comes while the
    // side is frozen, and every freeze ends in a flush.
    wire output_load = OUTPUT_REGISTER != 0 ? !out_valid || rd_ready : ram_move;

`ifndef SYNTHESIS
    always @(posedge rd_clk)
        if (output_load && !ram_move && out_valid_next && read_running && !read_clear)
            $error("%m: output register replaced a word that is still presented");
`endif

    //------------------------------------------------------------------
    // storage
    //------------------------------------------------------------------

    // yosys maps every memory with the DP16KD output register off, so with
    // OUTPUT_REGISTER the synthesized FIFO places DP16KD blocks itself, with
    // the write on port A, the read on port B and out_data in port B's output
    // register. Each block is used as 1,024 x 18 with its ports on their own
    // clocks. The 36-bit mode would halve the count, but yosys and nextpnr
    // take the low half of its read from different ports. Simulation uses the
    // array and registers below, which behave the same cycle by cycle.
`ifdef SYNTHESIS
    localparam BLOCK_OUTPUT = OUTPUT_REGISTER != 0 && LUT_RAM == 0;
`else
    localparam BLOCK_OUTPUT = 0;
`endif

    generate
        if (BLOCK_OUTPUT) begin : block
`ifdef SYNTHESIS
            localparam SLICES = (WIDTH + 17) / 18;

            wire [SLICES*18-1:0] write_word;
            wire [SLICES*18-1:0] read_word;
            wire [9:0]           write_address = write_binary[ADDR_WIDTH-1:0];
            wire [9:0]           read_address  = read_binary[ADDR_WIDTH-1:0];

            assign write_word[WIDTH-1:0] = wr_data;
            if (SLICES * 18 > WIDTH) begin : pad
                assign write_word[SLICES*18-1:WIDTH] = {(SLICES*18-WIDTH){1'b0}};
            end

            // ADA[1:0] are the byte enables of an 18-bit port. CEB loads the
            // RAM stage and OCEB the output register.
            genvar s;
            for (s = 0; s < SLICES; s = s + 1) begin : slice
                wire [17:0] in = write_word[s*18 +: 18];
                wire [17:0] out;

                DP16KD #(
                    .DATA_WIDTH_A (18),
                    .DATA_WIDTH_B (18),
                    .REGMODE_A    ("NOREG"),
                    .REGMODE_B    ("OUTREG"),
                    .WRITEMODE_A  ("NORMAL"),
                    .WRITEMODE_B  ("NORMAL"),
                    .RESETMODE    ("SYNC"),
                    .CSDECODE_A   ("0b000"),
                    .CSDECODE_B   ("0b000"),
                    .GSR          ("DISABLED")
                ) ram (
                    .CLKA (wr_clk), .CEA (ram_write), .OCEA (1'b1), .WEA (1'b1), .RSTA (1'b0),
                    .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
                    .ADA0 (1'b1), .ADA1 (1'b1), .ADA2 (1'b0), .ADA3 (1'b0),
                    .ADA4 (write_address[0]), .ADA5 (write_address[1]), .ADA6 (write_address[2]),
                    .ADA7 (write_address[3]), .ADA8 (write_address[4]), .ADA9 (write_address[5]),
                    .ADA10 (write_address[6]), .ADA11 (write_address[7]), .ADA12 (write_address[8]),
                    .ADA13 (write_address[9]),
                    .DIA0  (in[0]),  .DIA1  (in[1]),  .DIA2  (in[2]),  .DIA3  (in[3]),
                    .DIA4  (in[4]),  .DIA5  (in[5]),  .DIA6  (in[6]),  .DIA7  (in[7]),
                    .DIA8  (in[8]),  .DIA9  (in[9]),  .DIA10 (in[10]), .DIA11 (in[11]),
                    .DIA12 (in[12]), .DIA13 (in[13]), .DIA14 (in[14]), .DIA15 (in[15]),
                    .DIA16 (in[16]), .DIA17 (in[17]),

                    .CLKB (rd_clk), .CEB (ram_enable), .OCEB (output_load), .WEB (1'b0), .RSTB (1'b0),
                    .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
                    .ADB0 (1'b0), .ADB1 (1'b0), .ADB2 (1'b0), .ADB3 (1'b0),
                    .ADB4 (read_address[0]), .ADB5 (read_address[1]), .ADB6 (read_address[2]),
                    .ADB7 (read_address[3]), .ADB8 (read_address[4]), .ADB9 (read_address[5]),
                    .ADB10 (read_address[6]), .ADB11 (read_address[7]), .ADB12 (read_address[8]),
                    .ADB13 (read_address[9]),
                    .DIB0  (1'b0), .DIB1  (1'b0), .DIB2  (1'b0), .DIB3  (1'b0), .DIB4  (1'b0),
                    .DIB5  (1'b0), .DIB6  (1'b0), .DIB7  (1'b0), .DIB8  (1'b0), .DIB9  (1'b0),
                    .DIB10 (1'b0), .DIB11 (1'b0), .DIB12 (1'b0), .DIB13 (1'b0), .DIB14 (1'b0),
                    .DIB15 (1'b0), .DIB16 (1'b0), .DIB17 (1'b0),
                    .DOB0  (out[0]),  .DOB1  (out[1]),  .DOB2  (out[2]),  .DOB3  (out[3]),
                    .DOB4  (out[4]),  .DOB5  (out[5]),  .DOB6  (out[6]),  .DOB7  (out[7]),
                    .DOB8  (out[8]),  .DOB9  (out[9]),  .DOB10 (out[10]), .DOB11 (out[11]),
                    .DOB12 (out[12]), .DOB13 (out[13]), .DOB14 (out[14]), .DOB15 (out[15]),
                    .DOB16 (out[16]), .DOB17 (out[17])
                );

                assign read_word[s*18 +: 18] = out;
            end

            assign rd_data = read_word[WIDTH-1:0];
`endif
        end

        // Separate ifs keep lut.memory, which the crossing table names, one
        // level down. An else-if chain nests it in an unnamed block.
        if (!BLOCK_OUTPUT && LUT_RAM != 0) begin : lut
            // yosys puts a 64-word FIFO into block RAM unless told otherwise
            /* verilator lint_off VARHIDDEN */
            (* ram_style = "distributed" *) reg [WIDTH-1:0] memory [0:DEPTH-1];
            /* verilator lint_on VARHIDDEN */

            always @(posedge wr_clk) begin
                if (ram_write)
                    memory[write_binary[ADDR_WIDTH-1:0]] <= wr_data;
            end

            always @(posedge rd_clk) begin
                if (ram_enable)
                    ram_data <= memory[read_binary[ADDR_WIDTH-1:0]];
                if (output_load)
                    out_data <= ram_data;
            end

            assign rd_data = out_data;
        end

        if (!BLOCK_OUTPUT && LUT_RAM == 0) begin : inferred
            always @(posedge wr_clk) begin
                if (ram_write)
                    memory[write_binary[ADDR_WIDTH-1:0]] <= wr_data;
            end

            always @(posedge rd_clk) begin
                if (ram_enable)
                    ram_data <= memory[read_binary[ADDR_WIDTH-1:0]];
                if (output_load)
                    out_data <= ram_data;
            end

            assign rd_data = out_data;
        end
    endgenerate

endmodule
