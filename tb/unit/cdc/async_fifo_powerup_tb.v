// Four-state power-up of async_fifo: resets steady from time 0, no unknown port after the flush
`timescale 1ps/1ps

module async_fifo_powerup_tb;

    parameter ADDR_WIDTH = 4;
    parameter PACKET     = 0;
    parameter WR_PERIOD  = 6700;
    parameter RD_PERIOD  = 10100;
    parameter WORDS      = 40;

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    always #(WR_PERIOD/2) wr_clk = ~wr_clk;
    always #(RD_PERIOD/2) rd_clk = ~rd_clk;

    // Both resets reach the FIFO through nets that hold their value from time
    // 0, as in the image, so no event starts any of its logic.
    reg  wr_hold = 1'b1;
    reg  rd_hold = 1'b1;
    wire wr_rst = wr_hold;
    wire rd_rst = rd_hold;

    reg         wr_valid = 1'b0;
    reg  [15:0] wr_data  = 16'd0;
    wire        wr_ready;
    wire [ADDR_WIDTH:0] wr_free;
    wire        rd_valid;
    wire [15:0] rd_data;

    // A packet FIFO commits every word as it is written.
    async_fifo #(.WIDTH(16), .ADDR_WIDTH(ADDR_WIDTH), .PACKET(PACKET)) dut (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_data(wr_data),
        .wr_commit(1'b1), .wr_abort(1'b0), .wr_ready(wr_ready), .wr_free(wr_free),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_data(rd_data),
        .rd_ready(1'b1)
    );

    integer errors = 0;
    integer written = 0;
    integer received = 0;
    reg     checking = 1'b0;

    // unknown ports once both sides have left reset and the flush has had time
    always @(posedge wr_clk)
        if (checking && (^{wr_ready, wr_free} === 1'bx)) begin
            if (errors < 10)
                $display("ERROR %0t: write side unknown, wr_ready %b wr_free %b", $time, wr_ready, wr_free);
            errors = errors + 1;
        end

    always @(posedge rd_clk)
        if (checking && (rd_valid === 1'bx)) begin
            if (errors < 10)
                $display("ERROR %0t: rd_valid unknown", $time);
            errors = errors + 1;
        end

    // writer
    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready === 1'b1) begin
            written = written + 1;
            wr_data <= wr_data + 16'd1;
        end
        wr_valid <= checking && written < WORDS;
    end

    // reader
    always @(posedge rd_clk)
        if (rd_valid === 1'b1) begin
            if (rd_data !== received[15:0]) begin
                if (errors < 10)
                    $display("ERROR %0t: word %0d reads %h", $time, received, rd_data);
                errors = errors + 1;
            end
            received = received + 1;
        end

    initial begin
        repeat (20) @(posedge wr_clk);
        wr_hold = 1'b0;
        repeat (3) @(posedge rd_clk);
        rd_hold = 1'b0;
        repeat (40) @(posedge rd_clk);
        checking = 1'b1;
        repeat (40 * WORDS) @(posedge rd_clk);
        if (received != WORDS) begin
            $display("ERROR: %0d of %0d words passed", received, WORDS);
            errors = errors + 1;
        end
        $display("async_fifo_powerup_tb ADDR_WIDTH=%0d PACKET=%0d: %0d written, %0d read, %0d errors",
                 ADDR_WIDTH, PACKET, written, received, errors);
        if (errors == 0)
            $display("PASS");
        $finish;
    end

endmodule
