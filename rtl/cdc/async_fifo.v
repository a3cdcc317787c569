// Dual-clock FIFO with Gray pointers and a reset handshake
//
// The read port is first-word fall-through, through a synchronous RAM read and
// an output register, which at a depth of 512 is the DP16KD's own. A reset on
// either side flushes both: the write side raises flush_request (a read reset
// asks for it through read_wants_flush), the read side freezes, clears its
// pointer and acknowledges, and the write side then clears its own pointer and
// drops the request. Pointers change only inside this handshake, and neither
// port moves data until it has completed.
module async_fifo #(
    parameter WIDTH      = 32,
    parameter ADDR_WIDTH = 4
) (
    input                   wr_clk,
    input                   wr_rst,
    input                   wr_valid,
    input  [WIDTH-1:0]      wr_data,
    output                  wr_ready,
    output [ADDR_WIDTH:0]   wr_free,

    input                   rd_clk,
    input                   rd_rst,
    output                  rd_valid,
    output [WIDTH-1:0]      rd_data,
    input                   rd_ready
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    reg [WIDTH-1:0] memory [0:DEPTH-1];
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
    wire write_accept  = wr_valid && wr_ready;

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
    always @(posedge wr_clk) begin
        if (flush_request && acknowledge_seen) begin
            write_binary      <= {(ADDR_WIDTH+1){1'b0}};
            write_binary_next <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            write_gray        <= {(ADDR_WIDTH+1){1'b0}};
        end else if (write_accept) begin
            write_binary      <= write_binary_next;
            write_binary_next <= write_binary_next + 1'b1;
            write_gray        <= write_binary_next ^ (write_binary_next >> 1);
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
    // The space flags compare bits, because yosys would otherwise derive
    // them from the subtractors and put a carry chain in front of them.
    wire [ADDR_WIDTH:0] write_limit = {~read_binary_seen[ADDR_WIDTH], read_binary_seen[ADDR_WIDTH-1:0]};
    wire [ADDR_WIDTH:0] free_hold   = write_limit - write_binary;
    wire [ADDR_WIDTH:0] free_after  = write_limit - write_binary_next;
    wire                space_hold  = |(write_binary ^ write_limit);
    wire                space_after = |(write_binary_next ^ write_limit);

    always @(posedge wr_clk) begin
        free_count <= write_accept ? free_after : free_hold;
        has_space  <= write_accept ? space_after : space_hold;
    end

    assign wr_ready = write_running && has_space;
    assign wr_free  = write_running ? free_count : {(ADDR_WIDTH+1){1'b0}};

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
    reg ram_valid;
    reg out_valid;
    reg stages_full;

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
    wire ram_load  = load_ready && !empty;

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

    reg ram_valid_next;
    reg out_valid_next;

    always @(*) begin
        ram_valid_next = ram_valid;
        out_valid_next = out_valid;
        if (read_clear) begin
            ram_valid_next = 1'b0;
            out_valid_next = 1'b0;
        end else begin
            if (ram_load)
                ram_valid_next = 1'b1;
            else if (ram_move)
                ram_valid_next = 1'b0;

            if (ram_move)
                out_valid_next = 1'b1;
            else if (read_take)
                out_valid_next = 1'b0;
        end
    end

    always @(posedge rd_clk) begin
        ram_valid   <= ram_valid_next;
        out_valid   <= out_valid_next;
        stages_full <= ram_valid_next && out_valid_next;
    end

    assign rd_valid = out_valid && read_running;

    //------------------------------------------------------------------
    // storage
    //------------------------------------------------------------------

    // The 512-word FIFOs use the inferred block RAM and a fabric output
    // register rather than a PDPW16KD with its own output register. Read from
    // their sources, yosys's memory mapping and nextpnr's PDPW16KD packing take
    // the low half of a 36-bit read from different ports, and without a board
    // the inferred path, which every yosys design uses, is the safer one.
    always @(posedge wr_clk) begin
        if (write_accept)
            memory[write_binary[ADDR_WIDTH-1:0]] <= wr_data;
    end

    always @(posedge rd_clk) begin
        if (ram_enable)
            ram_data <= memory[read_binary[ADDR_WIDTH-1:0]];
        if (ram_move)
            out_data <= ram_data;
    end

    assign rd_data = out_data;

endmodule
