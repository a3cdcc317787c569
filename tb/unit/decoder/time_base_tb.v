// Self-checking testbench of time_base: count, load near wrap, Gray copy steady across a load
`timescale 1ns/1ps

module time_base_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg         core_rst = 1'b1;
    reg         load = 1'b0;
    reg  [47:0] load_value = 48'd0;
    wire [47:0] time_now;
    wire [47:0] time_gray;

    time_base dut (
        .core_clk(clk),
        .core_rst(core_rst),
        .load(load),
        .load_value(load_value),
        .time_now(time_now),
        .time_gray(time_gray)
    );

    integer errors = 0;
    integer checks = 0;
    integer n;
    reg [47:0] previous_time;
    reg [47:0] previous_gray;
    reg [47:0] free_ticks = 48'd0;
    reg [47:0] flips;

    function [47:0] gray(input [47:0] value);
        gray = value ^ (value >> 1);
    endfunction

    task step_and_check(input check_gray_step);
        begin
            previous_time = time_now;
            previous_gray = time_gray;
            @(negedge clk);
            checks = checks + 1;
            if (time_now !== previous_time + 48'd1) begin
                errors = errors + 1;
                $display("ERROR time %h after %h", time_now, previous_time);
            end
            if (time_gray !== gray(free_ticks)) begin
                errors = errors + 1;
                $display("ERROR gray %h for tick %h", time_gray, free_ticks);
            end
            free_ticks = free_ticks + 48'd1;
            flips = time_gray ^ previous_gray;
            if (check_gray_step && (flips == 48'd0 || (flips & (flips - 48'd1)) != 48'd0)) begin
                errors = errors + 1;
                $display("ERROR gray step %h to %h", previous_gray, time_gray);
            end
        end
    endtask

    initial begin
        repeat (3) @(negedge clk);
        core_rst = 1'b0;
        checks = checks + 1;
        if (time_now !== 48'd0 || time_gray !== 48'd0) begin
            errors = errors + 1;
            $display("ERROR after reset %h %h", time_now, time_gray);
        end
        @(negedge clk);
        free_ticks = time_now;
        for (n = 0; n < 100; n = n + 1)
            step_and_check(1'b1);

        // preload near the wrap of 2^48
        previous_gray = time_gray;
        load = 1'b1;
        load_value = 48'hFFFF_FFFF_FFF0;
        @(negedge clk);
        load = 1'b0;
        checks = checks + 1;
        if (time_now !== 48'hFFFF_FFFF_FFF0) begin
            errors = errors + 1;
            $display("ERROR load %h", time_now);
        end
        // the Gray copy must take its single step across the load as well
        flips = time_gray ^ previous_gray;
        if (flips == 48'd0 || (flips & (flips - 48'd1)) != 48'd0) begin
            errors = errors + 1;
            $display("ERROR gray step %h to %h at the load", previous_gray, time_gray);
        end
        free_ticks = free_ticks + 48'd1;
        step_and_check(1'b1);
        for (n = 0; n < 40; n = n + 1)
            step_and_check(1'b1);
        checks = checks + 1;
        if (time_now !== 48'h0000_0000_0019) begin
            errors = errors + 1;
            $display("ERROR after wrap %h", time_now);
        end

        if (errors == 0)
            $display("PASS time_base: %0d checks", checks);
        else
            $display("FAIL time_base: %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule
