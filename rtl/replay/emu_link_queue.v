// One transmit class queue of the emulator link, core_clk into emu_clk.
//
// A non-posted request or a completion is stored behind a word that holds its
// posted count, so the first DW waits one cycle in a skid register while that
// word is written, and the rest of the TLP follows one cycle late. A TLP that
// a flush cuts short is thrown away up to its last DW, so a stray tail never
// reaches the link.
module emu_link_queue #(
    parameter COUNTED    = 0,
    parameter ADDR_WIDTH = 9,
    parameter ROOM_WORDS = 138
) (
    input              core_clk,
    input              core_rst,
    input              enable,
    input              in_valid,
    input      [31:0]  in_data,
    input              in_last,
    input      [15:0]  in_posted_count,
    output             room,
    output             write_open,

    input              emu_clk,
    input              emu_rst,
    output             out_valid,
    output     [32:0]  out_data,
    input              out_ready
);

    reg        in_packet;
    reg        discard;
    reg        skid_valid;
    reg [32:0] skid;
    reg        room_level;

    wire start = in_valid && !in_packet;
    wire count_word = COUNTED != 0 && start;
    wire [32:0] in_word = {in_last, in_data};

    // FIFO write
    reg        write_valid;
    reg [32:0] write_data;
    wire       write_ready;
    wire [ADDR_WIDTH:0] write_free;

    always @(*) begin
        write_valid = 1'b0;
        write_data = in_word;
        if (count_word) begin
            write_valid = 1'b1;
            write_data = {17'd0, in_posted_count};
        end else if (skid_valid) begin
            write_valid = 1'b1;
            write_data = skid;
        end else if (in_valid) begin
            write_valid = 1'b1;
        end
    end

    // A flush shows as write_ready low while a TLP is open.
    wire busy = in_packet || in_valid || skid_valid;
    wire cut = busy && !write_ready;
    wire keep = !discard && !cut;

    always @(posedge core_clk) begin
        if (core_rst) begin
            in_packet <= 1'b0;
            discard <= 1'b0;
            skid_valid <= 1'b0;
            skid <= 33'd0;
            room_level <= 1'b0;
        end else begin
            if (in_valid)
                in_packet <= !in_last;

            if (in_valid && in_last)
                discard <= 1'b0;
            else if (cut && (in_packet || in_valid))
                discard <= 1'b1;

            if (in_valid && (count_word || skid_valid)) begin
                skid_valid <= keep;
                skid <= in_word;
            end else begin
                skid_valid <= 1'b0;
            end
            if (cut)
                skid_valid <= 1'b0;

            // Room drops for the cycle after a last DW, while the skid may still hold it.
            room_level <= write_free >= ROOM_WORDS[ADDR_WIDTH:0] && !(in_valid && in_last);
        end
    end

    assign room = room_level && enable && !core_rst;
    assign write_open = write_ready;

    async_fifo #(.WIDTH(33), .ADDR_WIDTH(ADDR_WIDTH)) fifo (
        .wr_clk(core_clk),
        .wr_rst(core_rst),
        .wr_valid(write_valid && keep),
        .wr_data(write_data),
        .wr_ready(write_ready),
        .wr_free(write_free),
        .wr_commit(1'b0),
        .wr_abort(1'b0),
        .rd_clk(emu_clk),
        .rd_rst(emu_rst),
        .rd_valid(out_valid),
        .rd_data(out_data),
        .rd_ready(out_ready)
    );

endmodule
