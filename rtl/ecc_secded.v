// Hsiao (72,64) SECDED code
//
// Data bit i has an 8-bit column in the parity-check matrix. Bits 0 to 55 take
// the 56 weight-3 bytes in ascending order, and bits 56 to 63 take 8'h1F
// rotated left by i - 56, so every check bit covers exactly 26 data bits. The
// encoder is combinational, and also gives each check bit as two halves of 13
// data bits, for a user that registers them before the last XOR. The decoder
// registers the syndrome in its first stage, the corrected word and one
// partial flag per high syndrome nibble in the second, and the flags in the
// third. Check bits 0 and 1 are stored inverted, so that neither an all-zero
// nor an all-one word is a code word.
module ecc_secded (
    input             clk,

    input      [63:0] encode_data,
    output     [7:0]  encode_check,
    output     [15:0] encode_halves,

    input      [71:0] decode_word,
    output reg [63:0] decode_data,
    output reg        decode_corrected,
    output reg        decode_uncorrectable
);

    function [511:0] make_columns;
        input [7:0] seed;
        integer value, weight, bit_index, count;
        reg [7:0] rotated;
        begin
            make_columns = 512'd0;
            count = 0;
            for (value = 0; value < 256; value = value + 1) begin
                weight = 0;
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                    weight = weight + ((value >> bit_index) & 1);
                if (weight == 3) begin
                    make_columns[8*count +: 8] = value[7:0];
                    count = count + 1;
                end
            end
            rotated = seed;
            for (count = 56; count < 64; count = count + 1) begin
                make_columns[8*count +: 8] = rotated;
                rotated = {rotated[6:0], rotated[7]};
            end
        end
    endfunction

    localparam [511:0] COLUMNS = make_columns(8'h1F);

    // A dead bus reads as zero through the pull-downs, which would be a valid
    // word with plain check bits. With these two inverted it gives syndrome 03
    // and an all-one word gives FC, both even and therefore uncorrectable.
    localparam [7:0] INVERT = 8'h03;

    // data bits covered by one check bit
    function [63:0] row_mask;
        input [511:0] columns;
        input integer row;
        integer index;
        begin
            for (index = 0; index < 64; index = index + 1)
                row_mask[index] = columns[8*index + row];
        end
    endfunction

    wire [7:0]  syndrome_sum;
    reg  [7:0]  syndrome;
    reg  [63:0] held_data;
    wire [63:0] flip;

    reg  [63:0] corrected_data;
    reg  [15:0] correctable_part;
    reg         syndrome_nonzero;

    genvar row, slice, column, nibble;

    // first half of the data bits that one check bit covers
    function [63:0] low_half;
        input [63:0] mask;
        integer index, total, taken;
        begin
            total = 0;
            for (index = 0; index < 64; index = index + 1)
                total = total + mask[index];
            low_half = 64'd0;
            taken = 0;
            for (index = 0; index < 64; index = index + 1)
                if (mask[index] && taken < total / 2) begin
                    low_half[index] = 1'b1;
                    taken = taken + 1;
                end
        end
    endfunction

    // data bits of one check bit from the rank first to first + 3
    function [63:0] group_of_four;
        input [63:0]  mask;
        input integer first;
        integer index, rank;
        begin
            group_of_four = 64'd0;
            rank = 0;
            for (index = 0; index < 64; index = index + 1)
                if (mask[index]) begin
                    if (rank >= first && rank < first + 4)
                        group_of_four[index] = 1'b1;
                    rank = rank + 1;
                end
        end
    endfunction

    // encoder and syndrome
    // encode_check is the XOR of the two halves. Each syndrome bit is an XOR
    // of seven kept groups of up to four bits, the last one with the stored
    // check bit, because abc otherwise chained it six LUTs deep.
    generate
        for (row = 0; row < 8; row = row + 1) begin : check_row
            localparam [63:0] MASK = row_mask(COLUMNS, row);
            localparam [63:0] LOW  = low_half(MASK);
            localparam [63:0] LAST = group_of_four(MASK, 24);

            assign encode_halves[row]     = ^(encode_data & LOW) ^ INVERT[row];
            assign encode_halves[row + 8] = ^(encode_data & (MASK & ~LOW));
            assign encode_check[row]      = encode_halves[row] ^ encode_halves[row + 8];

            (* keep *) wire [6:0] group;

            for (slice = 0; slice < 6; slice = slice + 1) begin : data_group
                localparam [63:0] GROUP = group_of_four(MASK, 4 * slice);
                assign group[slice] = ^(decode_word[63:0] & GROUP);
            end
            assign group[6] = ^(decode_word[63:0] & LAST) ^ decode_word[64 + row];

            assign syndrome_sum[row] = ^group;
        end
    endgenerate

    // stage 1: syndrome
    always @(posedge clk) begin
        syndrome  <= syndrome_sum ^ INVERT;
        held_data <= decode_word[63:0];
    end

    // stage 2: correction and partial flags
    generate
        for (column = 0; column < 64; column = column + 1) begin : data_column
            assign flip[column] = (syndrome == COLUMNS[8*column +: 8]);
        end
    endgenerate

    // The flags come from a table of the 256 syndromes, split by the high
    // nibble into 16 partial flags of two LUT levels each, because the whole
    // table as one function maps to a chain of seven.
    function [255:0] make_correctable;
        input [511:0] columns;
        integer value, index;
        begin
            make_correctable = 256'd0;
            for (value = 0; value < 256; value = value + 1) begin
                for (index = 0; index < 8; index = index + 1)
                    if (value == (1 << index))
                        make_correctable[value] = 1'b1;
                for (index = 0; index < 64; index = index + 1)
                    if (columns[8*index +: 8] == value[7:0])
                        make_correctable[value] = 1'b1;
            end
        end
    endfunction

    localparam [255:0] CORRECTABLE = make_correctable(COLUMNS);

    wire [15:0] part;

    generate
        for (nibble = 0; nibble < 16; nibble = nibble + 1) begin : flag_part
            localparam [3:0]  HIGH      = nibble;
            localparam [15:0] LOW_TABLE = CORRECTABLE[16*nibble +: 16];
            assign part[nibble] = (syndrome[7:4] == HIGH) && LOW_TABLE[syndrome[3:0]];
        end
    endgenerate

    always @(posedge clk) begin
        corrected_data   <= held_data ^ flip;
        correctable_part <= part;
        syndrome_nonzero <= (syndrome != 8'd0);
    end

    // stage 3: flags
    always @(posedge clk) begin
        decode_data          <= corrected_data;
        decode_corrected     <= |correctable_part;
        decode_uncorrectable <= syndrome_nonzero && !(|correctable_part);
    end

endmodule
