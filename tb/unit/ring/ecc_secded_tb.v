`timescale 1ns / 1ps
// Unit testbench of the (72,64) ECC code alone
module ecc_secded_tb;

    // columns from hsiao_columns.py --verilog, inverted check bits restated
    localparam [511:0] REFERENCE_COLUMNS = 512'h8fc7e3f1f87c3e1fe0d0c8c4c2c1b0a8a4a2a1989492918c8a898685837068646261585452514c4a49464543383432312c2a292625231c1a191615130e0d0b07;
    localparam [7:0]   REFERENCE_INVERT  = 8'h03;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg  [63:0] encode_data = 64'd0;
    wire [7:0]  encode_check;
    reg  [71:0] decode_word = 72'd0;
    wire [63:0] decode_data;
    wire        decode_corrected;
    wire        decode_uncorrectable;

    ecc_secded dut (
        .clk                  (clk),
        .encode_data          (encode_data),
        .encode_check         (encode_check),
        .decode_word          (decode_word),
        .decode_data          (decode_data),
        .decode_corrected     (decode_corrected),
        .decode_uncorrectable (decode_uncorrectable)
    );

    function [7:0] reference_check;
        input [63:0] data;
        integer i;
        begin
            reference_check = REFERENCE_INVERT;
            for (i = 0; i < 64; i = i + 1)
                if (data[i])
                    reference_check = reference_check ^ REFERENCE_COLUMNS[8*i +: 8];
        end
    endfunction

    integer errors = 0;
    integer words_checked = 0;
    integer single_checked = 0;
    integer double_checked = 0;

    // One word through the three decoder stages, then each output on its own.
    task decode_check;
        input [71:0] word;
        input [63:0] data;
        input        corrected;
        input        uncorrectable;
        input [8*16:1] what;
        begin
            decode_word = word;
            repeat (3) @(posedge clk);
            #1;
            words_checked = words_checked + 1;
            if (decode_data !== data) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("ERROR %0s word %h: data %h, expected %h", what, word, decode_data, data);
            end
            if (decode_corrected !== corrected) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("ERROR %0s word %h: corrected flag %b, expected %b", what, word,
                             decode_corrected, corrected);
            end
            if (decode_uncorrectable !== uncorrectable) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("ERROR %0s word %h: uncorrectable flag %b, expected %b", what, word,
                             decode_uncorrectable, uncorrectable);
            end
        end
    endtask

    reg [63:0] data;
    reg [71:0] stored;
    reg [71:0] flipped;
    integer    sample, first, second;

    initial begin
        repeat (2) @(posedge clk);

        // encoder against the reference
        for (sample = 0; sample < 258; sample = sample + 1) begin
            data = (sample == 0) ? 64'd0 : (sample == 1) ? ~64'd0 : {$random, $random};
            encode_data = data;
            #1;
            if (encode_check !== reference_check(data)) begin
                errors = errors + 1;
                $display("ERROR check bits of %h: %h, expected %h", data, encode_check, reference_check(data));
            end
        end

        // a dead bus with pull-downs, and every pin high
        decode_check(72'd0, 64'd0, 1'b0, 1'b1, "all zero");
        decode_check(~72'd0, ~64'd0, 1'b0, 1'b1, "all one");

        // every single error and every double error on four data words
        for (sample = 0; sample < 4; sample = sample + 1) begin
            data = (sample == 0) ? 64'd0 : (sample == 1) ? ~64'd0 : {$random, $random};
            stored = {reference_check(data), data};
            decode_check(stored, data, 1'b0, 1'b0, "clean");
            for (first = 0; first < 72; first = first + 1) begin
                flipped = stored ^ (72'd1 << first);
                decode_check(flipped, data, 1'b1, 1'b0, "single");
                single_checked = single_checked + 1;
                for (second = first + 1; second < 72; second = second + 1) begin
                    flipped = stored ^ (72'd1 << first) ^ (72'd1 << second);
                    decode_check(flipped, flipped[63:0], 1'b0, 1'b1, "double");
                    double_checked = double_checked + 1;
                end
            end
        end

        $display("%0d words decoded, %0d single and %0d double errors", words_checked, single_checked,
                 double_checked);
        if (errors == 0)
            $display("RESULT: PASS");
        else
            $display("RESULT: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
