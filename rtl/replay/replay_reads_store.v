// Completion store: 128 blocks of 128 DWs in 32 block RAMs, read four
// cycles after the address
module replay_reads_store (
    input             clk,
    input             write,
    input      [13:0] write_address,
    input      [31:0] write_data,
    input      [13:0] read_address,
    output reg [31:0] read_data
);

    // The banks take the RAMs at three depths (8K x 2, 4K x 4 and twice
    // 2K x 9), so 32 RAMs hold the 16,384 DWs behind a four-input
    // multiplexer. Bank 0 is the lower half of the address range, bank 1
    // the next quarter and banks 2 and 3 an eighth each.
    function [1:0] bank_of;
        input [2:0] high;
        begin
            bank_of = !high[2] ? 2'd0 : !high[1] ? 2'd1 : !high[0] ? 2'd2 : 2'd3;
        end
    endfunction

    // A write lands a cycle after it is asked for, with the bank decoded.
    reg  [3:0]  bank_write;
    reg  [12:0] address_1;
    reg  [31:0] data_1;

    always @(posedge clk) begin
        bank_write <= write ? 4'd1 << bank_of(write_address[13:11]) : 4'd0;
        address_1 <= write_address[12:0];
        data_1 <= write_data;
    end

    wire [31:0] bank_data [0:3];

    genvar slice;
    generate
        for (slice = 0; slice < 16; slice = slice + 1) begin : bank0
            replay_reads_block #(.WIDTH(2)) ram (
                .clk           (clk),
                .write         (bank_write[0]),
                .write_address ({address_1[12:0], 1'b0}),
                .write_data    (data_1[2*slice +: 2]),
                .read_address  ({read_address[12:0], 1'b0}),
                .read_data     (bank_data[0][2*slice +: 2])
            );
        end
        for (slice = 0; slice < 8; slice = slice + 1) begin : bank1
            replay_reads_block #(.WIDTH(4)) ram (
                .clk           (clk),
                .write         (bank_write[1]),
                .write_address ({address_1[11:0], 2'b00}),
                .write_data    (data_1[4*slice +: 4]),
                .read_address  ({read_address[11:0], 2'b00}),
                .read_data     (bank_data[1][4*slice +: 4])
            );
        end
        for (slice = 0; slice < 4; slice = slice + 1) begin : bank2
            // the ninth bit of each word is left unused
            /* verilator lint_off UNUSEDSIGNAL */
            wire [8:0] out;
            /* verilator lint_on UNUSEDSIGNAL */
            replay_reads_block #(.WIDTH(9)) ram (
                .clk           (clk),
                .write         (bank_write[2]),
                .write_address ({address_1[10:0], 3'b000}),
                .write_data    ({1'b0, data_1[8*slice +: 8]}),
                .read_address  ({read_address[10:0], 3'b000}),
                .read_data     (out)
            );
            assign bank_data[2][8*slice +: 8] = out[7:0];
        end
        for (slice = 0; slice < 4; slice = slice + 1) begin : bank3
            /* verilator lint_off UNUSEDSIGNAL */
            wire [8:0] out;
            /* verilator lint_on UNUSEDSIGNAL */
            replay_reads_block #(.WIDTH(9)) ram (
                .clk           (clk),
                .write         (bank_write[3]),
                .write_address ({address_1[10:0], 3'b000}),
                .write_data    ({1'b0, data_1[8*slice +: 8]}),
                .read_address  ({read_address[10:0], 3'b000}),
                .read_data     (out)
            );
            assign bank_data[3][8*slice +: 8] = out[7:0];
        end
    endgenerate

    // The RAMs' own output registers are the second stage. In the third,
    // banks not read are held at zero by the register's reset, which leaves
    // an OR in place of a multiplexer in the fourth.
    reg  [1:0]  read_bank;
    reg  [1:0]  hold_bank;
    reg  [31:0] bank_hold [0:3];
    integer     index;

    always @(posedge clk) begin
        read_bank <= bank_of(read_address[13:11]);
        hold_bank <= read_bank;
        for (index = 0; index < 4; index = index + 1)
            bank_hold[index] <= hold_bank == index[1:0] ? bank_data[index] : 32'd0;
        read_data <= bank_hold[0] | bank_hold[1] | bank_hold[2] | bank_hold[3];
    end

endmodule
