// Dual-clock FIFO that shows the reader whole packets only
//
// This is async_fifo with a commit on the write side. Words are written as
// they come, but the reader sees them only after wr_commit, and wr_abort
// takes the write pointer back to the last commit, so a packet found bad at
// its end never leaves the FIFO. The pointer passed to the reader follows the
// committed pointer one step a write cycle, which keeps it a Gray code that
// changes one bit at a time. The flush handshake is that of async_fifo.
module async_packet_fifo #(
    parameter WIDTH      = 32,
    parameter ADDR_WIDTH = 4,
    parameter LUT_RAM    = 0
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
    wire write_accept  = wr_valid && wr_ready && !wr_abort;

    always @(posedge wr_clk) begin
        acknowledge_sync <= {acknowledge_sync[0], flush_acknowledge};
        want_sync        <= {want_sync[0], read_wants_flush};
        read_gray_meta   <= read_gray;
        read_gray_sync   <= read_gray_meta;
    end

    // flush handshake, write half
    // The next state is made of continuous assignments, as in async_fifo, so
    // that a four-state simulator evaluates it before the first event.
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
        end else if (wr_abort) begin
            write_binary      <= commit_binary;
            write_binary_next <= commit_binary + 1'b1;
        end else if (write_accept) begin
            write_binary      <= write_binary_next;
            write_binary_next <= write_binary_next + 1'b1;
        end
    end

    // committed pointer
    always @(posedge wr_clk) begin
        if (write_clear)
            commit_binary <= {(ADDR_WIDTH+1){1'b0}};
        else if (wr_commit && !wr_abort)
            commit_binary <= write_accept ? write_binary_next : write_binary;
    end

    // pointer seen by the reader
    wire [ADDR_WIDTH:0] publish_next = publish_binary + 1'b1;

    always @(posedge wr_clk) begin
        if (write_clear) begin
            publish_binary <= {(ADDR_WIDTH+1){1'b0}};
            write_gray     <= {(ADDR_WIDTH+1){1'b0}};
        end else if (publish_binary != commit_binary) begin
            publish_binary <= publish_next;
            write_gray     <= publish_next ^ (publish_next >> 1);
        end
    end

    // free space, registered, counting this cycle's write and lagging reads by a cycle
    reg [ADDR_WIDTH:0] gray_to_binary;
    reg [ADDR_WIDTH:0] read_binary_seen;
    reg [ADDR_WIDTH:0] free_count;
    reg                has_space;
    integer i;

    always @(*) begin
        gray_to_binary[ADDR_WIDTH] = read_gray_sync[ADDR_WIDTH];
        for (i = ADDR_WIDTH - 1; i >= 0; i = i - 1)
            gray_to_binary[i] = gray_to_binary[i+1] ^ read_gray_sync[i];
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
        read_binary_seen <= gray_to_binary;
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

    // yosys puts a 64-word FIFO into block RAM unless it is told otherwise, so
    // the two branches differ only in the attribute of the memory.
    generate
        if (LUT_RAM != 0) begin : lut
            (* ram_style = "distributed" *) reg [WIDTH-1:0] memory [0:DEPTH-1];

            always @(posedge wr_clk) begin
                if (write_accept)
                    memory[write_binary[ADDR_WIDTH-1:0]] <= wr_data;
            end

            always @(posedge rd_clk) begin
                if (ram_enable)
                    ram_data <= memory[read_binary[ADDR_WIDTH-1:0]];
            end
        end else begin : block
            reg [WIDTH-1:0] memory [0:DEPTH-1];

            always @(posedge wr_clk) begin
                if (write_accept)
                    memory[write_binary[ADDR_WIDTH-1:0]] <= wr_data;
            end

            always @(posedge rd_clk) begin
                if (ram_enable)
                    ram_data <= memory[read_binary[ADDR_WIDTH-1:0]];
            end
        end
    endgenerate

    always @(posedge rd_clk) begin
        if (ram_move)
            out_data <= ram_data;
    end

    assign rd_data = out_data;

endmodule
