// Write staging buffer of one capture writer
//
// Words leave the writer's dual-clock FIFO into a 16-word buffer of two
// halves, so the arbiter only starts a burst whose 8 words are all here.
// The burst address rides in the spare FIFO bits of the first three words of
// each burst, 6 bits a word, and its burst number in those of words 3
// and 4. Each word is read back by index in the cycle after the arbiter
// issues it, and the read pointer follows those reads.
module ring_stage (
    input             clk,
    input             rst,

    input             fifo_valid,
    input      [69:0] fifo_data,
    output            fifo_ready,

    output reg        burst_ready,
    output     [17:0] burst_addr,
    output     [6:0]  burst_sequence,
    output            burst_half,
    input             burst_take,

    input      [3:0]  read_index,
    input             read_word,
    output     [63:0] read_data
);

    // Registers without a reset start from their configuration value.
    /* verilator lint_off PROCASSINIT */

    reg [63:0] buffer [0:15];
    reg [17:0] half_addr [0:1];
    reg [6:0]  half_sequence [0:1];

    reg [4:0] fill_pointer  = 5'd0;
    reg [4:0] read_pointer  = 5'd0;
    reg [1:0] issue_pointer = 2'd0;

    // Room is registered and drops at 14 stored words, so the FIFO handshake
    // does not wait on the pointer arithmetic. One whole burst and most of
    // the next still fit.
    reg room = 1'b0;

    assign fifo_ready = room;
    wire fill = fifo_valid && room;

    always @(posedge clk) begin
        if (fill)
            buffer[fill_pointer[3:0]] <= fifo_data[63:0];
    end

    // The spare bits are written a cycle after their word, from registers,
    // because the decode of the word index behind fill missed 200 MHz. The
    // last of them, in word 4, still lands three cycles before the burst's
    // word 7 can make it ready.
    reg       spare_write = 1'b0;
    reg [3:0] spare_index = 4'd0;
    reg [5:0] spare_bits  = 6'd0;

    always @(posedge clk) begin
        spare_write <= fill;
        spare_index <= fill_pointer[3:0];
        spare_bits  <= fifo_data[69:64];
    end

    always @(posedge clk) begin
        if (spare_write) begin
            case (spare_index[2:0])
                3'd0: half_addr[spare_index[3]][5:0]   <= spare_bits;
                3'd1: half_addr[spare_index[3]][11:6]  <= spare_bits;
                3'd2: half_addr[spare_index[3]][17:12] <= spare_bits;
                3'd3: half_sequence[spare_index[3]][5:0] <= spare_bits;
                3'd4: half_sequence[spare_index[3]][6]   <= spare_bits[0];
                default: ;
            endcase
        end
    end

    // pointers
    // Bit 0 does not move the threshold of 14 words.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0] stored = fill_pointer - read_pointer;
    /* verilator lint_on UNUSEDSIGNAL */

    // The steps are enables, so fill and read_word skip the carry chains.
    always @(posedge clk) begin
        if (rst) begin
            fill_pointer  <= 5'd0;
            read_pointer  <= 5'd0;
            issue_pointer <= 2'd0;
            burst_ready   <= 1'b0;
            room          <= 1'b0;
        end else begin
            if (fill)
                fill_pointer <= fill_pointer + 5'd1;
            if (read_word)
                read_pointer <= read_pointer + 5'd1;
            if (burst_take)
                issue_pointer <= issue_pointer + 2'd1;
            burst_ready <= (fill_pointer[4:3] != issue_pointer);
            room        <= !stored[4] && (stored[3:1] != 3'b111);
        end
    end

    assign burst_addr     = half_addr[issue_pointer[0]];
    assign burst_sequence = half_sequence[issue_pointer[0]];
    assign burst_half = issue_pointer[0];

    // read port
    assign read_data = buffer[read_index];

    /* verilator lint_on PROCASSINIT */

endmodule
