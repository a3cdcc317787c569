// Event counter carried to another clock as a Gray code
//
// The source counts steps in Gray code, so one bit changes per source cycle,
// and the destination takes it through two flops and converts it back to
// binary. The destination compares the count with its own copy to get the
// events or cycles it has not yet seen. Neither side is ever reset, because a
// reset would move several bits at once, and both sides start from their
// configuration value of 0.
module gray_count_sync #(
    parameter WIDTH = 4
) (
    input              src_clk,
    input              src_step,
    input              dst_clk,
    output [WIDTH-1:0] dst_count
);

    /* verilator lint_off PROCASSINIT */
    reg [WIDTH-1:0] binary = {WIDTH{1'b0}};
    reg [WIDTH-1:0] gray = {WIDTH{1'b0}};

    (* async_reg = "true" *) reg [WIDTH-1:0] gray_meta = {WIDTH{1'b0}};
    (* async_reg = "true" *) reg [WIDTH-1:0] gray_sync = {WIDTH{1'b0}};
    reg [WIDTH-1:0] count = {WIDTH{1'b0}};
    /* verilator lint_on PROCASSINIT */

    wire [WIDTH-1:0] binary_next = binary + 1'b1;

    always @(posedge src_clk) begin
        if (src_step) begin
            binary <= binary_next;
            gray   <= binary_next ^ (binary_next >> 1);
        end
    end

    // destination
    // The conversion is a continuous assignment, because an always block on
    // flops that keep their initial value would never be evaluated by a
    // four-state simulator.
    function [WIDTH-1:0] to_binary;
        input [WIDTH-1:0] code;
        integer i;
        begin
            to_binary[WIDTH-1] = code[WIDTH-1];
            for (i = WIDTH - 2; i >= 0; i = i - 1)
                to_binary[i] = to_binary[i+1] ^ code[i];
        end
    endfunction

    wire [WIDTH-1:0] gray_binary = to_binary(gray_sync);

    always @(posedge dst_clk) begin
        gray_meta <= gray;
        gray_sync <= gray_meta;
        count     <= gray_binary;
    end

    assign dst_count = count;

endmodule
