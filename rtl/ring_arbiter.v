// Burst arbiter and sequencer of the SRAM pair
//
// Between bursts the arbiter picks the next client: a capture writer with a
// whole burst staged, else a replay reader with a request and return room,
// else the host port for a single word. Both writers, and both readers,
// alternate when both are ready. A change from writing to reading costs one
// idle cycle and a change from reading to writing two, spent by issuing
// nothing and arbitrating again, so a writer that becomes ready during the
// turnaround still wins.
// The choice for each cycle is made in the cycle before, from the readiness
// seen then, and registered, so the command registers load from flops.
module ring_arbiter (
    input             clk,
    input             rst,

    input      [1:0]  write_ready,
    input      [17:0] write_a_addr,
    input      [17:0] write_b_addr,
    input             write_a_half,
    input             write_b_half,
    input      [1:0]  read_ready,
    input      [17:0] read_a_addr,
    input      [17:0] read_b_addr,
    input             host_ready,
    input             host_write,
    input      [20:0] host_addr,

    output reg [1:0]  write_take,
    output reg [1:0]  read_take,
    output            host_take,

    output reg        cmd_valid,
    output reg        cmd_write,
    output reg [2:0]  cmd_source,
    output reg [20:0] cmd_addr,
    output reg [1:0]  cmd_writer,
    output reg [1:0]  cmd_stage_word,
    output     [3:0]  cmd_index_a,
    output     [3:0]  cmd_index_b
);

    reg [2:0] words_left;
    reg       in_burst;
    reg       closing_write;
    reg       closing_read;
    reg       burst_take;
    reg       host_take_read;
    reg       host_take_write;
    reg       last_writer_b;
    reg       last_reader_b;
    reg       command_read;
    reg       cmd_half;

    assign host_take = host_take_read || host_take_write;

    // turnaround rule for the next cycle
    // The next cycle may start a read unless it is busy or follows a write.
    // A write also waits while this cycle holds a read, so a read is followed
    // by two idle cycles, because under the SRAM interface budget the SRAM
    // may still drive the bus when the first write word would. closing_write
    // and closing_read say that the next cycle carries the last word of a
    // burst. Each turn is built from flops only, because the choice behind it
    // must fit in one cycle.
    wire write_turn = closing_write || !(in_burst || burst_take || host_take_read || command_read);
    wire read_turn  = closing_read || !(in_burst || burst_take || host_take_write);

    // choice for the next cycle
    // host_ready falls only in the cycle after a host take, so the take masks
    // it for that cycle.
    wire any_write = |write_ready;
    wire any_read  = |read_ready;

    wire choose_writer_b = write_ready[1] && (!write_ready[0] || !last_writer_b);
    wire choose_reader_b = read_ready[1] && (!read_ready[0] || !last_reader_b);

    wire [1:0] write_next;
    wire [1:0] read_next;

    assign write_next[0] = write_turn && write_ready[0] && !choose_writer_b;
    assign write_next[1] = write_turn && choose_writer_b;
    assign read_next[0]  = read_turn && !any_write && read_ready[0] && !choose_reader_b;
    assign read_next[1]  = read_turn && !any_write && choose_reader_b;

    // Written flat, because synthesis of the whole image otherwise built it
    // from the four takes, six LUTs deep.
    wire burst_next = (write_turn && any_write) || (read_turn && !any_write && any_read);

    wire host_next = (host_write ? write_turn : read_turn) && !any_write && !any_read &&
                     host_ready && !host_take;

    always @(posedge clk) begin
        if (rst) begin
            write_take      <= 2'b00;
            read_take       <= 2'b00;
            burst_take      <= 1'b0;
            host_take_read  <= 1'b0;
            host_take_write <= 1'b0;
        end else begin
            write_take      <= write_next;
            read_take       <= read_next;
            burst_take      <= burst_next;
            host_take_read  <= host_next && !host_write;
            host_take_write <= host_next && host_write;
        end
    end

    // word sequence
    always @(posedge clk) begin
        if (rst) begin
            words_left    <= 3'd0;
            in_burst      <= 1'b0;
            closing_write <= 1'b0;
            closing_read  <= 1'b0;
            cmd_valid     <= 1'b0;
            command_read  <= 1'b0;
        end else begin
            words_left    <= in_burst ? words_left - 3'd1 : 3'd7;
            in_burst      <= in_burst ? !(closing_write || closing_read) : burst_take;
            closing_write <= in_burst && (words_left == 3'd2) && cmd_write;
            closing_read  <= in_burst && (words_left == 3'd2) && !cmd_write;
            cmd_valid     <= in_burst || burst_take || host_take;
            command_read  <= in_burst ? !cmd_write : (|read_take) || host_take_read;
        end
    end

    // command of a new burst or host word
    // A client's address holds from the cycle in which it is seen ready until
    // after its take. The takes are one-hot, so the address is an AND-OR.
    wire [20:0] take_addr = ({21{write_take[0]}} & {write_a_addr, 3'd0}) |
                            ({21{write_take[1]}} & {write_b_addr, 3'd0}) |
                            ({21{read_take[0]}}  & {read_a_addr, 3'd0}) |
                            ({21{read_take[1]}}  & {read_b_addr, 3'd0}) |
                            ({21{host_take}}     & host_addr);

    always @(posedge clk) begin
        if (rst) begin
            last_writer_b <= 1'b0;
            last_reader_b <= 1'b0;
            cmd_write     <= 1'b0;
            cmd_source    <= 3'd0;
            cmd_writer    <= 2'b01;
            cmd_half      <= 1'b0;
            cmd_addr      <= 21'd0;
        end else if (in_burst) begin
            cmd_addr[2:0] <= cmd_addr[2:0] + 3'd1;
        end else if (burst_take || host_take) begin
            cmd_write  <= (|write_take) || host_take_write;
            cmd_source <= {host_take, |read_take, write_take[1] || read_take[1]};
            cmd_writer <= write_take;
            cmd_addr   <= take_addr;
            if (|write_take) begin
                last_writer_b <= write_take[1];
                cmd_half      <= write_take[1] ? write_b_half : write_a_half;
            end
            if (|read_take)
                last_reader_b <= read_take[1];
        end
    end

    // staging buffer read, one flop a writer
    // cmd_writer holds cmd_source decoded as writer A or B, and each bit of
    // cmd_stage_word is set exactly while the command is a write word of that
    // writer. They drive the write data select and the stages' read pointers
    // without the decode of cmd_source, whose route to the stages missed
    // 200 MHz.
    always @(posedge clk) begin
        if (rst)
            cmd_stage_word <= 2'b00;
        else if (!in_burst)
            cmd_stage_word <= write_take;
    end

    // staging buffer index, one copy a writer
    // The copies hold {cmd_half, cmd_addr[2:0]} and are placed with their
    // stage's buffer, because the one index fanned out to both buffers
    // missed 200 MHz.
    wire [3:0] index_next = rst      ? 4'd0 :
                            in_burst ? {cmd_half, cmd_addr[2:0] + 3'd1} :
                            !(burst_take || host_take) ? {cmd_half, cmd_addr[2:0]} :
                            {(|write_take) ? (write_take[1] ? write_b_half : write_a_half) : cmd_half,
                             host_take ? host_addr[2:0] : 3'd0};

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : index_copy
            wire [1:0] copies;

            flop_copies #(.COPIES(2)) stage_index (
                .clk(clk), .d(index_next[bit_index]), .q(copies)
            );

            assign cmd_index_a[bit_index] = copies[0];
            assign cmd_index_b[bit_index] = copies[1];
        end
    endgenerate

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && (cmd_writer != {cmd_source == 3'd1, cmd_source == 3'd0} ||
                     cmd_stage_word != (cmd_writer & {2{cmd_valid && cmd_write}})))
            $error("%m: writer flags disagree with the command");

    always @(posedge clk)
        if (!rst && (cmd_index_a != {cmd_half, cmd_addr[2:0]} || cmd_index_b != {cmd_half, cmd_addr[2:0]}))
            $error("%m: staging buffer index copies disagree with the command");
`endif

endmodule
