`timescale 1ns / 1ps
// replay_reads_block as synthesis builds it (DP16KD model), against a plain
// memory read two cycles after the address, at every width the replay uses
module reads_block_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    integer errors = 0;
    integer checks = 0;

    reg  [13:0] write_address = 14'd0;
    reg  [13:0] read_address = 14'd0;
    reg  [35:0] write_data = 36'd0;
    reg         write = 1'b0;

    wire [35:0] out36;
    wire [17:0] out18;
    wire [8:0]  out9;
    wire [3:0]  out4;
    wire [1:0]  out2;

    replay_reads_block #(.WIDTH(36)) w36 (.clk(clk), .write(write), .write_address(write_address),
        .write_data(write_data), .read_address(read_address), .read_data(out36));
    replay_reads_block #(.WIDTH(18)) w18 (.clk(clk), .write(write), .write_address(write_address),
        .write_data(write_data[17:0]), .read_address(read_address), .read_data(out18));
    replay_reads_block #(.WIDTH(9)) w9 (.clk(clk), .write(write), .write_address(write_address),
        .write_data(write_data[8:0]), .read_address(read_address), .read_data(out9));
    replay_reads_block #(.WIDTH(4)) w4 (.clk(clk), .write(write), .write_address(write_address),
        .write_data(write_data[3:0]), .read_address(read_address), .read_data(out4));
    replay_reads_block #(.WIDTH(2)) w2 (.clk(clk), .write(write), .write_address(write_address),
        .write_data(write_data[1:0]), .read_address(read_address), .read_data(out2));

    // reference memories, word addresses in the high address bits
    reg [35:0] mem36 [0:511];
    reg [17:0] mem18 [0:1023];
    reg [8:0]  mem9  [0:2047];
    reg [3:0]  mem4  [0:4095];
    reg [1:0]  mem2  [0:8191];
    reg [35:0] expect36 [0:1];
    reg [17:0] expect18 [0:1];
    reg [8:0]  expect9  [0:1];
    reg [3:0]  expect4  [0:1];
    reg [1:0]  expect2  [0:1];
    reg [1:0]  known = 2'b00;
    reg        checking = 1'b0;

    integer i;
    initial begin
        for (i = 0; i < 512; i = i + 1) mem36[i] = 36'd0;
        for (i = 0; i < 1024; i = i + 1) mem18[i] = 18'd0;
        for (i = 0; i < 2048; i = i + 1) mem9[i] = 9'd0;
        for (i = 0; i < 4096; i = i + 1) mem4[i] = 4'd0;
        for (i = 0; i < 8192; i = i + 1) mem2[i] = 2'd0;
    end

    // The read in cycle n sees the writes of cycles before n, and its data
    // stands at the output after the edge n + 2.
    always @(posedge clk) begin
        if (known[1]) begin
            checks = checks + 1;
            if (out36 !== expect36[1] || out18 !== expect18[1] || out9 !== expect9[1] ||
                out4 !== expect4[1] || out2 !== expect2[1]) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("mismatch at %0t: 36 %h/%h 18 %h/%h 9 %h/%h 4 %h/%h 2 %h/%h", $time,
                             out36, expect36[1], out18, expect18[1], out9, expect9[1],
                             out4, expect4[1], out2, expect2[1]);
            end
        end
        expect36[1] <= expect36[0]; expect18[1] <= expect18[0]; expect9[1] <= expect9[0];
        expect4[1] <= expect4[0]; expect2[1] <= expect2[0];
        expect36[0] <= mem36[read_address[13:5]];
        expect18[0] <= mem18[read_address[13:4]];
        expect9[0] <= mem9[read_address[13:3]];
        expect4[0] <= mem4[read_address[13:2]];
        expect2[0] <= mem2[read_address[13:1]];
        known <= {known[0], checking};
        if (write) begin
            mem36[write_address[13:5]] <= write_data;
            mem18[write_address[13:4]] <= write_data[17:0];
            mem9[write_address[13:3]] <= write_data[8:0];
            mem4[write_address[13:2]] <= write_data[3:0];
            mem2[write_address[13:1]] <= write_data[1:0];
        end
    end

    // Every word of the window is written first, because the RTL model starts
    // unknown. Then random traffic over the window, so reads often meet
    // recent writes, with the low address bits random too.
    integer cycle;
    initial begin
        for (cycle = 0; cycle < 1024; cycle = cycle + 1) begin
            @(negedge clk);
            write = 1'b1;
            write_address = cycle;
            write_data = {$random, $random};
        end
        checking = 1'b1;
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            @(negedge clk);
            write = ($random & 3) != 0;
            write_address = {$random} % 14'd1024;
            read_address = {$random} % 14'd1024;
            if (cycle % 4 == 0)
                read_address = write_address;
            write_data = {$random, $random};
        end
        @(negedge clk);
        write = 1'b0;
        repeat (4) @(negedge clk);
        if (errors == 0 && checks > 19000)
            $display("PASS reads_block: %0d cycles compared at widths 36, 18, 9, 4 and 2", checks);
        else
            $display("FAIL reads_block: %0d of %0d cycles differ", errors, checks);
        $finish;
    end

endmodule
